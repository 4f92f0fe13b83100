// ============================================================================
// power_window.sv : ends a bench run at the end of its power window
// ============================================================================
`timescale 1ns/1ps

module power_window;

  real stop_ns;

  initial begin
    if ($value$plusargs("power_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER-WINDOW END %0.3f", $realtime);
      $finish;
    end
  end

endmodule
