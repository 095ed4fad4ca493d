# Release 1.5: the compact derivative of release 1.4, included by the Makefile
#
# Release 1.4's function, from release 1.4's patched sources, implemented
# from synthesis in the second encoder's smaller lane site by the base's rules
# in a second make. The floorplan, macro, pin and grid stages have scripts of
# their own, and every other stage is release 1.3's.

COMPACT_SIGNOFF_CONFIG := signoff/$(COMPACT).toml

# Implementation settings of the release, each decided from a placed or
# routed run (runs/compact.rst). Synthesis, spares and repairs are release
# 1.3's.
COMPACT_VT ?= $(LP_VT)
COMPACT_SYNTH_NAMES ?= $(LP_SYNTH_NAMES)
COMPACT_PLACE_DENSITY ?= 0.70
COMPACT_ROUTED_DESIGN_RULES ?= $(LP_ROUTED_DESIGN_RULES)
COMPACT_SPARE_CELLS ?= $(LP_SPARE_CELLS)
COMPACT_STAGE_SCRIPTS ?= floorplan:flow/compact_floorplan.tcl macros:flow/compact_macros.tcl
# The feed column (69 pins, 13.2 um) ends 2.4 um short of the residual
# buffer's halo, over the narrower west region's rows.
COMPACT_FEED_COLUMN_X ?= 5.772
COMPACT_FLOW_SETTINGS ?=

# the site: bounding box at most, in um2, and the notch in um
COMPACT_SITE_AREA ?= 23200
COMPACT_NOTCH ?= 54.972 41.580

compact_make = $(MAKE) --no-print-directory RESULTS=$(COMPACT_RESULTS) SYNTH_RTL="$(COMPACT_RTL)" \
    SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG) VT="$(COMPACT_VT)" SYNTH_NAMES=$(COMPACT_SYNTH_NAMES) \
    PLACE_DENSITY=$(COMPACT_PLACE_DENSITY) ROUTED_DESIGN_RULES=$(COMPACT_ROUTED_DESIGN_RULES) \
    SPARE_CELLS=$(COMPACT_SPARE_CELLS) STAGE_SCRIPTS="$(COMPACT_STAGE_SCRIPTS)" FEED_COLUMN_X=$(COMPACT_FEED_COLUMN_X) \
    FLOORPLAN_CHECK_FLAGS="--site-area $(COMPACT_SITE_AREA) --notch $(COMPACT_NOTCH)" \
    IDLE_POWER_MW=$(LP_IDLE_POWER_MW) SHIFT_POWER_MW=$(LP_SHIFT_POWER_MW) MACRO_GATE_CHECK=1 \
    $(COMPACT_FLOW_SETTINGS)

.PHONY: release-1.5 compact-place compact-views compact-own-checks compact-equivalence compact-final-equivalence \
    compact-paths compact-picture ci-compact-signoff

# synthesis through routing, the GDS and the pictures
release-1.5: compact-sources
	$(compact_make) all image paths

# through detailed placement, with the checks of the placed design
compact-place: compact-sources
	$(compact_make) checks

compact-paths: release-1.5
	$(compact_make) paths

# the placed netlist, and the final one below, against the patched RTL
compact-equivalence: compact-sources
	$(compact_make) equivalence

compact-final-equivalence: $(COMPACT_RESULTS)/final_equivalence.ok

$(COMPACT_RESULTS)/final.v: | release-1.5 ;

$(COMPACT_RESULTS)/final_equivalence.ok: VT = $(COMPACT_VT)
$(COMPACT_RESULTS)/final_equivalence.ok: SYNTH_NAMES = $(COMPACT_SYNTH_NAMES)
$(COMPACT_RESULTS)/final_equivalence.ok: $(COMPACT_RESULTS)/final.v $(COMPACT_RTL) tools/equivalence_job.py \
        tools/tools.mk | compact-sources
	$(call run_equivalence,$(COMPACT_RESULTS)/final.v,$(COMPACT_RESULTS)/final_equivalence,$(COMPACT_RTL),$(COMPACT_RESULTS)/synth_stages)
	touch $@

compact-views: release-1.5
	$(compact_make) release-views spare-list

compact-own-checks: compact-views
	$(compact_make) -k own-checks power-modes

compact-picture: release-1.5
	$(compact_make) pictures

# Sign-off checks of the release's sources and bench in CI
COMPACT_CI_CHECKS ?= lock,design,bench

ci-compact-signoff: compact-sources
	signoff run $(COMPACT_SIGNOFF_CONFIG) --only $(COMPACT_CI_CHECKS)

# any stage or target of the release's make, such as compact-global_route
compact-%: compact-sources
	$(compact_make) $*
