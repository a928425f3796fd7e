# Functional ECO of the register port's order of service and handshake, on the reset ECO's
# database at 900 MHz and on the 1.0 GHz grade's database, included by the top Makefile

PORT_DIR := build/port_reset_eco
PORT_SRC := $(PORT_DIR)/src
PORT_OLD_SRC := $(PORT_DIR)/src_1_1
PORT_PATCHES := eco/reset/rtl.patch eco/reset/tb.patch eco/port_reset/rtl.patch eco/port_reset/tb.patch
PORT_OLD_PATCHES := eco/reset/rtl.patch eco/reset/tb.patch eco/port_reset/tb.patch
PORT_RTL_LIST := $(PORT_SRC)/rtl.f

# Patched copies
# The 1.3 RTL and testbench live in a copy made on top of the reset ECO's patches, and a
# second copy keeps the 1.1 RTL with the 1.3 testbench, on which the new runs must fail.
# $(call port_copy,FOLDER,PATCHES)
define port_copy
rm -rf $(1) && mkdir -p $(1)
cp -r rtl tb models $(1)/
cd $(1) && for change in $(2); do patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$change || exit 1; done
sed 's#^rtl/#$(1)/rtl/#' $(1)/rtl/rtl.f > $(1)/rtl.f
touch $(1)/patched.stamp
endef

$(PORT_SRC)/patched.stamp: $(RTL_FILES) $(RTL_LIST) $(BENCH_FILES) $(RTL_MODELS) $(PORT_PATCHES)
	$(call port_copy,$(PORT_SRC),$(PORT_PATCHES))

$(PORT_OLD_SRC)/patched.stamp: $(RTL_FILES) $(RTL_LIST) $(BENCH_FILES) $(RTL_MODELS) $(PORT_OLD_PATCHES)
	$(call port_copy,$(PORT_OLD_SRC),$(PORT_OLD_PATCHES))

.PHONY: port_reset_sources port_reset_synth grade_port_reset_synth
port_reset_sources: $(PORT_SRC)/patched.stamp $(PORT_OLD_SRC)/patched.stamp

# Reference netlists
# The patched RTL is synthesized on the kit update for each base, at 900 MHz for the reset
# ECO's database and with the grade's settings for the grade's.
PORT_SYNTH_DIR := $(PORT_DIR)/synth
PORT_SETTINGS := $(PORT_DIR)/settings.env
PORT_ENV := UPDATED_KIT=$(ECO_KIT)
GRADE_PORT_DIR := build/grade_port_reset_eco
GRADE_PORT_SYNTH_DIR := $(GRADE_PORT_DIR)/synth

$(PORT_SETTINGS): FORCE
	mkdir -p $(dir $@)
	printf '%s\n' $(PORT_ENV) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

port_reset_synth: $(PORT_SRC)/patched.stamp $(BAN_LIST) $(PORT_SETTINGS)
	$(PORT_ENV) $(MAKE) --no-print-directory synth SYNTH_DIR=$(PORT_SYNTH_DIR) RTL_LIST=$(PORT_RTL_LIST) \
		SYNTH_SETTINGS="$(PORT_SETTINGS) $(BAN_LIST)"

grade_port_reset_synth: $(PORT_SRC)/patched.stamp $(BAN_LIST) $(GRADE_SETTINGS)
	$(GRADE_ENV) $(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE_PORT_SYNTH_DIR) RTL_LIST=$(PORT_RTL_LIST) \
		SYNTH_SETTINGS="$(GRADE_SETTINGS) $(BAN_LIST)"

# Registers and cones
# The registers that the patched RTL removes or renames are read from the two synthesis
# records, and the logic cones of the endpoints that it changes from the patched netlist.
PORT_CONE_ARGS := --flops 'u_axi.*' --skip-flops 'u_axi.u_ack_sync.*' --flops u_registers.ack --flops u_registers.u_reset_seen_sync.meta \
	--gates 'u_axi.*' \
	--outputs s_axi_awready --outputs s_axi_wready --outputs s_axi_arready --outputs 's_axi_bresp*' --outputs 's_axi_rresp*'
