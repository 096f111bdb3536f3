# Four-state reset simulation

XSIM_BUILD := build/xsim
XSIM_FAULT_BUILD := build/xsim_fault
XSIM_BENCH := tb/xprop_tb.sv
XSIM_DESIGN := $(sort $(wildcard rtl/*.sv)) sim/fakeregfile_128x64.sv $(sort $(wildcard sim/cells/*.sv))
XSIM_FLAGS := -g2012 -s xprop_tb
XSIM_TIMEOUT := 120

.PHONY: xsim xsim-fault

# compile and run on the RTL, which must end in XSIM PASS
# vvp -N turns the bench's $stop on a failure into exit code 1.
xsim:
	rm -rf $(XSIM_BUILD) && mkdir -p $(XSIM_BUILD)
	iverilog $(XSIM_FLAGS) -o $(XSIM_BUILD)/xprop_tb.vvp $(XSIM_BENCH) $(XSIM_DESIGN)
	timeout $(XSIM_TIMEOUT) vvp -n -N $(XSIM_BUILD)/xprop_tb.vvp 2>&1 | tee $(XSIM_BUILD)/xsim.log; \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(XSIM_BUILD)/xsim.log)" != "XSIM PASS" ]; then \
	    echo "xsim: failed, exit $$status, log in $(XSIM_BUILD)/xsim.log"; exit 1; \
	  fi

# the bench must fail on a copy of the RTL whose px_valid register has no reset
xsim-fault:
	rm -rf $(XSIM_FAULT_BUILD) && mkdir -p $(XSIM_FAULT_BUILD)
	cp -r rtl sim $(XSIM_FAULT_BUILD)/
	patch -d $(XSIM_FAULT_BUILD) -p1 < tests/faults/xsim_unreset_register.patch
	cd $(XSIM_FAULT_BUILD) && iverilog $(XSIM_FLAGS) -o xprop_tb.vvp $(CURDIR)/$(XSIM_BENCH) $(XSIM_DESIGN)
	cd $(XSIM_FAULT_BUILD) && timeout $(XSIM_TIMEOUT) vvp -n -N xprop_tb.vvp > xsim.log 2>&1; \
	  status=$$?; tail -n 3 xsim.log; \
	  test $$status -eq 1 && tail -n 1 xsim.log | grep -q "^XSIM FAIL: unknown output .* px_valid"
	@echo "xsim-fault: the planted fault was caught"

# Routed netlists under test, the top's own first
XSIM_TOP_V ?= build/tbuf/final.v
XSIM_BANK_V ?= build/tbuf_bank/final.v
XSIM_RESOLVE_V ?= build/tbuf_resolve/final.v
XSIM_GATES_BUILD ?= build/xsim_gates
XSIM_GATES_FAULT_BUILD ?= build/xsim_gates_fault
XSIM_GATES_TIMEOUT := 600
XSIM_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The planted fault ties high the B input of the gate that drives the D input of the egress
# out_valid_q register. On release 1.0 that gate is an OA21 whose B input is the inverted core
# reset, so the register is never cleared.
XSIM_FAULT_FLOP ?= u_egress.out_valid_q_reg
XSIM_FAULT_PIN ?= B

.PHONY: xsim-gates xsim-gates-fault

# Compile the bench on a top netlist and the partitions, arguments build folder and top netlist
# The kit ships Verilog models for its RVT cells only. Its L and SL cells have the same functions,
# so their models are the RVT ones renamed. Physical-only cells take the kit's empty modules.
# The SRAMs keep the project's model, because the kit's model of that name has other ports.
define xsim_gates_compile
	rm -rf $(1) && mkdir -p $(1)
	cat $(XSIM_KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(XSIM_KIT_MODELS)/empty.v > $(1)/cells_R.v
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(1)/cells_R.v > $(1)/cells_$$vt.v; done
	@echo "$@: compiling $(2) $(XSIM_BANK_V) $(XSIM_RESOLVE_V)"
	@start=$$(date +%s); \
	nice -n 10 iverilog $(XSIM_FLAGS) -o $(1)/xprop_tb.vvp $(XSIM_BENCH) $(2) $(XSIM_BANK_V) $(XSIM_RESOLVE_V) \
	  sim/fakeregfile_128x64.sv $(1)/cells_R.v $(1)/cells_L.v $(1)/cells_SL.v > $(1)/compile.log 2>&1 \
	  || { tail -n 20 $(1)/compile.log; echo "$@: compile failed, log in $(1)/compile.log"; exit 1; }; \
	echo "$@: compiled in $$(($$(date +%s) - start)) s"
endef

# run the bench on the routed netlists with the kit's cell models, which must end in XSIM PASS
xsim-gates: $(XSIM_TOP_V) $(XSIM_BANK_V) $(XSIM_RESOLVE_V)
	$(call xsim_gates_compile,$(XSIM_GATES_BUILD),$(XSIM_TOP_V))
	@start=$$(date +%s); \
	timeout $(XSIM_GATES_TIMEOUT) nice -n 10 vvp -n -N $(XSIM_GATES_BUILD)/xprop_tb.vvp 2>&1 | tee $(XSIM_GATES_BUILD)/xsim.log; \
	  status=$${PIPESTATUS[0]}; \
	  echo "xsim-gates: ran in $$(($$(date +%s) - start)) s"; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(XSIM_GATES_BUILD)/xsim.log)" != "XSIM PASS" ]; then \
	    echo "xsim-gates: failed, exit $$status, log in $(XSIM_GATES_BUILD)/xsim.log"; exit 1; \
	  fi

# the bench must fail on a copy of the top netlist whose out_valid_q register is never cleared
xsim-gates-fault: $(XSIM_TOP_V) $(XSIM_BANK_V) $(XSIM_RESOLVE_V)
	rm -rf $(XSIM_GATES_FAULT_BUILD) && mkdir -p $(XSIM_GATES_FAULT_BUILD)/netlist
	awk -v flop='$(XSIM_FAULT_FLOP)' -v pin='$(XSIM_FAULT_PIN)' ' \
	  FNR == NR { name = $$2; sub(/^\\/, "", name); if (name == flop) inside = 1; \
	    if (inside && match($$0, /\.D\([^)]*\)/)) net = substr($$0, RSTART + 3, RLENGTH - 4); \
	    if (inside && /;[ \t]*$$/) inside = 0; next } \
	  { statement = statement $$0 "\n" } \
	  /;[ \t]*$$/ { if (net != "" && index(statement, ".Y(" net ")")) { split(statement, words, " "); gate = words[2]; \
	      count += sub("\\." pin "\\([^)]*\\)", "." pin "(1'"'"'b1)", statement) } \
	    printf "%s", statement; statement = "" } \
	  END { printf "%s", statement; print count + 0, gate > "/dev/stderr" }' \
	  $(XSIM_TOP_V) $(XSIM_TOP_V) > $(XSIM_GATES_FAULT_BUILD)/netlist/tbuf.v 2> $(XSIM_GATES_FAULT_BUILD)/planted.txt
	test "$$(cut -d ' ' -f 1 $(XSIM_GATES_FAULT_BUILD)/planted.txt)" -eq 1
	@echo "xsim-gates-fault: $(XSIM_FAULT_PIN) of $$(cut -d ' ' -f 2 $(XSIM_GATES_FAULT_BUILD)/planted.txt) tied high, in front of $(XSIM_FAULT_FLOP)"
	$(call xsim_gates_compile,$(XSIM_GATES_FAULT_BUILD)/run,$(XSIM_GATES_FAULT_BUILD)/netlist/tbuf.v)
	timeout $(XSIM_GATES_TIMEOUT) nice -n 10 vvp -n -N $(XSIM_GATES_FAULT_BUILD)/run/xprop_tb.vvp \
	  > $(XSIM_GATES_FAULT_BUILD)/run/xsim.log 2>&1; \
	  status=$$?; tail -n 3 $(XSIM_GATES_FAULT_BUILD)/run/xsim.log; \
	  test $$status -eq 1 && tail -n 1 $(XSIM_GATES_FAULT_BUILD)/run/xsim.log | grep -q "^XSIM FAIL: unknown output .* px_valid"
	@echo "xsim-gates-fault: the planted fault was caught"
