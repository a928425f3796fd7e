# Kit update ECO on the frozen routed database, included by the top Makefile

export ECO_DIR := build/eco
export ECO_KIT := $(ECO_DIR)/kit
FROZEN_DIR := $(ECO_DIR)/frozen
FROZEN_DB := build/layout/6_final.odb
FROZEN_DEF := build/layout/6_final.def
BAN_LIST := $(ECO_KIT)/ban_list.tsv
BAN_RECIPES := $(ECO_KIT)/ban_recipes.tcl
SCALED_RULES := $(ECO_KIT)/rcx_patterns.rules $(ECO_KIT)/setRC.tcl
TIMING_SCRIPTS := eco/timing.tcl flow/kit.tcl flow/timing.tcl $(SDC)
ECO_LEFS := $(addprefix --lef ,$(KIT_LEFS))

.PHONY: eco_kit eco_frozen

# Kit update
# The ban list and its stand-ins come from the kit's Liberty, and the scaled wire
# capacitance from its extraction rules and layer RC.
eco_kit: $(BAN_LIST) $(SCALED_RULES)

$(SCALED_RULES) &: eco/scaled_rules.py
	$(PYTHON) eco/scaled_rules.py --platform $(PLATFORM_DIR) --out $(ECO_KIT)

$(BAN_LIST) $(BAN_RECIPES) &: eco/ban_list.py
	mkdir -p $(ECO_KIT)
	$(PYTHON) eco/ban_list.py --lib-dir $(KIT_LIB_DIR) --out $(BAN_LIST) --recipes $(BAN_RECIPES)

# Frozen layout under the kit update
eco_frozen: $(FROZEN_DIR)/banned.txt $(FROZEN_DIR)/timing_slow.log $(FROZEN_DIR)/timing_fast.log
	@grep -h "^INFO timing" $(FROZEN_DIR)/timing_slow.log $(FROZEN_DIR)/timing_fast.log

# $(call eco_timing,DB,CORNER,FOLDER) times a database at the raised capacitance into FOLDER.
eco_timing = ECO_CORNER=$(2) ECO_DB=$(1) ECO_REPORTS=$(3) \
	$(call run_check,eco/timing.tcl,$(3)/timing_$(2).log.part) || { tail -20 $(3)/timing_$(2).log.part; exit 1; }; \
	grep -q "^INFO timing $(2) setup_ps" $(3)/timing_$(2).log.part || { echo "the $(2) timing printed no slack"; exit 1; }; \
	mv $(3)/timing_$(2).log.part $(3)/timing_$(2).log

$(FROZEN_DIR)/timing_%.log: $(FROZEN_DB) $(SCALED_RULES) $(TIMING_SCRIPTS)
	mkdir -p $(FROZEN_DIR)
	$(call eco_timing,$<,$*,$(FROZEN_DIR))

$(FROZEN_DIR)/banned.txt: $(FROZEN_DEF) $(BAN_LIST) eco/check_banned.py eco/def_reader.py
	mkdir -p $(FROZEN_DIR)
	$(PYTHON) eco/check_banned.py --def $(FROZEN_DEF) --ban-list $(BAN_LIST) $(ECO_LEFS) > $@.part; \
		grep -q "^\(PASS\|FAIL\) eco_banned" $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

# ECO stages
# Each stage saves a database and is redone only when the content of its inputs changes, as
# the layout stages are. The stages work on a copy of the frozen database.
ECO_COMMON := eco/eco_common.tcl flow/kit.tcl flow/timing.tcl
ECO_TIMING_DIR := $(ECO_DIR)/timing

.PHONY: eco eco_swap eco_repair eco_route eco_final eco_gds

eco: $(ECO_DIR)/6_final.gds $(ECO_TIMING_DIR)/timing_slow.log $(ECO_TIMING_DIR)/timing_fast.log
	@grep -h "^INFO timing" $(ECO_TIMING_DIR)/timing_slow.log $(ECO_TIMING_DIR)/timing_fast.log

