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

# OUTPUT ARRIVALS
# write_timing_model builds each clock-to-output table from the latest
# arrival at the port alone, which is optimistic for the chip's hold. The
# early view (flow/views_early.py) swaps in the earliest arrival of the same
# port, clock edge and transition. Both are read here as the writer timed
# the block: it sets derates and port delays aside and restores them when
# it is done. The derates are removed again, and paths launched by an input
# delay are skipped, since OpenSTA can't unset a delay with a reference pin.
unset_timing_derate
sta::find_requireds

set arrivals [dict create]
foreach port [all_outputs] {
  set name [get_name $port]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\d+ \S+ [v^](?:min|max) (?:unclocked|(\S+) ([v^]))(?: |$)} [$path tag] -> clock mark]} {
          error "views: path tag at $name not understood: [$path tag]"
        }
        if {$clock eq "" || [regexp { crpr_pin \S+(?: min| max)? input } [$path tag]]} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
        set key [list $name $clock $edge $transition]
        if {[dict exists $arrivals $key $side]} {
          set time [tcl::mathfunc::$side $time [dict get $arrivals $key $side]]
        }
        dict set arrivals $key $side $time
      }
      $paths finish
    }
  }
}

# Each line: port, clock, clock edge, output transition, earliest and latest
# arrival in ps.
set out [open $::env(VIEWS_ARRIVALS) w]
dict for {key times} $arrivals {
  if {![dict exists $times min] || ![dict exists $times max]} {
    error "views: [lindex $key 0] has no earliest or no latest arrival from [lrange $key 1 end]"
  }
  puts $out [format "%s %.5f %.5f" [join $key] [dict get $times min] [dict get $times max]]
}
close $out
puts "views: [dict size $arrivals] output arrivals written to $::env(VIEWS_ARRIVALS)"
