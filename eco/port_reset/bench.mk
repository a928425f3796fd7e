# Testbench runs of the port-reset ECO, included by eco/port_reset/port_reset_eco.mk

# Core resets against single accesses and at phases spread over one aclk period with a
# write and a read offered in every cycle, then AXI resets, both resets and a long core
# reset against accesses in the core, each run at the specified 2.222 ns, at 20 ns and at
# 5 ns, which is no multiple of the core clock. The sweep runs all of them at the three
# periods in one simulation, each period after the core_pulse sequence of the reset ECO, so
# the sign-off bench takes it in place of core_pulse_sweep.
PORT_BENCH_DIR := $(PORT_DIR)/bench
PORT_RUNS := port_core_reset_2222ps port_core_reset_20ns port_core_reset_5ns \
	port_axi_reset_2222ps port_axi_reset_20ns port_axi_reset_5ns port_reset_sweep
PORT_ARGS_port_core_reset_2222ps := +test=port_core_reset +aclk_period_ns=2.222
PORT_ARGS_port_core_reset_20ns := +test=port_core_reset +aclk_period_ns=20.0
PORT_ARGS_port_core_reset_5ns := +test=port_core_reset +aclk_period_ns=5.0
PORT_ARGS_port_axi_reset_2222ps := +test=port_axi_reset +aclk_period_ns=2.222
PORT_ARGS_port_axi_reset_20ns := +test=port_axi_reset +aclk_period_ns=20.0
PORT_ARGS_port_axi_reset_5ns := +test=port_axi_reset +aclk_period_ns=5.0
PORT_ARGS_port_reset_sweep := +test=port_reset_sweep
PORT_SIGNOFF_RUNS := port_reset_sweep

# The block's own runs and those of the reset ECO, whose checks the 1.3 testbench changes,
# on the 1.3 RTL
PORT_KEPT_RUNS := workload idle chains multiply loads inflight resize flush core_reset axi_reset random $(RESET_RUNS)
port_kept_args = $(or $(RESET_ARGS_$(1)),+test=$(1)$(if $(filter random,$(1)), +seed=1))

.PHONY: port_reset_bench port_reset_bench_1_1 port_reset_bench_kept
port_reset_bench port_reset_bench_1_1 port_reset_bench_kept: TOOL_THREADS := 4

port_reset_bench: $(PORT_SRC)/patched.stamp
	@mkdir -p $(PORT_BENCH_DIR)/src
	@failed=0; \
	$(foreach run,$(PORT_RUNS),$(call simulate,issue_queue_tb,$(call reset_files,$(PORT_SRC)),$(PORT_ARGS_$(run)),$(PORT_BENCH_DIR)/src/$(run).log); \
		$(call reset_passes,port_reset_bench $(run),$(PORT_BENCH_DIR)/src/$(run).log)) \
	exit $$failed

port_reset_bench_1_1: $(PORT_OLD_SRC)/patched.stamp
	@mkdir -p $(PORT_BENCH_DIR)/src_1_1
	@failed=0; \
	$(foreach run,$(PORT_RUNS),$(call simulate,issue_queue_tb,$(call reset_files,$(PORT_OLD_SRC)),$(PORT_ARGS_$(run)),$(PORT_BENCH_DIR)/src_1_1/$(run).log); \
		$(call reset_fails,port_reset_bench_1_1 $(run),$(PORT_BENCH_DIR)/src_1_1/$(run).log,the 1.1 RTL)) \
	exit $$failed

port_reset_bench_kept: $(PORT_SRC)/patched.stamp
	@mkdir -p $(PORT_BENCH_DIR)/kept
	@failed=0; \
	$(foreach run,$(PORT_KEPT_RUNS),$(call simulate,issue_queue_tb,$(call reset_files,$(PORT_SRC)),$(call port_kept_args,$(run)),$(PORT_BENCH_DIR)/kept/$(run).log); \
		$(call reset_passes,port_reset_bench_kept $(run),$(PORT_BENCH_DIR)/kept/$(run).log)) \
	exit $$failed

# The register file and the AXI side together, with the crossings between them delayed by one
# edge where a trial asks for it, as a first flop that resolves late can make them, and core
# and AXI resets at the edges that zero-delay simulation of the top does not reach: a request
# meeting the flag, the serve edge, an acknowledge that must outlast a core reset, an AXI reset
# in service, and a read in the first cycle after the shortest AXI reset. The twin runs on a
# register file whose acknowledge the core reset clears again, where a served access is served
# a second time after the reset, so the bench must fail.
PORT_RACE_DIR := $(PORT_BENCH_DIR)/port_race
PORT_RACE_FILES := $(addprefix $(PORT_SRC)/rtl/,iq_pkg.sv clock_gate.sv sync_bit.sv sync_bit_clear.sv axi_slave.sv)
PORT_RACE_BENCH := $(PORT_SRC)/tb/kit_models/asap7_icg.sv eco/port_reset/port_race_tb.sv

.PHONY: port_reset_unit port_reset_unit_fails
port_reset_unit port_reset_unit_fails: TOOL_THREADS := 2

port_reset_unit: $(PORT_SRC)/patched.stamp eco/port_reset/port_race_tb.sv
	@mkdir -p $(PORT_RACE_DIR)
	@failed=0; \
	$(call simulate,port_race_tb,$(PORT_RACE_FILES) $(PORT_SRC)/rtl/reg_file.sv $(PORT_RACE_BENCH),,$(PORT_RACE_DIR)/port_race.log); \
		$(call reset_passes,port_reset_unit,$(PORT_RACE_DIR)/port_race.log) \
	exit $$failed

# The broken register file is made from the patched one by an edit that must change exactly
# one line.
$(PORT_RACE_DIR)/reg_file_ack_reset.sv: $(PORT_SRC)/patched.stamp tests/cases/ack_reset_restored.sed
	mkdir -p $(dir $@)
	sed -f tests/cases/ack_reset_restored.sed $(PORT_SRC)/rtl/reg_file.sv > $@.part
	test "$$(diff $(PORT_SRC)/rtl/reg_file.sv $@.part | grep -c '^>')" -eq 1 && \
		test "$$(diff $(PORT_SRC)/rtl/reg_file.sv $@.part | grep -c '^<')" -eq 1 || \
		{ echo "the register file edit did not change exactly one line"; exit 1; }
	mv $@.part $@

port_reset_unit_fails: $(PORT_RACE_DIR)/reg_file_ack_reset.sv eco/port_reset/port_race_tb.sv
	@failed=0; \
	$(call simulate,port_race_tb,$(PORT_RACE_FILES) $(PORT_RACE_DIR)/reg_file_ack_reset.sv $(PORT_RACE_BENCH),,$(PORT_RACE_DIR)/port_race_fails.log); \
		$(call reset_fails,port_reset_unit_fails,$(PORT_RACE_DIR)/port_race_fails.log,a register file whose acknowledge the core reset clears) \
	exit $$failed
