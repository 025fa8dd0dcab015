source flow/load.tcl
source flow/clock_report.tcl
source flow/clone_gates.tcl
source flow/clock_tree.tcl

read_flow_constraints
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CLOCK GATES
# SLVT gates keep the insertion delay under the limit from the north pins to
# the far corners. Each gate also drives a leaf group of flops, so it takes
# the size of a leaf buffer.
foreach gate [get_cells -filter "ref_name == ICGx2_ASAP7_75t_R"] {
  replace_cell $gate $::env(CTS_CLOCK_GATE)
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# TREES
# Own trees of equal depth (flow/clock_tree.tcl), with the clock gates split
# into leaf drivers first (flow/clone_gates.tcl).
clone_set_barriers $::env(CTS_BARRIER_SPAN)
clone_clock_gates ICG* $::env(CTS_GATE_SINKS) $::env(CTS_LEAF_SPAN)
foreach clock {clk_core clk_fab clk_lnk} {
  build_clock_tree $clock $::env(CTS_LEAF_SINKS) $::env(CTS_LEAF_SPAN) $::env(CTS_FANOUT) \
    $::env(CTS_LEAF_BUFFER) $::env(CTS_TREE_BUFFER) $::env(CTS_MACRO_BUFFER) $::env(CTS_PORT_BUFFER) $::env(CTS_BARRIER_LEVELS)
}
connect_supplies
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO CLOCK PINS
# Each macro clock pin is a node of the leaf level of its tree, so it is
# clocked one leaf stage ahead of the flops (DR-8).
foreach clock {clk_core clk_fab clk_lnk} {
  set mean [lindex [flop_latency $clock] 1]
  foreach pin [sink_pins $clock fake*] {
    puts [format "cts: %s %.1f ps ahead of the flops" [get_full_name $pin] [expr {$mean - [get_property $pin arrival_max_rise]}]]
  }
}

# CLK_FAB TO CLK_CORE
# The 512-bit transfer between the two is timed on one edge, so clk_fab gets
# delay buffers at its root while clk_core's mean flop arrival is later by
# CTS_FAB_OFFSET or more. The offset is not zero because the placement
# estimate reads the large clk_core tree late against its extraction: with
# the SLVT tree, 3 buffers matched the estimate (-12.9 ps) and left clk_fab
# 37.4 ps late once the clock nets were extracted (run full-5).
set fab_port [$block findBTerm clk_fab]
set fab_place [centre [lindex [$fab_port getBPins] 0]]
for {set added 0} {$added < 24} {incr added} {
  set difference [expr {[lindex [flop_latency clk_core] 1] - [lindex [flop_latency clk_fab] 1]}]
  if {$difference < $::env(CTS_FAB_OFFSET)} break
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
# The copies of a clock gate share its enable, so an enable net now has up to
# 36 gate loads (85.8 fF and 1,042 ps of slew behind one NOR2x1 in run
# full-1): slew and capacitance are repaired before setup. The placement
# estimate reads the long scan-enable nets to the copies short: 41 clock-gate
# SE and data pins were over the 320 ps limit once extracted (run full-6), so
# the repair aims REPAIR_SLEW_MARGIN percent under the limits.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_SLEW_MARGIN)
connect_supplies
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
connect_supplies
detailed_placement
check_placement -verbose

write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb

estimate_parasitics -placement
source flow/report.tcl
report_clock_tree $::env(STAGE_DIR)/clock_tree.rpt
# Hold buffers are the cells that repair_timing -hold names hold*.
set cell_area 0.0
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set summary [open $::env(STAGE_DIR)/hold_buffers.rpt w]
puts $summary [format "hold buffers %d area %.1f um2 of %.1f um2 standard cells (%.2f%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
close $summary
puts [read [open $::env(STAGE_DIR)/hold_buffers.rpt]]
