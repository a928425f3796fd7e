# issue_queue: synthesis, layout stages and the project's own checks

include tools/tools.mk

OPENROAD ?= openroad

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LAYOUT_DIR := build/layout
export NETLIST ?= $(SYNTH_NETLIST)
export SDC := constraints/issue_queue.sdc

STAMP := scripts/stamp.sh
KIT_SCRIPTS := flow/kit.tcl flow/scan.tcl

.DELETE_ON_ERROR:
.PHONY: floorplan pdn place cts_trial cts route final gds layout signoff picture check_floorplan check_floorplan_fails vt_share_fails ci_flow test FORCE

# Layout stages
# Each stage saves a database and is redone only when the content of its inputs changes:
# its stamp records their hashes and is rewritten only when one of them differs.
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb
cts_trial: $(LAYOUT_DIR)/4_cts_trial.odb
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
final: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/6_final.gds
layout: gds

$(LAYOUT_DIR)/1_floorplan.stamp: $(NETLIST) flow/floorplan.tcl $(KIT_SCRIPTS) $(LAYOUT_SETTINGS) FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.stamp
	$(call run_layout,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log)

$(LAYOUT_DIR)/2_pdn.stamp: $(LAYOUT_DIR)/1_floorplan.odb flow/pdn.tcl flow/kit.tcl $(LAYOUT_SETTINGS) FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.stamp
	$(call run_layout,flow/pdn.tcl,$(LAYOUT_DIR)/2_pdn.log)

$(LAYOUT_DIR)/3_place.stamp: $(LAYOUT_DIR)/2_pdn.odb flow/place.tcl flow/sdc_check.tcl $(KIT_SCRIPTS) $(SDC) $(LAYOUT_SETTINGS) FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_place.stamp
	$(call run_layout,flow/place.tcl,$(LAYOUT_DIR)/3_place.log)

$(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v: $(LAYOUT_DIR)/3_place.odb ;

$(LAYOUT_DIR)/4_cts_trial.stamp: $(LAYOUT_DIR)/3_place.odb flow/cts_trial.tcl flow/kit.tcl $(SDC) $(LAYOUT_SETTINGS) FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(LAYOUT_DIR)/4_cts_trial.odb: $(LAYOUT_DIR)/4_cts_trial.stamp
	$(call run_layout,flow/cts_trial.tcl,$(LAYOUT_DIR)/4_cts_trial.log)

$(LAYOUT_DIR)/4_cts.stamp: $(LAYOUT_DIR)/3_place.odb flow/cts.tcl flow/timing.tcl flow/kit.tcl $(SDC) $(LAYOUT_SETTINGS) FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_cts.stamp
	$(call run_layout,flow/cts.tcl,$(LAYOUT_DIR)/4_cts.log)

$(LAYOUT_DIR)/5_route.stamp: $(LAYOUT_DIR)/4_cts.odb flow/route.tcl flow/timing.tcl flow/kit.tcl $(SDC) $(LAYOUT_SETTINGS) FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_route.stamp
	$(call run_layout,flow/route.tcl,$(LAYOUT_DIR)/5_route.log)

$(LAYOUT_DIR)/6_final.stamp: $(LAYOUT_DIR)/5_route.odb flow/final.tcl flow/timing.tcl flow/kit.tcl $(SDC) $(LAYOUT_SETTINGS) FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.stamp
	$(call run_layout,flow/final.tcl,$(LAYOUT_DIR)/6_final.log)

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v: $(LAYOUT_DIR)/6_final.odb ;

FORCE:

# GDS of the routed layout, merged by KLayout with the cells' own layouts. The payload
# macros have no layout in the kit and stay empty cells.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LAYOUT_DIR)/6_final_gds.stamp: $(LAYOUT_DIR)/6_final.def flow/gds.py FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

# $(call merge_gds,DEF,GDS,LOG) streams a routed DEF with the cells' layouts.
merge_gds = $(PYTHON) flow/gds.py --def $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
	--black-box '^fakeregfile_' --top issue_queue --out $(2).part > $(3) 2>&1 \
	|| { tail -20 $(3); rm -f $(2).part; exit 1; }; \
	mv $(2).part $(2); tail -1 $(3)

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final_gds.stamp
	$(call merge_gds,$(LAYOUT_DIR)/6_final.def,$@,$(LAYOUT_DIR)/6_final_gds.log)

# Hand-off views: abstract, a timing view for each corner in a session of its own, the
# routed netlist, its parasitics, the applied constraints and the GDS
# The ECO's views come from its own database: make views_eco.
VIEWS_DIR := build/views
VIEWS_SOURCE := $(LAYOUT_DIR)
VIEW_CORNERS := slow typical fast

.PHONY: views views_eco
views_eco:
	$(MAKE) --no-print-directory views VIEWS_SOURCE=$(ECO_DIR) VIEWS_DIR=build/views_eco

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/issue_queue_$(corner).lib) $(VIEWS_DIR)/issue_queue.gds \
	$(VIEWS_DIR)/issue_queue.spef

