source flow/load.tcl
set ::clock_tree_built 1
read_flow_constraints
source flow/extract.tcl
set block [ord::get_db_block]
set start [clock seconds]

# SIGN-OFF PARASITICS
# The extraction of sign-off's own parasitics check on the final database,
# one SPEF a corner, so that the repairs below start from sign-off's slack.
foreach {corner name} {ss SS ff FF} {
  set spef $::env(ECO_SPEF_DIR)/$name.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
}
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
regexp {Found (\d+) unannotated drivers} $text -> unannotated
puts "eco: $unannotated drivers without sign-off parasitics"

# FIGURES
# Worst setup and hold slack, failing hold endpoints and pins over the slew
# limit, for each corner under the flow's constraints.
# One path comes back for each path group, so the worst is the least of them.
proc worst_slack {delay corner} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} { set worst $slack }
  }
  if {$worst eq {}} {
    puts "eco: ERROR no $delay paths at $corner"
    exit 1
  }
  return $worst
}

proc failing_endpoints {delay corner} {
  llength [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
}

proc slew_violations {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner -format end
  regexp -all {VIOLATED} [sta::redirect_string_end]
}

proc timing_figures {} {
  set lines {}
  foreach corner {ss ff} {
    lappend lines [format "%s setup %.1f ps hold %.1f ps failing hold endpoints %d slew violations %d" $corner \
      [worst_slack max $corner] [worst_slack min $corner] [failing_endpoints min $corner] [slew_violations $corner]]
  }
  return $lines
}

set figures_before [timing_figures]
puts "eco: before\n[join $figures_before \n]"

# CLOCK CELLS
# Clock nets and the cells on them stay as the clock-routing stage left them.
hold_clock_cells

# SNAPSHOT
# Each cell's master and place, and each net's pins, to find afterwards what
# the repairs and the legalization changed.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set places_before [cell_places]
set pins_before [net_pins]

# REPAIR
# The router's incremental mode is open from here on, so that it follows
# every change. Hold repair keeps every setup slack above zero.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# LONG-NET SLEW
# repair_design judges each net on its Steiner tree and the average wire RC,
# and leaves alone a net whose routed wire is longer and more resistive than
# that. In run full-8 three such nets kept 15 pins over the slew limit at SS
# through repair_design: a BUFx2 80 to 100 um from its seven loads (33 fF, 5.3
# kOhm extracted, 246 ps at the driver, 348 ps at the far loads), and the
# scan_en branch into twelve clock-gate copies (29 ps at the driver, 342 ps
# at the far ones). Each net that still has a load over ECO_SLEW_SPLIT_PS
# on sign-off's parasitics gets one buffer halfway along its wire to the
# farthest such load, and the buffer drives the loads beyond that point, so
# that each wire is about half as long and its RC delay about a quarter.
# Halfway is measured along the routed wire where the net still has the
# wire and pins of the routed database: nets that cross the packer's macros
# are routed round them, and a buffer halfway in a straight line lands at the
# macro's far edge (run full-9: net13277 ran 61 um in a line and about 240 um
# routed, and kept 366.7 ps). The split runs before repair_design, while
# every net has its routed wire and sign-off's parasitics: in run full-9 it
# ran after, and the nets that repair_design had changed had neither, so a
# buffer that it placed across the macros (wire28684) kept 366.7 ps unseen.
# A net without a wire is split halfway in a straight line, towards the far
# loads' centroid. Along the wire, a cut is never put inside a macro or its
# halo, where legalization moves the buffer to the far side (run full-9's
# second ECO: four buffers aimed into the 4 um channel between the packer
# macros were moved to its west end and their inputs kept 339 to 368 ps),
# and a wire longer than 2 x ECO_SLEW_SPLIT_UM gets more than one buffer.

# The wire's shapes as rectangles {xl yl xh yh}, vias included.
proc wire_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $rects
}

proc rect_distance {rect x y} {
  lassign $rect xl yl xh yh
  expr {max(0, $xl - $x, $x - $xh) + max(0, $yl - $y, $y - $yh)}
}

proc nearest_rect {rects x y} {
  set best 0
  set distance {}
  set i 0
  foreach rect $rects {
    set d [rect_distance $rect $x $y]
    if {$distance eq {} || $d < $distance} { set best $i; set distance $d }
    incr i
  }
  return $best
}

# Shortest paths over touching rectangles from the driver's, each step
# weighed by the length of the rectangle entered; returns {distances parents}.
proc wire_paths {rects start} {
  set n [llength $rects]
  set dist [lrepeat $n Inf]
  set parent [lrepeat $n -1]
  set done [lrepeat $n 0]
  lset dist $start [expr {0.0}]
  for {set k 0} {$k < $n} {incr k} {
    set u -1
    for {set i 0} {$i < $n} {incr i} {
      if {![lindex $done $i] && [lindex $dist $i] ne "Inf" && ($u < 0 || [lindex $dist $i] < [lindex $dist $u])} { set u $i }
    }
    if {$u < 0} break
    lset done $u 1
    lassign [lindex $rects $u] uxl uyl uxh uyh
    for {set v 0} {$v < $n} {incr v} {
      if {[lindex $done $v]} continue
      lassign [lindex $rects $v] vxl vyl vxh vyh
      if {$uxl > $vxh || $vxl > $uxh || $uyl > $vyh || $vyl > $uyh} continue
      set d [expr {[lindex $dist $u] + max($vxh - $vxl, $vyh - $vyl)}]
      if {[lindex $dist $v] eq "Inf" || $d < [lindex $dist $v]} {
        lset dist $v $d
        lset parent $v $u
      }
    }
  }
  list $dist $parent
}

