# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Each supply has one strap per 10.8 um on M5 to M7 and one per 5.4 um on M8 and M9, which carry
# no signals. Three M9 straps of each net then lie under every 16 um bump pad, and the top mesh
# spreads a bump's current at half the resistance.
set pitch 10.8
set top_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $pitch -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $pitch -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $pitch -offset 5.4 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $top_pitch -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $top_pitch -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays here break the cut spacing of V6 and the GDS check of V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MESH RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the flow's own drop analysis. They get
# 0.01 kohm/um at their 0.04 um minimum width, 0.4 ohm/sq like M7.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# MACRO GRIDS
# The macros' rails run on M4 across their full width: M5 straps over each macro reach them.
# A macro draws several mA from a few square microns, and with the core's M6 and M7 alone the
# current of a macro at the die's edge reached it along three M6 straps from an M7 strap
# beside it. M6 straps at 2.16 um and M7 straps over each macro take it straight down from the
# M8 mesh instead.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -halo {1.08 1.08 1.08 1.08} \
  -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid macros -layer M6 -width 0.288 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid macros -layer M7 -width 0.544 -pitch 2.7 -offset 0.54 -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}
