# Functional ECO of the register port's edges under an asynchronous reset, on the two 1.3
# databases, included by the top Makefile

EDGE_DIR := build/port_edge_eco
EDGE_SRC := $(EDGE_DIR)/src
EDGE_PATCHES := $(PORT_PATCHES) eco/port_edge/rtl.patch $(wildcard eco/port_edge/tb.patch)
EDGE_RTL_LIST := $(EDGE_SRC)/rtl.f

# Patched copy
# The 1.4 RTL and testbench live in a copy made on top of the 1.3 patches. The 1.3 copy of
# eco/port_reset/port_reset_eco.mk is the RTL on which the new unit benches must fail.
$(EDGE_SRC)/patched.stamp: $(RTL_FILES) $(RTL_LIST) $(BENCH_FILES) $(RTL_MODELS) $(EDGE_PATCHES)
	$(call port_copy,$(EDGE_SRC),$(EDGE_PATCHES))

.PHONY: port_edge_sources
port_edge_sources: $(EDGE_SRC)/patched.stamp $(PORT_SRC)/patched.stamp

-include eco/port_edge/bench.mk

# Reference netlists
# The 1.4 RTL is synthesized as the 1.3 RTL was, on the kit update at 900 MHz and with the
# grade's settings.
EDGE_SYNTH_DIR := $(EDGE_DIR)/synth
GRADE_EDGE_DIR := build/grade_port_edge_eco
GRADE_EDGE_SYNTH_DIR := $(GRADE_EDGE_DIR)/synth

.PHONY: port_edge_synth grade_port_edge_synth
port_edge_synth: $(EDGE_SRC)/patched.stamp $(BAN_LIST) $(PORT_SETTINGS)
	$(PORT_ENV) $(MAKE) --no-print-directory synth SYNTH_DIR=$(EDGE_SYNTH_DIR) RTL_LIST=$(EDGE_RTL_LIST) \
		SYNTH_SETTINGS="$(PORT_SETTINGS) $(BAN_LIST)"

grade_port_edge_synth: $(EDGE_SRC)/patched.stamp $(BAN_LIST) $(GRADE_SETTINGS)
	$(GRADE_ENV) $(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE_EDGE_SYNTH_DIR) RTL_LIST=$(EDGE_RTL_LIST) \
		SYNTH_SETTINGS="$(GRADE_SETTINGS) $(BAN_LIST)"

# ECO stages
# The cones are those of the request level, the owed flop and the holding registers with their
# clock gate, and the read data's load AND is replaced by hand.
EDGE_CONE_ARGS := --flops u_axi.req --flops u_axi.owed --flops 'u_axi.req_*' --gates 'u_axi.u_hold_gate*'
EDGE_EDIT := eco/port_edge/read_load.tcl
$(EDGE_DIR)/difference.tsv $(GRADE_EDGE_DIR)/difference.tsv: DIFFERENCE_ARGS := --same-registers

$(eval $(call port_eco_rules,$(EDGE_DIR),$(PORT_DIR)/6_final.odb,$(PORT_SYNTH_DIR),$(EDGE_SYNTH_DIR),port_edge_synth,$(PORT_STAGE_ENV),EDGE_CONE_ARGS,$(EDGE_EDIT),eco_edge,reset edge))
$(eval $(call port_eco_rules,$(GRADE_EDGE_DIR),$(GRADE_PORT_DIR)/6_final.odb,$(GRADE_PORT_SYNTH_DIR),$(GRADE_EDGE_SYNTH_DIR),grade_port_edge_synth,$(GRADE_PORT_STAGE_ENV),EDGE_CONE_ARGS,$(EDGE_EDIT),eco_edge,reset edge))

.PHONY: port_edge_eco grade_port_edge_eco
port_edge_eco: $(EDGE_DIR)/6_final.gds $(EDGE_DIR)/timing/timing_slow.log $(EDGE_DIR)/timing/timing_fast.log
	@grep -h "^INFO timing" $(EDGE_DIR)/timing/timing_slow.log $(EDGE_DIR)/timing/timing_fast.log

grade_port_edge_eco: $(GRADE_EDGE_DIR)/6_final.gds $(GRADE_EDGE_DIR)/timing/timing_slow.log $(GRADE_EDGE_DIR)/timing/timing_fast.log
	@grep -h "^INFO timing" $(GRADE_EDGE_DIR)/timing/timing_slow.log $(GRADE_EDGE_DIR)/timing/timing_fast.log

