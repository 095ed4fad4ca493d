# Tool commands of the flow, included by the Makefile

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
EQUIVALENCE_BUDGET ?= 1800

# Register holds that gatesyn ref writes as a $pmux with an x default. Each
# was traced to an if chain or case of exclusive branches in the RTL, whose
# enable is off whenever the default is taken. The release 1.1 RTL has the
# same 41, since its change adds no branch.
EQUIVALENCE_X_DEFAULTS := 41

# synthesis: $(1) netlist, $(2) stages folder, $(3) reports folder, $(4) log,
# and $(5) the RTL files if they are not the design's own. SYNTH_NAMES, where
# set, names the bits of unpacked arrays in that reader's style (verilog,
# slang or flat), in the netlist and in the equivalence reference alike.
define run_synthesis
	env SYNTH_TOP=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VT="$(VT)" SYNTH_MACROS="$(MACROS)" \
	    SYNTH_RTL="$(or $(5),$(SYNTH_RTL))" SYNTH_SDC=$(SDC_FUNC) SIGNOFF_DIR=$(SIGNOFF_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    SYNTH_STAGES=$(2) SYNTH_REPORTS=$(3) SYNTH_NETLIST=$(1) NUM_THREADS=$(NUM_THREADS) SYNTH_NAMES=$(SYNTH_NAMES) \
	    $(SYNTHESIS_TOOL) tools/synthesis.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(4)
endef

# one layout stage: $(1) script, $(2) log
define run_layout
	$(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { grep -h "Error\|ERROR\|FAIL" $(2) | tail -20; exit 1; }
endef

# Timing of the routed layout for the checks of our own: $(1) script, $(2)
# log. The exit status goes beside the log, where the check reads it.
LAYOUT_CHECK_THREADS ?= 4
LAYOUT_CHECK_BUDGET ?= 600

define run_layout_check
	timeout $(LAYOUT_CHECK_BUDGET) $(LAYOUT_TOOL) -no_init -threads $(LAYOUT_CHECK_THREADS) -exit $(1) > $(2) 2>&1; \
	    echo $$? > $(2).status
endef

# equivalence of the last netlist with the RTL: $(1) netlist, $(2) work folder,
# and for an RTL other than the design's own, $(3) its files and $(4) its
# synthesis stages
# The reference leaves out the scan outputs, which the RTL ties low and the
# chains drive, and the job holds scan_en low. Both resets are held for eight
# cycles, which covers the core reset synchronizer and its crossing to the
# bridge.
define run_equivalence
	rm -rf $(2) && mkdir -p $(2)/inputs
	$(SYNTHESIS_TOOL) ref --top $(DESIGN) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
	    --remove-port scan_out $(if $(SYNTH_NAMES),--names $(SYNTH_NAMES)) \
	    -o $(2)/inputs/reference.v --findings $(2)/reference_findings.txt \
	    $(or $(3),$(SYNTH_RTL)) > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
	python3 tools/equivalence_job.py --netlist $(1) --reference $(2)/inputs/reference.v \
	    --hints $(or $(4),$(RESULTS)/synth_stages) --libs $(EQUIVALENCE_LIBS) --top $(DESIGN) \
	    --clocks core_clk fabric_clk --resets core_rst_n=0 ahb_hresetn=0 --findings $(2)/reference_findings.txt \
	    --x-defaults $(EQUIVALENCE_X_DEFAULTS) --budget $(EQUIVALENCE_BUDGET) --threads $(NUM_THREADS) --work $(2)
	cd $$(realpath $(2)) && $(EQUIVALENCE_TOOL) --config job.yaml > equivalence.log 2>&1; \
	    status=$$?; tail -5 equivalence.log; exit $$status
endef

# Four-state simulation for the checks of our own: $(1) file list, $(2) top,
# $(3) log, $(4) more arguments. The exit status goes beside the log, where the
# check reads it together with the bench's own verdict.
SIMULATOR := poppy
SIMULATION_THREADS ?= 4
SIMULATION_BUDGET ?= 300

define run_simulation
	timeout $(SIMULATION_BUDGET) $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 \
	    --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) $(4) > $(3) 2>&1; \
	    echo $$? > $(3).status
endef

# the same on a netlist, whose kit cell models run without their timing
define run_gate_simulation
	$(call run_simulation,$(1),$(2),$(3),-nospecify $(4))
endef
