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
