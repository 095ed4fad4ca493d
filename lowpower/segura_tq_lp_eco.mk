# Release 1.4 on the released routed macro of release 1.3, included by the Makefile
#
# A metal-only change: spare cells of release 1.3 take the new logic, and only
# wiring on M1 to M4 changes. The edit, the pruning of the wiring that moved
# pins leave, the routing of the new connections with every other wire held,
# the splice of that wiring into the design and the comparison of the held
# layers with release 1.3 are steps of their own.

LP_ECO_SIGNOFF_CONFIG := signoff/$(LP_ECO).toml
LP_ECO_REPORTS := $(LP_ECO_RESULTS)/reports
LP_ECO_LOGS := $(LP_ECO_RESULTS)/logs
LP_ECO_START := $(LP_RESULTS)
LP_ECO_START_SUM := eco/release_1_3_final_def.sum
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO_WIRES := python3 scripts/eco_wires.py --tech $(TECH_LEF)
LP_ECO_LAYOUT_DIRS := RESULTS_DIR=$(LP_ECO_RESULTS) REPORTS_DIR=$(LP_ECO_REPORTS)

.PHONY: release-1.4 lp-eco-synth lp-eco-edit lp-eco-layout lp-eco-timing lp-eco-gds lp-eco-equivalence \
    lp-eco-masks

release-1.4: lp-eco-synth lp-eco-masks lp-eco-timing lp-eco-gds
lp-eco-synth: $(LP_ECO_RESULTS)/synth.v
lp-eco-edit: $(LP_ECO_RESULTS)/eco_edit.odb
lp-eco-layout: $(LP_ECO_RESULTS)/final.odb
lp-eco-masks: $(LP_ECO_REPORTS)/masks.txt
lp-eco-timing: $(LP_ECO_REPORTS)/timing_figures.txt
lp-eco-gds: $(LP_ECO_RESULTS)/final.gds
lp-eco-equivalence: $(LP_ECO_RESULTS)/equivalence.ok

# Synthesis of the patched RTL, with release 1.3's settings
$(LP_ECO_RESULTS)/synth.v.sha256: STAMP_SETTINGS = $(strip $(LP_VT) $(SYNTH_EFFORT) $(NUM_THREADS) $(MACROS) \
    $(LP_SYNTH_NAMES))
$(LP_ECO_RESULTS)/synth.v.sha256: $(LP_ECO_RTL) $(SDC_FUNC) tools/synthesis.tcl tools/tools.mk | lp-eco-sources

$(LP_ECO_RESULTS)/synth.v $(LP_ECO_RESULTS)/equivalence.ok: VT = $(LP_VT)
$(LP_ECO_RESULTS)/synth.v $(LP_ECO_RESULTS)/equivalence.ok: SYNTH_NAMES = $(LP_SYNTH_NAMES)

$(LP_ECO_RESULTS)/synth.v: $(LP_ECO_RESULTS)/synth.v.sha256
	@mkdir -p $(LP_ECO_REPORTS) $(LP_ECO_LOGS)
	rm -rf $(LP_ECO_RESULTS)/synth_stages && mkdir -p $(LP_ECO_RESULTS)/synth_stages
	@date +%s > $(LP_ECO_LOGS)/synth.start
	$(call run_synthesis,$@,$(LP_ECO_RESULTS)/synth_stages,$(LP_ECO_REPORTS),$(LP_ECO_LOGS)/synth.log,$(LP_ECO_RTL))
	@echo "lp eco synth $$(( $$(date +%s) - $$(cat $(LP_ECO_LOGS)/synth.start) )) s" | tee $(LP_ECO_REPORTS)/synth.time

# The edit
# The start DEF must be the released one, whose sha256 is committed. Release
# 1.3's second make builds the start database.
$(LP_ECO_START)/final.odb $(LP_ECO_START)/final.def: | lp-final ;

