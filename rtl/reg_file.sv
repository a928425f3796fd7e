// Control and status registers in the core clock domain.
// A request from the AXI side is served once, in the first cycle that its synchronized
// level is high: a write updates the addressed register under its byte strobes and a
// read loads ack_rdata, and ack then stays high until the request falls. Nothing is
// served while core_reset_flag is set, and a request that is already high when the
// core leaves reset is never served, so the AXI side answers it with SLVERR instead.
module reg_file (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        req,
  input  logic        req_write,
  // Address bits 1:0, data bits 31:16 and strobes 3:2 reach no register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        core_reset_flag,
  output logic        resize_en,
  output logic [2:0]  force_banks,
  output logic [3:0]  period_p,
  output logic [5:0]  down_threshold,
  output logic [15:0] up_threshold,
  output logic [7:0]  ratio_threshold,
  input  logic [3:0]  issued,
  input  logic [3:0]  stall,
  input  logic [3:0]  downsize_event,
  input  logic [3:0]  upsize_event,
  input  logic [3:0]  abandon_event,
  input  logic [15:0] status_open,
  input  logic [3:0]  status_closing_valid,
  input  logic [7:0]  status_closing_bank,
  input  logic [7:0]  status_alloc_bank
);

  localparam int NUM_QUEUES = iq_pkg::NUM_QUEUES;
  localparam int NUM_COUNTERS = 5;

  // core reset flag
  // One flop, set through reset and for 8 cycles after it, so that the AXI side
  // sees even a short rst_n pulse through its two-flop synchronizer. The 8 cycles
  // also outlast a request that the AXI side raised just before it saw the flag, as
  // long as s_axi_aclk runs at about 200 MHz or faster.
  logic [2:0] release_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_count <= '0;
      core_reset_flag <= 1'b1;
    end else begin
      if (release_count != 3'd7) begin
        release_count <= release_count + 3'd1;
      end
      core_reset_flag <= release_count != 3'd7;
    end
  end

  // request edge
  // The last request level resets high, so a request raised before or during the core
  // reset must fall and rise again before it is served.
  logic req_sync;
  logic req_last;
  logic serve;

  sync_bit u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      req_last <= 1'b1;
    end else begin
      req_last <= req_sync;
    end
  end

  assign serve = req_sync && !req_last && !core_reset_flag && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack <= 1'b0;
    end else if (serve) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // address decode
  logic       control_space;
  logic       queue_space;
  logic [2:0] word;
  logic [1:0] queue;
  logic       write_control;
  logic       write_period;
  logic       write_down;
  logic       write_up;
  logic       write_ratio;
  logic       write_config;

  assign control_space = req_addr[11:5] == 7'b000_0000;
  assign queue_space = req_addr[11:7] == 5'b0_0010;
  assign word = req_addr[4:2];
  assign queue = req_addr[6:5];

  assign write_control = serve && req_write && control_space && (word == 3'd0);
  assign write_period = serve && req_write && control_space && (word == 3'd1);
  assign write_down = serve && req_write && control_space && (word == 3'd2);
  assign write_up = serve && req_write && control_space && (word == 3'd3);
  assign write_ratio = serve && req_write && control_space && (word == 3'd4);
  assign write_config = write_control || write_period || write_down || write_up || write_ratio;

  // control registers
  logic config_clk;

  clock_gate #(
    .DRIVE (8)
  ) u_config_gate (
    .clk         (clk),
    .enable      (write_config),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      resize_en <= 1'b0;
      force_banks <= 3'd0;
      period_p <= 4'd4;
      down_threshold <= 6'd4;
      up_threshold <= 16'd64;
      ratio_threshold <= 8'd192;
    end else begin
      if (write_control && req_wstrb[0]) begin
        resize_en <= req_wdata[0];
        force_banks <= req_wdata[3:1];
      end
      if (write_period && req_wstrb[0]) begin
        period_p <= req_wdata[3:0];
      end
      if (write_down && req_wstrb[0]) begin
        down_threshold <= req_wdata[5:0];
      end
      if (write_up && req_wstrb[0]) begin
        up_threshold[7:0] <= req_wdata[7:0];
      end
      if (write_up && req_wstrb[1]) begin
        up_threshold[15:8] <= req_wdata[15:8];
      end
      if (write_ratio && req_wstrb[0]) begin
        ratio_threshold <= req_wdata[7:0];
      end
    end
  end

  // counter events
  // Events and the clear are registered together before they reach the counters, so
  // the clock gate enables come from flops and a clear still wins over an increment
  // of the same cycle.
  logic                    counter_clear;
  logic                    clear_last;
  logic [NUM_COUNTERS-1:0] event_now [NUM_QUEUES];
  logic [NUM_COUNTERS-1:0] event_last [NUM_QUEUES];

  assign counter_clear = write_control && req_wstrb[1] && req_wdata[8];

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      event_now[q] = {abandon_event[q], upsize_event[q], downsize_event[q], stall[q], issued[q]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_last <= 1'b0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        event_last[q] <= '0;
      end
    end else begin
      clear_last <= counter_clear;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        event_last[q] <= event_now[q];
      end
    end
  end

  // saturating counters
  logic [31:0] counter [NUM_QUEUES][NUM_COUNTERS];

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : gen_queue
    for (genvar k = 0; k < NUM_COUNTERS; k++) begin : gen_counter
      logic        counter_clk;
      logic [31:0] count;

      clock_gate #(
        .DRIVE (4)
      ) u_counter_gate (
        .clk         (clk),
        .enable      (event_last[q][k] || clear_last),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        if (reset || clear_last) begin
          count <= '0;
        end else if (event_last[q][k] && (count != 32'hFFFF_FFFF)) begin
          count <= count + 32'd1;
        end
      end

      assign counter[q][k] = count;
    end
  end

  // read data
  logic [31:0] read_value;
  logic [31:0] status_word;
  logic        rdata_clk;

  assign status_word = {22'd0, status_alloc_bank[2*queue+:2], 1'b0, status_closing_bank[2*queue+:2], status_closing_valid[queue], status_open[4*queue+:4]};

  always_comb begin
    read_value = '0;
    if (control_space) begin
      case (word)
        3'd0: read_value = {28'd0, force_banks, resize_en};
        3'd1: read_value = {28'd0, period_p};
        3'd2: read_value = {26'd0, down_threshold};
        3'd3: read_value = {16'd0, up_threshold};
        3'd4: read_value = {24'd0, ratio_threshold};
        default: read_value = '0;
      endcase
    end else if (queue_space) begin
      case (word)
        3'd0: read_value = status_word;
        3'd1: read_value = counter[queue][0];
        3'd2: read_value = counter[queue][1];
        3'd3: read_value = counter[queue][2];
        3'd4: read_value = counter[queue][3];
        3'd5: read_value = counter[queue][4];
        default: read_value = '0;
      endcase
    end
  end

  clock_gate #(
    .DRIVE (4)
  ) u_rdata_gate (
    .clk         (clk),
    .enable      (serve && !req_write),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (rdata_clk)
  );

  // The read data has no reset. The AXI side can still see the acknowledge of a read
  // served just before a core reset, and must then get that read's value, not zero.
  always_ff @(posedge rdata_clk) begin
    if (serve && !req_write) begin
      ack_rdata <= read_value;
    end
  end

endmodule
