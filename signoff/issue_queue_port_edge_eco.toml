include = ["signoff/issue_queue.limits.toml", "build/port_edge_eco/frozen.toml"]
design = "build/port_edge_eco/design.json"

# The constraint audit searches from each of about 1,100 input bits, which takes over an hour
# a mode and corner at this size.
patience = 3

# The edge ECO takes the netlist of the 1.4 RTL as its synthesized one, the layout that it
# derived from the 1.3 database at 900 MHz, and the 1.4 RTL and testbench that design.json names.
[vars]
synth_dir = "build/port_edge_eco/synth"
eco_dir = "build/eco"
port_dir = "build/port_edge_eco"

[files]
synth = "$synth_dir/issue_queue.v"
def = "$port_dir/6_final.def"
gds = "$port_dir/6_final.gds"

# Corners of the kit update
# The kit's libraries at each corner, with the extraction rules whose wire capacitance the
# kit update raised (12% on M1 to M3, 8% on M4 to M7), written by eco/scaled_rules.py.

[[corner]]
name = "SS"
role = "slow"
rcx = "$eco_dir/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$eco_dir/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$eco_dir/kit/rcx_patterns.rules"

# Frozen layout
# The 1.3 layout at 900 MHz is the start. Its [frozen] table is written by
# eco/reset/frozen_table.py from the change records of this ECO's stages into
# build/port_edge_eco/frozen.toml, which the include above reads.

# Changed standard cells, at most 1% of the 1.3 layout's 49,332. A renamed cell counts as
# removed and added here.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 493

# Modes

[[mode]]
name = "func"
sdc = ["constraints/issue_queue.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/issue_queue.sdc"]

# Payload memories

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# Scan is stitched in the layout

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Unread register-port bits

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are 32-bit aligned, so address bits 1:0 are ignored, and no writable register is wider than 16 bits, so the upper data half and its strobes are never stored"

# Response codes
# From 1.3 the register port answers every transfer OKAY, so both response codes are tied low.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "every register access is answered OKAY, since a core reset only delays an access and no address is refused"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_axi.req", "u_registers.ack", "u_registers.core_reset_flag"]
reason = "the request, the acknowledge and the core reset flag are levels of a four-phase handshake, each through a two-flop synchronizer"

# The AXI side's grant of the core reset's release goes back to the core domain, through a
# synchronizer that the core reset clears.
[[crossing]]
scheme = "synchroniser"
from = ["u_axi.reset_grant"]
gated_by = ["u_core_reset_sync.stage2"]
reason = "the AXI side's grant is a level that rises only after the AXI side has seen the core reset flag, and its two-flop synchronizer is cleared by the core reset, which is released through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_axi.req_addr", "u_axi.req_wdata", "u_axi.req_write", "u_axi.req_wstrb"]
reason = "held stable while the request is high; the core side uses them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_registers.ack_rdata"]
reason = "held stable while the acknowledge is high; the register port captures it only after its synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset pin, asserted at once and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
to = ["u_axi_reset_sync.stage1", "u_axi_reset_sync.stage2"]
modes = ["func"]
reason = "the register port reset pin, asserted at once and released through the aclk reset synchronizer"
