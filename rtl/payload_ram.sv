// Payload memory of one queue, two 32x46 macros side by side
module payload_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [4:0]  write_row,
  input  logic [91:0] write_data,
  input  logic        read_enable,
  input  logic [4:0]  read_row,
  output logic [91:0] read_data
);

  logic [45:0] low_data;
  logic [45:0] high_data;

  fakeregfile_32x46 u_low (
    .rdata_out (low_data),
    .raddr_in  (read_row),
    .ren_in    (read_enable),
    .wdata_in  (write_data[45:0]),
    .waddr_in  (write_row),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  fakeregfile_32x46 u_high (
    .rdata_out (high_data),
    .raddr_in  (read_row),
    .ren_in    (read_enable),
    .wdata_in  (write_data[91:46]),
    .waddr_in  (write_row),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  assign read_data = {high_data, low_data};

endmodule
