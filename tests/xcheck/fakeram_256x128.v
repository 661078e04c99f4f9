// ------------------------------------------------------------------------------
// fakeram_256x128.v    four-state model of the 256x128 SRAM macro
// ------------------------------------------------------------------------------

// The kit's own model has a specify path that Icarus cannot parse. Words start
// unknown, and the read port keeps its last value while the macro is disabled.
// An unknown enable or address spoils what it might have written or read.
module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input       [7:0]   addr_in,
    input               we_in,
    input       [127:0] wd_in,
    input               clk,
    input               ce_in
);

    reg [127:0] memory [0:255];
    integer     word;

    always @(posedge clk) begin
        if (ce_in !== 1'b0) begin
            // write
            if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
                memory[addr_in] <= wd_in;
            else if (we_in !== 1'b0 && ^addr_in !== 1'bx)
                memory[addr_in] <= 128'bx;
            else if (we_in !== 1'b0)
                for (word = 0; word < 256; word = word + 1)
                    memory[word] <= 128'bx;

            // read
            if (ce_in === 1'b1)
                rd_out <= memory[addr_in];
            else
                rd_out <= 128'bx;
        end
    end

endmodule
