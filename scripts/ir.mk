# Static drop of the top at the partitions' pins

IR_ODB ?= build/tbuf/final.odb
IR_SIGNOFF ?= build/signoff/tbuf/ir
IR_DIR ?= build/ir_partitions
IR_THREADS ?= 2
IR_CHECK = THREADS=$(IR_THREADS) TMPDIR=/tmp python3 scripts/ir_partitions.py --signoff-ir $(IR_SIGNOFF)

# The first fault keeps only the stacks on the centre pin strap of u_bank0, which the solve must find
# over the limit. The second removes all of them, which must leave u_bank0 cut off from the bumps.
IR_FAULT_DIR := $(IR_DIR)/fault
IR_FAULT_INST ?= u_bank0
IR_FAULT_KEEP_UM ?= 2.7

.PHONY: ir-partitions ir-partitions-fault ir-solver

ir-solver:
	@python3 -c "import numpy, scipy" 2>/dev/null || python3 -m pip install -q numpy scipy

# drop on both supply nets, with each partition's current spread over its via landings
ir-partitions: ir-solver
	$(IR_CHECK) --odb $(IR_ODB) --out $(IR_DIR)

# the check must fail on a top with too few or no via stacks into one bank
ir-partitions-fault: ir-solver
	rm -rf $(IR_FAULT_DIR) && mkdir -p $(IR_FAULT_DIR)
	IR_ODB=$(IR_ODB) IR_FAULT_INST=$(IR_FAULT_INST) IR_FAULT_NET=VDD IR_FAULT_KEEP_UM=$(IR_FAULT_KEEP_UM) \
	  IR_FAULT_ODB=$(IR_FAULT_DIR)/centre_strap.odb TMPDIR=/tmp \
	  openroad -exit -no_init -no_splash -threads 1 scripts/ir_partitions_fault.tcl > $(IR_FAULT_DIR)/centre_strap.log 2>&1 || \
	  { tail -n 5 $(IR_FAULT_DIR)/centre_strap.log; exit 1; }
	grep "^ir_partitions_fault" $(IR_FAULT_DIR)/centre_strap.log
	$(IR_CHECK) --odb $(IR_FAULT_DIR)/centre_strap.odb --nets VDD --out $(IR_FAULT_DIR)/centre_strap \
	  > $(IR_FAULT_DIR)/centre_strap.check.log 2>&1; \
	  status=$$?; grep "VDD: distributed\|VDD: $(IR_FAULT_INST):\|VDD: FAIL\|VDD: pass" $(IR_FAULT_DIR)/centre_strap.check.log; \
	  test $$status -eq 1 && grep -q "VDD: FAIL: .*over " $(IR_FAULT_DIR)/centre_strap.check.log && \
	  grep -q "VDD: distributed attachment solved .* in $(IR_FAULT_INST)$$" $(IR_FAULT_DIR)/centre_strap.check.log
	@echo "ir-partitions-fault: stacks on one strap of $(IR_FAULT_INST) drive it over the limit"
	IR_ODB=$(IR_ODB) IR_FAULT_INST=$(IR_FAULT_INST) IR_FAULT_NET=VDD IR_FAULT_ODB=$(IR_FAULT_DIR)/no_stacks.odb TMPDIR=/tmp \
	  openroad -exit -no_init -no_splash -threads 1 scripts/ir_partitions_fault.tcl > $(IR_FAULT_DIR)/no_stacks.log 2>&1 || \
	  { tail -n 5 $(IR_FAULT_DIR)/no_stacks.log; exit 1; }
	grep "^ir_partitions_fault" $(IR_FAULT_DIR)/no_stacks.log
	$(IR_CHECK) --odb $(IR_FAULT_DIR)/no_stacks.odb --nets VDD --out $(IR_FAULT_DIR)/no_stacks \
	  > $(IR_FAULT_DIR)/no_stacks.check.log 2>&1; \
	  status=$$?; grep "VDD: FAIL\|VDD: pass" $(IR_FAULT_DIR)/no_stacks.check.log; \
	  test $$status -eq 1 && grep -q "VDD: FAIL, cut off from the bumps: .*$(IR_FAULT_INST)/VDD" $(IR_FAULT_DIR)/no_stacks.check.log
	@echo "ir-partitions-fault: $(IR_FAULT_INST) without stacks is reported cut off"
	@echo "ir-partitions-fault: the planted faults were caught"