$(VIEWS_DIR)/issue_queue_%.lib: $(VIEWS_SOURCE)/6_final.odb $(VIEWS_SOURCE)/6_final.spef flow/views.tcl flow/kit.tcl flow/timing.tcl $(SDC)
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_SOURCE=$(VIEWS_SOURCE) $(call run_layout,flow/views.tcl,$(VIEWS_DIR)/views_$*.log)

$(VIEWS_DIR)/issue_queue.lef $(VIEWS_DIR)/issue_queue.v $(VIEWS_DIR)/issue_queue.sdc: $(VIEWS_DIR)/issue_queue_slow.lib ;

$(VIEWS_DIR)/issue_queue.gds: $(VIEWS_SOURCE)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/issue_queue.spef: $(VIEWS_SOURCE)/6_final.spef
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Pictures of the placed layout and its wire demand, drawn by the open OpenROAD
picture: $(LAYOUT_DIR)/3_place.png

$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

# The small picture of the README, from the routed layout of the run it names
doc/layout.png: $(LAYOUT_DIR)/6_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture_doc.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/picture_doc.log; exit 1; }
	rm -f doc/layout_congestion.png

# Floorplan and scan targets on the placed layout
check_floorplan: $(LAYOUT_DIR)/3_place.def scripts/check_floorplan.tcl flow/kit.tcl
	CHECK_DEF=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL|check_floorplan)" $(LAYOUT_DIR)/check_floorplan.log || tail -20 $(LAYOUT_DIR)/check_floorplan.log; \
		exit $$status

# The same check on a copy with one dispatch pin on the south edge, which it must fail
check_floorplan_fails: $(LAYOUT_DIR)/3_place.def scripts/check_floorplan.tcl tests/cases/pin_on_wrong_edge.tcl
	CHECK_DEF=$< CHECK_CASE=tests/cases/pin_on_wrong_edge.tcl $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
		> $(LAYOUT_DIR)/check_floorplan_fails.log 2>&1; \
		status=$$?; grep -E "^FAIL" $(LAYOUT_DIR)/check_floorplan_fails.log; \
		if [ $$status -eq 0 ]; then echo "check_floorplan passed a layout with a pin on the wrong edge"; exit 1; fi; \
		echo "check_floorplan failed on the bad layout, as it must"

# Vt share of the placed netlist, and the same check on a netlist over the share, which it must fail
$(LAYOUT_DIR)/vt_share.txt: $(LAYOUT_DIR)/3_place.v scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py $< > $@.part || { cat $@.part; rm -f $@.part; exit 1; }
	mv $@.part $@
	cat $@

vt_share_fails: scripts/vt_share.py tests/cases/vt_share_over.v
	if $(PYTHON) scripts/vt_share.py tests/cases/vt_share_over.v; then \
		echo "the Vt share check passed a netlist over the share"; exit 1; \
	else echo "the Vt share check failed on the bad netlist, as it must"; fi

# Continuous integration: the flow through placement, whose stage fails on an unconstrained
# endpoint, a constraint that matches nothing or an unconnected supply, then the floorplan
# and Vt checks.
ci_flow: place check_floorplan $(LAYOUT_DIR)/vt_share.txt

