# Segura-TQ lane, ASAP7 hard macro

SHELL := /bin/bash
DESIGN := segura_tq
BUILD ?= build

# The layout repeats exactly only at a fixed thread count, and the recorded
# runs used 4.
NUM_THREADS ?= 4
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
# names of the bits of unpacked arrays, by element unless set (tools/tools.mk)
SYNTH_NAMES ?=

# layout settings
PLACE_DENSITY ?= 0.62
# 1 repairs slew, capacitance and fanout after the routed hold repair
ROUTED_DESIGN_RULES ?=
export ROUTED_DESIGN_RULES
# x of the first feed pin, um, where a derivative's west region moves the
# feed column (flow/pins.tcl)
FEED_COLUMN_X ?=
ifneq ($(FEED_COLUMN_X),)
export FEED_COLUMN_X
endif
# 1 adds islands of spare cells after global placement (flow/spares.tcl),
# which the scan chains then take in
SPARE_CELLS ?=
export SPARE_CELLS
export STITCH_FROM := $(if $(SPARE_CELLS),spares,global_place)

LIBERTY_GROUPS := SEQ INVBUF SIMPLE AO OA
EQUIVALENCE_LIBS = $(foreach vt,$(VT),$(foreach group,$(LIBERTY_GROUPS),\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

include tools/tools.mk

comma := ,

# settings that the layout scripts read
export PLATFORM_DIR
export FLOW_VT := $(VT)
export FLOW_DIR := flow
export DESIGN_NAME := $(DESIGN)
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export SDC_FILE := $(SDC_FUNC)
export SHIFT_SDC_FILE := $(SDC_SHIFT)
export NUM_THREADS
export PLACE_DENSITY

STAGES := floorplan macros pins scan_swap power global_place $(if $(SPARE_CELLS),spares) scan_stitch place cts \
    global_route route eco final
FLOW_COMMON := flow/libraries.tcl $(SDC_FUNC)

.PHONY: all synth $(STAGES) timing paths power-modes gds image pictures views release-views spare-list checks equivalence early ci ci-flow \
    ci-signoff signoff clean FORCE
.DELETE_ON_ERROR:

all: checks timing gds

synth: $(RESULTS)/synth.v
$(foreach stage,$(STAGES),$(eval $(stage): $(RESULTS)/$(stage).odb))
checks: $(RESULTS)/checks.ok
timing: $(REPORTS)/timing_figures.txt
paths: $(REPORTS)/worst_paths.txt
gds: $(RESULTS)/final.gds
image: $(RESULTS)/final.png
pictures: $(RESULTS)/final_units.png $(RESULTS)/final_clock_tree.png $(if $(SPARE_CELLS),$(RESULTS)/final_spares.png)
equivalence: $(RESULTS)/equivalence.ok

# Content stamps
# A stage runs again only when the content of its inputs or its settings
# changes. Each stamp holds a sha256 of them and is rewritten only when that
# sum differs, so its date moves only then. The new sum goes to a file of the
# make's own, because two makes of CI can stamp the same copy at once. Files under the build folder are
# named as under the default one, so that a copy of the folder elsewhere
# (BUILD=/other/place) keeps its stamps and does not run the flow again.
%.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	{ sha256sum $(filter-out FORCE,$^) | sed 's|  $(BUILD)/|  build/|'; echo '$(STAMP_SETTINGS)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

FORCE:

# synthesis
$(RESULTS)/synth.v.sha256: STAMP_SETTINGS = $(strip $(VT) $(SYNTH_EFFORT) $(NUM_THREADS) $(MACROS) $(SYNTH_NAMES))
$(RESULTS)/synth.v.sha256: $(SYNTH_RTL) $(SDC_FUNC) tools/synthesis.tcl tools/tools.mk

$(RESULTS)/synth.v: $(RESULTS)/synth.v.sha256
	@mkdir -p $(REPORTS) $(LOGS)
	rm -rf $(RESULTS)/synth_stages && mkdir -p $(RESULTS)/synth_stages
	@date +%s > $(LOGS)/synth.start
	$(call run_synthesis,$@,$(RESULTS)/synth_stages,$(REPORTS),$(LOGS)/synth.log)
	@echo "synth $$(( $$(date +%s) - $$(cat $(LOGS)/synth.start) )) s" | tee $(REPORTS)/synth.time

# Layout stages
# Each stage reads the previous stage's database and writes its own, with a
# DEF where another tool reads the result. A derivative in another outline
# gives a stage a script of its own (STAGE_SCRIPTS=floorplan:flow/other.tcl).
STAGE_SCRIPTS ?=
stage_script = $(or $(patsubst $(1):%,%,$(filter $(1):%,$(STAGE_SCRIPTS))),flow/$(1).tcl)

define layout_stage
$(RESULTS)/$(1).odb.sha256: STAMP_SETTINGS = $(strip $(VT) $(NUM_THREADS) $(PLACE_DENSITY) $(ROUTED_DESIGN_RULES) \
    $(SPARE_CELLS) $(FEED_COLUMN_X))
$(RESULTS)/$(1).odb.sha256: $(2) $(call stage_script,$(1)) $(FLOW_COMMON)

$(RESULTS)/$(1).odb $(3) &: $(RESULTS)/$(1).odb.sha256
	@mkdir -p $(REPORTS) $(LOGS)
	@date +%s > $(LOGS)/$(1).start
	$$(call run_layout,$(call stage_script,$(1)),$(LOGS)/$(1).log)
	@echo "$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(LOGS)/$(1).start) )) s" | tee $(REPORTS)/$(1).time
endef

$(eval $(call layout_stage,floorplan,$(RESULTS)/synth.v))
$(eval $(call layout_stage,macros,$(RESULTS)/floorplan.odb))
$(eval $(call layout_stage,pins,$(RESULTS)/macros.odb))
$(eval $(call layout_stage,scan_swap,$(RESULTS)/pins.odb))
$(eval $(call layout_stage,power,$(RESULTS)/scan_swap.odb,$(RESULTS)/power.def))
$(eval $(call layout_stage,global_place,$(RESULTS)/power.odb))
$(if $(SPARE_CELLS),$(eval $(call layout_stage,spares,$(RESULTS)/global_place.odb)))
$(eval $(call layout_stage,scan_stitch,$(RESULTS)/$(STITCH_FROM).odb,$(RESULTS)/scan_stitch.v))
$(eval $(call layout_stage,place,$(RESULTS)/scan_stitch.odb,$(RESULTS)/placed.def $(RESULTS)/place.v))

# Stages after placement time both corners and both modes.
LATE_COMMON := flow/corners.tcl $(SDC_SHIFT)
$(eval $(call layout_stage,cts,$(RESULTS)/place.odb $(LATE_COMMON)))
$(eval $(call layout_stage,global_route,$(RESULTS)/cts.odb $(LATE_COMMON)))
$(eval $(call layout_stage,route,$(RESULTS)/global_route.odb $(LATE_COMMON)))

# Hold repair on the routed database with extracted parasitics, and an
# incremental route of the nets that it touched.
$(eval $(call layout_stage,eco,$(RESULTS)/route.odb $(LATE_COMMON)))
$(eval $(call layout_stage,final,$(RESULTS)/eco.odb $(LATE_COMMON),$(RESULTS)/final.def $(RESULTS)/final.v))

# Timing after routing
# Extracted parasitics at both corners in both modes, with the SPEF.
$(REPORTS)/timing_figures.txt.sha256: STAMP_SETTINGS = $(VT) $(NUM_THREADS)
$(REPORTS)/timing_figures.txt.sha256: $(RESULTS)/final.odb flow/timing.tcl $(FLOW_COMMON) $(LATE_COMMON)

$(REPORTS)/timing_figures.txt $(RESULTS)/final.spef &: $(REPORTS)/timing_figures.txt.sha256
	@date +%s > $(LOGS)/timing.start
	$(call run_layout,flow/timing.tcl,$(LOGS)/timing.log)
	@echo "timing $$(( $$(date +%s) - $$(cat $(LOGS)/timing.start) )) s" | tee $(REPORTS)/timing.time

# Worst paths after routing
# The few worst setup paths at SS and hold paths at FF of each kind, in both
# modes, for the run records.
PATHS_COUNT ?= 3

$(REPORTS)/worst_paths.txt: $(RESULTS)/final.odb $(RESULTS)/final.spef scripts/worst_paths.tcl \
        scripts/worst_paths.py $(FLOW_COMMON) $(LATE_COMMON)
	@rm -rf $(REPORTS)/worst_paths && mkdir -p $(REPORTS)/worst_paths
	PATHS_DIR=$(REPORTS)/worst_paths PATHS_SPEF=$(RESULTS)/final.spef PATHS_COUNT=$(PATHS_COUNT) \
	    $(call run_layout,scripts/worst_paths.tcl,$(LOGS)/worst_paths.log)
	python3 scripts/worst_paths.py --reports $(REPORTS)/worst_paths --count $(PATHS_COUNT) --output $@ \
	    --source "$(RESULTS)/final.odb with final.spef, commit $$(git describe --always --dirty 2>/dev/null || echo unknown)"

# Power of scan shift and of an idle lane
# Estimates at SS for the modes that the sign-off workload does not run, and
# the slew and load at the clock ports at SS and FF. They read the routed
# database unless given another database or SPEF. A release with power limits
# for the two modes fails above either (IDLE_POWER_MW, SHIFT_POWER_MW), and
# one whose macro clock gates take scan_en fails where any of them can open
# in shift (SHIFT_MACRO_GATES_CLOSED=1).
SHIFT_MACRO_GATES_CLOSED ?=
POWER_ODB ?= $(RESULTS)/final.odb
POWER_SPEF ?= $(RESULTS)/final.spef

power-modes: $(REPORTS)/power_modes.txt

$(REPORTS)/power_modes.txt: $(POWER_ODB) $(POWER_SPEF) scripts/power_modes.tcl $(FLOW_COMMON) $(LATE_COMMON)
	@mkdir -p $(REPORTS) $(LOGS)
	@rm -f $@
	@date +%s > $(LOGS)/power_modes.start
	@env POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_REPORT=$@ \
	    IDLE_POWER_MW=$(IDLE_POWER_MW) SHIFT_POWER_MW=$(SHIFT_POWER_MW) SHIFT_MACRO_GATES_CLOSED=$(SHIFT_MACRO_GATES_CLOSED) \
	    $(call run_layout_check,scripts/power_modes.tcl,$(LOGS)/power_modes.log)
	@if [ "$$(cat $(LOGS)/power_modes.log.status)" != 0 ] || [ ! -s $@ ]; then \
	    grep -h "ERROR\|^Error" $(LOGS)/power_modes.log | tail -3; \
	    echo "power modes: failed with status $$(cat $(LOGS)/power_modes.log.status), see $(LOGS)/power_modes.log"; \
	    rm -f $@; exit 1; fi
	@cat $@
	@echo "power_modes $$(( $$(date +%s) - $$(cat $(LOGS)/power_modes.start) )) s" | tee $(REPORTS)/power_modes.time

# GDS
# The routed DEF is streamed with the platform's layer map, and the kit's cell
# layouts are merged in. The SRAM and regfile macros are abstracts without a
# layout of their own.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
vt_tag = $(patsubst %VT,%,$(1))
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(RESULTS)/final.gds.sha256: STAMP_SETTINGS = $(VT) $(MACROS)
$(RESULTS)/final.gds.sha256: $(RESULTS)/final.def scripts/merge_gds.py

$(RESULTS)/final.gds: $(RESULTS)/final.gds.sha256
	@date +%s > $(LOGS)/gds.start
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(RESULTS)/final.def --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	    --allow-empty 'fake.*' --output $@ > $(LOGS)/gds.log 2>&1 || { tail -5 $(LOGS)/gds.log; exit 1; }
	@tail -1 $(LOGS)/gds.log
	@echo "gds $$(( $$(date +%s) - $$(cat $(LOGS)/gds.start) )) s" | tee $(REPORTS)/gds.time

# Picture of the routed macro for the README
$(RESULTS)/final.png.sha256: $(RESULTS)/final.def flow/image.tcl

$(RESULTS)/final.png: $(RESULTS)/final.png.sha256
	env IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl > $(LOGS)/image.log 2>&1 \
	    || { tail -5 $(LOGS)/image.log; exit 1; }
	@test -s $@

# Pictures of the units and of the clock tree
# Highlights need the viewer's window, which runs offscreen here. It drops
# the exit status of a script that ends, and stays open after an error until
# the time budget ends it. So a picture is good only when the session ended
# in time and its log says that the picture was saved. The picture is then
# written again with a palette, at about a sixth of the size.
PICTURE_WIDTH ?= 1200
PICTURE_BUDGET ?= 600

$(RESULTS)/final_%.png.sha256: STAMP_SETTINGS = $(PICTURE_WIDTH)
$(RESULTS)/final_units.png.sha256: $(RESULTS)/final.def flow/image_units.tcl flow/picture.tcl flow/libraries.tcl \
    scripts/palette_png.py
$(RESULTS)/final_clock_tree.png.sha256: $(RESULTS)/final.def flow/image_clock_tree.tcl flow/picture.tcl \
    flow/libraries.tcl scripts/palette_png.py
$(RESULTS)/final_spares.png.sha256: $(RESULTS)/final.def flow/image_spares.tcl flow/picture.tcl flow/libraries.tcl \
    scripts/palette_png.py

$(RESULTS)/final_%.png: $(RESULTS)/final_%.png.sha256
	@mkdir -p $(LOGS)
	@rm -f $(RESULTS)/final_$*_full.png
	env IMAGE_FILE=$(RESULTS)/final_$*_full.png IMAGE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	    timeout $(PICTURE_BUDGET) openroad -gui -no_init -threads 4 flow/image_$*.tcl > $(LOGS)/image_$*.log 2>&1; \
	    status=$$?; \
	    if [ $$status != 0 ] || ! grep -qx "image: saved $(RESULTS)/final_$*_full.png" $(LOGS)/image_$*.log \
	        || [ ! -s $(RESULTS)/final_$*_full.png ]; then \
	        grep -h "^image:\|ERROR" $(LOGS)/image_$*.log | tail -3; \
	        echo "picture $* failed (status $$status), see $(LOGS)/image_$*.log"; exit 1; fi
	python3 scripts/palette_png.py $(RESULTS)/final_$*_full.png $@

# Hand-off views
# GDS, LEF abstract, netlists and the SDC of each mode, SPEF at SS, TT and FF,
# and Liberty for each mode at each corner, all from the routed macro of one
# release (make views writes those of both, see Release 1.1 below). Each
# corner is written in a session of its own, which writes the functional model
# and then the shift model. The SS session also writes the views that do not
# depend on the corner. The views are then held to the routed DEF.
VIEWS := $(RESULTS)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(RESULTS)/views_$(mode).sdc)
VIEW_COMMON := $(RESULTS)/final.odb flow/views.tcl flow/abstract.tcl flow/corners.tcl $(FLOW_COMMON) $(VIEW_SDCS) $(SDC_SHIFT)
corner_views = $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode)_$(1).lib) $(VIEWS)/$(DESIGN)_$(1).spef
DESIGN_VIEWS := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_phys.v \
    $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc

