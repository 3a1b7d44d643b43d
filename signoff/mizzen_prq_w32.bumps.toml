# Mizzen-PRQ bumps over the 299.16 um x 149.58 um die of the derivative with 32 walk entries

# The block's bump grid (a bump every 50 um both ways for each supply, VSS 21.8 um east of VDD, each
# 16 um pad fed at three points along one M9 strap of its net). On this wider core the sixth VSS
# column, at x 282.16, lies 14.8 um inside the core's east edge on a VSS strap and feeds the block.
# The VDD strip east of the last VDD column (x 260.36) is 36.6 um wide, against 21.5 um in the block.
[power]
sources.VDD = [
  ["M9", 10.36, 19.0], ["M9", 10.36, 25.0], ["M9", 10.36, 31.0], ["M9", 10.36, 69.0], ["M9", 10.36, 75.0], ["M9", 10.36, 81.0],
  ["M9", 10.36, 119.0], ["M9", 10.36, 125.0], ["M9", 10.36, 131.0], ["M9", 60.36, 19.0], ["M9", 60.36, 25.0], ["M9", 60.36, 31.0],
  ["M9", 60.36, 69.0], ["M9", 60.36, 75.0], ["M9", 60.36, 81.0], ["M9", 60.36, 119.0], ["M9", 60.36, 125.0], ["M9", 60.36, 131.0],
  ["M9", 110.36, 19.0], ["M9", 110.36, 25.0], ["M9", 110.36, 31.0], ["M9", 110.36, 69.0], ["M9", 110.36, 75.0], ["M9", 110.36, 81.0],
  ["M9", 110.36, 119.0], ["M9", 110.36, 125.0], ["M9", 110.36, 131.0], ["M9", 160.36, 19.0], ["M9", 160.36, 25.0], ["M9", 160.36, 31.0],
  ["M9", 160.36, 69.0], ["M9", 160.36, 75.0], ["M9", 160.36, 81.0], ["M9", 160.36, 119.0], ["M9", 160.36, 125.0], ["M9", 160.36, 131.0],
  ["M9", 210.36, 19.0], ["M9", 210.36, 25.0], ["M9", 210.36, 31.0], ["M9", 210.36, 69.0], ["M9", 210.36, 75.0], ["M9", 210.36, 81.0],
  ["M9", 210.36, 119.0], ["M9", 210.36, 125.0], ["M9", 210.36, 131.0], ["M9", 260.36, 19.0], ["M9", 260.36, 25.0], ["M9", 260.36, 31.0],
  ["M9", 260.36, 69.0], ["M9", 260.36, 75.0], ["M9", 260.36, 81.0], ["M9", 260.36, 119.0], ["M9", 260.36, 125.0], ["M9", 260.36, 131.0],
]
sources.VSS = [
  ["M9", 32.16, 19.0], ["M9", 32.16, 25.0], ["M9", 32.16, 31.0], ["M9", 32.16, 69.0], ["M9", 32.16, 75.0], ["M9", 32.16, 81.0],
  ["M9", 32.16, 119.0], ["M9", 32.16, 125.0], ["M9", 32.16, 131.0], ["M9", 82.16, 19.0], ["M9", 82.16, 25.0], ["M9", 82.16, 31.0],
  ["M9", 82.16, 69.0], ["M9", 82.16, 75.0], ["M9", 82.16, 81.0], ["M9", 82.16, 119.0], ["M9", 82.16, 125.0], ["M9", 82.16, 131.0],
  ["M9", 132.16, 19.0], ["M9", 132.16, 25.0], ["M9", 132.16, 31.0], ["M9", 132.16, 69.0], ["M9", 132.16, 75.0], ["M9", 132.16, 81.0],
  ["M9", 132.16, 119.0], ["M9", 132.16, 125.0], ["M9", 132.16, 131.0], ["M9", 182.16, 19.0], ["M9", 182.16, 25.0], ["M9", 182.16, 31.0],
  ["M9", 182.16, 69.0], ["M9", 182.16, 75.0], ["M9", 182.16, 81.0], ["M9", 182.16, 119.0], ["M9", 182.16, 125.0], ["M9", 182.16, 131.0],
  ["M9", 232.16, 19.0], ["M9", 232.16, 25.0], ["M9", 232.16, 31.0], ["M9", 232.16, 69.0], ["M9", 232.16, 75.0], ["M9", 232.16, 81.0],
  ["M9", 232.16, 119.0], ["M9", 232.16, 125.0], ["M9", 232.16, 131.0], ["M9", 282.16, 19.0], ["M9", 282.16, 25.0], ["M9", 282.16, 31.0],
  ["M9", 282.16, 69.0], ["M9", 282.16, 75.0], ["M9", 282.16, 81.0], ["M9", 282.16, 119.0], ["M9", 282.16, 125.0], ["M9", 282.16, 131.0],
]
