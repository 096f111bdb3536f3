# Physical design flow, one stage per database

LEVEL ?= tbuf_bank
THREADS ?= 8

# Each level runs at a thread count of its own, since a stage repeats exactly only at one count.
# The two partitions are built side by side on fifteen cores, and the top alone after them.
LEVEL_THREADS_tbuf_bank := 10
LEVEL_THREADS_tbuf_resolve := 5
LEVEL_THREADS_tbuf := 14
FLOW_THREADS := $(or $(LEVEL_THREADS_$(LEVEL)),$(THREADS))
FLOW_DIR := build/$(LEVEL)
LOG_DIR := $(FLOW_DIR)/logs
SDC_FILE ?= flow/sdc/$(LEVEL).func.sdc
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLOW_ENV := LEVEL=$(LEVEL) THREADS=$(FLOW_THREADS) SDC_FILE=$(SDC_FILE) TMPDIR=/tmp QT_QPA_PLATFORM=offscreen
OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
FLOW_COMMON := flow/common.tcl flow/$(LEVEL)/config.tcl
FLOW_LATE := flow/clock.tcl flow/$(LEVEL)/cts_route.tcl

.PHONY: synth floorplan pdn place cts route gds abstract clean-flow

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
abstract: $(FLOW_DIR)/$(LEVEL).lef $(FLOW_DIR)/$(LEVEL)_FF.lib $(FLOW_DIR)/$(LEVEL)_TT.lib $(FLOW_DIR)/insertion.txt

# Run a stage, keep its log and stop on a failure
define run_stage
	@mkdir -p $(LOG_DIR)
	@echo "flow: $(LEVEL) $(1)"
	@set -o pipefail; start=$$(date +%s); \
	$(FLOW_ENV) $(2) 2>&1 | tee $(LOG_DIR)/$(1).log > /dev/null || \
	  { rm -f $@; tail -n 30 $(LOG_DIR)/$(1).log; echo "flow: $(LEVEL) $(1) failed, see $(LOG_DIR)/$(1).log"; exit 1; }; \
	echo "flow: $(LEVEL) $(1) done in $$(( $$(date +%s) - start )) s"
endef

