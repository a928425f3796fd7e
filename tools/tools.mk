# Tool names and command lines, included by the top Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3
TOOL_THREADS ?= 4

KIT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIB := $(KIT_LIB_DIR)/fakeregfile_32x46.lib
CELL_GROUPS := SEQ INVBUF SIMPLE AO OA
cell_libs = $(foreach vt,$(1),$(foreach group,$(CELL_GROUPS),$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

RTL_LIST := rtl/rtl.f
RTL_FILES := $(shell cat $(RTL_LIST))

# Synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/issue_queue.v

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/vt_share.txt

$(SYNTH_NETLIST): $(RTL_LIST) $(RTL_FILES) constraints/issue_queue.sdc tools/synth.tcl $(SYNTH_SETTINGS)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(RTL_LIST) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -h "\[FLOW-04[0-2]\]" $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/reference/issue_queue.v $(SYNTH_DIR)/stages: $(SYNTH_NETLIST) ;

$(SYNTH_DIR)/vt_share.txt: $(SYNTH_NETLIST) scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py $< > $@.part || { cat $@.part; rm -f $@.part; exit 1; }
	mv $@.part $@
	cat $@

# Reference without the scan outputs, for netlists whose chains are stitched
$(SYNTH_DIR)/reference_scan/issue_queue.v: $(RTL_LIST) $(RTL_FILES)
	mkdir -p $(dir $@)
	$(GATESYN) ref --top issue_queue $(addprefix --lib ,$(call cell_libs,LVT RVT) $(MACRO_LIB)) \
		--remove-port scan_out --findings $(@:.v=.found) -o $@ -f $(RTL_LIST)

# Equivalence of a netlist with the RTL. The default is the synthesized netlist; for the
# layout flow's netlist give EQ_NETLIST, EQ_NAME and EQ_LAYOUT=1.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= synth
EQ_LAYOUT ?= 0
EQ_WALL_S ?= 3600
EQ_DIR := build/eqcheck/$(EQ_NAME)
EQ_REFERENCE := $(if $(filter 1,$(EQ_LAYOUT)),$(SYNTH_DIR)/reference_scan/issue_queue.v,$(SYNTH_DIR)/reference/issue_queue.v)
EQ_LIBS := $(call cell_libs,LVT RVT SLVT) $(MACRO_LIB)

.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(EQ_REFERENCE)
	$(PYTHON) tools/eqcheck_job.py --netlist $(EQ_NETLIST) --reference $(EQ_REFERENCE) \
		--hints $(SYNTH_DIR)/stages --work $(EQ_DIR) --wall $(EQ_WALL_S) --threads $(TOOL_THREADS) \
		$(if $(filter 1,$(EQ_LAYOUT)),--layout) $(EQ_LIBS)
	work=$$(realpath $(EQ_DIR)); cd $$work && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; grep -h "Verdict" $$work/run.log || tail -5 $$work/run.log; exit $$status

# Layout: one stage script in a session of its own, with its log beside the database
run_layout = $(LAYPNR) -exit -threads $(TOOL_THREADS) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# The project's own checks: a layout session for each script, and four-state simulation of
# our own benches, as $(call simulate,TOP,FILES,PLUSARGS,LOG). RTL runs take the local ICG
# model, and netlists take the kit's cell models without timing.
run_check = $(LAYPNR) -exit -threads $(TOOL_THREADS) $(1) > $(2) 2>&1
simulate = $(POPPY) sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) --top $(1) $(2) $(3) > $(4) 2>&1
# One unit in generic gates for the reset edge benches, as $(call unit_gates,TOP,SOURCE,LIST,NETLIST,LOG)
unit_gates = $(GATESYN) tools/unit_gates.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1

simulate_netlist = $(POPPY) sim -nospecify --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) --top $(1) $(2) $(3) > $(4) 2>&1
