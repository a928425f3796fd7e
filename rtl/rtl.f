rtl/iq_pkg.sv
rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/payload_ram.sv
rtl/age_matrix.sv
rtl/queue_bank.sv
rtl/port_queue.sv
rtl/steer.sv
rtl/dispatch_buffer.sv
rtl/wakeup_network.sv
rtl/issue_port.sv
rtl/resize_timer.sv
rtl/resize_ctrl.sv
rtl/axi_slave.sv
rtl/reg_file.sv
rtl/issue_queue.sv
