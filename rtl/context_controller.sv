// ------------------------------------------------------------------------------
// context_controller.sv    segment planner, AES dispatch and session contexts
// ------------------------------------------------------------------------------

module context_controller #(
    parameter int AES_CORES = 3
) (
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        rst_early,
    input  logic                        scan_en,

    // West descriptor port
    input  logic                        desc_valid,
    output logic                        desc_ready,
    input  logic [47:0]                 desc_data,

    // Portion stream
    output logic                        portion_valid,
    input  logic                        portion_ready,
    output logic [7:0]                  portion_session,
    output logic [7:0]                  portion_key_handle,
    output logic [14:0]                 portion_record_length,
    output logic [14:0]                 portion_start,
    output logic [14:0]                 portion_end,
    output logic                        portion_segment_first,
    output logic                        portion_segment_last,
    output logic                        portion_drop,

    // Keystream stream
    output logic                        keystream_valid,
    input  logic                        keystream_ready,
    output logic [127:0]                keystream_block,
    output logic                        keystream_j0,

    // Context port
    input  logic                        context_load_valid,
    input  logic [7:0]                  context_load_session,
    input  logic [7:0]                  context_load_key_handle,
    output logic                        context_load_done,
    output logic [127:0]                context_load_hash,
    output logic [127:0]                context_load_mask,
    output logic [127:0]                context_load_block,
    output logic [127:0]                context_load_subkey,
    input  logic                        context_save_valid,
    input  logic [7:0]                  context_save_session,
    input  logic [127:0]                context_save_hash,
    input  logic [127:0]                context_save_mask,
    input  logic [127:0]                context_save_block,

    // Drain and errors
    output logic                        flush,
    input  logic                        flush_done,
    input  logic                        builder_idle,
    input  logic                        error_length,
    input  logic                        error_user,

    // Commands
    input  logic                        command_valid,
    input  logic [3:0]                  command_opcode,
    input  logic [7:0]                  command_session,
    input  logic [7:0]                  command_key_handle,
    input  logic [127:0]                command_data,
    input  logic [63:0]                 command_sequence,
    output logic                        command_done,
    output logic                        command_error,
    output logic [127:0]                command_result,
    output logic [79:0]                 counters,

    // AES job bus
    output logic [AES_CORES-1:0]        aes_job_valid,
    input  logic [AES_CORES-1:0]        aes_job_ready,
    output logic [127:0]                aes_job_key,
    output logic [127:0]                aes_job_block,
    input  logic [AES_CORES-1:0]        aes_result_valid,
    input  logic [AES_CORES-1:0][127:0] aes_result_block
);

    localparam logic [3:0]  OP_KEY_INSTALL    = 4'd1;
    localparam logic [3:0]  OP_SESSION_SETUP  = 4'd2;
    localparam logic [3:0]  OP_SESSION_READ   = 4'd3;
    localparam logic [3:0]  OP_SESSION_CLOSE  = 4'd4;
    localparam logic [3:0]  OP_CLEAR_COUNTERS = 4'd5;

    localparam logic [14:0] MAX_RECORD_LENGTH = 15'd16384;
    localparam logic [14:0] DROP_END          = MAX_RECORD_LENGTH + 15'd22;

    // ------------------------------------------------------------------------------
    // Command state
    // ------------------------------------------------------------------------------

    typedef enum logic [3:0] {
        COMMAND_IDLE,
        COMMAND_DRAIN,
        COMMAND_FLUSH,
        COMMAND_FLUSH_WAIT,
        COMMAND_WRITEBACK,
        COMMAND_EXECUTE,
        COMMAND_INSTALL,
        COMMAND_READ,
        COMMAND_DONE
    } command_state_t;

    command_state_t command_state;
    logic           command_execute;

    assign command_execute = command_state == COMMAND_EXECUTE;

    // ------------------------------------------------------------------------------
    // Descriptor FIFO
    // ------------------------------------------------------------------------------

    logic        desc_take;
    logic        plan_pop;
    logic [47:0] desc_head;
    logic        desc_fifo_empty;
    logic [3:0]  desc_fifo_count;
    logic [3:0]  desc_count_after_pop;
    logic        desc_room_kept;
    logic        desc_room_taken;
    logic        desc_allowed;

    assign desc_take = desc_valid & desc_ready;

    context_fifo #(
        .WIDTH (48),
        .DEPTH (8)
    ) u_desc_fifo (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .push      (desc_take),
        .push_data (desc_data),
        .pop       (plan_pop),
        .head_data (desc_head),
        .empty     (desc_fifo_empty),
        .count     (desc_fifo_count)
    );

    // desc_ready is a flip-flop. A descriptor taken in this cycle only selects
    // between two room checks that are ready beforehand.
    assign desc_count_after_pop = desc_fifo_count - {3'd0, plan_pop};
    assign desc_room_kept       = desc_count_after_pop < 4'd8;
    assign desc_room_taken      = desc_count_after_pop < 4'd7;
    assign desc_allowed         = (command_state == COMMAND_DONE) | ((command_state == COMMAND_IDLE) & ~command_valid);

    always_ff @(posedge clk) begin
        if (rst_early) begin
            desc_ready <= 1'b0;
        end else begin
            desc_ready <= desc_allowed & (desc_take ? desc_room_taken : desc_room_kept);
        end
    end

    // ------------------------------------------------------------------------------
    // Planner sequence
    // ------------------------------------------------------------------------------

    typedef enum logic [2:0] {
        PLAN_IDLE,
        PLAN_CHECK,
        PLAN_STATE,
        PLAN_INIT,
        PLAN_LAYOUT,
        PLAN_WRITE
    } plan_state_t;

    plan_state_t  plan_state;
    logic [47:0]  plan_descriptor;
    logic [7:0]   plan_session;
    logic [13:0]  plan_segment_length;
    logic [14:0]  plan_record_length;
    logic [9:0]   plan_packet_count;
    logic         plan_format_error;
    logic         plan_read;
    logic         plan_write;
    logic         plan_session_valid;
    logic [14:0]  plan_length;
    logic [14:0]  plan_length_plus5;
    logic [14:0]  plan_wire;
    logic         plan_key_read;
    logic         portion_clear;
    logic         layout_step;
    logic         layout_fits;
    logic         lay_drop;
    logic [255:0] session_valid;

    assign plan_session        = plan_descriptor[7:0];
    assign plan_segment_length = plan_descriptor[21:8];
    assign plan_record_length  = plan_descriptor[36:22];
    assign plan_packet_count   = plan_descriptor[46:37];

    assign plan_format_error = plan_descriptor[47]
                             | (plan_segment_length == 14'd0)
                             | (plan_record_length == 15'd0)
                             | (plan_record_length > MAX_RECORD_LENGTH);

    always_comb begin
        plan_pop = 1'b0;

        if (!desc_fifo_empty) begin
            case (plan_state)
                PLAN_IDLE:   plan_pop = 1'b1;
                PLAN_CHECK:  plan_pop = plan_format_error;
                PLAN_LAYOUT: plan_pop = layout_step & layout_fits & lay_drop;
                PLAN_WRITE:  plan_pop = 1'b1;
                default:     plan_pop = 1'b0;
            endcase
        end
    end

    assign plan_read     = (plan_state == PLAN_CHECK) & ~plan_format_error;
    assign plan_write    = plan_state == PLAN_WRITE;
    assign plan_key_read = (plan_state == PLAN_INIT) & plan_session_valid & portion_clear;

    always_ff @(posedge clk) begin
        if (rst) begin
            plan_state <= PLAN_IDLE;
        end else begin
            case (plan_state)
                PLAN_IDLE: begin
                    if (plan_pop) begin
                        plan_state <= PLAN_CHECK;
                    end
                end
                PLAN_CHECK: begin
                    if (!plan_format_error) begin
                        plan_state <= PLAN_STATE;
                    end else if (!plan_pop) begin
                        plan_state <= PLAN_IDLE;
                    end
                end
                PLAN_STATE: begin
                    plan_state <= PLAN_INIT;
                end
                PLAN_INIT: begin
                    if (!plan_session_valid && plan_packet_count == 10'd0) begin
                        plan_state <= PLAN_IDLE;
                    end else if (!plan_session_valid || portion_clear) begin
                        plan_state <= PLAN_LAYOUT;
                    end
                end
                PLAN_LAYOUT: begin
                    if (layout_step && layout_fits) begin
                        if (!lay_drop) begin
                            plan_state <= PLAN_WRITE;
                        end else if (plan_pop) begin
                            plan_state <= PLAN_CHECK;
                        end else begin
                            plan_state <= PLAN_IDLE;
                        end
                    end
                end
                PLAN_WRITE: begin
                    if (plan_pop) begin
                        plan_state <= PLAN_CHECK;
                    end else begin
                        plan_state <= PLAN_IDLE;
                    end
                end
                default: begin
                    plan_state <= PLAN_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (plan_pop) begin
            plan_descriptor <= desc_head;
        end

        if (plan_read) begin
            plan_session_valid <= session_valid[plan_session];
            plan_length        <= plan_record_length;
            plan_length_plus5  <= plan_record_length + 15'd5;
            plan_wire          <= plan_record_length + 15'd22;
        end
    end

    // ------------------------------------------------------------------------------
    // Session state staging
    // ------------------------------------------------------------------------------

    // Bank 4 word: sequence number in [127:64], key handle in [55:48], record
    // length in [46:32], record offset P in [14:0], as SESSION_READ shows them.
    logic [127:0] state_read_data;
    logic [127:0] iv_read_data;
    logic [63:0]  state_sequence;
    logic [14:0]  state_offset;
    logic [14:0]  state_length;
    logic [7:0]   state_key_handle;
    logic [14:0]  state_room;
    logic [95:0]  plan_iv;
    logic         state_clk;

    clock_gate u_state_gate (
        .clk       (clk),
        .enable    (plan_state == PLAN_STATE),
        .scan_en   (scan_en),
        .gated_clk (state_clk)
    );

    always_ff @(posedge state_clk) begin
        state_sequence   <= state_read_data[127:64];
        state_key_handle <= state_read_data[55:48];
        state_length     <= state_read_data[46:32];
        state_offset     <= state_read_data[14:0];
        state_room       <= state_read_data[46:32] + 15'd22 - state_read_data[14:0];
        plan_iv          <= iv_read_data[127:32];
    end

    // ------------------------------------------------------------------------------
    // Segment layout
    // ------------------------------------------------------------------------------

    logic        lay_first;
    logic [7:0]  lay_key_handle;
    logic [63:0] lay_sequence;
    logic        lay_low_full;
    logic        lay_high_full;
    logic [14:0] lay_offset;
    logic [14:0] lay_length;
    logic [14:0] lay_length_plus5;
    logic [14:0] lay_wire;
    logic [14:0] lay_room;
    logic [13:0] lay_remaining;
    logic [9:0]  lay_packets;
    logic        layout_exact;
    logic        record_done;
    logic [14:0] fit_end;
    logic [15:0] next_room;
    logic        resume;
    logic [14:0] start_room;
    logic        sequence_wrap;
    logic        sequence_wrap_seen;

    // Room is W - P of the record in progress. The portion ends the segment when
    // the bytes left fit in it, and ends the record when they do not or fill it.
    // Both compares are registered one step ahead, because they select most of
    // the planner's registers. After a portion that does not fit, the next one
    // starts a record with room W, so the bytes left fit if they fit in room + W.
    assign record_done   = ~layout_fits | layout_exact;
    assign fit_end       = lay_offset + {1'b0, lay_remaining};
    assign next_room     = {1'b0, lay_room} + {1'b0, plan_wire};
    assign resume        = plan_session_valid & (state_offset != 15'd0);
    assign start_room    = resume ? state_room : plan_wire;
    assign layout_step   = (plan_state == PLAN_LAYOUT) & portion_clear;
    assign sequence_wrap = layout_step & record_done & ~lay_drop & lay_low_full & lay_high_full;

    always_ff @(posedge clk) begin
        if (plan_state == PLAN_INIT) begin
            lay_first      <= 1'b1;
            lay_drop       <= ~plan_session_valid;
            lay_remaining  <= plan_segment_length;
            lay_key_handle <= plan_session_valid ? state_key_handle : 8'd0;
            lay_sequence   <= plan_session_valid ? state_sequence : 64'd0;
            lay_low_full   <= plan_session_valid & (&state_sequence[31:0]);
            lay_high_full  <= plan_session_valid & (&state_sequence[63:32]);

            lay_packets    <= plan_packet_count;
            lay_room       <= start_room;
            layout_fits    <= {1'b0, plan_segment_length} <= start_room;
            layout_exact   <= {1'b0, plan_segment_length} == start_room;

            // An invalid session is not laid out. It gets one drop portion per
            // packet that the descriptor announces, because its record offset is
            // unknown here.
            if (!plan_session_valid) begin
                layout_fits <= plan_packet_count <= 10'd1;
            end

            if (resume) begin
                lay_offset       <= state_offset;
                lay_length       <= state_length;
                lay_length_plus5 <= state_length + 15'd5;
                lay_wire         <= state_length + 15'd22;
            end else begin
                lay_offset       <= 15'd0;
                lay_length       <= plan_length;
                lay_length_plus5 <= plan_length_plus5;
                lay_wire         <= plan_wire;
            end
        end else if (layout_step) begin
            lay_first     <= 1'b0;
            lay_remaining <= lay_remaining - lay_room[13:0];

            // The sequence number counts in two halves, with registered all-ones
            // flags for the carry and the wrap, to keep 64-bit chains out of the loop.
            if (record_done && lay_low_full) begin
                lay_sequence[31:0]  <= 32'd0;
                lay_sequence[63:32] <= lay_sequence[63:32] + 32'd1;
                lay_low_full        <= 1'b0;
                lay_high_full       <= lay_sequence[63:32] == 32'hffff_fffe;
            end else if (record_done) begin
                lay_sequence[31:0] <= lay_sequence[31:0] + 32'd1;
                lay_low_full       <= lay_sequence[31:0] == 32'hffff_fffe;
            end

            if (record_done) begin
                lay_offset <= 15'd0;
            end else begin
                lay_offset <= fit_end;
            end

            // The next record takes the descriptor's length. A segment that ends
            // exactly at a record end keeps the old length for SESSION_READ.
            if (!layout_fits) begin
                lay_length       <= plan_length;
                lay_length_plus5 <= plan_length_plus5;
                lay_wire         <= plan_wire;
                lay_room         <= plan_wire;
                layout_fits      <= {2'b0, lay_remaining} <= next_room;
                layout_exact     <= {2'b0, lay_remaining} == next_room;
            end

            lay_packets <= lay_packets - 10'd1;
            if (lay_drop) begin
                layout_fits <= lay_packets <= 10'd2;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Portion register
    // ------------------------------------------------------------------------------

    logic        portion_reg_valid;
    logic [7:0]  portion_reg_session;
    logic [7:0]  portion_reg_key_handle;
    logic [14:0] portion_reg_length;
    logic [14:0] portion_reg_length_plus5;
    logic [14:0] portion_reg_start;
    logic [14:0] portion_reg_end;
    logic        portion_reg_first;
    logic        portion_reg_last;
    logic        portion_reg_drop;
    logic [95:0] portion_reg_nonce;
    logic        portion_reg_advance;
    logic        portion_reg_clk;
    logic        portion_fifo_space;
    logic        jobs_space;

    // The key register of key_table is read for the next descriptor only once
    // this register holds no portion of the previous one, which still needs it.
    assign portion_reg_advance = portion_reg_valid & portion_fifo_space & (portion_reg_drop | jobs_space);
    assign portion_clear       = ~portion_reg_valid | portion_reg_advance;

    always_ff @(posedge clk) begin
        if (rst) begin
            portion_reg_valid <= 1'b0;
        end else if (layout_step) begin
            portion_reg_valid <= 1'b1;
        end else if (portion_reg_advance) begin
            portion_reg_valid <= 1'b0;
        end
    end

    clock_gate u_portion_gate (
        .clk       (clk),
        .enable    (layout_step),
        .scan_en   (scan_en),
        .gated_clk (portion_reg_clk)
    );

    always_ff @(posedge portion_reg_clk) begin
        portion_reg_session      <= plan_session;
        portion_reg_key_handle   <= lay_key_handle;
        portion_reg_length_plus5 <= lay_length_plus5;

        // A drop portion spans a whole record of the largest length, so that its
        // packet ends at pay_tlast and never at a planned last beat.
        if (lay_drop) begin
            portion_reg_length <= MAX_RECORD_LENGTH;
            portion_reg_start  <= 15'd0;
            portion_reg_end    <= DROP_END;
        end else begin
            portion_reg_length <= lay_length;
            portion_reg_start  <= lay_offset;
            portion_reg_end    <= layout_fits ? fit_end : lay_wire;
        end
        portion_reg_first        <= lay_first;
        portion_reg_last         <= layout_fits;
        portion_reg_drop         <= lay_drop;
        portion_reg_nonce        <= plan_iv ^ {32'd0, lay_sequence};
    end

    // ------------------------------------------------------------------------------
    // Portion FIFO
    // ------------------------------------------------------------------------------

    logic [63:0] portion_head;
    logic        portion_fifo_empty;
    logic [2:0]  portion_fifo_count;

    context_fifo #(
        .WIDTH (64),
        .DEPTH (4)
    ) u_portion_fifo (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .push      (portion_reg_advance),
        .push_data ({portion_reg_session, portion_reg_key_handle, portion_reg_length,
                     portion_reg_start, portion_reg_end, portion_reg_first,
                     portion_reg_last, portion_reg_drop}),
        .pop       (portion_valid & portion_ready),
        .head_data (portion_head),
        .empty     (portion_fifo_empty),
        .count     (portion_fifo_count)
    );

    assign portion_fifo_space    = portion_fifo_count != 3'd4;
    assign portion_valid         = ~portion_fifo_empty;
    assign portion_session       = portion_head[63:56];
    assign portion_key_handle    = portion_head[55:48];
    assign portion_record_length = portion_head[47:33];
    assign portion_start         = portion_head[32:18];
    assign portion_end           = portion_head[17:3];
    assign portion_segment_first = portion_head[2];
    assign portion_segment_last  = portion_head[1];
    assign portion_drop          = portion_head[0];

    // ------------------------------------------------------------------------------
    // AES jobs and keystream buffer
    // ------------------------------------------------------------------------------

    logic [127:0] plan_key;
    logic         subkey_request;
    logic [127:0] install_key;
    logic         subkey_taken;
    logic         keystream_space;
    logic         keystream_empty;
    logic         reserve;
    logic         reserve_j0;
    logic         jobs_busy;
    logic         result_any;
    logic [127:0] result_block;
    logic         subkey_result;

    assign install_key = command_data;

    context_jobs #(
        .AES_CORES (AES_CORES)
    ) u_jobs (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .portion_push         (portion_reg_advance & ~portion_reg_drop),
        .portion_space        (jobs_space),
        .portion_start        (portion_reg_start),
        .portion_end          (portion_reg_end),
        .portion_length_plus5 (portion_reg_length_plus5),
        .portion_nonce        (portion_reg_nonce),
        .portion_key          (plan_key),
        .subkey_request       (subkey_request),
        .subkey_key           (install_key),
        .subkey_taken         (subkey_taken),
        .keystream_space      (keystream_space),
        .reserve              (reserve),
        .reserve_j0           (reserve_j0),
        .aes_job_valid        (aes_job_valid),
        .aes_job_ready        (aes_job_ready),
        .aes_job_key          (aes_job_key),
        .aes_job_block        (aes_job_block),
        .busy                 (jobs_busy)
    );

    always_comb begin
        result_any   = 1'b0;
        result_block = '0;

        for (int core = 0; core < AES_CORES; core++) begin
            result_any   = result_any | aes_result_valid[core];
            result_block = result_block | (aes_result_block[core] & {128{aes_result_valid[core]}});
        end
    end

    // The pipeline is empty during a key install, so its one result is the subkey
    assign subkey_result = result_any & (command_state == COMMAND_INSTALL);

    context_keystream #(
        .DEPTH (8)
    ) u_keystream (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .reserve         (reserve),
        .reserve_j0      (reserve_j0),
        .result_valid    (result_any & ~subkey_result),
        .result_block    (result_block),
        .keystream_valid (keystream_valid),
        .keystream_ready (keystream_ready),
        .keystream_block (keystream_block),
        .keystream_j0    (keystream_j0),
        .space           (keystream_space),
        .empty           (keystream_empty)
    );

    // ------------------------------------------------------------------------------
    // Context write-back register
    // ------------------------------------------------------------------------------

    logic         writeback_valid;
    logic [7:0]   writeback_session;
    logic [127:0] writeback_hash;
    logic [127:0] writeback_mask;
    logic [127:0] writeback_block;
    logic         writeback_clk;

    // A write-back always wins its bank cycle, so the register is written to the
    // banks in the cycle after the save and is free again one cycle later.
    always_ff @(posedge clk) begin
        if (rst) begin
            writeback_valid <= 1'b0;
        end else begin
            writeback_valid <= context_save_valid;
        end
    end

    clock_gate u_writeback_gate (
        .clk       (clk),
        .enable    (context_save_valid),
        .scan_en   (scan_en),
        .gated_clk (writeback_clk)
    );

    always_ff @(posedge writeback_clk) begin
        writeback_session <= context_save_session;
        writeback_hash    <= context_save_hash;
        writeback_mask    <= context_save_mask;
        writeback_block   <= context_save_block;
    end

    // ------------------------------------------------------------------------------
    // Context load
    // ------------------------------------------------------------------------------

    logic         load_active;
    logic [7:0]   load_session;
    logic [7:0]   load_key_handle;
    logic         load_subkey_issued;
    logic         load_subkey_stage;
    logic         load_subkey_ready;
    logic         load_read_pending;
    logic         load_data_ready;
    logic         load_waiting;
    logic         load_forward;
    logic         load_bank_read;
    logic         load_capture;
    logic         subkey_read;
    logic         load_clk;
    logic [127:0] hash_read_data;
    logic [127:0] mask_read_data;
    logic [127:0] block_read_data;

    // A load of the session in the write-back register takes its data from the
    // register. A load also waits while a save arrives, so that it never reads
    // the banks ahead of that write.
    assign load_waiting      = load_active & ~load_data_ready & ~load_read_pending;
    assign load_forward      = load_waiting & writeback_valid & (writeback_session == load_session);
    assign load_bank_read    = load_waiting & ~writeback_valid & ~context_save_valid;
    assign load_capture      = load_forward | load_read_pending;
    assign subkey_read       = load_active & ~load_subkey_issued;
    assign context_load_done = load_active & load_data_ready & load_subkey_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            load_active        <= 1'b0;
            load_subkey_issued <= 1'b0;
            load_subkey_stage  <= 1'b0;
            load_subkey_ready  <= 1'b0;
            load_read_pending  <= 1'b0;
            load_data_ready    <= 1'b0;
        end else if (context_load_valid) begin
            load_active        <= 1'b1;
            load_subkey_issued <= 1'b0;
            load_subkey_stage  <= 1'b0;
            load_subkey_ready  <= 1'b0;
            load_read_pending  <= 1'b0;
            load_data_ready    <= 1'b0;
        end else begin
            load_subkey_stage <= subkey_read;
            load_read_pending <= load_bank_read;

            if (subkey_read) begin
                load_subkey_issued <= 1'b1;
            end

            if (load_subkey_stage) begin
                load_subkey_ready <= 1'b1;
            end

            if (load_capture) begin
                load_data_ready <= 1'b1;
            end

            if (context_load_done) begin
                load_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (context_load_valid) begin
            load_session    <= context_load_session;
            load_key_handle <= context_load_key_handle;
        end
    end

    clock_gate u_load_gate (
        .clk       (clk),
        .enable    (load_capture),
        .scan_en   (scan_en),
        .gated_clk (load_clk)
    );

    // The registered read flag selects the data, so that the late forward
    // compare only gates the clock.
    always_ff @(posedge load_clk) begin
        context_load_hash  <= load_read_pending ? hash_read_data : writeback_hash;
        context_load_mask  <= load_read_pending ? mask_read_data : writeback_mask;
        context_load_block <= load_read_pending ? block_read_data : writeback_block;
    end

    // ------------------------------------------------------------------------------
    // Banks 0 to 2, session contexts
    // ------------------------------------------------------------------------------

    logic       context_enable;
    logic [7:0] context_address;

    assign context_enable  = writeback_valid | load_bank_read;
    assign context_address = writeback_valid ? writeback_session : load_session;

    sram_256x128 u_ctx_hash (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (context_enable),
        .write_enable (writeback_valid),
        .address      (context_address),
        .write_data   (writeback_hash),
        .read_data    (hash_read_data)
    );

    sram_256x128 u_ctx_ekj0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (context_enable),
        .write_enable (writeback_valid),
        .address      (context_address),
        .write_data   (writeback_mask),
        .read_data    (mask_read_data)
    );

    sram_256x128 u_ctx_block (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (context_enable),
        .write_enable (writeback_valid),
        .address      (context_address),
        .write_data   (writeback_block),
        .read_data    (block_read_data)
    );

    // ------------------------------------------------------------------------------
    // Banks 3 and 4, IV and session state
    // ------------------------------------------------------------------------------

    logic         setup_write;
    logic         state_command_read;
    logic [7:0]   session_address;
    logic [127:0] plan_state_word;
    logic [127:0] setup_state_word;

    assign setup_write        = command_execute & (command_opcode == OP_SESSION_SETUP);
    assign state_command_read = command_execute & (command_opcode == OP_SESSION_READ);
    assign session_address    = command_execute ? command_session : plan_session;
    assign plan_state_word    = {lay_sequence, 8'd0, lay_key_handle, 1'b0, lay_length, 17'd0, lay_offset};
    assign setup_state_word   = {command_sequence, 8'd0, command_key_handle, 1'b0, 15'd0, 17'd0, 15'd0};

    sram_256x128 u_ctx_iv (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (plan_read | setup_write),
        .write_enable (setup_write),
        .address      (session_address),
        .write_data   ({command_data[127:32], 32'd0}),
        .read_data    (iv_read_data)
    );

    sram_256x128 u_ctx_state (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (plan_read | plan_write | setup_write | state_command_read),
        .write_enable (plan_write | setup_write),
        .address      (session_address),
        .write_data   (setup_write ? setup_state_word : plan_state_word),
        .read_data    (state_read_data)
    );

    // ------------------------------------------------------------------------------
    // Banks 5 and 6, keys and hash subkeys
    // ------------------------------------------------------------------------------

    logic install_valid;
    logic install_done;

    assign install_valid = command_execute & (command_opcode == OP_KEY_INSTALL);

    key_table u_key_table (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .key_read             (plan_key_read),
        .key_handle           (state_key_handle),
        .key_value            (plan_key),
        .subkey_read          (subkey_read),
        .subkey_handle        (load_key_handle),
        .subkey_value         (context_load_subkey),
        .install_valid        (install_valid),
        .install_handle       (command_key_handle),
        .install_key          (install_key),
        .install_job_request  (subkey_request),
        .install_job_taken    (subkey_taken),
        .install_result_valid (subkey_result),
        .install_result_block (result_block),
        .install_done         (install_done)
    );

    // ------------------------------------------------------------------------------
    // Session valid bits
    // ------------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            session_valid <= '0;
        end else if (setup_write) begin
            session_valid[command_session] <= 1'b1;
        end else if (command_execute && command_opcode == OP_SESSION_CLOSE) begin
            session_valid[command_session] <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------------
    // Command sequencer
    // ------------------------------------------------------------------------------

    logic command_known;
    logic drained;
    logic result_clk;

    assign command_known = (command_opcode >= OP_KEY_INSTALL) & (command_opcode <= OP_CLEAR_COUNTERS);

    // Every accepted descriptor must have left the builder before the command runs
    assign drained = desc_fifo_empty
                   & (plan_state == PLAN_IDLE)
                   & ~portion_reg_valid
                   & ~jobs_busy
                   & keystream_empty
                   & portion_fifo_empty
                   & builder_idle
                   & ~load_active
                   & ~writeback_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            command_state <= COMMAND_IDLE;
            command_error <= 1'b0;
        end else begin
            case (command_state)
                COMMAND_IDLE: begin
                    if (command_valid && command_known) begin
                        command_error <= 1'b0;
                        command_state <= COMMAND_DRAIN;
                    end else if (command_valid) begin
                        command_error <= 1'b1;
                        command_state <= COMMAND_DONE;
                    end
                end
                COMMAND_DRAIN: begin
                    if (drained) begin
                        command_state <= COMMAND_FLUSH;
                    end
                end
                COMMAND_FLUSH: begin
                    if (flush_done) begin
                        command_state <= COMMAND_WRITEBACK;
                    end else begin
                        command_state <= COMMAND_FLUSH_WAIT;
                    end
                end
                COMMAND_FLUSH_WAIT: begin
                    if (flush_done) begin
                        command_state <= COMMAND_WRITEBACK;
                    end
                end
                COMMAND_WRITEBACK: begin
                    if (!writeback_valid && !context_save_valid) begin
                        command_state <= COMMAND_EXECUTE;
                    end
                end
                COMMAND_EXECUTE: begin
                    if (command_opcode == OP_KEY_INSTALL) begin
                        command_state <= COMMAND_INSTALL;
                    end else if (command_opcode == OP_SESSION_READ) begin
                        command_state <= COMMAND_READ;
                    end else begin
                        command_state <= COMMAND_DONE;
                    end
                end
                COMMAND_INSTALL: begin
                    if (install_done) begin
                        command_state <= COMMAND_DONE;
                    end
                end
                COMMAND_READ: begin
                    command_state <= COMMAND_DONE;
                end
                default: begin
                    command_state <= COMMAND_IDLE;
                end
            endcase
        end
    end

    assign flush        = command_state == COMMAND_FLUSH;
    assign command_done = command_state == COMMAND_DONE;

    clock_gate u_result_gate (
        .clk       (clk),
        .enable    (command_state == COMMAND_READ),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    // DATA2 bit 31 shows the session valid bit beside the stored fields
    always_ff @(posedge result_clk) begin
        command_result <= {state_read_data[127:64], session_valid[command_session], state_read_data[62:0]};
    end

    // ------------------------------------------------------------------------------
    // Error counters
    // ------------------------------------------------------------------------------

    logic        counters_clear;
    logic [15:0] count_desc;
    logic [15:0] count_session;
    logic [15:0] count_length;
    logic [15:0] count_user;
    logic [15:0] count_wraps;

    function automatic logic [15:0] saturate(input logic [15:0] value, input logic increment);
        return (increment && value != 16'hffff) ? value + 16'd1 : value;
    endfunction

    assign counters_clear = command_execute & (command_opcode == OP_CLEAR_COUNTERS);

    always_ff @(posedge clk) begin
        if (rst) begin
            sequence_wrap_seen <= 1'b0;
        end else begin
            sequence_wrap_seen <= sequence_wrap;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || counters_clear) begin
            count_desc    <= '0;
            count_session <= '0;
            count_length  <= '0;
            count_user    <= '0;
            count_wraps   <= '0;
        end else begin
            count_desc    <= saturate(count_desc, (plan_state == PLAN_CHECK) & plan_format_error);
            count_session <= saturate(count_session, (plan_state == PLAN_INIT) & ~plan_session_valid);
            count_length  <= saturate(count_length, error_length);
            count_user    <= saturate(count_user, error_user);
            count_wraps   <= saturate(count_wraps, sequence_wrap_seen);
        end
    end

    assign counters = {count_wraps, count_user, count_length, count_session, count_desc};

    // ------------------------------------------------------------------------------
    // Reset checks
    // ------------------------------------------------------------------------------

    descriptor_idle_in_reset: assert property (@(posedge clk) ~(rst & desc_valid & desc_ready));

endmodule
