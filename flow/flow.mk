# Layout stages of the bank partition and the top

THREADS ?= 4
KIT ?= build/kit/asap7
OPENROAD ?= openroad
FLOW_COMMON := $(wildcard flow/common/*.tcl)

BANK := build/tsb_bank
BANK_NETLIST ?= $(BANK)/synth/tsb_bank.v
BANK_SDC ?= constraints/tsb_bank.func.sdc
BANK_ABSTRACT := $(BANK)/abstract
BANK_VIEWS := $(BANK_ABSTRACT)/tsb_bank.lef $(foreach corner,SS TT FF,$(BANK_ABSTRACT)/tsb_bank_$(corner).lib)

TOP := build/tsb_top
TOP_NETLIST ?= $(TOP)/synth/tsb_top.v
TOP_SDC ?= constraints/tsb_top.func.sdc

.PHONY: floorplan place floorplan-bank floorplan-top place-bank place-top abstract pictures check-floorplan layout-force
floorplan: floorplan-bank floorplan-top
place: place-bank place-top
floorplan-bank: $(BANK)/floorplan.odb
floorplan-top: $(TOP)/floorplan.odb
place-bank: $(BANK)/place.odb
place-top: $(TOP)/place.odb
abstract: $(BANK_VIEWS)
pictures: runs/tsb_bank_place.png runs/tsb_top_place.png

# A stage key holds the hashes of the stage's inputs, the files given here included, and
# is rewritten only when they change, so a stage reruns on new content and never on a
# newer date alone.
define stage_key
	@mkdir -p $(@D)
	@sha256sum $(filter-out layout-force,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "layout: new inputs for $@"; fi
endef

# Run one stage script, keeping its log and showing its end on failure
define run_stage
	@echo "layout: $(1) $(2)"
	@$(3) THREADS=$(THREADS) $(PNR) flow/$(1)/$(2).tcl > $(@D)/$(2).log 2>&1 || { tail -30 $(@D)/$(2).log; exit 1; }
	@grep -h "^$(2):\|^saved" $(@D)/$(2).log || true
endef

# Bank partition
BANK_ENV = KIT=$(KIT) BUILD=$(BANK) SDC=$(BANK_SDC)

$(BANK)/floorplan.key: layout-force $(KIT_STAMP) $(BANK_SYNTH_STAMP) $(BANK_SDC) $(FLOW_COMMON) \
    flow/tsb_bank/setup.tcl flow/tsb_bank/floorplan.tcl flow/tsb_bank/eco.tcl
	$(call stage_key,$(BANK_NETLIST))

$(BANK)/floorplan.odb $(BANK)/floorplan.def &: $(BANK)/floorplan.key
	$(call run_stage,tsb_bank,floorplan,$(BANK_ENV) NETLIST=$(BANK_NETLIST))

$(BANK)/place.key: layout-force $(BANK)/floorplan.def $(BANK_SDC) $(FLOW_COMMON) \
    flow/tsb_bank/setup.tcl flow/tsb_bank/place.tcl flow/tsb_bank/clock.tcl
	$(stage_key)

$(BANK)/place.odb $(BANK)/place.def &: $(BANK)/place.key
	$(call run_stage,tsb_bank,place,$(BANK_ENV))

# Bank abstract, one session per corner so that each view holds its own corner alone
$(BANK_ABSTRACT)/abstract.key: layout-force $(BANK)/place.def $(BANK_SDC) $(FLOW_COMMON) \
    flow/tsb_bank/setup.tcl flow/tsb_bank/clock.tcl flow/tsb_bank/abstract.tcl
	$(stage_key)

$(BANK_VIEWS) &: $(BANK_ABSTRACT)/abstract.key
	@for corner in SS TT FF; do \
	  echo "layout: tsb_bank abstract $$corner"; \
	  CORNER=$$corner $(BANK_ENV) THREADS=$(THREADS) $(PNR) flow/tsb_bank/abstract.tcl \
	    > $(BANK_ABSTRACT)/abstract_$$corner.log 2>&1 || { tail -30 $(BANK_ABSTRACT)/abstract_$$corner.log; exit 1; }; \
	done

# Top level, with eight copies of the bank abstract
TOP_ENV = KIT=$(KIT) BUILD=$(TOP) SDC=$(TOP_SDC) BLOCKS=$(BANK_ABSTRACT)

$(TOP)/floorplan.key: layout-force $(KIT_STAMP) $(TOP_SYNTH_STAMP) $(TOP_SDC) $(BANK_VIEWS) $(FLOW_COMMON) \
    flow/tsb_top/setup.tcl flow/tsb_top/floorplan.tcl flow/tsb_top/eco.tcl
	$(call stage_key,$(TOP_NETLIST))

$(TOP)/floorplan.odb $(TOP)/floorplan.def &: $(TOP)/floorplan.key
	$(call run_stage,tsb_top,floorplan,$(TOP_ENV) NETLIST=$(TOP_NETLIST))

$(TOP)/place.key: layout-force $(TOP)/floorplan.def $(TOP_SDC) $(BANK_VIEWS) $(FLOW_COMMON) \
    flow/tsb_top/setup.tcl flow/tsb_top/place.tcl flow/tsb_top/clock.tcl
	$(stage_key)

$(TOP)/place.odb $(TOP)/place.def &: $(TOP)/place.key
	$(call run_stage,tsb_top,place,$(TOP_ENV))

# Pictures of the placed levels
runs/%_place.png: build/%/place.def $(BANK_ABSTRACT)/tsb_bank.lef flow/common/picture.tcl
	@echo "layout: picture of $*"
	@QT_QPA_PLATFORM=offscreen KIT=$(KIT) DEF=$< PNG=$(abspath $@) WIDTH=$(if $(filter tsb_top,$*),2400,1600) \
	  BLOCK_LEFS=$(if $(filter tsb_top,$*),$(BANK_ABSTRACT)/tsb_bank.lef) \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/common/picture.tcl > build/$*/picture.log 2>&1 \
	  || { tail -20 build/$*/picture.log; exit 1; }

# Floorplan and scan targets on both placed levels, and the bad case that must fail
FLOORPLAN_CHECK = $(MAKE) --no-print-directory check-floorplan
CHECK_RUN = KIT=$(KIT) THREADS=$(THREADS) $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl
BAD_CASE := tests/cases/floorplan_bad

check-floorplan: $(BANK)/place.def $(TOP)/place.def $(BANK_ABSTRACT)/tsb_bank.lef
	@LEVEL=tsb_bank DEF=$(BANK)/place.def BLOCK_LEFS= $(CHECK_RUN) | grep -v "^\[INFO\|^read "
	@LEVEL=tsb_top DEF=$(TOP)/place.def BLOCK_LEFS=$(BANK_ABSTRACT)/tsb_bank.lef $(CHECK_RUN) | grep -v "^\[INFO\|^read "
	@echo "check-floorplan: bad case $(BAD_CASE)"
	@mkdir -p build/layout
	@if LEVEL=tsb_bank DEF=$(BAD_CASE)/tsb_bank.def BLOCK_LEFS= $(CHECK_RUN) > build/layout/bad_case.log 2>&1; then \
	  cat build/layout/bad_case.log; echo "check-floorplan: the bad case passed"; exit 1; fi
	@while read -r expected; do \
	  grep -qF "$$expected" build/layout/bad_case.log || { cat build/layout/bad_case.log; \
	    echo "check-floorplan: the bad case did not report: $$expected"; exit 1; }; \
	done < $(BAD_CASE)/expected.txt
	@echo "check-floorplan: the bad case failed as expected"
