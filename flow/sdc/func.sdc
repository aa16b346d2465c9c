set core_period 888.89
set half_period [expr {2 * $core_period}]
set qtr_period [expr {4 * $core_period}]
set ring_period 4000

# CLK_CORE
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# CLK_HALF AND CLK_QTR
# The divider registers are clocked by clk_core and hold ~count_next, so both
# divided clocks rise on the clk_core edge where the count wraps to 0. They
# are defined on the buffer after each register, since the tree builder
# crashes on a clock defined at a register output.
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 3 5} \
  [get_pins u_clocking/u_divider/u_half_buf/Y]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -edges {1 5 9} \
  [get_pins u_clocking/u_divider/u_qtr_buf/Y]
set_clock_uncertainty -setup 50 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]
set_clock_uncertainty -setup 90 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks clk_qtr]

# RING_CLK
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# TEST CONTROLS
# With test_mode low the test clock muxes pass the divided clocks and
# ring_clk to their trees.
set_case_analysis 0 [get_ports test_mode]

# The timer keeps the test clock arc of each mux although its AND term is
# held low, so clk_core would reach every divided and ring register. The arc
# is cut while test_mode is low.
set_disable_timing -from B1 -to Y [get_cells u_clocking/u_*_mux/u_mux]

# Sign-off holds scan_en low. The flow leaves it free, so that the shift
# paths get hold repair in the same run.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
}

source flow/sdc/common.tcl

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# WEST: SWITCH INGRESS AND CREDITS
set qtr_arrival [at_mean_arrival clk_qtr]
set west_inputs [get_ports {sw_valid* sw_data* sw_chan* sw_sop* sw_eop* sw_bytes*}]
set west_outputs [get_ports {sw_ready sw_crd_valid* sw_crd_chan*}]
set_input_delay {*}$qtr_arrival -max [expr {0.50 * $qtr_period}] $west_inputs
set_input_delay {*}$qtr_arrival -min 0 $west_inputs
set_output_delay {*}$qtr_arrival -max [expr {0.50 * $qtr_period}] $west_outputs
set_output_delay {*}$qtr_arrival -min 0 $west_outputs

# EAST: PCS WORDS AND READY
# The word outputs count from the clock pin, so they carry the clk_half
# insertion delay.
set east_outputs [get_ports {pcs_data* pcs_ctrl* pcs_valid}]
set_output_delay -clock clk_half -max [expr {0.65 * $half_period}] $east_outputs
set_output_delay -clock clk_half -min 0 $east_outputs

set half_arrival [at_mean_arrival clk_half]
set_input_delay {*}$half_arrival -max [expr {0.65 * $half_period}] [get_ports pcs_ready]
set_input_delay {*}$half_arrival -min 0 [get_ports pcs_ready]

# EAST: FLOW CONTROL FROM THE RECEIVE BLOCK
set_input_delay {*}$half_arrival -max [expr {0.45 * $half_period}] [get_ports rx_*]
set_input_delay {*}$half_arrival -min 0 [get_ports rx_*]

# PHASE OUTPUTS
# sw_qtr_phase and pcs_half_phase are clk_core registers that copy the
# divided clocks, so they are timed as clk_core data.
set core_arrival [at_mean_arrival clk_core]
set phase_outputs [get_ports {sw_qtr_phase pcs_half_phase}]
set_output_delay {*}$core_arrival -max [expr {0.50 * $core_period}] $phase_outputs
set_output_delay {*}$core_arrival -min 0 $phase_outputs

# NORTH: REGISTER RING
set ring_arrival [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_input_delay {*}$ring_arrival -max [expr {0.40 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max [expr {0.40 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# SOUTH: SCAN
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_arrival -max [expr {0.50 * $core_period}] $scan_inputs
set_input_delay {*}$core_arrival -min 0 $scan_inputs
set_output_delay {*}$core_arrival -max [expr {0.50 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]

# RING HANDSHAKE
# ring_clk is asynchronous to clk_core. Every path between the ring slave and
# the register block is a two-flop synchronizer or data held under the
# handshake, so each gets a bound under one clk_core period and no hold check.
set ring_cells [get_cells u_ring/*]
set regs_cells [get_cells u_regs/*]
set_max_delay 800 -ignore_clock_latency -from $ring_cells -to $regs_cells
set_false_path -hold -from $ring_cells -to $regs_cells
set_max_delay 800 -ignore_clock_latency -from $regs_cells -to $ring_cells
set_false_path -hold -from $regs_cells -to $ring_cells


# SCAN LINKS ACROSS RING_CLK
# Where a chain passes between ring_clk and a core clock, the link carries
# data only in shift, where clk_core clocks every chain. In this mode it is
# a crossing like the ring handshake and gets the same bound. The bounds end
# at scan inputs, which no functional path reaches. A -through on the lockup
# latch's output matches no path, since the latch starts the path.
set core_clocks [get_clocks {clk_core clk_half clk_qtr}]
set ring_scan_inputs [get_pins -quiet -of_objects [all_registers -edge_triggered -clock [get_clocks ring_clk]] -filter "lib_pin_name==SI"]
set core_scan_inputs [get_pins -quiet -of_objects [all_registers -edge_triggered -clock $core_clocks] -filter "lib_pin_name==SI"]
if {[llength $ring_scan_inputs] > 0} {
  set_max_delay 800 -ignore_clock_latency -from $core_clocks -to $ring_scan_inputs
  set_false_path -hold -from $core_clocks -to $ring_scan_inputs
  set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_scan_inputs
  set_false_path -hold -from [get_clocks ring_clk] -to $core_scan_inputs
}
