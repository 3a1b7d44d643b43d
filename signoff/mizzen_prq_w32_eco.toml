include = ["signoff/mizzen_prq_w32_eco.limits.toml", "signoff/mizzen_prq.logic.toml", "signoff/mizzen_prq.common.toml",
  "signoff/mizzen_prq_w32.bumps.toml", "signoff/mizzen_prq_w32_eco.frozen.toml"]
design = "design_w32_eco.json"

# Release 3.1: release 3.0's routed database (start) after the ECO that brings the SRAM clock taps
# back to their table (layout). The RTL is the derivative's copy; the bench is a copy of release
# 1.0's with added checks.
[vars]
synthesis = "build/w32/synth"
start = "build/w32/results/asap7/mizzen_prq/eco"
layout = "build/w32/results/asap7/mizzen_prq/taps"
handoff = "build/w32/handoff-taps"
taps = "build/w32/taps"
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

# Changes against release 3.0, recorded
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"

# Hand-off views of release 3.1 kept in the repository, and the frozen table, each equal to the one
# just built
[[rebuilt]]
committed = "handoff/release-3.1/mizzen_prq.lef"
built = "$handoff/mizzen_prq.lef"

[[rebuilt]]
committed = "handoff/release-3.1/mizzen_prq_ss.lib"
built = "$handoff/mizzen_prq_ss.lib"

[[rebuilt]]
committed = "handoff/release-3.1/mizzen_prq_ff.lib"
built = "$handoff/mizzen_prq_ff.lib"

[[rebuilt]]
committed = "handoff/release-3.1/mizzen_prq_func.sdc"
built = "$handoff/mizzen_prq_func.sdc"

[[rebuilt]]
committed = "handoff/release-3.1/mizzen_prq_shift.sdc"
built = "$handoff/mizzen_prq_shift.sdc"

[[rebuilt]]
committed = "handoff/release-3.1/mizzen_prq_pin_order.txt"
built = "$handoff/mizzen_prq_pin_order.txt"

[[rebuilt]]
committed = "handoff/release-3.1/mizzen_prq_clock.rpt"
built = "$handoff/mizzen_prq_clock.rpt"

[[rebuilt]]
committed = "signoff/mizzen_prq_w32_eco.frozen.toml"
built = "$taps/mizzen_prq_w32_eco.frozen.toml"

# Faults of the project's own checks on the level's layout: an SRAM clock pin moved to the tree's
# root and one tap outside its 8 ps window (clock check with the level's window and skew target), an
# SLVT swap of every cell (cells check), a scan enable tied low (scan shift) and an output register
# without its reset in the RTL copy (four-state run)
[[fault]]
name = "w32_eco_sram_clock_on_root"
build = "make w32-fault-sram_clock_on_root FAULT_LAYOUT=build/w32/results/asap7/mizzen_prq/taps/6_final.odb"
command = "make w32-clock-check CLOCK_SKEW_SLOW_MAX=70 CLOCK_TAP_TOLERANCE=8 CLOCK_LAYOUT=build/w32/results/asap7/mizzen_prq/taps/6_final.odb CLOCK_SPEF=build/w32/results/asap7/mizzen_prq/taps/6_final.spef"
says = "clock check: FAIL"
needs = ["build/w32/results/asap7/mizzen_prq/taps/6_final.odb", "build/w32/results/asap7/mizzen_prq/taps/6_final.spef"]

[[fault]]
name = "w32_eco_tap_off_window"
build = "make w32-fault-tap_off_window FAULT_LAYOUT=build/w32/results/asap7/mizzen_prq/taps/6_final.odb"
command = "make w32-clock-check CLOCK_SKEW_SLOW_MAX=70 CLOCK_TAP_TOLERANCE=8 CLOCK_LAYOUT=build/w32/results/asap7/mizzen_prq/taps/6_final.odb CLOCK_SPEF=build/w32/results/asap7/mizzen_prq/taps/6_final.spef"
says = "the tap table gives"
needs = ["build/w32/results/asap7/mizzen_prq/taps/6_final.odb", "build/w32/results/asap7/mizzen_prq/taps/6_final.spef"]

[[fault]]
name = "w32_eco_slvt_swap"
build = "make w32-fault-slvt_swap FAULT_LAYOUT=build/w32/results/asap7/mizzen_prq/taps/6_final.odb"
command = "make w32-cells-check CELLS_LAYOUT=build/w32/results/asap7/mizzen_prq/taps/6_final.odb"
says = "cells check: FAIL"
needs = ["build/w32/results/asap7/mizzen_prq/taps/6_final.odb"]

[[fault]]
name = "w32_eco_scan_enable_tied"
build = "make w32-fault-scan_enable_tied FAULT_LAYOUT=build/w32/results/asap7/mizzen_prq/taps/6_final.odb"
command = "make w32-scan-shift SCAN_LAYOUT=build/w32/results/asap7/mizzen_prq/taps/6_final.odb SCAN_DIR=build/w32/scan-taps"
says = "chains wrong"
needs = ["build/w32/results/asap7/mizzen_prq/taps/6_final.odb"]

[[fault]]
name = "w32_eco_egress_no_reset"
patch = "tests/faults/egress_no_reset.patch"
command = "make w32-fourstate"
says = "unknown control outputs"
