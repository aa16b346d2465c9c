set shift_period 10000

# CLK_CORE
# With test_mode high the test clock muxes pass clk_core to the half,
# quarter and ring trees, so it is the only clock.
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TEST CONTROLS
# test_mode selects clk_core in every clock mux.
set_case_analysis 1 [get_ports test_mode]

# scan_en high shifts every chain and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source flow/sdc/common.tcl

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set core_arrival [at_mean_arrival clk_core]
set shift_inputs {}
foreach port $data_inputs {
  if {[get_full_name $port] ni {rst_n ring_rst_n test_mode scan_en}} {
    lappend shift_inputs $port
  }
}
set_input_delay {*}$core_arrival -max [expr {0.50 * $shift_period}] $shift_inputs
set_input_delay {*}$core_arrival -min 0 $shift_inputs
set_output_delay {*}$core_arrival -max [expr {0.50 * $shift_period}] [all_outputs]
set_output_delay {*}$core_arrival -min 0 [all_outputs]
