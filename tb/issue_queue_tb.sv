`timescale 1ns/1ps

// Self-checking top-level testbench of issue_queue, with the run chosen by +test=NAME.
module issue_queue_tb;
  import iq_model_pkg::*;

  // The bench keeps the design's default entries per bank.
  localparam int ENTRIES_PER_BANK = 8;

  localparam real ACLK_PERIOD_NS = 2.222;
  localparam real ACLK_PHASE_NS = 0.37;
  localparam real SAMPLE_LEAD_NS = 0.02;

  localparam bit [1:0] ALU = 2'd0;
  localparam bit [1:0] MUL = 2'd1;
  localparam bit [1:0] BRANCH = 2'd2;
  localparam bit [1:0] RESERVED = 2'd3;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] PERIOD = 12'h004;
  localparam bit [11:0] DOWN = 12'h008;
  localparam bit [11:0] UP = 12'h00C;
  localparam bit [11:0] RATIO = 12'h010;

  function automatic bit [11:0] queue_register(int q, int offset);
    return 12'h100 + 12'(32 * q + offset);
  endfunction

  // Clocks

  real  clk_period_ns = 1.111;
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  event aclk_sample;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.111;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // AXI handshakes are sampled just before each rising edge of s_axi_aclk, where
  // every output of the block is settled, so that no sample races the edge.
  initial begin
    #(ACLK_PHASE_NS);
    forever begin
      #(ACLK_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      -> aclk_sample;
      #(SAMPLE_LEAD_NS) s_axi_aclk = 1'b1;
      #(ACLK_PERIOD_NS / 2.0) s_axi_aclk = 1'b0;
    end
  end

  // Design under test

  logic         rst_n = 1'b1;
  logic [3:0]   disp_valid = '0;
  logic [7:0]   disp_kind = '0;
  logic [3:0]   disp_src0_valid = '0;
  logic [27:0]  disp_src0_tag = '0;
  logic [3:0]   disp_src0_ready = '0;
  logic [3:0]   disp_src1_valid = '0;
  logic [27:0]  disp_src1_tag = '0;
  logic [3:0]   disp_src1_ready = '0;
  logic [3:0]   disp_dst_valid = '0;
  logic [27:0]  disp_dst_tag = '0;
  logic [79:0]  disp_opcode = '0;
  logic [255:0] disp_imm = '0;
  logic [31:0]  disp_rob = '0;
  logic [1:0]   ld_valid = '0;
  logic [13:0]  ld_tag = '0;
  logic         flush = 1'b0;
  logic [2:0]   ctr_commit = '0;
  logic [2:0]   ctr_fetch = '0;
  logic         s_axi_aresetn = 1'b1;
  logic         s_axi_awvalid = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bready = 1'b0;
  logic         s_axi_arvalid = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic         test_mode = 1'b0;

  wire          disp_ready;
  wire [5:0]    wake_valid;
  wire [41:0]   wake_tag;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire [1:0]    s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire [31:0]   s_axi_rdata;
  wire [1:0]    s_axi_rresp;
  wire [7:0]    scan_out;

  wire [3:0]        iss_valid;
  wire [3:0]        iss_src0_valid;
  wire [3:0][6:0]   iss_src0_tag;
  wire [3:0]        iss_src1_valid;
  wire [3:0][6:0]   iss_src1_tag;
  wire [3:0]        iss_dst_valid;
  wire [3:0][6:0]   iss_dst_tag;
  wire [3:0][19:0]  iss_opcode;
  wire [3:0][63:0]  iss_imm;
  wire [3:0][7:0]   iss_rob;
  wire              iss2_mul;
  wire              iss3_branch;

  issue_queue dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_kind       (disp_kind),
    .disp_src0_valid (disp_src0_valid),
    .disp_src0_tag   (disp_src0_tag),
    .disp_src0_ready (disp_src0_ready),
    .disp_src1_valid (disp_src1_valid),
    .disp_src1_tag   (disp_src1_tag),
    .disp_src1_ready (disp_src1_ready),
    .disp_dst_valid  (disp_dst_valid),
    .disp_dst_tag    (disp_dst_tag),
    .disp_opcode     (disp_opcode),
    .disp_imm        (disp_imm),
    .disp_rob        (disp_rob),
    .wake_valid      (wake_valid),
    .wake_tag        (wake_tag),
    .iss0_valid      (iss_valid[0]),
    .iss0_src0_valid (iss_src0_valid[0]),
    .iss0_src0_tag   (iss_src0_tag[0]),
    .iss0_src1_valid (iss_src1_valid[0]),
    .iss0_src1_tag   (iss_src1_tag[0]),
    .iss0_dst_valid  (iss_dst_valid[0]),
    .iss0_dst_tag    (iss_dst_tag[0]),
    .iss0_opcode     (iss_opcode[0]),
    .iss0_imm        (iss_imm[0]),
    .iss0_rob        (iss_rob[0]),
    .iss1_valid      (iss_valid[1]),
    .iss1_src0_valid (iss_src0_valid[1]),
    .iss1_src0_tag   (iss_src0_tag[1]),
    .iss1_src1_valid (iss_src1_valid[1]),
    .iss1_src1_tag   (iss_src1_tag[1]),
    .iss1_dst_valid  (iss_dst_valid[1]),
    .iss1_dst_tag    (iss_dst_tag[1]),
    .iss1_opcode     (iss_opcode[1]),
    .iss1_imm        (iss_imm[1]),
    .iss1_rob        (iss_rob[1]),
    .iss2_valid      (iss_valid[2]),
    .iss2_src0_valid (iss_src0_valid[2]),
    .iss2_src0_tag   (iss_src0_tag[2]),
    .iss2_src1_valid (iss_src1_valid[2]),
    .iss2_src1_tag   (iss_src1_tag[2]),
    .iss2_dst_valid  (iss_dst_valid[2]),
    .iss2_dst_tag    (iss_dst_tag[2]),
    .iss2_opcode     (iss_opcode[2]),
    .iss2_imm        (iss_imm[2]),
    .iss2_rob        (iss_rob[2]),
    .iss2_mul        (iss2_mul),
    .iss3_valid      (iss_valid[3]),
    .iss3_src0_valid (iss_src0_valid[3]),
    .iss3_src0_tag   (iss_src0_tag[3]),
    .iss3_src1_valid (iss_src1_valid[3]),
    .iss3_src1_tag   (iss_src1_tag[3]),
    .iss3_dst_valid  (iss_dst_valid[3]),
    .iss3_dst_tag    (iss_dst_tag[3]),
    .iss3_opcode     (iss_opcode[3]),
    .iss3_imm        (iss_imm[3]),
    .iss3_rob        (iss_rob[3]),
    .iss3_branch     (iss3_branch),
    .ld_valid        (ld_valid),
    .ld_tag          (ld_tag),
    .flush           (flush),
    .ctr_commit      (ctr_commit),
    .ctr_fetch       (ctr_fetch),
    .s_axi_aclk      (s_axi_aclk),
    .s_axi_aresetn   (s_axi_aresetn),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_mode       (test_mode)
  );

  iq_model model = new(ENTRIES_PER_BANK);

  // Failures

  int    failures = 0;
  string test_name;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s cycle %0d (%0.3f ns): %s", test_name, model.abs_cycle, $realtime, message);
    $error("%s", message);
  endfunction

  function automatic void require(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // Reference model, stepped at every rising edge with the inputs of the cycle


  function automatic iq_inputs_t sample_inputs();
    iq_inputs_t in;
    in.rst_n = rst_n;
    in.disp_valid = disp_valid;
    in.disp_kind = disp_kind;
    in.disp_src0_valid = disp_src0_valid;
    in.disp_src0_tag = disp_src0_tag;
    in.disp_src0_ready = disp_src0_ready;
    in.disp_src1_valid = disp_src1_valid;
    in.disp_src1_tag = disp_src1_tag;
    in.disp_src1_ready = disp_src1_ready;
    in.disp_dst_valid = disp_dst_valid;
    in.disp_dst_tag = disp_dst_tag;
    in.disp_opcode = disp_opcode;
    in.disp_imm = disp_imm;
    in.disp_rob = disp_rob;
    in.ld_valid = ld_valid;
    in.ld_tag = ld_tag;
    in.flush = flush;
    in.ctr_commit = ctr_commit;
    in.ctr_fetch = ctr_fetch;
    return in;
  endfunction

  always @(posedge clk) model.step(sample_inputs());

  // Ops as rename sends them

  class tb_op;
    int        id = 0;
    bit [1:0]  kind = 2'd0;
    bit [1:0]  src_valid = 2'd0;
    bit [6:0]  src_tag [2] = '{7'd0, 7'd0};
    bit [1:0]  unused_ready = 2'd0;
    bit [1:0]  known_ready = 2'd0;
    bit        dst_valid = 1'b0;
    bit [6:0]  dst_tag = 7'd0;
    bit [63:0] imm = 64'd0;
    bit [7:0]  rob = 8'd0;
    longint    transfer_cycle = -1;
    longint    issue_cycle = -1;
    int        issue_port = -1;
  endclass

  class tb_bundle;
    tb_op   lane [4];
    longint offer_at = 0;
    longint transfer_cycle = -1;
  endclass

  int        next_id = 1;
  tb_op      ops_by_id [int];
  tb_op      waiting_ops [int];
  tb_bundle  offer_queue[$];
  bit        offering = 1'b0;
  bit        eager_ready = 1'b0;
  bit        tag_ready [128] = '{default: 1'b1};

  function automatic tb_op new_op(bit [1:0] kind, int src0 = -1, int src1 = -1, int dst = -1);
    tb_op op = new;
    op.id = next_id++;
    op.kind = kind;
    op.src_valid = {src1 >= 0, src0 >= 0};
    op.src_tag[0] = src0 >= 0 ? src0[6:0] : 7'($urandom);
    op.src_tag[1] = src1 >= 0 ? src1[6:0] : 7'($urandom);
    op.unused_ready = 2'($urandom);
    if (src0 >= 0) op.known_ready[0] = tag_ready[src0];
    if (src1 >= 0) op.known_ready[1] = tag_ready[src1];
    op.dst_valid = dst >= 0;
    op.dst_tag = dst >= 0 ? dst[6:0] : 7'($urandom);
    op.imm = {$urandom, $urandom};
    op.rob = 8'(op.id);
    if (dst >= 0) tag_ready[dst] = 1'b0;
    ops_by_id[op.id] = op;
    waiting_ops[op.id] = op;
    return op;
  endfunction

  function automatic tb_bundle push(tb_op l0, tb_op l1 = null, tb_op l2 = null, tb_op l3 = null, longint offer_at = 0);
    tb_bundle b = new;
    b.lane[0] = l0;
    b.lane[1] = l1;
    b.lane[2] = l2;
    b.lane[3] = l3;
    b.offer_at = offer_at;
    offer_queue.push_back(b);
    return b;
  endfunction

  // A valid source is presented ready when its value was ready at rename, or once
  // rename has seen its tag on wake_. With eager_ready set, the reports of the
  // current cycle count as well.
  function automatic bit source_ready(tb_op op, int i);
    if (!op.src_valid[i]) return op.unused_ready[i];
    if (op.known_ready[i] || tag_ready[op.src_tag[i]]) return 1'b1;
    if (eager_ready)
      for (int k = 0; k < 6; k++)
        if (model.exp_wake_valid[k] && model.exp_wake_tag[k] == op.src_tag[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void present(tb_bundle b);
    disp_valid = 4'd0;
    for (int l = 0; l < 4; l++) begin
      tb_op op = b.lane[l];
      if (op != null) begin
        disp_valid[l] = 1'b1;
        disp_kind[2*l +: 2] = op.kind;
        disp_src0_valid[l] = op.src_valid[0];
        disp_src0_tag[7*l +: 7] = op.src_tag[0];
        disp_src0_ready[l] = source_ready(op, 0);
        disp_src1_valid[l] = op.src_valid[1];
        disp_src1_tag[7*l +: 7] = op.src_tag[1];
        disp_src1_ready[l] = source_ready(op, 1);
        disp_dst_valid[l] = op.dst_valid;
        disp_dst_tag[7*l +: 7] = op.dst_tag;
        disp_opcode[20*l +: 20] = 20'(op.id);
        disp_imm[64*l +: 64] = op.imm;
        disp_rob[8*l +: 8] = op.rob;
      end
    end
  endfunction

  function automatic void drive_dispatch();
    if (offering && model.last_transfer) begin
      tb_bundle b = offer_queue.pop_front();
      b.transfer_cycle = model.abs_cycle - 1;
      foreach (b.lane[l]) if (b.lane[l] != null) b.lane[l].transfer_cycle = b.transfer_cycle;
      offering = 1'b0;
    end
    if (offering || (offer_queue.size() != 0 && offer_queue[0].offer_at <= model.abs_cycle)) begin
      present(offer_queue[0]);
      offering = 1'b1;
    end else begin
      disp_valid = 4'd0;
    end
  endfunction

  // Ops killed by a flush or a core reset, and the tags they held
  function automatic void kill_waiting();
    waiting_ops.delete();
    offer_queue.delete();
    offering = 1'b0;
    disp_valid = 4'd0;
  endfunction

  // Output checks, once a cycle on the falling edge of clk

  function automatic void check_issue_fields(int q, iq_op expected);
    string port = $sformatf("iss%0d_", q);
    if (iss_src0_valid[q] !== expected.src_valid[0] || iss_src0_tag[q] !== expected.src_tag[0])
      fail($sformatf("%ssrc0 is %b/%0d, expected %b/%0d", port, iss_src0_valid[q], iss_src0_tag[q],
                     expected.src_valid[0], expected.src_tag[0]));
    if (iss_src1_valid[q] !== expected.src_valid[1] || iss_src1_tag[q] !== expected.src_tag[1])
      fail($sformatf("%ssrc1 is %b/%0d, expected %b/%0d", port, iss_src1_valid[q], iss_src1_tag[q],
                     expected.src_valid[1], expected.src_tag[1]));
    if (iss_dst_valid[q] !== expected.dst_valid || iss_dst_tag[q] !== expected.dst_tag)
      fail($sformatf("%sdst is %b/%0d, expected %b/%0d", port, iss_dst_valid[q], iss_dst_tag[q],
                     expected.dst_valid, expected.dst_tag));
    if (iss_opcode[q] !== expected.opcode)
      fail($sformatf("%sopcode is 0x%05h, expected 0x%05h", port, iss_opcode[q], expected.opcode));
    if (iss_imm[q] !== expected.imm)
      fail($sformatf("%simm is 0x%016h, expected 0x%016h", port, iss_imm[q], expected.imm));
    if (iss_rob[q] !== expected.rob)
      fail($sformatf("%srob is %0d, expected %0d", port, iss_rob[q], expected.rob));
    if (q == 2 && iss2_mul !== expected.multiply())
      fail($sformatf("iss2_mul is %b, expected %b", iss2_mul, expected.multiply()));
    if (q == 3 && iss3_branch !== expected.branch())
      fail($sformatf("iss3_branch is %b, expected %b", iss3_branch, expected.branch()));
  endfunction

  // The cycle in which the logic leaves a reset in test mode is not specified, so
  // disp_ready is not compared in the cycles just after such a release.
  longint ready_check_from = 0;

  function automatic void check_outputs();
    if (!model.started) return;
    if (!rst_n) begin
      if (disp_ready !== 1'b0) fail("disp_ready is high while rst_n is low");
    end else if (model.abs_cycle >= ready_check_from && disp_ready !== model.exp_disp_ready) begin
      fail($sformatf("disp_ready is %b, expected %b", disp_ready, model.exp_disp_ready));
    end
    for (int k = 0; k < 6; k++) begin
      if (wake_valid[k] !== model.exp_wake_valid[k])
        fail($sformatf("wake_valid[%0d] is %b, expected %b (tag %0d)", k, wake_valid[k],
                       model.exp_wake_valid[k], model.exp_wake_tag[k]));
      else if (model.wake_known[k] && wake_tag[7*k +: 7] !== model.exp_wake_tag[k])
        fail($sformatf("wake_tag of bus %0d is %0d, expected %0d", k, wake_tag[7*k +: 7], model.exp_wake_tag[k]));
    end

    // One op a queue a cycle
    // Every op carries its own id in the opcode, and each issue port is compared in
    // every cycle with the op that the model placed in that queue. A queue has one
    // write strobe, so a design that steered two lanes into one queue in one cycle
    // would merge them into one entry: a wrong valid or field on a port, or an op
    // that never leaves by the end of the run. Ops that a flush or core reset kills
    // before they issue are not covered. The model checks its own side of the rule.
    for (int q = 0; q < 4; q++) begin
      if (iss_valid[q] !== model.exp_iss_valid[q]) begin
        string op = "";
        if (model.exp_iss_valid[q]) op = $sformatf(" (op %0d)", model.exp_iss_op[q].opcode);
        fail($sformatf("iss%0d_valid is %b, expected %b%s", q, iss_valid[q], model.exp_iss_valid[q], op));
      end else if (model.iss_known[q]) begin
        if (model.exp_iss_valid[q] && model.exp_iss_op[q].queue != q)
          fail($sformatf("op %0d of queue %0d is expected on port %0d", model.exp_iss_op[q].opcode,
                         model.exp_iss_op[q].queue, q));
        check_issue_fields(q, model.exp_iss_op[q]);
      end
    end
  endfunction

  longint issues_seen = 0;

  function automatic void record_issues();
    for (int q = 0; q < 4; q++) begin
      if (model.exp_iss_valid[q]) begin
        int id = int'(model.exp_iss_op[q].opcode);
        issues_seen++;
        if (ops_by_id.exists(id)) begin
          ops_by_id[id].issue_cycle = model.abs_cycle;
          ops_by_id[id].issue_port = q;
          waiting_ops.delete(id);
        end
      end
    end
  endfunction

  // Rename's copy of the wakeups, with a pool of tags for the generated traffic

  bit       tag_pool_on = 1'b0;
  int       free_tags[$];
  bit [1:0] tag_owner [128] = '{default: 2'd0};
  int       recent_tags[$];

  function automatic void observe_wakeups();
    for (int k = 0; k < 6; k++) begin
      if (model.exp_wake_valid[k]) begin
        int t = model.exp_wake_tag[k];
        tag_ready[t] = 1'b1;
        if (tag_pool_on && tag_owner[t] != 2'd0) begin
          tag_owner[t] = 2'd0;
          free_tags.push_back(t);
        end
      end
    end
  endfunction

  function automatic void pool_start(int first, int last);
    tag_pool_on = 1'b1;
    free_tags.delete();
    recent_tags.delete();
    for (int t = first; t <= last; t++) begin
      free_tags.push_back(t);
      tag_owner[t] = 2'd0;
    end
  endfunction

  function automatic int pool_take(bit [1:0] owner);
    int t;
    if (free_tags.size() == 0) return -1;
    t = free_tags.pop_front();
    tag_owner[t] = owner;
    tag_ready[t] = 1'b0;
    recent_tags.push_back(t);
    if (recent_tags.size() > 12) void'(recent_tags.pop_front());
    return t;
  endfunction

  function automatic void pool_release(int t);
    if (tag_owner[t] == 2'd0) return;
    tag_owner[t] = 2'd0;
    tag_ready[t] = 1'b1;
    free_tags.push_back(t);
  endfunction

  // Load unit of the generated traffic

  class tb_load;
    int     tag = 0;
    longint due = 0;
    longint returned = -1;
  endclass

  tb_load loads[$];

  // A flush or core reset kills the loads that have not returned by the cycle
  // before it, and the op producers that were still in the block.
  function automatic void forget_in_flight(longint cycle);
    tb_load kept[$];
    foreach (loads[i]) begin
      if (loads[i].returned >= 0 && loads[i].returned < cycle) kept.push_back(loads[i]);
      else pool_release(loads[i].tag);
    end
    loads = kept;
    if (tag_pool_on)
      for (int t = 0; t < 128; t++)
        if (tag_owner[t] == 2'd1) pool_release(t);
  endfunction

  // Per-cycle stimulus that lives outside the test tasks
  bit workload_on = 1'b0;
  bit random_on = 1'b0;

  // Register reads checked a few cycles after their data arrives
  class read_check;
    bit [11:0] addr = 12'd0;
    bit [31:0] value = 32'd0;
    longint    first = 0;
    longint    last = 0;
  endclass

  read_check read_checks[$];

  function automatic void run_read_checks();
    read_check kept[$];
    foreach (read_checks[i]) begin
      read_check r = read_checks[i];
      bit [31:0] example;
      bit [31:0] example_low;
      if (model.abs_cycle > r.last + 1) begin
        if (!model.read_matches(r.addr, r.value, r.first, r.last, example, example_low)) begin
          if (example_low == example)
            fail($sformatf("read of 0x%03h returned 0x%08h, the register held 0x%08h (cycles %0d to %0d)",
                           r.addr, r.value, example, r.first, r.last));
          else
            fail($sformatf("read of 0x%03h returned 0x%08h, the counter held 0x%08h to 0x%08h (cycles %0d to %0d)",
                           r.addr, r.value, example_low, example, r.first, r.last));
        end else begin
          model.settle_counter(r.addr, r.value, r.first);
        end
      end else begin
        kept.push_back(r);
      end
    end
    read_checks = kept;
  endfunction

  event cycle_event;

  always @(negedge clk) begin
    check_outputs();
    record_issues();
    run_read_checks();
    if (workload_on) workload_feed();
    if (random_on) random_feed();
    drive_dispatch();
    observe_wakeups();
    ld_valid = 2'b00;
    flush = 1'b0;
    -> cycle_event;
  end

  always @(negedge rst_n) begin
    #0.01;
    if (disp_ready !== 1'b0) fail("disp_ready did not fall at once with rst_n");
  end

  // Test tasks on the core clock

  function automatic longint now();
    return model.abs_cycle;
  endfunction

  task automatic tick(int n = 1);
    repeat (n) @(cycle_event);
  endtask

  task automatic tick_until(longint cycle);
    while (now() < cycle) @(cycle_event);
  endtask

  function automatic void load_return(int port, int tag);
    ld_valid[port] = 1'b1;
    ld_tag[7*port +: 7] = 7'(tag);
  endfunction

  function automatic void do_flush();
    flush = 1'b1;
    kill_waiting();
    forget_in_flight(now());
  endfunction

  task automatic drain(int limit = 2000);
    int waited = 0;
    while ((model.busy() || offer_queue.size() != 0) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit) fail("the block did not drain");
    tick(4);
  endtask

  // Waits until every offered bundle has been steered, while ops may still wait in the queues
  task automatic settle(int limit = 2000);
    int waited = 0;
    while ((offer_queue.size() != 0 || model.buffer.size() != 0) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit) fail("the dispatch buffer did not empty");
    tick(2);
  endtask

  function automatic void expect_issue(tb_op op, longint cycle, string what);
    if (op.issue_cycle != cycle)
      fail($sformatf("%s: op %0d left in cycle %0d, expected %0d", what, op.id, op.issue_cycle, cycle));
  endfunction

  function automatic void expect_gap(tb_op first, tb_op second, int gap, string what);
    if (first.issue_cycle < 0 || second.issue_cycle - first.issue_cycle != gap)
      fail($sformatf("%s: op %0d left in cycle %0d and op %0d in cycle %0d, expected %0d apart", what,
                     first.id, first.issue_cycle, second.id, second.issue_cycle, gap));
  endfunction

  function automatic void expect_killed(tb_op op, string what);
    if (op.issue_cycle >= 0) fail($sformatf("%s: killed op %0d left in cycle %0d", what, op.id, op.issue_cycle));
  endfunction

  // AXI4-Lite master

  class axi_req;
    bit [11:0] addr = '0;
    bit [31:0] data = '0;
    bit [3:0]  strb = 4'hF;
    int        response_delay = 0;
    bit        expect_given = 1'b0;
    bit [31:0] expect_data = '0;
    bit        aw_done = 1'b0;
    bit        w_done = 1'b0;
    bit        accepted = 1'b0;
    bit        answered = 1'b0;
    bit        done = 1'b0;
    bit [1:0]  resp = '0;
    bit [31:0] rdata = '0;
    int        waited = 0;
    longint    accept_cycle = 0;
    longint    answer_cycle = 0;
    realtime   offer_time = 0.0;
    realtime   accept_time = 0.0;
    realtime   answer_time = 0.0;
    bit        reset_overlap = 1'b0;
  endclass

  axi_req  write_queue[$];
  axi_req  read_queue[$];
  axi_req  write_now;
  axi_req  read_now;
  bit        prev_bvalid = 1'b0;
  bit        prev_bready = 1'b0;
  bit [1:0]  prev_bresp = 2'd0;
  bit        prev_rvalid = 1'b0;
  bit        prev_rready = 1'b0;
  bit [1:0]  prev_rresp = 2'd0;
  bit [31:0] prev_rdata = 32'd0;

  // Core resets as the AXI side sees them: from the fall of rst_n until it has
  // seen the core leave reset
  realtime reset_fall [$];
  realtime reset_out [$];

  // Registers that a reset may have left at one of several values
  bit [31:0] uncertain [bit [11:0]][$];

  always @(negedge rst_n) begin
    reset_fall.push_back($realtime);
    reset_out.push_back(1.0e15);
  end

  always @(posedge clk) begin
    if (reset_out.size() != 0 && reset_out[$] > 1.0e14 && !model.in_reset && rst_n) reset_out[$] = $realtime;
  end

  // The AXI side sees the core reset two or three of its cycles after rst_n falls,
  // so an output it registers on the third edge may still ignore it. It holds the
  // core reset for at least eight core cycles and until two or three of its cycles
  // after the core leaves reset.
  function automatic bit core_reset_window(realtime t);
    foreach (reset_fall[i]) begin
      realtime hold_end = reset_out[i] > reset_fall[i] + 8.0 * clk_period_ns ? reset_out[i]
                                                                              : reset_fall[i] + 8.0 * clk_period_ns;
      if (t > reset_fall[i] + 4.0 * ACLK_PERIOD_NS && t < hold_end + 2.0 * ACLK_PERIOD_NS - 0.05) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit core_reset_overlaps(realtime first, realtime last);
    foreach (reset_fall[i]) begin
      realtime hold_end = reset_out[i] > reset_fall[i] + 8.0 * clk_period_ns ? reset_out[i]
                                                                              : reset_fall[i] + 8.0 * clk_period_ns;
      if (reset_fall[i] <= last && hold_end + 3.0 * ACLK_PERIOD_NS >= first) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void make_uncertain(bit [11:0] addr, bit [31:0] value);
    if (!uncertain.exists(addr)) uncertain[addr].push_back(model.read_now(addr));
    foreach (uncertain[addr][i]) if (uncertain[addr][i] == value) return;
    uncertain[addr].push_back(value);
  endfunction

  function automatic bit [31:0] written_value(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
    return model.control_word(model.apply_write(model.control, addr, data, strb), addr);
  endfunction

  function automatic void write_answered(axi_req r);
    r.reset_overlap = core_reset_overlaps(r.accept_time - ACLK_PERIOD_NS, r.answer_time);
    if (r.resp == OKAY && !r.reset_overlap) begin
      model.write_answered();
      uncertain.delete(r.addr);
    end else if (r.resp == OKAY || r.resp == SLVERR) begin
      if (!r.reset_overlap) fail($sformatf("write to 0x%03h answered SLVERR outside a core reset", r.addr));
      model.write_abandoned();
      if (r.resp == OKAY && model.register_index(r.addr) >= 0 && model.register_index(r.addr) < 5)
        make_uncertain(r.addr, written_value(r.addr, r.data, r.strb));
    end else begin
      fail($sformatf("write to 0x%03h answered with response %0d", r.addr, r.resp));
    end
  endfunction

  function automatic void read_answered(axi_req r);
    r.reset_overlap = core_reset_overlaps(r.accept_time - ACLK_PERIOD_NS, r.answer_time);
    if (r.resp == SLVERR) begin
      if (!r.reset_overlap) fail($sformatf("read of 0x%03h answered SLVERR outside a core reset", r.addr));
    end else if (r.resp != OKAY) begin
      fail($sformatf("read of 0x%03h answered with response %0d", r.addr, r.resp));
    end else if (r.reset_overlap) begin
      // a value from either side of the core reset is correct
    end else if (uncertain.exists(r.addr)) begin
      bit found = 1'b0;
      foreach (uncertain[r.addr][i]) if (uncertain[r.addr][i] == r.rdata) found = 1'b1;
      if (!found) fail($sformatf("register 0x%03h holds 0x%08h, which no whole write or reset gives", r.addr, r.rdata));
      model.set_register(r.addr, r.rdata);
      uncertain.delete(r.addr);
    end else if (r.expect_given) begin
      if (r.rdata != r.expect_data)
        fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", r.addr, r.rdata, r.expect_data));
    end else begin
      // Two cycles more on each side allow for the cycle in which a counter or
      // STATUS register takes an event, which the specification leaves open.
      read_check c = new;
      c.addr = r.addr;
      c.value = r.rdata;
      c.first = r.accept_cycle - 2;
      c.last = r.answer_cycle + 2;
      read_checks.push_back(c);
    end
  endfunction

  // A dropped write may have been done whole or not at all.
  function automatic void write_dropped(axi_req r);
    model.write_abandoned();
    if (r.accepted && model.register_index(r.addr) >= 0 && model.register_index(r.addr) < 5)
      make_uncertain(r.addr, written_value(r.addr, r.data, r.strb));
  endfunction

  // The write response as it stood at the last rising edge of clk bounds the
  // landing cycle of a write
  bit response_at_edge = 1'b0;

  always @(posedge clk) response_at_edge = s_axi_bvalid;

  always @(negedge clk) begin
    if (response_at_edge && write_now != null) begin
      if (write_now.accepted) model.response_seen();
    end
  end

  always @(negedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      if (write_now != null) begin
        write_now.done = 1'b1;
        write_dropped(write_now);
        write_now = null;
      end
      if (read_now != null) begin
        read_now.done = 1'b1;
        read_now = null;
      end
    end else begin
      if (write_now == null && write_queue.size() != 0) begin
        write_now = write_queue.pop_front();
        write_now.offer_time = $realtime;
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = write_now.addr;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = write_now.data;
        s_axi_wstrb = write_now.strb;
      end
      if (write_now != null) begin
        if (write_now.aw_done) s_axi_awvalid = 1'b0;
        if (write_now.w_done) s_axi_wvalid = 1'b0;
        s_axi_bready = write_now.accepted && write_now.waited >= write_now.response_delay;
      end else begin
        s_axi_bready = 1'b0;
      end
      if (read_now == null && read_queue.size() != 0) begin
        read_now = read_queue.pop_front();
        read_now.offer_time = $realtime;
        s_axi_arvalid = 1'b1;
        s_axi_araddr = read_now.addr;
      end
      if (read_now != null) begin
        if (read_now.accepted) s_axi_arvalid = 1'b0;
        s_axi_rready = read_now.accepted && read_now.waited >= read_now.response_delay;
      end else begin
        s_axi_rready = 1'b0;
      end
    end
  end

  always @(aclk_sample) begin
    bit      readies;
    bit      write_open;
    bit      read_open;
    realtime t;
    readies = s_axi_awready || s_axi_wready || s_axi_arready;
    t = $realtime;

    // responses are held until taken
    if (s_axi_aresetn && prev_bvalid && !prev_bready && (!s_axi_bvalid || s_axi_bresp != prev_bresp))
      fail("the write response changed before bready");
    if (s_axi_aresetn && prev_rvalid && !prev_rready &&
        (!s_axi_rvalid || s_axi_rresp != prev_rresp || s_axi_rdata != prev_rdata))
      fail("the read response changed before rready");

    // Nothing is accepted or answered while the AXI side is in reset, which lasts
    // through the second rising edge after s_axi_aresetn rises, except in test mode.
    if (!s_axi_aresetn || (!test_mode && axi_edges_since_release < 3)) begin
      if (readies) fail("an AXI ready output is high while the AXI side is in reset");
      if (!s_axi_aresetn && (s_axi_bvalid || s_axi_rvalid)) fail("an AXI response is valid during s_axi_aresetn");
    end
    if (s_axi_aresetn && core_reset_window(t)) begin
      if (readies)
        fail($sformatf("an AXI ready output is high while the AXI side sees the core reset (rst_n fell at %0.3f ns, core out at %0.3f ns)",
                       reset_fall[$], reset_out[$]));
      if (s_axi_bvalid && !prev_bvalid && s_axi_bresp != SLVERR) fail("a write was answered OKAY during the core reset");
      if (s_axi_rvalid && !prev_rvalid && s_axi_rresp != SLVERR) fail("a read was answered OKAY during the core reset");
    end

    // write channel
    write_open = 1'b0;
    if (write_now != null) write_open = write_now.accepted;
    if (s_axi_bvalid && s_axi_aresetn && !write_open)
      fail("a write response arrived with no write outstanding");
    if (write_now != null && s_axi_aresetn) begin
      if (s_axi_awvalid && s_axi_awready) write_now.aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) write_now.w_done = 1'b1;
      if (write_now.aw_done && write_now.w_done && !write_now.accepted) begin
        write_now.accepted = 1'b1;
        write_now.accept_cycle = model.abs_cycle;
        write_now.accept_time = t;
        model.write_started(write_now.addr, write_now.data, write_now.strb);
      end else if (s_axi_bvalid && s_axi_bready) begin
        write_now.answered = 1'b1;
        write_now.resp = s_axi_bresp;
        write_now.answer_cycle = model.abs_cycle;
        write_now.answer_time = t;
        write_answered(write_now);
        write_now.done = 1'b1;
        write_now = null;
      end else if (s_axi_bvalid) begin
        write_now.waited++;
      end
    end
    if (write_now != null) begin
      if (!write_now.accepted && t - write_now.offer_time > 400.0 * ACLK_PERIOD_NS)
        fail($sformatf("a write to 0x%03h was never accepted", write_now.addr));
      if (write_now.accepted && t - write_now.accept_time > 400.0 * ACLK_PERIOD_NS)
        fail($sformatf("a write to 0x%03h was accepted and never answered", write_now.addr));
    end

    // read channel
    read_open = 1'b0;
    if (read_now != null) read_open = read_now.accepted;
    if (s_axi_rvalid && s_axi_aresetn && !read_open)
      fail("a read response arrived with no read outstanding");
    if (read_now != null && s_axi_aresetn) begin
      if (!read_now.accepted && s_axi_arvalid && s_axi_arready) begin
        read_now.accepted = 1'b1;
        read_now.accept_cycle = model.abs_cycle;
        read_now.accept_time = t;
      end else if (read_now.accepted && s_axi_rvalid && s_axi_rready) begin
        read_now.answered = 1'b1;
        read_now.resp = s_axi_rresp;
        read_now.rdata = s_axi_rdata;
        read_now.answer_cycle = model.abs_cycle;
        read_now.answer_time = t;
        read_answered(read_now);
        read_now.done = 1'b1;
        read_now = null;
      end else if (s_axi_rvalid) begin
        read_now.waited++;
      end
    end
    if (read_now != null) begin
      if (!read_now.accepted && t - read_now.offer_time > 400.0 * ACLK_PERIOD_NS)
        fail($sformatf("a read of 0x%03h was never accepted", read_now.addr));
      if (read_now.accepted && t - read_now.accept_time > 400.0 * ACLK_PERIOD_NS)
        fail($sformatf("a read of 0x%03h was accepted and never answered", read_now.addr));
    end

    prev_bvalid = s_axi_bvalid;
    prev_bready = s_axi_bready;
    prev_bresp = s_axi_bresp;
    prev_rvalid = s_axi_rvalid;
    prev_rready = s_axi_rready;
    prev_rresp = s_axi_rresp;
    prev_rdata = s_axi_rdata;
  end

  int axi_edges_since_release = 0;

  always @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) axi_edges_since_release = 0;
    else if (axi_edges_since_release < 1000) axi_edges_since_release++;
  end

  always @(negedge s_axi_aresetn) begin
    #0.01;
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
      fail("an AXI ready or valid output did not fall at once with s_axi_aresetn");
  end

  function automatic axi_req axi_write_start(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF, int delay = 0);
    axi_req r = new;
    r.addr = addr;
    r.data = data;
    r.strb = strb;
    r.response_delay = delay;
    write_queue.push_back(r);
    return r;
  endfunction

  function automatic axi_req axi_read_start(bit [11:0] addr, int delay = 0);
    axi_req r = new;
    r.addr = addr;
    r.response_delay = delay;
    read_queue.push_back(r);
    return r;
  endfunction

  task automatic axi_wait(axi_req r);
    while (!r.done) tick();
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    axi_req r = axi_write_start(addr, data, strb);
    axi_wait(r);
    if (r.resp != OKAY) fail($sformatf("write to 0x%03h answered %0d", addr, r.resp));
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] value);
    axi_req r = axi_read_start(addr);
    axi_wait(r);
    if (r.resp != OKAY) fail($sformatf("read of 0x%03h answered %0d", addr, r.resp));
    value = r.rdata;
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] value);
    axi_req r = axi_read_start(addr);
    r.expect_given = 1'b1;
    r.expect_data = value;
    axi_wait(r);
    if (r.resp != OKAY) fail($sformatf("read of 0x%03h answered %0d", addr, r.resp));
  endtask

  // Resize settings are written just after a sample, so that the write lands well
  // before the next decision. The model reports a write that could still change one.
  task automatic config_write(bit [11:0] addr, bit [31:0] data);
    while (model.cycles_to_sample() < 58) tick();
    reg_write(addr, data);
  endtask

  task automatic read_status();
    bit [31:0] value;
    for (int q = 0; q < 4; q++) reg_read(queue_register(q, 0), value);
  endtask

  task automatic wait_period_ends(int count);
    repeat (count) begin
      while (model.cycles_to_sample() != 0) tick();
      tick();
    end
  endtask

  // Resets

  task automatic core_reset(int cycles);
    #0.1;
    rst_n = 1'b0;
    kill_waiting();
    forget_in_flight(now() + 1);
    tick(cycles);
    #0.1;
    rst_n = 1'b1;
    while (model.in_reset) tick();
  endtask

  // Both resets fall just after time zero, so that their asynchronous assertion
  // acts before the first clock edge whatever state the flops start in.
  task automatic power_on();
    #0.2;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (6) @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (3) @(negedge s_axi_aclk);
    #0.1;
    s_axi_aresetn = 1'b1;
    while (model.in_reset || !model.started) tick();
  endtask

  // Generated traffic: four ALU ops, or one op of each kind, with ready sources.
  // An ALU op that lands in queue 2 has no destination, so it never waits for
  // a multiply's booked broadcast.
  bit workload_mixed = 1'b0;
  int workload_tag = 64;

  function automatic int workload_dst();
    workload_tag = workload_tag == 127 ? 64 : workload_tag + 1;
    return workload_tag;
  endfunction

  function automatic void workload_feed();
    while (offer_queue.size() < 2) begin
      tb_op lanes [4];
      if (workload_mixed && $urandom_range(0, 2) == 0) begin
        lanes[0] = new_op(ALU, $urandom_range(0, 63), $urandom_range(0, 63), workload_dst());
        lanes[1] = new_op(MUL, $urandom_range(0, 63), $urandom_range(0, 63), workload_dst());
        lanes[2] = new_op(BRANCH, $urandom_range(0, 63), -1, -1);
        lanes[3] = new_op(ALU, $urandom_range(0, 63), -1, workload_dst());
      end else begin
        for (int l = 0; l < 3; l++) lanes[l] = new_op(ALU, $urandom_range(0, 63), $urandom_range(0, 63), workload_dst());
        lanes[3] = new_op(ALU, $urandom_range(0, 63), $urandom_range(0, 63), -1);
      end
      void'(push(lanes[0], lanes[1], lanes[2], lanes[3]));
    end
  endfunction

  // Runs

  task automatic test_workload();
    longint  first_cycle;
    longint  first_issues;
    realtime first_ns;
    int      measured = 2000;
    longint  issued;

    ctr_commit = 3'd4;
    ctr_fetch = 3'd4;
    workload_tag = 64;
    workload_mixed = 1'b1;
    workload_on = 1'b1;
    tick(100);
    first_cycle = now();
    first_issues = issues_seen;
    first_ns = $realtime;
    tick(measured);
    issued = issues_seen - first_issues;
    $display("FIGURE workload_start_ns %0.3f", first_ns);
    $display("FIGURE workload_end_ns %0.3f", $realtime);
    $display("FIGURE issues_per_thousand_cycles %0d", issued * 1000 / (now() - first_cycle));
    require(issued * 1000 / (now() - first_cycle) == 4000,
            $sformatf("%0d ops issued in %0d cycles, expected four a cycle", issued, now() - first_cycle));
    workload_on = 1'b0;
    drain();
  endtask

  task automatic poll_status(output bit at_one_bank);
    bit [31:0] value;
    at_one_bank = 1'b1;
    for (int q = 0; q < 4; q++) begin
      reg_read(queue_register(q, 0), value);
      if ($countones(value[3:0]) != 1 || value[4]) at_one_bank = 1'b0;
    end
  endtask

  task automatic test_idle();
    bit      at_one_bank;
    int      polls;
    realtime start_ns;

    // four open banks, resize on with no forced count, two samples a period
    reg_write(PERIOD, 32'd1);
    config_write(CTRL, 32'h1);

    // traffic with a commit-over-fetch ratio of exactly 192/256 holds every bank open
    ctr_commit = 3'd3;
    ctr_fetch = 3'd4;
    workload_tag = 64;
    workload_mixed = 1'b1;
    workload_on = 1'b1;
    tick(400);
    for (int q = 0; q < 4; q++) require(model.open_banks(q) == 4, $sformatf("queue %0d closed a bank under a high ratio", q));

    // with dispatch stopped and no fetch, every queue comes down to one bank
    workload_on = 1'b0;
    ctr_commit = 3'd0;
    ctr_fetch = 3'd0;
    drain();
    do begin
      poll_status(at_one_bank);
      polls++;
    end while (!at_one_bank && polls < 200);
    require(at_one_bank, "the queues did not come down to one bank");
    for (int q = 0; q < 4; q++) begin
      require(model.open_banks(q) == 1, $sformatf("queue %0d has %0d banks open", q, model.open_banks(q)));
      reg_expect(queue_register(q, 12), 32'd3);
    end

    // idle window for power: no dispatch, no register traffic
    start_ns = $realtime;
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    tick(2100);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    for (int q = 0; q < 4; q++) require(model.open_banks(q) == 1, $sformatf("queue %0d opened a bank while idle", q));
    poll_status(at_one_bank);
    require(at_one_bank, "a queue left one bank while idle");
  endtask

  task automatic test_chains();
    tb_op     a [8];
    tb_op     b [16];
    tb_op     join_op;
    tb_op     waiting;
    tb_op     young;
    tb_bundle bundle;
    longint   returned;

    // every lane reaches every queue, with both sources ready
    for (int l = 0; l < 4; l++) begin
      for (int q = 0; q < 4; q++) begin
        tb_op lanes [4];
        lanes = '{null, null, null, null};
        if (q == 1 && l == 0) continue;
        case (q)
          0: lanes[l] = new_op(ALU, 1, 2, 20 + l);
          1: begin
            lanes[l - 1] = new_op(ALU, 3, 4, -1);
            lanes[l] = new_op(ALU, 5, 6, 24 + l);
          end
          2: lanes[l] = new_op(MUL, 7, 8, 28 + l);
          default: lanes[l] = new_op(BRANCH, 9, 10, -1);
        endcase
        bundle = push(lanes[0], lanes[1], lanes[2], lanes[3]);
        drain();
        require(lanes[l].issue_port == q, $sformatf("lane %0d did not reach queue %0d", l, q));
        expect_issue(lanes[l], bundle.transfer_cycle + 5, "op with ready sources");
      end
    end

    // four multiplies, or four branches, take four cycles to steer
    for (int k = 0; k < 2; k++) begin
      for (int l = 0; l < 4; l++) a[l] = new_op(k == 0 ? MUL : BRANCH, 11 + l, 15 + l, k == 0 ? 20 + l : -1);
      bundle = push(a[0], a[1], a[2], a[3]);
      drain();
      for (int l = 0; l < 4; l++) expect_issue(a[l], bundle.transfer_cycle + 5 + l, "op steered after the lanes before it");
    end

    // one bundle, a chain through queues 0, 1, 3 and 2
    a[0] = new_op(ALU, 1, -1, 20);
    a[1] = new_op(ALU, 20, 2, 21);
    a[2] = new_op(ALU, 3, 21, 22);
    a[3] = new_op(ALU, 22, 22, 23);
    bundle = push(a[0], a[1], a[2], a[3]);
    drain();
    expect_issue(a[0], bundle.transfer_cycle + 5, "chain head");
    for (int i = 1; i < 4; i++) expect_gap(a[i - 1], a[i], 1, "chain across queues");
    require(a[0].issue_port == 0 && a[1].issue_port == 1 && a[2].issue_port == 3 && a[3].issue_port == 2,
            "a bundle of four ALU ops was not steered to queues 0, 1, 3 and 2");

    // one op a bundle: each op is steered in the grant cycle of its producer
    for (int i = 0; i < 8; i++) begin
      a[i] = new_op(ALU, i == 0 ? 4 : 30 + i - 1, -1, 30 + i);
      void'(push(a[i]));
    end
    drain();
    for (int i = 1; i < 8; i++) expect_gap(a[i - 1], a[i], 1, "chain inside queue 0");

    // two ops a bundle, each depending on the one before
    for (int i = 0; i < 16; i++) b[i] = new_op(ALU, i == 0 ? 5 : 40 + i - 1, 6, 40 + i);
    for (int i = 0; i < 16; i += 2) void'(push(b[i], b[i + 1]));
    drain();
    for (int i = 1; i < 16; i++) expect_gap(b[i - 1], b[i], 1, "chain over bundles");

    // two chains that join
    a[0] = new_op(ALU, 7, -1, 60);
    a[1] = new_op(ALU, 60, -1, 61);
    a[2] = new_op(ALU, 61, -1, 62);
    a[3] = new_op(ALU, 8, -1, 63);
    join_op = new_op(ALU, 62, 63, 64);
    void'(push(a[0], a[3]));
    void'(push(a[1]));
    void'(push(a[2]));
    void'(push(join_op));
    drain();
    expect_gap(a[2], join_op, 1, "join of two chains");

    // a younger ready op leaves before an older one that waits
    tag_ready[75] = 1'b0;
    waiting = new_op(ALU, 75, -1, 65);
    young = new_op(ALU, 9, -1, -1);
    void'(push(waiting));
    bundle = push(young);
    settle();
    tick(4);
    load_return(0, 75);
    drain();
    expect_issue(young, bundle.transfer_cycle + 5, "younger ready op");
    require(young.issue_cycle < waiting.issue_cycle, "a younger ready op waited for an older op");

    // a branch that writes a register, and its consumers
    a[0] = new_op(BRANCH, 10, -1, 70);
    a[1] = new_op(ALU, 70, -1, 71);
    a[2] = new_op(BRANCH, 71, 70, -1);
    void'(push(a[0], a[1], a[2]));
    drain();
    require(a[0].issue_port == 3 && a[2].issue_port == 3, "branches did not leave on port 3");
    expect_gap(a[0], a[1], 1, "branch to ALU");
    expect_gap(a[1], a[2], 1, "ALU to branch");

    // two consumers of one producer in one queue, woken together, leave by age
    tag_ready[76] = 1'b0;
    a[0] = new_op(ALU, 76, -1, 72);
    a[1] = new_op(ALU, 72, -1, 73);
    a[2] = new_op(ALU, 72, 72, 74);
    void'(push(a[0]));
    void'(push(a[1]));
    void'(push(a[2]));
    settle();
    returned = now();
    load_return(1, 76);
    drain();
    expect_issue(a[0], returned + 5, "producer");
    expect_gap(a[0], a[1], 1, "first consumer");
    expect_gap(a[1], a[2], 1, "second consumer");
  endtask

  task automatic test_multiply();
    tb_op     m [12];
    tb_op     x [3];
    tb_op     alu;
    tb_op     consumer;
    tb_bundle bundle;
    longint   returned;
    longint   start;

    // a multiply wakes its consumer three cycles after its grant
    m[0] = new_op(MUL, 1, 2, 50);
    consumer = new_op(ALU, 50, -1, 51);
    void'(push(m[0]));
    void'(push(consumer));
    drain();
    require(m[0].issue_port == 2, "a multiply did not leave on port 2");
    expect_gap(m[0], consumer, 3, "multiply to consumer");

    // ready multiplies around an older ALU op with a destination
    tag_ready[52] = 1'b0;
    m[0] = new_op(MUL, 52, -1, 53);
    m[1] = new_op(MUL, 52, -1, 54);
    for (int i = 0; i < 3; i++) x[i] = new_op(ALU, 52, -1, -1);
    alu = new_op(ALU, 52, -1, 55);
    void'(push(m[0]));
    void'(push(m[1]));
    void'(push(x[0], x[1], x[2], alu));
    for (int i = 2; i < 10; i++) begin
      m[i] = new_op(MUL, 52, 3, 56 + i);
      void'(push(m[i]));
    end
    settle();
    returned = now();
    load_return(0, 52);
    drain();
    require(alu.issue_port == 2, "the fourth ALU op of a bundle did not go to queue 2");
    expect_issue(m[0], returned + 5, "first multiply");
    expect_issue(m[1], returned + 6, "second multiply");
    expect_issue(alu, returned + 9, "ALU op behind two booked cycles");
    for (int i = 2; i < 10; i++) expect_issue(m[i], returned + 8 + i, "younger multiply");

    // an ALU op without a destination is granted in a booked cycle
    tag_ready[80] = 1'b0;
    m[0] = new_op(MUL, 80, -1, 81);
    m[1] = new_op(MUL, 80, -1, 82);
    for (int i = 0; i < 3; i++) x[i] = new_op(ALU, 80, -1, -1);
    alu = new_op(ALU, 80, -1, -1);
    m[2] = new_op(MUL, 80, -1, 83);
    void'(push(m[0]));
    void'(push(m[1]));
    void'(push(x[0], x[1], x[2], alu));
    void'(push(m[2]));
    settle();
    returned = now();
    load_return(1, 80);
    drain();
    expect_issue(alu, returned + 7, "ALU op without a destination in a booked cycle");
    expect_gap(alu, m[2], 1, "multiply after it");

    // a stream of ready multiplies, one a cycle, with a ready ALU op among them
    for (int i = 0; i < 12; i++) begin
      m[i] = new_op(MUL, 4, 5, 90 + i);
      if (i == 6) begin
        for (int k = 0; k < 3; k++) x[k] = new_op(ALU, 6, -1, -1);
        alu = new_op(ALU, 6, 7, 89);
        bundle = push(x[0], x[1], x[2], alu);
      end
      void'(push(m[i]));
    end
    drain();
    expect_issue(alu, bundle.transfer_cycle + 7, "ALU op in a stream of multiplies");
    for (int i = 6; i < 12; i++)
      require(m[i].issue_cycle > alu.issue_cycle, "a younger multiply passed an older ready ALU op");
    for (int i = 1; i < 6; i++) expect_gap(m[i - 1], m[i], 1, "multiply stream");

    // dependent multiplies
    m[0] = new_op(MUL, 8, -1, 110);
    m[1] = new_op(MUL, 110, 9, 111);
    m[2] = new_op(MUL, 111, 110, 112);
    consumer = new_op(BRANCH, 112, -1, -1);
    void'(push(m[0], m[1], m[2], consumer));
    drain();
    expect_gap(m[0], m[1], 3, "multiply chain");
    expect_gap(m[1], m[2], 3, "multiply chain");
    expect_gap(m[2], consumer, 3, "multiply to branch");

    // a multiply without a destination broadcasts nothing and books nothing
    start = now() + 2;
    m[0] = new_op(MUL, 10, -1, -1);
    for (int i = 0; i < 3; i++) x[i] = new_op(ALU, 11, -1, -1);
    alu = new_op(ALU, 12, -1, 113);
    void'(push(m[0], null, null, null, start));
    void'(push(x[0], x[1], x[2], alu, start + 2));
    drain();
    expect_gap(m[0], alu, 2, "ALU op two cycles after a multiply without a destination");

    // the reserved kind is an ALU op, also on ports 2 and 3
    m[0] = new_op(RESERVED, 13, -1, 114);
    m[1] = new_op(RESERVED, 114, -1, 115);
    m[2] = new_op(RESERVED, 115, -1, 116);
    m[3] = new_op(RESERVED, 116, -1, 117);
    void'(push(m[0], m[1], m[2], m[3]));
    drain();
    require(m[2].issue_port == 3 && m[3].issue_port == 2, "reserved ops were not steered as ALU ops");
    for (int i = 1; i < 4; i++) expect_gap(m[i - 1], m[i], 1, "reserved kind chain");
  endtask

  task automatic test_loads();
    bit [7:0] patterns [3] = '{8'h55, 8'h33, 8'h0F};
    int       gate = 94;
    tb_op     lanes [4];
    tb_op     held [4][$];
    tb_op     waiting [4];
    tb_op     late [4];
    tb_op     both;
    tb_op     same;
    tb_op     producer;
    tb_op     consumer;
    longint   returned;
    longint   offered;

    // consumers waiting in every queue
    tag_ready[80] = 1'b0;
    for (int i = 0; i < 4; i++) waiting[i] = new_op(ALU, 80, i, 20 + i);
    void'(push(waiting[0], waiting[1], waiting[2], waiting[3]));
    settle();
    returned = now();
    load_return(0, 80);

    // Consumers are offered one, two, three and six cycles after the return. The one
    // offered in L+2 relies on the block, since the report only arrives in L+2.
    for (int i = 0; i < 4; i++) late[i] = new_op(ALU, 80, -1, -1);
    void'(push(late[0], null, null, null, returned + 1));
    void'(push(late[1], null, null, null, returned + 2));
    void'(push(late[2], null, null, null, returned + 3));
    void'(push(late[3], null, null, null, returned + 6));
    drain();
    for (int i = 0; i < 4; i++) expect_issue(waiting[i], returned + 5, "consumer waiting for a load");
    expect_issue(late[0], returned + 6, "consumer offered in the broadcast cycle");
    expect_issue(late[1], returned + 7, "consumer offered in the cycle of the report");
    expect_issue(late[2], returned + 8, "consumer with rename's ready bit");
    expect_issue(late[3], returned + 11, "consumer offered later");

    // the same on load bus 1, with the load's tag on source 1
    tag_ready[79] = 1'b0;
    for (int i = 0; i < 3; i++) late[i] = new_op(BRANCH, 1, 79, -1);
    void'(push(late[0], null, null, null, now() + 2));
    returned = now() + 1;
    void'(push(late[1], null, null, null, returned + 1));
    void'(push(late[2], null, null, null, returned + 2));
    tick();
    load_return(1, 79);
    drain();
    for (int i = 0; i < 3; i++) expect_issue(late[i], returned + 6 + i, "source 1 of a load consumer");

    // both load returns in one cycle, with different tags and with one tag
    tag_ready[81] = 1'b0;
    tag_ready[82] = 1'b0;
    both = new_op(BRANCH, 81, 82, -1);
    void'(push(both));
    settle();
    returned = now();
    load_return(0, 81);
    load_return(1, 82);
    drain();
    expect_issue(both, returned + 5, "consumer of two loads");
    tag_ready[83] = 1'b0;
    same = new_op(MUL, 83, 83, 84);
    void'(push(same));
    settle();
    returned = now();
    load_return(0, 83);
    load_return(1, 83);
    drain();
    expect_issue(same, returned + 5, "consumer of one tag on both load buses");

    // a load return and an issue broadcast of one tag in one cycle
    offered = now() + 2;
    producer = new_op(ALU, 1, -1, 85);
    consumer = new_op(ALU, 85, -1, -1);
    void'(push(producer, null, null, null, offered));
    void'(push(consumer));
    tick_until(offered + 1);
    load_return(1, 85);
    drain();
    expect_issue(producer, offered + 5, "producer");
    expect_gap(producer, consumer, 1, "load and issue broadcast of one tag");

    // loads returned in consecutive cycles to one consumer, and a load nobody waits for
    tag_ready[86] = 1'b0;
    tag_ready[87] = 1'b0;
    consumer = new_op(ALU, 86, 87, 88);
    void'(push(consumer));
    settle();
    returned = now();
    load_return(1, 86);
    load_return(0, 90);
    tick();
    load_return(0, 87);
    drain();
    expect_issue(consumer, returned + 6, "consumer of loads in two cycles");

    // Every entry of every queue waits for two loads. In each bank the ops in some
    // slots leave once the bank is full and younger ops refill them, so slot order
    // is not age order. Over six passes every bank sees each bit of the slot index
    // chosen in both polarities, so every pair of slots is seen in both age orders.
    // The passes return the two loads in alternating order.
    for (int pass = 0; pass < 6; pass++) begin
      tag_ready[gate] = 1'b0;
      tag_ready[gate + 1] = 1'b0;
      for (int l = 0; l < 4; l++) held[l].delete();
      for (int round = 0; round < 4; round++) begin
        tag_ready[gate + 2] = 1'b0;
        for (int k = 0; k < 8; k++) begin
          for (int l = 0; l < 4; l++) begin
            bit leaves = patterns[(pass / 2 + round + l) % 3][k] ^ pass[0];
            if (leaves) begin
              lanes[l] = new_op(ALU, gate + 2, 2, -1);
            end else begin
              lanes[l] = new_op(ALU, gate, gate + 1, 96 + held[l].size());
              held[l].push_back(lanes[l]);
            end
          end
          void'(push(lanes[0], lanes[1], lanes[2], lanes[3]));
        end
        settle();
        load_return(0, gate + 2);
        tick(10);
        for (int k = 0; k < 4; k++) begin
          for (int l = 0; l < 4; l++) begin
            lanes[l] = new_op(ALU, gate, gate + 1, 96 + held[l].size());
            held[l].push_back(lanes[l]);
          end
          void'(push(lanes[0], lanes[1], lanes[2], lanes[3]));
        end
        settle();
      end
      for (int q = 0; q < 4; q++) require(model.occupancy(q) == 32, $sformatf("queue %0d is not full", q));
      load_return(0, pass[0] ? gate + 1 : gate);
      tick(6);
      returned = now();
      load_return(1, pass[0] ? gate : gate + 1);
      drain();
      for (int l = 0; l < 4; l++)
        for (int i = 0; i < 32; i++) expect_issue(held[l][i], returned + 5 + i, "op of a full queue, by age");
    end
  endtask

  task automatic test_inflight();
    tb_op     fill [32];
    tb_op     head;
    tb_op     in_buffer [2];
    tb_op     held [3];
    tb_op     chain [3];
    tb_op     producers [4];
    tb_op     consumers [4];
    tb_bundle held_bundle;
    longint   returned;
    longint   placed;
    int       gate = 100;

    // queue 2 full of multiplies that wait for a load, and a multiply blocked at the head
    tag_ready[gate] = 1'b0;
    for (int i = 0; i < 32; i++) begin
      fill[i] = new_op(MUL, gate, -1, -1);
      void'(push(fill[i]));
    end
    head = new_op(MUL, gate, -1, -1);
    void'(push(head));
    for (int t = 101; t <= 106; t++) tag_ready[t] = 1'b0;
    in_buffer[0] = new_op(ALU, 101, -1, -1);
    in_buffer[1] = new_op(ALU, 102, 1, -1);
    void'(push(in_buffer[0], in_buffer[1]));
    held[0] = new_op(ALU, 103, 104, -1);
    held[1] = new_op(ALU, 105, -1, -1);
    held[2] = new_op(BRANCH, 106, -1, -1);
    held_bundle = push(held[0], held[1], held[2]);
    while (!(offering && offer_queue[0] == held_bundle && !disp_ready)) tick();
    require(model.buffer.size() == 2, "the dispatch buffer is not full");

    // rename sets a ready bit of the held bundle once its tag is reported
    tick(3);
    load_return(0, 106);
    tick(20);
    require(disp_src0_ready[2] == 1'b1, "rename did not update the ready bit of a held bundle");

    // The gate load frees the oldest bank of queue 2 eight grants later, so the head
    // is placed in cycle L+11, the buffered bundle is steered in L+12 and the held
    // bundle is offered in L+12 and steered in L+13.
    returned = now();
    load_return(0, gate);
    placed = returned + 11;
    tick_until(placed - 6);
    load_return(1, 102);
    tick_until(placed - 1);
    load_return(1, 104);
    tick_until(placed);
    load_return(0, 101);
    load_return(1, 103);
    tick_until(placed + 1);
    load_return(0, 105);
    drain();
    require(held[0].transfer_cycle == placed + 1, $sformatf("the held bundle transferred in cycle %0d, expected %0d",
                                                           held[0].transfer_cycle, placed + 1));
    expect_issue(in_buffer[0], placed + 5, "op woken in its steer cycle");
    expect_issue(in_buffer[1], placed + 5, "op woken while in the buffer");
    expect_issue(held[0], placed + 6, "op woken in its offer cycle and the cycle before");
    expect_issue(held[1], placed + 6, "op woken in its steer cycle");
    expect_issue(held[2], placed + 6, "op whose ready bit rename set while it waited");
    for (int i = 1; i < 32; i++) expect_gap(fill[i - 1], fill[i], 1, "multiplies that filled queue 2");
    expect_gap(fill[31], head, 1, "multiply that waited at the head");

    // producers on every issue port broadcast in the offer cycle of their consumers,
    // or in the cycle before it, which rename has not seen yet
    for (int gap = 4; gap <= 7; gap++) begin
      longint start = now() + 2;
      for (int l = 0; l < 4; l++) begin
        producers[l] = new_op(ALU, 1, -1, 110 + l);
        consumers[l] = gap < 6 ? new_op(ALU, 110 + l, 2, -1) : new_op(ALU, 2, 110 + l, -1);
      end
      void'(push(producers[0], producers[1], producers[2], producers[3], start));
      void'(push(consumers[0], consumers[1], consumers[2], consumers[3], start + 2 + gap % 2));
      drain();
      for (int l = 0; l < 4; l++) expect_gap(producers[l], consumers[l], 2 + gap % 2, "consumer offered near its broadcast");
    end
    for (int gap = 4; gap <= 7; gap++) begin
      longint start = now() + 2;
      producers[0] = new_op(MUL, 1, -1, 114);
      consumers[0] = gap < 6 ? new_op(ALU, 114, -1, -1) : new_op(ALU, 3, 114, -1);
      void'(push(producers[0], null, null, null, start));
      void'(push(consumers[0], null, null, null, start + 4 + gap % 2));
      drain();
      expect_gap(producers[0], consumers[0], 4 + gap % 2, "consumer offered near a multiply's broadcast");
    end

    // an ALU producer with its consumer in the same bundle, and one in the next bundle
    chain[0] = new_op(ALU, 1, -1, 107);
    chain[1] = new_op(ALU, 107, -1, 108);
    chain[2] = new_op(ALU, 108, -1, -1);
    void'(push(chain[0], chain[1]));
    void'(push(chain[2]));
    drain();
    expect_gap(chain[0], chain[1], 1, "consumer in the same bundle");
    expect_gap(chain[1], chain[2], 1, "consumer in the next bundle");

    // Every bus broadcasts in one cycle B, and four consumers are offered from B+1
    // back to the cycle after their steer. Over the rotations each source of each
    // lane waits for each bus. Each case runs twice, three bundles apart, so that
    // both entries of the dispatch buffer hold the consumers.
    for (int rotation = 0; rotation < 6; rotation++)
      for (int behind = 0; behind < 2; behind++)
        for (int offset = -1; offset <= (behind ? 5 : 2); offset++)
          repeat (2) broadcast_case(rotation, offset, behind);
  endtask

  // One case: producers in queues 0 to 3 wait for a gate load and are granted in
  // cycle B, and loads return on both ports for B. The consumers are offered in cycle
  // B - offset, alone or behind four branches that hold the head of the buffer for
  // four cycles, and no tag they wait for is broadcast again.
  task automatic broadcast_case(int rotation, int offset, bit behind);
    int       gate = 122;
    int       tags [6];
    int       bus_of_lane [4] = '{0, 1, 3, 2};
    tb_op     producers [4];
    tb_op     consumers [4];
    tb_bundle bundle;
    longint   start = now() + 2;
    longint   broadcast = start + 12;
    longint   offered = broadcast - offset;
    longint   steered = offered + (behind ? 4 : 1);

    for (int k = 0; k < 6; k++) tags[k] = 116 + k;
    tag_ready[gate] = 1'b0;
    tag_ready[tags[4]] = 1'b0;
    tag_ready[tags[5]] = 1'b0;
    for (int l = 0; l < 4; l++) producers[l] = new_op(ALU, gate, -1, tags[bus_of_lane[l]]);
    void'(push(producers[0], producers[1], producers[2], producers[3], start));
    for (int l = 0; l < 4; l++) consumers[l] = new_op(ALU, tags[(l + rotation) % 6], tags[(l + rotation + 3) % 6], -1);
    if (behind)
      void'(push(new_op(BRANCH, 1, -1, -1), new_op(BRANCH, 2, -1, -1), new_op(BRANCH, 3, 4, -1),
                 new_op(BRANCH, -1, 5, -1), offered - 1));
    else
      void'(push(new_op(ALU, 1, 2, -1), null, null, null, start + 1));
    bundle = push(consumers[0], consumers[1], consumers[2], consumers[3], offered);

    // gate load in B-2, the two loads in B-1
    tick_until(broadcast - 2);
    load_return(0, gate);
    tick();
    load_return(0, tags[4]);
    load_return(1, tags[5]);
    drain();

    require(bundle.transfer_cycle == offered,
            $sformatf("consumers offered in cycle %0d transferred in cycle %0d", offered, bundle.transfer_cycle));
    for (int l = 0; l < 4; l++) begin
      require(producers[l].issue_port == bus_of_lane[l], $sformatf("producer of lane %0d left on port %0d", l,
                                                                   producers[l].issue_port));
      expect_issue(producers[l], broadcast + 3, "producer granted in the broadcast cycle");
    end

    // The branches share queue 3 with lane 2, so that lane is left to the model there.
    for (int l = 0; l < 4; l++) begin
      longint earliest = steered + 4 > broadcast + 4 ? steered + 4 : broadcast + 4;
      if (!(behind && l == 2)) expect_issue(consumers[l], earliest, "consumer of a broadcast near its dispatch");
    end
  endtask

  task automatic test_resize();
    tb_op      ops [40];
    tb_op      extra [12];
    bit [31:0] value;
    int        gate;
    int        closing;
    int        waited;
    longint    close_cycle;
    bit [31:0] upsizes [4];

    reg_write(PERIOD, 32'd0);
    reg_write(UP, 32'd1000);
    reg_write(DOWN, 32'd8);

    // Branches move the allocation bank of queue 3 from bank 0 through 1 and 2 and
    // back to 0, which leaves the age order 3, 1, 2, 0.
    tag_ready[80] = 1'b0;
    tag_ready[81] = 1'b0;
    for (int i = 0; i < 24; i++) void'(push(new_op(BRANCH, i < 8 ? 80 : 81, -1, -1)));
    settle();
    load_return(0, 80);
    tick(16);
    void'(push(new_op(BRANCH, 81, -1, -1)));
    settle();
    load_return(0, 81);
    drain();
    require(model.age_order[3][0] == 3 && model.alloc_bank[3] == 0, "queue 3 does not have the age order 3, 1, 2, 0");
    config_write(CTRL, 32'h1);

    // light traffic and a low ratio take every queue down to one bank
    ctr_commit = 3'd1;
    ctr_fetch = 3'd4;
    for (int i = 0; i < 40; i++) begin
      ops[i] = new_op(i % 3 == 0 ? MUL : ALU, i == 0 ? 1 : 20 + i - 1, -1, 20 + i);
      void'(push(ops[i], null, null, null, now() + 6 * i));
    end
    drain(4000);
    wait_period_ends(4);
    for (int q = 0; q < 4; q++) begin
      require(model.open_banks(q) == 1, $sformatf("queue %0d did not come down to one bank", q));
      reg_expect(queue_register(q, 12), 32'd3);
    end

    // Queue 3 closed banks 3, 1 and 2 in age order. A forced count reopens them in
    // the order 1, 2, 3, each as the youngest, so the next close takes bank 1.
    config_write(CTRL, 32'h9);
    wait_period_ends(3);
    read_status();
    config_write(CTRL, 32'h7);
    wait_period_ends(1);
    require(model.bank_state[3][1] != BANK_OPEN, "queue 3 did not close the oldest of its reopened banks");
    read_status();
    config_write(CTRL, 32'h1);
    wait_period_ends(3);
    for (int q = 0; q < 4; q++) require(model.open_banks(q) == 1, $sformatf("queue %0d did not come down to one bank", q));
    read_status();

    // stalls on queue 2 open dark banks as the youngest, and age order holds
    config_write(DOWN, 32'd1);
    config_write(UP, 32'd3);
    upsizes[2] = model.counter[2][UPSIZES];
    gate = 90;
    tag_ready[gate] = 1'b0;
    for (int i = 0; i < 20; i++) begin
      ops[i] = new_op(MUL, gate, -1, -1);
      void'(push(ops[i]));
    end
    settle();
    require(model.open_banks(2) == 3, $sformatf("queue 2 has %0d banks open after two upsizes", model.open_banks(2)));
    reg_expect(queue_register(2, 16), upsizes[2] + 2);
    load_return(0, gate);
    drain();
    for (int i = 1; i < 20; i++) expect_gap(ops[i - 1], ops[i], 1, "multiplies across reopened banks");
    read_status();

    // an ALU op that finds no queue with room is a stall of every queue, and each opens a bank
    gate = 93;
    tag_ready[gate] = 1'b0;
    for (int q = 0; q < 4; q++) upsizes[q] = model.counter[q][UPSIZES];
    for (int i = 0; i < 13; i++)
      void'(push(new_op(ALU, gate, -1, -1), new_op(ALU, 1, gate, -1), new_op(ALU, gate, -1, -1), new_op(ALU, gate, 2, -1)));
    settle();
    for (int q = 0; q < 4; q++)
      if (q != 2) require(model.counter[q][UPSIZES] == upsizes[q] + 1, $sformatf("queue %0d did not open a bank on its stalls", q));
    read_status();
    load_return(1, gate);
    drain();

    // a forced count of 6, which acts as 4, opens every bank, then queue 0 fills so
    // that its oldest bank holds ops
    config_write(DOWN, 32'd16);
    config_write(CTRL, 32'hD);
    wait_period_ends(4);
    for (int q = 0; q < 4; q++) require(model.open_banks(q) == 4, $sformatf("queue %0d did not open to four banks", q));
    read_status();
    gate = 91;
    tag_ready[gate] = 1'b0;
    for (int i = 0; i < 9; i++) begin
      ops[i] = new_op(ALU, gate, -1, -1);
      void'(push(ops[i]));
    end
    settle();
    config_write(CTRL, 32'h1);
    wait_period_ends(1);
    closing = model.closing_bank[0];
    close_cycle = now() - 1;
    require(closing >= 0 && model.occupancy(0) == 9, "queue 0 did not start to close a bank that holds ops");

    // the closing bank still holds its ops 4,096 cycles later, so the close is abandoned
    for (int i = 9; i < 20; i++) begin
      ops[i] = new_op(ALU, gate, -1, -1);
      void'(push(ops[i]));
    end
    settle();
    require(model.closing_bank[0] == closing, "the close of queue 0 ended early");
    tick_until(close_cycle + 4090);
    reg_read(queue_register(0, 0), value);
    tick_until(close_cycle + 4100);
    require(model.closing_bank[0] < 0 && model.bank_state[0][closing] == BANK_OPEN, "the close was not abandoned");
    reg_expect(queue_register(0, 20), 32'd1);
    read_status();
    load_return(1, gate);
    drain();
    for (int i = 1; i < 20; i++) expect_gap(ops[i - 1], ops[i], 1, "order through an abandoned close");

    // an upsize during a close abandons it and opens nothing
    wait_period_ends(4);
    config_write(DOWN, 32'd9);
    gate = 92;
    tag_ready[gate] = 1'b0;
    for (int i = 0; i < 9; i++) begin
      ops[i] = new_op(MUL, gate, -1, -1);
      void'(push(ops[i]));
    end
    settle();
    wait_period_ends(1);
    require(model.closing_bank[2] < 0, "queue 2 closed a bank with its average equal to the threshold");
    config_write(DOWN, 32'd10);
    wait_period_ends(1);
    closing = model.closing_bank[2];
    require(closing >= 0 && model.occupancy(2) == 9, "queue 2 did not start to close a bank that holds ops");
    value = model.counter[2][UPSIZES];
    for (int i = 0; i < 12; i++) begin
      extra[i] = new_op(MUL, gate, -1, -1);
      void'(push(extra[i]));
    end
    waited = 0;
    while (model.counter[2][ABANDONS] == 0 && waited < 100) begin
      tick();
      waited++;
    end
    require(model.closing_bank[2] < 0 && model.bank_state[2][closing] == BANK_OPEN,
            "an upsize did not abandon the close of queue 2");
    require(model.counter[2][UPSIZES] == value, "an upsize during a close opened a bank");
    settle();
    load_return(0, gate);
    drain();
    for (int i = 1; i < 9; i++) expect_gap(ops[i - 1], ops[i], 1, "order after an upsize abandon");
    expect_gap(ops[8], extra[0], 1, "multiplies placed after the abandon");
    for (int i = 1; i < 12; i++) expect_gap(extra[i - 1], extra[i], 1, "multiplies in reopened banks");

    // forced close to one bank, then resize off
    read_status();
    config_write(CTRL, 32'h3);
    wait_period_ends(5);
    for (int q = 0; q < 4; q++) require(model.open_banks(q) == 1, $sformatf("queue %0d did not close to one bank", q));
    config_write(CTRL, 32'h0);
    read_status();

    // counter_clear, once every kind of counter has moved
    for (int q = 0; q < 4; q++)
      for (int c = ISSUED; c <= UPSIZES; c++)
        require(model.counter[q][c] != 0, $sformatf("counter %0d of queue %0d never moved", c, q));
    require(model.counter[0][ABANDONS] != 0 && model.counter[2][ABANDONS] != 0, "no close was abandoned");
    for (int q = 0; q < 4; q++)
      for (int c = 1; c <= 5; c++) reg_read(queue_register(q, 4 * c), value);
    reg_write(CTRL, 32'h100);
    reg_expect(CTRL, 32'h0);
    for (int q = 0; q < 4; q++)
      for (int c = 1; c <= 5; c++) reg_expect(queue_register(q, 4 * c), 32'd0);
  endtask

  task automatic test_flush();
    tb_op   stream [6];
    tb_op   branch_pair [2];
    tb_op   buffered;
    tb_op   offered;
    tb_op   mul_early;
    tb_op   mul_late;
    tb_op   history_consumer;
    tb_op   producer;
    tb_op   consumer;
    tb_op   mul_producer;
    tb_op   mul_consumer;
    tb_op   alu_producer;
    tb_op   alu_consumer;
    tb_op   fill [10];
    longint returned;
    longint flushed;
    int     closing;

    // the period is shortened before its first sample, for the closing bank at the end
    reg_write(PERIOD, 32'd0);

    // ops in every stage, with queue 0 granting one a cycle from L+2 and the flush in L+5
    for (int t = 10; t <= 13; t++) tag_ready[t] = 1'b0;
    for (int i = 0; i < 6; i++) begin
      stream[i] = new_op(ALU, 10, -1, 40 + i);
      void'(push(stream[i]));
    end
    mul_early = new_op(MUL, 11, -1, 16);
    mul_late = new_op(MUL, 12, -1, 17);
    void'(push(mul_early));
    void'(push(mul_late));
    settle();
    returned = now();
    flushed = returned + 5;
    load_return(0, 10);
    branch_pair[0] = new_op(BRANCH, 13, -1, -1);
    branch_pair[1] = new_op(BRANCH, 13, -1, -1);
    buffered = new_op(ALU, 13, -1, -1);
    offered = new_op(ALU, 1, -1, -1);
    void'(push(branch_pair[0], branch_pair[1], null, null, flushed - 2));
    void'(push(buffered, null, null, null, flushed - 1));
    void'(push(offered, null, null, null, flushed));
    tick();
    load_return(0, 11);
    tick();
    load_return(1, 12);
    tick_until(flushed - 1);
    load_return(1, 18);
    tick();
    require(model.buffer.size() == 2, "the dispatch buffer is not full at the flush");
    load_return(0, 19);
    do_flush();

    // Rename now gives tag 17 (whose multiply was granted in F-1) and tag 19 (whose
    // load came back in F) to new producers, and offers a consumer of the load that
    // came back in F-1 before it has seen that load on wake_.
    tag_ready[20] = 1'b0;
    tag_ready[18] = 1'b0;
    history_consumer = new_op(ALU, 18, -1, -1);
    producer = new_op(ALU, 20, -1, 17);
    mul_producer = new_op(MUL, 20, -1, 19);
    consumer = new_op(BRANCH, 17, -1, -1);
    mul_consumer = new_op(ALU, 19, -1, -1);
    void'(push(history_consumer, producer, mul_producer, consumer));
    void'(push(mul_consumer));
    tick();
    for (int k = 0; k < 4; k++) require(!model.exp_wake_valid[k], "a broadcast of a killed op reached wake_");
    for (int q = 0; q < 4; q++) require(!model.exp_iss_valid[q], "an op left in the cycle after the flush");
    tick_until(flushed + 5);
    load_return(0, 20);
    drain();
    expect_issue(stream[0], flushed, "op that leaves in the flush cycle");
    for (int i = 1; i < 6; i++) expect_killed(stream[i], "op in the pipeline");
    expect_killed(mul_early, "multiply granted in F-2");
    expect_killed(mul_late, "multiply granted in F-1");
    expect_killed(branch_pair[1], "op in the steer stage");
    expect_killed(buffered, "op in the buffer");
    expect_killed(offered, "op offered with flush");
    expect_issue(history_consumer, flushed + 6, "consumer of a load broadcast in the flush cycle");
    expect_gap(producer, consumer, 1, "consumer of a tag whose multiply was killed");
    expect_gap(mul_producer, mul_consumer, 3, "consumer of a tag whose load was dropped");

    // broadcasts of killed ops in the flush cycle, by an ALU op on bus 0 and a multiply on bus 2
    tag_ready[10] = 1'b0;
    tag_ready[11] = 1'b0;
    for (int i = 0; i < 4; i++) begin
      stream[i] = new_op(ALU, 10, -1, 40 + i);
      void'(push(stream[i]));
    end
    mul_early = new_op(MUL, 11, -1, 16);
    void'(push(mul_early));
    settle();
    returned = now();
    flushed = returned + 5;
    load_return(0, 10);
    tick();
    load_return(0, 11);
    tick_until(flushed);
    do_flush();
    tag_ready[20] = 1'b0;
    alu_producer = new_op(ALU, 20, -1, 43);
    alu_consumer = new_op(ALU, 43, -1, -1);
    mul_producer = new_op(MUL, 20, -1, 16);
    consumer = new_op(BRANCH, 16, -1, -1);
    void'(push(alu_producer, alu_consumer, mul_producer, consumer));
    tick_until(flushed + 5);
    load_return(1, 20);
    drain();
    expect_killed(stream[3], "ALU op granted in the flush cycle");
    expect_gap(alu_producer, alu_consumer, 1, "consumer of a tag broadcast by a killed ALU op");
    expect_gap(mul_producer, consumer, 3, "consumer of a tag broadcast by a killed multiply");

    // a bundle offered with flush while disp_ready is high is not taken, and the next one is
    offered = new_op(ALU, 1, -1, -1);
    void'(push(offered));
    tick();
    require(offering && disp_ready, "no bundle is offered with disp_ready high");
    do_flush();
    producer = new_op(ALU, 2, -1, -1);
    void'(push(producer));
    drain();
    expect_killed(offered, "bundle offered with flush");
    require(producer.issue_cycle > 0, "the bundle after the flush was lost");

    // back-to-back flushes, and a flush while idle
    do_flush();
    tick();
    do_flush();
    tick(3);
    do_flush();
    tick(3);

    // a closing bank goes dark in the cycle after a flush
    reg_write(DOWN, 32'd63);
    tag_ready[21] = 1'b0;
    for (int i = 0; i < 10; i++) begin
      fill[i] = new_op(ALU, 21, -1, -1);
      void'(push(fill[i]));
    end
    settle();
    config_write(CTRL, 32'h1);
    wait_period_ends(1);
    closing = model.closing_bank[0];
    require(closing >= 0 && model.occupancy(0) == 10, "queue 0 did not start to close a bank that holds ops");
    tick(5);
    do_flush();
    tick();
    require(model.bank_state[0][closing] == BANK_DARK, "the closing bank did not go dark after the flush");
    for (int i = 0; i < 10; i++) expect_killed(fill[i], "op in a closing bank");
    config_write(CTRL, 32'h0);
    for (int q = 0; q < 4; q++) begin
      bit [31:0] value;
      reg_read(queue_register(q, 0), value);
      reg_read(queue_register(q, 4), value);
    end
  endtask

  task automatic test_core_reset();
    tb_op      first;
    tb_bundle  first_bundle;
    axi_req    write_in_flight;
    axi_req    read_in_flight;
    axi_req    write_after;
    axi_req    read_after;
    bit        moved [5];
    bit [31:0] value;
    longint    out_of_reset;

    // forced counts take every queue down to one bank and then up to two
    reg_write(PERIOD, 32'd0);
    reg_write(UP, 32'd0);
    reg_write(DOWN, 32'd63);
    config_write(CTRL, 32'h3);
    wait_period_ends(4);
    config_write(CTRL, 32'h5);
    wait_period_ends(2);

    // queue 2 fills both banks, the older one starts to close, and stalls abandon the close
    tag_ready[30] = 1'b0;
    for (int i = 0; i < 9; i++) void'(push(new_op(MUL, 30, -1, -1)));
    for (int i = 0; i < 6; i++) void'(push(new_op(ALU, 1, -1, 40 + i), new_op(BRANCH, 2, -1, -1)));
    settle();
    config_write(CTRL, 32'h1);
    wait_period_ends(1);
    require(model.closing_bank[2] >= 0, "queue 2 did not start to close a bank");
    for (int i = 0; i < 8; i++) void'(push(new_op(MUL, 30, -1, -1)));
    settle();
    for (int q = 0; q < 4; q++)
      for (int c = 0; c < 5; c++) if (model.counter[q][c] != 0) moved[c] = 1'b1;
    for (int c = 0; c < 5; c++) require(moved[c], $sformatf("counter %0d never moved before the reset", c));

    // core reset in mid-traffic, with a read under way
    tag_ready[31] = 1'b0;
    void'(push(new_op(ALU, 31, -1, -1), new_op(ALU, 1, -1, 50)));
    read_in_flight = axi_read_start(queue_register(2, 4));
    tick(2);
    core_reset(10);

    // every counter reads zero right after the reset, and every register its reset value
    for (int q = 0; q < 4; q++) begin
      reg_expect(queue_register(q, 0), 32'h00F);
      for (int c = 1; c <= 5; c++) reg_expect(queue_register(q, 4 * c), 32'd0);
    end
    reg_expect(CTRL, 32'h0);
    reg_expect(PERIOD, 32'd4);
    reg_expect(DOWN, 32'd4);
    reg_expect(UP, 32'd64);
    reg_expect(RATIO, 32'd192);
    require(read_in_flight.done, "the read under way at the reset was not answered");

    // a second reset during a write, with a bundle held at the port through it, and
    // accesses in the first cycle after it
    workload_tag = 64;
    workload_mixed = 1'b0;
    workload_on = 1'b1;
    tick(30);
    write_in_flight = axi_write_start(DOWN, 32'd9);
    tick(3);
    workload_on = 1'b0;
    #0.1;
    rst_n = 1'b0;
    kill_waiting();
    first = new_op(ALU, 1, 2, 60);
    first_bundle = push(first, new_op(MUL, 3, -1, 61), new_op(BRANCH, 4, -1, -1), new_op(ALU, 60, -1, 62));
    tick(12);
    #0.1;
    rst_n = 1'b1;
    @(negedge s_axi_aclk);
    write_after = axi_write_start(UP, 32'h0000_1234);
    read_after = axi_read_start(UP);
    read_after.expect_given = 1'b1;
    read_after.expect_data = 32'h0000_1234;
    while (model.in_reset) begin
      require(!model.last_transfer, "a bundle transferred during the core reset");
      tick();
    end
    out_of_reset = now();
    drain();
    axi_wait(write_after);
    axi_wait(read_after);
    require(write_after.resp == OKAY && read_after.resp == OKAY, "an access after the core reset was refused");
    require(first_bundle.transfer_cycle == out_of_reset,
            $sformatf("the bundle held through the core reset transferred in cycle %0d, the first cycle out of reset is %0d",
                      first_bundle.transfer_cycle, out_of_reset));
    expect_issue(first, first_bundle.transfer_cycle + 5, "op offered through the core reset");
    axi_wait(write_in_flight);
    reg_read(DOWN, value);
    reg_expect(queue_register(0, 4), 32'd1);

    // In test mode both resets reach the logic straight. Both are asserted again
    // before test mode is left, so that the synchronizers start from reset.
    test_mode = 1'b1;
    model.release_cycles = 0;
    #0.1;
    rst_n = 1'b0;
    kill_waiting();
    tick(4);
    #0.1;
    rst_n = 1'b1;
    ready_check_from = now() + 3;
    tick(12);
    first = new_op(ALU, 1, -1, 63);
    first_bundle = push(first, new_op(ALU, 63, -1, -1));
    @(negedge s_axi_aclk);
    axi_reset_pulse(2);
    reg_write(RATIO, 32'd77);
    reg_expect(RATIO, 32'd77);
    drain();
    expect_issue(first, first_bundle.transfer_cycle + 5, "op dispatched in test mode");
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    tick(2);
    test_mode = 1'b0;
    model.release_cycles = 2;
    tick(8);
    #0.1;
    rst_n = 1'b1;
    @(negedge s_axi_aclk);
    #0.1;
    s_axi_aresetn = 1'b1;
    while (model.in_reset) tick();
    tick(12);
    reg_expect(RATIO, 32'd192);
    first = new_op(ALU, 1, -1, -1);
    first_bundle = push(first);
    drain();
    expect_issue(first, first_bundle.transfer_cycle + 5, "op dispatched after test mode");
  endtask

  task automatic axi_reset_pulse(int cycles);
    #0.3;
    s_axi_aresetn = 1'b0;
    repeat (cycles) @(negedge s_axi_aclk);
    #0.1;
    s_axi_aresetn = 1'b1;
  endtask

  task automatic test_axi_reset();
    axi_req    r;
    axi_req    after;
    bit [31:0] value;
    bit [11:0] targets [3];

    targets = '{DOWN, UP, RATIO};
    workload_tag = 64;
    workload_mixed = 1'b1;
    workload_on = 1'b1;

    // AXI reset at each step of a write, then an access in the first cycle after it
    for (int step = 0; step < 4; step++) begin
      bit [11:0] addr = targets[step % 3];
      bit [31:0] old_value = model.read_now(addr);
      bit [31:0] data = 32'h0000_0030 + 32'(step);
      r = axi_write_start(addr, data, 4'hF, step == 3 ? 1000 : 0);
      case (step)
        0: @(negedge s_axi_aclk);
        1: while (!r.accepted) @(aclk_sample);
        2: begin
          while (!r.accepted) @(aclk_sample);
          repeat (2) @(aclk_sample);
        end
        default: while (!s_axi_bvalid) @(aclk_sample);
      endcase
      axi_reset_pulse(3);
      after = axi_read_start(addr);
      axi_wait(after);
      require(after.resp == OKAY, "the read after the AXI reset was refused");
      if (step == 0) require(after.rdata == old_value, "a write cut off before its handshake was done");
      if (step == 3) require(after.rdata == data, "a write cut off in its response was not done");
      require(after.rdata == old_value || after.rdata == data,
              $sformatf("after an AXI reset the register holds 0x%08h, not 0x%08h or 0x%08h", after.rdata, old_value, data));
    end

    // AXI reset at each step of a read
    for (int step = 0; step < 3; step++) begin
      r = axi_read_start(queue_register(step, 0), step == 2 ? 1000 : 0);
      case (step)
        0: @(negedge s_axi_aclk);
        1: while (!r.accepted) @(aclk_sample);
        default: while (!s_axi_rvalid) @(aclk_sample);
      endcase
      axi_reset_pulse(2);
      after = axi_write_start(RATIO, 32'd200 + 32'(step));
      axi_wait(after);
      require(after.resp == OKAY, "the write after the AXI reset was refused");
      reg_expect(RATIO, 32'd200 + 32'(step));
    end

    // a write and a read offered in one cycle, where the write is done first
    @(negedge s_axi_aclk);
    #0.1;
    r = axi_write_start(UP, 32'h0000_0321);
    after = axi_read_start(UP);
    after.expect_given = 1'b1;
    after.expect_data = 32'h0000_0321;
    axi_wait(r);
    axi_wait(after);
    require(r.resp == OKAY && after.resp == OKAY, "a write and a read in one cycle were refused");

    // byte strobes, reserved bits, read-only and unmapped addresses
    reg_write(RATIO, 32'hFFFF_FF11, 4'b0001);
    reg_expect(RATIO, 32'h11);
    reg_write(UP, 32'hABCD_5678, 4'b0010);
    reg_expect(UP, 32'h5621);
    reg_write(CTRL, 32'hFFFF_FE00);
    reg_expect(CTRL, 32'h0);
    reg_write(PERIOD, 32'h0000_000D);
    reg_expect(PERIOD, 32'hD);
    reg_write(PERIOD, 32'd4);
    reg_write(queue_register(1, 4), 32'hFFFF_FFFF);
    reg_write(12'h014, 32'hFFFF_FFFF);
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    reg_expect(queue_register(1, 0), model.status(1));
    reg_read(queue_register(1, 4), value);
    reg_expect(12'h014, 32'd0);
    reg_expect(12'h0FC, 32'd0);
    reg_expect(queue_register(3, 24), 32'd0);
    reg_expect(12'hFFC, 32'd0);

    // rst_n falls at many phases of s_axi_aclk while transfers are under way
    for (int i = 0; i < 12; i++) begin
      axi_req  stream [$];
      realtime phase;
      for (int k = 0; k < 6; k++) begin
        stream.push_back(axi_write_start(targets[(i + k) % 3], 32'h20 + 32'(i * 8 + k), 4'hF, k % 3));
        stream.push_back(axi_read_start(targets[k % 3], k % 2));
      end
      repeat (4 + i % 5) @(posedge s_axi_aclk);
      #(0.15 + 0.19 * i);
      // a fall on a rising edge of clk would race the model's sample of rst_n
      phase = $realtime / clk_period_ns - $floor($realtime / clk_period_ns);
      if (phase > 0.44 && phase < 0.56) #0.2;
      rst_n = 1'b0;
      kill_waiting();
      forget_in_flight(now() + 1);
      // at least three core cycles low, so that s_axi_aclk samples it at least once
      @(posedge clk);
      repeat (3 + (i * 5) % 10) @(negedge clk);
      #0.1;
      rst_n = 1'b1;
      while (model.in_reset) tick();
      foreach (stream[k]) axi_wait(stream[k]);
      foreach (stream[k]) require(stream[k].answered, "a transfer got no response");
      foreach (targets[k]) reg_read(targets[k], value);
      reg_read(queue_register(0, 4), value);
    end

    // counter_clear while every queue issues one op a cycle, then the ISSUED counters
    // once the traffic has stopped
    tick(40);
    r = axi_write_start(CTRL, 32'h100);
    axi_wait(r);
    require(r.resp == OKAY, "the counter clear was refused");
    tick(30);
    workload_on = 1'b0;
    drain();
    for (int q = 0; q < 4; q++) begin
      bit [31:0] low = model.counter_low[q][ISSUED];
      bit [31:0] high = model.counter[q][ISSUED];
      require(low < high, $sformatf("queue %0d issued nothing while the clear was under way", q));
      reg_read(queue_register(q, 4), value);
      require(value >= low && value <= high,
              $sformatf("ISSUED of queue %0d is %0d after the clear, expected %0d to %0d", q, value, low, high));
    end
  endtask

  // Random traffic against the model

  int     random_phase = 0;
  longint random_next_flush = 0;
  longint random_last_issue = 0;

  function automatic int random_source();
    int pick = $urandom_range(0, 99);
    if (pick < 35 && recent_tags.size() != 0) return recent_tags[$urandom_range(0, recent_tags.size() - 1)];
    if (pick < 50 && loads.size() != 0) return loads[$urandom_range(0, loads.size() - 1)].tag;
    return $urandom_range(0, 127);
  endfunction

  function automatic tb_op random_op();
    int        pick = $urandom_range(0, 99);
    bit [1:0]  kind;
    int        src0;
    int        src1;
    int        dst = -1;
    tb_op      op;
    case (random_phase)
      1: kind = pick < 60 ? MUL : (pick < 80 ? BRANCH : ALU);
      2: kind = pick < 20 ? MUL : ALU;
      default: kind = pick < 50 ? ALU : (pick < 70 ? MUL : (pick < 97 ? BRANCH : RESERVED));
    endcase
    src0 = $urandom_range(0, 99) < 75 ? random_source() : -1;
    src1 = $urandom_range(0, 99) < 40 ? random_source() : -1;
    if ($urandom_range(0, 99) < (kind == BRANCH ? 20 : 85)) dst = pool_take(2'd1);
    op = new_op(kind, src0, src1, dst);

    // a source that was free when it was read held a ready value, even if its tag
    // has just been handed to this op's destination
    if (dst >= 0 && src0 == dst) op.known_ready[0] = 1'b1;
    if (dst >= 0 && src1 == dst) op.known_ready[1] = 1'b1;
    return op;
  endfunction

  function automatic void random_feed();
    if (offer_queue.size() == 0 && $urandom_range(0, 99) < (random_phase == 3 ? 20 : 85)) begin
      tb_op lanes [4];
      int   mask = $urandom_range(1, 15);
      for (int l = 0; l < 4; l++) lanes[l] = mask[l] ? random_op() : null;
      void'(push(lanes[0], lanes[1], lanes[2], lanes[3]));
    end
  endfunction

  // Returns the loads that are due, one a port each cycle
  function automatic void return_loads();
    tb_load kept[$];
    for (int port = 0; port < 2; port++) begin
      foreach (loads[i]) begin
        if (loads[i].returned < 0 && loads[i].due <= now()) begin
          load_return(port, loads[i].tag);
          loads[i].returned = now();
          break;
        end
      end
    end
    foreach (loads[i]) if (loads[i].returned < 0 || loads[i].returned > now() - 4) kept.push_back(loads[i]);
    loads = kept;
  endfunction

  task automatic test_random();
    longint stop_at;
    int     reads;
    bit     read_idle;
    axi_req read_now_random;

    pool_start(16, 127);
    random_on = 1'b1;
    stop_at = now() + 4000;
    random_next_flush = now() + $urandom_range(200, 600);
    random_last_issue = now();
    while (now() < stop_at) begin
      longint issued_so_far = issues_seen;
      tick();
      if (issues_seen != issued_so_far || !model.busy()) random_last_issue = now();
      if (now() - random_last_issue > 1500) begin
        fail("no op left the block for 1,500 cycles");
        break;
      end
      if ((now() % 500) == 0) random_phase = $urandom_range(0, 3);
      eager_ready = $urandom_range(0, 1);
      ctr_commit = 3'($urandom);
      ctr_fetch = 3'($urandom);

      // flushes
      if (now() >= random_next_flush) begin
        do_flush();
        random_next_flush = now() + $urandom_range(150, 700);
      end

      // loads
      if (loads.size() < 24 && $urandom_range(0, 99) < 12) begin
        int t = pool_take(2'd2);
        if (t >= 0) begin
          tb_load l = new;
          l.tag = t;
          l.due = now() + $urandom_range(2, random_phase == 1 ? 120 : 30);
          loads.push_back(l);
        end
      end
      if (!flush) return_loads();

      // register reads against the model
      read_idle = 1'b1;
      if (read_now_random != null) read_idle = read_now_random.done;
      if (read_idle && $urandom_range(0, 99) < 5) begin
        bit [11:0] addr;
        case ($urandom_range(0, 3))
          0: addr = 12'(4 * $urandom_range(0, 4));
          1: addr = 12'(4 * $urandom_range(0, 1023));
          default: addr = queue_register($urandom_range(0, 3), 4 * $urandom_range(0, 5));
        endcase
        read_now_random = axi_read_start(addr, $urandom_range(0, 3));
        reads++;
      end
    end
    random_on = 1'b0;
    while (loads.size() != 0) begin
      tick();
      return_loads();
    end
    drain(3000);
    if (read_now_random != null) axi_wait(read_now_random);
    $display("random: %0d ops issued, %0d register reads, %0d stall cycles in flush cycles",
             issues_seen, reads, model.stall_flush_overlaps);
  endtask

  // Run selection

  int watchdog_cycles = 20000;

  initial begin
    int seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "resize": watchdog_cycles = 30000;
      "idle": watchdog_cycles = 12000;
      default: watchdog_cycles = 20000;
    endcase
    fork
      begin
        #(1.0 * watchdog_cycles * clk_period_ns + 200.0);
        fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
        $finish;
      end
    join_none

    power_on();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "chains": test_chains();
      "multiply": test_multiply();
      "loads": test_loads();
      "inflight": test_inflight();
      "resize": test_resize();
      "flush": test_flush();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "random": test_random();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    // every op that was not killed has left, and every transfer was answered
    drain(3000);
    foreach (waiting_ops[id])
      fail($sformatf("op %0d never left the block (sources %b %0d %0d, ready %b %b)", id, waiting_ops[id].src_valid,
                     waiting_ops[id].src_tag[0], waiting_ops[id].src_tag[1],
                     tag_ready[waiting_ops[id].src_tag[0]], tag_ready[waiting_ops[id].src_tag[1]]));
    while (write_queue.size() != 0 || read_queue.size() != 0 || write_now != null || read_now != null) tick();
    tick(20);
    if (model.errors != 0) fail($sformatf("the model found %0d errors, first: %s", model.errors, model.first_error));
    $display("FIGURE cycles %0d", now());
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
