# LAST ECO STEP: SLEW BY THRESHOLD VOLTAGE
# The third ECO pass of run full-16 left one pin over the slew limit at SS:
# _80022_/Y, a BUFx2 (RVT) that drives the output port fab_out_tag[6]
# through about 250 um of wire, 330.7 ps against 320 ps on sign-off's
# parasitics. The passes' own slew steps count only cell input pins as a
# net's loads, so a net whose only load is a port is left to repair_design,
# which did not change it in two passes.
# Here each pin still over the limit at SS or FF, on the third pass's
# extraction, gets its driver's next faster threshold voltage (RVT to LVT,
# LVT to SLVT). The twins have one layout (flow/eco.tcl, FOOTPRINT), so the
# cell keeps its place and every wire stays: nothing is routed again, and
# the GDS is written anew from the DEF.
# A pin over the limit whose driver has no faster threshold voltage sits on
# a wire that is slow by its own resistance: in run full-17, net16294, a
# BUFx24 (SLVT after the swaps) at (224.3, 107.9) um driving two loads 122
# to 143 um west, routed about 370 um on M2 and M3 round the packer macros,
# read 753.9 ps at SS, and net16528 (one load 98.6 um west) 592.1 ps. Such a
# net gets repeaters (REPEATERS, below): only then are cells placed and
# nets routed again. The stage fails if a pin stays over the limit, or if
# setup or hold at either corner falls below zero where it was not already.
source flow/load.tcl
set ::clock_tree_built 1
read_flow_constraints
source flow/extract.tcl
set block [ord::get_db_block]
hold_clock_cells

foreach corner {ss ff} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ECO_SPEF)] 1]
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc worst_slack {delay corner} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} { set worst $slack }
  }
  if {$worst eq {}} {
    puts "eco_slew: ERROR no $delay paths at $corner"
    exit 1
  }
  return $worst
}

# Pins over the slew limit at a corner: {pin slew} from the violator list.
proc slew_violators {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner -format end
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend pins [list $pin $slew]
    } elseif {[string match *VIOLATED* $line]} {
      puts "eco_slew: ERROR slew report line not understood: $line"
      exit 1
    }
  }
  return $pins
}

proc figures {} {
  set lines {}
  foreach corner {ss ff} {
    lappend lines [format "%s setup %.1f ps hold %.1f ps slew violations %d" $corner \
      [worst_slack max $corner] [worst_slack min $corner] [llength [slew_violators $corner]]]
  }
  return $lines
}

# The instance that drives a pin's net: the pin's own for an output pin.
# A port over the limit is judged by the cell that drives its net.
proc driver_of {pin_name} {
  if {[string first / $pin_name] < 0} {
    set net [get_nets -of_objects [get_ports $pin_name]]
  } else {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] eq "output"} {
      return [get_cells -of_objects $pin]
    }
    set net [get_nets -of_objects $pin]
  }
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $driver]
  }
  return {}
}

set slacks_before [dict create]
foreach corner {ss ff} {
  dict set slacks_before $corner setup [worst_slack max $corner]
  dict set slacks_before $corner hold [worst_slack min $corner]
}
set figures_before [figures]
puts "eco_slew: before\n[join $figures_before \n]"

