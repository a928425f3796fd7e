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

# $(call reset_passes,RUN,LOG) follows a run that must pass: a clean exit, its BENCH PASS line
# and no BENCH FAIL.
reset_passes = status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(2) && ! grep -q "^BENCH FAIL" $(2); then \
		echo "PASS reset_bench $(1)"; \
	else \
		echo "FAIL reset_bench $(1)"; grep -m 5 "^BENCH FAIL" $(2) || tail -5 $(2); failed=1; \
	fi;

# $(call reset_fails,RUN,LOG) follows a run on the 1.0 RTL, which must end in failures of its
# own checks: no BENCH PASS, and the summary line that a run prints only when it ends by itself.
reset_fails = status=$$?; \
	if grep -q "^BENCH PASS" $(2); then \
		echo "FAIL reset_bench_1_0 $(1) passed on the 1.0 RTL"; failed=1; \
	elif [ $$status -ne 0 ] && grep -q "^BENCH FAIL [0-9]* failures" $(2); then \
		echo "PASS reset_bench_1_0 $(1) failed on the 1.0 RTL, as it must"; grep -m 3 "^BENCH FAIL" $(2); \
	else \
		echo "FAIL reset_bench_1_0 $(1) did not run to its end"; tail -5 $(2); failed=1; \
	fi;

reset_bench: $(RESET_SRC)/patched.stamp
	@mkdir -p $(RESET_BENCH_DIR)/src
	@failed=0; \
	$(foreach run,$(RESET_RUNS),$(call simulate,issue_queue_tb,$(call reset_files,$(RESET_SRC)),$(RESET_ARGS_$(run)),$(RESET_BENCH_DIR)/src/$(run).log); \
		$(call reset_passes,$(run),$(RESET_BENCH_DIR)/src/$(run).log)) \
	exit $$failed

reset_bench_1_0: $(RESET_OLD_SRC)/patched.stamp
	@mkdir -p $(RESET_BENCH_DIR)/src_1_0
	@failed=0; \
	$(foreach run,$(RESET_RUNS),$(call simulate,issue_queue_tb,$(call reset_files,$(RESET_OLD_SRC)),$(RESET_ARGS_$(run)),$(RESET_BENCH_DIR)/src_1_0/$(run).log); \
		$(call reset_fails,$(run),$(RESET_BENCH_DIR)/src_1_0/$(run).log)) \
	exit $$failed
