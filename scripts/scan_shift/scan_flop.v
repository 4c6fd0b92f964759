// Flop models for shift simulation
`timescale 1ns/1ps

// These stand in for every SDFH and DFFHQN size. The kit's models evaluate
// some twenty timing-check gates on each input change, which doubles the run
// time, and the small clock-to-output delay keeps a flop on a deeper clock
// branch from taking its neighbour's new value in the same time step.
module scan_flop (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK) begin
    QN <= #0.01 !(SE ? SI : D);
  end

endmodule

module plain_flop (
  output reg QN,
  input      D,
  input      CLK
);

  always @(posedge CLK) begin
    QN <= #0.01 !D;
  end

endmodule
