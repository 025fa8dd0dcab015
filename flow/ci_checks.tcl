source flow/load.tcl
set failures 0
proc failure {message} {
  global failures
  puts "ci-flow: FAIL $message"
  incr failures
}

# CONSTRAINTS
# A name in the SDC that matches nothing is caught from this log by make.
read_sdc $::env(SDC_FUNC)
set errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach error $errors {
  failure "[lindex $error 0] [lrange $error 1 5]"
}

# MACROS
# Inside the core, on the manufacturing grid, fixed, upright or mirrored about
# the vertical axis, and clear of each other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getOrient] ni {R0 MY}} { failure "$name orientation [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { failure "$name is not fixed" }
  if {$grid > 0 && ($x % $grid || $y % $grid)} { failure "$name off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    failure "$name outside the core"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      failure "$name overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}
if {[llength $macros] != 24} { failure "[llength $macros] macros, expected 24" }

# SUPPLIES
# Every supply pin of every instance is on its net, and each net forms one
# grid that reaches the block pins. The cells are not legal yet, so the grid
# is traced through the fixed instances only.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { incr open_pins }
  }
}
if {$open_pins} { failure "$open_pins supply pins unconnected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
    failure "power grid of $net: $result"
  }
}

if {$failures} {
  puts "ci-flow: $failures failures"
  exit 1
}
puts "ci-flow: constraints, macros and supplies pass"
