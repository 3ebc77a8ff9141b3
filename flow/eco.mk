# Functional ECO of the routed top

include tools/eco.mk

ECO := build/tsb_top_eco
ECO_DESIGN := eco/design.json
ECO_SOURCE := $(ECO)/src
ECO_SOURCE_DIRS := rtl tb model

# Patches of the RTL and bench, applied in order to a copy of release 1.0's sources
ECO_PATCH ?= $(sort $(wildcard eco/*.patch))
ECO_SOURCE_HASH := $(call stage_hash,$(ECO_PATCH) $(shell find $(ECO_SOURCE_DIRS) -type f | sort),$(ECO_PATCH))
ECO_SOURCE_STAMP := $(ECO_SOURCE)/stamp.$(ECO_SOURCE_HASH)

# Fail where the patch changes a source of the bank partition, which the ECO leaves as it is
$(ECO_SOURCE_STAMP):
	@test -n "$(ECO_PATCH)" || { echo "eco: no patch in eco/; give ECO_PATCH=FILE"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_SOURCE_DIRS) $(ECO_SOURCE)/
	@for patch in $(abspath $(ECO_PATCH)); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	@for file in $(call design_files,designs/tsb_bank.json); do \
	  cmp -s $$file $(ECO_SOURCE)/$$file || { echo "eco: the patch changes $$file of the bank partition"; exit 1; }; \
	done
	@echo "eco: bank sources unchanged"
	touch $@

# Synthesis of the patched top, as the release's
ECO_SYNTH_DIR := $(ECO)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/tsb_top.v
ECO_SYNTH_HASH := $(call stage_hash,$(ECO_DESIGN) $(TOP_SDC) tools/synth.tcl tools/tools.mk,$(ECO_SOURCE_HASH) $(KIT_HASH) $(DONT_USE_CELLS))
ECO_SYNTH_STAMP := $(ECO_SYNTH_DIR)/stamp.$(ECO_SYNTH_HASH)

$(ECO_SYNTH_STAMP): $(ECO_SOURCE_STAMP) | $(KIT_STAMP)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH) -design $(ECO_DESIGN) -kit $(KIT) -sdc $(TOP_SDC) -out $(ECO_SYNTH_DIR) -dont_use '$(DONT_USE_CELLS)' -blackbox tsb_bank 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	touch $@

.PHONY: eco-source synth-eco
eco-source: $(ECO_SOURCE_STAMP)

synth-eco: $(ECO_SYNTH_STAMP)
	@cat $(ECO_SYNTH_DIR)/summary.txt

# Patch of the routed top's netlist, proved register by register against the patched netlist
ECO_CONES := $(ECO)/cones
ECO_PATCH_FILE := $(ECO_CONES)/patch.txt

$(ECO_PATCH_FILE): $(ECO_SYNTH_STAMP) $(TOP)/final.v $(BANK_ABSTRACT)/tsb_bank_SS.lib scripts/eco_cones.py $(FUNCTIONAL_PATCH_FILES)
	@echo "eco: patch of $(TOP)/final.v"
	@$(FUNCTIONAL_PATCH) $(KIT) $(BANK_ABSTRACT)/tsb_bank_SS.lib $(TOP)/final.v $(ECO_NETLIST) $(ECO_CONES) > $(ECO)/cones.log 2>&1 \
	  || { tail -20 $(ECO)/cones.log; exit 1; }
	@grep "^eco_\|^eco_cones:" $(ECO)/cones.log | grep -v "reading\|written to"

# Layout stages of the ECO, from release 1.0's routed top
tsb_top_eco_SDC := $(TOP_SDC)
ECO_ENV = KIT=$(KIT) BUILD=$(ECO) SDC=$(TOP_SDC) BLOCKS=$(BANK_ABSTRACT) START=$(TOP)/final.odb PATCH=$(ECO_PATCH_FILE) \
  HOOKS=$(abspath $(ECO_LAYOUT_HOOKS))
ECO_STAGE_INPUTS := $(BANK_VIEWS) flow/tsb_top/setup.tcl $(ECO_LAYOUT_HOOKS)

$(ECO)/patch.key: layout-force $(TOP)/final.def $(ECO_PATCH_FILE) $(TOP_SDC) $(STAGE_COMMON) flow/tsb_top_eco/setup.tcl \
    flow/tsb_top_eco/patch.tcl $(ECO_STAGE_INPUTS)
	$(stage_key)

$(ECO)/patch.odb $(ECO)/patch.def &: $(ECO)/patch.key
	$(call run_stage,tsb_top_eco,patch,$(ECO_ENV))

$(eval $(call layout_stage,tsb_top_eco,route,patch,$(ECO),ECO_ENV,$(ECO_STAGE_INPUTS)))
$(eval $(call layout_stage,tsb_top_eco,repair,route,$(ECO),ECO_ENV,$(ECO_STAGE_INPUTS)))
$(eval $(call layout_stage,tsb_top_eco,final,repair,$(ECO),ECO_ENV,$(ECO_STAGE_INPUTS) constraints/tsb_top.shift.sdc))

$(ECO)/final.v $(ECO)/final.spef: $(ECO)/final.odb
$(ECO)/scan_chains.txt: $(ECO)/patch.odb

.PHONY: eco-patch eco
eco-patch: $(ECO_PATCH_FILE)

eco: $(ECO)/final.odb

# GDS of the patched top, streamed as the release's
$(ECO)/final.gds: $(ECO)/final.def $(BANK)/final.gds $(BANK_ABSTRACT)/tsb_bank.lef flow/common/gds.py
	@echo "layout: tsb_top_eco gds"
	@$(call stream_gds,$<,$(abspath $(BANK_ABSTRACT)/tsb_bank.lef),$(BANK)/final.gds)

# Abstract and timing views of the patched top, one session a corner as the release's
ECO_VIEWS := $(call level_views,$(ECO),tsb_top)

$(ECO)/abstract/abstract.key: layout-force $(ECO)/final.def $(TOP_SDC) $(FLOW_COMMON) flow/common/abstract.tcl \
    flow/tsb_top_eco/setup.tcl flow/tsb_top_eco/abstract.tcl $(ECO_STAGE_INPUTS)
	$(stage_key)

$(ECO_VIEWS) &: $(ECO)/abstract/abstract.key
	@for corner in $(VIEW_CORNERS); do \
	  echo "layout: tsb_top_eco abstract $$corner"; \
	  CORNER=$$corner $(ECO_ENV) THREADS=$(THREADS) $(PNR) flow/tsb_top_eco/abstract.tcl \
	    > $(ECO)/abstract/abstract_$$corner.log 2>&1 || { tail -30 $(ECO)/abstract/abstract_$$corner.log; exit 1; }; \
	done

.PHONY: gds-eco abstract-eco
gds-eco: $(ECO)/final.gds
abstract-eco: $(ECO_VIEWS)

# Hand-off views of the patched top, beside the release's, under the top's own name
ECO_HANDOFF := $(HANDOFF)/tsb_top_eco
ECO_HANDOFF_MODES = $(call modes_of,signoff/tsb_top_eco.toml)
ECO_HANDOFF_FILES = tsb_top.gds:gds-eco tsb_top.odb:eco tsb_top.def:eco tsb_top.lef:abstract-eco \
  $(foreach corner,$(VIEW_CORNERS),tsb_top_$(corner).lib:abstract-eco) tsb_top.physical.v:handoff-eco \
  tsb_top.logical.v:handoff-eco tsb_top.spef:eco $(foreach mode,$(ECO_HANDOFF_MODES),tsb_top.$(mode).sdc:handoff-eco)

$(ECO_HANDOFF)/tsb_top.gds: $(ECO)/final.gds
$(ECO_HANDOFF)/tsb_top.odb: $(ECO)/final.odb
$(ECO_HANDOFF)/tsb_top.def: $(ECO)/final.def
$(ECO_HANDOFF)/tsb_top.spef: $(ECO)/final.spef
$(ECO_HANDOFF)/tsb_top.lef: $(ECO)/abstract/tsb_top.lef
$(foreach corner,$(VIEW_CORNERS),$(eval $(ECO_HANDOFF)/tsb_top_$(corner).lib: $(ECO)/abstract/tsb_top_$(corner).lib))
$(addprefix $(ECO_HANDOFF)/,tsb_top.gds tsb_top.odb tsb_top.def tsb_top.spef tsb_top.lef $(foreach corner,$(VIEW_CORNERS),tsb_top_$(corner).lib)):
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/tsb_top.%.sdc: signoff/tsb_top_eco.toml $(wildcard constraints/tsb_top.*.sdc)
	@mkdir -p $(@D)
	cat $(call sdc_of_mode,signoff/tsb_top_eco.toml,$*) > $@

$(ECO_HANDOFF)/tsb_top.physical.v $(ECO_HANDOFF)/tsb_top.logical.v &: $(ECO)/final.odb flow/common/netlists.tcl
	@echo "handoff: tsb_top_eco netlists"
	@mkdir -p $(ECO_HANDOFF)
	@LEVEL=tsb_top_eco HANDOFF=$(ECO_HANDOFF) $(ECO_ENV) THREADS=$(THREADS) $(PNR) flow/common/netlists.tcl \
	  > $(ECO)/netlists.log 2>&1 || { tail -20 $(ECO)/netlists.log; exit 1; }

.PHONY: handoff-eco
handoff-eco: $(foreach entry,$(ECO_HANDOFF_FILES),$(ECO_HANDOFF)/$(firstword $(subst :, ,$(entry))))
	@HANDOFF_FILES="$(ECO_HANDOFF_FILES)" \
	  HANDOFF_KEYS="$(wildcard $(ECO)/*.key $(ECO)/abstract/*.key $(TOP)/*.key $(BANK)/*.key $(BANK_ABSTRACT)/*.key)" \
	  HANDOFF_LOGS="$(ECO)/gds.log $(ECO)/abstract/abstract_SS.log $(ECO)/netlists.log" \
	  scripts/handoff_manifest.sh tsb_top_eco $(ECO_HANDOFF)

# Checks of the patched top, as the release's: sign-off, equivalence with the patched RTL,
# flat timing with the eight banks, layout targets, pin order, scan shift, unknown outputs
# after reset, and the routed figures against the pending list
.PHONY: signoff-eco early-eco equiv-eco flat-timing-eco check-targets-eco check-pins-eco scan-check-eco reset-x-eco layout-check-eco

signoff-eco: $(BANK)/final.gds $(ECO)/final.gds $(ECO_SYNTH_STAMP)
	signoff run signoff/tsb_top_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

early-eco: $(ECO)/final.odb $(ECO_SYNTH_STAMP)
	signoff run signoff/tsb_top_eco.toml -j $(THREADS) --early $(ECO)/final.def --out build/signoff/tsb_top_eco.early

equiv-eco: $(ECO)/final.odb $(ECO_SYNTH_STAMP)
	$(EQUIV) $(ECO_DESIGN) $(KIT) $(ECO)/final.v $(ECO_SYNTH_DIR)/stages $(ECO)/equiv tsb_bank

FLAT_ECO_DIR := build/flat_timing_eco
FLAT_ECO_ENV = TOP_NETLIST=$(ECO)/final.v TOP_SPEF=$(ECO)/final.spef BANK_NETLIST=$(BANK)/final.v BANK_SPEF=$(BANK)/final.spef

flat-timing-eco: $(ECO)/final.odb $(BANK)/final.v
	@mkdir -p $(FLAT_ECO_DIR)
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(FLAT_ECO_DIR)/$${mode}_$$corner.log; \
	    echo "flat-timing-eco: $$mode at $$corner"; \
	    $(FLAT_ECO_ENV) KIT=$(KIT) THREADS=$(THREADS) MODE=$$mode CORNER=$$corner REPORT=$(FLAT_ECO_DIR)/$${mode}_$$corner.rpt \
	      $(PNR) scripts/flat_timing.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	    grep "^flat_timing:\|^Error" $$log || tail -5 $$log; \
	  done; \
	done; \
	test $$failed -eq 0

check-targets-eco: $(ECO)/final.odb $(BANK_VIEWS)
	@mkdir -p build/targets
	@LEVEL=tsb_top ODB=$(ECO)/final.odb BLOCK_LEFS=$(BANK_ABSTRACT)/tsb_bank.lef $(TARGETS_CHECK) > build/targets/tsb_top_eco.log 2>&1; \
	status=$$?; grep -v "^\[INFO\|^read \|^generated-by" build/targets/tsb_top_eco.log; exit $$status

check-pins-eco: $(ECO)/final.odb pins/tsb_top.pins
	@mkdir -p build/pins
	@LEVEL=tsb_top MODE=check ORDER=pins/tsb_top.pins ODB=$(ECO)/final.odb $(PIN_ORDER) > build/pins/tsb_top_eco.check.log 2>&1; \
	status=$$?; grep "^PASS\|^FAIL\|^pin_order:" build/pins/tsb_top_eco.check.log || tail -5 build/pins/tsb_top_eco.check.log; exit $$status

# The patch stage writes the chain list again, with any register that it links in
scan-check-eco: $(ECO)/final.odb $(ECO)/scan_chains.txt $(BANK)/final.v
	TOP_NETLIST=$(ECO)/final.v TOP_CHAINS=$(ECO)/scan_chains.txt tclsh scripts/scan_shift.tcl tsb_top $(ECO)/scan_shift $(SIM)

reset-x-eco: $(ECO)/final.odb $(BANK)/final.v $(ECO_SOURCE_STAMP)
	RESET_X_DESIGN=$(ECO_DESIGN) PACKAGE=$(ECO_SOURCE)/rtl/tsb_pkg.sv RESET_X_DIR=build/reset_x_eco $(RESET_X) tsb_top rtl
	TOP_NETLIST=$(ECO)/final.v BANK_NETLIST=$(BANK)/final.v PACKAGE=$(ECO_SOURCE)/rtl/tsb_pkg.sv RESET_X_DIR=build/reset_x_eco \
	  $(RESET_X) tsb_top netlist

layout-check-eco: $(ECO)/final.odb
	tclsh scripts/check_layout.tcl tsb_top $(ECO)/final.log signoff/pending

# Steps of the ECO for make signoff, after the release's, and for CI after the top's layout.
# Both stay empty until a patch is at hand, so that release 1.0 builds as before.
ifneq ($(strip $(ECO_PATCH)),)
ECO_SIGNOFF_STEPS := gds-eco signoff-eco layout-check-eco flat-timing-eco check-targets-eco check-pins-eco scan-check-eco \
  reset-x-eco equiv-eco
ECO_CI_STEPS := eco layout-check-eco early-eco equiv-eco scan-check-eco reset-x-eco
handoff: handoff-eco
else
ECO_SIGNOFF_STEPS :=
ECO_CI_STEPS :=
endif

.PHONY: ci-eco
ci-eco:
	@$(call count_steps,ci-eco,$(ECO_CI_STEPS))

# Cells added, removed, resized and moved and nets routed again, against release 1.0
$(ECO)/changes.txt: $(ECO)/final.def $(TOP)/final.def scripts/eco_count.py
	@$(PYTHON) scripts/eco_count.py $(TOP)/final.def $(ECO)/final.def $@ | grep -v reading

eco: $(ECO)/changes.txt

# Picture of the ECO'd top, drawn as the release's top
runs/tsb_top_eco_route.png: $(ECO)/final.def $(BANK_ABSTRACT)/tsb_bank.lef flow/common/picture.tcl
	@echo "layout: picture of tsb_top_eco routed"
	@QT_QPA_PLATFORM=offscreen KIT=$(KIT) DEF=$< PNG=$(abspath $@) WIDTH=2400 BLOCK_LEFS=$(BANK_ABSTRACT)/tsb_bank.lef \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/common/picture.tcl > $(ECO)/picture.log 2>&1 \
	  || { tail -20 $(ECO)/picture.log; exit 1; }
