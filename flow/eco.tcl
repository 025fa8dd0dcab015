source flow/load.tcl
set ::clock_tree_built 1
read_flow_constraints
source flow/extract.tcl
set block [ord::get_db_block]
set start [clock seconds]

# PARASITICS
# The first pass reads the extraction of sign-off's own parasitics check on
# the final database, one SPEF a corner, so that the repairs below start from
# sign-off's slack. The second pass reads the first pass's extraction of its
# routed database (one set of RC rules serves both corners).
set pass $::env(ECO_PASS)
if {$pass ni {1 2}} {
  puts "eco: ERROR ECO_PASS is '$pass', not 1 or 2"
  exit 1
}
set resume [info exists ::env(ECO_RESUME)]
if {!$resume} {
  foreach {corner name} {ss SS ff FF} {
    if {$pass == 1} {
      set spef $::env(ECO_SPEF_DIR)/$name.spef
    } else {
      set spef $::env(ECO_SPEF)
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  regexp {Found (\d+) unannotated drivers} $text -> unannotated
  puts "eco: pass $pass, $unannotated drivers without parasitics"
}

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

# RESUMED ROUTE
# A detailed route that stopped with DRT-1231 goes on in a new session, from
# the database and counts that the stopped session left (flow/eco_route.tcl).
# Started again within one session, the router kept its first view of the
# design and left 1,177 violations, mostly shorts on the new nets (run
# full-11's first pass).
if {$resume} {
  source $::env(STAGE_DIR)/resume.tcl
  hold_clock_cells
  source flow/eco_route.tcl
  exit
}

set figures_before [timing_figures]
puts "eco: before\n[join $figures_before \n]"

# CLOCK-TREE THRESHOLD VOLTAGES (first pass)
# Each tree cell gets the slowest threshold voltage that keeps its branch
# inside its clock's latest arrival (flow/clock_vt.tcl), and no flop that
# it drives over the clock-pin slew limit below (or over its slew before),
# before the clock cells are held, with sign-off's parasitics loaded. A swap keeps the
# cell's layout, so the clock nets keep their wires (FOOTPRINT below).
source flow/clock_slew.tcl
if {$pass == 1} {
  source flow/clock_vt.tcl
  foreach clock {clk_core clk_fab clk_lnk} {
    clock_vt_balance $clock $::env(ECO_CLOCK_MACRO_AHEAD) $::env(ECO_CLOCK_SETUP_FLOOR) $::env(ECO_CLOCK_HOLD_FLOOR) \
      $::env(ECO_CLOCK_SLEW_SS)
  }
}

# CLOCK CELLS
# Clock nets and the cells on them stay as the clock-routing stage left them.
hold_clock_cells

# SNAPSHOT
# Each cell's footprint and place, and each net's pins, to find afterwards
# what the repairs and the legalization changed.
# FOOTPRINT: a master's name without its threshold-voltage suffix. The
# RVT, LVT and SLVT cells of one name have the same layout but for the
# threshold-voltage layers (the kit's LEF), so a cell that only changed its
# threshold voltage keeps its place and its wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    dict set places [$inst getName] [list [footprint $master] [$inst getLocation] [$inst getOrient] $master]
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

# CLOCK-PIN SLEW
# Each leaf driver with a flop clock pin over ECO_CLOCK_SLEW_SS ps at SS gets
# its SLVT twin and then larger sizes (flow/clock_slew.tcl). A resized cell
# is released for the legalization below and held again after it, and its
# nets are routed again (changed nets, below).
clock_slew_repair $::env(ECO_CLOCK_SLEW_SS) [list $::env(ECO_CLOCK_GATE_SIZES) $::env(ECO_CLOCK_LEAF_SIZES)]

# REPAIR
# The router's incremental mode is open from here on, so that it follows
# every change. Hold repair keeps every setup slack above zero.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
# repair_design runs in each pass: with no margin it left 41 pins over the
# slew limit (run full-6).

# INPUT PORT BUFFERS (first pass)
# The placement stage's buffer_ports skips an input under case analysis, so
# scan_mode drove its four loads, 45 to 126 um from its pin, through the
# port's own wire: 0.381 ns of slew at SS against 0.32 (run full-13). Such an
# input, one whose net drives more than one pin or any pin but a buffer's,
# gets a buffer beside its pin here, which then drives the loads.
proc buffer_input_ports {master} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    if {![llength $loads]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu) / $dbu}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu) / $dbu}]
    insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name input_port_$count
    puts [format "eco: input %s, %d loads, buffered at (%.1f, %.1f) um" [$bterm getName] [llength $loads] $x $y]
    incr count
  }
  return $count
}

