include = ["signoff/mizzen_prq.limits.toml", "signoff/mizzen_prq.logic.toml", "signoff/mizzen_prq.common.toml",
  "signoff/mizzen_prq.bumps.toml"]
design = "design.json"

# The 900 MHz level: the fixed RTL and bench, laid out with the SRAMs' derived views, and its routed
# database after the ECO stage that mends its last hold misses
[vars]
synthesis = "build/flow/synth"
layout = "build/flow/results/asap7/mizzen_prq/eco"
handoff = "build/flow/handoff-eco"
views = "build/flow/macro_views"

[files]
synth = "$synthesis/mizzen_prq.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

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

# Hand-off views kept in the repository, each equal to the one that make handoff built

[[rebuilt]]
committed = "handoff/release-1.4/mizzen_prq.lef"
built = "$handoff/mizzen_prq.lef"

[[rebuilt]]
committed = "handoff/release-1.4/mizzen_prq_ss.lib"
built = "$handoff/mizzen_prq_ss.lib"

[[rebuilt]]
committed = "handoff/release-1.4/mizzen_prq_ff.lib"
built = "$handoff/mizzen_prq_ff.lib"

[[rebuilt]]
committed = "handoff/release-1.4/mizzen_prq_func.sdc"
built = "$handoff/mizzen_prq_func.sdc"

[[rebuilt]]
committed = "handoff/release-1.4/mizzen_prq_shift.sdc"
built = "$handoff/mizzen_prq_shift.sdc"

[[rebuilt]]
committed = "handoff/release-1.4/mizzen_prq_pin_order.txt"
built = "$handoff/mizzen_prq_pin_order.txt"

[[rebuilt]]
committed = "handoff/release-1.4/mizzen_prq_clock.rpt"
built = "$handoff/mizzen_prq_clock.rpt"

# Faults of the fixed architecture, each caught by the bench. Each patch goes into rtl/, and the fixed
# copy that the level reads is made again from it.
[[fault]]
patch = "tests/faults/walk_response_stage.patch"
build = "make fixed-rtl"
fails = "bench"

[[fault]]
patch = "tests/faults/fence_update_late.patch"
build = "make fixed-rtl"
fails = "bench"

# Faults of the project's own checks, in the RTL, the final layout or its views
[[fault]]
name = "egress_no_reset"
patch = "tests/faults/egress_no_reset.patch"
build = "make fixed-rtl"
command = "make fourstate"
says = "unknown control outputs"

[[fault]]
name = "sram_clock_on_root"
build = "make fault-sram_clock_on_root FAULT_LAYOUT=build/flow/results/asap7/mizzen_prq/eco/6_final.odb"
command = "make clock-check CLOCK_LAYOUT=build/flow/results/asap7/mizzen_prq/eco/6_final.odb CLOCK_SPEF=build/flow/results/asap7/mizzen_prq/eco/6_final.spef"
says = "clock check: FAIL"
needs = ["build/flow/results/asap7/mizzen_prq/eco/6_final.odb", "build/flow/results/asap7/mizzen_prq/eco/6_final.spef"]

[[fault]]
name = "slvt_swap"
build = "make fault-slvt_swap FAULT_LAYOUT=build/flow/results/asap7/mizzen_prq/eco/6_final.odb"
command = "make cells-check CELLS_LAYOUT=build/flow/results/asap7/mizzen_prq/eco/6_final.odb"
says = "cells check: FAIL"
needs = ["build/flow/results/asap7/mizzen_prq/eco/6_final.odb"]

[[fault]]
name = "scan_enable_tied"
build = "make fault-scan_enable_tied FAULT_LAYOUT=build/flow/results/asap7/mizzen_prq/eco/6_final.odb"
command = "make scan-shift SCAN_LAYOUT=build/flow/results/asap7/mizzen_prq/eco/6_final.odb"
says = "chains wrong"
needs = ["build/flow/results/asap7/mizzen_prq/eco/6_final.odb"]

[[fault]]
name = "lef_swapped_pins"
build = "make fault-lef_swapped_pins HANDOFF=build/flow/handoff-eco"
command = "make lef-check HANDOFF=build/flow/handoff-eco"
says = "lef check: FAIL"
needs = ["build/flow/handoff-eco/mizzen_prq.lef"]
