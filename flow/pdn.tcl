# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The chip grid feeds every second M7 strap of each net, so a 13.5 um strap pitch puts the
# feed points 27 um apart across the straps, under the 30 um allowed. A strap takes the
# tracks within its half width plus the 72 nm wide-wire spacing: 11 of M7 at 0.544 um, 7 of
# M6 at 0.288 um. That is 2 x 11 x 0.064 / 13.5 = 10.4% of M7 and 2 x 7 x 0.064 / 7.2 = 12.4%
# of M6. Most of the drop is in M5 and M6, which carry the macro current up to M7, and in the
# rail via stacks of the short rows in the macro channels, which reach M5 only where its straps
# cross them. Narrow M5 straps every 3.6 um feed every channel from both nets at 13% of the M5
# tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 3.600 -offset 0.900
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 7.200 -offset 1.800 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $::env(PDN_M7_PITCH) -offset 3.375 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cuts stand 34 nm apart, under the 45 nm that V6 needs
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.080

# MACRO GRID
# Macro supply pins are M4 bars across the whole macro: the M5 straps above take them.
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M5}
