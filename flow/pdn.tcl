source flow/load.tcl

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and M7 straps that are the block's
# supply pins.
lassign $::env(PDN_M5_STRAP) m5_width m5_pitch m5_offset
lassign $::env(PDN_M6_STRAP) m6_width m6_pitch m6_offset
lassign $::env(PDN_M7_STRAP) m7_width m7_pitch m7_offset

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.128 -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array puts cuts 34 nm apart where the rules want 45, so the
# cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# MACRO GRID
# M5 straps over each macro land on its M4 supply pins.
lassign $::env(PDN_MACRO_M5) macro_width macro_pitch macro_offset
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACROS) \
  -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $macro_width -spacing 0.072 -pitch $macro_pitch -offset $macro_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb
