source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# ELABORATED DESIGN
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE SYNTHESIS
set synth_args [list {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# FINE SYNTHESIS
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# REGISTER NAMES
# Flops are named after their register bit while each unit is still a module
# of its own, and the design is flattened only then. Flattened first, a flop
# that drives a unit output takes the name of the top-level net, and the
# sign-off proofs and the SDC queries lose its unit.
splitnets
yosys rename -wire t:*DFF*
scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)
flatten
opt -purge

# FLIP-FLOPS
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# Where a late optimization rebuilt a flop, it takes its register name back
# from the hierarchy that the flattening recorded.
set top $::env(DESIGN_NAME)
yosys cd $top
set flops [split [string trim [tee -q -s result.string select -list t:DFF*]] "\n"]
foreach path $flops {
  set cell [string range $path [string length $top/] end]
  if {[string index $cell 0] ne "\$"} {
    continue
  }
  set hdlname [rtlil::get_attr -string $top $cell hdlname]
  if {$hdlname ne ""} {
    yosys rename $cell [string map {" " /} $hdlname]
  }
}
yosys cd ..

# TIES AND PORT BUFFERS
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
