# Release 1.7: the 1.1 GHz grade of the sixteen-MAC lane, included by the Makefile
#
# Release 1.6's lane with the release 1.7 patch, implemented from synthesis
# for a 909 ps core clock in the first encoder's lane site, in a second make
# whose results folder, constraints, sign-off configuration and settings are
# the release's. The floorplan, notch, pins and supply grid are release 1.6's.

M16_1100_SDC_FUNC := $(GRADE_SDC_FUNC)
M16_1100_SDC_SHIFT := constraints/$(M16_1100)_shift.sdc
M16_1100_SIGNOFF_CONFIG := signoff/$(M16_1100).toml

# Implementation settings of the release, each decided from a placed or
# routed run (runs/m16_1100.rst). Synthesis maps for 909 ps from LVT and RVT,
# as for release 1.2.
M16_1100_VT ?= LVT RVT
M16_1100_SYNTH_NAMES ?= slang
M16_1100_PLACE_DENSITY ?= $(M16_PLACE_DENSITY)
M16_1100_ROUTED_DESIGN_RULES ?= $(M16_ROUTED_DESIGN_RULES)
M16_1100_SPARE_CELLS ?= $(M16_SPARE_CELLS)
M16_1100_STAGE_SCRIPTS ?= $(M16_STAGE_SCRIPTS)
M16_1100_FLOW_SETTINGS ?=
M16_1100_EQUIVALENCE_X_DEFAULTS ?= $(M16_EQUIVALENCE_X_DEFAULTS)
M16_1100_UTILIZATION ?= $(M16_UTILIZATION)

# The macro gates close while scan_en is high, so their check also shifts.
M16_1100_MACRO_GATE_BENCH ?= tests/gating/segura_macro_gate_shift_tb.sv
M16_1100_MACRO_GATE_TOP ?= segura_macro_gate_shift_tb

m16_1100_make = $(MAKE) --no-print-directory RESULTS=$(M16_1100_RESULTS) SYNTH_RTL="$(M16_1100_RTL)" \
    SDC_FUNC=$(M16_1100_SDC_FUNC) SDC_SHIFT=$(M16_1100_SDC_SHIFT) SIGNOFF_CONFIG=$(M16_1100_SIGNOFF_CONFIG) \
    VT="$(M16_1100_VT)" SYNTH_NAMES=$(M16_1100_SYNTH_NAMES) PLACE_DENSITY=$(M16_1100_PLACE_DENSITY) \
    ROUTED_DESIGN_RULES=$(M16_1100_ROUTED_DESIGN_RULES) SPARE_CELLS=$(M16_1100_SPARE_CELLS) \
    STAGE_SCRIPTS="$(M16_1100_STAGE_SCRIPTS)" FLOORPLAN_CHECK_FLAGS="--utilization $(M16_1100_UTILIZATION)" \
    IDLE_POWER_MW=$(LP_IDLE_POWER_MW) SHIFT_POWER_MW=$(LP_SHIFT_POWER_MW) MACRO_GATE_CHECK=1 TRANSFORM_STALL_CHECK=1 \
    MACRO_GATE_BENCH=$(M16_1100_MACRO_GATE_BENCH) MACRO_GATE_TOP=$(M16_1100_MACRO_GATE_TOP) SHIFT_MACRO_GATES_CLOSED=1 \
    EQUIVALENCE_X_DEFAULTS=$(M16_1100_EQUIVALENCE_X_DEFAULTS) $(M16_1100_FLOW_SETTINGS)

.PHONY: release-1.7 m16-1100-place m16-1100-views m16-1100-own-checks m16-1100-equivalence \
    m16-1100-final-equivalence m16-1100-paths m16-1100-picture check-lef-m16-1100 check-pins-m16-1100 \
    ci-m16-1100-signoff m16-at-909

# synthesis through routing, the GDS and the pictures
release-1.7: m16-1100-sources
	$(m16_1100_make) all image paths

# through detailed placement, with the checks of the placed design
m16-1100-place: m16-1100-sources
	$(m16_1100_make) checks

m16-1100-paths: release-1.7
	$(m16_1100_make) paths

# the placed netlist, and the final one below, against the patched RTL
m16-1100-equivalence: m16-1100-sources
	$(m16_1100_make) equivalence

m16-1100-final-equivalence: $(M16_1100_RESULTS)/final_equivalence.ok

$(M16_1100_RESULTS)/final.v: | release-1.7 ;

$(M16_1100_RESULTS)/final_equivalence.ok: VT = $(M16_1100_VT)
$(M16_1100_RESULTS)/final_equivalence.ok: SYNTH_NAMES = $(M16_1100_SYNTH_NAMES)
$(M16_1100_RESULTS)/final_equivalence.ok: EQUIVALENCE_X_DEFAULTS = $(M16_1100_EQUIVALENCE_X_DEFAULTS)
$(M16_1100_RESULTS)/final_equivalence.ok: $(M16_1100_RESULTS)/final.v $(M16_1100_RTL) tools/equivalence_job.py \
        tools/tools.mk | m16-1100-sources
	$(call run_equivalence,$(M16_1100_RESULTS)/final.v,$(M16_1100_RESULTS)/final_equivalence,$(M16_1100_RTL),$(M16_1100_RESULTS)/synth_stages)
	touch $@

m16-1100-views: release-1.7
	$(m16_1100_make) release-views spare-list

m16-1100-own-checks: m16-1100-views
	$(m16_1100_make) -k own-checks power-modes

m16-1100-picture: release-1.7
	$(m16_1100_make) pictures

# The release goes into the first site in place of releases 1.0.1 to 1.6, so
# its abstract must be release 1.0.1's file.
check-lef-m16-1100: release-views m16-1100-views
	$(call check_same_lef,check-lef-m16-1100,$(M16_1100_RESULTS)/views/$(DESIGN).lef,release 1.7)

# The pins and supply pins are release 1.3's, as are release 1.6's.
check-pins-m16-1100:
	@$(MAKE) --no-print-directory check-pins-m16 M16_RESULTS=$(M16_1100_RESULTS) PINS_CHECK_NAME=$@

# Release 1.6's routed layout timed with the release's functional SDC at
# 909 ps: every failing endpoint and the port and macro paths in full, which
# set the release 1.7 patch and the first run.
M16_AT_909 := $(M16_1100_RESULTS)/m16_at_909

m16-at-909: release-1.6
	@rm -rf $(M16_AT_909) && mkdir -p $(M16_AT_909)
	env RESULTS_DIR=$(M16_RESULTS) SDC_FILE=$(M16_1100_SDC_FUNC) SHIFT_SDC_FILE=$(M16_1100_SDC_SHIFT) \
	    PATHS_DIR=$(M16_AT_909) PATHS_SPEF=$(M16_RESULTS)/final.spef FLOW_VT="$(M16_VT)" \
	    $(call run_layout,scripts/failing_paths.tcl,$(M16_AT_909)/failing_paths.log)
	@cat $(M16_AT_909)/totals.txt

# Sign-off checks of the release's sources and bench in CI
M16_1100_CI_CHECKS ?= lock,design,bench

ci-m16-1100-signoff: m16-1100-sources
	signoff run $(M16_1100_SIGNOFF_CONFIG) --only $(M16_1100_CI_CHECKS)

# any stage or target of the release's make, such as m16-1100-global_route
m16-1100-%: m16-1100-sources
	$(m16_1100_make) $*
