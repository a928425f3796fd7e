# Kit update ECO on the frozen routed database, included by the top Makefile

ECO_DIR := build/eco
ECO_KIT := $(ECO_DIR)/kit
FROZEN_DIR := $(ECO_DIR)/frozen
FROZEN_DB := $(LAYOUT_DIR)/6_final.odb
FROZEN_DEF := $(LAYOUT_DIR)/6_final.def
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
eco_timing = ECO_CORNER=$(2) ECO_DB=$(1) ECO_KIT=$(ECO_KIT) ECO_REPORTS=$(3) \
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
