# CLOCK-TREE THRESHOLD VOLTAGES
# The trees are built of SLVT cells (flow/cts.tcl), and each branch is as
# fast as its cells make it. After the route the branches differ by up to
# 90 ps (clk_core in run full-13: flops from 228.8 to 307.3 ps, macro clock
# pins from 217.3 ps), and an LVT or RVT cell draws less internal power than
# the same SLVT cell (BUFx16f at TT, by the Liberty tables: about 12% less
# in LVT, 17% less in RVT). An LVT or RVT cell has the SLVT cell's layout
# but for the threshold-voltage layers, so a swap needs no new routing.
# This step goes through each tree from its root down and gives each tree
# cell the slowest of RVT and LVT with which no flop below it is later than
# the clock's latest flop was before the step, no macro clock pin later than
# macro_ahead ps before that (or than it was), and no sink's paths below
# setup_floor ps of setup slack or hold_floor ps of hold slack, and no flop
# that a leaf driver clocks over flop_slew ps of clock-pin slew (or over its
# slew before the step, if that was more). Early
# branches are thereby slowed towards the late ones, and the late branches
# keep their SLVT cells.
# The slacks are judged per sink from its slacks before the step, so that a
# trial needs no full timing update: a sink whose clock comes d ps later
# (at SS) loses d ps of setup on the paths that it launches (worst slack at
# its outputs) and of hold on the paths that it captures (worst hold slack
# at its data inputs). The gains, on paths that it captures and of hold on
# paths that it launches, are not counted, nor that both ends of a path may
# move together. A clock gate counts as a sink of its driver for the hold
# of its enable, and a clock gate given another threshold voltage keeps its
# own enable slacks above the floors, since its setup and hold times change
# with it.
# Arrivals are the latest rising ones over the loaded corners (the SS
# figures, as in flow/clock_report.tcl).

# The Vt variants of a master: {RVT LVT} names, or {} for a master without.
proc clock_vt_variants {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} { return {} }
  list ${stem}R ${stem}L
}

# The tree below a clock port: buffers and clock gates are tree cells,
# every other clock pin is a sink. Returns {cells children sinks}: the tree
# cells from the root down, and dicts from a tree cell to the tree cells
# it drives and to the sinks it drives, each sink as {timing pin, kind,
# setup slack of its outputs, hold slack of its inputs, clock arrival},
# of kind 0 for a flop, 1 for a macro and 2 for a clock gate.
proc clock_vt_tree {clock} {
  set block [ord::get_db_block]
  set cells {}
  set children [dict create]
  set sinks [dict create]
  set queue [list [list {} [[$block findBTerm $clock] getNet]]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item parent net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$inst getName]
      if {![$master isBlock] && [regexp {^(BUF|ICG)} [$master getName]]} {
        set out [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} { error "clock_vt: tree cell $name drives nothing" }
        lappend cells $name
        dict set children $name {}
        dict set sinks $name {}
        if {$parent ne {}} {
          dict lappend children $parent $name
          # A clock gate's enable is captured at its clock pin: a gate
          # stands among its driver's sinks for its hold slack (kind 2).
          if {[string match ICG* [$master getName]]} {
            set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
            dict lappend sinks $parent [concat [list $pin 2] [clock_vt_sink_slacks $name $pin]]
          }
        }
        lappend queue [list $name [$out getNet]]
      } else {
        if {$parent eq {}} { error "clock_vt: sink $name on the port net of $clock" }
        set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq ""} { error "clock_vt: no timing pin for $name" }
        dict lappend sinks $parent [concat [list $pin [$master isBlock]] [clock_vt_sink_slacks $name $pin]]
      }
    }
  }
  list $cells $children $sinks
}

# A sink's worst setup slack at its outputs, its worst hold slack at its
# other inputs, and its clock arrival, before the step. A clock gate's
# output is a clock and has no setup slack.
proc clock_vt_sink_slacks {name clock_pin} {
  set launch 1e9
  set capture 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $launch} { set launch $slack }
    } elseif {$direction eq "input" && $pin ne $clock_pin} {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $capture} { set capture $slack }
    }
  }
  list $launch $capture [get_property $clock_pin arrival_max_rise]
}

# Whether every sink of a list keeps its slacks above the floors.
proc clock_vt_slacks_hold {sink_list setup_floor hold_floor} {
  foreach sink $sink_list {
    lassign $sink pin is_macro launch capture arrival
    set later [expr {[get_property $pin arrival_max_rise] - $arrival}]
    if {$later <= 0} continue
    if {$launch - $later < $setup_floor || $capture - $later < $hold_floor} { return 0 }
  }
  return 1
}

