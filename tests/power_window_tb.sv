`timescale 1ns/1ps

// Runs the testbench and dumps the nets of the design for one window of the run
module power_window_tb;

  issue_queue_tb bench ();

  initial begin
    real   from_ns;
    real   to_ns;
    string file;

    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns) ||
        !$value$plusargs("window_vcd=%s", file) || to_ns <= from_ns) begin
      $display("WINDOW FAIL give +window_from_ns, +window_to_ns and +window_vcd");
      $finish;
    end

    // The flat netlist holds every net at its top, so one level is enough and the cell
    // models stay out of the file.
    #(from_ns);
    $dumpfile(file);
    $dumpvars(2, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;

    // The run ends with the window, so that the file ends at its last edge.
    $display("WINDOW dumped %0.3f to %0.3f ns", from_ns, to_ns);
    $finish;
  end

endmodule
