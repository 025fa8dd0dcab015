# HOLD BUFFERS OF A ROUTED DATABASE
# Writes HOLD_OUT: each hold buffer (the cells that repair_timing -hold names
# hold*) with its cell, the worst hold and setup slack through it and its own
# delay at FF, all in ps, from INPUT_DB with the SPEF of SPEF_SS and SPEF_FF.
source flow/load.tcl
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)

set buffers [get_cells -quiet hold*]
if {![llength $buffers]} { error "hold_buffer_slack: no hold buffers in $::env(INPUT_DB)" }
set out [open $::env(HOLD_OUT) w]
foreach cell $buffers {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
  puts $out [join [list [get_full_name $cell] [get_property $cell ref_name] \
    [get_property $output slack_min] [get_property $output slack_max] $delay] \t]
}
close $out
