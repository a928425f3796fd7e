`timescale 1ns/1ps

// Register file alone: a request that reaches its synchronizer one clk edge after the
// flag's returned copy is never served
module request_race_tb;

  localparam real CLK_PERIOD_NS = 1.111;
  localparam real ACLK_PERIOD_NS = 2.222;
  localparam real ARRIVAL_LATE_NS = 0.1;
  localparam logic [11:0] DOWN = 12'h008;
  localparam logic [5:0] DOWN_RESET = 6'd4;

  logic        clk = 1'b0;
  logic        reset = 1'b0;
  logic        req = 1'b0;
  logic        req_write = 1'b0;
  logic [11:0] req_addr = '0;
  logic [31:0] req_wdata = '0;
  logic [3:0]  req_wstrb = '0;
  logic        core_in_reset = 1'b0;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        core_reset_flag;
  logic        resize_en;
  logic [2:0]  force_banks;
  logic [3:0]  period_p;
  logic [5:0]  down_threshold;
  logic [15:0] up_threshold;
  logic [7:0]  ratio_threshold;

  // Half periods of 0.555 and 0.556 ns keep the period exact at 1 ps resolution
  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  reg_file dut (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .req                  (req),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .req_wstrb            (req_wstrb),
    .ack                  (ack),
    .ack_rdata            (ack_rdata),
    .core_reset_flag      (core_reset_flag),
    .core_in_reset        (core_in_reset),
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

  int    failures = 0;
  string trial_name = "start";

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL request_race %s (%0.3f ns): %s", trial_name, $realtime, message);
    $error("%s", message);
  endfunction

  function automatic void require(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // First flops of the two synchronizers, to confirm the arrival order
  realtime copy_arrival = -1.0;
  realtime request_arrival = -1.0;

  always @(posedge dut.u_reset_seen_sync.meta) copy_arrival = $realtime;
  always @(posedge dut.u_req_sync.meta) request_arrival = $realtime;

  // Nothing is served and no register moves while the raced request is up
  bit race_open = 1'b0;
  bit served_seen = 1'b0;
  bit written_seen = 1'b0;
  bit raced_done = 1'b0;

  always @(posedge clk) begin
    #0.05;
    if (race_open) begin
      if (ack !== 1'b0 && !served_seen) begin
        served_seen = 1'b1;
        fail("the request raised with the flag's copy was served (ack rose)");
      end
      if (down_threshold !== DOWN_RESET && !written_seen) begin
        written_seen = 1'b1;
        fail($sformatf("the request raised with the flag's copy wrote the register, which holds %0d", down_threshold));
      end
    end
  end

  // Waits on ack, or on the flag with flag set
  task automatic wait_for(bit flag, logic level, int cycles, string what);
    int waited = 0;
    while ((flag ? core_reset_flag : ack) !== level && waited < cycles) begin
      @(posedge clk);
      #0.05;
      waited++;
    end
    if ((flag ? core_reset_flag : ack) !== level) fail($sformatf("%s within %0d clk cycles", what, cycles));
  endtask

  // A request that rises after the flag has fallen is served once: a write and then a read
  task automatic request(logic write, logic [5:0] value, input real phase);
    req_write = write;
    req_addr = DOWN;
    req_wdata = 32'(value);
    req_wstrb = 4'hF;
    @(posedge clk);
    #(phase);
    req = 1'b1;
    wait_for(1'b0, 1'b1, 6, $sformatf("the %s after the flag fell was not served", write ? "write" : "read"));
    if (write) require(down_threshold === value, $sformatf("the write after the flag fell left %0d, not %0d", down_threshold, value));
    else require(ack_rdata[5:0] === value, $sformatf("the read after the flag fell returned %0d, not %0d", ack_rdata[5:0], value));
    #(ACLK_PERIOD_NS);
    req = 1'b0;
    wait_for(1'b0, 1'b0, 6, "ack did not fall after the request");
  endtask

  // One core reset, then the flag's copy and a write rising together at phase ns into a
  // clk cycle, the write's arrival one clk period and a little later
  task automatic trial(real phase, logic [5:0] race_value, logic [5:0] normal_value);
    trial_name = $sformatf("phase %0.2f ns", phase);
    served_seen = 1'b0;
    written_seen = 1'b0;

    // core reset
    @(posedge clk);
    #0.1;
    reset = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    reset = 1'b0;
    repeat (6) @(posedge clk);
    #0.05;
    require(core_reset_flag === 1'b1, "the flag fell before the AXI side's copy rose");
    require(down_threshold === DOWN_RESET, "the register did not reset");

    // the raced write, its fields settled first
    req_write = 1'b1;
    req_addr = DOWN;
    req_wdata = 32'(race_value);
    req_wstrb = 4'hF;
    @(posedge clk);
    #(phase);
    race_open = 1'b1;
    copy_arrival = -1.0;
    request_arrival = -1.0;
    core_in_reset = 1'b1;
    raced_done = 1'b0;
    fork
      begin
        #(CLK_PERIOD_NS + ARRIVAL_LATE_NS);
        req = 1'b1;
        #(ACLK_PERIOD_NS);
        req = 1'b0;
        raced_done = 1'b1;
      end
    join_none

    // The AXI side lets go two of its periods after the flag falls.
    wait_for(1'b1, 1'b0, 8, "the flag did not fall after its copy rose");
    #(2.0 * ACLK_PERIOD_NS);
    core_in_reset = 1'b0;
    wait (raced_done);
    repeat (6) @(posedge clk);
    #0.05;
    race_open = 1'b0;

    if (copy_arrival < 0.0 || request_arrival < 0.0)
      fail("a synchronizer never took its input");
    else if (request_arrival - copy_arrival < 0.5 * CLK_PERIOD_NS || request_arrival - copy_arrival > 1.5 * CLK_PERIOD_NS)
      fail($sformatf("the request reached its synchronizer %0.3f ns after the copy, not one clk edge", request_arrival - copy_arrival));
    require(ack === 1'b0, "ack is high after the raced request fell");
    require(core_reset_flag === 1'b0, "the flag rose again without a core reset");

    $display("INFO request_race %s: the copy reached its synchronizer at %0.3f ns and the request at %0.3f ns, %s",
             trial_name, copy_arrival, request_arrival, served_seen || written_seen ? "served" : "not served");

    // a request raised after the flag has fallen
    request(1'b1, normal_value, phase);
    request(1'b0, normal_value, phase);
  endtask

  initial begin
    fork
      begin
        #2000.0;
        fail("watchdog: the bench did not end within 2000 ns");
        $display("BENCH FAIL %0d failures", failures);
        $finish;
      end
    join_none
    repeat (3) @(posedge clk);
    trial(0.2, 6'd42, 6'd21);
    trial(0.55, 6'd43, 6'd22);
    trial(0.9, 6'd44, 6'd23);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
