# CLOCK-PIN SLEW
# Sign-off holds every flop's clock pin to 60 ps of slew at TT, and this
# session loads SS and FF. On run full-16's sign-off parasitics a flop clock
# pin's slew at SS was 1.23 to 1.53 times its slew at TT (10,882 pins over
# 40 ps at TT), so a pin under ECO_CLOCK_SLEW_SS ps at SS is under
# ECO_CLOCK_SLEW_SS / 1.23 at TT. A leaf driver (the last tree cell before
# the flops) with a flop over that gets back its SLVT twin, which keeps its
# layout and wires, and then the next size of its chain in
# ECO_CLOCK_GATE_SIZES or ECO_CLOCK_LEAF_SIZES, until its flops are under or
# the chain ends. A resized cell is left PLACED (its clock cells FIRM) for
# the ECO's legalization, and is listed in ::clock_resized.
# Slews are the latest over the loaded corners, on the wires that the driver
# has now.

# The worst clock-pin slew (ps, the latest over the loaded corners) of the
# flops and latches that a clock-tree cell drives; 0 for a cell that drives
# only tree cells and macros.
proc clock_leaf_worst {inst} {
  set worst 0.0
  set out [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|ICG)} [$master getName]]} continue
    set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc clock_leaf_drivers {} {
  set drivers {}
  foreach net [clock_db_nets] {
    set driver {}
    set flops 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        if {[regexp {^(BUF|ICG)} [$master getName]]} { set driver [$iterm getInst] }
      } elseif {![$master isBlock] && ![regexp {^(BUF|ICG)} [$master getName]]} {
        incr flops
      }
    }
    if {$driver ne {} && $flops} { lappend drivers $driver }
  }
  return $drivers
}

proc clock_slew_repair {limit chains} {
  set ::clock_resized {}
  set over 0
  set swapped 0
  set left 0
  foreach inst [clock_leaf_drivers] {
    set worst [clock_leaf_worst $inst]
    if {$worst <= $limit} continue
    incr over
    set name [$inst getName]
    set sta_inst [sta::find_instance $name]
    set before [[$inst getMaster] getName]
    set master $before
    if {![string match *_SL $master]} {
      regsub {_(R|L)$} $master {_SL} master
      replace_cell $sta_inst $master
      incr swapped
      set worst [clock_leaf_worst $inst]
    }
    set chain {}
    foreach sizes $chains {
      if {[lsearch -exact $sizes $master] >= 0} { set chain $sizes }
    }
    set index [lsearch -exact $chain $master]
    while {$worst > $limit && $index >= 0 && $index < [llength $chain] - 1} {
      incr index
      set master [lindex $chain $index]
      replace_cell $sta_inst $master
      set worst [clock_leaf_worst $inst]
    }
    if {[footprint $master] ne [footprint $before]} {
      $inst setPlacementStatus PLACED
      lappend ::clock_resized $inst
    }
    dict set ::clock_cell_masters $name $master
    if {$worst > $limit} { incr left }
    puts [format "eco: clock slew %s %s to %s, %.1f ps at SS" $name $before $master $worst]
  }
  puts "eco: $over leaf drivers with a flop over $limit ps at SS; $swapped given SLVT, [llength $::clock_resized] resized, $left still over"
}
