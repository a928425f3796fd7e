`timescale 1ps/1ps

// AXI reset against the AXI side's take, request and acknowledge edges, on a netlist with gate delays
module axi_slave_edge_tb;

  localparam int ACLK_PERIOD = 2222;
  localparam int LAUNCH = 300;
  localparam int FIRST_OFFSET = -160;
  localparam int LAST_OFFSET = 39;
  localparam longint TIME_OUT = 64'd800_000_000;

  // accesses
  // The trial's access is the bitwise complement of the one before it, and the master's
  // reset drives zeros, so a holding register bit shows where it came from.
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strobes;
  } access_t;

  localparam access_t PREVIOUS = '{write: 1'b1, addr: 12'h5A4, data: 32'h3C3C_A5A5, strobes: 4'h5};
  localparam access_t TRIAL_WRITE = '{write: 1'b1, addr: 12'hA5B, data: 32'hC3C3_5A5A, strobes: 4'hA};
  localparam access_t TRIAL_READ = '{write: 1'b0, addr: 12'hA5B, data: 32'h0, strobes: 4'h0};
  localparam access_t NEXT_READ = '{write: 1'b0, addr: 12'h3C8, data: 32'h0, strobes: 4'h0};

  function automatic logic [31:0] core_value(logic [11:0] addr);
    return {8'hC0, addr, ~addr};
  endfunction

  logic        aclk = 1'b0;
  logic        clk = 1'b0;
  logic        areset;
  logic        core_in_reset;
  logic        reset_grant;
  logic        scan_en;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack = 1'b0;
  logic [31:0] ack_rdata = '0;

  always #(ACLK_PERIOD / 2) aclk = !aclk;

  always begin
    #555 clk = 1'b1;
    #556 clk = 1'b0;
  end

  axi_slave dut (
    .aclk          (aclk),
    .areset        (areset),
    .core_in_reset (core_in_reset),
    .reset_grant   (reset_grant),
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

  // Register file
  // It takes the request through two clk flops, serves it at the next edge with the
  // acknowledge low, and keeps every access that it serves.
  logic    req_meta;
  logic    req_seen;
  access_t served [$];

  always @(posedge clk) begin
    req_meta <= req;
    req_seen <= req_meta;
    if (req_seen === 1'b0) begin
      ack <= #100 1'b0;
    end else if (req_seen === 1'b1 && ack === 1'b0) begin
      served.push_back('{write: req_write, addr: req_addr, data: req_wdata, strobes: req_wstrb});
      if (req_write !== 1'b1) ack_rdata <= #100 core_value(req_addr);
      ack <= #100 1'b1;
    end
  end

  `include "edge_harness.svh"

  function automatic string describe(access_t access);
    if (access.write)
      return $sformatf("write of 0x%08h to 0x%03h under strobes 0x%h", access.data, access.addr, access.strobes);
    return $sformatf("read of 0x%03h", access.addr);
  endfunction

  // Only the fields that the access carries are compared.
  function automatic bit same(access_t served_access, access_t offered);
    if (served_access.write !== offered.write || served_access.addr !== offered.addr) return 1'b0;
    if (offered.write) return served_access.data === offered.data && served_access.strobes === offered.strobes;
    return 1'b1;
  endfunction

  // Responses that the master takes
  int          write_responses = 0;
  int          read_responses = 0;
  logic [31:0] read_data;

  always @(posedge aclk) begin
    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
      write_responses++;
      if (s_axi_bresp !== 2'b00) fail($sformatf("write response 0x%h", s_axi_bresp));
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
      read_responses++;
      read_data = s_axi_rdata;
      if (s_axi_rresp !== 2'b00) fail($sformatf("read response 0x%h", s_axi_rresp));
    end
  end

  // master
  task automatic master_idle;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
  endtask

  task automatic offer(access_t access);
    @(posedge aclk);
    #(LAUNCH);
    if (access.write) begin
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_awaddr = access.addr;
      s_axi_wdata = access.data;
      s_axi_wstrb = access.strobes;
    end else begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = access.addr;
    end
  endtask

  // One access out of reset, with its handshake and response
  task automatic access(access_t offered);
    int waited = 0;
    int responses_before = write_responses + read_responses;
    bit handshake = 1'b0;

    served.delete();
    offer(offered);
    while (!handshake && waited < 40) begin
      @(posedge aclk);
      handshake = offered.write ? s_axi_awready === 1'b1 && s_axi_wready === 1'b1 : s_axi_arready === 1'b1;
      waited++;
    end
    if (!handshake) fail($sformatf("no handshake for the %s", describe(offered)));
    #(LAUNCH);
    master_idle;
    repeat (3) @(posedge aclk);
    if (write_responses + read_responses != responses_before + 1)
      fail($sformatf("%0d responses to the %s", write_responses + read_responses - responses_before, describe(offered)));
    if (!offered.write && read_data !== core_value(offered.addr))
      fail($sformatf("the %s returned 0x%08h, not 0x%08h", describe(offered), read_data, core_value(offered.addr)));
    check_served(offered, 1'b1);
    wait_idle;
  endtask

  // The AXI side takes a new access only once the acknowledge has fallen.
  task automatic wait_idle;
    int waited = 0;
    while ((req !== 1'b0 || ack !== 1'b0) && waited < 40) begin
      @(posedge aclk);
      waited++;
    end
    if (req !== 1'b0 || ack !== 1'b0) fail("the request or the acknowledge stayed up");
    repeat (4) @(posedge aclk);
  endtask

  // What the register file served: the offered access once, or nothing where allowed
  function automatic void check_served(access_t offered, bit required);
    if (served.size() == 0) begin
      if (required) fail($sformatf("the %s was not served", describe(offered)));
    end else if (served.size() > 1) begin
      fail($sformatf("%0d accesses served where the %s was offered", served.size(), describe(offered)));
    end else if (!same(served[0], offered)) begin
      fail($sformatf("served an access that was not offered, a %s where the %s was offered%s", describe(served[0]),
                     describe(offered), same(served[0], PREVIOUS) ? ", the previous access again" : ""));
    end
  endfunction

  // AXI reset at the offset from an edge, with the master's reset at the same time. The
  // outputs must be low at every edge of the reset, and the reset is released a little
  // after an edge, as from its synchronizer.
  task automatic axi_reset(int delay);
    #(delay);
    areset = 1'b1;
    master_idle;
    repeat (3) begin
      @(posedge aclk);
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("a ready or valid output is up in the AXI reset");
    end
    #(LAUNCH);
    areset = 1'b0;
  endtask

  // Quiet cycles after the reset: no output rises and no response comes.
  task automatic quiet_after_reset;
    int responses_before = write_responses + read_responses;
    repeat (12) begin
      @(posedge aclk);
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("a ready or valid output rose after the AXI reset with no access offered");
    end
    if (write_responses + read_responses != responses_before) fail("a response came after the AXI reset");
    wait_idle;
  endtask

  // Reset at the take edge or at the edge after it
  // The access is offered after edge 0 and taken at edge 1. The request rises at edge 1
  // in 1.3 and at edge 2 from 1.4 on.
  task automatic take_trial(string name, access_t offered, int edge_index, int offset);
    trial_name = $sformatf("%s offset %0d ps", name, offset);
    access(PREVIOUS);

    served.delete();
    offer(offered);
    axi_reset(edge_index * ACLK_PERIOD - LAUNCH + offset);
    quiet_after_reset;
    check_served(offered, 1'b0);
    trials++;
  endtask

  // Reset at the edge that sees the acknowledge
  // The acknowledge rises between edges, the synchronizer takes it at the next two edges,
  // and the third raises ready, captures the read data and drops the request.
  task automatic acknowledge_trial(string name, access_t offered, int offset);
    trial_name = $sformatf("%s offset %0d ps", name, offset);
    access(PREVIOUS);

    served.delete();
    offer(offered);
    @(posedge ack);
    repeat (2) @(posedge aclk);
    axi_reset(ACLK_PERIOD + offset);
    quiet_after_reset;
    check_served(offered, 1'b1);

    // The next read gets its own data.
    access(NEXT_READ);
    trials++;
  endtask

  // trial groups
  task automatic run_trial(string name, int offset, output bit counted, output bit known);
    known = 1'b1;
    case (name)
      "take_write": take_trial(name, TRIAL_WRITE, 1, offset);
      "take_read": take_trial(name, TRIAL_READ, 1, offset);
      "request_write": take_trial(name, TRIAL_WRITE, 2, offset);
      "request_read": take_trial(name, TRIAL_READ, 2, offset);
      "ack_read": acknowledge_trial(name, TRIAL_READ, offset);
      "ack_write": acknowledge_trial(name, TRIAL_WRITE, offset);
      default: known = 1'b0;
    endcase
    counted = name.substr(0, 3) == "ack_" || served.size() > 0;
  endtask

  function automatic string group_tally(string name, int served_count, int count);
    return $sformatf("%0d served", served_count);
  endfunction

  initial begin
    string groups;

    if (!$value$plusargs("trials=%s", groups)) groups = "take_write,take_read,request_write,request_read,ack_read,ack_write";

    // Inputs leave X at 1 ps, so that every gate sees an event.
    #1;
    scan_en = 1'b0;
    areset = 1'b1;
    core_in_reset = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    master_idle;

    // power-up
    // Both resets are up while the request that the flops power up with is withdrawn.
    repeat (4) @(posedge aclk);
    #(LAUNCH);
    areset = 1'b0;
    repeat (4) @(posedge aclk);
    #(LAUNCH);
    core_in_reset = 1'b0;
    wait_idle;

    run_groups(groups);
  end

endmodule
