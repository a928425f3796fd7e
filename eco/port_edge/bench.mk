# Testbench runs of the port-edge ECO, included by eco/port_edge/port_edge_eco.mk

# The register port's runs and the kept runs of the 1.3 testbench, with the 1.4 testbench on
# the 1.4 RTL. A second copy keeps the 1.3 RTL with the 1.4 testbench, on which the port
# runs must fail.
EDGE_BENCH_DIR := $(EDGE_DIR)/bench
EDGE_OLD_SRC := $(EDGE_DIR)/src_1_3
EDGE_OLD_PATCHES := $(PORT_PATCHES) $(wildcard eco/port_edge/tb.patch)

$(EDGE_OLD_SRC)/patched.stamp: $(RTL_FILES) $(RTL_LIST) $(BENCH_FILES) $(RTL_MODELS) $(EDGE_OLD_PATCHES)
	$(call port_copy,$(EDGE_OLD_SRC),$(EDGE_OLD_PATCHES))

.PHONY: port_edge_bench port_edge_bench_kept port_edge_bench_1_3
port_edge_bench port_edge_bench_kept port_edge_bench_1_3: TOOL_THREADS := 4

port_edge_bench: $(EDGE_SRC)/patched.stamp
	@mkdir -p $(EDGE_BENCH_DIR)/src
	@failed=0; \
	$(foreach run,$(PORT_RUNS),$(call simulate,issue_queue_tb,$(call reset_files,$(EDGE_SRC)),$(PORT_ARGS_$(run)),$(EDGE_BENCH_DIR)/src/$(run).log); \
		$(call reset_passes,port_edge_bench $(run),$(EDGE_BENCH_DIR)/src/$(run).log)) \
	exit $$failed

port_edge_bench_kept: $(EDGE_SRC)/patched.stamp
	@mkdir -p $(EDGE_BENCH_DIR)/kept
	@failed=0; \
	$(foreach run,$(PORT_KEPT_RUNS),$(call simulate,issue_queue_tb,$(call reset_files,$(EDGE_SRC)),$(call port_kept_args,$(run)),$(EDGE_BENCH_DIR)/kept/$(run).log); \
		$(call reset_passes,port_edge_bench_kept $(run),$(EDGE_BENCH_DIR)/kept/$(run).log)) \
	exit $$failed

port_edge_bench_1_3: $(EDGE_OLD_SRC)/patched.stamp
	@mkdir -p $(EDGE_BENCH_DIR)/src_1_3
	@failed=0; \
	$(foreach run,$(PORT_RUNS),$(call simulate,issue_queue_tb,$(call reset_files,$(EDGE_OLD_SRC)),$(PORT_ARGS_$(run)),$(EDGE_BENCH_DIR)/src_1_3/$(run).log); \
		$(call reset_fails,port_edge_bench_1_3 $(run),$(EDGE_BENCH_DIR)/src_1_3/$(run).log,the 1.3 RTL)) \
	exit $$failed

# The register file and the AXI side together, as in the 1.3 unit bench, with AXI resets
# that meet the take edge and the edge after it, where the request must never rise. It must
# fail on the 1.3 RTL, whose request rises at the take, and on the 1.4 register file with
# its acknowledge cleared by the core reset, where a served access is served again.
EDGE_RACE_DIR := $(EDGE_BENCH_DIR)/port_race
EDGE_RACE_BENCH := $(EDGE_RACE_DIR)/port_race_tb.sv

# The 1.4 unit bench is the 1.3 one with the patch of its new races.
$(EDGE_RACE_BENCH): eco/port_reset/port_race_tb.sv eco/port_edge/port_race_tb.patch
	mkdir -p $(dir $@)
	cp eco/port_reset/port_race_tb.sv $@.part
	patch --no-backup-if-mismatch --quiet $@.part < eco/port_edge/port_race_tb.patch
	mv $@.part $@
edge_race_files = $(addprefix $(1)/rtl/,iq_pkg.sv clock_gate.sv sync_bit.sv sync_bit_clear.sv axi_slave.sv) $(2) \
	$(1)/tb/kit_models/asap7_icg.sv $(EDGE_RACE_BENCH)

.PHONY: port_edge_race
port_edge_race: TOOL_THREADS := 2

# The broken register file is made from the 1.4 one by an edit that must change exactly one
# line.
$(EDGE_RACE_DIR)/reg_file_ack_reset.sv: $(EDGE_SRC)/patched.stamp tests/cases/ack_reset_restored.sed
	mkdir -p $(dir $@)
	sed -f tests/cases/ack_reset_restored.sed $(EDGE_SRC)/rtl/reg_file.sv > $@.part
	test "$$(diff $(EDGE_SRC)/rtl/reg_file.sv $@.part | grep -c '^>')" -eq 1 && \
		test "$$(diff $(EDGE_SRC)/rtl/reg_file.sv $@.part | grep -c '^<')" -eq 1 || \
		{ echo "the register file edit did not change exactly one line"; exit 1; }
	mv $@.part $@

port_edge_race: $(EDGE_SRC)/patched.stamp $(PORT_SRC)/patched.stamp $(EDGE_RACE_DIR)/reg_file_ack_reset.sv $(EDGE_RACE_BENCH)
	@mkdir -p $(EDGE_RACE_DIR)
	@failed=0; \
	$(call simulate,port_race_tb,$(call edge_race_files,$(EDGE_SRC),$(EDGE_SRC)/rtl/reg_file.sv),,$(EDGE_RACE_DIR)/port_race.log); \
		$(call reset_passes,port_edge_race,$(EDGE_RACE_DIR)/port_race.log) \
	$(call simulate,port_race_tb,$(call edge_race_files,$(PORT_SRC),$(PORT_SRC)/rtl/reg_file.sv),,$(EDGE_RACE_DIR)/port_race_1_3.log); \
		$(call reset_fails,port_edge_race 1.3,$(EDGE_RACE_DIR)/port_race_1_3.log,the 1.3 RTL) \
	$(call simulate,port_race_tb,$(call edge_race_files,$(EDGE_SRC),$(EDGE_RACE_DIR)/reg_file_ack_reset.sv),,$(EDGE_RACE_DIR)/port_race_ack_reset.log); \
		$(call reset_fails,port_edge_race ack_reset,$(EDGE_RACE_DIR)/port_race_ack_reset.log,a register file whose acknowledge the core reset clears) \
	exit $$failed
