# DRIVERS AND LOADS
set clock_ports [get_ports {clk_core ring_clk}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_core ring_clk}} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# RESETS
# rst_n and ring_rst_n assert the reset synchronizers asynchronously and are
# released through two flops, so they get a bound under one clk_core period
# and no hold or removal check.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay 800 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
