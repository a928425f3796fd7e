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
.PHONY: floorplan pdn place cts_trial picture check_floorplan check_floorplan_fails vt_share_fails ci_flow test FORCE

# Layout stages
# Each stage saves a database and is redone only when the content of its inputs changes:
# its stamp records their hashes and is rewritten only when one of them differs.
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb
cts_trial: $(LAYOUT_DIR)/4_cts_trial.odb

$(LAYOUT_DIR)/1_floorplan.stamp: $(NETLIST) flow/floorplan.tcl $(KIT_SCRIPTS) FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.stamp
	$(call run_layout,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log)

$(LAYOUT_DIR)/2_pdn.stamp: $(LAYOUT_DIR)/1_floorplan.odb flow/pdn.tcl flow/kit.tcl FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.stamp
	$(call run_layout,flow/pdn.tcl,$(LAYOUT_DIR)/2_pdn.log)

$(LAYOUT_DIR)/3_place.stamp: $(LAYOUT_DIR)/2_pdn.odb flow/place.tcl flow/sdc_check.tcl $(KIT_SCRIPTS) $(SDC) FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_place.stamp
	$(call run_layout,flow/place.tcl,$(LAYOUT_DIR)/3_place.log)

$(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v: $(LAYOUT_DIR)/3_place.odb ;

$(LAYOUT_DIR)/4_cts_trial.stamp: $(LAYOUT_DIR)/3_place.odb flow/cts_trial.tcl flow/kit.tcl $(SDC) FORCE
	$(STAMP) $@ $(filter-out FORCE,$^)

$(LAYOUT_DIR)/4_cts_trial.odb: $(LAYOUT_DIR)/4_cts_trial.stamp
	$(call run_layout,flow/cts_trial.tcl,$(LAYOUT_DIR)/4_cts_trial.log)

FORCE:

# Pictures of the placed layout and its wire demand, drawn by the open OpenROAD
picture: $(LAYOUT_DIR)/3_place.png

$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

# The small picture of the README, from the placed layout of the run it names
doc/layout.png: $(LAYOUT_DIR)/3_place.def flow/picture.tcl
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

# The test command of the README
test:
	scripts/run_tests.sh
