# Layout stages of the bank partition and the top

THREADS ?= 4
KIT ?= build/kit/asap7
OPENROAD ?= openroad
FLOW_COMMON := $(addprefix flow/common/,design.tcl scan.tcl pins.tcl report.tcl stages.tcl)
STAGE_COMMON := $(FLOW_COMMON) $(addprefix flow/common/,clock_tree.tcl route.tcl)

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
pictures: runs/tsb_bank_place.png runs/tsb_top_place.png runs/tsb_bank_route.png runs/tsb_top_route.png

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
    flow/tsb_bank/setup.tcl flow/tsb_bank/floorplan.tcl
	$(call stage_key,$(BANK_NETLIST))

$(BANK)/floorplan.odb $(BANK)/floorplan.def &: $(BANK)/floorplan.key
	$(call run_stage,tsb_bank,floorplan,$(BANK_ENV) NETLIST=$(BANK_NETLIST))

$(BANK)/place.key: layout-force $(BANK)/floorplan.def $(BANK_SDC) $(FLOW_COMMON) \
    flow/tsb_bank/setup.tcl flow/tsb_bank/place.tcl flow/tsb_bank/clock.tcl
	$(stage_key)

$(BANK)/place.odb $(BANK)/place.def &: $(BANK)/place.key
	$(call run_stage,tsb_bank,place,$(BANK_ENV))

# Bank abstract, one session per corner so that each view holds its own corner alone
$(BANK_ABSTRACT)/abstract.key: layout-force $(BANK)/final.def $(BANK_SDC) $(FLOW_COMMON) \
    flow/tsb_bank/setup.tcl flow/tsb_bank/abstract.tcl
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
    flow/tsb_top/setup.tcl flow/tsb_top/floorplan.tcl
	$(call stage_key,$(TOP_NETLIST))

$(TOP)/floorplan.odb $(TOP)/floorplan.def &: $(TOP)/floorplan.key
	$(call run_stage,tsb_top,floorplan,$(TOP_ENV) NETLIST=$(TOP_NETLIST))

$(TOP)/place.key: layout-force $(TOP)/floorplan.def $(TOP_SDC) $(BANK_VIEWS) $(FLOW_COMMON) \
    flow/tsb_top/setup.tcl flow/tsb_top/place.tcl flow/tsb_top/clock.tcl
	$(stage_key)

$(TOP)/place.odb $(TOP)/place.def &: $(TOP)/place.key
	$(call run_stage,tsb_top,place,$(TOP_ENV))

# Stages after placement, each from the one before: level, stage, previous stage, folder,
# environment, further inputs
define layout_stage
$(4)/$(2).key: layout-force $(4)/$(3).def $$($(1)_SDC) $$(STAGE_COMMON) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $(6)
	$$(stage_key)

$(4)/$(2).odb $(4)/$(2).def &: $(4)/$(2).key
	$$(call run_stage,$(1),$(2),$$($(5)))
endef

tsb_bank_SDC := $(BANK_SDC)
tsb_top_SDC := $(TOP_SDC)
$(eval $(call layout_stage,tsb_bank,scan,place,$(BANK),BANK_ENV))
$(eval $(call layout_stage,tsb_bank,cts,scan,$(BANK),BANK_ENV))
$(eval $(call layout_stage,tsb_bank,grt,cts,$(BANK),BANK_ENV))
$(eval $(call layout_stage,tsb_bank,route,grt,$(BANK),BANK_ENV))
$(eval $(call layout_stage,tsb_bank,eco,route,$(BANK),BANK_ENV))
$(eval $(call layout_stage,tsb_bank,final,eco,$(BANK),BANK_ENV))
$(eval $(call layout_stage,tsb_top,scan,place,$(TOP),TOP_ENV,$(BANK_VIEWS)))
$(eval $(call layout_stage,tsb_top,cts,scan,$(TOP),TOP_ENV,$(BANK_VIEWS)))
$(eval $(call layout_stage,tsb_top,grt,cts,$(TOP),TOP_ENV,$(BANK_VIEWS)))
$(eval $(call layout_stage,tsb_top,route,grt,$(TOP),TOP_ENV,$(BANK_VIEWS)))
$(eval $(call layout_stage,tsb_top,eco,route,$(TOP),TOP_ENV,$(BANK_VIEWS)))
$(eval $(call layout_stage,tsb_top,final,eco,$(TOP),TOP_ENV,$(BANK_VIEWS) constraints/tsb_top.shift.sdc))

.PHONY: route route-bank route-top final final-bank final-top
route: route-bank route-top
final: final-bank final-top
route-bank: $(BANK)/route.odb
route-top: $(TOP)/route.odb
final-bank: $(BANK)/final.odb
final-top: $(TOP)/final.odb

# GDS of each routed level, streamed with the kit's layer map. The kit has no SRAM layout, so
# the macros keep their abstract, and the top takes the routed bank's GDS for its eight copies.
KLAYOUT ?= klayout
KIT_LEFS = $(addprefix $(abspath $(KIT))/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x28.lef)
KIT_GDS = $(addprefix $(KIT)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
stream_gds = $(KLAYOUT) -zz -r flow/common/gds.py -rd tech_file=$(KIT)/KLayout/asap7.lyt \
  -rd lef_files="$(KIT_LEFS) $(2)" -rd def_file=$(1) -rd cell_files="$(KIT_GDS) $(3)" -rd out_file=$@ \
  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }; grep "^gds:" $(@D)/gds.log

.PHONY: gds
gds: $(BANK)/final.gds $(TOP)/final.gds

$(BANK)/final.gds: $(BANK)/final.def flow/common/gds.py
	@echo "layout: tsb_bank gds"
	@$(call stream_gds,$<)

