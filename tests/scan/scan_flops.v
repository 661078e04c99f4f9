// ------------------------------------------------------------------------------
// scan_flops.v    SDFH scan flops with a clock-to-QN delay
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

// The kit models switch QN in the time step of the clock edge. A flop whose
// clock passes more buffer and gate levels than its neighbour's can then take
// the neighbour's new value, so QN changes 10 ps after the edge here. The
// simulation script gives this model the name of each SDFH cell in the netlist.

module scan_flop (QN, D, SE, SI, CLK);
  output reg QN;
  input      D;
  input      SE;
  input      SI;
  input      CLK;

  always @(posedge CLK)
    QN <= #0.010 ~(SE ? SI : D);
endmodule
