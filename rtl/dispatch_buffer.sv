// Two-bundle dispatch buffer and the steer stage.
// A bundle is written into the free slot and the head slot is steered in every
// later cycle until all its lanes are placed. Every source compares against the
// history (the buses of the previous cycle) when it is captured, in every cycle
// that it waits, and once more on its way to the queue in the steer cycle, so
// the entry comparators only need the live buses. Ready to rename is a register
// computed from the next buffer state.
module dispatch_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         flush,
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
  input  logic [5:0]   hist_valid,
  input  logic [41:0]  hist_tag,
  input  logic [3:0]   room,
  output logic [3:0]   write_valid,
  output logic [7:0]   write_kind,
  output logic [3:0]   write_src0_valid,
  output logic [27:0]  write_src0_tag,
  output logic [3:0]   write_src0_ready,
  output logic [3:0]   write_src1_valid,
  output logic [27:0]  write_src1_tag,
  output logic [3:0]   write_src1_ready,
  output logic [3:0]   write_dst_valid,
  output logic [27:0]  write_dst_tag,
  output logic [367:0] write_payload,
  output logic [3:0]   stall
);

  import iq_pkg::*;

  typedef struct packed {
    logic [1:0]  kind;
    logic        src0_valid;
    logic [6:0]  src0_tag;
    logic        src1_valid;
    logic [6:0]  src1_tag;
    logic        dst_valid;
    logic [6:0]  dst_tag;
    logic [PAYLOAD_WIDTH-1:0] payload;
  } op_t;

  logic [3:0] lane_valid [2];
  logic [3:0] ready0 [2];
  logic [3:0] ready1 [2];
  op_t        lane_op [2][4];
  logic       head;
  logic [1:0] slot_valid;

  assign slot_valid[0] = |lane_valid[0];
  assign slot_valid[1] = |lane_valid[1];

  // Incoming bundle
  logic       transfer;
  logic       tail;
  logic [1:0] capture;
  op_t        disp_op [4];

  assign transfer = disp_ready & |disp_valid & ~flush;
  assign tail = slot_valid[head] ? ~head : head;
  assign capture[0] = transfer & (tail == 1'b0);
  assign capture[1] = transfer & (tail == 1'b1);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      // Kind 3 is reserved and runs as ALU.
      disp_op[lane].kind = disp_kind[2*lane +: 2] == 2'd3 ? KIND_ALU : disp_kind[2*lane +: 2];
      disp_op[lane].src0_valid = disp_src0_valid[lane];
      disp_op[lane].src0_tag = disp_src0_tag[7*lane +: 7];
      disp_op[lane].src1_valid = disp_src1_valid[lane];
      disp_op[lane].src1_tag = disp_src1_tag[7*lane +: 7];
      disp_op[lane].dst_valid = disp_dst_valid[lane];
      disp_op[lane].dst_tag = disp_dst_tag[7*lane +: 7];
      disp_op[lane].payload = {disp_rob[8*lane +: 8], disp_imm[64*lane +: 64], disp_opcode[20*lane +: 20]};
    end
  end

  // History compare
  // An op offered in cycle N carries the broadcasts up to N-2. The capture
  // compare adds N-1, the waiting compare adds one more cycle each cycle, and
  // the steer cycle adds the cycle before it, so only one history stage is needed.
  function automatic logic in_history(input logic [6:0] tag, input logic [5:0] valid, input logic [41:0] tags);
    logic seen;
    seen = 1'b0;
    for (int bus = 0; bus < 6; bus++) begin
      seen = seen | (valid[bus] & (tags[7*bus +: 7] == tag));
    end
    return seen;
  endfunction

  logic [3:0] seen0 [2];
  logic [3:0] seen1 [2];
  logic [3:0] offered_ready0;
  logic [3:0] offered_ready1;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int lane = 0; lane < 4; lane++) begin
        seen0[slot][lane] = in_history(lane_op[slot][lane].src0_tag, hist_valid, hist_tag);
        seen1[slot][lane] = in_history(lane_op[slot][lane].src1_tag, hist_valid, hist_tag);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      offered_ready0[lane] = disp_src0_ready[lane] | in_history(disp_src0_tag[7*lane +: 7], hist_valid, hist_tag);
      offered_ready1[lane] = disp_src1_ready[lane] | in_history(disp_src1_tag[7*lane +: 7], hist_valid, hist_tag);
    end
  end

  // Head bundle
  logic [3:0] head_valid;
  logic [3:0] head_ready0;
  logic [3:0] head_ready1;
  logic [7:0] head_kind;
  op_t        head_op [4];

  always_comb begin
    head_valid = lane_valid[head];
    for (int lane = 0; lane < 4; lane++) begin
      head_op[lane] = lane_op[head][lane];
      head_ready0[lane] = ready0[head][lane] | seen0[head][lane] | ~head_op[lane].src0_valid;
      head_ready1[lane] = ready1[head][lane] | seen1[head][lane] | ~head_op[lane].src1_valid;
      head_kind[2*lane +: 2] = head_op[lane].kind;
    end
  end

  // Steer
  logic [15:0] queue_lane;
  logic        all_placed;
  logic [3:0]  placed;

  steer u_steer (
    .lane_valid (head_valid),
    .lane_kind  (head_kind),
    .room       (room),
    .queue_lane (queue_lane),
    .all_placed (all_placed),
    .stall      (stall)
  );

  always_comb begin
    placed = 4'b0000;
    for (int queue = 0; queue < 4; queue++) begin
      placed = placed | queue_lane[4*queue +: 4];
    end
  end

  // Writes to the queues
  always_comb begin
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      op_t  chosen;
      logic chosen_ready0;
      logic chosen_ready1;

      chosen = '0;
      chosen_ready0 = 1'b0;
      chosen_ready1 = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (queue_lane[4*queue + lane]) begin
          chosen = chosen | head_op[lane];
          chosen_ready0 = chosen_ready0 | head_ready0[lane];
          chosen_ready1 = chosen_ready1 | head_ready1[lane];
        end
      end

      write_valid[queue] = |queue_lane[4*queue +: 4];
      write_kind[2*queue +: 2] = chosen.kind;
      write_src0_valid[queue] = chosen.src0_valid;
      write_src0_tag[7*queue +: 7] = chosen.src0_tag;
      write_src0_ready[queue] = chosen_ready0;
      write_src1_valid[queue] = chosen.src1_valid;
      write_src1_tag[7*queue +: 7] = chosen.src1_tag;
      write_src1_ready[queue] = chosen_ready1;
      write_dst_valid[queue] = chosen.dst_valid;
      write_dst_tag[7*queue +: 7] = chosen.dst_tag;
      write_payload[PAYLOAD_WIDTH*queue +: PAYLOAD_WIDTH] = chosen.payload;
    end
  end

  // Slot state
  logic [3:0] lane_valid_next [2];
  logic       head_leaves;

  assign head_leaves = slot_valid[head] & all_placed;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      lane_valid_next[slot] = lane_valid[slot];
      if (flush) begin
        lane_valid_next[slot] = 4'b0000;
      end else if (capture[slot]) begin
        lane_valid_next[slot] = disp_valid;
      end else if (slot == int'(head)) begin
        lane_valid_next[slot] = lane_valid[slot] & ~placed;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic       control_clk;
    logic [3:0] valid_bits;
    logic [3:0] ready0_bits;
    logic [3:0] ready1_bits;

    clock_gate #(.DRIVE(2)) u_control_gate (
      .clk         (clk),
      .enable      (capture[slot] | slot_valid[slot]),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (reset) begin
        valid_bits <= 4'b0000;
      end else begin
        valid_bits <= lane_valid_next[slot];
      end
    end

    always_ff @(posedge control_clk) begin
      if (capture[slot]) begin
        ready0_bits <= offered_ready0;
        ready1_bits <= offered_ready1;
      end else begin
        ready0_bits <= ready0_bits | seen0[slot];
        ready1_bits <= ready1_bits | seen1[slot];
      end
    end

    assign lane_valid[slot] = valid_bits;
    assign ready0[slot] = ready0_bits;
    assign ready1[slot] = ready1_bits;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic data_clk;
      op_t  op;

      clock_gate #(.DRIVE(8)) u_data_gate (
        .clk         (clk),
        .enable      (capture[slot] & disp_valid[lane]),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge data_clk) begin
        op <= disp_op[lane];
      end

      assign lane_op[slot][lane] = op;
    end
  end

  // Head pointer and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 1'b0;
    end else begin
      head <= head ^ (head_leaves & ~flush);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      disp_ready <= 1'b1;
    end else begin
      disp_ready <= ~(|lane_valid_next[0] & |lane_valid_next[1]);
    end
  end

endmodule
