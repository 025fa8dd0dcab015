set side $::env(VIEWS_SIDE)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set figures_block $::env(VIEWS_CHECK_DIR)/block_${mode}_$corner.txt
set top $::env(DESIGN_TOP)

# DESIGN
# The block: its own netlist and parasitics at this corner. The view: the
# late Liberty of this mode and corner for max and the early one for min, as
# the chip reads them, on a wrapper whose ports carry the same names.
if {$side eq "block"} {
  source flow/views_corner.tcl
} else {
  set view $::env(VIEWS_LIB)
  set early_view $::env(VIEWS_EARLY_LIB)
  read_liberty -max $view
  read_liberty -min $early_view
  set library [get_name [lindex [get_libs *] 0]]
  set widths [dict create]
  set directions [dict create]
  foreach pin [get_lib_pins $library/$top/*] {
    set name [get_name $pin]
    set bit -1
    regexp {^(.+)\[(\d+)\]$} $name -> name bit
    if {![dict exists $widths $name] || [dict get $widths $name] <= $bit} {
      dict set widths $name [expr {$bit + 1}]
    }
    dict set directions $name [get_property $pin direction]
  }
  set wrapper [open $::env(VIEWS_CHECK_DIR)/wrapper_$corner.v w]
  puts $wrapper "module views_top ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $wrapper "  [dict get $directions $name] $range$name;"
  }
  puts $wrapper "  $top block ([join [lmap name [dict keys $widths] {string cat .$name ($name)}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $::env(VIEWS_CHECK_DIR)/wrapper_$corner.v
  link_design views_top
}

# ARCS ON EVERY PORT
# In func every port has an arc but the test controls, the scan inputs
# (their path is off with scan_en low) and fab_out_tag[6], which is constant.
# In shift every scan input and output has one.
if {$side eq "view"} {
  set missing {}
  foreach pin [get_pins block/*] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk_core clk_fab clk_lnk}} continue
    if {$mode eq "func" && ([string match scan_* $name] && ![string match scan_out* $name] || $name eq "fab_out_tag\[6\]")} continue
    if {$mode eq "shift" && ![string match scan_in* $name] && ![string match scan_out* $name]} continue
    set edges [get_timing_edges -to $pin]
    if {[get_property $pin direction] eq "input"} {
      set edges [concat $edges [get_timing_edges -from $pin]]
    }
    if {![llength $edges]} { lappend missing $name }
  }
  if {[llength $missing]} {
    puts "check_views: FAIL [llength $missing] ports of [file tail $view] have no arc: [lrange $missing 0 9]"
    exit 1
  }
  puts "check_views: every port that $mode times has an arc in [file tail $view]"
}

# CONSTRAINTS
# Both sides get the same clocks, a zero port delay on the ports compared
# and the mode's loads on them. There is no derate and no driving cell, as
# when the views were written. Shift is timed at the functional periods as
# well: no arc depends on the period, and the tolerance below stays at 10 ps
# (20 ps on clk_fab) instead of 100 ps.
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
create_clock -name clk_lnk -period 1000 [get_ports clk_lnk]
set_propagated_clock [all_clocks]

# MODE
# The block in shift is set up as flow/views_timing.tcl wrote the shift
# views: the case on each scan flop's SE pin and the clock gates' SE free.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
  set inputs {lnk_rx_data[0] clk_lnk fab_in_data[0] clk_fab agg_req_addr[0] clk_core}
  set outputs {lnk_tx_data[0] clk_lnk 2 fab_out_data[0] clk_fab 6 agg_rsp_data[0] clk_core 4}
} else {
  set_case_analysis 1 [get_ports scan_mode]
  if {$side eq "block"} {
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
  }
  set inputs {scan_in[14] clk_lnk scan_in[12] clk_fab scan_in[0] clk_core}
  set outputs {lnk_tx_data[0] clk_lnk 4 fab_out_data[0] clk_fab 6 agg_rsp_data[0] clk_core 4
    scan_out[14] clk_lnk 4 scan_out[12] clk_fab 4 scan_out[0] clk_core 4}
}

foreach {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock load} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
  set_load $load [get_ports $port]
}

# SLACKS
# Setup (max) and hold (min) slack from each input, and the latest and
# earliest path into each output, which is the clock-to-output time.
proc worst_slack {direction port delay} {
  set paths [find_timing_paths -$direction [get_ports $port] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

set figures {}
foreach {port clock} $inputs {
  lappend figures "$port setup" [worst_slack from $port max] "$port hold" [worst_slack from $port min]
}
foreach {port clock load} $outputs {
  lappend figures "$port max" [worst_slack to $port max] "$port min" [worst_slack to $port min]
}

if {$side eq "block"} {
  set out [open $figures_block w]
  foreach {arc slack} $figures { puts $out [list $arc $slack] }
  close $out
  exit
}

# COMPARISON
# A view's slack must lie within 1% of the period or 2 ps, whichever is
# more, of the block's own at the same corner.
set block_figures [dict create]
set source [open $figures_block]
while {[gets $source line] >= 0} { dict set block_figures [lindex $line 0] [lindex $line 1] }
close $source

set periods {clk_core 1000 clk_fab 2000 clk_lnk 1000}
set clocks [dict create]
foreach {port clock} $inputs { dict set clocks $port $clock }
foreach {port clock load} $outputs { dict set clocks $port $clock }

set failed 0
set report_path $::env(VIEWS_REPORT)
set report [open $report_path w]
puts $report "[file tail $view] and [file tail $early_view] against the block, $mode at $corner"
puts $report [format "%-24s %10s %10s %8s  %s" "arc" "block ps" "view ps" "diff" verdict]
foreach {arc slack} $figures {
  set expected [dict get $block_figures $arc]
  if {$slack eq "" || $expected eq ""} {
    puts $report [format "%-24s %10s %10s %8s  FAIL not timed" $arc $expected $slack ""]
    incr failed
    continue
  }
  set tolerance [expr {max(2.0, 0.01 * [dict get $periods [dict get $clocks [lindex $arc 0]]])}]
  set difference [expr {$slack - $expected}]
  set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failed }
  puts $report [format "%-24s %10.1f %10.1f %8.1f  %s" $arc $expected $slack $difference $verdict]
}
close $report
puts [read [open $report_path]]
if {$failed} {
  puts "check_views: FAIL $failed arcs of [file tail $view] and [file tail $early_view] differ from the block"
  exit 1
}
puts "check_views: PASS [file tail $view] and [file tail $early_view] agree with the block, $mode at $corner"
