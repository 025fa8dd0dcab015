# WORST SLACK BY CORNER
set report [open $::env(STAGE_DIR)/corners.rpt w]
foreach corner {ss ff} {
  foreach {check delay} {setup max hold min} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts $report [format "%s %s wns %.1f ps" $corner $check $worst]
  }
}
close $report
puts [read [open $::env(STAGE_DIR)/corners.rpt]]