# Sign-off of release 1.4
# The eight databases are built first: the frozen design, the kit-update ECO, the reset ECO, the
# 1.0 GHz grade, the port-reset ECO on the reset ECO's database and on the grade's, and the edge
# ECO on each port-reset database. The six released ones must rebuild with the DEF of their
# release, whose MD5 sums runs/released.md5 holds, so that the sign-off of their release stands
# for them. Only the two edge configurations then go to the sign-off command, side by side at SIGNOFF_JOBS jobs
# each, while their own checks run in turn on CHECK_THREADS threads, 15 cores together. Memory
# sets the number of slots: a run holds about 5 GB itself, and its routing check starts a
# router of up to 7.3 GB, so four side by side overran the 47 GB of this machine (run
# release-1.2-2), while two peaked at 27.8 GB. Every part runs, and any part failing fails the
# target.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_SLOTS ?= 2
SIGNOFF_JOBS ?= 6
CHECK_THREADS ?= 3
SIGNOFF_ARGS ?=
SIGNOFF_CONFIGS := issue_queue_1ghz_port_edge_eco issue_queue_port_edge_eco
SIGNOFF_OWN_CHECKS := port_edge_eco_own_checks grade_port_edge_eco_own_checks

# Every configuration, the longest first, outside the release
SIGNOFF_ALL_CONFIGS := issue_queue_1ghz issue_queue_1ghz_port_edge_eco issue_queue_1ghz_port_reset_eco \
	issue_queue_reset_eco issue_queue_port_edge_eco issue_queue_port_reset_eco issue_queue_eco issue_queue
SIGNOFF_ALL_OWN_CHECKS := grade_own_checks grade_port_edge_eco_own_checks grade_port_reset_eco_own_checks \
	reset_eco_own_checks port_edge_eco_own_checks port_reset_eco_own_checks eco_own_checks own_checks

.PHONY: signoff_databases signoff_all signoff_frozen signoff_eco eco_own_checks released_md5 released_md5_fails

signoff_databases: synth layout eco reset_eco
	$(MAKE) --no-print-directory grade_1ghz
	$(MAKE) --no-print-directory port_reset_eco
	$(MAKE) --no-print-directory grade_port_reset_eco
	$(MAKE) --no-print-directory port_edge_eco
	$(MAKE) --no-print-directory grade_port_edge_eco

# $(call signoff_runs,CONFIGS,CHECKS) runs the sign-off command on CONFIGS, SIGNOFF_SLOTS at a
# time in the order given, and the CHECKS targets in turn beside them, then prints each run's
# verdict and sets status to 1 on any failure. The sub-makes stand in this macro rather than in
# the recipes, so that make -n prints them and starts no run.
signoff_runs = mkdir -p build/signoff; \
	for config in $(1); do rm -f build/signoff/$$config.status; done; \
	printf '%s\n' $(1) | xargs -P $(SIGNOFF_SLOTS) -I CONFIG sh -c \
		'signoff run signoff/CONFIG.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/CONFIG.console 2>&1; \
		 echo $$? > build/signoff/CONFIG.status' & \
	for checks in $(2); do $(MAKE) --no-print-directory $$checks TOOL_THREADS=$(CHECK_THREADS) || status=1; done; \
	wait; \
	for config in $(1); do \
		echo "$$config: $$(tail -1 build/signoff/$$config.console)"; \
		[ "$$(cat build/signoff/$$config.status)" = 0 ] || status=1; \
	done

signoff: signoff_databases
	@status=0; ( $(call md5_check,$(RELEASED_MD5),$(CHECKS_DIR)/released_md5.log); \
		$(call verdict,$(CHECKS_DIR)/released_md5.log,$(CHECKS_DIR)/released_md5.txt) ) || status=1; \
	$(call signoff_runs,$(SIGNOFF_CONFIGS),$(SIGNOFF_OWN_CHECKS)); \
	exit $$status

signoff_all: signoff_databases
	@status=0; $(call signoff_runs,$(SIGNOFF_ALL_CONFIGS),$(SIGNOFF_ALL_OWN_CHECKS)); exit $$status

# DEF sums of the released databases
# $(call md5_check,LIST,LOG) holds each file of LIST to its sum.
RELEASED_MD5 := runs/released.md5
md5_check = mkdir -p $(dir $(2)); scripts/check_md5.sh $(1) > $(2) 2>&1

released_md5: scripts/check_md5.sh $(RELEASED_MD5)
	@$(call md5_check,$(RELEASED_MD5),$(CHECKS_DIR)/released_md5.log); \
		$(call verdict,$(CHECKS_DIR)/released_md5.log,$(CHECKS_DIR)/released_md5.txt)

