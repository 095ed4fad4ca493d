# Segura-TQ lane, ASAP7 hard macro

SHELL := /bin/bash
DESIGN := segura_tq
BUILD ?= build
NUM_THREADS ?= 8
RESULTS := $(BUILD)/$(DESIGN)
REPORTS := $(RESULTS)/reports
LOGS := $(RESULTS)/logs

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# sources and constraints
SYNTH_RTL := $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64

# synthesis settings
VT ?= LVT RVT
SYNTH_EFFORT ?= medium

# layout settings
PLACE_DENSITY ?= 0.62

LIBERTY_GROUPS := SEQ INVBUF SIMPLE AO OA
EQUIVALENCE_LIBS = $(foreach vt,$(VT),$(foreach group,$(LIBERTY_GROUPS),\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

include tools/tools.mk

# settings that the layout scripts read
export PLATFORM_DIR
export FLOW_VT := $(VT)
export FLOW_DIR := flow
export DESIGN_NAME := $(DESIGN)
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export SDC_FILE := $(SDC_FUNC)
export NUM_THREADS
export PLACE_DENSITY

STAGES := floorplan macros pins scan_swap power global_place scan_stitch place
FLOW_COMMON := flow/libraries.tcl $(SDC_FUNC)

.PHONY: all synth $(STAGES) checks equivalence early ci ci-flow clean FORCE
.DELETE_ON_ERROR:

all: place checks

synth: $(RESULTS)/synth.v
$(foreach stage,$(STAGES),$(eval $(stage): $(RESULTS)/$(stage).odb))
checks: $(RESULTS)/checks.ok
equivalence: $(RESULTS)/equivalence.ok

# Content stamps
# A stage runs again only when the content of its inputs or its settings
# changes. Each stamp holds a sha256 of them and is rewritten only when that
# sum differs, so its date moves only then.
%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# synthesis
$(RESULTS)/synth.v.sha256: STAMP_SETTINGS = $(VT) $(SYNTH_EFFORT) $(NUM_THREADS) $(MACROS)
$(RESULTS)/synth.v.sha256: $(SYNTH_RTL) $(SDC_FUNC) tools/synthesis.tcl tools/tools.mk

$(RESULTS)/synth.v: $(RESULTS)/synth.v.sha256
	@mkdir -p $(REPORTS) $(LOGS)
	rm -rf $(RESULTS)/synth_stages && mkdir -p $(RESULTS)/synth_stages
	@date +%s > $(LOGS)/synth.start
	$(call run_synthesis,$@,$(RESULTS)/synth_stages,$(REPORTS),$(LOGS)/synth.log)
	@echo "synth $$(( $$(date +%s) - $$(cat $(LOGS)/synth.start) )) s" | tee $(REPORTS)/synth.time

# Layout stages
# Each stage reads the previous stage's database and writes its own, with a
# DEF where another tool reads the result.
define layout_stage
$(RESULTS)/$(1).odb.sha256: STAMP_SETTINGS = $(VT) $(NUM_THREADS) $(PLACE_DENSITY)
$(RESULTS)/$(1).odb.sha256: $(2) flow/$(1).tcl $(FLOW_COMMON)

$(RESULTS)/$(1).odb $(3) &: $(RESULTS)/$(1).odb.sha256
	@mkdir -p $(REPORTS) $(LOGS)
	@date +%s > $(LOGS)/$(1).start
	$$(call run_layout,flow/$(1).tcl,$(LOGS)/$(1).log)
	@echo "$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(LOGS)/$(1).start) )) s" | tee $(REPORTS)/$(1).time
endef

$(eval $(call layout_stage,floorplan,$(RESULTS)/synth.v))
$(eval $(call layout_stage,macros,$(RESULTS)/floorplan.odb))
$(eval $(call layout_stage,pins,$(RESULTS)/macros.odb))
$(eval $(call layout_stage,scan_swap,$(RESULTS)/pins.odb))
$(eval $(call layout_stage,power,$(RESULTS)/scan_swap.odb,$(RESULTS)/power.def))
$(eval $(call layout_stage,global_place,$(RESULTS)/power.odb))
$(eval $(call layout_stage,scan_stitch,$(RESULTS)/global_place.odb,$(RESULTS)/scan_stitch.v))
$(eval $(call layout_stage,place,$(RESULTS)/scan_stitch.odb,$(RESULTS)/placed.def $(RESULTS)/place.v))

# Checks after global placement
# Constraints, macros and supply nets on the stitched global placement, then
# the floorplan and scan targets on the floorplan and the placed design.
$(RESULTS)/checks.ok: $(RESULTS)/scan_stitch.odb $(RESULTS)/power.def $(RESULTS)/placed.def \
        flow/checks.tcl scripts/check_floorplan.py $(FLOW_COMMON) $(SDC_SHIFT)
	@mkdir -p $(REPORTS) $(LOGS)
	CHECK_STAGE=scan_stitch CHECK_MODE=func CHECK_SDC=$(SDC_FUNC) $(call run_layout,flow/checks.tcl,$(LOGS)/checks_func.log)
	@grep -h "^checks:" $(LOGS)/checks_func.log
	CHECK_STAGE=scan_stitch CHECK_MODE=shift CHECK_SDC=$(SDC_SHIFT) $(call run_layout,flow/checks.tcl,$(LOGS)/checks_shift.log)
	@grep -h "^checks:" $(LOGS)/checks_shift.log
	python3 scripts/check_floorplan.py --platform $(PLATFORM_DIR) --vt $(VT) --flow flow \
	    --floorplan $(RESULTS)/power.def --placed $(RESULTS)/placed.def | tee $(REPORTS)/check_floorplan.txt; \
	    exit $${PIPESTATUS[0]}
	touch $@

# equivalence of the last netlist with the RTL
$(RESULTS)/equivalence.ok: $(RESULTS)/place.v $(SYNTH_RTL) tools/equivalence_job.py tools/tools.mk
	@date +%s > $(LOGS)/equivalence.start
	$(call run_equivalence,$(RESULTS)/place.v,$(RESULTS)/equivalence)
	@echo "equivalence $$(( $$(date +%s) - $$(cat $(LOGS)/equivalence.start) )) s" | tee $(REPORTS)/equivalence.time
	touch $@

# constraints and taps of the placed design
early: $(RESULTS)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/placed.def

ci-flow: checks equivalence early

ci: ci-flow
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

clean:
	rm -rf $(RESULTS)
