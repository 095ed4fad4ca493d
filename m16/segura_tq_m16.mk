# Release 1.6: the sixteen-MAC derivative of release 1.4, included by the Makefile
#
# Release 1.4's function with 16 multiply-accumulators per engine, from the
# release's patched sources, implemented from synthesis in the first
# encoder's lane site by the base's rules in a second make. It keeps release
# 1.0.1's outline, notch, pins and supply pins, so the abstract keeps the
# outline, pins and obstructions. The macro stage has a script of its own,
# and every other stage is release 1.3's.

M16_SIGNOFF_CONFIG := signoff/$(M16).toml

# Implementation settings of the release, each decided from a placed or
# routed run (runs/m16.rst). Synthesis, spares and repairs are release 1.3's.
M16_VT ?= $(LP_VT)
M16_SYNTH_NAMES ?= $(LP_SYNTH_NAMES)
M16_PLACE_DENSITY ?= $(LP_PLACE_DENSITY)
M16_ROUTED_DESIGN_RULES ?= $(LP_ROUTED_DESIGN_RULES)
M16_SPARE_CELLS ?= $(LP_SPARE_CELLS)
M16_STAGE_SCRIPTS ?= macros:flow/m16_macros.tcl
M16_FLOW_SETTINGS ?=

# Register holds that the equivalence reference writes as x defaults of
# priority multiplexers: release 1.3's 41, and the 4-point throttle flag
# (cur_throttle) of each engine's transform core, which is a constant 0 at 8
# multiply-accumulators and a register at 16.
M16_EQUIVALENCE_X_DEFAULTS ?= 43

# The site sets the outline, so the floorplan check holds the utilization
# that the specification states for the release at the floorplan, in percent.
M16_UTILIZATION ?= 61

m16_make = $(MAKE) --no-print-directory RESULTS=$(M16_RESULTS) SYNTH_RTL="$(M16_RTL)" \
    SIGNOFF_CONFIG=$(M16_SIGNOFF_CONFIG) VT="$(M16_VT)" SYNTH_NAMES=$(M16_SYNTH_NAMES) \
    PLACE_DENSITY=$(M16_PLACE_DENSITY) ROUTED_DESIGN_RULES=$(M16_ROUTED_DESIGN_RULES) \
    SPARE_CELLS=$(M16_SPARE_CELLS) STAGE_SCRIPTS="$(M16_STAGE_SCRIPTS)" \
    FLOORPLAN_CHECK_FLAGS="--utilization $(M16_UTILIZATION)" \
    IDLE_POWER_MW=$(LP_IDLE_POWER_MW) SHIFT_POWER_MW=$(LP_SHIFT_POWER_MW) MACRO_GATE_CHECK=1 TRANSFORM_STALL_CHECK=1 \
    EQUIVALENCE_X_DEFAULTS=$(M16_EQUIVALENCE_X_DEFAULTS) $(M16_FLOW_SETTINGS)

.PHONY: release-1.6 m16-place m16-views m16-own-checks m16-equivalence m16-final-equivalence \
    m16-paths m16-picture check-lef-m16 check-pins-m16 ci-m16-signoff

# synthesis through routing, the GDS and the pictures
release-1.6: m16-sources
	$(m16_make) all image paths

# through detailed placement, with the checks of the placed design
m16-place: m16-sources
	$(m16_make) checks

m16-paths: release-1.6
	$(m16_make) paths

# the placed netlist, and the final one below, against the patched RTL
m16-equivalence: m16-sources
	$(m16_make) equivalence

m16-final-equivalence: $(M16_RESULTS)/final_equivalence.ok

$(M16_RESULTS)/final.v: | release-1.6 ;

$(M16_RESULTS)/final_equivalence.ok: VT = $(M16_VT)
$(M16_RESULTS)/final_equivalence.ok: SYNTH_NAMES = $(M16_SYNTH_NAMES)
$(M16_RESULTS)/final_equivalence.ok: EQUIVALENCE_X_DEFAULTS = $(M16_EQUIVALENCE_X_DEFAULTS)
$(M16_RESULTS)/final_equivalence.ok: $(M16_RESULTS)/final.v $(M16_RTL) tools/equivalence_job.py \
        tools/tools.mk | m16-sources
	$(call run_equivalence,$(M16_RESULTS)/final.v,$(M16_RESULTS)/final_equivalence,$(M16_RTL),$(M16_RESULTS)/synth_stages)
	touch $@

m16-views: release-1.6
	$(m16_make) release-views spare-list

m16-own-checks: m16-views
	$(m16_make) -k own-checks power-modes

m16-picture: release-1.6
	$(m16_make) pictures

# The release goes into the first site in place of releases 1.0.1 to 1.4, so
# its abstract must be release 1.0.1's file.
check-lef-m16: release-views m16-views
	$(call check_same_lef,check-lef-m16,$(M16_RESULTS)/views/$(DESIGN).lef,release 1.6)

# The pins and supply pins are release 1.3's: the PINS section of the
# release's floorplan DEF must be release 1.3's, line for line. The check
# builds nothing, so it fails where either floorplan is missing.
M16_PINS_REFERENCE ?= $(LP_RESULTS)/power.def
PINS_CHECK_NAME ?= check-pins-m16

check-pins-m16:
	@for def in $(M16_PINS_REFERENCE) $(M16_RESULTS)/power.def; do \
	    test -s $$def || { echo "FAIL $(PINS_CHECK_NAME): no $$def"; exit 1; }; done
	@if diff <(sed -n '/^PINS /,/^END PINS/p' $(M16_PINS_REFERENCE)) \
	        <(sed -n '/^PINS /,/^END PINS/p' $(M16_RESULTS)/power.def) > $(M16_RESULTS)/pins.diff \
	    && grep -q '^PINS ' $(M16_RESULTS)/power.def; then \
	    echo "PASS $(PINS_CHECK_NAME): $$(grep '^PINS ' $(M16_RESULTS)/power.def | cut -d' ' -f2) pins, the same as in $(M16_PINS_REFERENCE)"; \
	else \
	    head -20 $(M16_RESULTS)/pins.diff; \
	    echo "FAIL $(PINS_CHECK_NAME): the pins differ from those of $(M16_PINS_REFERENCE)"; exit 1; \
	fi

# Sign-off checks of the release's sources and bench in CI
M16_CI_CHECKS ?= lock,design,bench

ci-m16-signoff: m16-sources
	signoff run $(M16_SIGNOFF_CONFIG) --only $(M16_CI_CHECKS)

# any stage or target of the release's make, such as m16-global_route
m16-%: m16-sources
	$(m16_make) $*
