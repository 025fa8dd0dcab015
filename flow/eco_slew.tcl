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
# the GDS is written anew from the DEF. The stage fails if a pin stays over
# the limit, or if setup or hold at either corner falls below zero where it
# was not already.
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
for {set round 1} {$round <= 3} {incr round} {
  set pins [concat [slew_violators ss] [slew_violators ff]]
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
      puts "eco_slew: ERROR $pin is over the slew limit ($slew ps) and its driver $name ($old) has no faster threshold voltage"
      exit 1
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
write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).eco.odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_TOP).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN_TOP).eco.v
file copy -force $::env(ECO_SPEF) $::env(STAGE_DIR)/$::env(DESIGN_TOP).spef

set report [open $::env(STAGE_DIR)/eco.rpt w]
puts $report "threshold voltages swapped [llength $swapped]: [join $swapped {, }]"
puts $report "before, third pass extraction:"
puts $report [join $figures_before \n]
puts $report "after, same wires:"
puts $report [join $figures_after \n]
close $report
puts [read [open $::env(STAGE_DIR)/eco.rpt]]
source flow/report.tcl
source flow/corners.tcl
source flow/clock_report.tcl
report_clock_tree $::env(STAGE_DIR)/clock_tree.rpt
