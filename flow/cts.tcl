source flow/load.tcl

read_flow_constraints

# CLOCK GATES
# LVT gates keep the insertion delay under the limit from the north pins to
# the far corners.
foreach gate [get_cells -filter "ref_name == ICGx2_ASAP7_75t_R"] {
  replace_cell $gate $::env(CTS_CLOCK_GATE)
}

# TREES
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end] \
  -sink_clustering_enable -balance_levels
connect_supplies
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The SDC is read again, so that port delays count from the mean arrival of
# each clock at its registers.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
connect_supplies
detailed_placement
check_placement -verbose

write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb

estimate_parasitics -placement
source flow/report.tcl
report_clock_skew
report_worst_slack -min
