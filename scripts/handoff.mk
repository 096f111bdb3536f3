# Hand-off views

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

HANDOFF_DIR := build/handoff
HANDOFF_LEVELS := tbuf tbuf_bank tbuf_resolve
HANDOFF_CORNERS := SS FF TT
HANDOFF_MODES_tbuf := func shift capture
HANDOFF_MODES_tbuf_bank := func shift
HANDOFF_MODES_tbuf_resolve := func shift

# Folder of each level's final database
HANDOFF_TOP_DIR ?= build/tbuf
HANDOFF_SOURCE_tbuf := $(HANDOFF_TOP_DIR)
HANDOFF_SOURCE_tbuf_bank := build/tbuf_bank
HANDOFF_SOURCE_tbuf_resolve := build/tbuf_resolve

# The platform's extraction rules hold a single RC corner, taken as nominal, so each level gets one SPEF
# that the views of every corner read.
HANDOFF_RC := rcnom

HANDOFF_JOBS ?= 6
HANDOFF_SDC_DIR ?= flow/sdc
HANDOFF_OPENROAD := TMPDIR=/tmp QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads 1

.PHONY: handoff handoff-views tap-spread tap-spread-views

# The views are made by a make of their own that reads no flow rule, so that a flow script newer than a
# final database never starts the flow again. Each session runs on one thread, HANDOFF_JOBS at a time.
handoff:
	@for dir in $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SOURCE_$(level))); do \
	  for file in final.odb final.gds; do \
	    test -f $$dir/$$file || { echo "handoff: $$dir/$$file does not exist, the flow must finish first"; exit 1; }; \
	  done; \
	done
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f scripts/handoff.mk -j $(HANDOFF_JOBS) handoff-views || exit 1; \
	echo "handoff: every view in $(HANDOFF_DIR) in $$(( $$(date +%s) - start )) s"

tap-spread:
	@test -f $(HANDOFF_TOP_DIR)/final.odb || { echo "tap-spread: $(HANDOFF_TOP_DIR)/final.odb does not exist"; exit 1; }
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f scripts/handoff.mk -j 3 tap-spread-views || exit 1; \
	echo "tap-spread: three corners in $$(( $$(date +%s) - start )) s"

# Run a session into its log, report its warnings and stop on a failure
# The cell libraries' STA-1212 warnings on output timing groups come with every read and are not shown.
define handoff_session
	@mkdir -p $(@D)/logs
	@echo "handoff: $(1) $(2)"
	@set -o pipefail; start=$$(date +%s); log=$(@D)/logs/$(2).log; \
	$(3) > $$log 2>&1 || { rm -f $@; grep -v STA-1212 $$log | tail -n 20; echo "handoff: $(1) $(2) failed, see $$log"; exit 1; }; \
	warnings=$$(grep '^\[WARNING' $$log | grep -cv 'STA-1212'); \
	echo "handoff: $(1) $(2) done in $$(( $$(date +%s) - start )) s, $$warnings warnings"; \
	grep '^\[WARNING' $$log | grep -v 'STA-1212' | sort | uniq -c | head -n 5 || true
endef

# Views of one level
# A level's SPEF is the flow's own when it is not older than the final database, and is extracted
# again with the flow's rules otherwise.
define handoff_level
HANDOFF_DIR_$(1) := $(HANDOFF_DIR)/$(1)
HANDOFF_SPEF_$(1) := $$(HANDOFF_DIR_$(1))/$(1)_$(HANDOFF_RC).spef
HANDOFF_VIEWS_$(1) := $$(HANDOFF_DIR_$(1))/$(1).gds $$(HANDOFF_DIR_$(1))/$(1).lef $$(HANDOFF_DIR_$(1))/$(1).pins.txt \
	$$(HANDOFF_SPEF_$(1)) $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_DIR_$(1))/$(1)_$$(corner).lib) \
	$$(foreach mode,$(HANDOFF_MODES_$(1)),$$(HANDOFF_DIR_$(1))/$(1).$$(mode).sdc)
handoff-views: $$(HANDOFF_VIEWS_$(1))

$$(HANDOFF_DIR_$(1))/$(1).gds: $(HANDOFF_SOURCE_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_DIR_$(1))/$(1).lef $$(HANDOFF_DIR_$(1))/$(1).v $$(HANDOFF_DIR_$(1))/$(1)_pg.v &: $(HANDOFF_SOURCE_$(1))/final.odb scripts/handoff_views.tcl
	$$(call handoff_session,$(1),physical,LEVEL=$(1) THREADS=1 HANDOFF_VIEW=physical HANDOFF_DIR=$$(@D) \
	  HANDOFF_SOURCE=$(HANDOFF_SOURCE_$(1)) $(HANDOFF_OPENROAD) scripts/handoff_views.tcl)

