include = ["signoff/mizzen_prq_1100.limits.toml", "signoff/mizzen_prq.logic.toml", "signoff/mizzen_prq.bumps.toml"]
design = "design_1100.json"

# The 1,100 MHz grade: the RTL and bench of release 1.0, synthesized and laid out again with clk at
# 909 ps, in a build folder of its own
[vars]
synthesis = "build/flow1100/synth"
layout = "build/flow1100/results/asap7/mizzen_prq/base"
handoff = "build/flow1100/handoff"
start = "build/flow/results/asap7/mizzen_prq/base"
views = "build/flow/macro_views"

[files]
synth = "$synthesis/mizzen_prq.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# The grade keeps release 1.0's ports and pin order (edge, layers and order), and takes its own pin
# positions along the edge
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pin_order"]
reason = "the IOMMU core takes the grade's own abstract, with release 1.0's ports and pin order"

# The SRAMs with the derived timing views: every arc from a clock pin carries the macro's 40 ps
# internal clock latency (specification, section Clocking and resets)
[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]
lib = { slow = "$views/fakeram_256x64.lib", typical = "$views/fakeram_256x64.lib", fast = "$views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.v"]
lib = { slow = "$views/fakeram7_256x32.lib", typical = "$views/fakeram7_256x32.lib", fast = "$views/fakeram7_256x32.lib" }

[[macro]]
name = "fakeram7_256x34"
model = ["tb/sram/fakeram7_256x34.v"]
lib = { slow = "$views/fakeram7_256x34.lib", typical = "$views/fakeram7_256x34.lib", fast = "$views/fakeram7_256x34.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/sram/fakeregfile_64x64.v"]
lib = { slow = "$views/fakeregfile_64x64.lib", typical = "$views/fakeregfile_64x64.lib", fast = "$views/fakeregfile_64x64.lib" }