set swapped {}
set repeat_pins [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  foreach item [concat [slew_violators ss] [slew_violators ff]] {
    if {![dict exists $repeat_pins [lindex $item 0]]} { lappend pins $item }
  }
  if {![llength $pins]} break
  foreach item $pins {
    lassign $item pin slew
    set inst [driver_of $pin]
    if {$inst eq {}} {
      puts "eco_slew: ERROR $pin is over the slew limit and its net has no cell driver"
      exit 1
    }
    set name [get_full_name $inst]
    set old [get_property $inst ref_name]
    if {![regsub {_ASAP7_75t_(R|L)$} $old {} base]} {
      dict set repeat_pins $pin $slew
      continue
    }
    set new [expr {[string match *_R $old] ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_SL"}]
    if {[[ord::get_db] findMaster $new] eq "NULL"} {
      puts "eco_slew: ERROR no master $new for $name"
      exit 1
    }
    replace_cell $inst $new
    lappend swapped $name
    puts [format "eco_slew: round %d, %s at %.1f ps: driver %s from %s to %s" $round $pin $slew $name $old $new]
  }
}

# REPEATERS
# Each net with a pin still over the limit on an SLVT driver gets repeaters
# (ECO_REPEAT_BUFFER) along the straight line from its driver to the centre
# of its slow loads, at most ECO_REPEAT_SPAN um apart, each moved along the
# line out of any macro; the last drives the slow loads and each drives the
# next, so that no segment is longer than the span in a straight line. The
# new cells are legalized with every other cell locked, the nets that they
# cut are routed again, and the design is extracted again for the checks
# below.
set spef $::env(ECO_SPEF)
set repeaters {}
if {[dict size $repeat_pins]} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / $dbu - 2.0}] [expr {[$box yMin] / $dbu - 2.0}] \
      [expr {[$box xMax] / $dbu + 2.0}] [expr {[$box yMax] / $dbu + 2.0}]]
  }
  proc in_macro {x y macros} {
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
  }
  # Slow loads by net.
  set nets [dict create]
  dict for {pin slew} $repeat_pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      puts "eco_slew: ERROR $pin ($slew ps) is over the slew limit and is not a cell pin"
      exit 1
    }
    dict lappend nets [[$iterm getNet] getName] $iterm
    puts [format "eco_slew: %s at %.1f ps, driver %s, for repeaters" $pin $slew [get_full_name [driver_of $pin]]]
  }
  remove_fillers
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  set cut_nets {}
  dict for {net_name loads} $nets {
    set net [$block findNet $net_name]
    lappend cut_nets $net_name
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    lassign [$driver getAvgXY] ok dx dy
    set cx 0.0
    set cy 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      set cx [expr {$cx + $x / $dbu / [llength $loads]}]
      set cy [expr {$cy + $y / $dbu / [llength $loads]}]
    }
    set dx [expr {$dx / $dbu}]
    set dy [expr {$dy / $dbu}]
    set length [expr {abs($cx - $dx) + abs($cy - $dy)}]
    set count [expr {int(ceil($length / $::env(ECO_REPEAT_SPAN))) - 1}]
    if {$count < 1} { set count 1 }
    # From the loads back to the driver: the first repeater takes the slow
    # loads, each next one the previous repeater's input.
    set load_iterms $loads
    for {set k $count} {$k >= 1} {incr k -1} {
      set t [expr {double($k) / ($count + 1)}]
      # Out of any macro: step along the line towards the driver, then
      # towards the loads, 1 um at a time.
      set placed 0
      foreach direction {-1 1} {
        for {set step 0} {$step <= $length} {incr step} {
          set u [expr {$t + $direction * $step / $length}]
          if {$u <= 0 || $u >= 1} break
          set x [expr {$dx + ($cx - $dx) * $u}]
          set y [expr {$dy + ($cy - $dy) * $u}]
          if {![in_macro $x $y $macros]} { set placed 1; break }
        }
        if {$placed} break
      }
      if {!$placed} {
        puts "eco_slew: ERROR no place outside the macros for a repeater on $net_name"
        exit 1
      }
      # insert_buffer takes the name as a prefix: the new cell is found as
      # the driver of the loads that it took.
      set load_pins [lmap iterm $load_iterms {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      insert_buffer -buffer_cell $::env(ECO_REPEAT_BUFFER) -net [get_nets $net_name] -load_pins $load_pins \
        -location [list $x $y] -buffer_name slew_repeat_[llength $repeaters]
      set inst {}
      foreach iterm [[[lindex $load_iterms 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
      }
      if {$inst eq {} || [[$inst getMaster] getName] ne $::env(ECO_REPEAT_BUFFER)} {
        puts "eco_slew: ERROR no repeater drives the loads of $net_name"
        exit 1
      }
      lappend repeaters $inst
      lappend cut_nets [[[$inst findITerm Y] getNet] getName]
      puts [format "eco_slew: net %s, repeater %s at (%.1f, %.1f) um" $net_name [$inst getName] $x $y]
      set load_iterms [list [$inst findITerm A]]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $repeaters $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach net_name $cut_nets {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
  set route_start [clock seconds]
  detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -save_guide_updates -verbose 1 \
    -droute_end_iter $::env(ROUTE_END_ITERATIONS)
  set violations 0
  if {[file exists $::env(STAGE_DIR)/drc.rpt]} {
    set violations [regexp -all {violation type} [exec cat $::env(STAGE_DIR)/drc.rpt]]
  }
  puts [format "eco_slew: %d repeaters, detailed route %.1f min, %d violations" [llength $repeaters] \
    [expr {([clock seconds] - $route_start) / 60.0}] $violations]
  if {$violations} {
    puts "eco_slew: ERROR detailed route left $violations violations"
    exit 1
  }
  check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
  filler_placement $::env(FILL_CELLS)
  connect_supplies
  # The routed database and DEF are written before the extraction, as the
  # ECO passes write theirs (flow/eco_route.tcl): written after it, run
  # full-17's database read 34,553 corner-spacing and minimum-area
  # violations in sign-off's routing check, and 34 of its wires were missing
  # from the GDS, where the router had reported none; that the order is the
  # cause is not yet shown by a run. The step's outputs are these files.
  write_db $::env(STAGE_DIR)/routed.odb
  write_def $::env(STAGE_DIR)/routed.def
  set spef $::env(STAGE_DIR)/$::env(DESIGN_TOP).repeat.spef
  extract_and_annotate $spef
}

set figures_after [figures]
puts "eco_slew: after\n[join $figures_after \n]"
foreach corner {ss ff} {
  if {[llength [slew_violators $corner]]} {
    puts "eco_slew: ERROR pins still over the slew limit at $corner"
    exit 1
  }
  foreach {check delay} {setup max hold min} {
    set before [dict get $slacks_before $corner $check]
    set after [worst_slack $delay $corner]
    if {$after < 0 && $after < $before} {
      puts [format "eco_slew: ERROR %s at %s fell from %.1f to %.1f ps" $check $corner $before $after]
      exit 1
    }
  }
}

check_placement -verbose
check_clock_cells eco
if {[llength $repeaters]} {
  file rename -force $::env(STAGE_DIR)/routed.odb $::env(STAGE_DIR)/$::env(DESIGN_TOP).eco.odb
  file rename -force $::env(STAGE_DIR)/routed.def $::env(STAGE_DIR)/$::env(DESIGN_TOP).def
} else {
  write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).eco.odb
  write_def $::env(STAGE_DIR)/$::env(DESIGN_TOP).def
}
write_verilog $::env(STAGE_DIR)/$::env(DESIGN_TOP).eco.v
file copy -force $spef $::env(STAGE_DIR)/$::env(DESIGN_TOP).spef

set report [open $::env(STAGE_DIR)/eco.rpt w]
puts $report "threshold voltages swapped [llength $swapped]: [join $swapped {, }]"
puts $report "repeaters [llength $repeaters]: [join [lmap inst $repeaters {$inst getName}] {, }]"
puts $report "before, third pass extraction:"
puts $report [join $figures_before \n]
puts $report [expr {[llength $repeaters] ? "after, repeaters routed and extracted:" : "after, same wires:"}]
puts $report [join $figures_after \n]
close $report
puts [read [open $::env(STAGE_DIR)/eco.rpt]]
source flow/report.tcl
source flow/corners.tcl
source flow/clock_report.tcl
report_clock_tree $::env(STAGE_DIR)/clock_tree.rpt
