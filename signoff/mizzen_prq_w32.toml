include = ["signoff/mizzen_prq_w32.limits.toml", "signoff/mizzen_prq.logic.toml", "signoff/mizzen_prq.common.toml",
  "signoff/mizzen_prq_w32.bumps.toml"]
design = "design_w32.json"

# The derivative with 32 walk entries: a copy of the fixed RTL whose top sets WALK_ENTRIES to 32, with
# the derivative's copy of the fixed bench, synthesized and laid out in a build folder of its own, and
# its routed database after the ECO stage that mends its last hold misses
[vars]
synthesis = "build/w32/synth"
layout = "build/w32/results/asap7/mizzen_prq/eco"
handoff = "build/w32/handoff-eco"
start = "build/flow/results/asap7/mizzen_prq/base"
views = "build/flow/macro_views"

[files]
synth = "$synthesis/mizzen_prq.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The derivative keeps release 1.0's ports and pin order (edge, layers and order), and takes its own
# pin positions along its longer edge
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pin_order"]
reason = "the IOMMU core takes the derivative's own abstract, with release 1.0's ports and pin order"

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

# Hand-off views of release 3.3 kept in the repository, each equal to the one just built
[[rebuilt]]
committed = "handoff/release-3.3/mizzen_prq.lef"
built = "$handoff/mizzen_prq.lef"

[[rebuilt]]
committed = "handoff/release-3.3/mizzen_prq_ss.lib"
built = "$handoff/mizzen_prq_ss.lib"

[[rebuilt]]
committed = "handoff/release-3.3/mizzen_prq_ff.lib"
built = "$handoff/mizzen_prq_ff.lib"

[[rebuilt]]
committed = "handoff/release-3.3/mizzen_prq_func.sdc"
built = "$handoff/mizzen_prq_func.sdc"

[[rebuilt]]
committed = "handoff/release-3.3/mizzen_prq_shift.sdc"
built = "$handoff/mizzen_prq_shift.sdc"

[[rebuilt]]
committed = "handoff/release-3.3/mizzen_prq_pin_order.txt"
built = "$handoff/mizzen_prq_pin_order.txt"

[[rebuilt]]
committed = "handoff/release-3.3/mizzen_prq_clock.rpt"
built = "$handoff/mizzen_prq_clock.rpt"

# Faults of the project's own checks on the derivative: an SRAM clock pin moved to the tree's root
# (clock check, with the tap table), an SLVT swap of every cell (cells check, with the spare cells and
# the synthesized area), a scan enable tied low (scan shift) and an output register without its reset
# in the RTL copy (four-state run)
[[fault]]
name = "w32_sram_clock_on_root"
build = "make w32-fault-sram_clock_on_root FAULT_LAYOUT=build/w32/results/asap7/mizzen_prq/eco/6_final.odb"
command = "make w32-clock-check CLOCK_LAYOUT=build/w32/results/asap7/mizzen_prq/eco/6_final.odb CLOCK_SPEF=build/w32/results/asap7/mizzen_prq/eco/6_final.spef"
says = "clock check: FAIL"
needs = ["build/w32/results/asap7/mizzen_prq/eco/6_final.odb", "build/w32/results/asap7/mizzen_prq/eco/6_final.spef"]

[[fault]]
name = "w32_slvt_swap"
build = "make w32-fault-slvt_swap FAULT_LAYOUT=build/w32/results/asap7/mizzen_prq/eco/6_final.odb"
command = "make w32-cells-check CELLS_LAYOUT=build/w32/results/asap7/mizzen_prq/eco/6_final.odb"
says = "cells check: FAIL"
needs = ["build/w32/results/asap7/mizzen_prq/eco/6_final.odb"]

[[fault]]
name = "w32_scan_enable_tied"
build = "make w32-fault-scan_enable_tied FAULT_LAYOUT=build/w32/results/asap7/mizzen_prq/eco/6_final.odb"
command = "make w32-scan-shift SCAN_LAYOUT=build/w32/results/asap7/mizzen_prq/eco/6_final.odb SCAN_DIR=build/w32/scan-eco"
says = "chains wrong"
needs = ["build/w32/results/asap7/mizzen_prq/eco/6_final.odb"]

[[fault]]
name = "w32_egress_no_reset"
patch = "tests/faults/egress_no_reset.patch"
command = "make w32-fourstate"
says = "unknown control outputs"
