// Sample timer and commit-over-fetch ratio shared by the four resize controllers.
// A 6-bit cycle counter gives a sample in every 64th cycle after core reset, and a
// sample counter ends the decision period at the sample that makes it reach 2^P.
// The core's commit and fetch counts are registered at the pins and summed over a
// window as long as the period, and the ratio commit_sum * 256 >= threshold *
// fetch_sum is registered every cycle, so the window ends two cycles before the
// period does.
module resize_timer (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic [2:0] ctr_commit,
  input  logic [2:0] ctr_fetch,
  input  logic [3:0] period_p,
  input  logic [7:0] ratio_threshold,
  output logic       sample,
  output logic       period_end,
  output logic       ratio_high
);

  // cycle counter
  logic [5:0] cycle_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 6'd1;
    end
  end

  assign sample = &cycle_count;

  // samples in the period
  logic [3:0] period_shift;
  logic [9:0] last_sample;
  logic [9:0] sample_count;
  logic       sample_clk;

  assign period_shift = (period_p > 4'd10) ? 4'd10 : period_p;
  assign last_sample = 10'((11'd1 << period_shift) - 11'd1);

  // A count already past the last sample, left by a smaller P written mid-period,
  // ends the period at the next sample instead of running on until it wraps.
  assign period_end = sample && (sample_count >= last_sample);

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
      sample_count <= '0;
    end else if (sample) begin
      sample_count <= sample_count + 10'd1;
    end
  end

  // core counter inputs
  logic [2:0] commit_last;
  logic [2:0] fetch_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_last <= '0;
      fetch_last <= '0;
    end else begin
      commit_last <= ctr_commit;
      fetch_last <= ctr_fetch;
    end
  end

  // period sums
  // A period is at most 1,024 samples of 64 cycles at 7 ops a cycle, which fits 19 bits.
  logic [18:0] commit_sum;
  logic [18:0] fetch_sum;
  logic [18:0] commit_total;
  logic [18:0] fetch_total;
  logic        sum_enable;
  logic        sum_clk;

  assign commit_total = commit_sum + 19'(commit_last);
  assign fetch_total = fetch_sum + 19'(fetch_last);
  assign sum_enable = (commit_last != 3'd0) || (fetch_last != 3'd0) || sample;

  clock_gate #(
    .DRIVE (8)
  ) u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (sum_clk)
  );

  // The count of the cycle before the period end opens the next window, so no
  // input is lost between windows.
  always_ff @(posedge sum_clk) begin
    if (reset) begin
      commit_sum <= '0;
      fetch_sum <= '0;
    end else if (period_end) begin
      commit_sum <= 19'(commit_last);
      fetch_sum <= 19'(fetch_last);
    end else begin
      commit_sum <= commit_total;
      fetch_sum <= fetch_total;
    end
  end

  // ratio
  // Registered to keep the multiplier off the close decision.
  logic [26:0] commit_scaled;
  logic [26:0] fetch_scaled;

  assign commit_scaled = {commit_total, 8'd0};
  assign fetch_scaled = 27'(ratio_threshold) * 27'(fetch_total);

  always_ff @(posedge clk) begin
    if (reset) begin
      ratio_high <= 1'b0;
    end else begin
      ratio_high <= (fetch_total != 19'd0) && (commit_scaled >= fetch_scaled);
    end
  end

endmodule
