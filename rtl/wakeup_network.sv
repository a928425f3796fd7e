// Six wakeup buses, the load-return flops and the broadcast history.
// Buses 0 to 3 come straight from the issue ports, buses 4 and 5 from load
// returns registered beside the east pins. The history holds the buses of the
// previous cycle for the ops in the dispatch buffer, and is also the registered
// wakeup report to rename.
module wakeup_network (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        flush,
  input  logic [3:0]  port_bcast_valid,
  input  logic [27:0] port_bcast_tag,
  input  logic [1:0]  ld_valid,
  input  logic [13:0] ld_tag,
  output logic [5:0]  bus_valid,
  output logic [41:0] bus_tag,
  output logic [5:0]  hist_valid,
  output logic [41:0] hist_tag,
  output logic [5:0]  wake_valid,
  output logic [41:0] wake_tag
);

  // Load-return flops
  logic [1:0]  load_valid;
  logic [13:0] load_tag;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      load_valid <= 2'b00;
    end else begin
      load_valid <= ld_valid;
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_load
    logic       tag_clk;
    logic [6:0] tag;

    clock_gate #(.DRIVE(1)) u_tag_gate (
      .clk         (clk),
      .enable      (ld_valid[j]),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= ld_tag[7*j +: 7];
    end

    assign load_tag[7*j +: 7] = tag;
  end

  // Live buses
  assign bus_valid = {load_valid, port_bcast_valid};
  assign bus_tag = {load_tag, port_bcast_tag};

  // History
  // A port broadcast in a flush cycle belongs to a killed op, so it is left out
  // of the history and of the report to rename.
  logic [5:0] capture_valid;

  assign capture_valid = flush ? {bus_valid[5:4], 4'b0000} : bus_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      hist_valid <= '0;
    end else begin
      hist_valid <= capture_valid;
    end
  end

  // History tags, one gate a bus
  for (genvar k = 0; k < 6; k++) begin : g_history
    logic       hist_clk;
    logic [6:0] tag;

    clock_gate #(.DRIVE(1)) u_hist_gate (
      .clk         (clk),
      .enable      (capture_valid[k]),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (hist_clk)
    );

    always_ff @(posedge hist_clk) begin
      tag <= bus_tag[7*k +: 7];
    end

    assign hist_tag[7*k +: 7] = tag;
  end

  // Report to rename
  assign wake_valid = hist_valid;
  assign wake_tag = hist_tag;

endmodule
