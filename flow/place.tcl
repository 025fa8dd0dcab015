source flow/load.tcl
read_flow_constraints

detailed_placement
optimize_mirroring
check_placement -verbose

connect_supplies
write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb

estimate_parasitics -placement
source flow/report.tcl
