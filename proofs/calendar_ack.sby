[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top calendar_ack_miter ilkn_pkg.sv calendar_cells.sv sync_2ff.sv regs.sv sched_calendar_original.sv sched_calendar_mutant.sv calendar_ack_miter.sv
chformal -remove a:src=regs.sv* a:src=sched_calendar_*.sv* %u
prep -top calendar_ack_miter

[files]
ilkn_pkg.sv
calendar_cells.sv
sync_2ff.sv
regs.sv
sched_calendar_original.sv
sched_calendar_mutant.sv
calendar_ack_miter.sv