# Macros widened by their halo and 1 um more, where legalization finds no
# row for a buffer: {xl yl xh yh} in database units.
proc macro_keepouts {} {
  set block [ord::get_db_block]
  set margin [expr {int(($::env(MACRO_HALO) + 1.0) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

# Whether a rectangle's centre lies in one of the boxes.
proc rect_blocked {rect boxes} {
  lassign $rect xl yl xh yh
  set x [expr {($xl + $xh) / 2.0}]
  set y [expr {($yl + $yh) / 2.0}]
  foreach box $boxes {
    lassign $box bxl byl bxh byh
    if {$x >= $bxl && $x <= $bxh && $y >= $byl && $y <= $byh} { return 1 }
  }
  return 0
}

proc compare_distance {dist a b} {
  set da [lindex $dist $a]
  set db [lindex $dist $b]
  expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
}

proc split_slow_nets {threshold pins_before} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set split 0
  set along_wire 0
  set skipped {}
  set blocked [macro_keepouts]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set driver {}
    set slow {}
    set loads {}
    set names {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lappend names $name
      lassign [$iterm getAvgXY] ok x y
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } elseif {[$iterm isInputSignal]} {
        set slew [get_property [sta::find_pin $name] slew_max]
        lappend loads [list $name $x $y]
        if {$slew > $threshold} { lappend slow [list $name $x $y] }
      }
    }
    if {![llength $slow]} continue
    if {$driver eq {} || [llength [$net getBTerms]]} {
      lappend skipped [$net getName]
      continue
    }
    lassign $driver dx dy
    set rects {}
    set netname [$net getName]
    if {[dict exists $pins_before $netname] && [dict get $pins_before $netname] eq [lsort $names]} {
      set rects [wire_rects $net]
    }
    set far {}
    if {[llength $rects]} {
      # Along the routed wire.
      lassign [wire_paths $rects [nearest_rect $rects $dx $dy]] dist parent
      set target -1
      foreach load $slow {
        lassign $load name x y
        set r [nearest_rect $rects $x $y]
        if {[lindex $dist $r] ne "Inf" && ($target < 0 || [lindex $dist $r] > [lindex $dist $target])} { set target $r }
      }
      if {$target >= 0} {
        set reach [lindex $dist $target]
        # The wire from the driver to the farthest slow load is cut into
        # pieces of at most ECO_SLEW_SPLIT_UM, each cut at the point of the
        # wire nearest its aim that lies outside every macro and halo.
        set chain {}
        for {set r $target} {$r >= 0} {set r [lindex $parent $r]} { set chain [linsert $chain 0 $r] }
        set pieces [expr {max(2, int(ceil($reach / ($::env(ECO_SLEW_SPLIT_UM) * $dbu))))}]
        set cuts {}
        for {set k 1} {$k < $pieces} {incr k} {
          set aim [expr {$reach * $k / double($pieces)}]
          set best -1
          foreach r $chain {
            if {[lindex $dist $r] <= 0 || [rect_blocked [lindex $rects $r] $blocked]} continue
            if {$best < 0 || abs([lindex $dist $r] - $aim) < abs([lindex $dist $best] - $aim)} { set best $r }
          }
          if {$best >= 0 && $best ni $cuts} { lappend cuts $best }
        }
        # From the far cut back to the driver: each buffer takes the loads
        # beyond its cut that no farther buffer took, and the farther buffer.
        set cuts [lsort -command [list compare_distance $dist] -decreasing $cuts]
        set claimed {}
        set beyond {}
        foreach cut $cuts {
          set moved {}
          foreach load $loads {
            lassign $load name x y
            if {$name in $claimed} continue
            set r [nearest_rect $rects $x $y]
            while {$r >= 0 && $r != $cut} { set r [lindex $parent $r] }
            if {$r == $cut} { lappend moved $name }
          }
          lappend claimed {*}$moved
          if {$beyond ne {}} { lappend moved $beyond }
          if {![llength $moved]} continue
          lassign [lindex $rects $cut] xl yl xh yh
          set bx [expr {($xl + $xh) / 2.0 / $dbu}]
          set by [expr {($yl + $yh) / 2.0 / $dbu}]
          insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets $netname] \
            -load_pins [lmap pin $moved {sta::find_pin $pin}] -location [list $bx $by] \
            -buffer_name slew_split_$split
          set output [get_pins -of_objects [get_nets -of_objects [sta::find_pin [lindex $moved 0]]] -filter "direction==output"]
          set beyond [get_full_name [get_cells -of_objects $output]]/A
          puts [format "eco: net %s split along its wire, %d of %d loads beyond a buffer at (%.1f, %.1f) um, %.1f of %.1f um along" \
            $netname [llength $moved] [llength $loads] $bx $by [expr {[lindex $dist $cut] / $dbu}] [expr {$reach / $dbu}]]
          incr split
        }
        if {$beyond ne {}} {
          incr along_wire
          continue
        }
      }
    }
    if {![llength $far]} {
      # In a straight line.
      set reach 0
      foreach load $slow {
        lassign $load name x y
        set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
      }
      set sx 0.0
      set sy 0.0
      foreach load $loads {
        lassign $load name x y
        if {abs($x - $dx) + abs($y - $dy) >= $reach / 2.0} {
          lappend far $name
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
        }
      }
      set bx [expr {($dx + $sx / [llength $far]) / 2.0 / $dbu}]
      set by [expr {($dy + $sy / [llength $far]) / 2.0 / $dbu}]
      set how "in a straight line"
    }
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets $netname] \
      -load_pins [lmap pin $far {sta::find_pin $pin}] -location [list $bx $by] \
      -buffer_name slew_split_$split
    puts [format "eco: net %s split %s, %d of %d loads to a buffer at (%.1f, %.1f) um, reach %.1f um" \
      $netname $how [llength $far] [llength $loads] $bx $by [expr {$reach / $dbu}]]
    incr split
  }
  if {[llength $skipped]} {
    puts "eco: WARNING [llength $skipped] nets with a slow load are driven by a port, not split: $skipped"
  }
  return "$split buffers for slew, $along_wire nets split along their routed wire"
}
puts "eco: [split_slow_nets $::env(ECO_SLEW_SPLIT_PS) $pins_before]"