# The bad input lists one stand-in with its own sum and one with the frozen release's, and
# the check must pass the first and fail the second.
MD5_CASE := tests/cases/released_md5_wrong.md5

released_md5_fails: scripts/check_md5.sh $(MD5_CASE) tests/cases/released_md5_kept.txt tests/cases/released_md5_changed.txt
	@$(call md5_check,$(MD5_CASE),$(CHECKS_DIR)/released_md5_fails.log); \
		$(call must_fail,$(CHECKS_DIR)/released_md5_fails.log,$(CHECKS_DIR)/released_md5_fails.txt,a stand-in listed with a wrong sum); \
		grep -q "^FAIL released_md5 tests/cases/released_md5_changed.txt md5 " $(CHECKS_DIR)/released_md5_fails.txt \
		&& grep -q "^PASS released_md5 tests/cases/released_md5_kept.txt " $(CHECKS_DIR)/released_md5_fails.txt \
		|| { echo "the check did not judge each stand-in by its own sum"; exit 1; }

# One configuration at a time
signoff_frozen: synth layout
	status=0; signoff run signoff/issue_queue.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
		$(MAKE) --no-print-directory own_checks || status=1; exit $$status

signoff_eco: synth layout eco
	status=0; signoff run signoff/issue_queue_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
		$(MAKE) --no-print-directory eco_own_checks || status=1; exit $$status

# The own checks of the frozen layout, run again on the ECO database with its parasitics from
# the kit update's rules, then the ECO's own checks and the ECO netlist against the RTL
eco_own_checks: eco
	@status=0; $(MAKE) --no-print-directory own_checks FINAL_DB=$(ECO_DIR)/6_final.odb \
		FINAL_NETLIST=$(ECO_DIR)/6_final.v CHECKS_DIR=build/checks_eco EXTRACT_RULES=$(ECO_KIT)/rcx_patterns.rules || status=1; \
		$(MAKE) --no-print-directory eco_checks || status=1; \
		$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO_DIR)/6_final.v EQ_NAME=eco EQ_LAYOUT=1 || status=1; \
		exit $$status

# The test command of the README
test:
	scripts/run_tests.sh

# Own checks
# Each check covers a target that the sign-off command does not measure. It keeps its log and
# result in build/checks, prints its summary line, and passes only on a clean exit with a PASS
# line. Each has a twin ending in _fails that runs it on a bad input from tests/cases, which it
# must fail.
OWN_CHECKS := scan_shift unknown_outputs utilization slvt_share clock_tree idle_power
.PHONY: own_checks $(OWN_CHECKS) $(addsuffix _fails,$(OWN_CHECKS))

CHECKS_DIR := build/checks
FINAL_DB := $(LAYOUT_DIR)/6_final.odb
FINAL_NETLIST := $(LAYOUT_DIR)/6_final.v
FINAL_SPEF := $(CHECKS_DIR)/issue_queue.spef
KIT_CELLS := $(CHECKS_DIR)/cells/kit_cells.v
RTL_MODELS := models/fakeregfile_32x46.sv tb/kit_models/asap7_icg.sv
BENCH_FILES := tb/iq_model.sv tb/issue_queue_tb.sv

own_checks:
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# $(call verdict,LOG,RESULT) follows the command of a check. It keeps the summary lines in
# RESULT, prints them, and fails unless the command exited cleanly with a PASS and no FAIL.
verdict = status=$$?; grep -E "^(PASS|FAIL|INFO) " $(1) > $(2) || tail -20 $(1); cat $(2); \
	[ $$status -eq 0 ] && grep -q "^PASS " $(2) && ! grep -q "^FAIL " $(2)

# $(call must_fail,LOG,RESULT,WHAT) is the same for a bad input, which must end in a FAIL line
# of the check itself rather than in a crash.
must_fail = if ( $(call verdict,$(1),$(2)) ); then echo "the check passed $(3)"; exit 1; fi; \
	grep -q "^FAIL " $(2) || { echo "the check did not run on $(3)"; exit 1; }; \
	echo "the check failed on $(3), as it must"

