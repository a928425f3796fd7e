// Age matrix with an oldest-request select.
// We keep one flop for each pair i < j, set while i is older than j, and read the
// lower half as its complement. In one cycle the elements marked in
// make_youngest_first become younger than the rest, and then those marked in
// make_youngest become the youngest. An element is granted when it requests and is
// older than every other requester, so the select is a flat AND-OR with no
// priority chain.
module age_matrix #(
  parameter int N = 8
) (
  input  logic           clk,
  input  logic           reset,
  input  logic [N-1:0]   make_youngest_first,
  input  logic [N-1:0]   make_youngest,
  input  logic [N-1:0]   request,
  output logic [N-1:0]   grant_oldest,
  output logic [N*N-1:0] older
);

  // pair flops
  for (genvar i = 0; i < N; i++) begin : gen_row
    assign older[i*N+i] = 1'b0;

    for (genvar j = i + 1; j < N; j++) begin : gen_column
      logic older_flop;
      logic older_next;

      always_comb begin
        older_next = older_flop;
        if (make_youngest_first[j] && !make_youngest_first[i]) begin
          older_next = 1'b1;
        end
        if (make_youngest_first[i] && !make_youngest_first[j]) begin
          older_next = 1'b0;
        end
        if (make_youngest[j] && !make_youngest[i]) begin
          older_next = 1'b1;
        end
        if (make_youngest[i] && !make_youngest[j]) begin
          older_next = 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          older_flop <= 1'b1;
        end else begin
          older_flop <= older_next;
        end
      end

      assign older[i*N+j] = older_flop;
      assign older[j*N+i] = !older_flop;
    end
  end

  // oldest request
  always_comb begin
    for (int i = 0; i < N; i++) begin
      grant_oldest[i] = request[i];
      for (int j = 0; j < N; j++) begin
        if (j != i) begin
          grant_oldest[i] = grant_oldest[i] & (!request[j] | older[i*N+j]);
        end
      end
    end
  end

endmodule