$(TOP)/final.gds: $(TOP)/final.def $(BANK)/final.gds $(BANK_ABSTRACT)/tsb_bank.lef flow/common/gds.py
	@echo "layout: tsb_top gds"
	@$(call stream_gds,$<,$(abspath $(BANK_ABSTRACT)/tsb_bank.lef),$(BANK)/final.gds)

# Pictures of the placed and routed levels
draw_picture = QT_QPA_PLATFORM=offscreen KIT=$(KIT) DEF=$< PNG=$(abspath $@) WIDTH=$(if $(filter tsb_top,$*),2400,1600) \
  BLOCK_LEFS=$(if $(filter tsb_top,$*),$(BANK_ABSTRACT)/tsb_bank.lef) \
  $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/common/picture.tcl > build/$*/picture.log 2>&1 \
  || { tail -20 build/$*/picture.log; exit 1; }

runs/%_place.png: build/%/place.def $(BANK_ABSTRACT)/tsb_bank.lef flow/common/picture.tcl
	@echo "layout: picture of $* placed"
	@$(draw_picture)

runs/%_route.png: build/%/final.def $(BANK_ABSTRACT)/tsb_bank.lef flow/common/picture.tcl
	@echo "layout: picture of $* routed"
	@$(draw_picture)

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

# Routed figures of both levels against the pending list, and the bad case that must fail
.PHONY: layout-check
layout-check: $(BANK)/final.odb $(TOP)/final.odb
	tclsh scripts/check_layout.tcl tsb_bank $(BANK)/final.log signoff/pending
	tclsh scripts/check_layout.tcl tsb_top $(TOP)/final.log signoff/pending
	tests/cases/layout_bad/run.sh

# Scan shift through every chain of both routed levels, and the planted faults that must fail
.PHONY: scan-check scan-check-bank
scan-check: scan-check-bank $(TOP)/final.v
	tclsh scripts/scan_shift.tcl tsb_top $(TOP)/scan_shift $(SIM)

# Shift the bank's chains, and see a planted broken chain fail
scan-check-bank: $(BANK)/final.v
	tclsh scripts/scan_shift.tcl tsb_bank $(BANK)/scan_shift $(SIM)
	tests/cases/scan_broken/run.sh $(SIM)

# Layout targets that the sign-off command does not measure, on both routed levels, and the
# planted layouts that must fail
.PHONY: check-targets
TARGETS_CHECK = KIT=$(KIT) THREADS=$(THREADS) $(PNR) scripts/check_targets.tcl

check-targets: $(BANK)/final.odb $(TOP)/final.odb $(BANK_VIEWS)
	@mkdir -p build/targets
	@failed=0; \
	LEVEL=tsb_bank ODB=$(BANK)/final.odb $(TARGETS_CHECK) > build/targets/tsb_bank.log 2>&1 || failed=1; \
	grep -v "^\[INFO\|^read \|^generated-by" build/targets/tsb_bank.log; \
	LEVEL=tsb_top ODB=$(TOP)/final.odb BLOCK_LEFS=$(BANK_ABSTRACT)/tsb_bank.lef $(TARGETS_CHECK) > build/targets/tsb_top.log 2>&1 || failed=1; \
	grep -v "^\[INFO\|^read \|^generated-by" build/targets/tsb_top.log; \
	tests/cases/targets_bad/run.sh $(PNR) || failed=1; \
	test $$failed -eq 0

# Flat timing of the routed top with its eight banks, one session for each mode and corner,
# and the bad case that must fail
FLAT_DIR := build/flat_timing
FLAT_ENV = TOP_NETLIST=$(TOP)/final.v TOP_SPEF=$(TOP)/final.spef BANK_NETLIST=$(BANK)/final.v BANK_SPEF=$(BANK)/final.spef

.PHONY: flat-timing
flat-timing: $(TOP)/final.v $(BANK)/final.v
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	    echo "flat-timing: $$mode at $$corner"; \
	    $(FLAT_ENV) KIT=$(KIT) THREADS=$(THREADS) MODE=$$mode CORNER=$$corner REPORT=$(FLAT_DIR)/$${mode}_$$corner.rpt \
	      $(PNR) scripts/flat_timing.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	    grep "^flat_timing:\|^Error" $$log || tail -5 $$log; \
	  done; \
	done; \
	$(FLAT_ENV) KIT=$(KIT) THREADS=$(THREADS) tests/cases/flat_timing_unlisted/run.sh $(PNR) || failed=$$((failed + 1)); \
	$(FLAT_ENV) KIT=$(KIT) THREADS=$(THREADS) tests/cases/flat_timing_port/run.sh $(PNR) || failed=$$((failed + 1)); \
	test $$failed -eq 0

# Unknown outputs after reset, on the RTL and on each level's final netlist
RESET_X = SIMULATE=$(CURDIR)/tools/simulate_netlist.sh tests/reset_x/run.sh

.PHONY: reset-x reset-x-bank reset-x-top
reset-x: reset-x-bank reset-x-top

reset-x-bank: $(BANK)/final.v
	$(RESET_X) tsb_bank rtl
	BANK_NETLIST=$(BANK)/final.v $(RESET_X) tsb_bank netlist
	BANK_NETLIST=$(BANK)/final.v tests/cases/reset_x_bad/run.sh

reset-x-top: $(TOP)/final.v $(BANK)/final.v
	$(RESET_X) tsb_top rtl
	TOP_NETLIST=$(TOP)/final.v BANK_NETLIST=$(BANK)/final.v $(RESET_X) tsb_top netlist

$(BANK)/final.v: $(BANK)/final.odb
$(TOP)/final.v: $(TOP)/final.odb
