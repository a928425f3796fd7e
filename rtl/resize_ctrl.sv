// Resize controller of one queue.
// Each sample adds the queue's valid entries to an occupancy sum, and at the end of a
// decision period the oldest open bank that is not the allocation bank starts to close
// when the average is below the downsize threshold and the commit-over-fetch ratio is
// not high. A closing bank goes dark after the first cycle that it starts empty, and
// the close is abandoned if the bank still holds an op after 4,096 cycles. Full-queue
// stalls past the upsize threshold abandon a close under way or reopen the
// lowest-numbered dark bank as the youngest.
module resize_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        resize_en,
  input  logic [2:0]  force_banks,
  input  logic [5:0]  down_threshold,
  input  logic [15:0] up_threshold,
  input  logic [3:0]  period_p,
  input  logic        sample,
  input  logic        period_end,
  input  logic        ratio_high,
  input  logic [5:0]  valid_count,
  input  logic        stall,
  input  logic [3:0]  bank_empty,
  input  logic [1:0]  alloc_bank,
  input  logic [3:0]  close_candidate,
  output logic [3:0]  bank_dark,
  output logic [3:0]  bank_closing,
  output logic [3:0]  bank_reopen,
  output logic        downsize_event,
  output logic        upsize_event,
  output logic        abandon_event
);

  // modes
  logic [2:0] forced_count;
  logic       automatic_mode;
  logic       forced_mode;

  assign forced_count = (force_banks > 3'd4) ? 3'd4 : force_banks;
  assign automatic_mode = resize_en && (forced_count == 3'd0);
  assign forced_mode = resize_en && (forced_count != 3'd0);

  // bank summary
  logic [3:0] open_banks;
  logic [2:0] open_count;
  logic [3:0] lowest_dark;
  logic       dark_any;
  logic       closing_any;
  logic       closing_empty;
  logic [3:0] close_bank;

  assign open_banks = ~bank_dark & ~bank_closing;
  assign open_count = 3'(open_banks[0]) + 3'(open_banks[1]) + 3'(open_banks[2]) + 3'(open_banks[3]);
  assign lowest_dark = bank_dark & (~bank_dark + 4'd1);
  assign dark_any = bank_dark != 4'd0;
  assign closing_any = bank_closing != 4'd0;
  assign closing_empty = (bank_closing & bank_empty) != 4'd0;

  // The candidate never names the allocation bank, and we mask it once more here
  // because closing the bank that takes new ops would leave the queue with no room.
  assign close_bank = close_candidate & ~(4'd1 << alloc_bank);

  // occupancy over the period
  // The average (sum >> P) is below the threshold exactly when the sum is below the
  // threshold shifted left by P, which keeps the shifter off the valid_count path.
  // The count is registered first, so a sample takes the entries as they stood at
  // the start of the cycle before it.
  logic [3:0]  period_shift;
  logic [5:0]  sampled_count;
  logic [15:0] occupancy_sum;
  logic [16:0] occupancy_total;
  logic [16:0] down_limit;
  logic        occupancy_low;
  logic        sample_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      sampled_count <= '0;
    end else begin
      sampled_count <= valid_count;
    end
  end

  assign period_shift = (period_p > 4'd10) ? 4'd10 : period_p;
  assign occupancy_total = 17'(occupancy_sum) + 17'(sampled_count);
  assign down_limit = 17'(down_threshold) << period_shift;
  assign occupancy_low = occupancy_total < down_limit;

  clock_gate #(
    .DRIVE (2)
  ) u_sample_gate (
    .clk         (clk),
    .enable      (sample),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (reset || period_end) begin
      occupancy_sum <= '0;
    end else if (sample) begin
      occupancy_sum <= occupancy_total[15:0];
    end
  end

  // full-queue stalls
  logic [15:0] stall_count;
  logic        stall_pass;
  logic        stall_clk;

  assign stall_pass = stall && (stall_count >= up_threshold);

  clock_gate #(
    .DRIVE (2)
  ) u_stall_gate (
    .clk         (clk),
    .enable      (stall || sample),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (stall_clk)
  );

  always_ff @(posedge stall_clk) begin
    if (reset || period_end || stall_pass) begin
      stall_count <= '0;
    end else if (stall) begin
      stall_count <= stall_count + 16'd1;
    end
  end

  // decisions
  logic       upsize_abandon;
  logic       upsize_open;
  logic       automatic_close;
  logic       forced_close;
  logic       forced_open;
  logic       start_close;
  logic [3:0] open_bank;
  logic       close_expired;
  logic       abandon;
  logic       go_dark;
  logic [11:0] close_timer;

  assign upsize_abandon = automatic_mode && stall_pass && closing_any;
  assign upsize_open = automatic_mode && stall_pass && !closing_any && dark_any;

  assign automatic_close = automatic_mode && period_end && occupancy_low && !ratio_high
                         && (open_count > 3'd1) && !closing_any;
  assign forced_close = forced_mode && period_end && (open_count > forced_count) && !closing_any;
  assign forced_open = forced_mode && period_end && (open_count < forced_count) && dark_any;
  assign start_close = (automatic_close || forced_close) && (close_bank != 4'd0);
  assign open_bank = (upsize_open || forced_open) ? lowest_dark : 4'd0;

  assign close_expired = closing_any && (&close_timer) && !closing_empty;
  assign abandon = upsize_abandon || close_expired;

  // An upsize in the cycle that the closing bank starts empty still abandons the
  // close, because the bank is closing until the end of that cycle.
  assign go_dark = closing_empty && !upsize_abandon;

  // The reopened bank pulses here in the decision cycle, while it still reads dark,
  // so the queue can make it the youngest at the same edge that opens it.
  assign bank_reopen = open_bank;

  // close timer
  // The timer reads 0 in the first closing cycle E+1, so 4095 marks cycle E+4096.
  // Its gate opens on every sample rather than on the close decision itself, which
  // keeps the ratio multiplier and the period compare off the gate enable.
  logic timer_clk;

  clock_gate #(
    .DRIVE (2)
  ) u_timer_gate (
    .clk         (clk),
    .enable      (sample || closing_any),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (reset || start_close) begin
      close_timer <= '0;
    end else if (closing_any) begin
      close_timer <= close_timer + 12'd1;
    end
  end

  // bank state and events
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_dark <= '0;
      bank_closing <= '0;
      downsize_event <= 1'b0;
      upsize_event <= 1'b0;
      abandon_event <= 1'b0;
    end else begin
      if (start_close) begin
        bank_closing <= close_bank;
      end else if (abandon || go_dark) begin
        bank_closing <= '0;
      end

      if (go_dark) begin
        bank_dark <= (bank_dark & ~open_bank) | bank_closing;
      end else begin
        bank_dark <= bank_dark & ~open_bank;
      end

      downsize_event <= start_close;
      upsize_event <= open_bank != 4'd0;
      abandon_event <= abandon;
    end
  end

endmodule