# A net's driver {iterm x y}, its loads {pin x y} and the loads over the
# threshold at the worst corner {pin x y slew}, slews in ps.
proc net_loads {net threshold} {
  set driver {}
  set slow {}
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] ok x y
    if {[$iterm isOutputSignal]} {
      set driver [list $iterm $x $y]
    } elseif {[$iterm isInputSignal]} {
      set slew [get_property [sta::find_pin $name] slew_max]
      lappend loads [list $name $x $y]
      if {$slew > $threshold} { lappend slow [list $name $x $y $slew] }
    }
  }
  return [list $driver $loads $slow]
}

# LONG-NET SLEW
# repair_design judges each net on its Steiner tree and the average wire RC,
# and leaves alone a net whose routed wire is longer and more resistive than
# that. In run full-8 three such nets kept 15 pins over the slew limit at SS
# through this stage: a BUFx2 80 to 100 um from its seven loads (33 fF, 5.3
# kOhm extracted, 246 ps at the driver, 348 ps at the far loads), and the
# scan_en branch into twelve clock-gate copies (29 ps at the driver, 342 ps
# at the far ones). Each net that still has a load over ECO_SLEW_SPLIT_PS
# on sign-off's parasitics gets one buffer halfway between its driver and the
# far loads, which it then drives, so that each wire is about half as long
# and its RC delay about a quarter.
proc split_slow_nets {threshold} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set split 0
  set skipped {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    lassign [net_loads $net $threshold] driver loads slow
    if {![llength $slow]} continue
    if {$driver eq {} || [llength [$net getBTerms]]} {
      lappend skipped [$net getName]
      continue
    }
    lassign $driver iterm dx dy
    set reach 0
    foreach load $slow {
      lassign $load name x y
      set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
    }
    set far {}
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
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets [$net getName]] \
      -load_pins [lmap pin $far {sta::find_pin $pin}] -location [list $bx $by] \
      -buffer_name slew_split_$split
    puts [format "eco: net %s split, %d of %d loads to a buffer at (%.1f, %.1f) um, reach %.1f um" \
      [$net getName] [llength $far] [llength $loads] $bx $by [expr {$reach / $dbu}]]
    incr split
  }
  if {[llength $skipped]} {
    puts "eco: WARNING [llength $skipped] nets with a slow load are driven by a port, not split: $skipped"
  }
  return $split
}

