// The steer unit with queue 0 open to every ALU lane of a cycle, so two ALU lanes
// can land there together. steer_rule must fail on it.
module steer (
  input  logic [3:0]  lane_valid,
  input  logic [7:0]  lane_kind,
  input  logic [3:0]  room,
  output logic [15:0] queue_lane,
  output logic        all_placed,
  output logic [3:0]  stall
);

  import iq_pkg::*;

  logic [3:0] taken;
  logic [3:0] free;
  logic [3:0] choice;
  logic [3:0] accepts;
  logic [1:0] kind;
  logic       blocked;

  always_comb begin
    taken = 4'b0000;
    blocked = 1'b0;
    stall = 4'b0000;
    queue_lane = '0;

    for (int lane = 0; lane < 4; lane++) begin
      kind = lane_kind[2*lane +: 2];
      free = room & ~taken;

      // Candidate queue
      choice = 4'b0000;
      accepts = 4'b1111;
      if (kind == KIND_MUL) begin
        choice = free & 4'b0100;
        accepts = 4'b0100;
      end else if (kind == KIND_BRANCH) begin
        choice = free & 4'b1000;
        accepts = 4'b1000;
      end else if (room[0]) begin
        choice = 4'b0001;
      end else if (free[1]) begin
        choice = 4'b0010;
      end else if (free[3]) begin
        choice = 4'b1000;
      end else if (free[2]) begin
        choice = 4'b0100;
      end

      // Place or stop
      if (lane_valid[lane] && !blocked) begin
        if (choice != 4'b0000) begin
          taken = taken | choice;
          for (int queue = 0; queue < 4; queue++) begin
            queue_lane[4*queue + lane] = choice[queue];
          end
        end else begin
          blocked = 1'b1;
          stall = accepts & ~room;
        end
      end
    end

    all_placed = ~blocked;
  end

endmodule
