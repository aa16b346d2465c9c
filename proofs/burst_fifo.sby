[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top burst_fifo_miter ilkn_pkg.sv queue_burst_fifo.sv queue_burst_fifo_mutant.sv burst_fifo_miter.sv
prep -top burst_fifo_miter

[files]
ilkn_pkg.sv
queue_burst_fifo.sv
queue_burst_fifo_mutant.sv
burst_fifo_miter.sv
