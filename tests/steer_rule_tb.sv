`timescale 1ns/1ps

// At most one lane a queue from the steer unit, over all of its inputs
module steer_rule_tb;

  localparam int INPUTS = 1 << 16;

  logic [3:0]  lane_valid;
  logic [7:0]  lane_kind;
  logic [3:0]  room;
  logic [15:0] queue_lane;
  logic        all_placed;
  logic [3:0]  stall;

  steer dut (
    .lane_valid (lane_valid),
    .lane_kind  (lane_kind),
    .room       (room),
    .queue_lane (queue_lane),
    .all_placed (all_placed),
    .stall      (stall)
  );

  int    checked = 0;
  int    broken = 0;
  string first = "";

  initial begin
    for (int value = 0; value < INPUTS; value++) begin
      {room, lane_kind, lane_valid} = 16'(value);
      #1;
      checked++;

      // An unknown output counts against the rule.
      for (int queue = 0; queue < 4; queue++) begin
        logic [3:0] lanes;
        lanes = queue_lane[4*queue +: 4];
        if ($isunknown(lanes) || $countones(lanes) > 1) begin
          if (broken == 0)
            first = $sformatf("queue %0d takes lanes %b with lane_valid %b, lane_kind %b, room %b",
                              queue, lanes, lane_valid, lane_kind, room);
          broken++;
          break;
        end
      end
    end

    if (broken == 0 && checked == INPUTS) begin
      $display("PASS steer_rule at most one lane a queue in %0d of %0d inputs", checked, INPUTS);
    end else begin
      $display("FAIL steer_rule %0d of %0d inputs break the rule, the first: %s", broken, checked, first);
      $error("steer_rule failed");
    end
    $finish;
  end

endmodule
