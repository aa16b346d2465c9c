# EQUIVALENCE PROOFS OF SURVIVING MUTANTS
# Each mutant is made from the current RTL text, and the proof must end in
# PASS. A failed, undecided or timed-out proof fails the target.
PROOF_BUILD := $(or $(BUILD),build)/proofs
PROOF_SLOT ?= 7
PROOF_TIMEOUT := 1200

.PHONY: proofs proof-burst-fifo

proofs: proof-burst-fifo

# Mutant 96: the start patch of one burst queue slot stuck off.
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