# Sign-off inputs
# The [frozen] table names what the stages removed or moved against the 1.3 database, and the
# design description takes the 1.4 copy with the bench runs of eco/port_edge/bench.mk.
EDGE_FROZEN_REASON := the edge patch replaced the cones of the register port's request level, owed flop and holding registers and the register file's read data load, and moved only what its change records list
EDGE_SIGNOFF_RUNS ?= $(PORT_SIGNOFF_RUNS)

$(EDGE_DIR)/frozen.toml: $(EDGE_DIR)/1_patch_changes.tsv $(EDGE_DIR)/2_repair_changes.tsv eco/reset/frozen_table.py
	$(PYTHON) eco/reset/frozen_table.py --start $(PORT_DIR)/6_final.def --record "the edge ECO's" \
		--reason "$(EDGE_FROZEN_REASON)" $(addprefix --changes ,$(filter %.tsv,$^)) --out $@

$(GRADE_EDGE_DIR)/frozen.toml: $(GRADE_EDGE_DIR)/1_patch_changes.tsv $(GRADE_EDGE_DIR)/2_repair_changes.tsv eco/reset/frozen_table.py
	$(PYTHON) eco/reset/frozen_table.py --start $(GRADE_PORT_DIR)/6_final.def --record "the grade's edge ECO's" \
		--reason "$(EDGE_FROZEN_REASON)" $(addprefix --changes ,$(filter %.tsv,$^)) --out $@

$(EDGE_DIR)/design.json: design.json $(EDGE_SRC)/patched.stamp eco/port_edge/port_edge_eco.mk $(wildcard eco/port_edge/bench.mk) eco/reset/design.py
	$(PYTHON) eco/reset/design.py --design design.json --source $(EDGE_SRC) --file-list $(EDGE_SRC)/rtl/rtl.f \
		$(foreach run,$(EDGE_SIGNOFF_RUNS),--run "$(or $(EDGE_ARGS_$(run)),$(PORT_ARGS_$(run)))") --out $@

port_edge_eco grade_port_edge_eco: $(EDGE_DIR)/design.json
port_edge_eco: $(EDGE_DIR)/frozen.toml
grade_port_edge_eco: $(GRADE_EDGE_DIR)/frozen.toml

# Checks
# The block's own checks run on each new database with the 1.4 RTL, reference and testbench,
# the ECO checks hold it to its 1.3 database with at most 1% of that database's standard cells
# changed, and the routed netlist must equal the 1.4 RTL.
EDGE_BENCH_FILES := $(EDGE_SRC)/tb/iq_model.sv $(EDGE_SRC)/tb/issue_queue_tb.sv
EDGE_CHANGED_LIMIT := 493
GRADE_EDGE_CHANGED_LIMIT := 493
EDGE_OVERRIDES := FINAL_DB=$(EDGE_DIR)/6_final.odb FINAL_NETLIST=$(EDGE_DIR)/6_final.v \
	EXTRACT_RULES=$(ECO_KIT)/rcx_patterns.rules SYNTH_DIR=$(EDGE_SYNTH_DIR) RTL_LIST=$(EDGE_RTL_LIST) \
	BENCH_FILES="$(EDGE_BENCH_FILES)" SYNTH_SETTINGS="$(PORT_SETTINGS) $(BAN_LIST)"
GRADE_EDGE_OVERRIDES := FINAL_DB=$(GRADE_EDGE_DIR)/6_final.odb FINAL_NETLIST=$(GRADE_EDGE_DIR)/6_final.v \
	EXTRACT_RULES=$(ECO_KIT)/rcx_patterns.rules SYNTH_DIR=$(GRADE_EDGE_SYNTH_DIR) RTL_LIST=$(EDGE_RTL_LIST) \
	BENCH_FILES="$(EDGE_BENCH_FILES)" POWER_PLUSARGS=+period_ns=1.0 SYNTH_SETTINGS="$(GRADE_SETTINGS) $(BAN_LIST)"

$(eval $(call port_eco_targets,port_edge_eco,port_edge_eco,$(EDGE_DIR),$(PORT_DIR)/6_final.def,$(PORT_ENV),$(EDGE_SYNTH_DIR),$(EDGE_RTL_LIST),$(PORT_SETTINGS) $(BAN_LIST),EDGE_OVERRIDES,$(EDGE_CHANGED_LIMIT)))
$(eval $(call port_eco_targets,grade_port_edge_eco,1ghz_port_edge_eco,$(GRADE_EDGE_DIR),$(GRADE_PORT_DIR)/6_final.def,$(GRADE_ENV),$(GRADE_EDGE_SYNTH_DIR),$(EDGE_RTL_LIST),$(GRADE_SETTINGS) $(BAN_LIST),GRADE_EDGE_OVERRIDES,$(GRADE_EDGE_CHANGED_LIMIT)))

-include eco/port_edge/unit.mk
