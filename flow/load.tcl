set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# TIMING VIEWS
# Standard cells come first, so that the SDC is read in their ps and fF.
# The macros have one typical view, which serves both corners.
source $platform/liberty_suppressions.tcl
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(FLOW_DIR)/synth/$::env(DESIGN_TOP).synth.v
  link_design $::env(DESIGN_TOP)
}

# PARASITIC ESTIMATES
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
if {[info exists ::env(INPUT_DB)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# DONT USE
proc repair_vt {vts} {
  foreach {vt suffix} {R _R L _L SL _SL} {
    set cells [get_lib_cells */*_ASAP7_75t$suffix]
    if {$vt in $vts} {
      unset_dont_use $cells
    } else {
      set_dont_use $cells
    }
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells */$pattern]
  }
}
repair_vt $::env(REPAIR_VT)

# SUPPLY CONNECTIONS
# Cells added by any stage join the supply nets here.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# FLOW CONSTRAINTS
# The functional SDC with scan_en left free, so that the enable tree is
# buffered and shift paths get their hold repair. Its setup belongs to the
# shift mode, where it has 10 ns, so it is not chased at 1 GHz here. The
# reset pins keep their hold check, which shift has and func drops.
proc read_flow_constraints {} {
  set ::flow_scan_enable_free 1
  set ::flow_reset_hold 1
  read_sdc $::env(SDC_FUNC)
  set_false_path -setup -from [get_ports scan_en]
}