PORT_LEFS := $(addprefix --lef ,$(KIT_LEFS))

# ECO stages
# $(call port_eco_rules,DIR,START_DB,BASE_SYNTH_DIR,SYNTH_DIR,SYNTH_TARGET,ENV,CONE_ARGS,EDIT,PREFIX,CAUSE)
# writes the stages of one database, with the cones that the variable named CONE_ARGS asks for,
# the hand edits of the script EDIT, if any, and, if given, new names that begin with PREFIX and
# change records that give CAUSE. They follow the reset ECO's: patch, repair, routing of the nets
# taken up, final database and GDS.
define port_eco_rules
$(1)/difference.tsv: $(5) $(3)/registers.tsv eco/reset/difference.py
	$$(PYTHON) eco/reset/difference.py --before $(3)/registers.tsv --after $(4)/registers.tsv $$(DIFFERENCE_ARGS) > $$@.part \
		|| { cat $$@.part; rm -f $$@.part; exit 1; }
	cmp -s $$@.part $$@ && rm $$@.part || mv $$@.part $$@
	cat $$@

$(1)/cones.tsv: $(5) eco/port_reset/cones.py
	$$(PYTHON) eco/port_reset/cones.py --netlist $(4)/issue_queue.v --registers $(4)/registers.tsv $$(PORT_LEFS) \
		$$($(7)) --out $$@.part
	cmp -s $$@.part $$@ && rm $$@.part || mv $$@.part $$@

$(1)/0_start.odb: $(2)
	mkdir -p $(1)
	cp $$< $$@

$(1)/1_patch.stamp: $(1)/0_start.odb $(1)/difference.tsv $(1)/cones.tsv eco/port_reset/patch.tcl $(8) $$(RESET_COMMON) FORCE
	$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(1)/1_patch.odb $(1)/1_patch_changes.tsv $(1)/1_patch_nets.txt &: $(1)/1_patch.stamp
	$(6) PORT_START_DB=$(1)/0_start.odb PORT_DIFFERENCE=$(1)/difference.tsv PORT_CONES=$(1)/cones.tsv \
		PORT_EXTRA_EDIT=$(8) PORT_PREFIX=$(9) PORT_CAUSE="$(10)" ECO_DIR=$(1) $$(call run_layout,eco/port_reset/patch.tcl,$(1)/1_patch.log)

$(1)/2_repair.stamp: $(1)/1_patch.odb eco/port_reset/repair.tcl $$(RESET_COMMON) $$(SCALED_RULES) FORCE
	$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(1)/2_repair.odb $(1)/2_repair_changes.tsv &: $(1)/2_repair.stamp
	$(6) ECO_DIR=$(1) $$(call run_layout,eco/port_reset/repair.tcl,$(1)/2_repair.log)

$(1)/3_route.stamp: $(1)/2_repair.odb eco/route.tcl $$(RESET_COMMON) FORCE
	$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(1)/3_route.odb: $(1)/3_route.stamp
	$(6) ECO_DIR=$(1) $$(call run_layout,eco/route.tcl,$(1)/3_route.log)

$(1)/6_final.stamp: $(1)/3_route.odb eco/final.tcl $$(RESET_COMMON) $$(SCALED_RULES) FORCE
	$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(1)/6_final.odb: $(1)/6_final.stamp
	$(6) ECO_DIR=$(1) $$(call run_layout,eco/final.tcl,$(1)/6_final.log)

$(1)/6_final.def $(1)/6_final.v $(1)/6_final.spef: $(1)/6_final.odb ;

$(1)/6_final_gds.stamp: $(1)/6_final.def flow/gds.py FORCE
	$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(1)/6_final.gds: $(1)/6_final_gds.stamp
	$$(call merge_gds,$(1)/6_final.def,$$@,$(1)/6_final_gds.log)

$(1)/timing/timing_%.log: $(1)/6_final.odb $$(SCALED_RULES) $$(TIMING_SCRIPTS)
	mkdir -p $(1)/timing
	$(6) $$(call eco_timing,$$<,$$*,$(1)/timing)
endef

PORT_STAGE_ENV := UPDATED_KIT=$(ECO_KIT)
GRADE_PORT_STAGE_ENV := $(GRADE_ENV)

$(eval $(call port_eco_rules,$(PORT_DIR),$(RESET_ECO_DIR)/6_final.odb,$(RESET_SYNTH_DIR),$(PORT_SYNTH_DIR),port_reset_synth,$(PORT_STAGE_ENV),PORT_CONE_ARGS))
$(eval $(call port_eco_rules,$(GRADE_PORT_DIR),$(GRADE_LAYOUT_DIR)/6_final.odb,$(GRADE_SYNTH_DIR),$(GRADE_PORT_SYNTH_DIR),grade_port_reset_synth,$(GRADE_PORT_STAGE_ENV),PORT_CONE_ARGS))

.PHONY: port_reset_eco grade_port_reset_eco
port_reset_eco: $(PORT_DIR)/6_final.gds $(PORT_DIR)/timing/timing_slow.log $(PORT_DIR)/timing/timing_fast.log
	@grep -h "^INFO timing" $(PORT_DIR)/timing/timing_slow.log $(PORT_DIR)/timing/timing_fast.log

grade_port_reset_eco: $(GRADE_PORT_DIR)/6_final.gds $(GRADE_PORT_DIR)/timing/timing_slow.log $(GRADE_PORT_DIR)/timing/timing_fast.log
	@grep -h "^INFO timing" $(GRADE_PORT_DIR)/timing/timing_slow.log $(GRADE_PORT_DIR)/timing/timing_fast.log

# Sign-off inputs
# The [frozen] table names the cells that the stages removed or moved, against the base database,
# and the design description takes the 1.3 copies with the new bench runs of eco/port_reset/bench.mk.
PORT_FROZEN_REASON := the port patch replaced the register port's cones of logic and the register file's acknowledge logic, removed the last request level and the response code registers, and moved only what its change records list

$(PORT_DIR)/frozen.toml: $(PORT_DIR)/1_patch_changes.tsv $(PORT_DIR)/2_repair_changes.tsv eco/reset/frozen_table.py
	$(PYTHON) eco/reset/frozen_table.py --start $(RESET_ECO_DIR)/6_final.def --record "the port-reset ECO's" \
		--reason "$(PORT_FROZEN_REASON)" $(addprefix --changes ,$(filter %.tsv,$^)) --out $@

$(GRADE_PORT_DIR)/frozen.toml: $(GRADE_PORT_DIR)/1_patch_changes.tsv $(GRADE_PORT_DIR)/2_repair_changes.tsv eco/reset/frozen_table.py
	$(PYTHON) eco/reset/frozen_table.py --start $(GRADE_DEF) --record "the grade's port-reset ECO's" \
		--reason "$(PORT_FROZEN_REASON)" $(addprefix --changes ,$(filter %.tsv,$^)) --out $@

$(PORT_DIR)/design.json: design.json $(PORT_SRC)/patched.stamp eco/port_reset/bench.mk eco/reset/design.py
	$(PYTHON) eco/reset/design.py --design design.json --source $(PORT_SRC) --file-list $(PORT_SRC)/rtl/rtl.f \
		$(foreach run,$(PORT_SIGNOFF_RUNS),--run "$(PORT_ARGS_$(run))") --out $@

port_reset_eco grade_port_reset_eco: $(PORT_DIR)/design.json
port_reset_eco: $(PORT_DIR)/frozen.toml
grade_port_reset_eco: $(GRADE_PORT_DIR)/frozen.toml

# Checks
# The block's own checks run on each new database with the 1.3 RTL, reference and testbench. The
# ECO checks hold it to its base layout, with the changed cells bounded by the goal of 1% of the
# base's standard cells, and the routed netlist must equal the 1.3 RTL.
PORT_BENCH_FILES := $(PORT_SRC)/tb/iq_model.sv $(PORT_SRC)/tb/issue_queue_tb.sv
PORT_CHANGED_LIMIT := 493
GRADE_PORT_CHANGED_LIMIT := 493
PORT_OVERRIDES := FINAL_DB=$(PORT_DIR)/6_final.odb FINAL_NETLIST=$(PORT_DIR)/6_final.v \
	EXTRACT_RULES=$(ECO_KIT)/rcx_patterns.rules SYNTH_DIR=$(PORT_SYNTH_DIR) RTL_LIST=$(PORT_RTL_LIST) \
	BENCH_FILES="$(PORT_BENCH_FILES)" SYNTH_SETTINGS="$(PORT_SETTINGS) $(BAN_LIST)"
GRADE_PORT_OVERRIDES := FINAL_DB=$(GRADE_PORT_DIR)/6_final.odb FINAL_NETLIST=$(GRADE_PORT_DIR)/6_final.v \
	EXTRACT_RULES=$(ECO_KIT)/rcx_patterns.rules SYNTH_DIR=$(GRADE_PORT_SYNTH_DIR) RTL_LIST=$(PORT_RTL_LIST) \
	BENCH_FILES="$(PORT_BENCH_FILES)" POWER_PLUSARGS=+period_ns=1.0 SYNTH_SETTINGS="$(GRADE_SETTINGS) $(BAN_LIST)"

# $(call port_eco_targets,NAME,CONFIG,DIR,BASE_DEF,ENV,SYNTH_DIR,RTL_LIST,SETTINGS,OVERRIDES,LIMIT)
# writes the ECO checks, own checks, sign-off and views targets of the database that the make
# target NAME builds in DIR from BASE_DEF. CONFIG names its sign-off configuration
# (signoff/issue_queue_CONFIG.toml), its checks and views folders and its sign-off and views
# targets, and OVERRIDES is the name of the variable with the own checks' settings.
define port_eco_targets
.PHONY: $(1)_checks $(1)_own_checks signoff_$(2) views_$(2)

$(1)_checks:
	@$$(MAKE) --no-print-directory eco_checks ECO_DEF=$(3)/6_final.def FROZEN_DEF=$(4) \
		ECO_CHANGES="$(3)/1_patch_changes.tsv $(3)/2_repair_changes.tsv" ECO_CHECKS_DIR=$(3)/checks \
		ECO_CHANGED_LIMIT=$(10)

$(1)_own_checks: $(1)
	@status=0; $(5) $$(MAKE) --no-print-directory own_checks $$($(9)) CHECKS_DIR=build/checks_$(2) || status=1; \
		$$(MAKE) --no-print-directory $(1)_checks || status=1; \
		$(5) $$(MAKE) --no-print-directory equivalence SYNTH_DIR=$(6) RTL_LIST=$(7) \
			SYNTH_SETTINGS="$(8)" EQ_NETLIST=$(3)/6_final.v EQ_NAME=$(1) \
			EQ_LAYOUT=1 || status=1; \
		exit $$$$status

signoff_$(2): $(1)
	status=0; signoff run signoff/issue_queue_$(2).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_ARGS) || status=1; \
		$$(MAKE) --no-print-directory $(1)_own_checks || status=1; exit $$$$status

# Hand-off views, from the database and with its own constraints
views_$(2):
	$(5) $$(MAKE) --no-print-directory views VIEWS_SOURCE=$(3) VIEWS_DIR=build/views_$(2)
endef

$(eval $(call port_eco_targets,port_reset_eco,port_reset_eco,$(PORT_DIR),$(RESET_ECO_DIR)/6_final.def,$(PORT_ENV),$(PORT_SYNTH_DIR),$(PORT_RTL_LIST),$(PORT_SETTINGS) $(BAN_LIST),PORT_OVERRIDES,$(PORT_CHANGED_LIMIT)))
$(eval $(call port_eco_targets,grade_port_reset_eco,1ghz_port_reset_eco,$(GRADE_PORT_DIR),$(GRADE_DEF),$(GRADE_ENV),$(GRADE_PORT_SYNTH_DIR),$(PORT_RTL_LIST),$(GRADE_SETTINGS) $(BAN_LIST),GRADE_PORT_OVERRIDES,$(GRADE_PORT_CHANGED_LIMIT)))

-include eco/port_reset/bench.mk
