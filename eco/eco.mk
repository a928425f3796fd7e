# Kit update ECO on the frozen routed database, included by the top Makefile

ECO_DIR := build/eco
ECO_KIT := $(ECO_DIR)/kit
FROZEN_DIR := $(ECO_DIR)/frozen
FROZEN_DB := $(LAYOUT_DIR)/6_final.odb
FROZEN_DEF := $(LAYOUT_DIR)/6_final.def
BAN_LIST := $(ECO_KIT)/ban_list.tsv
BAN_RECIPES := $(ECO_KIT)/ban_recipes.tcl
ECO_LEFS := $(addprefix --lef ,$(KIT_LEFS))

.PHONY: eco_kit eco_frozen

# Kit update
# The ban list and its stand-ins come from the kit's Liberty.
eco_kit: $(BAN_LIST)

$(BAN_LIST) $(BAN_RECIPES) &: eco/ban_list.py
	mkdir -p $(ECO_KIT)
	$(PYTHON) eco/ban_list.py --lib-dir $(KIT_LIB_DIR) --out $(BAN_LIST) --recipes $(BAN_RECIPES)

# Frozen layout under the kit update
eco_frozen: $(FROZEN_DIR)/banned.txt

$(FROZEN_DIR)/banned.txt: $(FROZEN_DEF) $(BAN_LIST) eco/check_banned.py eco/def_reader.py
	mkdir -p $(FROZEN_DIR)
	$(PYTHON) eco/check_banned.py --def $(FROZEN_DEF) --ban-list $(BAN_LIST) $(ECO_LEFS) > $@.part; \
		grep -q "^\(PASS\|FAIL\) eco_banned" $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@
