source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# ELABORATED DESIGN
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# SYNTHESIS BY MODULE
# The same steps as the sign-off netlist, but nothing is flattened, so each
# module is mapped on its own and counted on its own.
set synth_args [list {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) {*}$synth_args
chformal -remove
delete t:\$print
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
opt_clean -purge

# REPORT
tee -o $::env(REPORTS_DIR)/synth_units.txt stat -top $::env(DESIGN_NAME) {*}$lib_args
