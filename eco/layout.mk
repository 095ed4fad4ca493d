# Release 1.1 on the released routed macro, included by the Makefile

ECO_START := $(BUILD)/$(DESIGN)
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_STAGE := flow/eco_release_1_1.tcl

# The layout scripts of the base run on the ECO's folders.
ECO_LAYOUT_DIRS := RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS)

.PHONY: release-1.1 eco-synth eco-layout eco-timing eco-gds eco-equivalence

# The base's hold repair stage is named eco, so the release has a name of its own.
release-1.1: eco-synth eco-timing eco-gds
eco-synth: $(ECO_RESULTS)/synth.v
eco-layout: $(ECO_RESULTS)/final.odb
eco-timing: $(ECO_REPORTS)/timing_figures.txt
eco-gds: $(ECO_RESULTS)/final.gds
eco-equivalence: $(ECO_RESULTS)/equivalence.ok

# Synthesis of the patched RTL
# The same script and settings as the base, so this netlist is what the RTL
# change alone makes of the design. The sign-off compares the ECO against it.
$(ECO_RESULTS)/synth.v.sha256: STAMP_SETTINGS = $(VT) $(SYNTH_EFFORT) $(NUM_THREADS) $(MACROS)
$(ECO_RESULTS)/synth.v.sha256: $(ECO_RTL) $(SDC_FUNC) tools/synthesis.tcl tools/tools.mk | eco-sources

$(ECO_RESULTS)/synth.v: $(ECO_RESULTS)/synth.v.sha256
	@test -n "$(ECO_RTL)" || { echo "eco: no patched RTL in $(ECO_SRC)/rtl, run make eco-sources first"; exit 1; }
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	rm -rf $(ECO_RESULTS)/synth_stages && mkdir -p $(ECO_RESULTS)/synth_stages
	@date +%s > $(ECO_LOGS)/synth.start
	$(call run_synthesis,$@,$(ECO_RESULTS)/synth_stages,$(ECO_REPORTS),$(ECO_LOGS)/synth.log,$(ECO_RTL))
	@echo "eco synth $$(( $$(date +%s) - $$(cat $(ECO_LOGS)/synth.start) )) s" | tee $(ECO_REPORTS)/synth.time

# ECO stage
# The edit, its placement in filler sites and the routing of the nets that it
# touched, on the released routed database and its extracted parasitics.
$(ECO_RESULTS)/eco.odb.sha256: STAMP_SETTINGS = $(VT) $(NUM_THREADS)
$(ECO_RESULTS)/eco.odb.sha256: $(ECO_START)/final.odb $(ECO_START)/final.spef $(ECO_STAGE) flow/eco_netlist.tcl $(FLOW_COMMON) \
    $(LATE_COMMON)

$(ECO_RESULTS)/eco.odb: $(ECO_RESULTS)/eco.odb.sha256
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@date +%s > $(ECO_LOGS)/eco.start
	ECO_START_DB=$(ECO_START)/final.odb ECO_START_SPEF=$(ECO_START)/final.spef $(ECO_LAYOUT_DIRS) \
	    $(call run_layout,$(ECO_STAGE),$(ECO_LOGS)/eco.log)
	@grep -h "^eco \|^[a-z ]*: [0-9]*$$" $(ECO_REPORTS)/eco_release_1_1.txt
	@echo "eco $$(( $$(date +%s) - $$(cat $(ECO_LOGS)/eco.start) )) s" | tee $(ECO_REPORTS)/eco.time

# Final database, DEF and netlist, by the base's own stage
$(ECO_RESULTS)/final.odb.sha256: STAMP_SETTINGS = $(VT) $(NUM_THREADS)
$(ECO_RESULTS)/final.odb.sha256: $(ECO_RESULTS)/eco.odb flow/final.tcl $(FLOW_COMMON) $(LATE_COMMON)

$(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v &: $(ECO_RESULTS)/final.odb.sha256
	@date +%s > $(ECO_LOGS)/final.start
	$(ECO_LAYOUT_DIRS) $(call run_layout,flow/final.tcl,$(ECO_LOGS)/final.log)
	@echo "eco final $$(( $$(date +%s) - $$(cat $(ECO_LOGS)/final.start) )) s" | tee $(ECO_REPORTS)/final.time

# Extraction and timing at both corners in both modes, with the SPEF
$(ECO_REPORTS)/timing_figures.txt.sha256: STAMP_SETTINGS = $(VT) $(NUM_THREADS)
$(ECO_REPORTS)/timing_figures.txt.sha256: $(ECO_RESULTS)/final.odb flow/timing.tcl $(FLOW_COMMON) $(LATE_COMMON)

$(ECO_REPORTS)/timing_figures.txt $(ECO_RESULTS)/final.spef &: $(ECO_REPORTS)/timing_figures.txt.sha256
	@date +%s > $(ECO_LOGS)/timing.start
	$(ECO_LAYOUT_DIRS) $(call run_layout,flow/timing.tcl,$(ECO_LOGS)/timing.log)
	@echo "eco timing $$(( $$(date +%s) - $$(cat $(ECO_LOGS)/timing.start) )) s" | tee $(ECO_REPORTS)/timing.time

# GDS, merged as the base's
$(ECO_RESULTS)/final.gds.sha256: STAMP_SETTINGS = $(VT) $(MACROS)
$(ECO_RESULTS)/final.gds.sha256: $(ECO_RESULTS)/final.def scripts/merge_gds.py

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.gds.sha256
	@date +%s > $(ECO_LOGS)/gds.start
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO_RESULTS)/final.def --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	    --allow-empty 'fake.*' --output $@ > $(ECO_LOGS)/gds.log 2>&1 || { tail -5 $(ECO_LOGS)/gds.log; exit 1; }
	@tail -1 $(ECO_LOGS)/gds.log
	@echo "eco gds $$(( $$(date +%s) - $$(cat $(ECO_LOGS)/gds.start) )) s" | tee $(ECO_REPORTS)/gds.time

# Equivalence of the ECO's final netlist with the patched RTL, by the base's
# strict job
$(ECO_RESULTS)/equivalence.ok: $(ECO_RESULTS)/final.v $(ECO_RESULTS)/synth.v $(ECO_RTL) \
        tools/equivalence_job.py tools/tools.mk | eco-sources
	@test -n "$(ECO_RTL)" || { echo "eco: no patched RTL in $(ECO_SRC)/rtl, run make eco-sources first"; exit 1; }
	@date +%s > $(ECO_LOGS)/equivalence.start
	$(call run_equivalence,$(ECO_RESULTS)/final.v,$(ECO_RESULTS)/equivalence,$(ECO_RTL),$(ECO_RESULTS)/synth_stages)
	@echo "eco equivalence $$(( $$(date +%s) - $$(cat $(ECO_LOGS)/equivalence.start) )) s" | tee $(ECO_REPORTS)/equivalence.time
	touch $@
