# DETAILED ROUTE
# An untouched net can end on a pin that has lost its access point in the
# new placement, and the router then stops with DRT-1231 naming that pin.
# Such nets lose their wires too, and the database and counts are written
# for a new session to route (exit status 3, flow/Makefile).
set log $::env(STAGE_DIR)/detailed_route_$attempts.log
utl::teeFileBegin $log
set failed [catch {
  detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -save_guide_updates -verbose 1 \
    -droute_end_iter $::env(ROUTE_END_ITERATIONS)
} message]
utl::teeFileEnd
if {$failed} {
  incr attempts
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [exec cat $log]]
  if {$message ne "DRT-1231" || ![llength $pins] || $attempts > 3} {
    puts "eco: ERROR detailed route stopped ($message)"
    exit 1
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "eco: ERROR no net found for pin $pin"
      exit 1
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr untouched
      puts "eco: wires of [[$iterm getNet] getName] removed for pin $pin"
    }
  }
  write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).groute.odb
  set state [open $::env(STAGE_DIR)/resume.tcl w]
  foreach name {pass start route_start attempts untouched added added_hold removed resized vt_swapped moved destroyed new_nets figures_before} {
    puts $state [list set $name [set $name]]
  }
  close $state
  puts "eco: detailed route stopped with DRT-1231, attempt $attempts goes on in a new session"
  exit 3
}
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
set violations 0
if {[file exists $::env(STAGE_DIR)/drc.rpt]} {
  set violations [regexp -all {violation type} [exec cat $::env(STAGE_DIR)/drc.rpt]]
}
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose
puts "eco: [rename_nets_apart] nets renamed apart from instances"
check_clock_cells eco

# ECO DATABASE AND DEF
write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).eco.odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_TOP).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN_TOP).eco.v
file delete $::env(STAGE_DIR)/$::env(DESIGN_TOP).groute.odb $::env(STAGE_DIR)/resume.tcl

# REPORTS ON EXTRACTED PARASITICS
extract_and_annotate $::env(STAGE_DIR)/$::env(DESIGN_TOP).spef
set figures_after [timing_figures]
set report [open $::env(STAGE_DIR)/eco.rpt w]
puts $report "cells added $added (hold buffers $added_hold), removed $removed, resized $resized, threshold voltages swapped $vt_swapped, moved $moved"
puts $report "nets rerouted [expr {$destroyed + $untouched + $new_nets}] ($destroyed changed, $untouched for DRT-1231 in $attempts restarts, $new_nets new)"
puts $report [format "detailed route %.1f min, %d violations" $route_minutes $violations]
puts $report [format "stage %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
puts $report [expr {$pass == 1 ? "before, sign-off parasitics:" : "before, first pass extraction:"}]
puts $report [join $figures_before \n]
puts $report "after, flow extraction:"
puts $report [join $figures_after \n]
close $report
puts [read [open $::env(STAGE_DIR)/eco.rpt]]
source flow/report.tcl
source flow/corners.tcl
source flow/clock_report.tcl
report_clock_tree $::env(STAGE_DIR)/clock_tree.rpt
