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
VIEW_CORNERS := SS TT FF
level_views = $(1)/abstract/$(2).lef $(foreach corner,$(VIEW_CORNERS),$(1)/abstract/$(2)_$(corner).lib)
BANK_VIEWS := $(call level_views,$(BANK),tsb_bank)

TOP := build/tsb_top
TOP_NETLIST ?= $(TOP)/synth/tsb_top.v
TOP_SDC ?= constraints/tsb_top.func.sdc
TOP_VIEWS := $(call level_views,$(TOP),tsb_top)

.PHONY: floorplan place floorplan-bank floorplan-top place-bank place-top abstract abstract-top pictures check-floorplan layout-force
floorplan: floorplan-bank floorplan-top
place: place-bank place-top
floorplan-bank: $(BANK)/floorplan.odb
floorplan-top: $(TOP)/floorplan.odb
place-bank: $(BANK)/place.odb
place-top: $(TOP)/place.odb
abstract: $(BANK_VIEWS)
abstract-top: $(TOP_VIEWS)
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
$(eval $(call layout_stage,tsb_top,access,eco,$(TOP),TOP_ENV,$(BANK_VIEWS) flow/tsb_top/access_keepouts.txt))
$(eval $(call layout_stage,tsb_top,final,access,$(TOP),TOP_ENV,$(BANK_VIEWS) constraints/tsb_top.shift.sdc))

# Abstract views of a finished level, one session per corner so that each view holds its own
# corner alone: level, folder, environment, further inputs
define abstract_views
$(2)/abstract/abstract.key: layout-force $(2)/final.def $$($(1)_SDC) $$(FLOW_COMMON) flow/common/abstract.tcl \
    flow/$(1)/setup.tcl flow/$(1)/abstract.tcl $(4)
	$$(stage_key)

$$(call level_views,$(2),$(1)) &: $(2)/abstract/abstract.key
	@for corner in $$(VIEW_CORNERS); do \
	  echo "layout: $(1) abstract $$$$corner"; \
	  CORNER=$$$$corner $$($(3)) THREADS=$$(THREADS) $$(PNR) flow/$(1)/abstract.tcl \
	    > $(2)/abstract/abstract_$$$$corner.log 2>&1 || { tail -30 $(2)/abstract/abstract_$$$$corner.log; exit 1; }; \
	done
endef

$(eval $(call abstract_views,tsb_bank,$(BANK),BANK_ENV))
$(eval $(call abstract_views,tsb_top,$(TOP),TOP_ENV,$(BANK_VIEWS)))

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

# Floorplan and scan targets on both placed levels and the pin orders of both routed levels,
# each with the bad case that must fail
FLOORPLAN_CHECK = $(MAKE) --no-print-directory check-floorplan check-pins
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

# Clock arrival at the bank clock pins, one session for each corner, and the bad case that
# must fail. It reads whatever routed top and bank views are named, and builds nothing.
ARRIVAL_DIR := build/bank_clock
ARRIVAL_TOP ?= $(TOP)
ARRIVAL_BLOCKS ?= $(BANK_ABSTRACT)
ARRIVAL_ENV = KIT=$(KIT) BLOCKS=$(ARRIVAL_BLOCKS) THREADS=$(THREADS) TOP_NETLIST=$(ARRIVAL_TOP)/final.v TOP_SPEF=$(ARRIVAL_TOP)/final.spef

.PHONY: bank-clock-arrival
bank-clock-arrival:
	@mkdir -p $(ARRIVAL_DIR)
	@failed=0; \
	for corner in SS TT FF; do \
	  $(ARRIVAL_ENV) CORNER=$$corner $(PNR) scripts/bank_clock_arrival.tcl > $(ARRIVAL_DIR)/$$corner.log 2>&1 || failed=1; \
	  grep "^bank_clock_arrival:" $(ARRIVAL_DIR)/$$corner.log || tail -5 $(ARRIVAL_DIR)/$$corner.log; \
	done; \
	$(ARRIVAL_ENV) tests/cases/bank_clock_unannotated/run.sh $(PNR) || failed=1; \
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

# Bank cell area by kind at each saved stage, from the synthesized netlist to the finished layout
CELL_AREA_STAGES := synth floorplan place cts grt route final

.PHONY: cell-area
cell-area: $(BANK)/final.odb
	@mkdir -p build/cell_area
	@for stage in $(CELL_AREA_STAGES); do \
	  LEVEL=tsb_bank BUILD=$(BANK) STAGE=$$stage NETLIST=$(BANK_NETLIST) KIT=$(KIT) THREADS=1 \
	    $(PNR) scripts/cell_area.tcl > build/cell_area/$$stage.log 2>&1 || { tail -5 build/cell_area/$$stage.log; exit 1; }; \
	  grep -c "^cell_area: $$stage " build/cell_area/$$stage.log > /dev/null || { echo "cell-area: no figures for $$stage"; exit 1; }; \
	done
	@cat $(addprefix build/cell_area/,$(addsuffix .log,$(CELL_AREA_STAGES))) | awk '/^cell_area: / { \
	    if (!($$3 in seen)) { seen[$$3] = 1; kinds[++rows] = $$3 } \
	    if (!($$2 in known)) { known[$$2] = 1; stages[++columns] = $$2 } \
	    area[$$3, $$2] = $$4; total[$$2] += $$4 } \
	  END { printf "%-22s", "kind (um2)"; for (c = 1; c <= columns; c++) printf "%10s", stages[c]; print ""; \
	    for (r = 1; r <= rows; r++) { printf "%-22s", kinds[r]; for (c = 1; c <= columns; c++) printf "%10.1f", area[kinds[r], stages[c]]; print "" } \
	    printf "%-22s", "total"; for (c = 1; c <= columns; c++) printf "%10.1f", total[stages[c]]; print "" }' | tee build/cell_area/table.txt

