set mode $::env(VIEWS_MODE)
source flow/views_corner.tcl

# CONSTRAINTS
# The mode's SDC without set_driving_cell and set_load (flow/views.mk derives
# it). A driving cell on the clock ports would be counted into every arc of
# the view, and the chip's own clock driver then twice. A port load would be
# counted twice in each output arc on a routed net.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# SHIFT
# A clock gate whose SE is held at 1 passes no rising edge in OpenSTA, so
# with the case on the scan_en port every gated flop was left unclocked
# (25,874 unconstrained endpoints on the clock-routed database of run full-5)
# and the chains through them had no arcs in the view. The case is set on
# each scan flop's SE pin instead, and the clock gates' SE is left free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
}

# TIMING VIEW
write_timing_model -library_name hxe_${mode}_${corner} -cell_name $::env(DESIGN_TOP) $::env(VIEWS_LIB)