$(LP_ECO_RESULTS)/eco_edit.odb.sha256: STAMP_SETTINGS = $(LP_VT) $(NUM_THREADS)
$(LP_ECO_RESULTS)/eco_edit.odb.sha256: $(LP_ECO_START)/final.odb $(LP_ECO_START)/final.def $(LP_ECO_START_SUM) \
    flow/eco_release_1_4.tcl flow/eco_netlist.tcl scripts/eco_wires.py flow/libraries.tcl

$(LP_ECO_RESULTS)/eco_edit.odb $(LP_ECO_RESULTS)/eco_edit.def $(LP_ECO_RESULTS)/eco_edits.json \
    $(LP_ECO_RESULTS)/eco_spares_used.txt &: \
        $(LP_ECO_RESULTS)/eco_edit.odb.sha256
	@mkdir -p $(LP_ECO_REPORTS) $(LP_ECO_LOGS)
	@date +%s > $(LP_ECO_LOGS)/edit.start
	ECO_START_DB=$(LP_ECO_START)/final.odb ECO_START_DEF=$(LP_ECO_START)/final.def ECO_START_SUM=$(LP_ECO_START_SUM) \
	    FLOW_VT="$(LP_VT)" $(LP_ECO_LAYOUT_DIRS) $(call run_layout,flow/eco_release_1_4.tcl,$(LP_ECO_LOGS)/edit.log)
	@grep -h "^eco: " $(LP_ECO_LOGS)/edit.log
	@echo "lp eco edit $$(( $$(date +%s) - $$(cat $(LP_ECO_LOGS)/edit.start) )) s" | tee $(LP_ECO_REPORTS)/edit.time

# Wiring that serves only the pins that left each net
$(LP_ECO_RESULTS)/eco_pruned.def: $(LP_ECO_RESULTS)/eco_edit.def $(LP_ECO_RESULTS)/eco_edits.json scripts/eco_wires.py
	$(ECO_WIRES) prune --design $< --edits $(LP_ECO_RESULTS)/eco_edits.json --output $@.new \
	    > $(LP_ECO_REPORTS)/eco_prune.txt || { cat $(LP_ECO_REPORTS)/eco_prune.txt; rm -f $@.new; exit 1; }
	@grep -v "^  - " $(LP_ECO_REPORTS)/eco_prune.txt
	@mv $@.new $@

# The new connections, routed with every other net held
lp_eco_route_nets = $(shell python3 -c 'import json,sys; e = json.load(open(sys.argv[1])); \
    print(" ".join(sorted(set(e["new"]) | set(e["tapped"]))))' $(LP_ECO_RESULTS)/eco_edits.json)

$(LP_ECO_RESULTS)/eco_hold.tcl: $(LP_ECO_RESULTS)/eco_pruned.def $(LP_ECO_RESULTS)/eco_edits.json scripts/eco_wires.py
	$(ECO_WIRES) scratch --design $< --edits $(LP_ECO_RESULTS)/eco_edits.json --hold $@.new \
	    | tee $(LP_ECO_REPORTS)/eco_route_nets.txt; test $${PIPESTATUS[0]} -eq 0 || { rm -f $@.new; exit 1; }
	@mv $@.new $@

$(LP_ECO_RESULTS)/eco_routed.def: $(LP_ECO_RESULTS)/eco_pruned.def $(LP_ECO_RESULTS)/eco_hold.tcl flow/eco_spare_route.tcl
	@date +%s > $(LP_ECO_LOGS)/route.start
	ECO_ROUTE_DEF=$< ECO_HOLD_DATA=$(LP_ECO_RESULTS)/eco_hold.tcl ECO_ROUTE_NETS="$(lp_eco_route_nets)" \
	    ECO_ROUTE_REPORT=$(LP_ECO_REPORTS)/eco_route_drc.rpt ECO_ROUTED_DEF=$@ FLOW_VT="$(LP_VT)" \
	    $(call run_layout,flow/eco_spare_route.tcl,$(LP_ECO_LOGS)/route.log)
	@grep -h "^eco route: " $(LP_ECO_LOGS)/route.log
	@echo "lp eco route $$(( $$(date +%s) - $$(cat $(LP_ECO_LOGS)/route.start) )) s" | tee $(LP_ECO_REPORTS)/route.time

