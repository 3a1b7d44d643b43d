include = ["signoff/mizzen_prq_1100.limits.toml", "signoff/mizzen_prq.logic.toml", "signoff/mizzen_prq.bumps.toml"]
design = "design_1100.json"

# The 1,100 MHz grade: the fixed RTL and bench, synthesized and laid out again with clk at
# 909 ps, in a build folder of its own, and its routed database after the ECO stage that mends its last
# hold misses
[vars]
synthesis = "build/flow1100/synth"
layout = "build/flow1100/results/asap7/mizzen_prq/eco"
handoff = "build/flow1100/handoff-eco"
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

# Hand-off views of release 2.2 kept in the repository, each equal to the one just built
[[rebuilt]]
committed = "handoff/release-2.2/mizzen_prq.lef"
built = "$handoff/mizzen_prq.lef"

[[rebuilt]]
committed = "handoff/release-2.2/mizzen_prq_ss.lib"
built = "$handoff/mizzen_prq_ss.lib"

[[rebuilt]]
committed = "handoff/release-2.2/mizzen_prq_ff.lib"
built = "$handoff/mizzen_prq_ff.lib"

[[rebuilt]]
committed = "handoff/release-2.2/mizzen_prq_func.sdc"
built = "$handoff/mizzen_prq_func.sdc"

[[rebuilt]]
committed = "handoff/release-2.2/mizzen_prq_shift.sdc"
built = "$handoff/mizzen_prq_shift.sdc"

[[rebuilt]]
committed = "handoff/release-2.2/mizzen_prq_pin_order.txt"
built = "$handoff/mizzen_prq_pin_order.txt"

[[rebuilt]]
committed = "handoff/release-2.2/mizzen_prq_clock.rpt"
built = "$handoff/mizzen_prq_clock.rpt"

# Faults of the project's own checks on the grade's layout: an SRAM clock pin moved to the tree's root
# (clock check, with the tap table), an SLVT swap of every cell (cells check, with the spare cells and
# the synthesized area) and a scan enable tied low (scan shift)
[[fault]]
name = "grade_sram_clock_on_root"
build = "make grade-fault-sram_clock_on_root FAULT_LAYOUT=build/flow1100/results/asap7/mizzen_prq/eco/6_final.odb"
command = "make grade-clock-check CLOCK_LAYOUT=build/flow1100/results/asap7/mizzen_prq/eco/6_final.odb CLOCK_SPEF=build/flow1100/results/asap7/mizzen_prq/eco/6_final.spef"
says = "clock check: FAIL"
needs = ["build/flow1100/results/asap7/mizzen_prq/eco/6_final.odb", "build/flow1100/results/asap7/mizzen_prq/eco/6_final.spef"]

[[fault]]
name = "grade_slvt_swap"
build = "make grade-fault-slvt_swap FAULT_LAYOUT=build/flow1100/results/asap7/mizzen_prq/eco/6_final.odb"
command = "make grade-cells-check CELLS_LAYOUT=build/flow1100/results/asap7/mizzen_prq/eco/6_final.odb"
says = "cells check: FAIL"
needs = ["build/flow1100/results/asap7/mizzen_prq/eco/6_final.odb"]

[[fault]]
name = "grade_scan_enable_tied"
build = "make grade-fault-scan_enable_tied FAULT_LAYOUT=build/flow1100/results/asap7/mizzen_prq/eco/6_final.odb"
command = "make grade-scan-shift SCAN_LAYOUT=build/flow1100/results/asap7/mizzen_prq/eco/6_final.odb SCAN_DIR=build/flow1100/scan-eco"
says = "chains wrong"
needs = ["build/flow1100/results/asap7/mizzen_prq/eco/6_final.odb"]
