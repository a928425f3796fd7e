// Integer issue queue of one big core: dispatch buffer and steer, four port
// queues with their payload memories and issue ports, the wakeup buses, the
// resize controllers and the register port. The core domain runs on clk, the
// register port on s_axi_aclk, and each has its own reset synchronizer.
module issue_queue #(
  parameter int ENTRIES_PER_BANK = 8
) (
  // Clock, reset and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         test_mode,

  // Dispatch
  input  logic [3:0]   disp_valid,
  output logic         disp_ready,
  input  logic [7:0]   disp_kind,
  input  logic [3:0]   disp_src0_valid,
  input  logic [27:0]  disp_src0_tag,
  input  logic [3:0]   disp_src0_ready,
  input  logic [3:0]   disp_src1_valid,
  input  logic [27:0]  disp_src1_tag,
  input  logic [3:0]   disp_src1_ready,
  input  logic [3:0]   disp_dst_valid,
  input  logic [27:0]  disp_dst_tag,
  input  logic [79:0]  disp_opcode,
  input  logic [255:0] disp_imm,
  input  logic [31:0]  disp_rob,

  // Wakeup to rename
  output logic [5:0]   wake_valid,
  output logic [41:0]  wake_tag,

  // Issue port 0
  output logic         iss0_valid,
  output logic         iss0_src0_valid,
  output logic [6:0]   iss0_src0_tag,
  output logic         iss0_src1_valid,
  output logic [6:0]   iss0_src1_tag,
  output logic         iss0_dst_valid,
  output logic [6:0]   iss0_dst_tag,
  output logic [19:0]  iss0_opcode,
  output logic [63:0]  iss0_imm,
  output logic [7:0]   iss0_rob,

  // Issue port 1
  output logic         iss1_valid,
  output logic         iss1_src0_valid,
  output logic [6:0]   iss1_src0_tag,
  output logic         iss1_src1_valid,
  output logic [6:0]   iss1_src1_tag,
  output logic         iss1_dst_valid,
  output logic [6:0]   iss1_dst_tag,
  output logic [19:0]  iss1_opcode,
  output logic [63:0]  iss1_imm,
  output logic [7:0]   iss1_rob,

  // Issue port 2
  output logic         iss2_valid,
  output logic         iss2_src0_valid,
  output logic [6:0]   iss2_src0_tag,
  output logic         iss2_src1_valid,
  output logic [6:0]   iss2_src1_tag,
  output logic         iss2_dst_valid,
  output logic [6:0]   iss2_dst_tag,
  output logic [19:0]  iss2_opcode,
  output logic [63:0]  iss2_imm,
  output logic [7:0]   iss2_rob,
  output logic         iss2_mul,

  // Issue port 3
  output logic         iss3_valid,
  output logic         iss3_src0_valid,
  output logic [6:0]   iss3_src0_tag,
  output logic         iss3_src1_valid,
  output logic [6:0]   iss3_src1_tag,
  output logic         iss3_dst_valid,
  output logic [6:0]   iss3_dst_tag,
  output logic [19:0]  iss3_opcode,
  output logic [63:0]  iss3_imm,
  output logic [7:0]   iss3_rob,
  output logic         iss3_branch,

  // Load returns, flush and core counters
  input  logic [1:0]   ld_valid,
  input  logic [13:0]  ld_tag,
  input  logic         flush,
  input  logic [2:0]   ctr_commit,
  input  logic [2:0]   ctr_fetch,

  // Register port
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // Resets
  logic core_rst_n;
  logic axi_rst_n;
  logic reset;
  logic axi_reset;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_axi_reset_sync (
    .clk       (s_axi_aclk),
    .rst_n_in  (s_axi_aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n)
  );

  assign reset = ~core_rst_n;
  assign axi_reset = ~axi_rst_n;

  // Scan chains are stitched in the layout.
  assign scan_out = 8'b0000_0000;

  // Wakeup buses and history
  logic [3:0]  port_bcast_valid;
  logic [27:0] port_bcast_tag;
  logic [5:0]  bus_valid;
  logic [41:0] bus_tag;
  logic [5:0]  hist_valid;
  logic [41:0] hist_tag;

  wakeup_network u_wakeup (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .flush            (flush),
    .port_bcast_valid (port_bcast_valid),
    .port_bcast_tag   (port_bcast_tag),
    .ld_valid         (ld_valid),
    .ld_tag           (ld_tag),
    .bus_valid        (bus_valid),
    .bus_tag          (bus_tag),
    .hist_valid       (hist_valid),
    .hist_tag         (hist_tag),
    .wake_valid       (wake_valid),
    .wake_tag         (wake_tag)
  );

  // Dispatch buffer and steer
  logic         buffer_ready;
  logic [3:0]   room;
  logic [3:0]   write_valid;
  logic [7:0]   write_kind;
  logic [3:0]   write_src0_valid;
  logic [27:0]  write_src0_tag;
  logic [3:0]   write_src0_ready;
  logic [3:0]   write_src1_valid;
  logic [27:0]  write_src1_tag;
  logic [3:0]   write_src1_ready;
  logic [3:0]   write_dst_valid;
  logic [27:0]  write_dst_tag;
  logic [367:0] write_payload;
  logic [3:0]   stall;

  dispatch_buffer u_dispatch (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .flush            (flush),
    .disp_valid       (disp_valid),
    .disp_ready       (buffer_ready),
    .disp_kind        (disp_kind),
    .disp_src0_valid  (disp_src0_valid),
    .disp_src0_tag    (disp_src0_tag),
    .disp_src0_ready  (disp_src0_ready),
    .disp_src1_valid  (disp_src1_valid),
    .disp_src1_tag    (disp_src1_tag),
    .disp_src1_ready  (disp_src1_ready),
    .disp_dst_valid   (disp_dst_valid),
    .disp_dst_tag     (disp_dst_tag),
    .disp_opcode      (disp_opcode),
    .disp_imm         (disp_imm),
    .disp_rob         (disp_rob),
    .hist_valid       (hist_valid),
    .hist_tag         (hist_tag),
    .room             (room),
    .write_valid      (write_valid),
    .write_kind       (write_kind),
    .write_src0_valid (write_src0_valid),
    .write_src0_tag   (write_src0_tag),
    .write_src0_ready (write_src0_ready),
    .write_src1_valid (write_src1_valid),
    .write_src1_tag   (write_src1_tag),
    .write_src1_ready (write_src1_ready),
    .write_dst_valid  (write_dst_valid),
    .write_dst_tag    (write_dst_tag),
    .write_payload    (write_payload),
    .stall            (stall)
  );

  // The buffer's ready flop still shows its old value in the first cycle of a reset.
  assign disp_ready = buffer_ready & core_rst_n;

  // Queue signals
  logic [4:0]  write_row [4];
  logic        grant_valid [4];
  logic [4:0]  grant_row [4];
  logic [1:0]  grant_kind [4];
  logic        grant_src0_valid [4];
  logic [6:0]  grant_src0_tag [4];
  logic        grant_src1_valid [4];
  logic [6:0]  grant_src1_tag [4];
  logic        grant_dst_valid [4];
  logic [6:0]  grant_dst_tag [4];
  logic [3:0]  bank_dark [4];
  logic [3:0]  bank_closing [4];
  logic [3:0]  bank_reopen [4];
  logic [3:0]  bank_empty [4];
  logic [1:0]  alloc_bank [4];
  logic [3:0]  close_candidate [4];
  logic [5:0]  valid_count [4];
  logic        read_enable [4];
  logic [4:0]  read_row [4];
  logic [91:0] read_data [4];
  logic [1:0]  issue_kind [4];
  logic [3:0]  issued;

  // Queue 0
  port_queue #(
    .QUEUE            (0),
    .ENTRIES_PER_BANK (ENTRIES_PER_BANK)
  ) u_queue0 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .flush            (flush),
    .write_valid      (write_valid[0]),
    .write_kind       (write_kind[1:0]),
    .write_src0_valid (write_src0_valid[0]),
    .write_src0_tag   (write_src0_tag[6:0]),
    .write_src0_ready (write_src0_ready[0]),
    .write_src1_valid (write_src1_valid[0]),
    .write_src1_tag   (write_src1_tag[6:0]),
    .write_src1_ready (write_src1_ready[0]),
    .write_dst_valid  (write_dst_valid[0]),
    .write_dst_tag    (write_dst_tag[6:0]),
    .room             (room[0]),
    .write_row        (write_row[0]),
    .bus_valid        (bus_valid),
    .bus_tag          (bus_tag),
    .bcast_valid      (port_bcast_valid[0]),
    .bcast_tag        (port_bcast_tag[6:0]),
    .grant_valid      (grant_valid[0]),
    .grant_row        (grant_row[0]),
    .grant_kind       (grant_kind[0]),
    .grant_src0_valid (grant_src0_valid[0]),
    .grant_src0_tag   (grant_src0_tag[0]),
    .grant_src1_valid (grant_src1_valid[0]),
    .grant_src1_tag   (grant_src1_tag[0]),
    .grant_dst_valid  (grant_dst_valid[0]),
    .grant_dst_tag    (grant_dst_tag[0]),
    .bank_dark        (bank_dark[0]),
    .bank_closing     (bank_closing[0]),
    .bank_reopen      (bank_reopen[0]),
    .bank_empty       (bank_empty[0]),
    .alloc_bank       (alloc_bank[0]),
    .close_candidate  (close_candidate[0]),
    .valid_count      (valid_count[0])
  );

  payload_ram u_payload0 (
    .clk          (clk),
    .write_enable (write_valid[0]),
    .write_row    (write_row[0]),
    .write_data   (write_payload[91:0]),
    .read_enable  (read_enable[0]),
    .read_row     (read_row[0]),
    .read_data    (read_data[0])
  );

  issue_port #(
    .QUEUE (0)
  ) u_issue0 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .flush            (flush),
    .grant_valid      (grant_valid[0]),
    .grant_row        (grant_row[0]),
    .grant_kind       (grant_kind[0]),
    .grant_src0_valid (grant_src0_valid[0]),
    .grant_src0_tag   (grant_src0_tag[0]),
    .grant_src1_valid (grant_src1_valid[0]),
    .grant_src1_tag   (grant_src1_tag[0]),
    .grant_dst_valid  (grant_dst_valid[0]),
    .grant_dst_tag    (grant_dst_tag[0]),
    .read_enable      (read_enable[0]),
    .read_row         (read_row[0]),
    .read_data        (read_data[0]),
    .issue_valid      (iss0_valid),
    .src0_valid       (iss0_src0_valid),
    .src0_tag         (iss0_src0_tag),
    .src1_valid       (iss0_src1_valid),
    .src1_tag         (iss0_src1_tag),
    .dst_valid        (iss0_dst_valid),
    .dst_tag          (iss0_dst_tag),
    .opcode           (iss0_opcode),
    .imm              (iss0_imm),
    .rob              (iss0_rob),
    .kind             (issue_kind[0]),
    .issued           (issued[0])
  );

  // Queue 1
  port_queue #(
    .QUEUE            (1),
    .ENTRIES_PER_BANK (ENTRIES_PER_BANK)
  ) u_queue1 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .flush            (flush),
    .write_valid      (write_valid[1]),
    .write_kind       (write_kind[3:2]),
    .write_src0_valid (write_src0_valid[1]),
    .write_src0_tag   (write_src0_tag[13:7]),
    .write_src0_ready (write_src0_ready[1]),
    .write_src1_valid (write_src1_valid[1]),
    .write_src1_tag   (write_src1_tag[13:7]),
    .write_src1_ready (write_src1_ready[1]),
    .write_dst_valid  (write_dst_valid[1]),
    .write_dst_tag    (write_dst_tag[13:7]),
    .room             (room[1]),
    .write_row        (write_row[1]),
    .bus_valid        (bus_valid),
    .bus_tag          (bus_tag),
    .bcast_valid      (port_bcast_valid[1]),
    .bcast_tag        (port_bcast_tag[13:7]),
    .grant_valid      (grant_valid[1]),
    .grant_row        (grant_row[1]),
    .grant_kind       (grant_kind[1]),
    .grant_src0_valid (grant_src0_valid[1]),
    .grant_src0_tag   (grant_src0_tag[1]),
    .grant_src1_valid (grant_src1_valid[1]),
    .grant_src1_tag   (grant_src1_tag[1]),
    .grant_dst_valid  (grant_dst_valid[1]),
    .grant_dst_tag    (grant_dst_tag[1]),
    .bank_dark        (bank_dark[1]),
    .bank_closing     (bank_closing[1]),
    .bank_reopen      (bank_reopen[1]),
    .bank_empty       (bank_empty[1]),
    .alloc_bank       (alloc_bank[1]),
    .close_candidate  (close_candidate[1]),
    .valid_count      (valid_count[1])
  );

  payload_ram u_payload1 (
    .clk          (clk),
    .write_enable (write_valid[1]),
    .write_row    (write_row[1]),
    .write_data   (write_payload[183:92]),
    .read_enable  (read_enable[1]),
    .read_row     (read_row[1]),
    .read_data    (read_data[1])
  );

  issue_port #(
    .QUEUE (1)
  ) u_issue1 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .flush            (flush),
    .grant_valid      (grant_valid[1]),
    .grant_row        (grant_row[1]),
    .grant_kind       (grant_kind[1]),
    .grant_src0_valid (grant_src0_valid[1]),
    .grant_src0_tag   (grant_src0_tag[1]),
    .grant_src1_valid (grant_src1_valid[1]),
    .grant_src1_tag   (grant_src1_tag[1]),
    .grant_dst_valid  (grant_dst_valid[1]),
    .grant_dst_tag    (grant_dst_tag[1]),
    .read_enable      (read_enable[1]),
    .read_row         (read_row[1]),
    .read_data        (read_data[1]),
    .issue_valid      (iss1_valid),
    .src0_valid       (iss1_src0_valid),
    .src0_tag         (iss1_src0_tag),
    .src1_valid       (iss1_src1_valid),
    .src1_tag         (iss1_src1_tag),
    .dst_valid        (iss1_dst_valid),
    .dst_tag          (iss1_dst_tag),
    .opcode           (iss1_opcode),
    .imm              (iss1_imm),
    .rob              (iss1_rob),
    .kind             (issue_kind[1]),
    .issued           (issued[1])
  );

  // Queue 2
  port_queue #(
    .QUEUE            (2),
    .ENTRIES_PER_BANK (ENTRIES_PER_BANK)
  ) u_queue2 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .flush            (flush),
    .write_valid      (write_valid[2]),
    .write_kind       (write_kind[5:4]),
    .write_src0_valid (write_src0_valid[2]),
    .write_src0_tag   (write_src0_tag[20:14]),
    .write_src0_ready (write_src0_ready[2]),
    .write_src1_valid (write_src1_valid[2]),
    .write_src1_tag   (write_src1_tag[20:14]),
    .write_src1_ready (write_src1_ready[2]),
    .write_dst_valid  (write_dst_valid[2]),
    .write_dst_tag    (write_dst_tag[20:14]),
    .room             (room[2]),
    .write_row        (write_row[2]),
    .bus_valid        (bus_valid),
    .bus_tag          (bus_tag),
    .bcast_valid      (port_bcast_valid[2]),
    .bcast_tag        (port_bcast_tag[20:14]),
    .grant_valid      (grant_valid[2]),
    .grant_row        (grant_row[2]),
    .grant_kind       (grant_kind[2]),
    .grant_src0_valid (grant_src0_valid[2]),
    .grant_src0_tag   (grant_src0_tag[2]),
    .grant_src1_valid (grant_src1_valid[2]),
    .grant_src1_tag   (grant_src1_tag[2]),
    .grant_dst_valid  (grant_dst_valid[2]),
    .grant_dst_tag    (grant_dst_tag[2]),
    .bank_dark        (bank_dark[2]),
    .bank_closing     (bank_closing[2]),
    .bank_reopen      (bank_reopen[2]),
    .bank_empty       (bank_empty[2]),
    .alloc_bank       (alloc_bank[2]),
    .close_candidate  (close_candidate[2]),
    .valid_count      (valid_count[2])
  );

  payload_ram u_payload2 (
    .clk          (clk),
    .write_enable (write_valid[2]),
    .write_row    (write_row[2]),
    .write_data   (write_payload[275:184]),
    .read_enable  (read_enable[2]),
    .read_row     (read_row[2]),
    .read_data    (read_data[2])
  );

  issue_port #(
    .QUEUE (2)
  ) u_issue2 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .flush            (flush),
    .grant_valid      (grant_valid[2]),
    .grant_row        (grant_row[2]),
    .grant_kind       (grant_kind[2]),
    .grant_src0_valid (grant_src0_valid[2]),
    .grant_src0_tag   (grant_src0_tag[2]),
    .grant_src1_valid (grant_src1_valid[2]),
    .grant_src1_tag   (grant_src1_tag[2]),
    .grant_dst_valid  (grant_dst_valid[2]),
    .grant_dst_tag    (grant_dst_tag[2]),
    .read_enable      (read_enable[2]),
    .read_row         (read_row[2]),
    .read_data        (read_data[2]),
    .issue_valid      (iss2_valid),
    .src0_valid       (iss2_src0_valid),
    .src0_tag         (iss2_src0_tag),
    .src1_valid       (iss2_src1_valid),
    .src1_tag         (iss2_src1_tag),
    .dst_valid        (iss2_dst_valid),
    .dst_tag          (iss2_dst_tag),
    .opcode           (iss2_opcode),
    .imm              (iss2_imm),
    .rob              (iss2_rob),
    .kind             (issue_kind[2]),
    .issued           (issued[2])
  );

  // Queue 3
  port_queue #(
    .QUEUE            (3),
    .ENTRIES_PER_BANK (ENTRIES_PER_BANK)
  ) u_queue3 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .flush            (flush),
    .write_valid      (write_valid[3]),
    .write_kind       (write_kind[7:6]),
    .write_src0_valid (write_src0_valid[3]),
    .write_src0_tag   (write_src0_tag[27:21]),
    .write_src0_ready (write_src0_ready[3]),
    .write_src1_valid (write_src1_valid[3]),
    .write_src1_tag   (write_src1_tag[27:21]),
    .write_src1_ready (write_src1_ready[3]),
    .write_dst_valid  (write_dst_valid[3]),
    .write_dst_tag    (write_dst_tag[27:21]),
    .room             (room[3]),
    .write_row        (write_row[3]),
    .bus_valid        (bus_valid),
    .bus_tag          (bus_tag),
    .bcast_valid      (port_bcast_valid[3]),
    .bcast_tag        (port_bcast_tag[27:21]),
    .grant_valid      (grant_valid[3]),
    .grant_row        (grant_row[3]),
    .grant_kind       (grant_kind[3]),
    .grant_src0_valid (grant_src0_valid[3]),
    .grant_src0_tag   (grant_src0_tag[3]),
    .grant_src1_valid (grant_src1_valid[3]),
    .grant_src1_tag   (grant_src1_tag[3]),
    .grant_dst_valid  (grant_dst_valid[3]),
    .grant_dst_tag    (grant_dst_tag[3]),
    .bank_dark        (bank_dark[3]),
    .bank_closing     (bank_closing[3]),
    .bank_reopen      (bank_reopen[3]),
    .bank_empty       (bank_empty[3]),
    .alloc_bank       (alloc_bank[3]),
    .close_candidate  (close_candidate[3]),
    .valid_count      (valid_count[3])
  );

  payload_ram u_payload3 (
    .clk          (clk),
    .write_enable (write_valid[3]),
    .write_row    (write_row[3]),
    .write_data   (write_payload[367:276]),
    .read_enable  (read_enable[3]),
    .read_row     (read_row[3]),
    .read_data    (read_data[3])
  );

  issue_port #(
    .QUEUE (3)
  ) u_issue3 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .flush            (flush),
    .grant_valid      (grant_valid[3]),
    .grant_row        (grant_row[3]),
    .grant_kind       (grant_kind[3]),
    .grant_src0_valid (grant_src0_valid[3]),
    .grant_src0_tag   (grant_src0_tag[3]),
    .grant_src1_valid (grant_src1_valid[3]),
    .grant_src1_tag   (grant_src1_tag[3]),
    .grant_dst_valid  (grant_dst_valid[3]),
    .grant_dst_tag    (grant_dst_tag[3]),
    .read_enable      (read_enable[3]),
    .read_row         (read_row[3]),
    .read_data        (read_data[3]),
    .issue_valid      (iss3_valid),
    .src0_valid       (iss3_src0_valid),
    .src0_tag         (iss3_src0_tag),
    .src1_valid       (iss3_src1_valid),
    .src1_tag         (iss3_src1_tag),
    .dst_valid        (iss3_dst_valid),
    .dst_tag          (iss3_dst_tag),
    .opcode           (iss3_opcode),
    .imm              (iss3_imm),
    .rob              (iss3_rob),
    .kind             (issue_kind[3]),
    .issued           (issued[3])
  );

  // Kind outputs
  // Ports 2 and 3 register only the kind bit they need, so each compare reduces to that flop.
  assign iss2_mul = issue_kind[2] == iq_pkg::KIND_MUL;
  assign iss3_branch = issue_kind[3] == iq_pkg::KIND_BRANCH;

  // Resize timing
  logic        resize_en;
  logic [2:0]  force_banks;
  logic [3:0]  period_p;
  logic [5:0]  down_threshold;
  logic [15:0] up_threshold;
  logic [7:0]  ratio_threshold;
  logic        sample;
  logic        period_end;
  logic        ratio_high;

  resize_timer u_resize_timer (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .ctr_commit      (ctr_commit),
    .ctr_fetch       (ctr_fetch),
    .period_p        (period_p),
    .ratio_threshold (ratio_threshold),
    .sample          (sample),
    .period_end      (period_end),
    .ratio_high      (ratio_high)
  );

  // Resize controllers
  logic [3:0] downsize_event;
  logic [3:0] upsize_event;
  logic [3:0] abandon_event;

  resize_ctrl u_resize0 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .resize_en       (resize_en),
    .force_banks     (force_banks),
    .down_threshold  (down_threshold),
    .up_threshold    (up_threshold),
    .period_p        (period_p),
    .sample          (sample),
    .period_end      (period_end),
    .ratio_high      (ratio_high),
    .valid_count     (valid_count[0]),
    .stall           (stall[0]),
    .bank_empty      (bank_empty[0]),
    .alloc_bank      (alloc_bank[0]),
    .close_candidate (close_candidate[0]),
    .bank_dark       (bank_dark[0]),
    .bank_closing    (bank_closing[0]),
    .bank_reopen     (bank_reopen[0]),
    .downsize_event  (downsize_event[0]),
    .upsize_event    (upsize_event[0]),
    .abandon_event   (abandon_event[0])
  );

  resize_ctrl u_resize1 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .resize_en       (resize_en),
    .force_banks     (force_banks),
    .down_threshold  (down_threshold),
    .up_threshold    (up_threshold),
    .period_p        (period_p),
    .sample          (sample),
    .period_end      (period_end),
    .ratio_high      (ratio_high),
    .valid_count     (valid_count[1]),
    .stall           (stall[1]),
    .bank_empty      (bank_empty[1]),
    .alloc_bank      (alloc_bank[1]),
    .close_candidate (close_candidate[1]),
    .bank_dark       (bank_dark[1]),
    .bank_closing    (bank_closing[1]),
    .bank_reopen     (bank_reopen[1]),
    .downsize_event  (downsize_event[1]),
    .upsize_event    (upsize_event[1]),
    .abandon_event   (abandon_event[1])
  );

  resize_ctrl u_resize2 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .resize_en       (resize_en),
    .force_banks     (force_banks),
    .down_threshold  (down_threshold),
    .up_threshold    (up_threshold),
    .period_p        (period_p),
    .sample          (sample),
    .period_end      (period_end),
    .ratio_high      (ratio_high),
    .valid_count     (valid_count[2]),
    .stall           (stall[2]),
    .bank_empty      (bank_empty[2]),
    .alloc_bank      (alloc_bank[2]),
    .close_candidate (close_candidate[2]),
    .bank_dark       (bank_dark[2]),
    .bank_closing    (bank_closing[2]),
    .bank_reopen     (bank_reopen[2]),
    .downsize_event  (downsize_event[2]),
    .upsize_event    (upsize_event[2]),
    .abandon_event   (abandon_event[2])
  );

  resize_ctrl u_resize3 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .resize_en       (resize_en),
    .force_banks     (force_banks),
    .down_threshold  (down_threshold),
    .up_threshold    (up_threshold),
    .period_p        (period_p),
    .sample          (sample),
    .period_end      (period_end),
    .ratio_high      (ratio_high),
    .valid_count     (valid_count[3]),
    .stall           (stall[3]),
    .bank_empty      (bank_empty[3]),
    .alloc_bank      (alloc_bank[3]),
    .close_candidate (close_candidate[3]),
    .bank_dark       (bank_dark[3]),
    .bank_closing    (bank_closing[3]),
    .bank_reopen     (bank_reopen[3]),
    .downsize_event  (downsize_event[3]),
    .upsize_event    (upsize_event[3]),
    .abandon_event   (abandon_event[3])
  );

  // Queue status for the registers
  logic [15:0] status_open;
  logic [3:0]  status_closing_valid;
  logic [7:0]  status_closing_bank;
  logic [7:0]  status_alloc_bank;

  always_comb begin
    for (int queue = 0; queue < 4; queue++) begin
      status_open[4*queue +: 4] = ~bank_dark[queue];
      status_closing_valid[queue] = |bank_closing[queue];
      status_closing_bank[2*queue +: 2] = {bank_closing[queue][3] | bank_closing[queue][2], bank_closing[queue][3] | bank_closing[queue][1]};
      status_alloc_bank[2*queue +: 2] = alloc_bank[queue];
    end
  end

  // Register file, core side
  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        core_reset_flag;

  reg_file u_registers (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .req                  (req),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .req_wstrb            (req_wstrb),
    .ack                  (ack),
    .ack_rdata            (ack_rdata),
    .core_reset_flag      (core_reset_flag),
    .resize_en            (resize_en),
    .force_banks          (force_banks),
    .period_p             (period_p),
    .down_threshold       (down_threshold),
    .up_threshold         (up_threshold),
    .ratio_threshold      (ratio_threshold),
    .issued               (issued),
    .stall                (stall),
    .downsize_event       (downsize_event),
    .upsize_event         (upsize_event),
    .abandon_event        (abandon_event),
    .status_open          (status_open),
    .status_closing_valid (status_closing_valid),
    .status_closing_bank  (status_closing_bank),
    .status_alloc_bank    (status_alloc_bank)
  );

  // Core reset as seen from the register port
  logic core_in_reset;

  sync_bit u_core_reset_flag_sync (
    .clk (s_axi_aclk),
    .d   (core_reset_flag),
    .q   (core_in_reset)
  );

  // Register port, AXI side
  axi_slave u_axi (
    .aclk          (s_axi_aclk),
    .areset        (axi_reset),
    .core_in_reset (core_in_reset),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack           (ack),
    .ack_rdata     (ack_rdata)
  );

endmodule
