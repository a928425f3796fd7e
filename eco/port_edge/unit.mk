# Unit benches of the register port's edges under an asynchronous reset, included by
# eco/port_edge/port_edge_eco.mk

UNIT_DIR := build/port_edge_eco/unit
UNIT_FILES := eco/port_edge/unit
UNIT_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
UNIT_DELAY_PS := 3 30
UNIT_NAMES := reg_file axi_slave

# Sources by release
UNIT_SOURCE_1_4 := $(EDGE_SRC)
UNIT_SOURCE_1_3 := $(PORT_SRC)

# Flop and clock gate counts and the registers that the benches rely on, so that a netlist that lost
# part of the unit is refused before it is simulated
UNIT_FLOPS_reg_file := 737
UNIT_GATES_reg_file := 22
UNIT_REGISTERS_reg_file := ack=1 ack_rdata=32 core_reset_flag=1 u_req_sync.q=1 u_reset_seen_sync.meta=1 \
	u_reset_seen_sync.q=1 up_threshold=16 ratio_threshold=8
UNIT_FLOPS_axi_slave := 91
UNIT_GATES_axi_slave := 2
UNIT_REGISTERS_axi_slave := req=1 owed=1 areset_last=1 req_write=1 req_addr=12 req_wdata=32 req_wstrb=4 \
	s_axi_rdata=32 read_ready=1 write_ready=1 reset_grant=1

# Netlists
# Zero-delay simulation cannot show a reset edge inside the setup and hold window of a
# clock edge, because there every flop sees one value. Synthesis takes each unit alone to
# generic gates, stopping before the cells are mapped, with the kit's clock gates kept as
# cells, and we give every gate a transport delay from a seeded generator, so that the
# reset reaches each flop at its own time. The benches then step the reset across the clock
# edge in 1 ps steps.
# $(call unit_netlist_rules,RELEASE,UNIT)
define unit_netlist_rules
$(UNIT_DIR)/$(1)/$(2).v: $(UNIT_SOURCE_$(1))/patched.stamp $(UNIT_FILES)/$(2).f tools/unit_gates.tcl
	mkdir -p $$(dir $$@)
	$$(call unit_gates,$(2),$(UNIT_SOURCE_$(1)),$(UNIT_FILES)/$(2).f,$$@.part,$(UNIT_DIR)/$(1)/$(2)_synth.log) \
		|| { tail -20 $(UNIT_DIR)/$(1)/$(2)_synth.log; rm -f $$@.part; exit 1; }
	mv $$@.part $$@

$(UNIT_DIR)/$(1)/$(2)_seed%.v: $(UNIT_DIR)/$(1)/$(2).v $(UNIT_FILES)/delays.py
	$(PYTHON) $(UNIT_FILES)/delays.py $$< $$@ --seed $$* --min-ps $(word 1,$(UNIT_DELAY_PS)) \
		--max-ps $(word 2,$(UNIT_DELAY_PS)) --flops $(UNIT_FLOPS_$(2)) --clock-gates $(UNIT_GATES_$(2)) $(addprefix --register ,$(UNIT_REGISTERS_$(2)))
endef

$(foreach release,1_4 1_3,$(foreach unit,$(UNIT_NAMES),$(eval $(call unit_netlist_rules,$(release),$(unit)))))

unit_netlists = $(foreach unit,$(UNIT_NAMES),$(foreach seed,$(UNIT_SEEDS),$(UNIT_DIR)/$(1)/$(unit)_seed$(seed).v))

# $(call unit_run,RELEASE,UNIT,SEED,PLUSARGS,LOG)
unit_run = $(call simulate,$(2)_edge_tb,$(UNIT_FILES)/gates.sv $(UNIT_SOURCE_$(1))/tb/kit_models/asap7_icg.sv \
	$(UNIT_DIR)/$(1)/$(2)_seed$(3).v $(UNIT_FILES)/$(2)_edge_tb.sv,$(4),$(5))

