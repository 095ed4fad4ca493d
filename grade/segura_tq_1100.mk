# Release 1.2: the 1.1 GHz grade of the release 1.1 lane, included by the Makefile
#
# The grade is built from release 1.1's patched sources by the base's own
# rules, in a second make whose results folder, constraints, sign-off
# configuration and implementation settings are the grade's. The floorplan,
# notch, macros, pins and supply grid come from the same scripts as release
# 1.0.1, so the abstract keeps the outline, pins and obstructions.

GRADE := segura_tq_1100
GRADE_RESULTS := $(BUILD)/$(GRADE)
GRADE_SDC_FUNC := constraints/$(GRADE)_func.sdc
GRADE_SDC_SHIFT := constraints/$(GRADE)_shift.sdc
GRADE_SIGNOFF_CONFIG := signoff/$(GRADE).toml

# Implementation settings of the grade, each decided from a placed or routed
# run (runs/grade_1100.rst). Synthesis maps for the grade's own period, from
# LVT and RVT: the placed paths met 909 ps without SLVT. Registers keep the
# names that the sign-off command's RTL reader gives the bits of unpacked
# arrays, so that its rtl check pairs every register by name. Slew is repaired
# again after the routed hold repair (flow/eco.tcl).
GRADE_VT ?= LVT RVT
GRADE_SYNTH_NAMES ?= slang
GRADE_PLACE_DENSITY ?= 0.62
GRADE_ROUTED_DESIGN_RULES ?= 1
GRADE_FLOW_SETTINGS ?=

grade_make = $(MAKE) --no-print-directory RESULTS=$(GRADE_RESULTS) SYNTH_RTL="$(ECO_RTL)" \
    SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) \
    VT="$(GRADE_VT)" SYNTH_NAMES=$(GRADE_SYNTH_NAMES) PLACE_DENSITY=$(GRADE_PLACE_DENSITY) \
    ROUTED_DESIGN_RULES=$(GRADE_ROUTED_DESIGN_RULES) $(GRADE_FLOW_SETTINGS)

.PHONY: release-1.2 grade-place grade-views grade-own-checks grade-equivalence grade-paths check-lef-grade \
    ci-grade-signoff ci-grade-flow

# synthesis through routing, the GDS and the pictures
release-1.2: eco-sources
	$(grade_make) all image paths

# through detailed placement, with the checks of the placed design
grade-place: eco-sources
	$(grade_make) checks

grade-paths: release-1.2
	$(grade_make) paths

grade-equivalence: eco-sources
	$(grade_make) equivalence

grade-views: release-1.2
	$(grade_make) release-views

grade-own-checks: grade-views
	$(grade_make) -k own-checks

# The chip places either grade at the same array site, so the grade's
# abstract must hold release 1.0.1's outline, pins and obstructions.
check-lef-grade: release-views grade-views
	$(call check_same_lef,check-lef-grade,$(GRADE_RESULTS)/views/$(DESIGN).lef,the 1.1 GHz grade)

# Sign-off checks of the grade's sources and bench in CI, and its flow through
# global placement with the checks of the placed design and the early run.
GRADE_CI_CHECKS ?= lock,design,bench

ci-grade-signoff: eco-sources
	signoff run $(GRADE_SIGNOFF_CONFIG) --only $(GRADE_CI_CHECKS)

ci-grade-flow: eco-sources
	$(grade_make) ci-flow

# any stage or target of the grade's make, such as grade-global_route
grade-%: eco-sources
	$(grade_make) $*
