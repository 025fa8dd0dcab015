source flow/load.tcl
set ::clock_tree_built 1
read_flow_constraints

# FILL
# Every row is filled after routing. The fillers and decaps carry only the
# M1 rails, so the signal wires stay as routed.
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose

# NET NAMES
# A net named like an instance takes the suffix _net (flow/extract.tcl,
# rename_nets_apart). The clock-routing stage renames those of the trees and
# ports already; this catches any that a later stage made.
source flow/extract.tcl
puts "final: [rename_nets_apart] nets renamed apart from instances"

# FINAL DATABASE AND DEF
# Both are written before extraction, which drops the router's patches.
write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).final.odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_TOP).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN_TOP).final.v

# REPORTS ON EXTRACTED PARASITICS
extract_and_annotate $::env(STAGE_DIR)/$::env(DESIGN_TOP).spef
source flow/report.tcl
source flow/corners.tcl
source flow/clock_report.tcl
report_clock_tree $::env(STAGE_DIR)/clock_tree.rpt
