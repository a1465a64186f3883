// Counts the time steps in which a signal changes, and those without a core_clk rise.
`timescale 1ns/1ps
module view_monitor #(
  parameter NAME = "signal",
  parameter WIDTH = 1,
  parameter PRINT = 1                   // print each off-edge change
) (
  input  wire             core_clk,
  input  wire             armed,
  input  wire [WIDTH-1:0] value
);

  realtime last_edge = -1.0;
  realtime changed_at = 0.0;
  integer  changes = 0;
  integer  off_edge = 0;

  always @(posedge core_clk)
    last_edge = $realtime;

  // A change is judged 1 ps later, when every event of its time step has run,
  // because the reset pin and the clock can be scheduled in either order
  // within one step. Further changes in that step count as the same change.
  always @(value) begin
    changed_at = $realtime;
    #0.001;
    if (armed) begin
      changes = changes + 1;
      if (changed_at != last_edge) begin
        off_edge = off_edge + 1;
        if (PRINT)
          $display("%12.3f ns  %-34s changed %6.3f ns after core_clk rose", changed_at, NAME,
                   changed_at - last_edge);
      end
    end
  end

endmodule