release-views: $(VIEWS)/$(DESIGN).gds $(foreach corner,$(VIEW_CORNERS),$(call corner_views,$(corner))) $(DESIGN_VIEWS) \
        $(RESULTS)/final.def scripts/check_views.py
	python3 scripts/check_views.py --views $(VIEWS) --design $(DESIGN) --def $(RESULTS)/final.def \
	    --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) | tee $(REPORTS)/check_views.txt; exit $${PIPESTATUS[0]}

# The spare cells for later metal-only changes, where the release has them
spare-list: $(VIEWS)/$(DESIGN)_spares.txt

$(VIEWS)/$(DESIGN)_spares.txt: $(RESULTS)/final.def scripts/spare_list.py
	@mkdir -p $(@D)
	python3 scripts/spare_list.py --def $< --output $@

# The Liberty views are written from copies of the mode SDCs whose driving
# cell leaves out the clock ports, because a model writer can fold the clock
# driver's delay (about 25 ps) into every arc. Ours was seen not to, so the
# copies are a guard. The data inputs keep their driver, and a copy is
# refused if a set_driving_cell line could still reach a clock port.
$(RESULTS)/views_func.sdc: $(SDC_FUNC)
$(RESULTS)/views_shift.sdc: $(SDC_SHIFT)
$(VIEW_SDCS):
	@mkdir -p $(@D)
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@.new
	@if grep '^set_driving_cell' $@.new | grep -qv -- '\[all_inputs -no_clocks\]$$'; then \
	    echo "views: a set_driving_cell line of $< may reach a clock port"; rm $@.new; exit 1; fi
	@mv $@.new $@