$(LP_ECO_RESULTS)/eco_spliced.def: $(LP_ECO_RESULTS)/eco_pruned.def $(LP_ECO_RESULTS)/eco_routed.def scripts/eco_wires.py
	$(ECO_WIRES) splice --design $< --routed $(LP_ECO_RESULTS)/eco_routed.def --edits $(LP_ECO_RESULTS)/eco_edits.json \
	    --output $@.new | tee $(LP_ECO_REPORTS)/eco_splice.txt; test $${PIPESTATUS[0]} -eq 0 || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# Masks
# The layers V4 to M9, the cells, pins and supply wiring must be release
# 1.3's, before anything else is run on the change, and again on the final
# DEF.
LP_ECO_MASK_LAYERS := M1 V1 M2 V2 M3 V3 M4
lp_eco_compare = $(ECO_WIRES) compare --start $(LP_ECO_START)/final.def --final $(1) --report $(LP_ECO_MASK_LAYERS) \
    --output $(2)

$(LP_ECO_REPORTS)/masks_spliced.txt: $(LP_ECO_RESULTS)/eco_spliced.def $(LP_ECO_START)/final.def scripts/eco_wires.py
	$(call lp_eco_compare,$<,$@.new) || { rm -f $@.new; exit 1; }
	@mv $@.new $@

$(LP_ECO_REPORTS)/masks.txt: $(LP_ECO_RESULTS)/final.def $(LP_ECO_START)/final.def scripts/eco_wires.py
	$(call lp_eco_compare,$<,$@.new) || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# The edited database with the changed nets' new wiring, extracted and
# timed, then the base's final stage
$(LP_ECO_RESULTS)/eco_wiring.tcl: $(LP_ECO_RESULTS)/eco_spliced.def $(LP_ECO_RESULTS)/eco_edits.json scripts/eco_wires.py
	$(ECO_WIRES) wiring --design $< --edits $(LP_ECO_RESULTS)/eco_edits.json --output $@.new
	@mv $@.new $@

$(LP_ECO_RESULTS)/eco.odb.sha256: STAMP_SETTINGS = $(LP_VT) $(NUM_THREADS)
$(LP_ECO_RESULTS)/eco.odb.sha256: $(LP_ECO_RESULTS)/eco_edit.odb $(LP_ECO_RESULTS)/eco_wiring.tcl \
    $(LP_ECO_REPORTS)/masks_spliced.txt flow/eco_release_1_4_load.tcl $(FLOW_COMMON) $(LATE_COMMON)

$(LP_ECO_RESULTS)/eco.odb: $(LP_ECO_RESULTS)/eco.odb.sha256
	@date +%s > $(LP_ECO_LOGS)/eco.start
	ECO_EDIT_DB=$(LP_ECO_RESULTS)/eco_edit.odb ECO_WIRING=$(LP_ECO_RESULTS)/eco_wiring.tcl FLOW_VT="$(LP_VT)" \
	    $(LP_ECO_LAYOUT_DIRS) $(call run_layout,flow/eco_release_1_4_load.tcl,$(LP_ECO_LOGS)/eco.log)
	@grep -h "^eco" $(LP_ECO_LOGS)/eco.log
	@echo "lp eco load $$(( $$(date +%s) - $$(cat $(LP_ECO_LOGS)/eco.start) )) s" | tee $(LP_ECO_REPORTS)/eco.time

$(LP_ECO_RESULTS)/final.odb.sha256: STAMP_SETTINGS = $(LP_VT) $(NUM_THREADS)
$(LP_ECO_RESULTS)/final.odb.sha256: $(LP_ECO_RESULTS)/eco.odb flow/final.tcl $(FLOW_COMMON) $(LATE_COMMON)

