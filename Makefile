# Tomtit-TBUF build

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := tbuf_bank tbuf_resolve tbuf
THREADS ?= 8
export THREADS

include tb/tb.mk
include tb/xsim.mk
include model/model.mk
include flow/flow.mk
include scripts/scan.mk scripts/checks.mk scripts/flat.mk scripts/untimed.mk
include scripts/handoff.mk scripts/picture.mk
include scripts/ir.mk scripts/reset.mk

.PHONY: help ci signoff partition-tbuf_bank partition-tbuf_resolve signoff-build signoff-run signoff-checks signoff-function signoff-early check-floorplan \
	check-floorplan-fault flow-fault

help:
	@echo "make sim             run every bench run on RTL"
	@echo "make model           run the Murphi models"
	@echo "make place LEVEL=L   synthesis to placement of one level"
	@echo "make ci              the checks that CI runs"
	@echo "make signoff         every level to GDS, sign-off and the project's own checks (hours)"
	@echo "make handoff         hand-off views of every finished level; make tap-spread: the top's tap spread"
	@echo "make picture         layout pictures of the top in runs/ (PICTURE_DIR=build/tbuf)"
	@echo "make ir-partitions   the top's static drop at the partitions' pins; make ir-partitions-fault: its planted faults"
	@echo "make reset-paths     where the reset pins' assertion reaches in the synthesized top; make reset-paths-fault: its planted fault"

# sign-off of function at every level
signoff-function:
	for level in tbuf_bank tbuf_resolve; do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(THREADS) || exit 1; \
	done
	signoff run signoff/tbuf.toml --only lock,design,bench,mutants,coverage -j $(THREADS)

# constraints and taps on the placed or synthesized database
signoff-early: build/tbuf_bank/4_place.odb build/tbuf_resolve/4_place.odb build/tbuf/1_synth.v
	signoff run signoff/tbuf_bank.toml --early build/tbuf_bank/4_place.odb -j $(THREADS)
	signoff run signoff/tbuf_resolve.toml --early build/tbuf_resolve/4_place.odb -j $(THREADS)
	signoff run signoff/tbuf.toml --early build/tbuf/1_synth.v -j $(THREADS)

check-floorplan: build/tbuf_bank/4_place.odb build/tbuf_resolve/4_place.odb
	python3 scripts/check_floorplan.py --level tbuf_bank --odb build/tbuf_bank/4_place.odb
	python3 scripts/check_floorplan.py --level tbuf_resolve --odb build/tbuf_resolve/4_place.odb

ci: signoff-function
	$(MAKE) xsim
	$(MAKE) xsim-fault
	$(MAKE) sim-reads-fault
	$(MAKE) sim-px-fault
	$(MAKE) place LEVEL=tbuf_bank
	$(MAKE) place LEVEL=tbuf_resolve
	$(MAKE) synth LEVEL=tbuf
	$(MAKE) reset-paths
	$(MAKE) reset-paths-fault
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault
	$(MAKE) check-untimed
	$(MAKE) check-untimed-fault
	$(MAKE) flow-fault

# the floorplan check must fail on a planted fault
check-floorplan-fault: build/tbuf_bank/4_place.odb
	rm -rf build/floorplan_fault && mkdir -p build/floorplan_fault
	cp -r flow scripts signoff build/floorplan_fault/
	patch -d build/floorplan_fault -p1 < tests/faults/floorplan_signal_layer.patch
	cd build/floorplan_fault && python3 scripts/check_floorplan.py --level tbuf_bank --odb $(CURDIR)/build/tbuf_bank/4_place.odb > check.log; \
	  status=$$?; cat check.log; test $$status -eq 1 && grep -q "signal_layers is M2-M6, above M5" check.log
	@echo "check-floorplan-fault: the planted fault was caught"

# the placement stage must stop on a constraint that matches nothing
flow-fault: build/tbuf_bank/3_pdn.odb
	rm -rf build/flow_fault && mkdir -p build/flow_fault/build/tbuf_bank
	cp -r flow build/flow_fault/
	cp build/tbuf_bank/3_pdn.odb build/flow_fault/build/tbuf_bank/
	patch -d build/flow_fault -p1 < tests/faults/sdc_unmatched_name.patch
	cd build/flow_fault && LEVEL=tbuf_bank THREADS=$(THREADS) SDC_FILE=flow/sdc/tbuf_bank.func.sdc TMPDIR=/tmp \
	  openroad -exit -no_init -threads $(THREADS) flow/place.tcl > place.log 2>&1; \
	  status=$$?; tail -n 3 place.log; test $$status -ne 0 && grep -q "FLW-0001" place.log
	@echo "flow-fault: the planted fault stopped the placement stage"

# Every level from its RTL to GDS, the two partitions side by side with their views for the top
signoff-build:
	$(MAKE) -j 2 partition-tbuf_bank partition-tbuf_resolve
	$(MAKE) gds LEVEL=tbuf

partition-tbuf_bank partition-tbuf_resolve: partition-%:
	$(MAKE) gds LEVEL=$*
	$(MAKE) abstract LEVEL=$*

# Sign-off of every level, each run to its end even when an earlier one fails
signoff-run: signoff-build
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) --record > build/signoff_$$level.log 2>&1 || status=1; \
	  tail -n 1 build/signoff_$$level.log; \
	done; \
	exit $$status

# The project's own checks on the finished levels
signoff-checks: signoff-build
	status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) check-final LEVEL=$$level || status=1; \
	  $(MAKE) scan-sim LEVEL=$$level || status=1; \
	done; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) flat-timing-shift-fault || status=1; \
	$(MAKE) ir-partitions || status=1; \
	$(MAKE) xsim || status=1; \
	$(MAKE) xsim-gates || status=1; \
	$(MAKE) reset-paths RESET_NETLIST=build/tbuf/final.v RESET_LOG=build/reset_paths_final.log || status=1; \
	$(MAKE) check-final-eco-hold-fault || status=1; \
	$(MAKE) check-untimed UNTIMED_STAGE=final UNTIMED_DIR=build/untimed_final || status=1; \
	exit $$status

# Every level to GDS, then sign-off and the checks, each run to its end
signoff:
	status=0; \
	$(MAKE) signoff-build || exit 1; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status
