# EXTRACTED PARASITICS
# extract_parasitics fills the extractor's own tables but does not annotate
# the timer: right after it, report_parasitic_annotation found all 72,075
# drivers unannotated, and the final stage and the clock figures of run
# full-2 read the routed design as if its wires had no load (clk_core latest
# 177.2 ps against 625.0 ps once the SPEF was read). So the extraction is
# written as SPEF and read back, and the nets left unannotated are counted.
# Returns {unannotated drivers, of them on clock nets}.
# With net names given, only those nets are kept in the SPEF and read back
# (the clock nets routed before the signals, whose SPEF the later stages
# read again; flow/spef_nets.py).
proc extract_and_annotate {spef {net_names {}}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  if {[llength $net_names]} {
    write_spef $spef.all
    set names [open $spef.names w]
    puts $names [join $net_names "\n"]
    close $names
    puts [exec python3 flow/spef_nets.py $spef.all $spef $spef.names]
    file delete $spef.all
  } else {
    write_spef $spef
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    puts "extract_and_annotate: ERROR report_parasitic_annotation not understood"
    exit 1
  }
  set block [ord::get_db_block]
  set clock_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] 1 }
  }
  set on_clocks 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found*" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
      set net_name [expr {[llength $net] ? [get_full_name $net] : ""}]
    } else {
      # A port: its net by the database, since port nets may be renamed.
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || $bterm eq ""} continue
      set net_name [expr {[$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
    }
    if {[dict exists $clock_nets $net_name]} { incr on_clocks }
  }
  puts "extract_and_annotate: $unannotated drivers unannotated, $on_clocks of them on clock nets"
  return [list $unannotated $on_clocks]
}

# NET NAMES
# A net may not share its name with an instance. The clock trees of full-1
# and full-2 named each driver's output net after the driver, which a
# Verilog netlist cannot hold, and a port net such as agg_rsp_data[0] has
# the name of the register that drives it once the escapes are dropped,
# which the timer's SPEF reader takes for that instance (STA-1652, 582 nets
# without parasitics in full-2's sign-off run). Such a net takes the suffix
# _net; the ports keep their names. Returns the count renamed.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set instance_names [dict create]
  foreach inst [$block getInsts] { dict set instance_names [string map {\\ {}} [$inst getName]] 1 }
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $instance_names [string map {\\ {}} $name]]} {
      $net rename ${name}_net
      incr renamed
    }
  }
  return $renamed
}

# CLOCK NETS ROUTED FIRST
# The clock nets, by the database's signal type.
proc clock_db_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
  }
  return $nets
}

# Instances on a clock net keep their places once the clock nets have
# wires: a moved sink would leave its clock wire behind (and the router's
# incremental mode stops on a moved instance of a net that it does not
# route: a crash in addDirtyNet, seen twice). The clock nets are kept from
# the resizer. The cells on them are not marked dont_touch, since hold
# buffers go in front of their data pins (flop D, clock-gate enable), which
# a cell that may not be touched refuses (RSZ-3009, seen on both); that none
# of them changed its cell is checked by check_clock_cells instead.
# Returns the count of cells newly held.
proc hold_clock_cells {} {
  set count 0
  set ::clock_cell_masters [dict create]
  foreach net [clock_db_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        $inst setPlacementStatus FIRM
        incr count
      }
      dict set ::clock_cell_masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  set_dont_touch [lmap net [clock_db_nets] {get_nets [$net getName]}]
  return $count
}

# Fails when a cell on a clock net was moved or given another cell since
# hold_clock_cells.
proc check_clock_cells {stage} {
  set block [ord::get_db_block]
  set bad 0
  dict for {name master} $::clock_cell_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master
        || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      if {$bad < 10} { puts "$stage: clock cell $name changed" }
      incr bad
    }
  }
  if {$bad} {
    puts "$stage: ERROR $bad cells on clock nets moved, resized or removed"
    exit 1
  }
  puts "$stage: [dict size $::clock_cell_masters] cells on clock nets kept in place and size"
}
