source flow/load.tcl
source flow/clock_report.tcl

read_flow_constraints
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CLOCK GATES
# LVT gates keep the insertion delay under the limit from the north pins to
# the far corners.
foreach gate [get_cells -filter "ref_name == ICGx2_ASAP7_75t_R"] {
  replace_cell $gate $::env(CTS_CLOCK_GATE)
}

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. They are taken off the clock nets here and hung on taps
# of the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    lappend macro_pins [list $iterm [[lindex [$net getBTerms] 0] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins off the tree"

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# TREES
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
connect_supplies
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# EARLY TAPS
# Each macro clock pin gets a buffer of its own beside the pin, fed from the
# ungated tree net whose arrival puts the pin closest to MACRO_CLOCK_OFFSET
# ahead of the mean flop arrival of its clock at SS. The own buffer keeps the
# macro pin and its wire off the leaf nets of the flops. Buffers behind a
# clock gate are never used. The new M5 branch is taken at its Elmore delay,
# about 0.0017 ps per um squared, and every macro already on a tap makes that
# tap 10 ps dearer.
proc root_port {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
  }
  return ""
}

foreach clock {clk_core clk_fab clk_lnk} {
  set mean($clock) [lindex [flop_latency $clock] 1]
}
set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set clock [root_port $inst]
  if {$clock eq ""} continue
  set net [[$inst findITerm Y] getNet]
  lappend taps [list $clock $net [centre $inst] \
    [get_property [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] arrival_max_rise]]
}

set tap_master [[ord::get_db] findMaster $::env(MACRO_TAP_BUFFER)]
set offset $::env(MACRO_CLOCK_OFFSET)
proc best_tap {clock target x y} {
  global taps used units
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap tap_clock net place arrival
    if {$tap_clock ne $clock} continue
    set length [expr {(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / $units}]
    set users [expr {[info exists used($net)] ? $used($net) : 0}]
    set cost [expr {abs($arrival + 0.0017 * $length * $length - $target) + 0.1 * $length + 10.0 * $users}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  incr used($best)
  return $best
}

set branches {}
set number 0
foreach pin $macro_pins {
  lassign $pin iterm clock
  lassign [centre $iterm] x y
  set target [expr {$mean($clock) - $offset - $::env(MACRO_TAP_DELAY)}]
  set branch [odb::dbNet_create $block macro_clock_$number]
  $branch setSigType CLOCK
  set buffer [odb::dbInst_create $block $tap_master macro_clock_buffer_$number]
  $buffer setLocation [expr {round($x) - [$tap_master getWidth]}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [best_tap $clock $target $x $y]
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  lappend branches [list $iterm $clock $buffer $target]
  incr number
}
connect_supplies
detailed_placement
estimate_parasitics -placement

# The buffer and branch delays are then measured, and each buffer moves once
# to the tap that corrects its own error.
foreach branch $branches {
  lassign $branch iterm clock buffer target
  set pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == input"]
  set error [expr {[get_property $pin arrival_max_rise] - ($mean($clock) - $offset)}]
  set input [$buffer findITerm A]
  incr used([$input getNet]) -1
  $input disconnect
  lassign [centre $buffer] x y
  $input connect [best_tap $clock [expr {$target - $error}] $x $y]
}
estimate_parasitics -placement
foreach branch $branches {
  lassign $branch iterm clock buffer target
  set pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == input"]
  puts [format "cts: %s/%s %.1f ps ahead of the flops" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr {$mean($clock) - [get_property $pin arrival_max_rise]}]]
}

# CLK_FAB TO CLK_CORE
# The 512-bit transfer between the two is timed on one edge, so clk_fab gets
# delay buffers at its root until its mean flop arrival is within 10 ps of
# clk_core's.
set fab_port [$block findBTerm clk_fab]
set fab_place [centre [lindex [$fab_port getBPins] 0]]
for {set added 0} {$added < 24} {incr added} {
  set difference [expr {[lindex [flop_latency clk_core] 1] - [lindex [flop_latency clk_fab] 1]}]
  if {$difference < 10.0} break
  set root [$fab_port getNet]
  set loads [$root getITerms]
  set fed [odb::dbNet_create $block clk_fab_delay_$added]
  foreach load $loads {
    $load disconnect
    $load connect $fed
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)] clk_fab_delay_$added]
  $buffer setLocation [expr {round([lindex $fab_place 0])}] \
    [expr {[[$block getCoreArea] yMax] - (3 + $added) * [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $fed
  $fed setSigType CLOCK
  estimate_parasitics -placement
}
puts "cts: $added delay buffers at the clk_fab root"
connect_supplies
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The SDC is read again, so that port delays count from the mean arrival of
# each clock at its registers.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_tree $::env(STAGE_DIR)/clock_tree_built.rpt

# REPAIR
repair_timing -setup -setup_margin 10 -repair_tns 100
estimate_parasitics -placement
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set master [$inst getMaster]
  incr hold_count
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
connect_supplies
detailed_placement
check_placement -verbose

write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb

estimate_parasitics -placement
source flow/report.tcl
report_clock_tree $::env(STAGE_DIR)/clock_tree.rpt
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
set summary [open $::env(STAGE_DIR)/hold_buffers.rpt w]
puts $summary [format "hold buffers %d area %.1f um2 of %.1f um2 standard cells (%.2f%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
close $summary
puts [read [open $::env(STAGE_DIR)/hold_buffers.rpt]]
