`timescale 1ns/1ps

// Both resets from an unknown start and a few quiet cycles, after which every control output must be 0 or 1
module reset_known_tb;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real AXI_PERIOD_NS = 2.222;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 6;
  localparam int CHECKED_CYCLES = 32;

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever #(AXI_PERIOD_NS / 2.0) s_axi_aclk = ~s_axi_aclk;
  end

  wire       disp_ready;
  wire [5:0] wake_valid;
  wire [3:0] iss_valid;
  wire       s_axi_awready;
  wire       s_axi_wready;
  wire       s_axi_bvalid;
  wire       s_axi_arready;
  wire       s_axi_rvalid;
  wire [7:0] scan_out;

  issue_queue dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .test_mode       (1'b0),
    .disp_valid      ('0),
    .disp_ready      (disp_ready),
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
    .wake_valid      (wake_valid),
    .wake_tag        (),
    .iss0_valid      (iss_valid[0]),
    .iss0_src0_valid (),
    .iss0_src0_tag   (),
    .iss0_src1_valid (),
    .iss0_src1_tag   (),
    .iss0_dst_valid  (),
    .iss0_dst_tag    (),
    .iss0_opcode     (),
    .iss0_imm        (),
    .iss0_rob        (),
    .iss1_valid      (iss_valid[1]),
    .iss1_src0_valid (),
    .iss1_src0_tag   (),
    .iss1_src1_valid (),
    .iss1_src1_tag   (),
    .iss1_dst_valid  (),
    .iss1_dst_tag    (),
    .iss1_opcode     (),
    .iss1_imm        (),
    .iss1_rob        (),
    .iss2_valid      (iss_valid[2]),
    .iss2_src0_valid (),
    .iss2_src0_tag   (),
    .iss2_src1_valid (),
    .iss2_src1_tag   (),
    .iss2_dst_valid  (),
    .iss2_dst_tag    (),
    .iss2_opcode     (),
    .iss2_imm        (),
    .iss2_rob        (),
    .iss2_mul        (),
    .iss3_valid      (iss_valid[3]),
    .iss3_src0_valid (),
    .iss3_src0_tag   (),
    .iss3_src1_valid (),
    .iss3_src1_tag   (),
    .iss3_dst_valid  (),
    .iss3_dst_tag    (),
    .iss3_opcode     (),
    .iss3_imm        (),
    .iss3_rob        (),
    .iss3_branch     (),
    .ld_valid        ('0),
    .ld_tag          ('0),
    .flush           (1'b0),
    .ctr_commit      ('0),
    .ctr_fetch       ('0),
    .s_axi_aclk      (s_axi_aclk),
    .s_axi_aresetn   (s_axi_aresetn),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    ('0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     ('0),
    .s_axi_wstrb     ('0),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b0),
    .s_axi_bresp     (),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    ('0),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b0),
    .s_axi_rdata     (),
    .s_axi_rresp     ()
  );

  localparam int CONTROLS = 24;

  function automatic logic [CONTROLS-1:0] controls();
    return {disp_ready, wake_valid, iss_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
            s_axi_rvalid, scan_out};
  endfunction

  function automatic string control_name(int bit_index);
    if (bit_index < 8) return $sformatf("scan_out[%0d]", bit_index);
    case (bit_index)
      8: return "s_axi_rvalid";
      9: return "s_axi_arready";
      10: return "s_axi_bvalid";
      11: return "s_axi_wready";
      12: return "s_axi_awready";
      23: return "disp_ready";
      default: ;
    endcase
    if (bit_index < 17) return $sformatf("iss%0d_valid", bit_index - 13);
    return $sformatf("wake_valid[%0d]", bit_index - 17);
  endfunction

  initial begin
    logic [CONTROLS-1:0] ever_unknown;
    int unknown;

    // Both resets held from time zero, then released apart from the clock edges
    repeat (RESET_CYCLES) @(posedge s_axi_aclk);
    #0.3;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    // Synchronizers release the logic two or three cycles later.
    repeat (SETTLE_CYCLES) @(posedge clk);

    ever_unknown = '0;
    repeat (CHECKED_CYCLES) begin
      @(negedge clk);
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if ($isunknown(controls()[bit_index])) ever_unknown[bit_index] = 1'b1;
      end
    end

    unknown = 0;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if (ever_unknown[bit_index]) begin
        unknown++;
        $display("unknown: %s", control_name(bit_index));
      end
    end
    $display("FIGURE unknown_control_outputs %0d", unknown);
    $finish;
  end

endmodule