# LONG-NET DRIVE (second pass)
# In run full-9 the split left two pins over the limit at SS, and the
# along-wire splits tried after it left four and seven (second ECO at commit
# c2b209a, and commit f37a545): every such pin sat on a net that crosses the
# packer's macros, routed 200 to 240 um round them for 56 to 68 um in a line
# (net28650 and net13277 in full-9, 137 and 82 vias), because the router took
# the way round the macros' north edge. A buffer put beside the macros only
# moves the crossing to its input net. What the extraction shows instead is
# that the wire alone is slow enough with a strong driver: on full-9's ECO
# database, with sign-off's parasitics, a BUFx24 in place of the BUFx3
# drivers took the two pins from 390.0 and 366.7 ps to 307.9 and 259.2 ps
# (BUFx16f: 313.4 and 264.1), once the near loads no longer share the net.
# So the second pass, on the first pass's routed and extracted database,
# takes each net with a load over ECO_SLEW_FIX_PS at SS and gives its far
# loads (those at least half as far as the farthest slow load) an
# ECO_SLEW_DRIVER: the driver itself is resized to it where the driver is a
# buffer that drives only far loads, and a new one is put beside the driver
# otherwise, so that the near loads stay on the old driver.
proc drive_slow_nets {threshold} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set resized 0
  set inserted 0
  set skipped {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    lassign [net_loads $net $threshold] driver loads slow
    if {![llength $slow]} continue
    if {$driver eq {} || [llength [$net getBTerms]]} {
      lappend skipped [$net getName]
      continue
    }
    lassign $driver iterm dx dy
    set reach 0
    set worst 0
    foreach load $slow {
      lassign $load name x y slew
      set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
      set worst [expr {max($worst, $slew)}]
    }
    set far {}
    foreach load $loads {
      lassign $load name x y
      if {abs($x - $dx) + abs($y - $dy) >= $reach / 2.0} { lappend far $name }
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[llength $far] == [llength $loads] && [string match BUF* $master] && ![$inst isDoNotTouch]} {
      replace_cell [sta::find_instance [$inst getName]] $::env(ECO_SLEW_DRIVER)
      puts [format "eco: net %s, %.1f ps at %.1f um: driver %s resized from %s" \
        [$net getName] $worst [expr {$reach / $dbu}] [$inst getName] $master]
      incr resized
    } else {
      insert_buffer -buffer_cell $::env(ECO_SLEW_DRIVER) -net [get_nets [$net getName]] \
        -load_pins [lmap pin $far {sta::find_pin $pin}] -location [list [expr {$dx / $dbu}] [expr {$dy / $dbu}]] \
        -buffer_name slew_drive_$inserted
      puts [format "eco: net %s, %.1f ps at %.1f um: %d of %d loads to a new driver beside %s (%s)" \
        [$net getName] $worst [expr {$reach / $dbu}] [llength $far] [llength $loads] [$inst getName] $master]
      incr inserted
    }
  }
  if {[llength $skipped]} {
    puts "eco: WARNING [llength $skipped] nets with a slow load are driven by a port, not changed: $skipped"
  }
  return "$resized drivers resized, $inserted drivers added"
}

if {$pass == 1} {
  puts "eco: [buffer_input_ports $::env(ECO_SLEW_BUFFER)] input ports buffered"
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_SLEW_MARGIN)
  puts "eco: [split_slow_nets $::env(ECO_SLEW_SPLIT_PS)] nets split for slew"
} else {
  # Before repair_design, while every net has its routed wire and extracted
  # parasitics.
  puts "eco: [drive_slow_nets $::env(ECO_SLEW_FIX_PS)] for slew"
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_SLEW_MARGIN)
}
# Setup left short at global route (run full-6: -32.3 ps, the reset into the
# halo slot-gate enables) is repaired here on extracted parasitics, bounded
# in iterations, before hold takes its share. Pin swaps are left out: a net
# that one changes loses its extracted parasitics and is timed on wire-load
# models (EST-0027), and in run full-12 a single swap read -2.3 ps as +18.2
# ps, so the pass changed nothing and the miss stayed.
repair_vt $::env(SETUP_REPAIR_VT)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_iterations $::env(ECO_SETUP_ITERATIONS) \
  -skip_pin_swap
repair_vt $::env(REPAIR_VT)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0

# LEGALIZATION
# Cells that kept their footprint are locked, so only new and resized cells
# move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places_before $name]} continue
  if {[lindex [dict get $places_before $name] 0] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $::clock_resized {
  $inst setPlacementStatus FIRM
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
set vt_swapped 0
set moved 0
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    dict set changed_cells $name 1
    incr added
    if {[string match hold* $name]} { incr added_hold }
    continue
  }
  set old [dict get $places_before $name]
  if {[lindex $old 0] ne [lindex $place 0]} {
    incr resized
  } elseif {[lindex $old 3] ne [lindex $place 3]} {
    incr vt_swapped
  }
  if {[lrange $old 1 2] ne [lrange $place 1 2]} { incr moved }
  if {[lrange $old 0 2] ne [lrange $place 0 2]} { dict set changed_cells $name 1 }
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
puts "eco: $added cells added ($added_hold hold buffers), $removed removed, $resized resized, $vt_swapped threshold voltages swapped, $moved moved"
puts "eco: $destroyed nets lost their wires, $new_nets new nets"
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
check_clock_cells eco

write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).groute.odb

set route_start [clock seconds]
set attempts 0
set untouched 0
source flow/eco_route.tcl
