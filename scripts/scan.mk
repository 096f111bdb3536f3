# Scan shift simulation

LEVEL ?= tbuf_bank
SCAN_JOBS ?= 4
SCAN_SIM := python3 scripts/scan_shift_sim.py --jobs $(SCAN_JOBS)

# Netlists under test, the level's own first
SCAN_NETLIST_tbuf_bank ?= build/tbuf_bank/final.v
SCAN_NETLIST_tbuf_resolve ?= build/tbuf_resolve/final.v
SCAN_NETLIST_tbuf ?= build/tbuf/final.v
SCAN_NETLISTS_tbuf_bank = $(SCAN_NETLIST_tbuf_bank)
SCAN_NETLISTS_tbuf_resolve = $(SCAN_NETLIST_tbuf_resolve)
SCAN_NETLISTS_tbuf = $(SCAN_NETLIST_tbuf) $(SCAN_NETLIST_tbuf_bank) $(SCAN_NETLIST_tbuf_resolve)

# The planted fault ties the SI of one scan flop low, so its chain is cut in two
SCAN_FAULT_DIR := build/scan_sim/fault
SCAN_FAULT_FLOP ?= 700

.PHONY: scan-sim scan-sim-fault

# shift a pattern through every chain of one level
scan-sim: $(SCAN_NETLISTS_$(LEVEL))
	@test -n "$(SCAN_NETLISTS_$(LEVEL))" || { echo "scan-sim: no netlists for level $(LEVEL)"; exit 1; }
	$(SCAN_SIM) --level $(LEVEL) $(addprefix --netlist ,$(SCAN_NETLISTS_$(LEVEL)))

# the shift simulation must fail on a bank whose chain is cut
scan-sim-fault: $(SCAN_NETLIST_tbuf_bank)
	rm -rf $(SCAN_FAULT_DIR) && mkdir -p $(SCAN_FAULT_DIR)
	awk '/\.SI\(/ && ++count == $(SCAN_FAULT_FLOP) { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") } { print }' \
	  $(SCAN_NETLIST_tbuf_bank) > $(SCAN_FAULT_DIR)/tbuf_bank.v
	test "$$(grep -c "\.SI(1'b0)" $(SCAN_FAULT_DIR)/tbuf_bank.v)" -eq 1
	$(SCAN_SIM) --level tbuf_bank --netlist $(SCAN_FAULT_DIR)/tbuf_bank.v --work $(SCAN_FAULT_DIR)/run \
	  > $(SCAN_FAULT_DIR)/scan_sim.log 2>&1; status=$$?; cat $(SCAN_FAULT_DIR)/scan_sim.log; \
	  test $$status -eq 1 && grep -q "at no length and polarity" $(SCAN_FAULT_DIR)/scan_sim.log
	@echo "scan-sim-fault: the broken chain was caught"
