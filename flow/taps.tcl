source flow/load.tcl

# Rows within the macro halos are cut first, so that no tap or cell lands there.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb
