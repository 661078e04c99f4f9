// ------------------------------------------------------------------------------
// reset_sync.sv    reset synchronizer, synchronous assert and release
// ------------------------------------------------------------------------------

module reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    output logic sync_rst_early,
    output logic sync_rst
);

    logic stage1_n;
    logic stage2_n;
    logic stage3_n;

    // Plain flops without a clear, so that assertion is synchronized as well and every
    // flop of the domain sees the reset at the same edge. The clock must run in reset.
    always_ff @(posedge clk) begin
        stage1_n <= async_rst_n;
        stage2_n <= stage1_n;
        stage3_n <= stage2_n;
    end

    // The early reset holds the ready outputs and new crossing requests off from one
    // cycle before the domain reset until the domain reset ends.
    assign sync_rst_early = ~stage2_n | ~stage3_n;
    assign sync_rst       = ~stage3_n;

endmodule
