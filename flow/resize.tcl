source flow/load.tcl
read_flow_constraints
estimate_parasitics -placement

# Every switching port gets its own buffer at the pin.
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H

# Setup repair at placement, so that RTL misses show apart from weak drivers
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

estimate_parasitics -placement
report_worst_slack -max
report_tns

connect_supplies
write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb
