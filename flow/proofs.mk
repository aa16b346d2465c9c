# EQUIVALENCE PROOFS OF SURVIVING MUTANTS
# Each mutant is made from the current RTL text, and the proof must end in
# PASS. A failed, undecided or timed-out proof fails the target.
PROOF_BUILD := $(or $(BUILD),build)/proofs
PROOF_SLOT ?= 7
PROOF_TIMEOUT := 1200

.PHONY: proofs proof-burst-fifo proof-calendar-ack

proofs: proof-burst-fifo proof-calendar-ack

# The start patch of one burst queue slot stuck off (mutant 99 of the draw at
# f8cf8de).
proof-burst-fifo:
	rm -rf $(PROOF_BUILD)/burst_fifo $(PROOF_BUILD)/burst_fifo_src
	mkdir -p $(PROOF_BUILD)/burst_fifo_src
	cp rtl/ilkn_pkg.sv rtl/queue_burst_fifo.sv proofs/burst_fifo_miter.sv proofs/burst_fifo.sby $(PROOF_BUILD)/burst_fifo_src/
	sed -e 's/^module queue_burst_fifo$$/module queue_burst_fifo_mutant/' \
	    -e 's/assign updated\[i\]\.start = moves ? patch_cell : current\.start;/assign updated[i].start = (moves \&\& i != $(PROOF_SLOT)) ? patch_cell : current.start;/' \
	    rtl/queue_burst_fifo.sv > $(PROOF_BUILD)/burst_fifo_src/queue_burst_fifo_mutant.sv
	test "$$(grep -c 'module queue_burst_fifo_mutant\|i != $(PROOF_SLOT))' $(PROOF_BUILD)/burst_fifo_src/queue_burst_fifo_mutant.sv)" = 2
	cd $(PROOF_BUILD)/burst_fifo_src && timeout $(PROOF_TIMEOUT) sby -f -d ../burst_fifo burst_fifo.sby
	grep -q '^PASS' $(PROOF_BUILD)/burst_fifo/status

# The reset term of access_taken stuck, so the register stays clear (a
# survivor of earlier draws).
# Both calendars get the same cut of their macros, and only the mutant loses
# the register's load.
proof-calendar-ack:
	rm -rf $(PROOF_BUILD)/calendar_ack $(PROOF_BUILD)/calendar_ack_src
	mkdir -p $(PROOF_BUILD)/calendar_ack_src
	cp rtl/ilkn_pkg.sv rtl/regs.sv rtl/cells/sync_2ff.sv proofs/calendar_cells.sv proofs/calendar_ack_miter.sv proofs/calendar_ack.sby $(PROOF_BUILD)/calendar_ack_src/
	sed -e 's/cal_ram u_cal (/cal_ram_cut #(.INDEX(index)) u_cal (/' \
	    rtl/sched_calendar.sv > $(PROOF_BUILD)/calendar_ack_src/sched_calendar_original.sv
	sed -e 's/^module sched_calendar ($$/module sched_calendar_mutant (/' \
	    -e "s/access_taken <= cal_req & (access_taken | access_start);/access_taken <= 1'b0;/" \
	    $(PROOF_BUILD)/calendar_ack_src/sched_calendar_original.sv > $(PROOF_BUILD)/calendar_ack_src/sched_calendar_mutant.sv
	test "$$(grep -c 'cal_ram_cut #(.INDEX(index))' $(PROOF_BUILD)/calendar_ack_src/sched_calendar_original.sv)" = 1
	test "$$(grep -c 'module sched_calendar_mutant\|access_taken <= 1.b0;' $(PROOF_BUILD)/calendar_ack_src/sched_calendar_mutant.sv)" = 3
	cd $(PROOF_BUILD)/calendar_ack_src && timeout $(PROOF_TIMEOUT) sby -f -d ../calendar_ack calendar_ack.sby
	grep -q '^PASS' $(PROOF_BUILD)/calendar_ack/status
