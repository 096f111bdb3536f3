# Release 1.1: the STATUS change as a functional ECO on the routed 1.0 top

ECO_SRC := build/eco/src
ECO_RUN := build/eco/run
ECO_DIR := build/tbuf_eco
ECO_THREADS := 14
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_START := build/tbuf/final.odb build/tbuf/final.spef build/tbuf/final.v build/tbuf/1_synth.v
ECO_PARTITIONS := $(foreach block,tbuf_bank tbuf_resolve,build/$(block)/$(block).lef build/$(block)/$(block)_SS.lib \
	build/$(block)/$(block)_FF.lib build/$(block)/final.gds)
ECO_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib build/tbuf_bank/tbuf_bank_SS.lib \
	build/tbuf_resolve/tbuf_resolve_SS.lib
ECO_SCRIPTS := flow/common.tcl flow/tbuf/config.tcl flow/clock.tcl flow/tbuf/cts_route.tcl
ECO_ENV := LEVEL=tbuf THREADS=$(ECO_THREADS) SDC_FILE=flow/sdc/tbuf.func.sdc TMPDIR=/tmp QT_QPA_PLATFORM=offscreen
ECO_OPENROAD := openroad -exit -no_init -threads $(ECO_THREADS)

.PHONY: eco eco-sources eco-synth eco-sim eco-sim-fault eco-check-fault

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/reports/eco_check_SS.txt $(ECO_DIR)/reports/eco_check_FF.txt

# Run an ECO step into its log and stop on a failure
define eco_step
	@mkdir -p $(ECO_DIR)/logs
	@echo "eco: $(1)"
	@set -o pipefail; start=$$(date +%s); \
	( $(2) ) > $(ECO_DIR)/logs/$(1).log 2>&1 || \
	  { rm -f $@; grep -v STA-1212 $(ECO_DIR)/logs/$(1).log | tail -n 30; echo "eco: $(1) failed, see $(ECO_DIR)/logs/$(1).log"; exit 1; }; \
	echo "eco: $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Patched sources