# Every sink below each tree cell, by a walk from the leaves up.
proc clock_vt_below {cells children sinks} {
  set below [dict create]
  foreach name [lreverse $cells] {
    set all [dict get $sinks $name]
    foreach child [dict get $children $name] {
      lappend all {*}[dict get $below $child]
    }
    dict set below $name $all
  }
  return $below
}

# The latest arrival among flop sinks and among macro sinks.
proc clock_vt_latest {sink_list} {
  set flop 0.0
  set macro 0.0
  foreach sink $sink_list {
    lassign $sink pin is_macro
    if {$is_macro == 2} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$is_macro} {
      set macro [expr {max($macro, $arrival)}]
    } else {
      set flop [expr {max($flop, $arrival)}]
    }
  }
  list $flop $macro
}

proc clock_vt_spread {sink_list} {
  set low {}
  set high {}
  foreach sink $sink_list {
    if {[lindex $sink 1] == 2} continue
    set arrival [get_property [lindex $sink 0] arrival_max_rise]
    if {$low eq {} || $arrival < $low} { set low $arrival }
    if {$high eq {} || $arrival > $high} { set high $arrival }
  }
  list $low $high
}

proc clock_vt_worst {delay} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# One clock's step. Prints the spread before and after and each swap's
# count.
proc clock_vt_balance {clock macro_ahead setup_floor hold_floor flop_slew} {
  lassign [clock_vt_tree $clock] cells children sinks
  set below [clock_vt_below $cells $children $sinks]
  set all [dict get $below [lindex $cells 0]]
  lassign [clock_vt_latest $all] flop_ceiling macro_latest
  set macro_ceiling [expr {$flop_ceiling - $macro_ahead}]
  lassign [clock_vt_spread $all] low high
  puts [format "clock_vt: %s %d tree cells, %d sinks from %.1f to %.1f ps; ceilings %.1f ps (flops), %.1f ps (macros); floors %.1f ps (setup), %.1f ps (hold)" \
    $clock [llength $cells] [llength $all] $low $high $flop_ceiling $macro_ceiling $setup_floor $hold_floor]
  set counts [dict create R 0 L 0 kept 0]
  set block [ord::get_db_block]
  foreach name $cells {
    set old [[[$block findInst $name] getMaster] getName]
    set sta_inst [sta::find_instance $name]
    set macro_before [lindex [clock_vt_latest [dict get $below $name]] 1]
    # A clock gate's own setup and hold times change with its threshold
    # voltage: its enable slacks must stay above the floors, or where they
    # were already below, not fall.
    set enables {}
    if {[string match ICG* $old]} {
      foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        lappend enables [list $pin [expr {min($setup, $setup_floor)}] [expr {min($hold, $hold_floor)}]]
      }
    }
    # A slower cell also slows the edges at the flops that it drives: a leaf
    # driver keeps them under flop_slew ps, or under what they were.
    set slew_ceiling [expr {max($flop_slew, [clock_leaf_worst [$block findInst $name]])}]
    set chosen {}
    foreach master [clock_vt_variants $old] {
      if {$master eq $old} break
      replace_cell $sta_inst $master
      lassign [clock_vt_latest [dict get $below $name]] flop macro
      set gate_ok 1
      foreach enable $enables {
        lassign $enable pin setup hold
        if {[get_property $pin slack_max] < $setup || [get_property $pin slack_min] < $hold} { set gate_ok 0 }
      }
      if {$gate_ok && $flop <= $flop_ceiling && $macro <= max($macro_ceiling, $macro_before)
          && [clock_leaf_worst [$block findInst $name]] <= $slew_ceiling
          && [clock_vt_slacks_hold [dict get $below $name] $setup_floor $hold_floor]} {
        set chosen $master
        break
      }
    }
    if {$chosen eq {}} {
      replace_cell $sta_inst $old
      dict incr counts kept
    } else {
      dict incr counts [expr {[string match *_R $chosen] ? "R" : "L"}]
    }
  }
  lassign [clock_vt_spread $all] low high
  puts [format "clock_vt: %s %d to RVT, %d to LVT, %d kept; sinks from %.1f to %.1f ps; setup %.1f ps, hold %.1f ps" \
    $clock [dict get $counts R] [dict get $counts L] [dict get $counts kept] $low $high [clock_vt_worst max] [clock_vt_worst min]]
}
