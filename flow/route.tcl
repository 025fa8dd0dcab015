source flow/load.tcl
set ::clock_tree_built 1
read_flow_constraints

# DETAILED ROUTE
# The layers are those of set_routing_layers in load.tcl.
# Iterations are bounded so that a run that does not converge still ends;
# what is left shows in drc.rpt and in sign-off's routing check.
# The clock nets come with their wires from the clock-routing stage; what
# the router changes of them is counted (by each wire's entries and shapes).
source flow/extract.tcl
proc clock_wire_signatures {} {
  set signatures [dict create]
  foreach net [clock_db_nets] {
    set wire [$net getWire]
    dict set signatures [$net getName] [expr {$wire eq "NULL" ? "none" : "[$wire length] [$wire count]"}]
  }
  return $signatures
}
set clock_before [clock_wire_signatures]
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter $::env(ROUTE_END_ITERATIONS)
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
set clock_after [clock_wire_signatures]
set changed 0
dict for {name signature} $clock_before {
  if {[dict get $clock_after $name] ne $signature} { incr changed }
}
set report [open $::env(STAGE_DIR)/clock_wires.rpt w]
puts $report "clock nets $changed of [dict size $clock_before] with wires changed by the detailed route of the signals"
close $report
puts [read [open $::env(STAGE_DIR)/clock_wires.rpt]]

write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb

# REPORTS ON EXTRACTED PARASITICS
# (The nets are renamed apart from instances in the clock-routing stage, so
# the SPEF reads back.)
extract_and_annotate $::env(STAGE_DIR)/$::env(DESIGN_TOP).spef
source flow/corners.tcl
source flow/clock_report.tcl
report_clock_tree $::env(STAGE_DIR)/clock_tree.rpt
puts [read [open $::env(STAGE_DIR)/clock_tree.rpt]]
