# CLOCK ARRIVALS
# Arrivals are the latest rising ones over the loaded corners, which are the
# SS figures. Every clock has its rising edge at 0, so they are latencies.
proc sink_pins {clock pattern} {
  set key $clock,$pattern
  if {![info exists ::sink_pin_cache($key)] || $pattern ne "SDFH*"} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ $pattern"] -filter "direction == input"] {
      if {![get_property $pin is_register_clock] && [get_property $pin lib_pin_name] ni {clk wclk rclk}} continue
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 1 && [get_full_name [lindex $clocks 0]] eq $clock} {
        lappend pins $pin
      }
    }
    set ::sink_pin_cache($key) $pins
  }
  return $::sink_pin_cache($key)
}

proc sink_latencies {clock pattern} {
  set latencies {}
  foreach pin [sink_pins $clock $pattern] {
    lappend latencies [get_property $pin arrival_max_rise]
  }
  return $latencies
}

proc spread {latencies} {
  if {![llength $latencies]} { return {0 0 0} }
  set sorted [lsort -real $latencies]
  set total 0.0
  foreach latency $sorted { set total [expr {$total + $latency}] }
  list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]
}

proc flop_latency {clock} {
  spread [sink_latencies $clock SDFH*]
}

proc report_clock_tree {path} {
  set report [open $path w]
  puts $report [format "%-9s %7s %7s %7s %7s %7s %7s %7s %6s" clock flop_min flop_mean flop_max \
    macro_min macro_max offset skew sinks]
  foreach clock {clk_core clk_fab clk_lnk} {
    set flops [sink_latencies $clock SDFH*]
    set macros [sink_latencies $clock fake*]
    lassign [spread $flops] flop_min flop_mean flop_max
    lassign [spread $macros] macro_min macro_mean macro_max
    lassign [spread [concat $flops $macros]] all_min all_mean all_max
    set offset [expr {[llength $macros] ? $flop_mean - $macro_mean : 0.0}]
    set mean($clock) $flop_mean
    puts $report [format "%-9s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6d" $clock $flop_min $flop_mean $flop_max \
      $macro_min $macro_max $offset [expr {$all_max - $all_min}] [expr {[llength $flops] + [llength $macros]}]]
  }
  puts $report [format "clk_core to clk_fab mean insertion difference %.1f ps" [expr {$mean(clk_core) - $mean(clk_fab)}]]
  close $report
  puts [read [open $path]]
}
