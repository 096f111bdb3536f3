# Reset path check

RESET_NETLIST ?= build/tbuf/1_synth.v
RESET_LOG ?= build/reset_paths.log
RESET_FAULT_DIR := build/reset_paths_fault
RESET_CHECK = LEVEL=tbuf FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit scripts/reset_paths.tcl

.PHONY: reset-paths reset-paths-fault

# the reset pins' asynchronous assertion must reach only the port outputs and the next synchronizer stage
# The synthesized top is brought up to date first, because a stale netlist would check old RTL.
reset-paths: scripts/reset_paths.tcl
	$(if $(filter build/tbuf/1_synth.v,$(RESET_NETLIST)),$(MAKE) synth LEVEL=tbuf)
	@test -f $(RESET_NETLIST) || { echo "reset-paths: $(RESET_NETLIST) does not exist"; exit 1; }
	@mkdir -p $(dir $(RESET_LOG))
	RESET_NETLIST=$(RESET_NETLIST) $(RESET_CHECK) 2>&1 | tee $(RESET_LOG); \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q "^reset_paths: PASS" $(RESET_LOG)

# the check must fail on a top whose write accept takes the port block again
reset-paths-fault:
	rm -rf $(RESET_FAULT_DIR) && mkdir -p $(RESET_FAULT_DIR)
	cp -r rtl flow scripts $(RESET_FAULT_DIR)/
	patch -d $(RESET_FAULT_DIR) -p1 < tests/faults/reset_port_block_accept.patch
	@echo "reset-paths-fault: synthesizing the top with the planted fault"
	cd $(RESET_FAULT_DIR) && LEVEL=tbuf TMPDIR=/tmp yosys -c flow/synth.tcl > synth.log 2>&1 || \
	  { tail -n 20 synth.log; echo "reset-paths-fault: synthesis failed, see $(RESET_FAULT_DIR)/synth.log"; exit 1; }
	cd $(RESET_FAULT_DIR) && RESET_NETLIST=build/tbuf/1_synth.v $(RESET_CHECK) 2>&1 | tee check.log; \
	  test $${PIPESTATUS[0]} -eq 1 && \
	  grep -Eq "^reset_paths:   offending (clear_color|depth_tol)\[[0-9]+\]_reg/D " check.log
	@echo "reset-paths-fault: the planted fault was caught"
