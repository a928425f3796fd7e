// AXI4-Lite slave that passes one access at a time to the register file in the core
// clock domain. An accepted access raises req, with its direction, address, data and
// strobes held in registers that have no reset, and is answered once the synchronized
// ack is seen high. An AXI reset never withdraws a request that the core may be
// serving, and a request still waiting when the core reset is seen is dropped and
// answered with SLVERR. A new access is taken only after ack has been seen low.
module axi_slave (
  input  logic        aclk,
  input  logic        areset,
  input  logic        core_in_reset,
  input  logic        scan_en,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // acknowledge synchronizer
  // It has no reset, so an AXI reset never forgets an acknowledge that is still high.
  logic ack_seen;

  sync_bit u_ack_sync (
    .clk (aclk),
    .d   (ack),
    .q   (ack_seen)
  );

  // accept
  logic write_ready;
  logic read_ready;
  logic bvalid_flop;
  logic rvalid_flop;
  logic idle;
  logic write_offered;
  logic write_accept;
  logic read_accept;
  logic accept;

  assign idle = !req && !ack_seen && !write_ready && !read_ready && !bvalid_flop && !rvalid_flop && !core_in_reset;
  assign write_offered = s_axi_awvalid || s_axi_wvalid;
  assign write_accept = write_ready && s_axi_awvalid && s_axi_wvalid && !core_in_reset && !areset;
  assign read_accept = read_ready && s_axi_arvalid && !core_in_reset && !areset;
  assign accept = write_accept || read_accept;

  // A write with only one of its channels offered still holds back a read, so that
  // a write and a read offered together are always served write first.
  always_ff @(posedge aclk) begin
    if (areset) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= idle && s_axi_awvalid && s_axi_wvalid;
      read_ready <= idle && !write_offered && s_axi_arvalid;
    end
  end

  // Ready outputs also fall at once with either reset. The core reset copy is
  // already synchronized to aclk, so they still change only on aclk edges there.
  assign s_axi_awready = write_ready && !areset && !core_in_reset;
  assign s_axi_wready = write_ready && !areset && !core_in_reset;
  assign s_axi_arready = read_ready && !areset && !core_in_reset;

  // request holding registers
  logic hold_clk;

  clock_gate #(
    .DRIVE (8)
  ) u_hold_gate (
    .clk         (aclk),
    .enable      (accept),
    .test_enable (scan_en),
    .reset       (areset),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (write_accept) begin
      req_write <= 1'b1;
      req_addr <= s_axi_awaddr;
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end else if (read_accept) begin
      req_write <= 1'b0;
      req_addr <= s_axi_araddr;
    end
  end

  // request level
  // An AXI reset leaves a raised request up until the core answers it, because the
  // core may already be serving it. The core reset drops it at once, since the
  // register file serves nothing while its reset flag is set.
  logic owed;
  logic answer;

  always_ff @(posedge aclk) begin
    if (core_in_reset || ack_seen) begin
      req <= 1'b0;
    end else if (accept) begin
      req <= 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    if (areset) begin
      owed <= 1'b0;
    end else if (accept) begin
      owed <= 1'b1;
    end else if (req && (ack_seen || core_in_reset)) begin
      owed <= 1'b0;
    end
  end

  assign answer = owed && req && (ack_seen || core_in_reset);

  // write response
  always_ff @(posedge aclk) begin
    if (areset) begin
      bvalid_flop <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (answer && req_write) begin
      bvalid_flop <= 1'b1;
      s_axi_bresp <= core_in_reset ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_bready) begin
      bvalid_flop <= 1'b0;
    end
  end

  assign s_axi_bvalid = bvalid_flop && !areset;

  // read response
  logic read_answer;
  logic rdata_clk;

  assign read_answer = answer && !req_write;

  always_ff @(posedge aclk) begin
    if (areset) begin
      rvalid_flop <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else if (read_answer) begin
      rvalid_flop <= 1'b1;
      s_axi_rresp <= core_in_reset ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_rready) begin
      rvalid_flop <= 1'b0;
    end
  end

  assign s_axi_rvalid = rvalid_flop && !areset;

  clock_gate #(
    .DRIVE (4)
  ) u_rdata_gate (
    .clk         (aclk),
    .enable      (read_answer),
    .test_enable (scan_en),
    .reset       (areset),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (areset || (read_answer && core_in_reset)) begin
      s_axi_rdata <= '0;
    end else if (read_answer) begin
      s_axi_rdata <= ack_rdata;
    end
  end

endmodule
