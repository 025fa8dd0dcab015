source flow/load.tcl
source flow/extract.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]

# CLOCK NETS ROUTED FIRST
# Routed together with the signals, the tree nets were detoured through the
# crowded channels: clk_core lost its balance from 76.6 ps of skew at
# placement to 317.8 ps extracted (625.0 ps latest) in run full-2, and which
# nets were detoured changed with small changes elsewhere. Routed alone on
# the same tree, globally and then in detail, they kept it (61.4 ps of skew,
# 315.9 ps latest, extracted; runs/full-2.rst, "Clock nets routed first").
# So the clock nets are routed here, the cells on them are held in place and
# size, and the signals are routed around their wires in the next stages.
puts "clockroute: [rename_nets_apart] nets renamed apart from instances"
set clock_nets [clock_db_nets]
puts "clockroute: [llength $clock_nets] clock nets, [hold_clock_cells] cells on them held in place"

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# SPACING RULE
# Coupling to the signal wires routed later added 58 ps of insertion and
# 20 ps of skew to clk_core (run full-4), so every clock net is routed with
# double spacing on M4 to M7. On M2 and M3 double spacing for the tree nets left
# global route in overflow for 19 minutes (run clock-1), and the width is
# not doubled, since the LEF's width table allows only its listed widths.
create_ndr -name clock_2s -spacing $::env(CLOCK_SPACING)
set clock_rule [$block findNonDefaultRule clock_2s]
foreach net $clock_nets { $net setNonDefaultRule $clock_rule }
puts "clockroute: rule clock_2s on [llength $clock_nets] clock nets"

# The timer's nets: a name such as u_cfg.g_queue\[0\].entry_clock is not
# found by set_nets_to_route as a string (942 of the 1,895 clock nets were
# left out when they were given by name).
set clock_sta_nets [lmap net $clock_nets {get_nets [$net getName]}]
set_nets_to_route $clock_sta_nets
global_route -verbose
# Only the clock nets have guides now, so only they are routed in detail.
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1 \
  -droute_end_iter $::env(ROUTE_END_ITERATIONS)

set unrouted 0
foreach net $clock_nets {
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "clockroute: clock nets without wires $unrouted"
if {$unrouted} {
  puts "clockroute: ERROR $unrouted clock nets were not routed"
  exit 1
}

# LEAF NETS WITHOUT THE RULE
# With the rule kept on all 1,926 clock nets, the signals' detailed route
# changed the wires of 1,925 of them and took 1 h 55 min, against 18.5 min
# without any rule (runs full-6 and full-4), and the ECO's router stalled at
# 1,141 violations of the rule. Given the rule only on the upper nets from
# the start, global route of the clock nets looped, dropping the rule from
# one net every 50 iterations (trial on full-6's tree). So every clock net
# is routed here with the rule, and with CLOCK_SPACING_NETS = upper the nets
# that drive a register or macro then lose it: their wires keep the spacing
# they were given, and the signals' router holds them only to the LEF's.
proc drives_sink {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} { return 1 }
  }
  return 0
}
set leaves 0
if {$::env(CLOCK_SPACING_NETS) eq "upper"} {
  foreach net $clock_nets {
    if {[drives_sink $net]} {
      $net setNonDefaultRule NULL
      incr leaves
    }
  }
} elseif {$::env(CLOCK_SPACING_NETS) ne "all"} {
  puts "clockroute: ERROR CLOCK_SPACING_NETS is $::env(CLOCK_SPACING_NETS), not upper or all"
  exit 1
}
puts "clockroute: rule clock_2s kept on [expr {[llength $clock_nets] - $leaves}] of [llength $clock_nets] clock nets ($::env(CLOCK_SPACING_NETS))"
write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb

# CLOCK PARASITICS
# The clock nets' extracted parasitics, read again by the later stages over
# the global-route estimates of the signals.
set result [extract_and_annotate $::env(STAGE_DIR)/clock.spef [lmap net $clock_nets {$net getName}]]
if {[lindex $result 1] != 0} {
  puts "clockroute: ERROR [lindex $result 1] clock drivers without parasitics"
  exit 1
}
report_clock_tree $::env(STAGE_DIR)/clock_tree.rpt
puts [read [open $::env(STAGE_DIR)/clock_tree.rpt]]