$(BANK)/final.v $(BANK)/final.spef: $(BANK)/final.odb
$(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

# Hand-off views of both routed levels, each level's files checked and listed in its manifest
HANDOFF := build/handoff
sdc_of_mode = $(shell $(PYTHON) -c 'import sys, tomllib; print(" ".join(next(mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] if mode["name"] == sys.argv[2])))' $(1) $(2))
modes_of = $(shell $(PYTHON) -c 'import sys, tomllib; print(" ".join(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' $(1))

.PHONY: handoff handoff-bank handoff-top
handoff: handoff-bank handoff-top
	tests/cases/handoff_incomplete/run.sh

# Files of one level, each with the target that makes it: level, folder, environment, final
# and abstract targets
define handoff_level
$(1)_HANDOFF_MODES := $$(call modes_of,signoff/$(1).toml)
$(1)_HANDOFF_FILES := $(1).gds:gds $(1).odb:$(4) $(1).def:$(4) $(1).lef:$(5) \
  $$(foreach corner,$$(VIEW_CORNERS),$(1)_$$(corner).lib:$(5)) $(1).physical.v:handoff-$(6) \
  $(1).logical.v:handoff-$(6) $(1).spef:$(4) $$(foreach mode,$$($(1)_HANDOFF_MODES),$(1).$$(mode).sdc:handoff-$(6))

$(HANDOFF)/$(1)/$(1).gds: $(2)/final.gds
$(HANDOFF)/$(1)/$(1).odb: $(2)/final.odb
$(HANDOFF)/$(1)/$(1).def: $(2)/final.def
$(HANDOFF)/$(1)/$(1).spef: $(2)/final.spef
$(HANDOFF)/$(1)/$(1).lef: $(2)/abstract/$(1).lef
$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib: $(2)/abstract/$(1)_$(corner).lib
)
$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).odb $(HANDOFF)/$(1)/$(1).def $(HANDOFF)/$(1)/$(1).spef \
    $(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib):
	@mkdir -p $$(@D)
	cp $$< $$@

# Constraints of each mode as the sign-off configuration lists them
$(HANDOFF)/$(1)/$(1).%.sdc: signoff/$(1).toml $$(wildcard constraints/$(1).*.sdc)
	@mkdir -p $$(@D)
	cat $$(call sdc_of_mode,signoff/$(1).toml,$$*) > $$@

# Netlists with and without the physical-only cells
$(HANDOFF)/$(1)/$(1).physical.v $(HANDOFF)/$(1)/$(1).logical.v &: $(2)/final.odb flow/common/netlists.tcl
	@echo "handoff: $(1) netlists"
	@mkdir -p $(HANDOFF)/$(1)
	@LEVEL=$(1) HANDOFF=$(HANDOFF)/$(1) $$($(3)) THREADS=$$(THREADS) $$(PNR) flow/common/netlists.tcl \
	  > $(2)/netlists.log 2>&1 || { tail -20 $(2)/netlists.log; exit 1; }

handoff-$(6): $$(foreach entry,$$($(1)_HANDOFF_FILES),$(HANDOFF)/$(1)/$$(firstword $$(subst :, ,$$(entry))))
	@HANDOFF_FILES="$$($(1)_HANDOFF_FILES)" HANDOFF_KEYS="$$(wildcard $(2)/*.key $(2)/abstract/*.key $(7))" \
	  HANDOFF_LOGS="$(2)/gds.log $(2)/abstract/abstract_SS.log $(2)/netlists.log" \
	  scripts/handoff_manifest.sh $(1) $(HANDOFF)/$(1)
endef

$(eval $(call handoff_level,tsb_bank,$(BANK),BANK_ENV,final-bank,abstract,bank))
$(eval $(call handoff_level,tsb_top,$(TOP),TOP_ENV,final-top,abstract-top,top,$(wildcard $(BANK)/*.key $(BANK_ABSTRACT)/*.key)))

# Pin orders of both routed levels, written into pins/ and held in the checks
PIN_ORDER = KIT=$(KIT) THREADS=$(THREADS) $(PNR) scripts/pin_order.tcl
pin_order_levels = mkdir -p build/pins; \
  for level in tsb_bank tsb_top; do \
    LEVEL=$$level MODE=$(1) ORDER=pins/$$level.pins ODB=build/$$level/final.odb $(PIN_ORDER) > build/pins/$$level.$(1).log 2>&1; \
    status=$$?; grep "^PASS\|^FAIL\|^pin_order:" build/pins/$$level.$(1).log; \
    [ $$status -eq 0 ] || { grep -q "^FAIL" build/pins/$$level.$(1).log || tail -5 build/pins/$$level.$(1).log; exit 1; }; \
  done

.PHONY: pin-orders check-pins

pin-orders: $(BANK)/final.odb $(TOP)/final.odb
	@$(call pin_order_levels,write)

check-pins: $(BANK)/final.odb $(TOP)/final.odb pins/tsb_bank.pins pins/tsb_top.pins
	@$(call pin_order_levels,check)
	@tests/cases/pin_order_bad/run.sh $(PNR)
