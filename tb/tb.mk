# Testbench vectors and runs

TB_SLOTS ?= 5
TB_JOBS ?= 4
TB_BUILD := build/sim
TB_BINARY := $(TB_BUILD)/obj/Vtbuf_tb
TB_SOURCES := tb/tbuf_tb.sv
TB_READS_BINARY := $(TB_BUILD)/obj_reads/Vtbuf_reads_tb
TB_READS_SOURCES := tb/tbuf_reads_tb.sv tb/tbuf_tb.sv
TB_READS_RUN := +test=workload
TB_DESIGN := $(sort $(wildcard rtl/*.sv)) sim/fakeregfile_128x64.sv $(sort $(wildcard sim/cells/*.sv))
TB_PERIOD_NS := 1.111
TB_FAULT_BUILD := $(TB_BUILD)/reads_fault
TB_FLAGS := --binary --timing -j $(TB_JOBS) --timescale 1ns/1ps -Wno-fatal

.PHONY: cases sim sim-reads sim-reads-fault sim-px-fault tb-force

# regenerate the vectors from the reference model
cases:
	python3 model/tbuf_ref.py --selftest
	python3 model/gen_cases.py --out tests/cases --slots $(TB_SLOTS)

# record the file list, so that a changed list rebuilds the bench
$(TB_BUILD)/sources.txt: tb-force
	@mkdir -p $(TB_BUILD)
	@echo $(TB_SOURCES) $(TB_READS_SOURCES) $(TB_DESIGN) | cmp -s - $@ || echo $(TB_SOURCES) $(TB_READS_SOURCES) $(TB_DESIGN) > $@

# build the bench once
$(TB_BINARY): $(TB_SOURCES) $(TB_DESIGN) $(TB_BUILD)/sources.txt
	verilator $(TB_FLAGS) --top-module tbuf_tb \
	  -Mdir $(TB_BUILD)/obj $(TB_SOURCES) $(TB_DESIGN) > $(TB_BUILD)/build.log 2>&1 \
	  || { rm -f $@; tail -40 $(TB_BUILD)/build.log; exit 1; }

# build the read-count bench, which wraps the bench and looks inside the design
$(TB_READS_BINARY): $(TB_READS_SOURCES) $(TB_DESIGN) $(TB_BUILD)/sources.txt
	verilator $(TB_FLAGS) --top-module tbuf_reads_tb \
	  -Mdir $(TB_BUILD)/obj_reads $(TB_READS_SOURCES) $(TB_DESIGN) > $(TB_BUILD)/build_reads.log 2>&1 \
	  || { rm -f $@; tail -40 $(TB_BUILD)/build_reads.log; exit 1; }

# run every entry of the run list, as sign-off does, then the read count
sim: $(TB_BINARY) $(TB_READS_BINARY)
	@{ python3 model/gen_cases.py --list | sed 's/^/tbuf_tb /'; echo "tbuf_reads_tb $(TB_READS_RUN)"; } > $(TB_BUILD)/runs.txt
	@total=$$(wc -l < $(TB_BUILD)/runs.txt); [ $$total -gt 1 ] || { echo "sim: empty run list"; exit 1; }; index=0; failed=0; start=$$(date +%s.%N); \
	while read -r bench args; do \
	  index=$$((index + 1)); \
	  name=$$(echo "$$args" | sed 's/^+test=//; s/ .*//'); \
	  binary=$(TB_BINARY); \
	  if [ "$$bench" = tbuf_reads_tb ]; then binary=$(TB_READS_BINARY); name=reads_$$name; fi; \
	  log=$(TB_BUILD)/$$name.log; \
	  begin=$$(date +%s.%N); \
	  timeout 120 $$binary $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    printf 'sim: %2d/%d %-60s PASS %6.2f s\n' $$index $$total "$$bench $$args" $$seconds; \
	  else \
	    failed=$$((failed + 1)); \
	    printf 'sim: %2d/%d %-60s FAIL %6.2f s (exit %d)\n' $$index $$total "$$bench $$args" $$seconds $$status; \
	    grep -m 5 -E 'BENCH FAIL|%Error|Assertion failed' $$log | sed 's/^/    /'; \
	  fi; \
	done < $(TB_BUILD)/runs.txt; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	printf 'sim: %d of %d runs failed, %.1f s in all\n' $$failed $$total $$seconds; \
	[ $$failed -eq 0 ]

# count the slot SRAM reads of the workload on the RTL
sim-reads: $(TB_READS_BINARY)
	timeout 120 $(TB_READS_BINARY) $(TB_READS_RUN) +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/reads_run.log 2>&1; \
	  status=$$?; tail -n 2 $(TB_BUILD)/reads_run.log | grep -v '^- '; \
	  test $$status -eq 0 && [ "$$(grep -v '^- ' $(TB_BUILD)/reads_run.log | tail -1)" = "BENCH PASS" ] \
	  && ! grep -q 'BENCH FAIL' $(TB_BUILD)/reads_run.log

# the read count must fail on a copy of the RTL whose slot SRAMs read in every cycle
# The copy is built in its own folder, and the run starts from the root to find tests/cases.
sim-reads-fault: sim-reads
	rm -rf $(TB_FAULT_BUILD) && mkdir -p $(TB_FAULT_BUILD)
	cp -r rtl sim $(TB_FAULT_BUILD)/
	patch -d $(TB_FAULT_BUILD) -p1 < tests/faults/sim_read_enable.patch
	cd $(TB_FAULT_BUILD) && verilator $(TB_FLAGS) --top-module tbuf_reads_tb -Mdir obj \
	  $(addprefix $(CURDIR)/,$(TB_READS_SOURCES)) $(TB_DESIGN) > build.log 2>&1
	timeout 120 $(TB_FAULT_BUILD)/obj/Vtbuf_reads_tb $(TB_READS_RUN) +period_ns=$(TB_PERIOD_NS) > $(TB_FAULT_BUILD)/run.log 2>&1; \
	  status=$$?; grep -m 3 'BENCH FAIL' $(TB_FAULT_BUILD)/run.log; \
	  test $$status -eq 0 && grep -q "^BENCH FAIL: lane 0 slot 0 SRAM read in" $(TB_FAULT_BUILD)/run.log \
	  && [ "$$(grep -v '^- ' $(TB_FAULT_BUILD)/run.log | tail -1)" != "BENCH PASS" ]
	@echo "sim-reads-fault: the planted fault was caught"

# the registers run must fail on each planted fault of PX_PENDING (STATUS bit 4)
TB_PX_RUN := +test=registers +seed=4
sim-px-fault:
	@for fault in tests/faults/px_pending_*.patch; do \
	  name=$$(basename $$fault .patch); dir=$(TB_BUILD)/$$name; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r rtl sim $$dir/ && patch -d $$dir -p1 --quiet < $$fault || exit 1; \
	  echo "sim-px-fault: $$name: building"; \
	  (cd $$dir && verilator $(TB_FLAGS) --top-module tbuf_tb -Mdir obj $(CURDIR)/$(TB_SOURCES) $(TB_DESIGN) \
	    > build.log 2>&1) || { tail -n 20 $$dir/build.log; echo "sim-px-fault: $$name: build failed"; exit 1; }; \
	  timeout 120 $$dir/obj/Vtbuf_tb $(TB_PX_RUN) +period_ns=$(TB_PERIOD_NS) > $$dir/run.log 2>&1; \
	  grep -m 2 'BENCH FAIL' $$dir/run.log; \
	  if [ "$$(grep -v '^- ' $$dir/run.log | tail -1)" = "BENCH PASS" ] || ! grep -q 'BENCH FAIL' $$dir/run.log; then \
	    echo "sim-px-fault: $$name was not caught"; exit 1; fi; \
	  echo "sim-px-fault: $$name was caught"; \
	done