define view_session
$(RESULTS)/views_$(1).sha256: STAMP_SETTINGS = $(VT)
$(RESULTS)/views_$(1).sha256: $(VIEW_COMMON)

$(call corner_views,$(1)) $(2) &: $(RESULTS)/views_$(1).sha256
	@mkdir -p $(VIEWS) $(REPORTS) $(LOGS)
	@date +%s > $(LOGS)/views_$(1).start
	VIEW_CORNER=$(1) VIEWS_DIR=$(VIEWS) VIEW_FUNC_SDC=$(RESULTS)/views_func.sdc VIEW_SHIFT_SDC=$(RESULTS)/views_shift.sdc \
	    $$(call run_layout,flow/views.tcl,$(LOGS)/views_$(1).log)
	@grep -h "^views:" $(LOGS)/views_$(1).log
	@echo "views_$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(LOGS)/views_$(1).start) )) s" | tee $(REPORTS)/views_$(1).time
endef

$(eval $(call view_session,ss,$(DESIGN_VIEWS)))
$(eval $(call view_session,tt))
$(eval $(call view_session,ff))

# The GDS is the merged layout that sign-off reads, linked where the file
# system allows it.
$(VIEWS)/$(DESIGN).gds: $(RESULTS)/final.gds
	@mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp $< $@

