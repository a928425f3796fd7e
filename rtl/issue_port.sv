// Read and issue stages of one port.
// The registered grant addresses the payload memory, the entry fields wait one
// cycle beside the memory read, and the issue register joins them with the
// memory word. Flush kills every stage, and fields only load behind their
// stage valid, so the outputs keep the last issued op.
module issue_port #(
  parameter int QUEUE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        grant_valid,
  input  logic [4:0]  grant_row,
  // Ports 0 and 1 leave the kind unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  grant_kind,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        grant_src0_valid,
  input  logic [6:0]  grant_src0_tag,
  input  logic        grant_src1_valid,
  input  logic [6:0]  grant_src1_tag,
  input  logic        grant_dst_valid,
  input  logic [6:0]  grant_dst_tag,
  output logic        read_enable,
  output logic [4:0]  read_row,
  input  logic [91:0] read_data,
  output logic        issue_valid,
  output logic        src0_valid,
  output logic [6:0]  src0_tag,
  output logic        src1_valid,
  output logic [6:0]  src1_tag,
  output logic        dst_valid,
  output logic [6:0]  dst_tag,
  output logic [19:0] opcode,
  output logic [63:0] imm,
  output logic [7:0]  rob,
  output logic [1:0]  kind,
  output logic        issued
);

  localparam int FIELD_WIDTH = 24;

  logic [FIELD_WIDTH-1:0] grant_fields;
  logic [FIELD_WIDTH-1:0] read_fields;
  logic [FIELD_WIDTH-1:0] data_fields;
  logic [FIELD_WIDTH-1:0] issue_fields;

  assign grant_fields = {grant_src0_valid, grant_src0_tag, grant_src1_valid, grant_src1_tag, grant_dst_valid, grant_dst_tag};

  // Stage valids
  logic read_valid;
  logic data_valid;
  logic read_next;
  logic data_next;
  logic issue_next;

  assign read_next = grant_valid & ~flush;
  assign data_next = read_valid & ~flush;
  assign issue_next = data_valid & ~flush;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      read_valid <= read_next;
      data_valid <= data_next;
      issue_valid <= issue_next;
    end
  end

  // Read stage
  logic read_clk;

  clock_gate #(.DRIVE(4)) u_read_gate (
    .clk         (clk),
    .enable      (read_next),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_row <= grant_row;
    read_fields <= grant_fields;
  end

  assign read_enable = read_valid;

  // Fields wait while the memory reads
  logic data_clk;

  clock_gate #(.DRIVE(4)) u_data_gate (
    .clk         (clk),
    .enable      (data_next),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_fields <= read_fields;
  end

  // Issue register
  logic issue_clk;

  clock_gate #(.DRIVE(8)) u_issue_gate (
    .clk         (clk),
    .enable      (issue_next),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_fields <= data_fields;
    opcode <= read_data[19:0];
    imm <= read_data[83:20];
    rob <= read_data[91:84];
  end

  assign {src0_valid, src0_tag, src1_valid, src1_tag, dst_valid, dst_tag} = issue_fields;
  assign issued = issue_valid;

  // Kind, kept only where the port carries more than one kind
  if (QUEUE == 2 || QUEUE == 3) begin : g_kind
    localparam int KIND_BIT = QUEUE - 2;

    logic read_special;
    logic data_special;
    logic issue_special;

    always_ff @(posedge read_clk) begin
      read_special <= grant_kind[KIND_BIT];
    end

    always_ff @(posedge data_clk) begin
      data_special <= read_special;
    end

    always_ff @(posedge issue_clk) begin
      issue_special <= data_special;
    end

    assign kind = QUEUE == 2 ? {1'b0, issue_special} : {issue_special, 1'b0};
  end else begin : g_alu_only
    assign kind = iq_pkg::KIND_ALU;
  end

endmodule