$(FLOW_DIR)/1_synth.v: $(wildcard rtl/*.sv) flow/synth.tcl $(FLOW_COMMON)
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl \
		flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/pins.cfg $(FLOW_COMMON)
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(wildcard flow/$(LEVEL)/pdn.tcl) $(FLOW_COMMON)
	$(call run_stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(SDC_FILE) $(FLOW_COMMON)
	$(call run_stage,4_place,$(OPENROAD) flow/place.tcl)

# The top builds its H-tree with the slow corner alone and repairs in a session of its own
ifeq ($(LEVEL),tbuf)
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb flow/cts.tcl flow/cts_repair.tcl flow/cts_top_repair.tcl \
		flow/cts_shift.tcl flow/$(LEVEL)/htree.tcl flow/$(LEVEL)/grt_setup.tcl $(FLOW_LATE) $(SDC_FILE) \
		flow/sdc/$(LEVEL).shift.sdc $(FLOW_COMMON)
	$(call run_stage,5_cts,TIMING_CORNERS=SS $(OPENROAD) flow/cts.tcl)
	$(call run_stage,5_cts_setup,TIMING_CORNERS=SS REPAIR_STEPS=setup $(OPENROAD) flow/cts_top_repair.tcl)
	$(call run_stage,5_cts_hold,TIMING_CORNERS=FF REPAIR_STEPS=hold $(OPENROAD) flow/cts_top_repair.tcl)
	$(call run_stage,5_cts_shift,TIMING_CORNERS=FF $(OPENROAD) flow/cts_shift.tcl)
	$(call run_stage,5_cts_grt_setup,TIMING_CORNERS=SS $(OPENROAD) flow/$(LEVEL)/grt_setup.tcl)
else
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb flow/cts.tcl flow/cts_repair.tcl flow/cts_shift.tcl $(FLOW_LATE) \
		$(SDC_FILE) flow/sdc/$(LEVEL).shift.sdc $(FLOW_COMMON)
	$(call run_stage,5_cts,$(OPENROAD) flow/cts.tcl)
	$(call run_stage,5_cts_shift,$(OPENROAD) flow/cts_shift.tcl)
endif

# The top repairs only hold after the tree, at the fast corner alone, for the same reason
REPAIR_CORNERS := $(if $(filter tbuf,$(LEVEL)),TIMING_CORNERS=FF)

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/5_cts.odb flow/route.tcl $(FLOW_LATE) $(SDC_FILE) $(FLOW_COMMON)
	$(call run_stage,6_route,$(REPAIR_CORNERS) $(OPENROAD) flow/route.tcl)

# The top balances its H-tree taps on the routed parasitics by threshold voltage, with the slow and
# the fast corner loaded together, since the taps came in a different order at each (run r11).
# Its ECO then repairs hold at the fast corner, hold and slew at the slow one, and hold at the fast
# corner again, a session each.
# The slow session puts repeaters on the nets that are over the slew limit once extracted, and then
# repairs slew on the placement estimate with 10% margin: with 30% (run r12) that repair added 343 buffers
# on 188 nets to the full logic strip, and detailed routing left 1,645 violations (790 with 10%).
ifeq ($(LEVEL),tbuf)
$(FLOW_DIR)/7_taps.odb: $(FLOW_DIR)/6_route.odb flow/$(LEVEL)/tap_balance.tcl $(FLOW_LATE) $(SDC_FILE) $(FLOW_COMMON)
	$(call run_stage,7_taps,TIMING_CORNERS="SS FF" $(OPENROAD) flow/$(LEVEL)/tap_balance.tcl)

$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/7_taps.odb flow/eco.tcl flow/eco_route.tcl flow/eco.sh $(FLOW_LATE) $(SDC_FILE) $(FLOW_COMMON)
	$(call run_stage,7_eco,TIMING_CORNERS=FF ECO_INPUT=7_taps ECO_OUTPUT=7_eco flow/eco.sh)

# The slow session also splits the clock leaves whose registers see a slow edge once extracted, so that
# the fast session after it repairs the hold that the leaves' new arrival changes: split in the last
# session alone, the AXI registers came 37 ps earlier at SS and 24 ps at FF, and sign-off then found
# the AXI-to-core paths of the scan modes 25 ps short of hold at FF (run r14 trial on r13c's database).
$(FLOW_DIR)/7_eco_slow.odb: $(FLOW_DIR)/7_eco.odb
	$(call run_stage,7_eco_slow,TIMING_CORNERS=SS ECO_INPUT=7_eco ECO_OUTPUT=7_eco_slow ECO_SLEW_MARGIN_PCT=10 \
		ECO_STEPS="hold hook clockleaves design" flow/eco.sh)

# A fast session repairs the hold misses that the slow session's changes leave at FF: after it,
# sign-off found 4 endpoints at -20 ps at FF (run r11), where no later session looked. With nothing to
# repair it changes no cell.
$(FLOW_DIR)/7_eco_fast.odb: $(FLOW_DIR)/7_eco_slow.odb
	$(call run_stage,7_eco_fast,TIMING_CORNERS=FF ECO_INPUT=7_eco_slow ECO_OUTPUT=7_eco_fast flow/eco.sh)

# A slow session splits any clock leaf still slow once extracted, and puts repeaters on the nets
# whose pins come within 5% of the slew limit: after the fast session, sign-off found 3 pins over the
# slew limit at SS, worst lane_depth[94]_reg/D at 356 ps, and 10 AXI registers over the 60 ps
# clock-pin slew at TT (run r13), which no later session had looked at.
# Its own routing moves nets that it did not change: in run r20 it put 36 repeaters in and rerouted
# lane_color[5] from 17.7 to 19.8 fF and cfg_clear_color[29] from 16.7 to 19.3 fF, and their INVx1
# drivers went from 287.4 ps and under 280 ps to 320.7 and 320.4 ps; the path from u_bank1/scan_out[1]
# to scan_out[3] went from +12.5 to -2.8 ps at SS, 10.9 ps of it in the bank's output arc and the
# first wire buffer behind it. So each slow session also moves the cells of the setup paths under the
# margin one Vt down (vt), and a second one repairs what the first one's routing left over the limit
# alone, a change small enough that its own routing moves little. With nothing to repair it changes
# no cell.
$(FLOW_DIR)/7_eco_slew.odb: $(FLOW_DIR)/7_eco_fast.odb
	$(call run_stage,7_eco_slew,TIMING_CORNERS=SS ECO_INPUT=7_eco_fast ECO_OUTPUT=7_eco_slew \
		ECO_STEPS="vt clockleaves repeaters" ECO_REPEATER_MARGIN_PCT=5 flow/eco.sh)

$(FLOW_DIR)/7_eco_slew2.odb: $(FLOW_DIR)/7_eco_slew.odb
	$(call run_stage,7_eco_slew2,TIMING_CORNERS=SS ECO_INPUT=7_eco_slew ECO_OUTPUT=7_eco_slew2 \
		ECO_STEPS="vt clockleaves repeaters" ECO_REPEATER_MARGIN_PCT=0 flow/eco.sh)

# A last fast session repairs hold, in func and in the scan modes, after the repeaters: a repeater takes
# a net's far loads and leaves the near ones on a lighter driver, and after the slew session sign-off
# found lane_depth[168]_reg/QN to u_egress.entry[379]_reg/SI 3.3 ps short of hold at SS and 0.2 ps at
# FF (run r14 trial). Hold repair alone mended that pin only on its estimate, so each pin under the
# margin first gets a buffer of its own (holdpins). With nothing to repair it changes no cell.
$(FLOW_DIR)/7_eco_hold.odb: $(FLOW_DIR)/7_eco_slew2.odb
	$(call run_stage,7_eco_hold,TIMING_CORNERS=FF ECO_INPUT=7_eco_slew2 ECO_OUTPUT=7_eco_hold \
		ECO_STEPS="holdpins hold hook" flow/eco.sh)

# The slow sessions' leaf splits can leave a split leaf early, after the tap-balance stage has bounded
# the early leaves: in run r26 two such leaves of the ingress came at 457.6 ps at SS against the latest
# register's 559.1, and flat timing read 101.5 ps of clk skew. A last stage holds such leaves back by
# threshold voltage, without placing or routing, and times every mode at both corners after it.
LEAF_SKEW_CHECK = SDC_FILE=flow/sdc/$(LEVEL).$(1).sdc TIMING_CORNERS=$(2) $(OPENROAD) flow/$(LEVEL)/leaf_skew_check.tcl
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/7_eco_hold.odb flow/$(LEVEL)/leaf_skew.tcl flow/$(LEVEL)/leaf_skew_check.tcl
	$(call run_stage,7_leaf_skew,TIMING_CORNERS=SS LEAF_SKEW_INPUT=7_eco_hold $(OPENROAD) flow/$(LEVEL)/leaf_skew.tcl)
	$(call run_stage,7_leaf_skew_shift_SS,$(call LEAF_SKEW_CHECK,shift,SS))
	$(call run_stage,7_leaf_skew_capture_SS,$(call LEAF_SKEW_CHECK,capture,SS))
	$(call run_stage,7_leaf_skew_func_FF,$(call LEAF_SKEW_CHECK,func,FF))
	$(call run_stage,7_leaf_skew_shift_FF,$(call LEAF_SKEW_CHECK,shift,FF))
	$(call run_stage,7_leaf_skew_capture_FF,$(call LEAF_SKEW_CHECK,capture,FF))
else
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/6_route.odb flow/eco.tcl flow/eco_route.tcl flow/eco.sh flow/eco_vt.tcl $(FLOW_LATE) $(SDC_FILE) $(FLOW_COMMON)
	$(call run_stage,7_eco,flow/eco.sh)
endif

# Stream the routed layout with the cells' own GDS
# The technology file is made in the DEF's folder, because KLayout finds its LEFs from there.
GDS_CELLS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(if $(filter tbuf,$(LEVEL)),build/tbuf_bank/final.gds build/tbuf_resolve/final.gds)
	$(call run_stage,8_gds,flow/gds.sh $(LEVEL) $(FLOW_DIR) "$(GDS_CELLS) $(filter %.gds,$(filter-out $@,$^))")

# The top reads the views of its partitions, each remade by its own make when out of date
ifeq ($(LEVEL),tbuf)
BLOCK_VIEWS := $(foreach block,tbuf_bank tbuf_resolve,build/$(block)/$(block).lef build/$(block)/$(block)_TT.lib)
BLOCK_INSERTION := $(foreach block,tbuf_bank tbuf_resolve,build/$(block)/insertion.txt)
$(FLOW_DIR)/2_floorplan.odb: $(BLOCK_VIEWS)
$(FLOW_DIR)/5_cts.odb: $(BLOCK_INSERTION)
$(BLOCK_INSERTION): $(BLOCK_VIEWS)
$(BLOCK_VIEWS): flow-block-views
	$(MAKE) abstract LEVEL=$(word 2,$(subst /, ,$@)) SDC_FILE=flow/sdc/$(word 2,$(subst /, ,$@)).func.sdc
.PHONY: flow-block-views
endif

# Views of a routed partition, one session a corner
$(FLOW_DIR)/$(LEVEL).lef: $(FLOW_DIR)/final.odb flow/abstract.tcl $(SDC_FILE) $(FLOW_COMMON)
	$(call run_stage,5_abstract_SS,CORNER=SS $(OPENROAD) flow/abstract.tcl)

$(FLOW_DIR)/$(LEVEL)_FF.lib: $(FLOW_DIR)/$(LEVEL).lef
	$(call run_stage,5_abstract_FF,CORNER=FF $(OPENROAD) flow/abstract.tcl)

# The typical view serves sign-off's typical corner only
$(FLOW_DIR)/$(LEVEL)_TT.lib: $(FLOW_DIR)/$(LEVEL)_FF.lib
	$(call run_stage,5_abstract_TT,CORNER=TT $(OPENROAD) flow/abstract.tcl)

# Clock insertion of a routed partition, which the top's H-tree balances its taps with
$(FLOW_DIR)/insertion.txt: $(FLOW_DIR)/final.odb scripts/partition_insertion.tcl $(SDC_FILE) $(FLOW_COMMON)
	$(call run_stage,5_insertion,$(OPENROAD) scripts/partition_insertion.tcl)

clean-flow:
	rm -rf $(FLOW_DIR)
