# Functional ECO of the core reset seen by the register port, on the kit-update ECO database,
# included by the top Makefile

RESET_ECO_DIR := build/reset_eco
RESET_SRC := $(RESET_ECO_DIR)/src
RESET_OLD_SRC := $(RESET_ECO_DIR)/src_1_0
RESET_PATCHES := eco/reset/rtl.patch eco/reset/tb.patch
RESET_RTL_LIST := $(RESET_SRC)/rtl.f
RESET_SYNTH_DIR := $(RESET_ECO_DIR)/synth
RELEASED_SYNTH_DIR := build/synth

# Patched copies
# The frozen sources stay as they are. The patched RTL and testbench live in a copy, and a
# second copy keeps the 1.0 RTL with the patched testbench, on which the new runs must fail.
$(RESET_SRC)/patched.stamp: $(RTL_FILES) $(RTL_LIST) $(BENCH_FILES) $(RTL_MODELS) $(RESET_PATCHES)
	rm -rf $(RESET_SRC) && mkdir -p $(RESET_SRC)
	cp -r rtl tb models $(RESET_SRC)/
	cd $(RESET_SRC) && for change in $(RESET_PATCHES); do patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$change || exit 1; done
	sed 's#^rtl/#$(RESET_SRC)/rtl/#' $(RESET_SRC)/rtl/rtl.f > $(RESET_RTL_LIST)
	touch $@