eco_swap: $(ECO_DIR)/1_swap.odb
eco_repair: $(ECO_DIR)/2_repair.odb
eco_route: $(ECO_DIR)/3_route.odb
eco_final: $(ECO_DIR)/6_final.odb
eco_gds: $(ECO_DIR)/6_final.gds

$(ECO_DIR)/0_frozen.odb: $(FROZEN_DB)
	mkdir -p $(ECO_DIR)
	cp $< $@

$(ECO_DIR)/1_swap.stamp: $(ECO_DIR)/0_frozen.odb eco/swap.tcl $(ECO_COMMON) $(BAN_RECIPES) FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_DIR)/1_swap.odb $(ECO_DIR)/1_swap_changes.tsv &: $(ECO_DIR)/1_swap.stamp
	ECO_START_DB=$(ECO_DIR)/0_frozen.odb $(call run_layout,eco/swap.tcl,$(ECO_DIR)/1_swap.log)

$(ECO_DIR)/2_repair.stamp: $(ECO_DIR)/1_swap.odb eco/repair.tcl $(ECO_COMMON) $(SCALED_RULES) $(SDC) FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_DIR)/2_repair.odb $(ECO_DIR)/2_repair_changes.tsv &: $(ECO_DIR)/2_repair.stamp
	$(call run_layout,eco/repair.tcl,$(ECO_DIR)/2_repair.log)

$(ECO_DIR)/3_route.stamp: $(ECO_DIR)/2_repair.odb eco/route.tcl $(ECO_COMMON) FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_DIR)/3_route.odb: $(ECO_DIR)/3_route.stamp
	$(call run_layout,eco/route.tcl,$(ECO_DIR)/3_route.log)

$(ECO_DIR)/6_final.stamp: $(ECO_DIR)/3_route.odb eco/final.tcl $(ECO_COMMON) $(SCALED_RULES) FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.stamp
	$(call run_layout,eco/final.tcl,$(ECO_DIR)/6_final.log)

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb ;

# GDS, merged as the frozen layout's is
$(ECO_DIR)/6_final_gds.stamp: $(ECO_DIR)/6_final.def flow/gds.py FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final_gds.stamp
	$(call merge_gds,$(ECO_DIR)/6_final.def,$@,$(ECO_DIR)/6_final_gds.log)

$(ECO_TIMING_DIR)/timing_%.log: $(ECO_DIR)/6_final.odb $(SCALED_RULES) $(TIMING_SCRIPTS)
	mkdir -p $(ECO_TIMING_DIR)
	$(call eco_timing,$<,$*,$(ECO_TIMING_DIR))

# ECO checks
# Each prints its summary line and passes only on a clean exit with a PASS line. Its twin
# ending in _fails runs it on a copy of the ECO layout broken by a case in tests/cases, and
# must end in the check's own FAIL line.
ECO_CHECKS := eco_banned eco_changed eco_fixed
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_DEF := $(ECO_DIR)/6_final.def
ECO_CHANGES := $(ECO_DIR)/1_swap_changes.tsv $(ECO_DIR)/2_repair_changes.tsv
.PHONY: eco_checks $(ECO_CHECKS) $(addsuffix _fails,$(ECO_CHECKS))

