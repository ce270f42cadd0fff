// Prints the time of each trigger of the chip testbench, for the power window.
module power_window;

  int triggers = 0;

  always @(posedge garfish_tb.trigger) begin
    triggers++;
    $display("WINDOW trigger %0d at %0.3f ns", triggers, $realtime);
  end

endmodule
