# Untimed register pins

# The partitions are read placed and the top synthesized, as CI builds them. UNTIMED_STAGE=final reads
# every level's final database with its clock tree built.
UNTIMED_STAGE ?= early
ifeq ($(UNTIMED_STAGE),final)
UNTIMED_DESIGN_tbuf_bank ?= build/tbuf_bank/final.odb
UNTIMED_DESIGN_tbuf_resolve ?= build/tbuf_resolve/final.odb
UNTIMED_DESIGN_tbuf ?= build/tbuf/final.odb
UNTIMED_TREE := 1
else
UNTIMED_DESIGN_tbuf_bank ?= build/tbuf_bank/4_place.odb
UNTIMED_DESIGN_tbuf_resolve ?= build/tbuf_resolve/4_place.odb
UNTIMED_DESIGN_tbuf ?= build/tbuf/1_synth.v
UNTIMED_TREE := 0
endif
UNTIMED_DIR ?= build/untimed
UNTIMED_MODES_tbuf_bank := func shift
UNTIMED_MODES_tbuf_resolve := func shift
UNTIMED_MODES_tbuf := func shift capture
UNTIMED_RUNS := $(foreach level,$(LEVELS),$(foreach mode,$(UNTIMED_MODES_$(level)),$(level):$(mode):$(UNTIMED_DESIGN_$(level))))
UNTIMED_SESSION = UNTIMED_TREE=$(UNTIMED_TREE) TMPDIR=/tmp openroad -exit -no_init -no_splash -threads 1 scripts/untimed.tcl

# The planted fault must leave at least this many of resolve's shift pins untimed
UNTIMED_FAULT_MIN ?= 1000

.PHONY: check-untimed check-untimed-fault

# every level and mode, each session to the end, with a pass line required of each
# The databases are no prerequisites, so that a newer flow script does not start the flow.
check-untimed:
	@mkdir -p $(UNTIMED_DIR)
	@failed=0; for run in $(UNTIMED_RUNS); do \
	  IFS=: read -r level mode design <<< "$$run"; log=$(UNTIMED_DIR)/$$level.$$mode.log; \
	  start=$$(date +%s); \
	  LEVEL=$$level UNTIMED_MODE=$$mode UNTIMED_DESIGN=$$design $(UNTIMED_SESSION) > $$log 2>&1; status=$$?; \
	  grep "^untimed:" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^untimed: $$level $$mode: PASS" $$log; then \
	    tail -n 3 $$log | grep -v "^untimed:"; failed=$$((failed + 1)); \
	  fi; \
	  echo "untimed: $$level $$mode: $$(( $$(date +%s) - start )) s, see $$log"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-untimed: FAIL in $$failed of $(words $(UNTIMED_RUNS)) sessions"; exit 1; fi
	@echo "check-untimed: every register data pin is timed in every mode of every level"

# the check must fail on a resolve shift SDC that holds scan_en on the port again
check-untimed-fault:
	rm -rf build/untimed_fault && mkdir -p build/untimed_fault
	cp -r flow scripts build/untimed_fault/
	patch -d build/untimed_fault -p1 < tests/faults/shift_case_on_port.patch
	cd build/untimed_fault && LEVEL=tbuf_resolve UNTIMED_MODE=shift \
	  UNTIMED_DESIGN=$(abspath $(UNTIMED_DESIGN_tbuf_resolve)) $(UNTIMED_SESSION) > check.log 2>&1; \
	  status=$$?; grep "^untimed:" check.log; test $$status -eq 1 || exit 1; \
	  count=$$(sed -n 's/^untimed: tbuf_resolve shift: FAIL: \([0-9]*\) of .* data pins untimed$$/\1/p' check.log); \
	  test -n "$$count" && test $$count -ge $(UNTIMED_FAULT_MIN)
	@echo "check-untimed-fault: the planted fault was caught"
