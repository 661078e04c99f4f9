// ------------------------------------------------------------------------------
// fakeram_256x128.v    SRAM macro held idle for scan shift
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

// The read data stays unknown, so any path from it into a scan chain shows up
// as an X at scan_out. The chip enable must be low at every clock edge of the
// shift, and the first edge with it high or unknown is reported.
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [127:0] wd_in;
  input          clk;
  input          ce_in;

  reg            enabled = 1'b0;

  assign rd_out = {128{1'bx}};

  always @(posedge clk) begin
    if (ce_in !== 1'b0 && !enabled) begin
      $display("SRAM ENABLED %m ce_in %b at time %0t", ce_in, $realtime);
      enabled <= 1'b1;
    end
  end
endmodule
