// ------------------------------------------------------------------------------
// builder_output.sv    east output FIFO and port register
// ------------------------------------------------------------------------------

module builder_output #(
    parameter int DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_early,
    input  logic        scan_en,

    input  logic        push,
    input  logic [63:0] push_data,
    input  logic [7:0]  push_keep,
    input  logic [8:0]  push_user,
    input  logic        push_last,

    output logic        seg_tvalid,
    input  logic        seg_tready,
    output logic [63:0] seg_tdata,
    output logic [7:0]  seg_tkeep,
    output logic [8:0]  seg_tuser,
    output logic        seg_tlast,

    output logic        taken,
    output logic        empty
);

    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS   = $clog2(DEPTH + 1);
    localparam int WIDTH        = 64 + 3 + 9 + 1;

    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   count;
    logic [DEPTH-1:0][WIDTH-1:0] entries;
    logic [WIDTH-1:0]        head;
    logic                    port_free;
    logic                    pop;
    logic [2:0]              push_top;
    logic [63:0]             head_data;
    logic [2:0]              head_top;
    logic [7:1]              keep_high;
    logic [8:0]              head_user;
    logic                    head_last;

    // Keep runs from lane 0, so an entry holds only its top lane
    always_comb begin
        push_top = 3'd0;
        for (int e = 1; e < 8; e++) begin
            if (push_keep[e]) begin
                push_top = 3'(e);
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------------

    // seg_tready only enables the port register and the read side
    assign port_free = ~seg_tvalid | seg_tready;
    assign pop       = port_free & (count != '0);

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
            taken         <= 1'b0;
        end else begin
            taken <= seg_tvalid & seg_tready;

            if (push) begin
                write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end

            if (pop) begin
                read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end

            count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
        end
    end

    // ------------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------------

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] entry;

        clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (push & (write_pointer == POINTER_BITS'(slot))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= {push_data, push_top, push_user, push_last};
        end

        assign entries[slot] = entry;
    end

    assign head = entries[read_pointer];

    // ------------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------------

    logic port_clk;

    always_ff @(posedge clk) begin
        if (rst_early) begin
            seg_tvalid <= 1'b0;
        end else if (port_free) begin
            seg_tvalid <= count != '0;
        end
    end

    clock_gate u_port_gate (
        .clk       (clk),
        .enable    (pop),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    assign {head_data, head_top, head_user, head_last} = head;

    // Lane 0 of every beat carries a byte, so only the upper seven enables are held.
    always_ff @(posedge port_clk) begin
        seg_tdata <= head_data;
        keep_high <= 7'h7f >> (3'd7 - head_top);
        seg_tuser <= head_user;
        seg_tlast <= head_last;
    end

    assign seg_tkeep = {keep_high, 1'b1};

    assign empty = (count == '0) & ~seg_tvalid;

endmodule
