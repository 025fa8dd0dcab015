source flow/load.tcl
read_flow_constraints

global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

connect_supplies
write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb
