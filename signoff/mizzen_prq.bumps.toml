# Mizzen-PRQ bumps over the 16-entry die (285.12 um x 142.56 um), shared by release 1.3 and the 1,100 MHz grade

# Bumps stand in rows 50 um apart, and each supply has a bump every 50 um along a row, so every 50 um
# both ways. A VSS bump sits 21.8 um east of its VDD bump, on the nearest VSS strap, since the M9 straps
# of the two nets alternate every 6.25 um. A bump's 16 um pad lands on one M9 strap of its net, fed at
# three points along it. The bump column that would stand at x 282.16 is left out: on release 1.0's
# narrower die it lay beyond the last VSS strap, and leaving it out keeps the drop figures conservative.
[power]
sources.VDD = [
  ["M9", 10.36, 19.0], ["M9", 10.36, 25.0], ["M9", 10.36, 31.0], ["M9", 10.36, 69.0],
  ["M9", 10.36, 75.0], ["M9", 10.36, 81.0], ["M9", 10.36, 119.0], ["M9", 10.36, 125.0],
  ["M9", 10.36, 131.0], ["M9", 60.36, 19.0], ["M9", 60.36, 25.0], ["M9", 60.36, 31.0],
  ["M9", 60.36, 69.0], ["M9", 60.36, 75.0], ["M9", 60.36, 81.0], ["M9", 60.36, 119.0],
  ["M9", 60.36, 125.0], ["M9", 60.36, 131.0], ["M9", 110.36, 19.0], ["M9", 110.36, 25.0],
  ["M9", 110.36, 31.0], ["M9", 110.36, 69.0], ["M9", 110.36, 75.0], ["M9", 110.36, 81.0],
  ["M9", 110.36, 119.0], ["M9", 110.36, 125.0], ["M9", 110.36, 131.0], ["M9", 160.36, 19.0],
  ["M9", 160.36, 25.0], ["M9", 160.36, 31.0], ["M9", 160.36, 69.0], ["M9", 160.36, 75.0],
  ["M9", 160.36, 81.0], ["M9", 160.36, 119.0], ["M9", 160.36, 125.0], ["M9", 160.36, 131.0],
  ["M9", 210.36, 19.0], ["M9", 210.36, 25.0], ["M9", 210.36, 31.0], ["M9", 210.36, 69.0],
  ["M9", 210.36, 75.0], ["M9", 210.36, 81.0], ["M9", 210.36, 119.0], ["M9", 210.36, 125.0],
  ["M9", 210.36, 131.0], ["M9", 260.36, 19.0], ["M9", 260.36, 25.0], ["M9", 260.36, 31.0],
  ["M9", 260.36, 69.0], ["M9", 260.36, 75.0], ["M9", 260.36, 81.0], ["M9", 260.36, 119.0],
  ["M9", 260.36, 125.0], ["M9", 260.36, 131.0],
]
sources.VSS = [
  ["M9", 32.16, 19.0], ["M9", 32.16, 25.0], ["M9", 32.16, 31.0], ["M9", 32.16, 69.0],
  ["M9", 32.16, 75.0], ["M9", 32.16, 81.0], ["M9", 32.16, 119.0], ["M9", 32.16, 125.0],
  ["M9", 32.16, 131.0], ["M9", 82.16, 19.0], ["M9", 82.16, 25.0], ["M9", 82.16, 31.0],
  ["M9", 82.16, 69.0], ["M9", 82.16, 75.0], ["M9", 82.16, 81.0], ["M9", 82.16, 119.0],
  ["M9", 82.16, 125.0], ["M9", 82.16, 131.0], ["M9", 132.16, 19.0], ["M9", 132.16, 25.0],
  ["M9", 132.16, 31.0], ["M9", 132.16, 69.0], ["M9", 132.16, 75.0], ["M9", 132.16, 81.0],
  ["M9", 132.16, 119.0], ["M9", 132.16, 125.0], ["M9", 132.16, 131.0], ["M9", 182.16, 19.0],
  ["M9", 182.16, 25.0], ["M9", 182.16, 31.0], ["M9", 182.16, 69.0], ["M9", 182.16, 75.0],
  ["M9", 182.16, 81.0], ["M9", 182.16, 119.0], ["M9", 182.16, 125.0], ["M9", 182.16, 131.0],
  ["M9", 232.16, 19.0], ["M9", 232.16, 25.0], ["M9", 232.16, 31.0], ["M9", 232.16, 69.0],
  ["M9", 232.16, 75.0], ["M9", 232.16, 81.0], ["M9", 232.16, 119.0], ["M9", 232.16, 125.0],
  ["M9", 232.16, 131.0],
]
