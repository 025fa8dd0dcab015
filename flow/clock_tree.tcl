# CLOCK TREES
# Each clock gets a tree of equal depth to every flop. The clock gates, split
# by clone_clock_gates into groups of nearby flops, are the leaf drivers of
# the flops behind them; the ungated flops are cut into groups of the same
# size, each with a leaf buffer at its centre, so that a gated and an ungated
# flop see one leaf stage each. The leaf drivers are then grouped by location
# into groups of at most CTS_FANOUT, each driven by a tree buffer at its
# centre, level by level until one root buffer is left. CTS_FANOUT and
# CTS_TREE_BUFFER are lists, one entry per level from level 1; the last
# serves every level above. The groups of level n
# span at most CTS_LEAF_SPAN times 2^n um (half perimeter), since a long leaf
# net along the east edge took 250 ps in global routing. A buffer beside the
# clock pin drives the root, so that the port's own driver sees one small
# load. The stock tree builder made a binary tree nine to eleven levels deep
# here, with the gates on a branch of their own (run cts-1).

proc tree_place {master x y} {
  list [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
}

# One driver for a group of input pins: a new instance of master at the
# group's centre, on a new clock net that takes the pins. Returns the
# driver's input pin with the driver's place.
proc tree_driver {block master name group} {
  lassign [group_centre $group] x y
  set inst [odb::dbInst_create $block $master $name]
  lassign [tree_place $master $x $y] px py
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  group_connect $group $net
  list [$inst findITerm A] $x $y
}

proc iterm_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc build_clock_tree {clock leaf_sinks leaf_span fanout leaf_master tree_masters macro_master port_master barrier_levels} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set leaf [$db findMaster $leaf_master]
  set trees {}
  foreach name $tree_masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "clock_tree: no master $name" }
    lappend trees $master
  }
  set macro_buffer [$db findMaster $macro_master]
  set port_buffer [$db findMaster $port_master]
  set bterm [$block findBTerm $clock]
  set root_net [$bterm getNet]

  # Leaf level: the clock gates' clock pins as they are, and the ungated
  # flops in groups behind leaf buffers.
  set nodes {}
  set ungated {}
  set macros {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set box [$iterm getBBox]
      lappend macros [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    } elseif {[string match ICG* [$master getName]]} {
      lappend nodes [iterm_place $iterm]
    } else {
      lappend ungated [iterm_place $iterm]
    }
  }
  set gates [llength $nodes]
  set number 0
  if {[llength $ungated]} {
    foreach group [clone_group_split $ungated $leaf_sinks $leaf_span $units] {
      lappend nodes [tree_driver $block $leaf clktree_${clock}_leaf_$number $group]
      incr number
    }
  }
  puts "clock_tree: $clock [llength $ungated] ungated sinks behind $number leaf buffers, $gates clock gates, [llength $macros] macro clock pins"

  # Upper levels, until one root is left. Each macro clock pin (25 fF) gets
  # a buffer of its own (the macro master) beside the pin, on level 1, so that it is
  # clocked when the leaf drivers are, one leaf stage ahead of the flops
  # (the early tap of DR-8), and its load slows no leaf driver.
  # Groups are cut at macros (clone_set_barriers) up to level barrier_levels
  # only, so that the last levels can always join what is left into one.
  set barrier_span $::clone_barrier_span
  set level 1
  while {[llength $nodes] > 1 || ($level == 1 && [llength $macros])} {
    if {$level > $barrier_levels} { set ::clone_barrier_span 0 }
    set next {}
    set number 0
    set span [expr {$leaf_span * (2 ** $level)}]
    set most [lindex $fanout [expr {min($level, [llength $fanout]) - 1}]]
    set tree [lindex $trees [expr {min($level, [llength $trees]) - 1}]]
    foreach group [clone_group_split $nodes $most $span $units] {
      lappend next [tree_driver $block $tree clktree_${clock}_l${level}_$number $group]
      incr number
    }
    if {$level == 1} {
      foreach macro $macros {
        lappend next [tree_driver $block $macro_buffer clktree_${clock}_l1_$number [list $macro]]
        incr number
      }
    }
    puts "clock_tree: $clock level $level has $number buffers"
    set nodes $next
    incr level
  }
  set ::clone_barrier_span $barrier_span

  # The buffer beside the clock pin.
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  set core [$block getCoreArea]
  set px [expr {min(max($px, [$core xMin] + [$port_buffer getWidth]), [$core xMax] - [$port_buffer getWidth])}]
  set py [expr {min(max($py, [$core yMin] + [$port_buffer getHeight]), [$core yMax] - [$port_buffer getHeight])}]
  set root_pin [lindex [lindex $nodes 0] 0]
  tree_driver $block $port_buffer clktree_${clock}_port [list [list $root_pin $px $py]]
  set inst [$block findInst clktree_${clock}_port]
  [$inst findITerm A] connect $root_net
  $inst setLocation {*}[tree_place $port_buffer $px $py]
}