$$(HANDOFF_DIR_$(1))/$(1).pins.txt: $(HANDOFF_SOURCE_$(1))/final.odb scripts/pin_order.py
	@mkdir -p $$(@D)
	@set -o pipefail; openroad -python -no_splash -exit scripts/pin_order.py --level $(1) --odb $$< --out $$@ 2>&1 | \
	  grep -v 'ORD-0039' || { rm -f $$@; exit 1; }

$$(HANDOFF_SPEF_$(1)): $(HANDOFF_SOURCE_$(1))/final.odb scripts/handoff_views.tcl
	@mkdir -p $$(@D)/logs
	@if [ -f $(HANDOFF_SOURCE_$(1))/final.spef ] && [ ! $(HANDOFF_SOURCE_$(1))/final.spef -ot $$< ]; then \
	  echo "handoff: $(1) SPEF is the flow's $(HANDOFF_SOURCE_$(1))/final.spef"; cp $(HANDOFF_SOURCE_$(1))/final.spef $$@; \
	else \
	  echo "handoff: $(HANDOFF_SOURCE_$(1))/final.spef is missing or older than $$<, so $(1) is extracted again"; \
	  LEVEL=$(1) THREADS=1 HANDOFF_VIEW=extract HANDOFF_DIR=$$(@D) HANDOFF_SOURCE=$(HANDOFF_SOURCE_$(1)) HANDOFF_SPEF=$$@ \
	    $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $$(@D)/logs/extract.log 2>&1 || \
	    { rm -f $$@; grep -v STA-1212 $$(@D)/logs/extract.log | tail -n 20; echo "handoff: $(1) extraction failed"; exit 1; }; \
	fi

$$(HANDOFF_DIR_$(1))/$(1).%.sdc: $(HANDOFF_SDC_DIR)/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# The timing views read the functional SDC without its input driver, which the model would count
# into every arc.
$$(HANDOFF_DIR_$(1))/logs/$(1).view.sdc: $(HANDOFF_SDC_DIR)/$(1).func.sdc
	@mkdir -p $$(@D)
	grep -v '^[[:space:]]*set_driving_cell' $$< > $$@

$$(HANDOFF_DIR_$(1))/$(1)_%.lib: $(HANDOFF_SOURCE_$(1))/final.odb $$(HANDOFF_SPEF_$(1)) $$(HANDOFF_DIR_$(1))/logs/$(1).view.sdc \
		scripts/handoff_views.tcl $$(if $$(filter tbuf,$(1)),build/tbuf_bank/tbuf_bank_%.lib build/tbuf_resolve/tbuf_resolve_%.lib)
	$$(call handoff_session,$(1),$$*,LEVEL=$(1) THREADS=1 HANDOFF_VIEW=$$* HANDOFF_DIR=$$(@D) \
	  HANDOFF_SOURCE=$(HANDOFF_SOURCE_$(1)) HANDOFF_SDC=$$(HANDOFF_DIR_$(1))/logs/$(1).view.sdc \
	  HANDOFF_SPEF=$$(HANDOFF_SPEF_$(1)) $(HANDOFF_OPENROAD) scripts/handoff_views.tcl)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Tap spread of the top at each corner, with the functional SDC as the flow reads it
# The insertion below a partition's tap is measured on the partition's own database at SS.
tap-spread-views: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tbuf/tap_spread_$(corner).txt)

$(HANDOFF_DIR)/%/partition_insertion.txt: build/%/final.odb build/%/final.spef scripts/partition_insertion.tcl
	$(call handoff_session,$*,partition_insertion,LEVEL=$* THREADS=1 SDC_FILE=$(HANDOFF_SDC_DIR)/$*.func.sdc \
	  $(HANDOFF_OPENROAD) scripts/partition_insertion.tcl)
	grep '^partition_insertion:' $(@D)/logs/partition_insertion.log > $@

$(HANDOFF_DIR)/tbuf/tap_spread_%.txt: $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_DIR)/tbuf/tbuf_$(HANDOFF_RC).spef $(HANDOFF_SDC_DIR)/tbuf.func.sdc \
		$(HANDOFF_DIR)/tbuf_bank/partition_insertion.txt $(HANDOFF_DIR)/tbuf_resolve/partition_insertion.txt \
		scripts/tap_spread.tcl scripts/tap_spread_run.tcl
	$(call handoff_session,tbuf,tap_spread_$*,LEVEL=tbuf THREADS=1 CORNER=$* SDC_FILE=$(HANDOFF_SDC_DIR)/tbuf.func.sdc \
	  TAP_SPREAD_ODB=$(HANDOFF_TOP_DIR)/final.odb TAP_SPREAD_SPEF=$(HANDOFF_DIR)/tbuf/tbuf_$(HANDOFF_RC).spef \
	  TAP_SPREAD_DIR=$(HANDOFF_DIR) TAP_SPREAD_FILE=$@ \
	  $(HANDOFF_OPENROAD) scripts/tap_spread_run.tcl)
	@cat $@
