# The 1.0 GHz speed grade, included by the top Makefile
# The 1.1 RTL is laid out afresh on the kit update, in the 1.1 outline and with its pins.

GRADE_DIR := build/grade_1ghz
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_LAYOUT_DIR := $(GRADE_DIR)/layout
GRADE_NETLIST := $(GRADE_SYNTH_DIR)/issue_queue.v
GRADE_PIN_DEF := $(RESET_ECO_DIR)/6_final.def

# Settings of the grade's steps
# They reach the constraints and the stage scripts as environment variables. The file that
# lists them is rewritten only when they change, and every stage of the grade depends on it.
GRADE_ENV := CLOCK_GRADE=1ghz UPDATED_KIT=$(ECO_KIT) SLVT_FOR_SETUP=1 PIN_DEF=$(GRADE_PIN_DEF)
GRADE_SETTINGS := $(GRADE_DIR)/settings.env

$(GRADE_SETTINGS): FORCE
	mkdir -p $(dir $@)
	printf '%s\n' $(GRADE_ENV) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

GRADE_SYNTH := SYNTH_DIR=$(GRADE_SYNTH_DIR) RTL_LIST=$(RESET_RTL_LIST) SYNTH_SETTINGS="$(GRADE_SETTINGS) $(BAN_LIST)"
GRADE_LAYOUT := LAYOUT_DIR=$(GRADE_LAYOUT_DIR) NETLIST=$(GRADE_NETLIST) \
	LAYOUT_SETTINGS="$(GRADE_SETTINGS) $(BAN_LIST) $(SCALED_RULES) $(GRADE_PIN_DEF) flow/pins_from_def.tcl"

.PHONY: grade_1ghz grade_synth grade_floorplan grade_place grade_cts grade_route grade_final grade_timing

# The grade's sign-off reads the 1.1 RTL and testbench through the reset ECO's design.json.
grade_synth: $(RESET_SRC)/patched.stamp $(RESET_ECO_DIR)/design.json $(BAN_LIST) $(GRADE_SETTINGS)
	$(GRADE_ENV) $(MAKE) --no-print-directory synth $(GRADE_SYNTH)

# Stages, each on the one before it
grade_floorplan grade_place grade_cts grade_route grade_final: grade_%: grade_synth $(SCALED_RULES) $(GRADE_PIN_DEF)
	$(GRADE_ENV) $(MAKE) --no-print-directory $* $(GRADE_LAYOUT)

# Routed timing of the grade at each corner on the kit update's extraction, one corner a session,
# once the layout is built
GRADE_TIMING_DIR := $(GRADE_DIR)/timing

$(GRADE_TIMING_DIR)/timing_%.log: $(GRADE_LAYOUT_DIR)/6_final.odb $(SCALED_RULES) $(TIMING_SCRIPTS) $(GRADE_SETTINGS)
	mkdir -p $(GRADE_TIMING_DIR)
	$(GRADE_ENV) $(call eco_timing,$<,$*,$(GRADE_TIMING_DIR))

grade_timing: $(GRADE_TIMING_DIR)/timing_slow.log $(GRADE_TIMING_DIR)/timing_fast.log
	@grep -h "^INFO timing" $^

# Synthesis to GDS
grade_1ghz: grade_synth $(SCALED_RULES) $(GRADE_PIN_DEF)
	$(GRADE_ENV) $(MAKE) --no-print-directory gds $(GRADE_LAYOUT)
	$(MAKE) --no-print-directory grade_timing

# Checks of the grade
# The block's own checks run on the grade's database with the 1.1 RTL, reference and testbench,
# and the power windows at the grade's clock. No banned cell may stand anywhere, the macros,
# pins and die must equal the 1.1 layout's, and the routed netlist must equal the 1.1 RTL.
GRADE_CHECKS_DIR := build/checks_1ghz
GRADE_DEF := $(GRADE_LAYOUT_DIR)/6_final.def
GRADE_OVERRIDES := FINAL_DB=$(GRADE_LAYOUT_DIR)/6_final.odb FINAL_NETLIST=$(GRADE_LAYOUT_DIR)/6_final.v \
	EXTRACT_RULES=$(ECO_KIT)/rcx_patterns.rules SYNTH_DIR=$(GRADE_SYNTH_DIR) RTL_LIST=$(RESET_RTL_LIST) \
	BENCH_FILES="$(RESET_SRC)/tb/iq_model.sv $(RESET_SRC)/tb/issue_queue_tb.sv" POWER_PLUSARGS=+period_ns=1.0 \
	SYNTH_SETTINGS="$(GRADE_SETTINGS) $(BAN_LIST)"

.PHONY: grade_own_checks grade_checks signoff_1ghz views_1ghz

grade_checks: FROZEN_DEF := $(GRADE_PIN_DEF)
grade_checks: $(GRADE_DEF) $(GRADE_PIN_DEF) $(BAN_LIST) eco/check_banned.py eco/check_fixed.py eco/def_reader.py
	@status=0; mkdir -p $(GRADE_CHECKS_DIR); \
		( $(call eco_banned_check,$(GRADE_DEF),$(GRADE_CHECKS_DIR)/banned.log); \
		  $(call verdict,$(GRADE_CHECKS_DIR)/banned.log,$(GRADE_CHECKS_DIR)/banned.txt) ) || status=1; \
		( $(call eco_fixed_check,$(GRADE_DEF),$(GRADE_CHECKS_DIR)/fixed.log); \
		  $(call verdict,$(GRADE_CHECKS_DIR)/fixed.log,$(GRADE_CHECKS_DIR)/fixed.txt) ) || status=1; \
		exit $$status

grade_own_checks:
	@status=0; $(GRADE_ENV) $(MAKE) --no-print-directory own_checks $(GRADE_OVERRIDES) CHECKS_DIR=$(GRADE_CHECKS_DIR) || status=1; \
		$(MAKE) --no-print-directory grade_checks || status=1; \
		$(GRADE_ENV) $(MAKE) --no-print-directory equivalence SYNTH_DIR=$(GRADE_SYNTH_DIR) RTL_LIST=$(RESET_RTL_LIST) \
			SYNTH_SETTINGS="$(GRADE_SETTINGS) $(BAN_LIST)" EQ_NETLIST=$(GRADE_LAYOUT_DIR)/6_final.v EQ_NAME=grade_1ghz \
			EQ_LAYOUT=1 || status=1; \
		exit $$status

signoff_1ghz: signoff_databases
	status=0; signoff run signoff/issue_queue_1ghz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
		$(MAKE) --no-print-directory grade_own_checks || status=1; exit $$status

# Hand-off views of the grade, with its constraints
views_1ghz:
	$(GRADE_ENV) $(MAKE) --no-print-directory views VIEWS_SOURCE=$(GRADE_LAYOUT_DIR) VIEWS_DIR=build/views_1ghz

# The release notes' picture of the grade's routed layout
doc/layout_1ghz.png: $(GRADE_DEF) flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(GRADE_LAYOUT_DIR)/picture_doc.log 2>&1 \
		|| { tail -20 $(GRADE_LAYOUT_DIR)/picture_doc.log; exit 1; }
	rm -f doc/layout_1ghz_congestion.png
