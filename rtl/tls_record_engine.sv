// ------------------------------------------------------------------------------
// tls_record_engine.sv    TLS 1.3 record encryption engine, top level
// ------------------------------------------------------------------------------

module tls_record_engine #(
    parameter int AES_CORES = 3
) (
    // ------------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------------
    input  logic         clk,
    input  logic         rst_n,
    input  logic         apb_pclk,
    input  logic         apb_presetn,

    // ------------------------------------------------------------------------------
    // West: payload and descriptors
    // ------------------------------------------------------------------------------
    input  logic         pay_tvalid,
    output logic         pay_tready,
    input  logic [63:0]  pay_tdata,
    input  logic [7:0]   pay_tkeep,
    input  logic         pay_tlast,
    input  logic [7:0]   pay_tuser,
    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [47:0]  desc_data,

    // ------------------------------------------------------------------------------
    // East: segments
    // ------------------------------------------------------------------------------
    output logic         seg_tvalid,
    input  logic         seg_tready,
    output logic [63:0]  seg_tdata,
    output logic [7:0]   seg_tkeep,
    output logic [8:0]   seg_tuser,
    output logic         seg_tlast,

    // ------------------------------------------------------------------------------
    // South: APB, interrupt and test
    // ------------------------------------------------------------------------------
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    output logic         irq,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    // ------------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------------
    logic rst;
    logic rst_early;
    logic apb_rst;
    logic apb_rst_early;
    logic core_sync_rst;
    logic core_sync_rst_early;
    logic apb_sync_rst;
    logic apb_sync_rst_early;

    reset_sync u_core_reset_sync (
        .clk            (clk),
        .async_rst_n    (rst_n),
        .sync_rst_early (core_sync_rst_early),
        .sync_rst       (core_sync_rst)
    );

    reset_sync u_apb_reset_sync (
        .clk            (apb_pclk),
        .async_rst_n    (apb_presetn),
        .sync_rst_early (apb_sync_rst_early),
        .sync_rst       (apb_sync_rst)
    );

    // The reset synchronizers stay out of the scan chains, so test mode holds the
    // domain resets off and leaves every other flop to the chains.
    assign rst           = core_sync_rst & ~test_mode;
    assign rst_early     = core_sync_rst_early & ~test_mode;
    assign apb_rst       = apb_sync_rst & ~test_mode;
    assign apb_rst_early = apb_sync_rst_early & ~test_mode;

    // The chains are stitched after placement and replace these ties.
    assign scan_out = 9'd0;

    // ------------------------------------------------------------------------------
    // Unit wires
    // ------------------------------------------------------------------------------
    logic                              command_valid;
    logic [3:0]                        command_opcode;
    logic [7:0]                        command_session;
    logic [7:0]                        command_key_handle;
    logic [127:0]                      command_data;
    logic [63:0]                       command_sequence;
    logic                              command_done;
    logic                              command_error;
    logic [127:0]                      command_result;
    logic [79:0]                       counters;

    logic                              portion_valid;
    logic                              portion_ready;
    logic [7:0]                        portion_session;
    logic [7:0]                        portion_key_handle;
    logic [14:0]                       portion_record_length;
    logic [14:0]                       portion_start;
    logic [14:0]                       portion_end;
    logic                              portion_segment_first;
    logic                              portion_segment_last;
    logic                              portion_drop;

    logic                              keystream_valid;
    logic                              keystream_ready;
    logic [127:0]                      keystream_block;
    logic                              keystream_j0;

    logic                              context_load_valid;
    logic [7:0]                        context_load_session;
    logic [7:0]                        context_load_key_handle;
    logic                              context_load_done;
    logic [127:0]                      context_load_hash;
    logic [127:0]                      context_load_mask;
    logic [127:0]                      context_load_block;
    logic [127:0]                      context_load_subkey;
    logic                              context_save_valid;
    logic [7:0]                        context_save_session;
    logic [127:0]                      context_save_hash;
    logic [127:0]                      context_save_mask;
    logic [127:0]                      context_save_block;

    logic                              flush;
    logic                              flush_done;
    logic                              builder_idle;
    logic                              error_length;
    logic                              error_user;

    logic [AES_CORES-1:0]              aes_job_valid;
    logic [AES_CORES-1:0]              aes_job_ready;
    logic [127:0]                      aes_job_key;
    logic [127:0]                      aes_job_block;
    logic [AES_CORES-1:0]              aes_result_valid;
    logic [AES_CORES-1:0][127:0]       aes_result_block;

    logic                              ghash_h_load;
    logic [127:0]                      ghash_h_value;
    logic                              ghash_job_valid;
    logic [2:0]                        ghash_job_kind;
    logic [127:0]                      ghash_job_block;
    logic                              ghash_job_ready;
    logic [127:0]                      ghash_y_value;
    logic                              ghash_result_valid;
    logic [127:0]                      ghash_result_value;

    // ------------------------------------------------------------------------------
    // APB registers
    // ------------------------------------------------------------------------------
    apb_registers u_apb_registers (
        .clk                (clk),
        .rst                (rst),
        .rst_early          (rst_early),
        .apb_pclk           (apb_pclk),
        .apb_rst            (apb_rst),
        .apb_rst_early      (apb_rst_early),
        .scan_en            (scan_en),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .irq                (irq),
        .command_valid      (command_valid),
        .command_opcode     (command_opcode),
        .command_session    (command_session),
        .command_key_handle (command_key_handle),
        .command_data       (command_data),
        .command_sequence   (command_sequence),
        .command_done       (command_done),
        .command_error      (command_error),
        .command_result     (command_result),
        .counters           (counters)
    );

    // ------------------------------------------------------------------------------
    // Context controller
    // ------------------------------------------------------------------------------
    context_controller #(
        .AES_CORES (AES_CORES)
    ) u_context_controller (
        .clk                     (clk),
        .rst                     (rst),
        .rst_early               (rst_early),
        .scan_en                 (scan_en),
        .desc_valid              (desc_valid),
        .desc_ready              (desc_ready),
        .desc_data               (desc_data),
        .portion_valid           (portion_valid),
        .portion_ready           (portion_ready),
        .portion_session         (portion_session),
        .portion_key_handle      (portion_key_handle),
        .portion_record_length   (portion_record_length),
        .portion_start           (portion_start),
        .portion_end             (portion_end),
        .portion_segment_first   (portion_segment_first),
        .portion_segment_last    (portion_segment_last),
        .portion_drop            (portion_drop),
        .keystream_valid         (keystream_valid),
        .keystream_ready         (keystream_ready),
        .keystream_block         (keystream_block),
        .keystream_j0            (keystream_j0),
        .context_load_valid      (context_load_valid),
        .context_load_session    (context_load_session),
        .context_load_key_handle (context_load_key_handle),
        .context_load_done       (context_load_done),
        .context_load_hash       (context_load_hash),
        .context_load_mask       (context_load_mask),
        .context_load_block      (context_load_block),
        .context_load_subkey     (context_load_subkey),
        .context_save_valid      (context_save_valid),
        .context_save_session    (context_save_session),
        .context_save_hash       (context_save_hash),
        .context_save_mask       (context_save_mask),
        .context_save_block      (context_save_block),
        .flush                   (flush),
        .flush_done              (flush_done),
        .builder_idle            (builder_idle),
        .error_length            (error_length),
        .error_user              (error_user),
        .command_valid           (command_valid),
        .command_opcode          (command_opcode),
        .command_session         (command_session),
        .command_key_handle      (command_key_handle),
        .command_data            (command_data),
        .command_sequence        (command_sequence),
        .command_done            (command_done),
        .command_error           (command_error),
        .command_result          (command_result),
        .counters                (counters),
        .aes_job_valid           (aes_job_valid),
        .aes_job_ready           (aes_job_ready),
        .aes_job_key             (aes_job_key),
        .aes_job_block           (aes_job_block),
        .aes_result_valid        (aes_result_valid),
        .aes_result_block        (aes_result_block)
    );

    // ------------------------------------------------------------------------------
    // AES cores
    // ------------------------------------------------------------------------------
    for (genvar core = 0; core < AES_CORES; core++) begin : g_aes
        aes_core u_aes_core (
            .clk          (clk),
            .rst          (rst),
            .scan_en      (scan_en),
            .job_valid    (aes_job_valid[core]),
            .job_ready    (aes_job_ready[core]),
            .job_key      (aes_job_key),
            .job_block    (aes_job_block),
            .result_valid (aes_result_valid[core]),
            .result_block (aes_result_block[core])
        );
    end

    // ------------------------------------------------------------------------------
    // GHASH unit
    // ------------------------------------------------------------------------------
    ghash_unit u_ghash_unit (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .h_load       (ghash_h_load),
        .h_value      (ghash_h_value),
        .job_valid    (ghash_job_valid),
        .job_kind     (ghash_job_kind),
        .job_block    (ghash_job_block),
        .job_ready    (ghash_job_ready),
        .y_value      (ghash_y_value),
        .result_valid (ghash_result_valid),
        .result_value (ghash_result_value)
    );

    // ------------------------------------------------------------------------------
    // Record builder
    // ------------------------------------------------------------------------------
    record_builder u_record_builder (
        .clk                     (clk),
        .rst                     (rst),
        .rst_early               (rst_early),
        .scan_en                 (scan_en),
        .pay_tvalid              (pay_tvalid),
        .pay_tready              (pay_tready),
        .pay_tdata               (pay_tdata),
        .pay_tkeep               (pay_tkeep),
        .pay_tlast               (pay_tlast),
        .pay_tuser               (pay_tuser),
        .seg_tvalid              (seg_tvalid),
        .seg_tready              (seg_tready),
        .seg_tdata               (seg_tdata),
        .seg_tkeep               (seg_tkeep),
        .seg_tuser               (seg_tuser),
        .seg_tlast               (seg_tlast),
        .portion_valid           (portion_valid),
        .portion_ready           (portion_ready),
        .portion_session         (portion_session),
        .portion_key_handle      (portion_key_handle),
        .portion_record_length   (portion_record_length),
        .portion_start           (portion_start),
        .portion_end             (portion_end),
        .portion_segment_first   (portion_segment_first),
        .portion_segment_last    (portion_segment_last),
        .portion_drop            (portion_drop),
        .keystream_valid         (keystream_valid),
        .keystream_ready         (keystream_ready),
        .keystream_block         (keystream_block),
        .keystream_j0            (keystream_j0),
        .context_load_valid      (context_load_valid),
        .context_load_session    (context_load_session),
        .context_load_key_handle (context_load_key_handle),
        .context_load_done       (context_load_done),
        .context_load_hash       (context_load_hash),
        .context_load_mask       (context_load_mask),
        .context_load_block      (context_load_block),
        .context_load_subkey     (context_load_subkey),
        .context_save_valid      (context_save_valid),
        .context_save_session    (context_save_session),
        .context_save_hash       (context_save_hash),
        .context_save_mask       (context_save_mask),
        .context_save_block      (context_save_block),
        .flush                   (flush),
        .flush_done              (flush_done),
        .builder_idle            (builder_idle),
        .error_length            (error_length),
        .error_user              (error_user),
        .ghash_h_load            (ghash_h_load),
        .ghash_h_value           (ghash_h_value),
        .ghash_job_valid         (ghash_job_valid),
        .ghash_job_kind          (ghash_job_kind),
        .ghash_job_block         (ghash_job_block),
        .ghash_job_ready         (ghash_job_ready),
        .ghash_y_value           (ghash_y_value),
        .ghash_result_valid      (ghash_result_valid),
        .ghash_result_value      (ghash_result_value)
    );

endmodule
