# Final layout checks

FINAL_ODB ?= build/$(LEVEL)/final.odb

.PHONY: check-final check-final-fault check-final-eco-hold-fault check-final-pins-fault

# targets of a finished level that sign-off does not measure, with its pin order as built
# The pin order is read from the checked database itself, beside it.
FINAL_PINS ?= $(dir $(FINAL_ODB))$(LEVEL).pins.txt

check-final: $(FINAL_ODB) $(FINAL_PINS)
	python3 scripts/check_final.py --level $(LEVEL) --odb $(FINAL_ODB) --pin-order $(FINAL_PINS) --threads $(THREADS)

$(FINAL_PINS): $(FINAL_ODB) scripts/pin_order.py
	@set -o pipefail; openroad -python -no_splash -exit scripts/pin_order.py --level $(LEVEL) --odb $< --out $@ 2>&1 | \
	  grep -v 'ORD-0039' || { rm -f $@; exit 1; }

# the final check must fail on a bank that was placed with too much hold repair
check-final-fault: build/tbuf_bank/3_pdn.odb
	rm -rf build/check_final_fault && mkdir -p build/check_final_fault/build/tbuf_bank
	cp -r flow scripts signoff build/check_final_fault/
	cp build/tbuf_bank/3_pdn.odb build/check_final_fault/build/tbuf_bank/
	patch -d build/check_final_fault -p1 < tests/faults/check_final_hold_share.patch
	@echo "check-final-fault: placing the bank with the planted fault"
	cd build/check_final_fault && LEVEL=tbuf_bank THREADS=$(THREADS) SDC_FILE=flow/sdc/tbuf_bank.func.sdc \
	  TMPDIR=/tmp QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) flow/place.tcl > place.log 2>&1 || \
	  { tail -n 20 place.log; echo "check-final-fault: the placement stage failed, see build/check_final_fault/place.log"; exit 1; }
	grep "RSZ-0032" build/check_final_fault/place.log || { echo "check-final-fault: the placement stage inserted no hold buffers"; exit 1; }
	cd build/check_final_fault && openroad -python -no_splash -exit scripts/pin_order.py --level tbuf_bank \
	  --odb build/tbuf_bank/4_place.odb --out build/tbuf_bank/pins.txt
	cd build/check_final_fault && python3 scripts/check_final.py --level tbuf_bank --odb build/tbuf_bank/4_place.odb \
	  --pin-order build/tbuf_bank/pins.txt --threads $(THREADS) > check.log; \
	  status=$$?; cat check.log; test $$status -eq 1 && grep -q "hold buffers take .* at or above the 10% limit" check.log
	@echo "check-final-fault: the planted fault was caught"

# the final check must count the ECO's hold-pin buffers, on a bank placed with one ahead of every register
check-final-eco-hold-fault: build/tbuf_bank/3_pdn.odb
	rm -rf build/check_final_eco_hold_fault && mkdir -p build/check_final_eco_hold_fault/build/tbuf_bank
	cp -r flow scripts signoff build/check_final_eco_hold_fault/
	cp build/tbuf_bank/3_pdn.odb build/check_final_eco_hold_fault/build/tbuf_bank/
	patch -d build/check_final_eco_hold_fault -p1 < tests/faults/check_final_eco_hold_pins.patch
	@echo "check-final-eco-hold-fault: placing the bank with the planted fault"
	cd build/check_final_eco_hold_fault && LEVEL=tbuf_bank THREADS=$(THREADS) SDC_FILE=flow/sdc/tbuf_bank.func.sdc \
	  TMPDIR=/tmp QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) flow/place.tcl > place.log 2>&1 || \
	  { tail -n 20 place.log; echo "check-final-eco-hold-fault: the placement stage failed, see build/check_final_eco_hold_fault/place.log"; exit 1; }
	cd build/check_final_eco_hold_fault && openroad -python -no_splash -exit scripts/pin_order.py --level tbuf_bank \
	  --odb build/tbuf_bank/4_place.odb --out build/tbuf_bank/pins.txt
	cd build/check_final_eco_hold_fault && python3 scripts/check_final.py --level tbuf_bank --odb build/tbuf_bank/4_place.odb \
	  --pin-order build/tbuf_bank/pins.txt --threads $(THREADS) > check.log; \
	  status=$$?; cat check.log; test $$status -eq 1 && grep -q "hold buffers take .* at or above the 10% limit" check.log && \
	  grep -q "hold buffers ([1-9][0-9]* of them on single register pins)" check.log
	@echo "check-final-eco-hold-fault: the planted fault was caught"

# the pin-order check must fail on a bank whose pin-order file has changed since it was built
# The bank's database is not a prerequisite, so that a newer flow script does not start the flow.
check-final-pins-fault:
	@test -f build/tbuf_bank/final.odb || { echo "check-final-pins-fault: build/tbuf_bank/final.odb does not exist"; exit 1; }
	rm -rf build/check_final_pins_fault && mkdir -p build/check_final_pins_fault
	cp -r flow scripts signoff build/check_final_pins_fault/
	patch -d build/check_final_pins_fault -p1 < tests/faults/pins_cfg_swapped.patch
	cd build/check_final_pins_fault && openroad -python -no_splash -exit scripts/pin_order.py --level tbuf_bank \
	  --odb $(CURDIR)/build/tbuf_bank/final.odb --out pins.txt
	cd build/check_final_pins_fault && python3 scripts/check_final.py --level tbuf_bank \
	  --odb $(CURDIR)/build/tbuf_bank/final.odb --pin-order pins.txt --threads $(THREADS) > check.log; \
	  status=$$?; cat check.log; test $$status -eq 1 && grep -q "FAIL  pin_order" check.log && \
	  grep -q "the south edge differs at 2 places, first at place 97: rst as built, clk in pins.cfg" check.log
	@echo "check-final-pins-fault: the planted fault was caught"