# The 1.0 sources stay as they are; the change is applied to a copy.
eco-sources: $(ECO_SRC)/patched.txt
$(ECO_SRC)/patched.txt: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.mk model/*.py sim/*.sv sim/cells/*.sv tests/cases/*)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model sim tests flow $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	find $(ECO_SRC) -name '*.orig' -delete
	cd $(ECO_SRC) && sha256sum $$(find rtl tb model -type f | sort) > patched.txt
	@echo "eco: sources patched in $(ECO_SRC)"

# Every bench run of the patched list on the patched RTL
eco-sim:
	eco/run_bench.sh --work build/eco/bench

# The bench must fail on each planted fault of the new bit
eco-sim-fault:
	mkdir -p build/eco
	for fault in eco/faults/*.patch; do \
	  name=$$(basename $$fault .patch); \
	  eco/run_bench.sh --fault $$fault --work build/eco/fault_$$name > build/eco/fault_$$name.log 2>&1; \
	  status=$$?; grep -E '^sim: [0-9]+ of' build/eco/fault_$$name.log; \
	  if [ $$status -eq 0 ]; then echo "eco-sim-fault: $$name was not caught"; exit 1; fi; \
	  echo "eco-sim-fault: $$name was caught"; \
	done

# Synthesis of the patched top with the 1.0 settings
eco-synth: $(ECO_DIR)/1_synth.v
$(ECO_DIR)/1_synth.v: $(ECO_SRC)/patched.txt
	@mkdir -p $(ECO_DIR)
	$(call eco_step,1_synth,cd $(ECO_SRC) && LEVEL=tbuf THREADS=$(ECO_THREADS) TMPDIR=/tmp yosys -c flow/synth.tcl)
	cp $(ECO_SRC)/build/tbuf/1_synth.v $@
	cp $(ECO_SRC)/build/tbuf/reports/synth_cells.txt $(ECO_DIR)/synth_cells.txt

# The changed registers' cones, as edits of the routed database
# The 1.0 databases are no prerequisites, so that the ECO never starts the 1.0 flow again: they must
# exist, and make signoff builds them first.
$(ECO_DIR)/cone_patch.tcl: $(ECO_DIR)/1_synth.v eco/cone_patch.py eco/registers.txt
	@for file in $(ECO_START) $(ECO_PARTITIONS); do \
	  test -f $$file || { echo "eco: $$file does not exist, release 1.0 must be built first"; exit 1; }; \
	done
	$(call eco_step,2_cones,python3 eco/cone_patch.py --old-synth build/tbuf/1_synth.v --new-synth $(ECO_DIR)/1_synth.v \
	  --routed build/tbuf/final.v --liberty $(ECO_LIBERTY) --registers eco/registers.txt --prefix eco11_ \
	  --tcl $@ --report $(ECO_DIR)/cone_patch.txt)
	@cat $(ECO_DIR)/cone_patch.txt | grep -v '^#' | head -n 4

# A folder in which the flow's scripts find the ECO as the top's build folder
$(ECO_RUN)/ready.txt:
	rm -rf $(ECO_RUN) && mkdir -p $(ECO_RUN)/build $(ECO_DIR)
	ln -s $(CURDIR)/flow $(ECO_RUN)/flow
	ln -s $(CURDIR)/$(ECO_DIR) $(ECO_RUN)/build/tbuf
	ln -s $(CURDIR)/build/tbuf_bank $(ECO_RUN)/build/tbuf_bank
	ln -s $(CURDIR)/build/tbuf_resolve $(ECO_RUN)/build/tbuf_resolve
	echo "$(ECO_DIR) as build/tbuf" > $@

# Patch, place and route globally at the fast corner
$(ECO_DIR)/final_fill.odb: $(ECO_DIR)/cone_patch.tcl $(ECO_RUN)/ready.txt eco/eco_patch.tcl $(ECO_SCRIPTS)
	$(call eco_step,3_patch,cd $(ECO_RUN) && $(ECO_ENV) TIMING_CORNERS=FF ECO_START_ODB=$(CURDIR)/build/tbuf/final.odb \
	  ECO_START_SPEF=$(CURDIR)/build/tbuf/final.spef ECO_PATCH_TCL=$(CURDIR)/$(ECO_DIR)/cone_patch.tcl \
	  $(ECO_OPENROAD) $(CURDIR)/eco/eco_patch.tcl)
	@grep -E '^(cells_added|cells_removed|delay_cells|nets_changed)' $(ECO_DIR)/eco_patch.txt

# Route in detail with the flow's ECO routing session, which asks for a new session (exit code 3) after
# taking off the wires of a net whose pin had no access point
$(ECO_DIR)/final.odb: $(ECO_DIR)/final_fill.odb flow/eco_route.tcl $(ECO_SCRIPTS)
	@mkdir -p $(ECO_DIR)/logs
	@echo "eco: 4_route"
	@start=$$(date +%s); attempt=1; \
	while :; do \
	  (cd $(ECO_RUN) && $(ECO_ENV) TIMING_CORNERS=SS ECO_OUTPUT=final $(ECO_OPENROAD) flow/eco_route.tcl) \
	    > $(ECO_DIR)/logs/4_route_$$attempt.log 2>&1; status=$$?; \
	  [ $$status -eq 3 ] && [ $$attempt -lt 4 ] && { attempt=$$((attempt + 1)); continue; }; \
	  break; \
	done; \
	if [ $$status -ne 0 ]; then \
	  rm -f $@; grep -v STA-1212 $(ECO_DIR)/logs/4_route_$$attempt.log | tail -n 30; \
	  echo "eco: 4_route failed, see $(ECO_DIR)/logs/4_route_$$attempt.log"; exit 1; \
	fi; \
	grep 'ECO: detailed route left' $(ECO_DIR)/logs/4_route_$$attempt.log; \
	grep -q 'ECO: detailed route left 0 violations' $(ECO_DIR)/logs/4_route_$$attempt.log || \
	  { rm -f $@; echo "eco: 4_route left routing violations"; exit 1; }; \
	echo "eco: 4_route done in $$(( $$(date +%s) - start )) s, $$attempt sessions"

# Check the changed endpoints and nets once extracted, a corner a session
$(ECO_DIR)/reports/eco_check_%.txt: $(ECO_DIR)/final.odb eco/eco_check.tcl
	$(call eco_step,5_check_$*,cd $(ECO_RUN) && $(ECO_ENV) TIMING_CORNERS=$* $(ECO_OPENROAD) $(CURDIR)/eco/eco_check.tcl)
	@grep -E '^(endpoint|design|failures)' $@

# The check must fail when the net into a changed register is made a thousand times heavier
ECO_FAULT_NET ?= eco11_net2
eco-check-fault: $(ECO_DIR)/final.odb
	rm -rf build/eco/check_fault && mkdir -p build/eco/check_fault
	awk -v net='$(ECO_FAULT_NET)' ' \
	  /^\*[A-Z_]+/ { section = $$1 } \
	  section == "*NAME_MAP" && $$2 == net { wanted = $$1 } \
	  /^\*D_NET/ { scaled = ($$2 == wanted || $$2 == net); count += scaled } \
	  section == "*CAP" && scaled && NF >= 3 { $$NF = $$NF * 1000 } \
	  { print } \
	  END { print count + 0 > "/dev/stderr" }' \
	  $(ECO_DIR)/final.spef > build/eco/check_fault/final.spef 2> build/eco/check_fault/scaled.txt
	test "$$(cat build/eco/check_fault/scaled.txt)" -eq 1
	cd $(ECO_RUN) && $(ECO_ENV) TIMING_CORNERS=SS ECO_CHECK_SPEF=$(CURDIR)/build/eco/check_fault/final.spef \
	  ECO_CHECK_REPORT=$(CURDIR)/build/eco/check_fault/eco_check_SS.txt $(ECO_OPENROAD) $(CURDIR)/eco/eco_check.tcl \
	  > $(CURDIR)/build/eco/check_fault/check.log 2>&1; \
	  status=$$?; grep -E '^(endpoint|net $(ECO_FAULT_NET) |failures)' $(CURDIR)/build/eco/check_fault/eco_check_SS.txt; \
	  test $$status -ne 0 && grep -q 'FLW-0212' $(CURDIR)/build/eco/check_fault/check.log
	@echo "eco-check-fault: the planted fault was caught"

# Stream the layout with the cells' and the partitions' own GDS
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb
	$(call eco_step,6_gds,flow/gds.sh tbuf $(ECO_DIR) "$(GDS_CELLS) build/tbuf_bank/final.gds build/tbuf_resolve/final.gds")

# The project's own checks on the ECO's database, each run to its end
.PHONY: eco-checks eco-signoff
eco-checks: $(ECO_DIR)/final.gds
	status=0; \
	$(MAKE) eco-sim || status=1; \
	$(MAKE) check-final LEVEL=tbuf FINAL_ODB=$(ECO_DIR)/final.odb || status=1; \
	$(MAKE) scan-sim LEVEL=tbuf SCAN_NETLIST_tbuf=$(ECO_DIR)/final.v \
	  SCAN_SIM="python3 scripts/scan_shift_sim.py --jobs 4 --work build/scan_sim/tbuf_eco" || status=1; \
	$(MAKE) flat-timing FLAT_TOP_V=$(ECO_DIR)/final.v FLAT_TOP_SPEF=$(ECO_DIR)/final.spef FLAT_DIR=build/flat_timing_eco || status=1; \
	$(MAKE) ir-partitions IR_ODB=$(ECO_DIR)/final.odb IR_SIGNOFF=build/signoff/tbuf_eco/ir IR_DIR=build/ir_partitions_eco || status=1; \
	$(MAKE) xsim-gates XSIM_TOP_V=$(ECO_DIR)/final.v XSIM_GATES_BUILD=build/xsim_gates_eco || status=1; \
	$(MAKE) eco-check-fault || status=1; \
	exit $$status

# Sign-off of the ECO
eco-signoff: $(ECO_DIR)/final.gds
	signoff run signoff/tbuf_eco.toml -j $(THREADS) --record > build/signoff_tbuf_eco.log 2>&1; \
	  status=$$?; tail -n 1 build/signoff_tbuf_eco.log; exit $$status
