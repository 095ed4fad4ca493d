# Release 1.3: the low-power base of the release 1.1 lane, included by the Makefile
#
# The release is built from release 1.1's patched sources with the macro
# clock gates of its own patch, by the base's rules in a second make whose
# results folder, sign-off configuration and implementation settings are the
# release's. It keeps release 1.0.1's constraints, floorplan, notch, macros,
# pins and supply grid, so the abstract keeps the outline, pins and
# obstructions.

LP_SIGNOFF_CONFIG := signoff/$(LP).toml

# Implementation settings of the release, each decided from a placed or
# routed run (runs/low_power.rst). Registers keep the names that the sign-off
# command's RTL reader gives the bits of unpacked arrays, as in the grade.
# Islands of spare cells are added after global placement, and slew is
# repaired again after the routed hold repair.
LP_VT ?= LVT RVT
LP_SYNTH_NAMES ?= slang
LP_PLACE_DENSITY ?= 0.62
LP_ROUTED_DESIGN_RULES ?= 1
LP_SPARE_CELLS ?= 1
LP_FLOW_SETTINGS ?=

# power of an idle lane and of scan shift at SS, at most, in mW
LP_IDLE_POWER_MW ?= 5.0
LP_SHIFT_POWER_MW ?= 10.0

lp_make = $(MAKE) --no-print-directory RESULTS=$(LP_RESULTS) SYNTH_RTL="$(LP_RTL)" \
    SIGNOFF_CONFIG=$(LP_SIGNOFF_CONFIG) VT="$(LP_VT)" SYNTH_NAMES=$(LP_SYNTH_NAMES) \
    PLACE_DENSITY=$(LP_PLACE_DENSITY) ROUTED_DESIGN_RULES=$(LP_ROUTED_DESIGN_RULES) \
    SPARE_CELLS=$(LP_SPARE_CELLS) IDLE_POWER_MW=$(LP_IDLE_POWER_MW) SHIFT_POWER_MW=$(LP_SHIFT_POWER_MW) \
    MACRO_GATE_CHECK=1 $(LP_FLOW_SETTINGS)

.PHONY: release-1.3 lp-place lp-views lp-own-checks lp-equivalence lp-paths lp-power-modes check-lef-lp \
    ci-lp-signoff

# synthesis through routing, the GDS and the pictures
release-1.3: lp-sources
	$(lp_make) all image paths

# through detailed placement, with the checks of the placed design
lp-place: lp-sources
	$(lp_make) checks

lp-paths: release-1.3
	$(lp_make) paths

lp-equivalence: lp-sources
	$(lp_make) equivalence

lp-power-modes: release-1.3
	$(lp_make) power-modes

lp-views: release-1.3
	$(lp_make) release-views spare-list

lp-own-checks: lp-views
	$(lp_make) -k own-checks power-modes

# The chip places every release at the same array site, so the abstract of
# release 1.3 must hold release 1.0.1's outline, pins and obstructions.
check-lef-lp: release-views lp-views
	$(call check_same_lef,check-lef-lp,$(LP_RESULTS)/views/$(DESIGN).lef,release 1.3)

# Sign-off checks of the release's sources and bench in CI, and its flow
# through global placement with the checks of the placed design and the
# early run.
LP_CI_CHECKS ?= lock,design,bench

ci-lp-signoff: lp-sources
	signoff run $(LP_SIGNOFF_CONFIG) --only $(LP_CI_CHECKS)

# any stage or target of the release's make, such as lp-global_route
lp-%: lp-sources
	$(lp_make) $*
