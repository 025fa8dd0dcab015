# Power of a placed database with a built clock tree, for comparing clock-tree
# settings before routing: TT Liberty, placement parasitics, the func SDC,
# propagated clocks and one activity of 0.1 on every input and register.
# These figures are not sign-off's power, which reads the workload's activity
# and extracted parasitics. Run from the project's root:
#   DB=build/flow/cts/hxe.odb openroad -no_init -no_splash -exit scripts/cts_power.tcl
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform $::env(PLATFORM_DIR) }
set macros {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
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
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::flow_scan_enable_free 1
set ::flow_reset_hold 1
set ::clock_tree_built 1
read_sdc constraints/hxe_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_power_activity -global -activity 0.1
report_power
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
}
puts "cts_power: $gates clock-gate instances"
