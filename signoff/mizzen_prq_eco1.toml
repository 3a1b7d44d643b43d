include = ["signoff/mizzen_prq_eco1.limits.toml", "signoff/mizzen_prq.logic.toml", "signoff/mizzen_prq.common.toml",
  "signoff/mizzen_prq.bumps.toml", "signoff/mizzen_prq.kit_macros.toml",
  "signoff/mizzen_prq_eco1.frozen.toml"]
design = "design.json"

# Release 1.1: the release 1.0 layout (start) after the power and area recovery ECO (layout). The
# RTL, bench and synthesis are release 1.0's.
[vars]
synthesis = "build/flow/synth"
start = "build/flow/results/asap7/mizzen_prq/base"
layout = "build/flow/results/asap7/mizzen_prq/eco1"
handoff = "build/flow/handoff-eco1"
eco = "build/flow/eco1"

[files]
synth = "$synthesis/mizzen_prq.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Targets of the ECO, set from release 1.0's sign-off figures (84.45 mW, of which 2.32 mW leakage,
# and 12,491 um2 of cells; specification, section Release 1.1 recovery)
[[goal]]
figure = "power_mw"
max = 84.1

[[goal]]
figure = "leakage_power_mw"
max = 2.25

[[goal]]
figure = "cell_area_um2"
max = 12400

# Changes against the start, recorded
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

# Hand-off views of release 1.1 kept in the repository, and the frozen table, each equal to the
# one just built
[[rebuilt]]
committed = "handoff/release-1.1/mizzen_prq.lef"
built = "$handoff/mizzen_prq.lef"

[[rebuilt]]
committed = "handoff/release-1.1/mizzen_prq_ss.lib"
built = "$handoff/mizzen_prq_ss.lib"

[[rebuilt]]
committed = "handoff/release-1.1/mizzen_prq_ff.lib"
built = "$handoff/mizzen_prq_ff.lib"

[[rebuilt]]
committed = "handoff/release-1.1/mizzen_prq_func.sdc"
built = "$handoff/mizzen_prq_func.sdc"

[[rebuilt]]
committed = "handoff/release-1.1/mizzen_prq_shift.sdc"
built = "$handoff/mizzen_prq_shift.sdc"

[[rebuilt]]
committed = "handoff/release-1.1/mizzen_prq_pin_order.txt"
built = "$handoff/mizzen_prq_pin_order.txt"

[[rebuilt]]
committed = "handoff/release-1.1/mizzen_prq_clock.rpt"
built = "$handoff/mizzen_prq_clock.rpt"

[[rebuilt]]
committed = "signoff/mizzen_prq_eco1.frozen.toml"
built = "$eco/mizzen_prq_eco1.frozen.toml"

# Faults of the project's own checks on the ECO layout
[[fault]]
name = "eco_sram_clock_on_root"
build = "make fault-sram_clock_on_root FAULT_LAYOUT=build/flow/results/asap7/mizzen_prq/eco1/6_final.odb"
command = "make clock-check CLOCK_LAYOUT=build/flow/results/asap7/mizzen_prq/eco1/6_final.odb CLOCK_SPEF=build/flow/results/asap7/mizzen_prq/eco1/6_final.spef"
says = "clock check: FAIL"
needs = ["build/flow/results/asap7/mizzen_prq/eco1/6_final.odb", "build/flow/results/asap7/mizzen_prq/eco1/6_final.spef"]

[[fault]]
name = "eco_slvt_swap"
build = "make fault-slvt_swap FAULT_LAYOUT=build/flow/results/asap7/mizzen_prq/eco1/6_final.odb"
command = "make cells-check CELLS_LAYOUT=build/flow/results/asap7/mizzen_prq/eco1/6_final.odb"
says = "cells check: FAIL"
needs = ["build/flow/results/asap7/mizzen_prq/eco1/6_final.odb"]

[[fault]]
name = "eco_scan_enable_tied"
build = "make fault-scan_enable_tied FAULT_LAYOUT=build/flow/results/asap7/mizzen_prq/eco1/6_final.odb"
command = "make scan-shift SCAN_LAYOUT=build/flow/results/asap7/mizzen_prq/eco1/6_final.odb SCAN_DIR=build/flow/scan-eco1"
says = "chains wrong"
needs = ["build/flow/results/asap7/mizzen_prq/eco1/6_final.odb"]

# A removed hold buffer needed again: the ECO chooses its lists 36 ps under the hold margin and
# accepts a routed layout as far under it, so it removes buffers that hold paths need, and
# sign-off's hold slack must fail
[[fault]]
patch = "tests/faults/eco_hold_margin.patch"
build = "make eco1"
fails = "slack"
needs = ["build/flow/results/asap7/mizzen_prq/base/6_final.odb", "build/flow/results/asap7/mizzen_prq/base/6_final.spef",
  "build/flow/results/asap7/mizzen_prq/base/6_final.sdc", "build/flow/results/asap7/mizzen_prq/base/6_1_fill.sdc"]