# Checks after global placement
# Constraints, macros and supply nets on the stitched global placement, then
# the floorplan and scan targets on the floorplan and the placed design. A
# derivative whose site sets the outline gives the site's limits instead of
# the utilization target (FLOORPLAN_CHECK_FLAGS).
FLOORPLAN_CHECK_FLAGS ?=
$(RESULTS)/checks.ok: $(RESULTS)/scan_stitch.odb $(RESULTS)/power.def $(RESULTS)/placed.def \
        flow/checks.tcl scripts/check_floorplan.py $(FLOW_COMMON) $(SDC_SHIFT)
	@mkdir -p $(REPORTS) $(LOGS)
	CHECK_STAGE=scan_stitch CHECK_MODE=func CHECK_SDC=$(SDC_FUNC) $(call run_layout,flow/checks.tcl,$(LOGS)/checks_func.log)
	@grep -h "^checks:" $(LOGS)/checks_func.log
	CHECK_STAGE=scan_stitch CHECK_MODE=shift CHECK_SDC=$(SDC_SHIFT) $(call run_layout,flow/checks.tcl,$(LOGS)/checks_shift.log)
	@grep -h "^checks:" $(LOGS)/checks_shift.log
	python3 scripts/check_floorplan.py --platform $(PLATFORM_DIR) --vt $(VT) --flow flow \
	    --floorplan $(RESULTS)/power.def --placed $(RESULTS)/placed.def $(if $(SPARE_CELLS),--spares) \
	    $(FLOORPLAN_CHECK_FLAGS) | tee $(REPORTS)/check_floorplan.txt; \
	    exit $${PIPESTATUS[0]}
	touch $@

# equivalence of the last netlist with the RTL
$(RESULTS)/equivalence.ok: $(RESULTS)/place.v $(SYNTH_RTL) tools/equivalence_job.py tools/tools.mk
	@date +%s > $(LOGS)/equivalence.start
	$(call run_equivalence,$(RESULTS)/place.v,$(RESULTS)/equivalence)
	@echo "equivalence $$(( $$(date +%s) - $$(cat $(LOGS)/equivalence.start) )) s" | tee $(REPORTS)/equivalence.time
	touch $@

# constraints and taps of the placed design, in a folder of the design's own
early: $(RESULTS)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/placed.def --out $(RESULTS)/early

ci-flow: checks equivalence early

# CI runs every step, even after a failure, and ends with one count. The
# steps run in seven lanes side by side, each lane in its order: the sign-off
# command's source and bench checks of the eight designs, the flow of release
# 1.0.1 through placement, that of the 1.1 GHz grade, that of the low-power
# base followed by the metal-only change of release 1.4 on its routed
# database, with the equivalence of its netlist,
# and the check of the pins of releases 1.6 and 1.7 against the low-power
# base's floorplan, then the flows of the compact derivative, of the
# sixteen-MAC derivative and of its 1.1 GHz grade through placement.
# Release 1.1 shares release 1.0.1's placement. The patched sources that the
# lanes read are made first. Each step's output goes to its log, which is
# printed when all end.
CI_LANES := ci-signoff,ci-eco-signoff,ci-grade-signoff,ci-lp-signoff,ci-lp-eco-signoff,ci-compact-signoff,ci-m16-signoff,ci-m16-1100-signoff \
    checks,equivalence,early \
    grade-checks,grade-equivalence,grade-early \
    lp-checks,lp-equivalence,lp-early,lp-eco-equivalence,check-lp-eco-start-fail,check-pins-m16,check-pins-m16-1100 \
    compact-checks,compact-equivalence,compact-early \
    m16-checks,m16-equivalence,m16-early \
    m16-1100-checks,m16-1100-equivalence,m16-1100-early
