# Flat timing of the whole chip

FLAT_DIR ?= build/flat_timing
FLAT_THREADS ?= $(THREADS)
FLAT_MODES ?= func shift capture
FLAT_TOP_V ?= build/tbuf/final.v
FLAT_BANK_V ?= build/tbuf_bank/final.v
FLAT_RESOLVE_V ?= build/tbuf_resolve/final.v
FLAT_TOP_SPEF ?= build/tbuf/final.spef
FLAT_BANK_SPEF ?= build/tbuf_bank/final.spef
FLAT_RESOLVE_SPEF ?= build/tbuf_resolve/final.spef
FLAT_INPUTS = $(FLAT_TOP_V) $(FLAT_BANK_V) $(FLAT_RESOLVE_V) $(FLAT_TOP_SPEF) $(FLAT_BANK_SPEF) $(FLAT_RESOLVE_SPEF)
FLAT_CHECK = python3 scripts/flat_timing.py --threads $(FLAT_THREADS) --top-netlist $(FLAT_TOP_V) \
  --bank-netlist $(FLAT_BANK_V) --resolve-netlist $(FLAT_RESOLVE_V) --bank-spef $(FLAT_BANK_SPEF)

# The planted fault scales up the wire capacitance of the resolve's line_valid inputs, which every
# bank's output buffer then drives.
FLAT_FAULT_DIR := $(FLAT_DIR)/fault
FLAT_FAULT_NETS ?= line_valid[0] line_valid[1] line_valid[2] line_valid[3]
FLAT_FAULT_SCALE ?= 1000

# The shift fault scales the same nets far enough to miss setup at the shift clock's 10 ns.
FLAT_SHIFT_FAULT_DIR := $(FLAT_DIR)/shift_fault
FLAT_SHIFT_FAULT_SCALE ?= 100000

# The capture fault scales up the last wire resistance before the clock mux's bypass input, so that
# in test mode clk_axi reaches the AXI registers far behind clk.
FLAT_CAPTURE_FAULT_DIR := $(FLAT_DIR)/capture_fault
FLAT_CAPTURE_FAULT_PIN ?= u_clkgen.u_axi_mux.u_mux:B1
FLAT_CAPTURE_FAULT_SCALE ?= 100000

# Scale the wire capacitance of the resolve's line_valid inputs: $(call scale_line_valid,scale,out dir)
define scale_line_valid
	awk -v nets='$(FLAT_FAULT_NETS)' -v scale=$(1) ' \
	  BEGIN { split(nets, names, " "); for (i in names) wanted[names[i]] = 1 } \
	  /^\*D_NET/ { scaled = 0 } \
	  /^\*(D_NET|CONN|CAP|RES|END)/ { section = $$1 } \
	  section == "*CONN" && $$1 == "*P" && ($$2 in wanted) { scaled = 1; count++ } \
	  section == "*CAP" && scaled && NF >= 3 { $$NF = $$NF * scale } \
	  { print } \
	  END { print count + 0 > "/dev/stderr" }' \
	  $(FLAT_RESOLVE_SPEF) > $(2)/tbuf_resolve.spef 2> $(2)/scaled_nets.txt
	test "$$(cat $(2)/scaled_nets.txt)" -eq $(words $(FLAT_FAULT_NETS))
endef

.PHONY: flat-timing flat-timing-fault flat-timing-shift-fault flat-timing-capture-fault

# time every level flat in every mode at both corners
flat-timing: $(FLAT_INPUTS)
	$(FLAT_CHECK) --top-spef $(FLAT_TOP_SPEF) --resolve-spef $(FLAT_RESOLVE_SPEF) --mode $(FLAT_MODES) \
	  --out $(FLAT_DIR)

# the flat timing must fail on a resolve whose line_valid inputs carry far too much wire
flat-timing-fault: $(FLAT_INPUTS)
	rm -rf $(FLAT_FAULT_DIR) && mkdir -p $(FLAT_FAULT_DIR)
	$(call scale_line_valid,$(FLAT_FAULT_SCALE),$(FLAT_FAULT_DIR))
	@echo "flat-timing-fault: timing func at SS with $(words $(FLAT_FAULT_NETS)) nets scaled $(FLAT_FAULT_SCALE) times"
	$(FLAT_CHECK) --top-spef $(FLAT_TOP_SPEF) --resolve-spef $(FLAT_FAULT_DIR)/tbuf_resolve.spef --mode func \
	  --corner SS --pending /dev/null --out $(FLAT_FAULT_DIR)/run > $(FLAT_FAULT_DIR)/flat_timing.log 2>&1; \
	  status=$$?; grep "^flat_timing" $(FLAT_FAULT_DIR)/flat_timing.log | tail -n 8; test $$status -eq 1 && \
	  awk '$$2 == "u_bank0/line_valid" && $$NF < 0 { found = 1 } END { exit !found }' \
	    $(FLAT_FAULT_DIR)/run/func_SS/budget.txt
	@echo "flat-timing-fault: the planted fault was caught"

