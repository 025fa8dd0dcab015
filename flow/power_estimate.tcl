# POWER OF A ROUTED DATABASE UNDER THE WORKLOAD
# Reads POWER_DB with the TT parasitics, port loads and pin activities of a
# sign-off run (POWER_RUN), and writes each leaf instance's power as sign-off's
# power/instances.tsv does, so that scripts/power_breakdown.py reads both.
# POWER_RESIZE lists pattern and master pairs to resize before the power is
# read, to judge a sizing on routed wires: a pattern is an instance name
# pattern, or ref:MASTER for every instance of a master. Resized cells keep
# their names and pins, so the parasitics and activities still apply; the
# pins' own shapes are not extracted again.
set platform $::env(PLATFORM_DIR)
set run $::env(POWER_RUN)
set_thread_count $::env(THREADS)

# VIEWS AT TT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN, PARASITICS AND ACTIVITY
read_db $::env(POWER_DB)
set spef $run/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

# RESIZING
foreach {pattern master} $::env(POWER_RESIZE) {
  if {[string match ref:* $pattern]} {
    set cells [get_cells -filter "ref_name == [string range $pattern 4 end]"]
  } else {
    set cells [get_cells $pattern]
  }
  if {![llength $cells]} { error "power_estimate: no instance matches $pattern" }
  set resized 0
  foreach cell $cells {
    if {[get_property $cell ref_name] ne $master} {
      replace_cell $cell $master
      incr resized
    }
  }
  puts "power_estimate: $resized instances of $pattern resized to $master"
}

# INSTANCE POWER
# POWER_SINKS_ONLY=1 leaves it to the sign-off run's own table.
if {![info exists ::env(POWER_SINKS_ONLY)]} {
  set table [open $::env(POWER_OUT)/instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
}

# CLOCK DRIVER OF EACH REGISTER
set sinks [open $::env(POWER_OUT)/sinks.tsv w]
foreach inst [get_cells -filter "ref_name =~ SDF* || ref_name =~ DFF* || ref_name =~ DLL* || ref_name =~ DHL* || ref_name =~ ASYNC*"] {
  set clock_pin [lindex [get_pins -of_objects $inst -filter "is_clock == 1"] 0]
  if {$clock_pin eq ""} { error "power_estimate: [get_full_name $inst] has no clock pin" }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] 0]
  if {$driver eq ""} { error "power_estimate: the clock of [get_full_name $inst] has no driver" }
  puts $sinks "[string map {\\ {}} [get_full_name $inst]]\t[string map {\\ {}} [get_full_name [get_cells -of_objects $driver]]]"
}
close $sinks