CI_SOURCES := eco-sources,lp-sources,lp-eco-sources,compact-sources,m16-sources,m16-1100-sources
CI_LOGS := $(BUILD)/ci

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@for lane in $(CI_SOURCES) $(CI_LANES); do \
	    ( for step in $${lane//,/ }; do \
	        if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then \
	            echo passed > $(CI_LOGS)/$$step.status; else echo failed > $(CI_LOGS)/$$step.status; fi; \
	    done ) & \
	    if [ $$lane = $(CI_SOURCES) ]; then wait; fi; \
	done; wait
	@passed=0; failed=0; \
	for step in $(subst $(comma), ,$(CI_SOURCES) $(CI_LANES)); do \
	    cat $(CI_LOGS)/$$step.log; \
	    status=$$(cat $(CI_LOGS)/$$step.status 2>/dev/null || echo failed); \
	    echo "ci: $$step $$status"; \
	    if [ $$status = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# The whole sign-off from a clean build: every stage of release 1.0.1 to the
# GDS, the ECO of release 1.1 on its routed database, every stage of the
# 1.1 GHz grade (release 1.2) and of the low-power base (release 1.3) to the
# GDS, the metal-only change of release 1.4 on release 1.3's routed database,
# every stage of the compact derivative (release 1.5) and of the sixteen-MAC
# derivative (release 1.6) and of its 1.1 GHz grade (release 1.7) to the
# GDS, the views of all eight, the sign-off command on each and the checks of
# our own on each. A failure of one design's sign-off does not stop the
# others'. The sign-off runs go two at a time on SIGNOFF_CORES cores each,
# which shortens the run by about an hour; each run's output is printed when
# it ends, and the logs stay in build/signoff_logs.
# SIGNOFF_FLAGS=--release applies the release bars to every release, and
# LP_ECO_SIGNOFF_FLAGS=--release, COMPACT_SIGNOFF_FLAGS=--release,
# M16_SIGNOFF_FLAGS=--release and M16_1100_SIGNOFF_FLAGS=--release to
# releases 1.4 to 1.7 alone, since release 1.1 stays open on its tool row.
SIGNOFF_FLAGS ?=
LP_ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
COMPACT_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
M16_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
M16_1100_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_CORES ?= 7
SIGNOFF_LOGS := $(BUILD)/signoff_logs

signoff:
	rm -rf $(RESULTS) $(ECO_RESULTS) $(GRADE_RESULTS) $(LP_RESULTS) $(LP_ECO_RESULTS) $(COMPACT_RESULTS) $(M16_RESULTS) \
	    $(M16_1100_RESULTS)
	$(MAKE) --no-print-directory all image pictures paths release-views
	$(MAKE) --no-print-directory release-1.1
	$(MAKE) --no-print-directory eco-views check-lef-eco eco-equivalence
	$(MAKE) --no-print-directory release-1.2
	$(MAKE) --no-print-directory grade-views check-lef-grade grade-equivalence
	$(MAKE) --no-print-directory release-1.3 lp-pictures
	$(MAKE) --no-print-directory lp-views check-lef-lp lp-equivalence
	$(MAKE) --no-print-directory release-1.4 lp-eco-picture
	$(MAKE) --no-print-directory lp-eco-views check-lef-lp-eco lp-eco-equivalence
	$(MAKE) --no-print-directory release-1.5 compact-picture
	$(MAKE) --no-print-directory compact-views compact-equivalence compact-final-equivalence
	$(MAKE) --no-print-directory release-1.6 m16-picture
	$(MAKE) --no-print-directory m16-views check-lef-m16 check-pins-m16 m16-equivalence m16-final-equivalence
	$(MAKE) --no-print-directory release-1.7 m16-1100-picture
	$(MAKE) --no-print-directory m16-1100-views check-lef-m16-1100 check-pins-m16-1100 m16-1100-equivalence \
	    m16-1100-final-equivalence
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	side_by_side() { \
	    signoff run -j $(SIGNOFF_CORES) $$1 > $(SIGNOFF_LOGS)/$$3.log 2>&1 & first=$$!; \
	    signoff run -j $(SIGNOFF_CORES) $$2 > $(SIGNOFF_LOGS)/$$4.log 2>&1 & second=$$!; \
	    wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	    cat $(SIGNOFF_LOGS)/$$3.log $(SIGNOFF_LOGS)/$$4.log; \
	    [ $$first_status = 0 ] && [ $$second_status = 0 ]; \
	}; \
	side_by_side "$(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)" "$(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)" \
	    release-1.0.1 release-1.1 || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory -k eco-own-checks || status=1; \
	side_by_side "$(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)" "$(LP_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)" \
	    release-1.2 release-1.3 || status=1; \
	$(MAKE) --no-print-directory -k grade-own-checks || status=1; \
	$(MAKE) --no-print-directory -k lp-own-checks || status=1; \
	side_by_side "$(LP_ECO_SIGNOFF_CONFIG) $(LP_ECO_SIGNOFF_FLAGS)" "$(COMPACT_SIGNOFF_CONFIG) $(COMPACT_SIGNOFF_FLAGS)" \
	    release-1.4 release-1.5 || status=1; \
	$(MAKE) --no-print-directory -k lp-eco-own-checks check-lp-eco-start-fail check-lp-eco-masks-fail || status=1; \
	$(MAKE) --no-print-directory -k compact-own-checks || status=1; \
	side_by_side "$(M16_SIGNOFF_CONFIG) $(M16_SIGNOFF_FLAGS)" "$(M16_1100_SIGNOFF_CONFIG) $(M16_1100_SIGNOFF_FLAGS)" \
	    release-1.6 release-1.7 || status=1; \
	$(MAKE) --no-print-directory -k m16-own-checks || status=1; \
	$(MAKE) --no-print-directory -k m16-1100-own-checks || status=1; \
	exit $$status

# Checks of our own
# What sign-off does not measure: no control output unknown after a reset, a
# shift through every scan chain, the core clock tree at SS and FF, the SLVT
# share and utilization, and the hand-off views against the routed macro.
# They read the routed design unless given another netlist, DEF or SPEF.
# A release whose RTL gates the macro clocks sets MACRO_GATE_CHECK=1, which
# adds the check of those gates, and a release built with 16
# multiply-accumulators sets TRANSFORM_STALL_CHECK=1, which adds the check of
# the transform core's output FIFO under backpressure.
MACRO_GATE_CHECK ?=
TRANSFORM_STALL_CHECK ?=
OWN_CHECKS := check-reset-x check-reset-x-netlist check-scan check-clock-tree check-cells check-liberty check-abutment \
    $(if $(MACRO_GATE_CHECK),check-macro-gates) $(if $(TRANSFORM_STALL_CHECK),check-transform-stall)
CHECKS_DIR := $(RESULTS)/own_checks
CHECK_NETLIST ?= $(RESULTS)/final.v
CHECK_DEF ?= $(RESULTS)/final.def
CHECK_SPEF ?= $(RESULTS)/final.spef
SIM_MODELS := $(sort $(wildcard rtl/models/*.v))
RTL_CELL_MODELS := $(sort $(wildcard tests/models/*.v))
RESET_BENCH := tests/reset/segura_tq_reset_tb.sv
SCAN_BENCH := tests/scan/segura_tq_scan_tb.sv
MACRO_GATE_BENCH ?= tests/gating/segura_macro_gate_tb.sv
MACRO_GATE_TOP ?= segura_macro_gate_tb
MACRO_GATE_RTL = $(filter %/segura_sram_256x64.sv %/segura_sram_256x128.sv %/segura_regfile_128x64.sv \
    %/segura_clock_gate.sv,$(SYNTH_RTL))

.PHONY: own-checks $(OWN_CHECKS) check-macro-gates check-transform-stall

own-checks: $(OWN_CHECKS)

check-reset-x: $(SYNTH_RTL) $(SIM_MODELS) $(RTL_CELL_MODELS) $(RESET_BENCH)
	@rm -rf $(CHECKS_DIR)/$@ && mkdir -p $(CHECKS_DIR)/$@
	@printf '%s\n' $^ > $(CHECKS_DIR)/$@/files.f
	@$(call run_simulation,$(CHECKS_DIR)/$@/files.f,segura_tq_reset_tb,$(CHECKS_DIR)/$@/sim.log,+check_name=$@)
	@python3 scripts/check_verdict.py --name $@ --log $(CHECKS_DIR)/$@/sim.log

check-reset-x-netlist: $(CHECK_NETLIST) $(SIM_MODELS) $(RESET_BENCH) scripts/cell_models.py
	@rm -rf $(CHECKS_DIR)/$@ && mkdir -p $(CHECKS_DIR)/$@
	@python3 scripts/cell_models.py --check $@ --platform $(PLATFORM_DIR) --netlist $(CHECK_NETLIST) \
	    --out $(CHECKS_DIR)/$@/cells.v
	@printf '%s\n' $(CHECK_NETLIST) $(CHECKS_DIR)/$@/cells.v $(SIM_MODELS) $(RESET_BENCH) > $(CHECKS_DIR)/$@/files.f
	@$(call run_gate_simulation,$(CHECKS_DIR)/$@/files.f,segura_tq_reset_tb,$(CHECKS_DIR)/$@/sim.log,+check_name=$@)
	@python3 scripts/check_verdict.py --name $@ --log $(CHECKS_DIR)/$@/sim.log

# The three macro wrappers alone, with random accesses and idle gaps. Every
# macro clock pin must rise on exactly the edges that access its port, and
# read data must match the bench's own copy of each memory. MACRO_GATE_FAULT
# names a patch that plants a fault in a copy of those files, on which the
# check must fail.
MACRO_GATE_FAULT ?=
MACRO_GATE_SOURCES = $(if $(MACRO_GATE_FAULT),$(addprefix $(CHECKS_DIR)/check-macro-gates/,$(MACRO_GATE_RTL)),\
    $(MACRO_GATE_RTL))

check-macro-gates: $(MACRO_GATE_RTL) $(SIM_MODELS) $(RTL_CELL_MODELS) $(MACRO_GATE_BENCH) $(MACRO_GATE_FAULT)
	@rm -rf $(CHECKS_DIR)/$@ && mkdir -p $(CHECKS_DIR)/$@
	@$(if $(MACRO_GATE_FAULT),cp --parents $(MACRO_GATE_RTL) $(CHECKS_DIR)/$@/ && \
	    patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- -d $(CHECKS_DIR)/$@ \
	    -i $(abspath $(MACRO_GATE_FAULT)) > $(CHECKS_DIR)/$@/fault.log 2>&1 || \
	    { cat $(CHECKS_DIR)/$@/fault.log; echo "FAIL $@: $(MACRO_GATE_FAULT) does not apply"; exit 1; })
	@printf '%s\n' $(MACRO_GATE_SOURCES) $(SIM_MODELS) $(RTL_CELL_MODELS) $(MACRO_GATE_BENCH) > $(CHECKS_DIR)/$@/files.f
	@$(call run_simulation,$(CHECKS_DIR)/$@/files.f,$(MACRO_GATE_TOP),$(CHECKS_DIR)/$@/sim.log)
	@python3 scripts/check_verdict.py --name $@ --log $(CHECKS_DIR)/$@/sim.log

# Two copies of the transform core at 16 multiply-accumulators take the same
# commands and words, one with its output always ready and one held off in
# long and short stretches, and must give the same output stream. The locked
# bench never fills the output FIFO past half its 16 entries, so this is the
# test of the FIFO's depth, of the credits that guard it and of the throttle.
TRANSFORM_STALL_BENCH := tests/stall/segura_transform_stall_tb.sv
TRANSFORM_STALL_RTL = $(filter %/segura_transform_core.sv %/segura_kernel_rom.sv %/segura_regfile_128x64.sv \
    %/segura_clock_gate.sv,$(SYNTH_RTL))

check-transform-stall: $(TRANSFORM_STALL_RTL) $(SIM_MODELS) $(RTL_CELL_MODELS) $(TRANSFORM_STALL_BENCH)
	@rm -rf $(CHECKS_DIR)/$@ && mkdir -p $(CHECKS_DIR)/$@
	@printf '%s\n' $^ > $(CHECKS_DIR)/$@/files.f
	@$(call run_simulation,$(CHECKS_DIR)/$@/files.f,segura_transform_stall_tb,$(CHECKS_DIR)/$@/sim.log)
	@python3 scripts/check_verdict.py --name $@ --log $(CHECKS_DIR)/$@/sim.log

# The trace gives each chain's length and inversion to the bench, which
# shifts a marker through and reports where it came out.
check-scan: $(CHECK_NETLIST) $(SIM_MODELS) $(SCAN_BENCH) scripts/cell_models.py scripts/check_scan.py
	@rm -rf $(CHECKS_DIR)/$@ && mkdir -p $(CHECKS_DIR)/$@
	@python3 scripts/check_scan.py trace --netlist $(CHECK_NETLIST) --trace $(CHECKS_DIR)/$@/chains.json \
	    --plusargs $(CHECKS_DIR)/$@/chains.args
	@python3 scripts/cell_models.py --check $@ --platform $(PLATFORM_DIR) --netlist $(CHECK_NETLIST) \
	    --out $(CHECKS_DIR)/$@/cells.v
	@printf '%s\n' $(CHECK_NETLIST) $(CHECKS_DIR)/$@/cells.v $(SIM_MODELS) $(SCAN_BENCH) > $(CHECKS_DIR)/$@/files.f
	@cat $(CHECKS_DIR)/$@/chains.args >> $(CHECKS_DIR)/$@/files.f
	@$(call run_gate_simulation,$(CHECKS_DIR)/$@/files.f,segura_tq_scan_tb,$(CHECKS_DIR)/$@/sim.log)
	@python3 scripts/check_scan.py verdict --trace $(CHECKS_DIR)/$@/chains.json --log $(CHECKS_DIR)/$@/sim.log

check-clock-tree: $(CHECK_DEF) $(CHECK_SPEF) $(SDC_FUNC) scripts/check_clock_tree.tcl
	@rm -rf $(CHECKS_DIR)/$@ && mkdir -p $(CHECKS_DIR)/$@
	@env CLOCK_TREE_DEF=$(CHECK_DEF) CLOCK_TREE_SPEF=$(CHECK_SPEF) \
	    $(call run_layout_check,scripts/check_clock_tree.tcl,$(CHECKS_DIR)/$@/timing.log)
	@python3 scripts/check_verdict.py --name $@ --log $(CHECKS_DIR)/$@/timing.log

check-cells: $(CHECK_DEF) scripts/check_cells.py
	@python3 scripts/check_cells.py --platform $(PLATFORM_DIR) --def $(CHECK_DEF)

# Hand-off views against the routed macro
# Every port path of the Liberty models must keep the slack of the flat
# timing within 10 ps, at each corner, the functional model in the functional
# mode and the shift model in shift. Two copies abutted north to south must
# meet setup at SS and hold at FF on the feed path, from the functional
# models and flat, with their feed pins and M9 straps meeting.
VIEWS ?= $(RESULTS)/views
VIEW_CORNERS ?= ss tt ff
VIEW_MODES ?= func shift
VIEW_NETLIST = $(VIEWS)/$(DESIGN).v
VIEW_LIBERTY = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)

.PHONY: check-liberty check-abutment

check-liberty: $(VIEW_NETLIST) $(VIEW_LIBERTY) $(VIEW_SPEF) $(SDC_FUNC) $(SDC_SHIFT) \
        scripts/check_liberty.tcl scripts/check_liberty.py
	@rm -rf $(CHECKS_DIR)/$@ && mkdir -p $(CHECKS_DIR)/$@
	@python3 scripts/check_liberty.py wrapper --netlist $(VIEW_NETLIST) --top $(DESIGN) \
	    --output $(CHECKS_DIR)/$@/boundary.v
	@for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do for view in flat model; do \
	    session=$(CHECKS_DIR)/$@/$${view}_$${corner}_$${mode}; \
	    if [ $$mode = func ]; then sdc=$(SDC_FUNC); else sdc=$(SDC_SHIFT); fi; \
	    CHECK_VIEW=$$view CHECK_CORNER=$$corner CHECK_SDC=$$sdc \
	    CHECK_NETLIST=$(VIEW_NETLIST) CHECK_SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef \
	    CHECK_LIBERTY=$(VIEWS)/$(DESIGN)_$${mode}_$$corner.lib CHECK_WRAPPER=$(CHECKS_DIR)/$@/boundary.v \
	    CHECK_TABLE=$$session.txt $(call run_layout_check,scripts/check_liberty.tcl,$$session.log); \
	done; done; done
	@python3 scripts/check_liberty.py compare --folder $(CHECKS_DIR)/$@ --corners $(VIEW_CORNERS) \
	    --modes $(VIEW_MODES)

check-abutment: $(VIEW_NETLIST) $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_func_ss.lib $(VIEWS)/$(DESIGN)_func_ff.lib \
        $(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_ff.spef $(SDC_FUNC) \
        scripts/check_abutment.tcl scripts/check_abutment.py scripts/check_liberty.py
	@rm -rf $(CHECKS_DIR)/$@ && mkdir -p $(CHECKS_DIR)/$@
	@python3 scripts/check_abutment.py prepare --netlist $(VIEW_NETLIST) --top $(DESIGN) --sdc $(SDC_FUNC) \
	    --folder $(CHECKS_DIR)/$@
	@for corner in ss ff; do for view in model flat; do \
	    session=$(CHECKS_DIR)/$@/$${view}_$${corner}; \
	    CHECK_VIEW=$$view CHECK_CORNER=$$corner CHECK_PAIR=$(CHECKS_DIR)/$@/pair.v \
	    CHECK_PAIR_SDC=$(CHECKS_DIR)/$@/pair.sdc CHECK_NETLIST=$(VIEW_NETLIST) \
	    CHECK_SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef CHECK_LIBERTY=$(VIEWS)/$(DESIGN)_func_$$corner.lib \
	    CHECK_TABLE=$$session.txt $(call run_layout_check,scripts/check_abutment.tcl,$$session.log); \
	done; done
	@python3 scripts/check_abutment.py verdict --folder $(CHECKS_DIR)/$@ --lef $(VIEWS)/$(DESIGN).lef \
	    --top $(DESIGN)

# Release 1.1
# The ECO's patched sources and its layout stage on the routed database of
# release 1.0.1 stand in their own includes. Its views and the checks of our
# own run in a second make whose results folder is the ECO's. That make takes
# the ECO's final files as they are, because the ECO's own rules make them.
include eco/sources.mk
ifeq ($(RESULTS),$(BUILD)/$(DESIGN))
include eco/layout.mk
include grade/segura_tq_1100.mk
include lowpower/segura_tq_lp.mk
include lowpower/segura_tq_lp_eco.mk
include compact/segura_tq_compact.mk
include m16/segura_tq_m16.mk
include m16_1100/segura_tq_m16_1100.mk
endif

ECO_OUTPUTS := $(addprefix $(ECO_RESULTS)/,final.odb final.def final.v final.spef final.gds)
eco_make = $(MAKE) --no-print-directory RESULTS=$(ECO_RESULTS) SYNTH_RTL="$(ECO_RTL)" $(addprefix -o ,$(ECO_OUTPUTS))

.PHONY: eco-views eco-own-checks check-lef-eco

views: release-views eco-views check-lef-eco grade-views check-lef-grade lp-views check-lef-lp lp-eco-views \
    check-lef-lp-eco compact-views m16-views check-lef-m16 m16-1100-views check-lef-m16-1100

eco-views: release-1.1
	$(eco_make) release-views

eco-own-checks: eco-views
	$(eco_make) -k own-checks

# The chip's floorplan takes the abstract of release 1.0.1, so the abstract
# of release 1.1 must be the same file: pins, obstructions and outline.
# check_same_lef: $(1) the check's name, $(2) the other abstract, $(3) what
# it is the abstract of
define check_same_lef
	@if cmp $(VIEWS)/$(DESIGN).lef $(2); then \
	    echo "PASS $(1): the abstracts of release 1.0.1 and $(3) are the same file"; \
	else \
	    diff $(VIEWS)/$(DESIGN).lef $(2) | head -20; \
	    echo "FAIL $(1): the abstract of $(3) differs from that of release 1.0.1"; exit 1; \
	fi
endef

check-lef-eco: release-views eco-views
	$(call check_same_lef,check-lef-eco,$(ECO_RESULTS)/views/$(DESIGN).lef,release 1.1)

clean:
	rm -rf $(RESULTS) $(ECO_RESULTS) $(GRADE_RESULTS) $(LP_RESULTS) $(LP_ECO_RESULTS) $(COMPACT_RESULTS) $(M16_RESULTS) \
	    $(M16_1100_RESULTS)
