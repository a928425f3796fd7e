# Testbench runs of the reset ECO, included by eco/reset/reset_eco.mk

# One-cycle core reset pulses in mid-traffic, with the register clock at 20 ns, at its
# specified 2.222 ns, and at 5 ns, which is no multiple of the core clock. The sweep runs
# the same pulses at the three periods in one simulation, and is the run that the
# sign-off bench takes.
RESET_BENCH_DIR := $(RESET_ECO_DIR)/bench
RESET_RUNS := core_pulse_20ns core_pulse_2222ps core_pulse_5ns core_pulse_sweep
RESET_ARGS_core_pulse_20ns := +test=core_pulse +aclk_period_ns=20.0
RESET_ARGS_core_pulse_2222ps := +test=core_pulse +aclk_period_ns=2.222
RESET_ARGS_core_pulse_5ns := +test=core_pulse +aclk_period_ns=5.0
RESET_ARGS_core_pulse_sweep := +test=core_pulse_sweep

.PHONY: reset_bench reset_bench_1_0
reset_bench reset_bench_1_0: TOOL_THREADS := 2

# $(call reset_files,SRC) lists the sources of a patched copy, the RTL from its own file list.
reset_files = $$(sed 's|^|$(1)/|' $(1)/rtl/rtl.f) $(addprefix $(1)/,$(RTL_MODELS) $(BENCH_FILES))

# $(call reset_passes,TARGET RUN,LOG) follows a run that must pass: a clean exit, its BENCH PASS
# line and no BENCH FAIL.
reset_passes = status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(2) && ! grep -q "^BENCH FAIL" $(2); then \
		echo "PASS $(1)"; \
	else \
		echo "FAIL $(1)"; grep -m 5 "^BENCH FAIL" $(2) || tail -5 $(2); failed=1; \
	fi;

# $(call reset_fails,TARGET RUN,LOG,WHAT) follows a run on a design that must fail, which must end
# in failures of its own checks: no BENCH PASS, and the summary line that a run prints only when
# it ends by itself.
reset_fails = status=$$?; \
	if grep -q "^BENCH PASS" $(2); then \
		echo "FAIL $(1) passed on $(3)"; failed=1; \
	elif [ $$status -ne 0 ] && grep -q "^BENCH FAIL [0-9]* failures" $(2); then \
		echo "PASS $(1) failed on $(3), as it must"; grep -m 3 "^BENCH FAIL" $(2); \
	else \
		echo "FAIL $(1) did not run to its end"; tail -5 $(2); failed=1; \
	fi;

reset_bench: $(RESET_SRC)/patched.stamp
	@mkdir -p $(RESET_BENCH_DIR)/src
	@failed=0; \
	$(foreach run,$(RESET_RUNS),$(call simulate,issue_queue_tb,$(call reset_files,$(RESET_SRC)),$(RESET_ARGS_$(run)),$(RESET_BENCH_DIR)/src/$(run).log); \
		$(call reset_passes,reset_bench $(run),$(RESET_BENCH_DIR)/src/$(run).log)) \
	exit $$failed

reset_bench_1_0: $(RESET_OLD_SRC)/patched.stamp
	@mkdir -p $(RESET_BENCH_DIR)/src_1_0
	@failed=0; \
	$(foreach run,$(RESET_RUNS),$(call simulate,issue_queue_tb,$(call reset_files,$(RESET_OLD_SRC)),$(RESET_ARGS_$(run)),$(RESET_BENCH_DIR)/src_1_0/$(run).log); \
		$(call reset_fails,reset_bench_1_0 $(run),$(RESET_BENCH_DIR)/src_1_0/$(run).log,the 1.0 RTL)) \
	exit $$failed

# The register file alone, with the AXI side's copy of the flag and a new request rising
# together and the request reaching its synchronizer one clk edge late, as a first flop that
# resolves late can make it. Zero-delay simulation of the top never shows this order. The
# request must never be served. The twin runs on a register file that holds the last request
# level high in the core reset only, where the request is served, so the bench must fail.
RACE_DIR := $(RESET_BENCH_DIR)/request_race
RACE_FILES := $(addprefix $(RESET_SRC)/rtl/,iq_pkg.sv clock_gate.sv sync_bit.sv sync_bit_clear.sv)
RACE_BENCH := $(RESET_SRC)/tb/kit_models/asap7_icg.sv eco/reset/request_race_tb.sv

.PHONY: reset_request_race reset_request_race_fails
reset_request_race reset_request_race_fails: TOOL_THREADS := 2

reset_request_race: $(RESET_SRC)/patched.stamp eco/reset/request_race_tb.sv
	@mkdir -p $(RACE_DIR)
	@failed=0; \
	$(call simulate,request_race_tb,$(RACE_FILES) $(RESET_SRC)/rtl/reg_file.sv $(RACE_BENCH),,$(RACE_DIR)/request_race.log); \
		$(call reset_passes,reset_request_race,$(RACE_DIR)/request_race.log) \
	exit $$failed

# The broken register file is made from the patched one by an edit that must change exactly
# one line.
$(RACE_DIR)/reg_file_unheld.sv: $(RESET_SRC)/patched.stamp tests/cases/request_level_unheld.sed
	mkdir -p $(dir $@)
	sed -f tests/cases/request_level_unheld.sed $(RESET_SRC)/rtl/reg_file.sv > $@.part
	test "$$(diff $(RESET_SRC)/rtl/reg_file.sv $@.part | grep -c '^>')" -eq 1 || { echo "the register file edit did not change exactly one line"; exit 1; }
	mv $@.part $@

reset_request_race_fails: $(RACE_DIR)/reg_file_unheld.sv eco/reset/request_race_tb.sv
	@failed=0; \
	$(call simulate,request_race_tb,$(RACE_FILES) $(RACE_DIR)/reg_file_unheld.sv $(RACE_BENCH),,$(RACE_DIR)/request_race_fails.log); \
		$(call reset_fails,reset_request_race_fails,$(RACE_DIR)/request_race_fails.log,a register file that holds the last request level in reset only) \
	exit $$failed
