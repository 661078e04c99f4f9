// ------------------------------------------------------------------------------
// apb_core_port.sv    core-domain side of the APB command and counter crossings
// ------------------------------------------------------------------------------

module apb_core_port (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_early,
    input  logic         scan_en,

    input  logic         request,
    input  logic [3:0]   held_opcode,
    input  logic [7:0]   held_session,
    input  logic [7:0]   held_key_handle,
    input  logic [127:0] held_data,
    input  logic [63:0]  held_sequence,
    output logic         port_busy,
    output logic         port_ack,
    output logic [127:0] result_hold,
    output logic         result_error,

    input  logic         counter_ack,
    output logic         counter_request,
    output logic [79:0]  counter_hold,

    output logic         command_valid,
    output logic [3:0]   command_opcode,
    output logic [7:0]   command_session,
    output logic [7:0]   command_key_handle,
    output logic [127:0] command_data,
    output logic [63:0]  command_sequence,
    input  logic         command_done,
    input  logic         command_error,
    input  logic [127:0] command_result,
    input  logic [79:0]  counters
);

    // ------------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------------

    logic request_sync;
    logic counter_ack_sync;

    sync_2ff u_sync_request (
        .clk      (clk),
        .async_in (request),
        .sync_out (request_sync)
    );

    sync_2ff u_sync_counter_ack (
        .clk      (clk),
        .async_in (counter_ack),
        .sync_out (counter_ack_sync)
    );

    // ------------------------------------------------------------------------------
    // Restart
    // ------------------------------------------------------------------------------

    // A reset drops the port's levels while the APB side can still see them high for
    // up to three apb_pclk cycles. Held data that the APB side samples is therefore
    // not changed until 40 clk cycles after a reset, whatever its length.
    localparam int RESTART_CYCLES = 40;

    logic [5:0] restart_count;
    logic       restarted;

    assign restarted = restart_count == 6'(RESTART_CYCLES);

    always_ff @(posedge clk) begin
        if (rst) begin
            restart_count <= '0;
        end else if (~restarted) begin
            restart_count <= restart_count + 6'd1;
        end
    end

    // ------------------------------------------------------------------------------
    // Command handshake
    // ------------------------------------------------------------------------------

    // A reset leaves the port in recovery. A request still high at the end of the
    // restart belongs to a command that the reset aborted, so it is answered with an
    // error instead of being started again.
    logic recovering;
    logic command_take;
    logic result_take;
    logic lost_take;

    assign command_take = ~rst_early & ~recovering & ~port_busy & request_sync;
    assign result_take  = ~rst_early & port_busy & ~port_ack & command_done;
    assign lost_take    = ~rst_early & recovering & restarted & request_sync;

    always_ff @(posedge clk) begin
        if (rst) begin
            recovering    <= 1'b1;
            port_busy     <= 1'b0;
            port_ack      <= 1'b0;
            command_valid <= 1'b0;
        end else begin
            command_valid <= command_take;
            if (recovering) begin
                if (~request_sync) begin
                    recovering <= 1'b0;
                end else if (restarted) begin
                    recovering <= 1'b0;
                    port_busy  <= 1'b1;
                    port_ack   <= 1'b1;
                end
            end else if (command_take) begin
                port_busy <= 1'b1;
            end else if (result_take) begin
                port_ack <= 1'b1;
            end else if (port_ack & ~request_sync) begin
                port_busy <= 1'b0;
                port_ack  <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (lost_take) begin
            result_error <= 1'b1;
        end else if (result_take) begin
            result_error <= command_error;
        end
    end

    // ------------------------------------------------------------------------------
    // Command capture
    // ------------------------------------------------------------------------------

    logic command_clk;

    clock_gate u_gate_command (
        .clk       (clk),
        .enable    (command_take),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always_ff @(posedge command_clk) begin
        command_opcode     <= held_opcode;
        command_session    <= held_session;
        command_key_handle <= held_key_handle;
        command_data       <= held_data;
        command_sequence   <= held_sequence;
    end

    // ------------------------------------------------------------------------------
    // Result hold
    // ------------------------------------------------------------------------------

    logic result_clk;

    clock_gate u_gate_result (
        .clk       (clk),
        .enable    (result_take),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result_hold <= command_result;
    end

    // ------------------------------------------------------------------------------
    // Counter snapshot
    // ------------------------------------------------------------------------------

    logic counter_load;
    logic counter_clk;

    assign counter_load = ~rst_early & restarted & ~counter_request & ~counter_ack_sync;

    always_ff @(posedge clk) begin
        if (rst) begin
            counter_request <= 1'b0;
        end else if (counter_load) begin
            counter_request <= 1'b1;
        end else if (counter_ack_sync) begin
            counter_request <= 1'b0;
        end
    end

    clock_gate u_gate_counter (
        .clk       (clk),
        .enable    (counter_load),
        .scan_en   (scan_en),
        .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
        counter_hold <= counters;
    end

endmodule