$(RESET_OLD_SRC)/patched.stamp: $(RTL_FILES) $(RTL_LIST) $(BENCH_FILES) $(RTL_MODELS) eco/reset/tb.patch
	rm -rf $(RESET_OLD_SRC) && mkdir -p $(RESET_OLD_SRC)
	cp -r rtl tb models $(RESET_OLD_SRC)/
	cd $(RESET_OLD_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/reset/tb.patch
	touch $@

.PHONY: reset_sources reset_synth reset_eco reset_eco_checks reset_eco_own_checks signoff_reset_eco views_reset_eco
reset_sources: $(RESET_SRC)/patched.stamp $(RESET_OLD_SRC)/patched.stamp

# Reference netlist
# The patched RTL is synthesized as the block is, and the registers that it adds, removes or
# renames are read from the two synthesis records.
reset_synth: $(RESET_SRC)/patched.stamp
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(RESET_SYNTH_DIR) RTL_LIST=$(RESET_RTL_LIST)

$(RESET_ECO_DIR)/difference.tsv: reset_synth $(RELEASED_SYNTH_DIR)/issue_queue.v eco/reset/difference.py
	$(PYTHON) eco/reset/difference.py --before $(RELEASED_SYNTH_DIR)/registers.tsv --after $(RESET_SYNTH_DIR)/registers.tsv > $@.part \
		|| { cat $@.part; rm -f $@.part; exit 1; }
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@
	cat $@

# Design description of the patched copies, for the sign-off command
# The sign-off command's bench takes twelve runs at most, so of the new runs of
# eco/reset/bench.mk it takes the sweep over the three register clock periods.
RESET_SIGNOFF_RUNS := core_pulse_sweep

$(RESET_ECO_DIR)/design.json: design.json $(RESET_SRC)/patched.stamp eco/reset/bench.mk eco/reset/design.py
	$(PYTHON) eco/reset/design.py --design design.json --source $(RESET_SRC) --file-list $(RESET_SRC)/rtl/rtl.f \
		$(foreach run,$(RESET_SIGNOFF_RUNS),--run "$(RESET_ARGS_$(run))") --out $@

# ECO stages
# They start from the kit update's routed database, and its routing and final stages serve
# unchanged with this folder as theirs.
RESET_COMMON := $(ECO_COMMON) eco/edit_common.tcl $(SDC)
reset_layout = ECO_DIR=$(RESET_ECO_DIR) $(call run_layout,$(1),$(2))

$(RESET_ECO_DIR)/0_start.odb: $(ECO_DIR)/6_final.odb
	mkdir -p $(RESET_ECO_DIR)
	cp $< $@

$(RESET_ECO_DIR)/1_patch.stamp: $(RESET_ECO_DIR)/0_start.odb $(RESET_ECO_DIR)/difference.tsv eco/reset/patch.tcl $(RESET_COMMON) FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(RESET_ECO_DIR)/1_patch.odb $(RESET_ECO_DIR)/1_patch_changes.tsv &: $(RESET_ECO_DIR)/1_patch.stamp
	RESET_START_DB=$(RESET_ECO_DIR)/0_start.odb RESET_DIFFERENCE=$(RESET_ECO_DIR)/difference.tsv \
		$(call reset_layout,eco/reset/patch.tcl,$(RESET_ECO_DIR)/1_patch.log)

$(RESET_ECO_DIR)/2_repair.stamp: $(RESET_ECO_DIR)/1_patch.odb eco/reset/repair.tcl $(RESET_COMMON) $(SCALED_RULES) FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(RESET_ECO_DIR)/2_repair.odb $(RESET_ECO_DIR)/2_repair_changes.tsv &: $(RESET_ECO_DIR)/2_repair.stamp
	$(call reset_layout,eco/reset/repair.tcl,$(RESET_ECO_DIR)/2_repair.log)

$(RESET_ECO_DIR)/3_route.stamp: $(RESET_ECO_DIR)/2_repair.odb eco/route.tcl $(RESET_COMMON) FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(RESET_ECO_DIR)/3_route.odb: $(RESET_ECO_DIR)/3_route.stamp
	$(call reset_layout,eco/route.tcl,$(RESET_ECO_DIR)/3_route.log)

$(RESET_ECO_DIR)/6_final.stamp: $(RESET_ECO_DIR)/3_route.odb eco/final.tcl $(RESET_COMMON) $(SCALED_RULES) FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(RESET_ECO_DIR)/6_final.odb: $(RESET_ECO_DIR)/6_final.stamp
	$(call reset_layout,eco/final.tcl,$(RESET_ECO_DIR)/6_final.log)

$(RESET_ECO_DIR)/6_final.def $(RESET_ECO_DIR)/6_final.v $(RESET_ECO_DIR)/6_final.spef: $(RESET_ECO_DIR)/6_final.odb ;

$(RESET_ECO_DIR)/6_final_gds.stamp: $(RESET_ECO_DIR)/6_final.def flow/gds.py FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(RESET_ECO_DIR)/6_final.gds: $(RESET_ECO_DIR)/6_final_gds.stamp
	$(call merge_gds,$(RESET_ECO_DIR)/6_final.def,$@,$(RESET_ECO_DIR)/6_final_gds.log)

RESET_TIMING_DIR := $(RESET_ECO_DIR)/timing

$(RESET_TIMING_DIR)/timing_%.log: $(RESET_ECO_DIR)/6_final.odb $(SCALED_RULES) $(TIMING_SCRIPTS)
	mkdir -p $(RESET_TIMING_DIR)
	$(call eco_timing,$<,$*,$(RESET_TIMING_DIR))

# The sign-off's [frozen] table names the cells that the stages removed or moved.
RESET_CHANGES := $(RESET_ECO_DIR)/1_patch_changes.tsv $(RESET_ECO_DIR)/2_repair_changes.tsv

$(RESET_ECO_DIR)/frozen.toml: $(RESET_CHANGES) eco/reset/frozen_table.py
	$(PYTHON) eco/reset/frozen_table.py --start $(ECO_DEF) $(addprefix --changes ,$(RESET_CHANGES)) --out $@

reset_eco: $(RESET_ECO_DIR)/6_final.gds $(RESET_TIMING_DIR)/timing_slow.log $(RESET_TIMING_DIR)/timing_fast.log \
	$(RESET_ECO_DIR)/frozen.toml $(RESET_ECO_DIR)/design.json
	@grep -h "^INFO timing" $(RESET_TIMING_DIR)/timing_slow.log $(RESET_TIMING_DIR)/timing_fast.log

# Checks of the reset ECO
# The own checks of the block run on the new database with its patched RTL, reference and
# testbench. The ECO checks hold it to the kit update's layout, with the changed cells
# bounded by the goal of 1% of the standard cells.
RESET_CHANGED_LIMIT := 486
RESET_CHECKS_DIR := $(RESET_ECO_DIR)/checks
RESET_OVERRIDES := FINAL_DB=$(RESET_ECO_DIR)/6_final.odb FINAL_NETLIST=$(RESET_ECO_DIR)/6_final.v \
	EXTRACT_RULES=$(ECO_KIT)/rcx_patterns.rules SYNTH_DIR=$(RESET_SYNTH_DIR) RTL_LIST=$(RESET_RTL_LIST) \
	BENCH_FILES="$(RESET_SRC)/tb/iq_model.sv $(RESET_SRC)/tb/issue_queue_tb.sv"

reset_eco_checks: reset_eco
	@status=0; $(MAKE) --no-print-directory eco_checks ECO_DEF=$(RESET_ECO_DIR)/6_final.def FROZEN_DEF=$(ECO_DEF) \
		ECO_CHANGES="$(RESET_CHANGES)" ECO_CHECKS_DIR=$(RESET_CHECKS_DIR) ECO_CHANGED_LIMIT=$(RESET_CHANGED_LIMIT) || status=1; \
		exit $$status

reset_eco_own_checks: reset_eco
	@status=0; $(MAKE) --no-print-directory own_checks $(RESET_OVERRIDES) CHECKS_DIR=build/checks_reset_eco || status=1; \
		$(MAKE) --no-print-directory reset_eco_checks || status=1; \
		$(MAKE) --no-print-directory equivalence SYNTH_DIR=$(RESET_SYNTH_DIR) RTL_LIST=$(RESET_RTL_LIST) \
			EQ_NETLIST=$(RESET_ECO_DIR)/6_final.v EQ_NAME=reset_eco EQ_LAYOUT=1 || status=1; \
		exit $$status

# The changed-cell check with the goal of this ECO must fail on the kit update's own changes,
# which are over it.
.PHONY: reset_eco_changed_fails
reset_eco_changed_fails: $(ECO_DEF) $(FROZEN_DEF) $(ECO_CHANGES) eco/check_changed.py
	@mkdir -p $(RESET_CHECKS_DIR)/changed_fails; \
		$(PYTHON) eco/check_changed.py --frozen $(FROZEN_DEF) --eco $(ECO_DEF) $(addprefix --changes ,$(ECO_CHANGES)) \
		--limit $(RESET_CHANGED_LIMIT) $(ECO_LEFS) > $(RESET_CHECKS_DIR)/changed_fails/check.log 2>&1; \
		$(call must_fail,$(RESET_CHECKS_DIR)/changed_fails/check.log,$(RESET_CHECKS_DIR)/changed_fails/check.txt,the kit update's changes under the reset ECO's goal)

signoff_reset_eco: synth layout eco reset_eco
	status=0; signoff run signoff/issue_queue_reset_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
		$(MAKE) --no-print-directory reset_eco_own_checks || status=1; exit $$status

views_reset_eco:
	$(MAKE) --no-print-directory views VIEWS_SOURCE=$(RESET_ECO_DIR) VIEWS_DIR=build/views_reset_eco

include eco/reset/bench.mk
