include = ["signoff/mizzen_prq_eco2.limits.toml", "signoff/mizzen_prq.logic.toml", "signoff/mizzen_prq.common.toml",
  "signoff/mizzen_prq.bumps.toml", "signoff/mizzen_prq_eco2.frozen.toml"]
design = "design.json"

# Release 1.2: the release 1.1 layout (start) after the ECO that times the SRAMs with their internal
# clock latency and repairs what that shows (layout). The RTL, bench and synthesis are release 1.0's.
[vars]
synthesis = "build/flow/synth"
start = "build/flow/results/asap7/mizzen_prq/eco1"
layout = "build/flow/results/asap7/mizzen_prq/eco2"
handoff = "build/flow/handoff-eco2"
eco = "build/flow/eco2"
views = "build/flow/macro_views"

[files]
synth = "$synthesis/mizzen_prq.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The SRAMs with the derived timing views: every arc from a clock pin carries the macro's 40 ps
# internal clock latency (specification, section Clocking and resets). One view serves every corner,
# as the kit's does.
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

# Targets of the ECO (specification, section Release 1.2), set from release 1.1's figures under the
# derived views: 84.04 mW, 2.228 mW of leakage and 12,346 um2 of cells, and 209 SRAM inputs under
# the 10 ps hold margin at FF, up to 30.9 ps short
[[goal]]
figure = "power_mw"
max = 84.3

[[goal]]
figure = "leakage_power_mw"
max = 2.25

[[goal]]
figure = "cell_area_um2"
max = 12450

# Changes against the start, recorded
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# Hand-off views of release 1.2 kept in the repository, and the frozen table, each equal to the
# one just built
[[rebuilt]]
committed = "handoff/release-1.2/mizzen_prq.lef"
built = "$handoff/mizzen_prq.lef"

[[rebuilt]]
committed = "handoff/release-1.2/mizzen_prq_ss.lib"
built = "$handoff/mizzen_prq_ss.lib"

[[rebuilt]]
committed = "handoff/release-1.2/mizzen_prq_ff.lib"
built = "$handoff/mizzen_prq_ff.lib"

[[rebuilt]]
committed = "handoff/release-1.2/mizzen_prq_func.sdc"
built = "$handoff/mizzen_prq_func.sdc"

[[rebuilt]]
committed = "handoff/release-1.2/mizzen_prq_shift.sdc"
built = "$handoff/mizzen_prq_shift.sdc"

[[rebuilt]]
committed = "handoff/release-1.2/mizzen_prq_pin_order.txt"
built = "$handoff/mizzen_prq_pin_order.txt"

[[rebuilt]]
committed = "handoff/release-1.2/mizzen_prq_clock.rpt"
built = "$handoff/mizzen_prq_clock.rpt"

[[rebuilt]]
committed = "signoff/mizzen_prq_eco2.frozen.toml"
built = "$eco/mizzen_prq_eco2.frozen.toml"

# Faults of the project's own checks on the ECO layout
[[fault]]
name = "eco2_sram_clock_on_root"
build = "make fault-sram_clock_on_root FAULT_LAYOUT=build/flow/results/asap7/mizzen_prq/eco2/6_final.odb"
command = "make clock-check CLOCK_LAYOUT=build/flow/results/asap7/mizzen_prq/eco2/6_final.odb CLOCK_SPEF=build/flow/results/asap7/mizzen_prq/eco2/6_final.spef"
says = "clock check: FAIL"
needs = ["build/flow/results/asap7/mizzen_prq/eco2/6_final.odb", "build/flow/results/asap7/mizzen_prq/eco2/6_final.spef"]

[[fault]]
name = "eco2_slvt_swap"
build = "make fault-slvt_swap FAULT_LAYOUT=build/flow/results/asap7/mizzen_prq/eco2/6_final.odb"
command = "make cells-check CELLS_LAYOUT=build/flow/results/asap7/mizzen_prq/eco2/6_final.odb"
says = "cells check: FAIL"
needs = ["build/flow/results/asap7/mizzen_prq/eco2/6_final.odb"]

[[fault]]
name = "eco2_scan_enable_tied"
build = "make fault-scan_enable_tied FAULT_LAYOUT=build/flow/results/asap7/mizzen_prq/eco2/6_final.odb"
command = "make scan-shift SCAN_LAYOUT=build/flow/results/asap7/mizzen_prq/eco2/6_final.odb SCAN_DIR=build/flow/scan-eco2"
says = "chains wrong"
needs = ["build/flow/results/asap7/mizzen_prq/eco2/6_final.odb"]

# The ECO chooses its delay cells on the kit's macro views, which leave out the internal latency: it
# finds no SRAM input short, adds too little delay, and sign-off's hold check on the derived views
# must fail
[[fault]]
patch = "tests/faults/eco2_kit_views.patch"
build = "make eco2"
fails = "slack"
needs = ["build/flow/results/asap7/mizzen_prq/eco1/6_final.odb", "build/flow/results/asap7/mizzen_prq/eco1/6_final.spef", "build/flow/results/asap7/mizzen_prq/eco1/6_final.sdc", "build/flow/results/asap7/mizzen_prq/eco1/6_1_fill.sdc"]