$(LP_ECO_RESULTS)/final.odb $(LP_ECO_RESULTS)/final.def $(LP_ECO_RESULTS)/final.v &: $(LP_ECO_RESULTS)/final.odb.sha256
	@date +%s > $(LP_ECO_LOGS)/final.start
	FLOW_VT="$(LP_VT)" $(LP_ECO_LAYOUT_DIRS) $(call run_layout,flow/final.tcl,$(LP_ECO_LOGS)/final.log)
	@echo "lp eco final $$(( $$(date +%s) - $$(cat $(LP_ECO_LOGS)/final.start) )) s" | tee $(LP_ECO_REPORTS)/final.time

# Extraction and timing at both corners in both modes, with the SPEF
$(LP_ECO_REPORTS)/timing_figures.txt.sha256: STAMP_SETTINGS = $(LP_VT) $(NUM_THREADS)
$(LP_ECO_REPORTS)/timing_figures.txt.sha256: $(LP_ECO_RESULTS)/final.odb flow/timing.tcl $(FLOW_COMMON) $(LATE_COMMON)

$(LP_ECO_REPORTS)/timing_figures.txt $(LP_ECO_RESULTS)/final.spef &: $(LP_ECO_REPORTS)/timing_figures.txt.sha256
	@date +%s > $(LP_ECO_LOGS)/timing.start
	FLOW_VT="$(LP_VT)" $(LP_ECO_LAYOUT_DIRS) $(call run_layout,flow/timing.tcl,$(LP_ECO_LOGS)/timing.log)
	@echo "lp eco timing $$(( $$(date +%s) - $$(cat $(LP_ECO_LOGS)/timing.start) )) s" | tee $(LP_ECO_REPORTS)/timing.time

