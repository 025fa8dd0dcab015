# TIMING BY CLOCK
# Worst and total negative setup slack of each clock at the slow corner, and
# its worst paths with their logic depth.
set report [open $::env(STAGE_DIR)/timing.rpt w]
foreach clock {clk_core clk_fab clk_lnk} {
  set paths [find_timing_paths -path_delay max -corner ss -to [get_clocks $clock] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_delay max -corner ss -to [get_clocks $clock] -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  puts $report [format "%s wns %.1f ps tns %.1f ps failing endpoints %d" $clock $wns $total [llength $paths]]
  foreach path $worst {
    set levels [expr {([llength [get_property $path points]] - 1) / 2}]
    puts $report [format "  slack %.1f levels %d from %s to %s" [get_property $path slack] $levels \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
puts [read [open $::env(STAGE_DIR)/timing.rpt]]

report_checks -path_delay max -corner ss -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  > $::env(STAGE_DIR)/setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 > $::env(STAGE_DIR)/hold_paths.rpt
report_design_area