# shift setup at SS must fail on a resolve whose line_valid inputs carry far too much wire
flat-timing-shift-fault: $(FLAT_INPUTS)
	rm -rf $(FLAT_SHIFT_FAULT_DIR) && mkdir -p $(FLAT_SHIFT_FAULT_DIR)
	$(call scale_line_valid,$(FLAT_SHIFT_FAULT_SCALE),$(FLAT_SHIFT_FAULT_DIR))
	@echo "flat-timing-shift-fault: timing shift at SS with $(words $(FLAT_FAULT_NETS)) nets scaled $(FLAT_SHIFT_FAULT_SCALE) times"
	$(FLAT_CHECK) --top-spef $(FLAT_TOP_SPEF) --resolve-spef $(FLAT_SHIFT_FAULT_DIR)/tbuf_resolve.spef --mode shift \
	  --corner SS --pending /dev/null --out $(FLAT_SHIFT_FAULT_DIR)/run > $(FLAT_SHIFT_FAULT_DIR)/flat_timing.log 2>&1; \
	  status=$$?; grep "^flat_timing" $(FLAT_SHIFT_FAULT_DIR)/flat_timing.log | tail -n 8; test $$status -eq 1 && \
	  grep -q "^flat_timing: shift_SS_setup: flat_timing.shift.SS.setup fails" $(FLAT_SHIFT_FAULT_DIR)/flat_timing.log && \
	  awk '$$2 == "u_bank0/line_valid" && $$NF < 0 { found = 1 } END { exit !found }' \
	    $(FLAT_SHIFT_FAULT_DIR)/run/shift_SS_setup/budget.txt
	@echo "flat-timing-shift-fault: the planted fault was caught"

# the capture hold must fail at both corners on a top whose AXI clock bypass is far too slow
# The clean top can fail capture hold already, so the fault counts as caught only where the worst
# hold path ends on a clk_axi register.
flat-timing-capture-fault: $(FLAT_INPUTS)
	rm -rf $(FLAT_CAPTURE_FAULT_DIR) && mkdir -p $(FLAT_CAPTURE_FAULT_DIR)
	awk -v pin='$(FLAT_CAPTURE_FAULT_PIN)' -v scale=$(FLAT_CAPTURE_FAULT_SCALE) ' \
	  BEGIN { split(pin, parts, ":") } \
	  /^\*[A-Z_]+/ { section = $$1 } \
	  section == "*NAME_MAP" && /^\*[0-9]+ / { name = $$2; gsub(/\\/, "", name); \
	    if (name == parts[1]) wanted = $$1 ":" parts[2] } \
	  section == "*RES" && NF == 4 && wanted != "" && ($$2 == wanted || $$3 == wanted) { $$4 = $$4 * scale; count++ } \
	  { print } \
	  END { print count + 0 > "/dev/stderr" }' \
	  $(FLAT_TOP_SPEF) > $(FLAT_CAPTURE_FAULT_DIR)/tbuf.spef 2> $(FLAT_CAPTURE_FAULT_DIR)/scaled_resistors.txt
	test "$$(cat $(FLAT_CAPTURE_FAULT_DIR)/scaled_resistors.txt)" -eq 1
	@echo "flat-timing-capture-fault: timing capture, $(FLAT_CAPTURE_FAULT_PIN) resistor times $(FLAT_CAPTURE_FAULT_SCALE)"
	$(FLAT_CHECK) --top-spef $(FLAT_CAPTURE_FAULT_DIR)/tbuf.spef --resolve-spef $(FLAT_RESOLVE_SPEF) --mode capture \
	  --pending /dev/null --out $(FLAT_CAPTURE_FAULT_DIR)/run > $(FLAT_CAPTURE_FAULT_DIR)/flat_timing.log 2>&1; \
	  status=$$?; grep "^flat_timing" $(FLAT_CAPTURE_FAULT_DIR)/flat_timing.log | tail -n 8; test $$status -eq 1
	for corner in SS FF; do \
	  grep -q "^flat_timing: capture_$$corner: flat_timing.capture.$$corner.hold fails" \
	    $(FLAT_CAPTURE_FAULT_DIR)/flat_timing.log && \
	  awk '/^Path Group:/ { found = $$3 == "clk_axi"; exit } END { exit !found }' \
	    $(FLAT_CAPTURE_FAULT_DIR)/run/capture_$$corner/worst_paths.rpt || exit 1; \
	  echo "flat-timing-capture-fault: capture $$corner hold fails on clk_axi"; \
	done
	@echo "flat-timing-capture-fault: the planted fault was caught"
