# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 25
set clock_port_buffer BUFx16f_ASAP7_75t_L
set clock_macro_buffer BUFx8_ASAP7_75t_L
set clock_delay_buffer BUFx12f_ASAP7_75t_L
set clock_delay_step 25               ;# ps, about one delay buffer at SS
set clock_leaf_cells {HB4xp67_ASAP7_75t_L 63 HB3xp67_ASAP7_75t_L 48 HB2xp67_ASAP7_75t_L 35 BUFx2_ASAP7_75t_L 16}  ;# ps at SS on a clock input, as measured in place
set clock_leaf_resolution 8           ;# ps
set clock_leaf_target 0.95            ;# share of registers at or under the leaf target
set clock_gate_original ICGx1_ASAP7_75t_R
set clock_gate_masters {4 ICGx2_ASAP7_75t_L 8 ICGx3_ASAP7_75t_L 1000 ICGx5_ASAP7_75t_L}  ;# by register count
set clock_gate_fanout 20              ;# registers a gate drives without a subtree
set clock_gate_span 35                ;# um, half perimeter of the registers a gate drives alone
# A gate of the bit-sliced arrays clocks one register in every slice. A
# subtree there puts three clock nets across the array for each gate, and
# global routing overflowed over the enqueue's count arrays, so a gate of at
# most this many registers drives them directly however far apart they are.
set clock_gate_small 16
set clock_divider_buffer BUFx6f_ASAP7_75t_SL
set clocking_masters {
  u_clocking/u_divider/u_half_reg DFFHQNx2_ASAP7_75t_SL
  u_clocking/u_divider/u_qtr_reg  DFFHQNx2_ASAP7_75t_SL
  u_clocking/u_divider/u_half_buf BUFx12f_ASAP7_75t_SL
  u_clocking/u_divider/u_qtr_buf  BUFx12f_ASAP7_75t_SL
  u_clocking/u_half_mux/u_mux     AO22x2_ASAP7_75t_SL
  u_clocking/u_qtr_mux/u_mux      AO22x2_ASAP7_75t_SL
}
