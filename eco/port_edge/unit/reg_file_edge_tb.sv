`timescale 1ps/1ps

// Core reset against the register file's serve and flag edges, on a netlist with gate delays
module reg_file_edge_tb;

  localparam int CLK_PERIOD = 1111;
  localparam int ACLK_PERIOD = 2222;
  localparam int LAUNCH = 300;
  localparam int SETTLE = 500;
  localparam int FIRST_OFFSET = -160;
  localparam int LAST_OFFSET = 39;
  localparam longint TIME_OUT = 64'd400_000_000;

  // registers and values
  localparam logic [11:0] UP = 12'h00C;
  localparam logic [11:0] RATIO = 12'h010;
  localparam logic [31:0] UP_RESET = 32'd64;
  localparam logic [31:0] UP_BEFORE = 32'h0000_1234;
  localparam logic [31:0] UP_WRITTEN = 32'h0000_CB6D;
  localparam logic [31:0] RATIO_VALUE = 32'h0000_0055;

  logic        clk = 1'b0;
  logic        reset;
  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        reset_grant;
  logic        scan_en;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        core_reset_flag;
  logic        resize_en;
  logic [2:0]  force_banks;
  logic [3:0]  period_p;
  logic [5:0]  down_threshold;
  logic [15:0] up_threshold;
  logic [7:0]  ratio_threshold;

  always begin
    #555 clk = 1'b1;
    #556 clk = 1'b0;
  end

  reg_file dut (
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
    .reset_grant          (reset_grant),
    .resize_en            (resize_en),
    .force_banks          (force_banks),
    .period_p             (period_p),
    .down_threshold       (down_threshold),
    .up_threshold         (up_threshold),
    .ratio_threshold      (ratio_threshold),
    .issued               (4'd0),
    .stall                (4'd0),
    .downsize_event       (4'd0),
    .upsize_event         (4'd0),
    .abandon_event        (4'd0),
    .status_open          (16'd0),
    .status_closing_valid (4'd0),
    .status_closing_bank  (8'd0),
    .status_alloc_bank    (8'd0)
  );

  // AXI side's answer
  // The flag reaches aclk through two flops and comes back as the grant one edge later,
  // as in the AXI side with no request that it may withdraw. A trial can hold the grant
  // itself instead.
  logic aclk = 1'b0;
  logic flag_meta;
  logic core_in_reset;
  bit   grant_by_trial = 1'b0;

  always #(ACLK_PERIOD / 2) aclk = !aclk;

  always @(posedge aclk) begin
    flag_meta <= core_reset_flag;
    core_in_reset <= flag_meta;
    if (!grant_by_trial) reset_grant <= #100 core_in_reset;
  end

  `include "edge_harness.svh"

  // Every rise of the acknowledge, with whether the flag or the reset was up just before
  // the edge that raised it
  int ack_rises = 0;
  int ack_rise_edge = -1;
  int edge_count = 0;
  bit ack_before = 1'b0;
  bit busy_before = 1'b0;
  bit rise_in_reset = 1'b0;

  always @(posedge clk) begin
    edge_count++;
    ack_before = ack === 1'b1;
    busy_before = core_reset_flag !== 1'b0 || reset !== 1'b0;
    #(SETTLE);
    if (ack === 1'b1 && !ack_before) begin
      ack_rises++;
      ack_rise_edge = edge_count;
      if (busy_before) rise_in_reset = 1'b1;
    end
  end

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
    #(SETTLE);
  endtask

  task automatic wait_ack(logic level, int cycles, string what);
    int waited = 0;
    while (ack !== level && waited < cycles) begin
      wait_edges(1);
      waited++;
    end
    if (ack !== level) fail($sformatf("%s within %0d clk cycles", what, cycles));
  endtask

  task automatic wait_flag(logic level, int cycles, string what);
    int waited = 0;
    while (core_reset_flag !== level && waited < cycles) begin
      wait_edges(1);
      waited++;
    end
    if (core_reset_flag !== level) fail($sformatf("%s within %0d clk cycles", what, cycles));
  endtask

  // The request is driven a little after a clk edge, as from an aclk flop.
  task automatic raise_request(logic write, logic [11:0] addr, logic [31:0] data, logic [3:0] strobes);
    @(posedge clk);
    #(LAUNCH);
    req_write = write;
    req_addr = addr;
    req_wdata = data;
    req_wstrb = strobes;
    req = 1'b1;
  endtask

  task automatic drop_request;
    wait_edges(1);
    #(LAUNCH - SETTLE + CLK_PERIOD);
    req = 1'b0;
    wait_ack(1'b0, 6, "the acknowledge did not fall after the request");
  endtask

  // One access with the core out of reset
  task automatic access(logic write, logic [11:0] addr, logic [31:0] data, logic [3:0] strobes,
                        output logic [31:0] rdata);
    ack_rises = 0;
    raise_request(write, addr, data, strobes);
    wait_ack(1'b1, 8, $sformatf("the %s of 0x%03h was not served", write ? "write" : "read", addr));
    rdata = ack_rdata;
    drop_request;
    if (ack_rises != 1) fail($sformatf("the access of 0x%03h was served %0d times", addr, ack_rises));
  endtask

  // The core reset asserts at once and is released a little after a clk edge, as from the
  // reset synchronizer.
  task automatic release_reset;
    @(posedge clk);
    #(LAUNCH);
    reset = 1'b0;
  endtask

  // Waits until the flag has fallen after a reset, and the grant too
  task automatic leave_reset;
    wait_flag(1'b0, 24, "the flag did not fall after the reset");
    while (reset_grant !== 1'b0) wait_edges(1);
    wait_edges(2);
  endtask

  // Registers of a known state before each trial: UP holds UP_BEFORE and the last read
  // returned RATIO_VALUE.
  task automatic prepare;
    logic [31:0] rdata;
    access(1'b1, UP, UP_BEFORE, 4'h3, rdata);
    access(1'b1, RATIO, RATIO_VALUE, 4'h1, rdata);
    access(1'b0, RATIO, '0, 4'h0, rdata);
    if (rdata !== RATIO_VALUE) fail($sformatf("the read of RATIO returned 0x%08h, not 0x%08h", rdata, RATIO_VALUE));
  endtask

  // Read or write of UP served at the edge that the reset meets
  // The request rises after edge 0, its synchronizer takes it at edges 1 and 2, and edge 3
  // serves it. The reset rises at edge 3 plus the offset.
  task automatic serve_trial(string name, logic write, int offset, output bit at_edge);
    int          first_edge;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] wrong;

    trial_name = $sformatf("%s offset %0d ps", name, offset);
    prepare;

    ack_rises = 0;
    rise_in_reset = 1'b0;
    raise_request(write, UP, UP_WRITTEN, 4'h3);
    first_edge = edge_count;
    #(3 * CLK_PERIOD - LAUNCH + offset);
    reset = 1'b1;
    wait (edge_count == first_edge + 3);
    #(SETTLE);
    at_edge = ack === 1'b1;
    if (at_edge) value = ack_rdata;
    wait_edges(3);
    release_reset;

    if (!at_edge) begin
      wait_ack(1'b1, 40, "the access was not served after the reset");
      value = ack_rdata;
    end
    drop_request;
    leave_reset;
    trials++;

    if (ack_rises != 1) fail($sformatf("the access was served %0d times", ack_rises));
    if (ack_rises == 1 && !at_edge && rise_in_reset) fail("the access was served while the core was in reset");

    // outcome
    if (write) begin
      logic [31:0] rdata;
      expected = at_edge ? UP_RESET : UP_WRITTEN;
      access(1'b0, UP, '0, 4'h0, rdata);
      if (rdata !== expected)
        fail($sformatf("%s, UP holds 0x%08h after the reset, not 0x%08h",
                       at_edge ? "served at the edge" : "served after the reset", rdata, expected));
    end else begin
      expected = at_edge ? UP_BEFORE : UP_RESET;
      if (value !== expected) begin
        wrong = (value ^ expected) & ~(RATIO_VALUE ^ expected);
        fail($sformatf("%s, the read returned 0x%08h, not 0x%08h%s",
                       at_edge ? "acknowledged at the serve edge" : "served after the reset", value, expected,
                       wrong == '0 ? ", with bits of the previous read" : ""));
      end
    end
  endtask

  // Reset at the edges at which the grant's copy rises and the flag falls
  // A first reset ends with a read waiting, and the grant rises after edge 0. The
  // synchronizer takes it at edges 1 and 2, and the flag falls at edge 3. A second reset
  // meets edge 2 or 3 at the offset. The flag must be up from the next edge until the
  // grant has come back after the second reset, and the read is served once, after it.
  task automatic flag_trial(string name, int reset_edge, int offset);
    int first_edge;
    int release_edge;
    int low_edge;

    trial_name = $sformatf("%s offset %0d ps", name, offset);
    prepare;

    grant_by_trial = 1'b1;
    reset_grant = 1'b0;
    @(posedge clk);
    #(LAUNCH);
    reset = 1'b1;
    ack_rises = 0;
    rise_in_reset = 1'b0;
    raise_request(1'b0, UP, '0, 4'h0);
    wait_edges(4);
    release_reset;
    wait_edges(4);
    if (core_reset_flag !== 1'b1) fail("the flag fell without a grant");

    @(posedge clk);
    #(LAUNCH);
    reset_grant = 1'b1;
    first_edge = edge_count;
    #(reset_edge * CLK_PERIOD - LAUNCH + offset);
    reset = 1'b1;
    wait (edge_count == first_edge + reset_edge + 1);
    #(SETTLE);
    if (core_reset_flag !== 1'b1) fail("the flag is low at the edge after the second reset");
    repeat (4) begin
      wait_edges(1);
      if (core_reset_flag !== 1'b1) fail("the flag fell in the second reset");
    end

    // The grant stays up, as the AXI side still sees the core in reset, so the flag falls
    // at the third edge after the release: the copy is cleared in reset and takes two.
    release_reset;
    release_edge = edge_count;
    low_edge = -1;
    while (low_edge < 0 && edge_count < release_edge + 12) begin
      wait_edges(1);
      if (core_reset_flag === 1'b0) low_edge = edge_count;
    end
    if (low_edge < 0) fail("the flag did not fall after the second reset");
    else if (low_edge - release_edge < 3) fail($sformatf("the flag fell %0d edges after the second reset", low_edge - release_edge));

    wait_ack(1'b1, 8, "the waiting read was not served after the second reset");
    if (ack_rdata !== UP_RESET) fail($sformatf("the waiting read returned 0x%08h, not 0x%08h", ack_rdata, UP_RESET));
    drop_request;
    grant_by_trial = 1'b0;
    leave_reset;
    trials++;
    if (ack_rises != 1) fail($sformatf("the waiting read was served %0d times", ack_rises));
    if (rise_in_reset) fail("the waiting read was served while the core was in reset");
  endtask

  // trials of each group
  task automatic run_trial(string name, int offset, output bit counted, output bit known);
    known = 1'b1;
    counted = 1'b0;
    case (name)
      "serve_edge": serve_trial(name, 1'b0, offset, counted);
      "write_edge": serve_trial(name, 1'b1, offset, counted);
      "grant_edge": flag_trial(name, 2, offset);
      "flag_edge": flag_trial(name, 3, offset);
      default: known = 1'b0;
    endcase
  endtask

  function automatic string group_tally(string name, int at_edge, int count);
    if (name == "grant_edge" || name == "flag_edge") return "the waiting read served after the second reset";
    return $sformatf("served at the edge %0d, after the reset %0d", at_edge, count - at_edge);
  endfunction

  initial begin
    string groups;

    if (!$value$plusargs("trials=%s", groups)) groups = "serve_edge,write_edge,grant_edge,flag_edge";

    // Inputs leave X at 1 ps, so that every gate sees an event.
    #1;
    scan_en = 1'b0;
    reset = 1'b1;
    req = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    req_wdata = '0;
    req_wstrb = '0;
    reset_grant = 1'b0;

    // power-up
    wait_edges(6);
    release_reset;
    leave_reset;

    run_groups(groups);
  end

endmodule