# GDS, merged as the base's
LP_ECO_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(LP_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LP_ECO_GDS_CELLS = $(foreach vt,$(LP_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(LP_ECO_RESULTS)/final.gds.sha256: STAMP_SETTINGS = $(LP_VT) $(MACROS)
$(LP_ECO_RESULTS)/final.gds.sha256: $(LP_ECO_RESULTS)/final.def scripts/merge_gds.py

$(LP_ECO_RESULTS)/final.gds: $(LP_ECO_RESULTS)/final.gds.sha256
	@date +%s > $(LP_ECO_LOGS)/gds.start
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(LP_ECO_RESULTS)/final.def --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LP_ECO_GDS_LEFS) --gds $(LP_ECO_GDS_CELLS) \
	    --allow-empty 'fake.*' --output $@ > $(LP_ECO_LOGS)/gds.log 2>&1 || { tail -5 $(LP_ECO_LOGS)/gds.log; exit 1; }
	@tail -1 $(LP_ECO_LOGS)/gds.log
	@echo "lp eco gds $$(( $$(date +%s) - $$(cat $(LP_ECO_LOGS)/gds.start) )) s" | tee $(LP_ECO_REPORTS)/gds.time

# Equivalence of the final netlist with the patched RTL
$(LP_ECO_RESULTS)/equivalence.ok: $(LP_ECO_RESULTS)/final.v $(LP_ECO_RESULTS)/synth.v $(LP_ECO_RTL) \
        tools/equivalence_job.py tools/tools.mk | lp-eco-sources
	@date +%s > $(LP_ECO_LOGS)/equivalence.start
	$(call run_equivalence,$(LP_ECO_RESULTS)/final.v,$(LP_ECO_RESULTS)/equivalence,$(LP_ECO_RTL),$(LP_ECO_RESULTS)/synth_stages)
	@echo "lp eco equivalence $$(( $$(date +%s) - $$(cat $(LP_ECO_LOGS)/equivalence.start) )) s" \
	    | tee $(LP_ECO_REPORTS)/equivalence.time
	touch $@

# Views and the checks of our own, in a make whose results folder is the
# release's, taking its final files as they are
LP_ECO_OUTPUTS := $(addprefix $(LP_ECO_RESULTS)/,final.odb final.def final.v final.spef final.gds)
lp_eco_make = $(MAKE) --no-print-directory RESULTS=$(LP_ECO_RESULTS) SYNTH_RTL="$(LP_ECO_RTL)" VT="$(LP_VT)" \
    SYNTH_NAMES=$(LP_SYNTH_NAMES) SPARE_CELLS=$(LP_SPARE_CELLS) IDLE_POWER_MW=$(LP_IDLE_POWER_MW) \
    SHIFT_POWER_MW=$(LP_SHIFT_POWER_MW) MACRO_GATE_CHECK=1 $(addprefix -o ,$(LP_ECO_OUTPUTS))

.PHONY: lp-eco-views lp-eco-own-checks check-lef-lp-eco ci-lp-eco-signoff lp-eco-picture

lp-eco-views: release-1.4
	$(lp_eco_make) release-views spare-list

lp-eco-own-checks: lp-eco-views
	$(lp_eco_make) -k own-checks power-modes

check-lef-lp-eco: release-views lp-eco-views
	$(call check_same_lef,check-lef-lp-eco,$(LP_ECO_RESULTS)/views/$(DESIGN).lef,release 1.4)

LP_ECO_CI_CHECKS ?= lock,design,bench

ci-lp-eco-signoff: lp-eco-sources
	signoff run $(LP_ECO_SIGNOFF_CONFIG) --only $(LP_ECO_CI_CHECKS)

# Picture of the change over release 1.3's layout, written as the base's
# pictures are
lp-eco-picture: $(LP_ECO_RESULTS)/final_change.png

$(LP_ECO_RESULTS)/eco_changed_nets.txt: $(LP_ECO_RESULTS)/eco_edits.json
	python3 -c 'import json,sys; e = json.load(open(sys.argv[1])); \
	    [print(net, "new") for net in e["new"]]; [print(net, "tapped") for net in e["tapped"]]; \
	    [print(net, "left") for net in e["leaving"] if net not in e["tapped"]]' $< > $@

$(LP_ECO_RESULTS)/final_change.png: $(LP_ECO_RESULTS)/final.def $(LP_ECO_RESULTS)/eco_changed_nets.txt \
        $(LP_ECO_RESULTS)/eco_spares_used.txt flow/image_eco.tcl flow/picture.tcl scripts/palette_png.py
	@rm -f $(LP_ECO_RESULTS)/final_change_full.png
	env RESULTS_DIR=$(LP_ECO_RESULTS) IMAGE_FILE=$(LP_ECO_RESULTS)/final_change_full.png IMAGE_WIDTH=$(PICTURE_WIDTH) \
	    ECO_CHANGED_NETS=$(LP_ECO_RESULTS)/eco_changed_nets.txt ECO_SPARES_USED=$(LP_ECO_RESULTS)/eco_spares_used.txt \
	    FLOW_VT="$(LP_VT)" QT_QPA_PLATFORM=offscreen \
	    timeout $(PICTURE_BUDGET) openroad -gui -no_init -threads 4 flow/image_eco.tcl > $(LP_ECO_LOGS)/image_change.log 2>&1; \
	    status=$$?; \
	    if [ $$status != 0 ] || ! grep -qx "image: saved $(LP_ECO_RESULTS)/final_change_full.png" \
	        $(LP_ECO_LOGS)/image_change.log || [ ! -s $(LP_ECO_RESULTS)/final_change_full.png ]; then \
	        grep -h "^image:\|ERROR" $(LP_ECO_LOGS)/image_change.log | tail -3; \
	        echo "picture of the change failed (status $$status), see $(LP_ECO_LOGS)/image_change.log"; exit 1; fi
	python3 scripts/palette_png.py $(LP_ECO_RESULTS)/final_change_full.png $@

# The mask comparison must fail on a changed net that is ripped up whole and
# routed again, as a router does with a net whose pins change. net2002, a
# reset net that gives up counter inputs and runs on M5, is taken in a copy
# of the wiring steps.
LP_ECO_RIP_NET ?= net2002
LP_ECO_RIP := $(LP_ECO_RESULTS)/rip_whole

.PHONY: check-lp-eco-masks-fail

check-lp-eco-masks-fail: $(LP_ECO_RESULTS)/eco_pruned.def $(LP_ECO_RESULTS)/eco_edits.json
	@rm -rf $(LP_ECO_RIP) && mkdir -p $(LP_ECO_RIP)
	$(ECO_WIRES) scratch --design $< --edits $(LP_ECO_RESULTS)/eco_edits.json --rip $(LP_ECO_RIP_NET) \
	    --hold $(LP_ECO_RIP)/hold.tcl > $(LP_ECO_RIP)/route_nets.txt
	ECO_ROUTE_DEF=$< ECO_HOLD_DATA=$(LP_ECO_RIP)/hold.tcl ECO_ROUTE_NETS="$(lp_eco_route_nets) $(LP_ECO_RIP_NET)" \
	    ECO_ROUTE_REPORT=$(LP_ECO_RIP)/route_drc.rpt ECO_ROUTED_DEF=$(LP_ECO_RIP)/routed.def FLOW_VT="$(LP_VT)" \
	    $(call run_layout,flow/eco_spare_route.tcl,$(LP_ECO_RIP)/route.log)
	$(ECO_WIRES) splice --design $< --routed $(LP_ECO_RIP)/routed.def --edits $(LP_ECO_RESULTS)/eco_edits.json \
	    --rip $(LP_ECO_RIP_NET) --output $(LP_ECO_RIP)/spliced.def
	@if $(call lp_eco_compare,$(LP_ECO_RIP)/spliced.def,$(LP_ECO_RIP)/masks.txt); then \
	    echo "FAIL check-lp-eco-masks-fail: the comparison passed with $(LP_ECO_RIP_NET) ripped up whole"; exit 1; \
	else \
	    echo "PASS check-lp-eco-masks-fail: the comparison failed with $(LP_ECO_RIP_NET) ripped up whole"; fi

# The edit must stop on a start DEF that is not the released one: a copy
# in which one spare cell stands elsewhere.
.PHONY: check-lp-eco-start-fail

check-lp-eco-start-fail: $(LP_ECO_START_SUM) | lp-final
	@rm -rf $(LP_ECO_RESULTS)/start_fail && mkdir -p $(LP_ECO_RESULTS)/start_fail/reports
	sed '0,/^    - spare_0_nand0 \(.*\) + PLACED ( \([0-9]*\) /s//    - spare_0_nand0 \1 + PLACED ( 54 /' \
	    $(LP_ECO_START)/final.def > $(LP_ECO_RESULTS)/start_fail/final.def
	@! cmp -s $(LP_ECO_START)/final.def $(LP_ECO_RESULTS)/start_fail/final.def || { echo "FAIL check-lp-eco-start-fail: the copy is unchanged"; exit 1; }
	@if ECO_START_DB=$(LP_ECO_START)/final.odb ECO_START_DEF=$(LP_ECO_RESULTS)/start_fail/final.def \
	    ECO_START_SUM=$(LP_ECO_START_SUM) FLOW_VT="$(LP_VT)" RESULTS_DIR=$(LP_ECO_RESULTS)/start_fail \
	    REPORTS_DIR=$(LP_ECO_RESULTS)/start_fail/reports $(LAYOUT_TOOL) -exit flow/eco_release_1_4.tcl \
	    > $(LP_ECO_RESULTS)/start_fail/edit.log 2>&1; then \
	    echo "FAIL check-lp-eco-start-fail: the edit ran on a changed start DEF"; exit 1; \
	elif grep -q "the released release 1.3 DEF has" $(LP_ECO_RESULTS)/start_fail/edit.log; then \
	    grep -h "^Error" $(LP_ECO_RESULTS)/start_fail/edit.log; \
	    echo "PASS check-lp-eco-start-fail: the edit stopped on the changed start DEF"; \
	else \
	    tail -3 $(LP_ECO_RESULTS)/start_fail/edit.log; \
	    echo "FAIL check-lp-eco-start-fail: the edit stopped for another reason"; exit 1; fi
