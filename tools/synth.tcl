# Mizzen-PRQ synthesis

set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Read the SS libraries: LVT first, so it sets the units, and SLVT for logic only, so flops stay LVT
foreach flavour {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]

# Read the macro views last: the kit's, or the derived views with the SRAMs' internal latency
set macro_views $platform/lib/NLDM
if {[info exists ::env(SYNTH_MACRO_VIEWS)] && $::env(SYNTH_MACRO_VIEWS) ne ""} {
  set macro_views $::env(SYNTH_MACRO_VIEWS)
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
  read_liberty $macro_views/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Bar cells that crowd the rows, the scan and clock-gate twins, and DFFHQx4, which has no scan twin
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN* \
  ICGx1_* ICGx2p67DC_* ICGx3_* ICGx4* ICGx5* ICGx6p67DC_* ICGx8DC_*]

# Keep every register of the text with its polarity, so that the layout and the RTL pair by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Keep the units apart so that cells, flops and area can be counted for each
set_keep_hierarchy $::env(SYNTH_UNITS)

# Read the design
read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set options {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set options [list -effort $::env(SYNTH_EFFORT)]
}
synthesize -stages $out/stages {*}$options

# Report and write
report_results
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/mizzen_prq.v
