# Power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 over logic and macros
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Straps on M7, M8 and M9 carry the supplies in from the bumps. No signal routes on M8 or M9, so
# they are filled with straps of the widest size the layers allow (2.0 um), a VDD and a VSS strap
# every 6.25 um, spaced by the 1.0 um that wide metal needs. A pair every 25 um had left 20 mV of
# static drop in the logic between the bumps, with the current spread over 1.6 um straps alone.
# 6.25 um divides the 50 um bump pitch, so each bump site lands on a strap of its rail. M6 and M8
# both run east to west, so they meet through the M7 straps: a direct connection lays via arrays
# across the core whose M7 landing breaks the M7 width rule. M7 carries signals too, and its
# straps every 12.5 um now only bridge the 6.25 um between M8 straps.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.075
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.075

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts of the upper stacks: the default arrays break the via spacing rules of V6 to V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: M5 straps of their own every 1.35 um pick up the M4 supply pins, which are thin, along
# their whole length, and join the core's M6 straps that cross the macro. A macro grid with M6
# straps of its own was cut off from the core's M7 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
