// Activity of one window of a bench run
module power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  hylia_drn_tb bench ();

  // End the run at the window's end. The simulator records activity from the window's start.
  initial begin
    real from_ns;
    real to_ns;
    if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $fatal(1, "power: give +from_ns and +to_ns, from_ns before to_ns");
    end
    #(from_ns);
    $display("power: window from %0.3f ns", from_ns);
    #(to_ns - from_ns);
    $display("power: window to %0.3f ns", to_ns);
    $finish;
  end

endmodule