# $(call unit_passes,NAME,LOG) follows a run that must pass: a clean exit, its BENCH PASS line
# and no BENCH FAIL.
unit_passes = status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(2) && ! grep -q "^BENCH FAIL" $(2); then \
		echo "PASS $(1): $$(grep "^BENCH PASS" $(2))"; sed -n 's/^GROUP /  /p' $(2); \
	else \
		echo "FAIL $(1)"; grep -m 5 "^BENCH FAIL" $(2) || tail -5 $(2); failed=1; \
	fi;

# Every trial group on the 1.4 RTL
.PHONY: port_edge_unit port_edge_unit_1_3
port_edge_unit port_edge_unit_1_3: TOOL_THREADS := 2

port_edge_unit: $(call unit_netlists,1_4)
	@failed=0; \
	$(foreach unit,$(UNIT_NAMES),$(foreach seed,$(UNIT_SEEDS), \
		$(call unit_run,1_4,$(unit),$(seed),,$(UNIT_DIR)/1_4/$(unit)_seed$(seed).log); \
		$(call unit_passes,port_edge_unit $(unit) seed $(seed),$(UNIT_DIR)/1_4/$(unit)_seed$(seed).log))) \
	exit $$failed

# The two windows on the 1.3 RTL
# A seed whose delays give the paths the safe order passes, but every window must fail
# under some seed, and every failure must be the window's own: a read acknowledged at the
# serve edge with bits of the previous read, or a request served with an access that the
# master did not offer.
UNIT_WINDOW_reg_file := serve_edge
UNIT_WINDOW_axi_slave := take_write,take_read
UNIT_REASON_reg_file := acknowledged at the serve edge, the read returned 0x[0-9a-f]*, not 0x[0-9a-f]*, with bits of the previous read
UNIT_REASON_axi_slave := served an access that was not offered

# $(call unit_fails,NAME,LOG,REASON) counts a run that ended by itself in failures that all
# have the reason, and fails the target on a run that failed in any other way.
unit_fails = status=$$?; \
	if grep -q "^BENCH PASS" $(2); then \
		echo "PASSED $(1)"; \
	elif [ $$status -ne 0 ] && grep -q "^BENCH FAIL [0-9]* failures" $(2) \
		&& ! grep "^BENCH FAIL [a-z_]* offset" $(2) | grep -qv "$(3)"; then \
		echo "FAILED $(1) for the window's reason"; grep "^GROUP" $(2) | cut -c1-400; grep -m 1 "^BENCH FAIL [a-z_]* offset" $(2); \
		window_failed=$$((window_failed + 1)); \
	else \
		echo "FAIL $(1) failed for another reason or did not run to its end"; \
		grep "^BENCH FAIL" $(2) | grep -v "$(3)" | head -3; tail -3 $(2); failed=1; \
	fi;

port_edge_unit_1_3: $(call unit_netlists,1_3)
	@failed=0; \
	$(foreach unit,$(UNIT_NAMES),window_failed=0; \
		$(foreach seed,$(UNIT_SEEDS), \
			$(call unit_run,1_3,$(unit),$(seed),+trials=$(UNIT_WINDOW_$(unit)),$(UNIT_DIR)/1_3/$(unit)_seed$(seed).log); \
			$(call unit_fails,port_edge_unit_1_3 $(unit) seed $(seed),$(UNIT_DIR)/1_3/$(unit)_seed$(seed).log,$(UNIT_REASON_$(unit)))) \
		if [ $$window_failed -eq 0 ]; then \
			echo "FAIL port_edge_unit_1_3 $(unit) passed on the 1.3 RTL under every seed"; failed=1; \
		else \
			echo "PASS port_edge_unit_1_3 $(unit) failed on the 1.3 RTL under $$window_failed of $(words $(UNIT_SEEDS)) seeds, as it must"; \
		fi;) \
	exit $$failed