# With no margin the repair left 41 pins over the slew limit (run full-6).
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_SLEW_MARGIN)
# Setup left short at global route (run full-6: -32.3 ps, the reset into the
# halo slot-gate enables) is repaired here on extracted parasitics, bounded
# in iterations, before hold takes its share.
repair_vt $::env(SETUP_REPAIR_VT)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_iterations $::env(ECO_SETUP_ITERATIONS)
repair_vt $::env(REPAIR_VT)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0

# LEGALIZATION
# Cells that kept their master are locked, so only new and resized cells
# move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places_before $name]} continue
  if {[lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# A net whose pins changed, or one of whose cells was resized or moved,
# loses its wires and is routed again from new guides.
set places_after [cell_places]
set changed_cells [dict create]
set added 0
set added_hold 0
set resized 0
set moved 0
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    dict set changed_cells $name 1
    incr added
    if {[string match hold* $name]} { incr added_hold }
    continue
  }
  set old [dict get $places_before $name]
  if {[lindex $old 0] ne [lindex $place 0]} { incr resized }
  if {[lrange $old 1 2] ne [lrange $place 1 2]} { incr moved }
  if {$old ne $place} { dict set changed_cells $name 1 }
}
set removed [expr {[dict size $places_before] + $added - [dict size $places_after]}]

set pins_after [net_pins]
set destroyed 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name]} {
    incr new_nets
    set changed 1
  } else {
    set changed [expr {[dict get $pins_before $name] ne [dict get $pins_after $name]}]
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set changed 1 }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $added cells added ($added_hold hold buffers), $removed removed, $resized resized, $moved moved"
puts "eco: $destroyed nets lost their wires, $new_nets new nets"
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
check_clock_cells eco

write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).groute.odb

# DETAILED ROUTE
# An untouched net can end on a pin that has lost its access point in the
# new placement, and the router then stops with DRT-1231 naming that pin.
# Such nets lose their wires too, and the route is started again.
set route_start [clock seconds]
set attempts 0
set untouched 0
while 1 {
  set log $::env(STAGE_DIR)/detailed_route_$attempts.log
  utl::teeFileBegin $log
  set failed [catch {
    detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -save_guide_updates -verbose 1 \
      -droute_end_iter $::env(ROUTE_END_ITERATIONS)
  } message]
  utl::teeFileEnd
  if {!$failed} break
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
file delete $::env(STAGE_DIR)/$::env(DESIGN_TOP).groute.odb

# REPORTS ON EXTRACTED PARASITICS
extract_and_annotate $::env(STAGE_DIR)/$::env(DESIGN_TOP).spef
set figures_after [timing_figures]
set report [open $::env(STAGE_DIR)/eco.rpt w]
puts $report "cells added $added (hold buffers $added_hold), removed $removed, resized $resized, moved $moved"
puts $report "nets rerouted [expr {$destroyed + $untouched + $new_nets}] ($destroyed changed, $untouched for DRT-1231 in $attempts restarts, $new_nets new)"
puts $report [format "detailed route %.1f min, %d violations" $route_minutes $violations]
puts $report [format "stage %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
puts $report "before, sign-off parasitics:"
puts $report [join $figures_before \n]
puts $report "after, flow extraction:"
puts $report [join $figures_after \n]
close $report
puts [read [open $::env(STAGE_DIR)/eco.rpt]]
source flow/report.tcl
source flow/corners.tcl
source flow/clock_report.tcl
report_clock_tree $::env(STAGE_DIR)/clock_tree.rpt
