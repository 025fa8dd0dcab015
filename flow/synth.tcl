yosys -import

set top $::env(DESIGN_TOP)
set out $::env(STAGE_DIR)
set lib_dir $::env(RUN_LIB_DIR)

# LIBRARIES
# Flops come from the RVT sequential library alone. ABC maps the logic onto LVT
# and RVT, and SLVT is left for timing repair so that its share stays small.
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt $::env(SYNTH_LOGIC_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend logic_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib]
  }
}

foreach lib [concat $seq_lib $logic_libs] {
  read_liberty -lib -overwrite $lib
}
foreach macro $::env(MACROS) {
  read_liberty -lib $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# ELABORATION
set parameters {}
foreach {name value} $::env(TOP_PARAMETERS) {
  lappend parameters -G $name=$value
}
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top {*}$parameters {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# The count by unit keeps the instances of the top level as modules of their
# own. The flow's netlist is flat.
if {[info exists ::env(KEEP_UNITS)]} {
  setattr -set keep_hierarchy 1 $top/u_*
}

# ARRAYS OF REGISTERS
# Each unpacked array is mapped to registers word by word before generic
# synthesis. Left to memory -nomap, words with constant addresses are joined
# into wider words named after the first of them, so a register of element 4
# could be named as bit 0 of element 1, and the comparison with the RTL would
# pair it with that element's register.
yosys proc
opt_clean
memory_collect
memory_map

# GENERIC SYNTHESIS
# Ports of the flattened modules lose their names, so that a register keeps
# its own name rather than that of a port that it drives.
setattr -set hxe_inner_port 1 x:*
setattr -unset hxe_inner_port $top/x:*
synth -flatten -noabc -top $top -run :fine
yosys rename -hide a:hxe_inner_port
synth -top $top -noabc -run fine:
opt_clean -purge

# Registers take the names of the nets that they drive, so that reports,
# exceptions and equivalence points read like the RTL.
splitnets
yosys rename -wire -move-to-cell t:*DFF*

# MAPPING
dfflibmap -liberty $seq_lib {*}$dont_use
opt

set abc_args [list -D $::env(CLOCK_PERIOD_PS)]
foreach lib $logic_libs {
  lappend abc_args -liberty $lib
}
abc {*}$abc_args {*}$dont_use
setundef -zero
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)

# REPORTS
tee -o $out/check.rpt check -assert -mapped
set stat_args {}
foreach lib [concat $seq_lib $logic_libs] {
  lappend stat_args -liberty $lib
}
foreach macro $::env(MACROS) {
  lappend stat_args -liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
tee -o $out/stat.rpt stat {*}$stat_args
if {[info exists ::env(KEEP_UNITS)]} {
  tee -q -o $out/stat.json stat -json {*}$stat_args
}

write_verilog -noattr -noexpr -nohex -nodec $out/$top.synth.v