# A copy of the routed layout broken by a case script, as CASE.odb and CASE.v
$(CHECKS_DIR)/%_fails/case.odb: $(FINAL_DB) scripts/layout_case.tcl tests/cases/*.tcl
	mkdir -p $(dir $@)
	CHECK_DB=$(FINAL_DB) CHECK_CASE=$(CASE_SCRIPT) CASE_DB=$@ $(call run_check,scripts/layout_case.tcl,$(dir $@)case.log) \
		|| { tail -20 $(dir $@)case.log; exit 1; }

$(CHECKS_DIR)/%_fails/case.v: $(CHECKS_DIR)/%_fails/case.odb ;

# Kit cell models in every Vt, with our model of the payload macro, for netlist simulation
$(KIT_CELLS): scripts/kit_cell_models.py models/fakeregfile_32x46.sv
	mkdir -p $(dir $@)
	$(PYTHON) scripts/kit_cell_models.py --kit-dir $(PLATFORM_DIR)/verilog/stdcell \
		--macro models/fakeregfile_32x46.sv --out $@

# Parasitics of the routed layout
EXTRACT_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

$(FINAL_SPEF): $(FINAL_DB) scripts/extract_parasitics.tcl
	mkdir -p $(dir $@)
	CHECK_DB=$< CHECK_SPEF=$@.part CHECK_RULES=$(EXTRACT_RULES) $(call run_check,scripts/extract_parasitics.tcl,$(CHECKS_DIR)/extract.log) \
		|| { tail -20 $(CHECKS_DIR)/extract.log; exit 1; }
	mv $@.part $@

# Scan shift through all eight chains of the routed netlist, with the length and polarity of
# each chain traced from the database
$(CHECKS_DIR)/scan/chains.args: $(FINAL_DB) scripts/scan_chains.tcl
	mkdir -p $(dir $@)
	CHECK_DB=$< CHECK_OUT=$(dir $@) $(call run_check,scripts/scan_chains.tcl,$(dir $@)chains.log) \
		|| { tail -20 $(dir $@)chains.log; exit 1; }

scan_shift: $(CHECKS_DIR)/scan/chains.args $(KIT_CELLS) $(FINAL_NETLIST) tests/scan_shift_tb.sv
	@$(call simulate_netlist,scan_shift_tb,$(KIT_CELLS) $(FINAL_NETLIST) tests/scan_shift_tb.sv,$$(cat $<),$(CHECKS_DIR)/scan_shift.log); \
		$(call verdict,$(CHECKS_DIR)/scan_shift.log,$(CHECKS_DIR)/scan_shift.txt)

scan_shift_fails: CASE_SCRIPT := tests/cases/scan_enable_stuck.tcl
scan_shift_fails: $(CHECKS_DIR)/scan_shift_fails/case.odb $(KIT_CELLS) tests/scan_shift_tb.sv
	@CHECK_DB=$< CHECK_OUT=$(dir $<) $(call run_check,scripts/scan_chains.tcl,$(dir $<)chains.log) \
		|| { tail -20 $(dir $<)chains.log; exit 1; }
	@$(call simulate_netlist,scan_shift_tb,$(KIT_CELLS) $(dir $<)case.v tests/scan_shift_tb.sv,$$(cat $(dir $<)chains.args),$(dir $<)scan_shift.log); \
		$(call must_fail,$(dir $<)scan_shift.log,$(dir $<)scan_shift.txt,a netlist with a stuck scan enable)

# Control outputs after both resets, in four states, on the RTL, the synthesized netlist and the
# routed netlist
UNKNOWN_DIR := $(CHECKS_DIR)/unknown_outputs

$(UNKNOWN_DIR)/rtl.log: $(RTL_FILES) $(RTL_MODELS) tests/reset_known_tb.sv
	mkdir -p $(dir $@)
	$(call simulate,reset_known_tb,$(RTL_FILES) $(RTL_MODELS) tests/reset_known_tb.sv,,$@)

$(UNKNOWN_DIR)/synthesized.log: $(SYNTH_NETLIST) $(KIT_CELLS) tests/reset_known_tb.sv
	mkdir -p $(dir $@)
	$(call simulate_netlist,reset_known_tb,$(KIT_CELLS) $(SYNTH_NETLIST) tests/reset_known_tb.sv,,$@)

$(UNKNOWN_DIR)/routed.log: $(FINAL_NETLIST) $(KIT_CELLS) tests/reset_known_tb.sv
	mkdir -p $(dir $@)
	$(call simulate_netlist,reset_known_tb,$(KIT_CELLS) $(FINAL_NETLIST) tests/reset_known_tb.sv,,$@)

$(CHECKS_DIR)/unknown_outputs_fails/routed.log: $(CHECKS_DIR)/unknown_outputs_fails/case.v $(KIT_CELLS) tests/reset_known_tb.sv
	$(call simulate_netlist,reset_known_tb,$(KIT_CELLS) $< tests/reset_known_tb.sv,,$@)

# $(call unknown_summary,DIR,DESIGNS) adds up the unknown outputs of each design's run.
unknown_summary = total=0; detail=""; \
	for design in $(2); do \
		count=$$(sed -n "s/^FIGURE unknown_control_outputs //p" $(1)/$$design.log); \
		if [ -z "$$count" ]; then echo "FAIL unknown_outputs the $$design run printed no figure"; tail -5 $(1)/$$design.log; count=1; fi; \
		names=$$(sed -n "s/^unknown: //p" $(1)/$$design.log | tr "\n" " " | sed "s/ $$//"); \
		total=$$((total + count)); detail="$$detail, $$design $$count$${names:+ ($$names)}"; \
	done; \
	if [ $$total -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict unknown_outputs unknown_control_outputs $$total ($${detail\#, })"

unknown_outputs: $(UNKNOWN_DIR)/rtl.log $(UNKNOWN_DIR)/synthesized.log $(UNKNOWN_DIR)/routed.log
	@($(call unknown_summary,$(UNKNOWN_DIR),rtl synthesized routed)) > $(UNKNOWN_DIR)/summary.log; \
		$(call verdict,$(UNKNOWN_DIR)/summary.log,$(CHECKS_DIR)/unknown_outputs.txt)

unknown_outputs_fails: CASE_SCRIPT := tests/cases/ready_input_open.tcl
unknown_outputs_fails: $(CHECKS_DIR)/unknown_outputs_fails/routed.log
	@($(call unknown_summary,$(dir $<),routed)) > $(dir $<)summary.log; \
		$(call must_fail,$(dir $<)summary.log,$(dir $<)unknown_outputs.txt,a netlist whose ready register has an open input)

# Utilization of the routed layout
utilization: $(FINAL_DB) scripts/check_utilization.tcl
	@CHECK_DB=$< $(call run_check,scripts/check_utilization.tcl,$(CHECKS_DIR)/utilization.log); \
		$(call verdict,$(CHECKS_DIR)/utilization.log,$(CHECKS_DIR)/utilization.txt)

utilization_fails: $(FINAL_DB) scripts/check_utilization.tcl tests/cases/utilization_grown.tcl
	@CHECK_DB=$< CHECK_CASE=tests/cases/utilization_grown.tcl $(call run_check,scripts/check_utilization.tcl,$(CHECKS_DIR)/utilization_fails.log); \
		$(call must_fail,$(CHECKS_DIR)/utilization_fails.log,$(CHECKS_DIR)/utilization_fails.txt,a layout grown by 3% of the core)

# SLVT share of the routed netlist; vt_share_fails shows the script failing on a netlist over it
slvt_share: $(FINAL_NETLIST) scripts/vt_share.py
	@mkdir -p $(CHECKS_DIR); $(PYTHON) scripts/vt_share.py $< > $(CHECKS_DIR)/slvt_share.log 2>&1; \
		status=$$?; sed -n "s/^\(PASS\|FAIL\): /\1 slvt_share /p" $(CHECKS_DIR)/slvt_share.log > $(CHECKS_DIR)/slvt_share.sum; \
		(exit $$status); $(call verdict,$(CHECKS_DIR)/slvt_share.sum,$(CHECKS_DIR)/slvt_share.txt)

# Clock insertion and skew at the entry arrays, judged at the slow corner and reported at the fast
clock_tree: $(FINAL_DB) $(FINAL_SPEF) scripts/check_clock_tree.tcl
	@CHECK_CORNER=fast CHECK_DB=$< CHECK_SPEF=$(FINAL_SPEF) $(call run_check,scripts/check_clock_tree.tcl,$(CHECKS_DIR)/clock_tree_fast.log) \
		&& grep -q "^INFO clock_tree fast " $(CHECKS_DIR)/clock_tree_fast.log || { tail -20 $(CHECKS_DIR)/clock_tree_fast.log; exit 1; }
	@CHECK_CORNER=slow CHECK_DB=$< CHECK_SPEF=$(FINAL_SPEF) $(call run_check,scripts/check_clock_tree.tcl,$(CHECKS_DIR)/clock_tree_slow.log); \
		status=$$?; cat $(CHECKS_DIR)/clock_tree_slow.log $(CHECKS_DIR)/clock_tree_fast.log > $(CHECKS_DIR)/clock_tree.log; \
		(exit $$status); $(call verdict,$(CHECKS_DIR)/clock_tree.log,$(CHECKS_DIR)/clock_tree.txt)

clock_tree_fails: $(FINAL_DB) $(FINAL_SPEF) scripts/check_clock_tree.tcl tests/cases/entry_clock_detour.tcl
	@CHECK_CORNER=slow CHECK_DB=$< CHECK_SPEF=$(FINAL_SPEF) CHECK_CASE=tests/cases/entry_clock_detour.tcl \
		$(call run_check,scripts/check_clock_tree.tcl,$(CHECKS_DIR)/clock_tree_fails.log); \
		$(call must_fail,$(CHECKS_DIR)/clock_tree_fails.log,$(CHECKS_DIR)/clock_tree_fails.txt,a layout with one entry register behind a detour)

# Idle standard-cell power against full load, from gate-level activity of the routed netlist.
# The testbench run TEST first gives its window (FIGURE TEST_start_ns and TEST_end_ns), and a
# second run of the same seed under tests/power_window_tb.sv dumps that window.
POWER_DIR := $(CHECKS_DIR)/power
VCD_SCOPE := power_window_tb/bench/dut

# $(call power_window,NETLIST,TEST,DIR) writes DIR/TEST.vcd.
define power_window
$(call simulate_netlist,issue_queue_tb,$(KIT_CELLS) $(1) $(BENCH_FILES),+test=$(2) $(POWER_PLUSARGS),$(3)/$(2)_run.log) \
	|| { tail -20 $(3)/$(2)_run.log; exit 1; }
grep -q "^BENCH PASS" $(3)/$(2)_run.log || { echo "FAIL idle_power the $(2) run failed"; tail -5 $(3)/$(2)_run.log; exit 1; }
from=$$(sed -n "s/^FIGURE $(2)_start_ns //p" $(3)/$(2)_run.log); \
	to=$$(sed -n "s/^FIGURE $(2)_end_ns //p" $(3)/$(2)_run.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "FAIL idle_power the $(2) run printed no window"; exit 1; }; \
	$(call simulate_netlist,power_window_tb,$(KIT_CELLS) $(1) $(BENCH_FILES) tests/power_window_tb.sv,+test=$(2) $(POWER_PLUSARGS) +window_from_ns=$$from +window_to_ns=$$to +window_vcd=$(3)/$(2).vcd.part,$(3)/$(2)_window.log) \
		|| { tail -20 $(3)/$(2)_window.log; exit 1; }; \
	grep -q "^WINDOW dumped $$from to $$to ns" $(3)/$(2)_window.log && ! grep -q "^BENCH FAIL" $(3)/$(2)_window.log \
		|| { echo "FAIL idle_power the dumping run of $(2) failed"; tail -5 $(3)/$(2)_window.log; exit 1; }
mv $(3)/$(2).vcd.part $(3)/$(2).vcd
endef

$(POWER_DIR)/%.vcd: $(FINAL_NETLIST) $(KIT_CELLS) $(BENCH_FILES) tests/power_window_tb.sv
	mkdir -p $(dir $@)
	$(call power_window,$(FINAL_NETLIST),$*,$(POWER_DIR))

# Judged at SS (0.63 V, 100 C), where the specification states the target; the typical
# corner follows as an extra row. Each corner is a session of its own.
idle_power: $(POWER_DIR)/workload.vcd $(POWER_DIR)/idle.vcd $(FINAL_DB) $(FINAL_SPEF) scripts/idle_power.tcl
	@POWER_CORNER=TT CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) LOAD_VCD=$(POWER_DIR)/workload.vcd IDLE_VCD=$(POWER_DIR)/idle.vcd \
		VCD_SCOPE=$(VCD_SCOPE) $(call run_check,scripts/idle_power.tcl,$(CHECKS_DIR)/idle_power_tt.log) \
		&& grep -q "^INFO idle_power TT " $(CHECKS_DIR)/idle_power_tt.log || { tail -20 $(CHECKS_DIR)/idle_power_tt.log; exit 1; }
	@POWER_CORNER=SS CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) LOAD_VCD=$(POWER_DIR)/workload.vcd IDLE_VCD=$(POWER_DIR)/idle.vcd \
		VCD_SCOPE=$(VCD_SCOPE) $(call run_check,scripts/idle_power.tcl,$(CHECKS_DIR)/idle_power_ss.log); \
		status=$$?; cat $(CHECKS_DIR)/idle_power_ss.log $(CHECKS_DIR)/idle_power_tt.log > $(CHECKS_DIR)/idle_power.log; \
		(exit $$status); $(call verdict,$(CHECKS_DIR)/idle_power.log,$(CHECKS_DIR)/idle_power.txt)

# The bad input keeps every bank clock gate open, and its idle window is set against the
# full load of the routed netlist.
$(CHECKS_DIR)/idle_power_fails/idle.vcd: $(CHECKS_DIR)/idle_power_fails/case.v $(KIT_CELLS) $(BENCH_FILES) tests/power_window_tb.sv
	$(call power_window,$<,idle,$(dir $@))

idle_power_fails: CASE_SCRIPT := tests/cases/bank_gates_open.tcl
idle_power_fails: $(POWER_DIR)/workload.vcd $(CHECKS_DIR)/idle_power_fails/idle.vcd $(FINAL_DB) $(FINAL_SPEF) scripts/idle_power.tcl
	@POWER_CORNER=SS CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) LOAD_VCD=$(POWER_DIR)/workload.vcd \
		IDLE_VCD=$(CHECKS_DIR)/idle_power_fails/idle.vcd VCD_SCOPE=$(VCD_SCOPE) \
		$(call run_check,scripts/idle_power.tcl,$(CHECKS_DIR)/idle_power_fails.log); \
		$(call must_fail,$(CHECKS_DIR)/idle_power_fails.log,$(CHECKS_DIR)/idle_power_fails.txt,an idle window with the bank clock gates held open)

# One lane a queue from the steer unit, over all 65,536 values of its 16 inputs, which proves
# the rule for this combinational unit. The dispatch buffer writes the queues from the steer's
# queue_lane as it is, with no other term, so the rule holds for the queue writes too. The
# twin runs the same bench on a steer that lets two ALU lanes into queue 0, which it must fail.
# Neither is part of CI or of own_checks.
STEER_DIR := $(CHECKS_DIR)/steer_rule
.PHONY: steer_rule steer_rule_fails

steer_rule: rtl/iq_pkg.sv rtl/steer.sv tests/steer_rule_tb.sv
	@mkdir -p $(STEER_DIR)
	@$(call simulate,steer_rule_tb,$^,,$(STEER_DIR)/steer_rule.log); \
		$(call verdict,$(STEER_DIR)/steer_rule.log,$(STEER_DIR)/steer_rule.txt)

# The broken steer is made from the real one by an edit that must change exactly one line.
$(STEER_DIR)/steer_two_lanes.sv: rtl/steer.sv tests/cases/steer_two_lanes.sed
	mkdir -p $(dir $@)
	sed -f tests/cases/steer_two_lanes.sed $< > $@.part
	test "$$(diff $< $@.part | grep -c '^>')" -eq 1 || { echo "the steer edit did not change exactly one line"; exit 1; }
	mv $@.part $@

steer_rule_fails: rtl/iq_pkg.sv $(STEER_DIR)/steer_two_lanes.sv tests/steer_rule_tb.sv
	@$(call simulate,steer_rule_tb,$^,,$(STEER_DIR)/steer_rule_fails.log); \
		$(call must_fail,$(STEER_DIR)/steer_rule_fails.log,$(STEER_DIR)/steer_rule_fails.txt,a steer that lets two ALU lanes into queue 0)

# Kit-update ECO on the frozen routed database
include eco/eco.mk
include eco/reset/reset_eco.mk

# The 1.0 GHz speed grade
include grade/grade.mk

# The register port's order of service and handshake, on both speed bins
include eco/port_reset/port_reset_eco.mk

# The register port's edges under an asynchronous reset, on both 1.3 databases
include eco/port_edge/port_edge_eco.mk
