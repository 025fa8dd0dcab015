source flow/load.tcl
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]

# LAYERS
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE
# The clock nets have their wires from the stage before: the router counts
# those wires as used tracks and routes the other nets around them.
source flow/extract.tcl
hold_clock_cells
set clock_names [dict create]
foreach net [clock_db_nets] {
  if {[$net getWire] eq "NULL"} {
    puts "groute: ERROR clock net [$net getName] has no wires"
    exit 1
  }
  dict set clock_names [$net getName] 1
}
set signal_nets {}
foreach net [get_nets *] {
  if {![dict exists $clock_names [get_full_name $net]]} { lappend signal_nets $net }
}
puts "groute: [llength $signal_nets] nets to route around [dict size $clock_names] routed clock nets"
# OpenSTA holds one set of parasitics, and read_spef drops the estimate, so
# the estimate is written out and the clock nets' extraction merged into it.
proc estimate_routes {} {
  set estimate $::env(STAGE_DIR)/estimate
  file delete {*}[glob -nocomplain ${estimate}*.spef]
  estimate_parasitics -global_routing -spef_file $estimate.spef
  set written [lsort [glob -nocomplain ${estimate}_*.spef]]
  if {![llength $written]} {
    puts "groute: ERROR estimate_parasitics wrote no SPEF"
    exit 1
  }
  exec python3 flow/spef_merge.py [lindex $written 0] $::env(CLOCK_SPEF) $estimate.merged.spef >@ stdout
  sta::set_path_divider /
  read_spef $estimate.merged.spef
  file delete {*}[glob -nocomplain ${estimate}*.spef]
}
# No pin_access here: the clock-routing stage's detailed route left access
# points on every instance in the database, which the router reads. Run in
# this process, pin access would be brought up to date after each resizer
# move, and its update of a clock cell's pin reaches the router for a net
# that it does not route (a crash in addDirtyNet under repair_design).
set_nets_to_route $signal_nets
global_route -congestion_iterations 50 -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Wires are now known to the layer, so slew, setup and hold are repaired
# again. The router follows the resizer's changes by itself; incremental
# mode is opened only around each legalization, since with it open during
# repair_timing the router stopped on a negative edge usage (GRT-0229, run
# full-1). Setup repair is bounded in iterations.
estimate_routes
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_routes
# SLVT is open to setup repair from here on, as the cells' own speed with no
# move: in run full-6 the ECO's setup repair found no buffering for the
# worst paths (RSZ-0075) and left them as they were.
repair_vt $::env(SETUP_REPAIR_VT)
repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN) -repair_tns 100 -max_iterations $::env(GROUTE_REPAIR_ITERATIONS)
repair_vt $::env(REPAIR_VT)
# Hold repair is bounded too: on global-route parasitics each repaired
# endpoint waits for the router, and 2,840 endpoints were not done after
# 3 h 40 min (run full-1). With GROUTE_HOLD_ITERATIONS at 0 it is left out,
# and the hold that the clock routes cost is left to the sign-off report.
if {$::env(GROUTE_HOLD_ITERATIONS) > 0} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_iterations $::env(GROUTE_HOLD_ITERATIONS)
}
connect_supplies
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_incremental.rpt

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this normally finds
# nothing. Diodes are only inserted when it does.
if {[check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]} {
  repair_antennas -iterations 5
  check_antennas -report_file $::env(STAGE_DIR)/antenna_repaired.rpt
}
connect_supplies
check_placement -verbose

# Every signal net with a driver and a load has guides, including the nets
# that the repairs made after the router was told which nets to route.
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} {
    if {$unguided < 10} { puts "groute: no guides for [$net getName]" }
    incr unguided
  }
}
if {$unguided} {
  puts "groute: ERROR $unguided signal nets without guides"
  exit 1
}
check_clock_cells groute

write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb

# REPORTS
estimate_routes
source flow/report.tcl
source flow/clock_report.tcl
report_clock_tree $::env(STAGE_DIR)/clock_tree.rpt

# EAST PINS OVER THE HALO MACROS
# Fabric nets whose pin lies in front of a halo macro must cross it above M4,
# where the macro leaves the tracks free. The net behind each port buffer is
# followed too, since that is the one that crosses.
set halo_boxes {}
foreach inst [$block getInsts] {
  if {[string match u_halo.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lappend halo_boxes [$inst getBBox]
  }
}
set crossing 0
array set over {}
foreach bterm [$block getBTerms] {
  if {![string match fab_* [$bterm getName]]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set facing 0
  foreach box $halo_boxes {
    if {[$pin yMin] >= [$box yMin] && [$pin yMax] <= [$box yMax]} { set facing 1 }
  }
  if {!$facing} continue
  incr crossing
  set nets [list [$bterm getNet]]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set other [expr {[$iterm isOutputSignal] ? "A" : "Y"}]
    lappend nets [[$inst findITerm $other] getNet]
  }
  foreach net $nets {
    foreach guide [$net getGuides] {
      set shape [$guide getBox]
      foreach box $halo_boxes {
        if {[$shape xMin] > [$box xMin] && [$shape xMax] < [$box xMax] &&
            [$shape yMin] > [$box yMin] && [$shape yMax] < [$box yMax]} {
          incr over([[$guide getLayer] getName])
        }
      }
    }
  }
}
set report [open $::env(STAGE_DIR)/east_pins.rpt w]
puts $report "fabric pins in front of halo macros $crossing"
foreach layer [lsort [array names over]] {
  puts $report "route guides inside a halo macro on $layer $over($layer)"
}
close $report
puts [read [open $::env(STAGE_DIR)/east_pins.rpt]]
