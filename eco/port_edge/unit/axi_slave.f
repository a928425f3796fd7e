rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/axi_slave.sv
