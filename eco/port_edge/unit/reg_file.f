rtl/iq_pkg.sv
rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/sync_bit_clear.sv
rtl/reg_file.sv
