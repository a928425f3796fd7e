`timescale 1ns/1ps

// Shifts a pattern through every scan chain of a netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int COMPARED_BITS = 256;
  localparam real PERIOD_NS = 10.0;

  logic       clock = 1'b0;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  always #(PERIOD_NS / 2.0) clock = ~clock;

  // Both clocks run the shift together, and every functional input is held low.
  issue_queue dut (
    .clk             (clock),
    .rst_n           (1'b1),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_mode       (test_mode),
    .disp_valid      ('0),
    .disp_ready      (),
    .disp_kind       ('0),
    .disp_src0_valid ('0),
    .disp_src0_tag   ('0),
    .disp_src0_ready ('0),
    .disp_src1_valid ('0),
    .disp_src1_tag   ('0),
    .disp_src1_ready ('0),
    .disp_dst_valid  ('0),
    .disp_dst_tag    ('0),
    .disp_opcode     ('0),
    .disp_imm        ('0),
    .disp_rob        ('0),
    .ld_valid        ('0),
    .ld_tag          ('0),
    .flush           (1'b0),
    .ctr_commit      ('0),
    .ctr_fetch       ('0),
    .s_axi_aclk      (clock),
    .s_axi_aresetn   (1'b1),
    .s_axi_awvalid   (1'b0),
    .s_axi_awaddr    ('0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wdata     ('0),
    .s_axi_wstrb     ('0),
    .s_axi_bready    (1'b0),
    .s_axi_arvalid   (1'b0),
    .s_axi_araddr    ('0),
    .s_axi_rready    (1'b0)
  );

  int lengths [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][$];
  logic observed [CHAINS][$];

  initial begin
    int longest;
    int cycles;
    int failed_chains;
    string summary;

    // Expected length and polarity of each chain, traced from the layout
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), inverted[chain])) begin
        $display("FAIL scan_shift no length or polarity given for chain %0d", chain);
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    cycles = longest + COMPARED_BITS;

    // Shift
    // Inputs change on the falling edge and outputs are sampled a nanosecond before the rising one.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom_range(0, 1);
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(PERIOD_NS / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
      end
      #(PERIOD_NS / 2.0 + 1.0);
    end

    // Compare
    // A chain of length L shows before edge C the bit that went in before edge C - L. The
    // first L samples are unknown when the flops start unknown.
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      int unknown;
      int leading_unknown;
      int first_wrong;

      length = lengths[chain];
      wrong = 0;
      unknown = 0;
      first_wrong = -1;
      for (int cycle = length; cycle < length + COMPARED_BITS; cycle++) begin
        logic expected;
        expected = pattern[chain][cycle - length] ^ inverted[chain];
        if ($isunknown(observed[chain][cycle])) unknown++;
        if (observed[chain][cycle] !== expected) begin
          wrong++;
          if (first_wrong < 0) first_wrong = cycle;
        end
      end
      leading_unknown = 0;
      while (leading_unknown < cycles && $isunknown(observed[chain][leading_unknown])) leading_unknown++;

      if (wrong == 0) begin
        $display("chain %0d: PASS length %0d, %s, %0d bits compared, unknown for the first %0d cycles",
                 chain, length, inverted[chain] ? "inverted" : "true", COMPARED_BITS, leading_unknown);
      end else begin
        failed_chains++;
        $display("chain %0d: FAIL length %0d, %s, %0d of %0d bits wrong (%0d unknown), first at cycle %0d, unknown for the first %0d cycles",
                 chain, length, inverted[chain] ? "inverted" : "true", wrong, COMPARED_BITS, unknown, first_wrong,
                 leading_unknown);
      end
    end

    summary = "";
    for (int chain = 0; chain < CHAINS; chain++) summary = {summary, $sformatf(" %0d", lengths[chain])};
    $display("%s scan_shift chains_passed %0d of %0d, lengths%s", failed_chains == 0 ? "PASS" : "FAIL",
             CHAINS - failed_chains, CHAINS, summary);
    $finish;
  end

endmodule