eco_checks:
	@status=0; for check in $(ECO_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# $(call eco_banned_check,DEF,LOG) and the two below write a check's log.
eco_banned_check = mkdir -p $(ECO_CHECKS_DIR); $(PYTHON) eco/check_banned.py --def $(1) --ban-list $(BAN_LIST) $(ECO_LEFS) > $(2) 2>&1
eco_changed_check = mkdir -p $(ECO_CHECKS_DIR); $(PYTHON) eco/check_changed.py --frozen $(FROZEN_DEF) --eco $(1) \
	$(addprefix --changes ,$(ECO_CHANGES) $(3)) $(if $(ECO_CHANGED_LIMIT),--limit $(ECO_CHANGED_LIMIT)) $(ECO_LEFS) > $(2) 2>&1
eco_fixed_check = mkdir -p $(ECO_CHECKS_DIR); $(PYTHON) eco/check_fixed.py --frozen $(FROZEN_DEF) --eco $(1) $(ECO_LEFS) > $(2) 2>&1

ECO_CHECK_INPUTS := $(ECO_DEF) $(FROZEN_DEF) eco/def_reader.py

eco_banned: $(ECO_CHECK_INPUTS) $(BAN_LIST) eco/check_banned.py
	@$(call eco_banned_check,$(ECO_DEF),$(ECO_CHECKS_DIR)/eco_banned.log); \
		$(call verdict,$(ECO_CHECKS_DIR)/eco_banned.log,$(ECO_CHECKS_DIR)/eco_banned.txt)

eco_changed: $(ECO_CHECK_INPUTS) $(ECO_CHANGES) eco/check_changed.py
	@$(call eco_changed_check,$(ECO_DEF),$(ECO_CHECKS_DIR)/eco_changed.log); \
		$(call verdict,$(ECO_CHECKS_DIR)/eco_changed.log,$(ECO_CHECKS_DIR)/eco_changed.txt)

eco_fixed: $(ECO_CHECK_INPUTS) eco/check_fixed.py
	@$(call eco_fixed_check,$(ECO_DEF),$(ECO_CHECKS_DIR)/eco_fixed.log); \
		$(call verdict,$(ECO_CHECKS_DIR)/eco_fixed.log,$(ECO_CHECKS_DIR)/eco_fixed.txt)

# A copy of the ECO layout broken by a case script, as case.def
$(ECO_CHECKS_DIR)/%_fails/case.def: $(ECO_DIR)/6_final.odb eco/case.tcl tests/cases/eco_*.tcl
	mkdir -p $(dir $@)
	CHECK_DB=$< CHECK_CASE=$(ECO_CASE) CASE_DEF=$@.part $(call run_check,eco/case.tcl,$(dir $@)case.log) \
		|| { tail -20 $(dir $@)case.log; exit 1; }
	mv $@.part.changes.tsv $@.changes.tsv
	mv $@.part $@

eco_banned_fails: ECO_CASE := tests/cases/eco_banned_cell.tcl
eco_banned_fails: $(ECO_CHECKS_DIR)/eco_banned_fails/case.def $(BAN_LIST) eco/check_banned.py
	@$(call eco_banned_check,$<,$(dir $<)check.log); \
		$(call must_fail,$(dir $<)check.log,$(dir $<)check.txt,a layout with one banned inverter put back)

eco_changed_fails: ECO_CASE := tests/cases/eco_cells_moved.tcl
# The case records its moves as a stage would, so that only the 10% limit can fail it.
eco_changed_fails: $(ECO_CHECKS_DIR)/eco_changed_fails/case.def $(ECO_CHANGES) eco/check_changed.py
	@$(call eco_changed_check,$<,$(dir $<)check.log,$<.changes.tsv); \
		$(call must_fail,$(dir $<)check.log,$(dir $<)check.txt,a layout with a tenth of its cells moved by one site); \
		grep -q "over the limit" $(dir $<)check.txt && ! grep -q "no stage recorded" $(dir $<)check.txt \
		|| { echo "the check failed on the bad layout for another reason than the limit"; exit 1; }

eco_fixed_fails: ECO_CASE := tests/cases/eco_macro_moved.tcl
eco_fixed_fails: $(ECO_CHECKS_DIR)/eco_fixed_fails/case.def eco/check_fixed.py
	@$(call eco_fixed_check,$<,$(dir $<)check.log); \
		$(call must_fail,$(dir $<)check.log,$(dir $<)check.txt,a layout with one payload macro and one pin moved)
