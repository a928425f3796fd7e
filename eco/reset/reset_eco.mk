# Functional ECO of the core reset seen by the register port, on the kit-update ECO database,
# included by the top Makefile

RESET_ECO_DIR := build/reset_eco
RESET_SRC := $(RESET_ECO_DIR)/src
RESET_OLD_SRC := $(RESET_ECO_DIR)/src_1_0
RESET_PATCHES := eco/reset/rtl.patch eco/reset/tb.patch

# Patched copies
# The frozen sources stay as they are. The patched RTL and testbench live in a copy, and a
# second copy keeps the 1.0 RTL with the patched testbench, on which the new runs must fail.
$(RESET_SRC)/patched.stamp: $(RTL_FILES) $(RTL_LIST) $(BENCH_FILES) $(RTL_MODELS) $(RESET_PATCHES)
	rm -rf $(RESET_SRC) && mkdir -p $(RESET_SRC)
	cp -r rtl tb models $(RESET_SRC)/
	cd $(RESET_SRC) && for change in $(RESET_PATCHES); do patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$change || exit 1; done
	touch $@

$(RESET_OLD_SRC)/patched.stamp: $(RTL_FILES) $(RTL_LIST) $(BENCH_FILES) $(RTL_MODELS) eco/reset/tb.patch
	rm -rf $(RESET_OLD_SRC) && mkdir -p $(RESET_OLD_SRC)
	cp -r rtl tb models $(RESET_OLD_SRC)/
	cd $(RESET_OLD_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/reset/tb.patch
	touch $@

.PHONY: reset_sources
reset_sources: $(RESET_SRC)/patched.stamp $(RESET_OLD_SRC)/patched.stamp

include eco/reset/bench.mk
