# CLOCK GATE CLONING
# A clock gate of the RTL drives up to 533 flops spread over the die, so the
# tree builder hangs three or four buffer levels below each gate and then pads
# the ungated branch with delay buffers to match (run cts-1). Here each gate
# whose flops are many or far apart is split by location: its sinks are cut
# in two across the longer side of their bounding box until each group has at
# most max_sinks pins within max_span um (half perimeter), and each group gets
# a copy of the gate at its centre, with the same clock, enable and test
# enable. Every copy computes the same gated clock, so the logic is unchanged.
#
# A group of up to CTS_BARRIER_SPAN um with pins on both sides of a macro is
# first cut at the macro: the macro blocks M1 to M4, so its net would cross
# on M5 and M6 with the signals that cross there, and global routing took
# such nets two to five times their length (run full-1).
set ::clone_barriers {}
set ::clone_barrier_span 0

# The macro boxes, in database units, that groups are cut at.
proc clone_set_barriers {span} {
  set ::clone_barriers {}
  set ::clone_barrier_span $span
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::clone_barriers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The cut {index position} of a group with pins on both sides of a macro
# that lies across the group's centre, or {} if there is none.
proc group_barrier_cut {group} {
  lassign [group_centre $group] xc yc
  set xs [lmap item $group {lindex $item 1}]
  set ys [lmap item $group {lindex $item 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach box $::clone_barriers {
    lassign $box bx0 by0 bx1 by1
    if {$by0 <= $yc && $yc <= $by1 && $x0 < $bx0 && $x1 > $bx1} {
      return [list 1 [expr {($bx0 + $bx1) / 2.0}]]
    }
    if {$bx0 <= $xc && $xc <= $bx1 && $y0 < $by0 && $y1 > $by1} {
      return [list 2 [expr {($by0 + $by1) / 2.0}]]
    }
  }
  return {}
}

proc clone_group_split {group max_sinks max_span units} {
  set xs {}
  set ys {}
  foreach item $group {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($units)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  if {$width + $height <= $::clone_barrier_span && [llength $group] > 1} {
    set cut [group_barrier_cut $group]
    if {[llength $cut]} {
      lassign $cut index position
      set low {}
      set high {}
      foreach item $group {
        if {[lindex $item $index] < $position} { lappend low $item } else { lappend high $item }
      }
      return [concat [clone_group_split $low $max_sinks $max_span $units] \
        [clone_group_split $high $max_sinks $max_span $units]]
    }
  }
  if {[llength $group] <= $max_sinks && $width + $height <= $max_span} {
    return [list $group]
  }
  # A group of too many sinks is cut where the pieces can be full: into k
  # parts, k the fewest that max_sinks allows, the first floor(k/2) of them on
  # one side. Halving would leave 25 sinks as 12 and 13. A group that is only
  # too wide is halved.
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $group]
  set count [llength $sorted]
  if {$count > $max_sinks} {
    set parts [expr {($count + $max_sinks - 1) / $max_sinks}]
    set cut [expr {round($count * ($parts / 2) / double($parts))}]
  } else {
    set cut [expr {$count / 2}]
  }
  concat [clone_group_split [lrange $sorted 0 [expr {$cut - 1}]] $max_sinks $max_span $units] \
    [clone_group_split [lrange $sorted $cut end] $max_sinks $max_span $units]
}

# The centre of a group of {iterm x y} items.
proc group_centre {group} {
  set sx 0.0
  set sy 0.0
  foreach item $group {
    set sx [expr {$sx + [lindex $item 1]}]
    set sy [expr {$sy + [lindex $item 2]}]
  }
  list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
}

# Moves the pins of a group of {iterm x y} items onto net.
proc group_connect {group net} {
  foreach item $group {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc clone_clock_gates {pattern max_sinks max_span} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  set clones 0
  foreach gate $gates {
    set master [$gate getMaster]
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $sinks]} continue
    set groups [clone_group_split $sinks $max_sinks $max_span $units]
    set number 0
    foreach group $groups {
      lassign [group_centre $group] cx cy
      set x [expr {round($cx - [$master getWidth] / 2.0)}]
      set y [expr {round($cy - [$master getHeight] / 2.0)}]
      if {$number == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block $master "[$gate getName]_clone_$number"]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set gated [odb::dbNet_create $block "[$net getName]_clone_$number"]
        $gated setSigType CLOCK
        [$copy findITerm GCLK] connect $gated
        group_connect $group $gated
        incr clones
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr number
    }
  }
  puts "clone_gates: [llength $gates] clock gates, $clones copies added"
  return $clones
}
