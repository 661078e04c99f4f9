// ------------------------------------------------------------------------------
// record_builder.sv    record framing, intake pacing and live context
// ------------------------------------------------------------------------------

module record_builder (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_early,
    input  logic         scan_en,

    // portion stream
    input  logic         portion_valid,
    output logic         portion_ready,
    input  logic [7:0]   portion_session,
    input  logic [7:0]   portion_key_handle,
    input  logic [14:0]  portion_record_length,
    input  logic [14:0]  portion_start,
    input  logic [14:0]  portion_end,
    input  logic         portion_segment_first,
    input  logic         portion_segment_last,
    input  logic         portion_drop,

    // keystream stream
    input  logic         keystream_valid,
    output logic         keystream_ready,
    input  logic [127:0] keystream_block,
    input  logic         keystream_j0,

    // context port
    output logic         context_load_valid,
    output logic [7:0]   context_load_session,
    output logic [7:0]   context_load_key_handle,
    input  logic         context_load_done,
    input  logic [127:0] context_load_hash,
    input  logic [127:0] context_load_mask,
    input  logic [127:0] context_load_block,
    input  logic [127:0] context_load_subkey,
    output logic         context_save_valid,
    output logic [7:0]   context_save_session,
    output logic [127:0] context_save_hash,
    output logic [127:0] context_save_mask,
    output logic [127:0] context_save_block,

    // drain and errors
    input  logic         flush,
    output logic         flush_done,
    output logic         builder_idle,
    output logic         error_length,
    output logic         error_user,

    // GHASH unit
    output logic         ghash_h_load,
    output logic [127:0] ghash_h_value,
    output logic         ghash_job_valid,
    output logic [2:0]   ghash_job_kind,
    output logic [127:0] ghash_job_block,
    input  logic         ghash_job_ready,
    input  logic [127:0] ghash_y_value,
    input  logic         ghash_result_valid,
    input  logic [127:0] ghash_result_value,

    // west payload
    input  logic         pay_tvalid,
    output logic         pay_tready,
    input  logic [63:0]  pay_tdata,
    input  logic [7:0]   pay_tkeep,
    input  logic         pay_tlast,
    input  logic [7:0]   pay_tuser,

    // east segments
    output logic         seg_tvalid,
    input  logic         seg_tready,
    output logic [63:0]  seg_tdata,
    output logic [7:0]   seg_tkeep,
    output logic [8:0]   seg_tuser,
    output logic         seg_tlast
);

    // ------------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------------

    // A ciphertext beat leaves CIPHER_LATENCY cycles after the west beat that
    // completes it, and the beat with a record's last tag byte TAG_LATENCY cycles
    // after the record's last west beat. TAG_LATENCY is 15 and not 14 because of a
    // one-beat record whose ciphertext shares an east beat with the tag end before
    // it: that beat is taken TAG_LATENCY - 5 cycles after the previous record's
    // last beat, and after an ending with DATA and LAST the new record's AAD and
    // LEN leave its LAST job only ten cycles later, which 14 would miss by one.
    localparam int CIPHER_LATENCY = 5;
    localparam int TAG_LATENCY    = 15;
    localparam int OUTPUT_DEPTH   = 8;
    localparam int CREDITS        = OUTPUT_DEPTH + 1;

    // Cycles from the commit of a record's last beat to the first op that may
    // complete a tag beat, before subtracting the number of tag beats
    localparam logic [3:0] TAG_WAIT = 4'(TAG_LATENCY - CIPHER_LATENCY);

    localparam logic [2:0] JOB_LOAD = 3'd0;
    localparam logic [2:0] JOB_AAD  = 3'd1;
    localparam logic [2:0] JOB_LEN  = 3'd2;
    localparam logic [2:0] JOB_DATA = 3'd3;
    localparam logic [2:0] JOB_LAST = 3'd4;

    localparam logic [2:0] OP_WEST    = 3'd0;
    localparam logic [2:0] OP_PAD     = 3'd1;
    localparam logic [2:0] OP_DROP    = 3'd2;
    localparam logic [2:0] OP_DISCARD = 3'd3;
    localparam logic [2:0] OP_FOREIGN = 3'd4;
    localparam logic [2:0] OP_VIRTUAL = 3'd5;

    localparam logic [1:0] SOURCE_HEADER = 2'd0;
    localparam logic [1:0] SOURCE_CARRY  = 2'd1;
    localparam logic [1:0] SOURCE_TAG    = 2'd2;

    localparam logic [1:0] EKJ0_EMPTY  = 2'd0;
    localparam logic [1:0] EKJ0_LOADED = 2'd1;
    localparam logic [1:0] EKJ0_BUSY   = 2'd2;

    // ------------------------------------------------------------------------------
    // Types
    // ------------------------------------------------------------------------------

    typedef struct packed {
        logic [7:0]  session;
        logic [7:0]  key_handle;
        logic [14:0] length;
        logic        segment_first;
        logic        segment_last;
        logic        drop;
        logic [14:0] piece_bytes;
        logic [3:0]  block_low;
        logic [2:0]  header_left;
        logic [2:0]  header_index;
        logic [4:0]  tail_left;
        logic [3:0]  tail_index;
        logic        tail_type;
        logic        header_ends_segment;
        logic        has_last;
        logic        type_inside;
        logic        carry;
        logic        record_start;
        logic        tag_beyond;
        logic        record_follows;
        logic        has_piece;
        logic        short_start;
        logic [4:0]  tag_bytes;
        logic        piece_ends_segment;
        logic [3:0]  type_position;
        logic [15:0] header_length;
    } portion_t;

    typedef struct packed {
        logic       exists;
        logic [3:0] count;
        logic       last;
        logic [3:0] block;
        logic       with_type;
        logic [3:0] bytes;
        logic       data_job;
        logic       last_job;
        logic       keystream;
        logic       opens_block;
        logic       segment_end;
        logic [1:0] completes;
        logic       needs_next;
        logic       needs_next_key;
    } beat_t;

    typedef struct packed {
        logic [2:0]  kind;
        logic        held;
        logic [3:0]  count;
        logic        last;
        logic [3:0]  block;
        logic        data_job;
        logic        last_job;
        logic        keystream;
        logic [3:0]  bytes;
        logic [2:0]  lane;
        logic [1:0]  completes;
        logic [3:0]  tag_wait;
        logic        segment_first;
        logic        segment_end;
        logic [7:0]  session;
        logic [1:0]  source;
        logic [3:0]  split;
        logic [2:0]  header_index;
        logic [3:0]  tag_index;
        logic        type_first;
        logic [15:0] header_length;
        logic [3:0]  type_position;
    } op_t;

    // Whether a piece's last beat reaches past the open east beat into one that
    // holds no tag byte: the segment ends there, or the type byte takes its lane 7
    function automatic logic splits(input logic [14:0] remaining, input logic [2:0] lane, input portion_t portion);
        logic [4:0] reach;

        reach = 5'(lane) + 5'(remaining[3:0]);
        return (remaining <= 15'd8) & (reach > 5'd8)
             & (portion.piece_ends_segment | (portion.type_inside & (reach == 5'd15)));
    endfunction

    // Beat of a piece with remaining bytes from its start, at block position block
    // and east lane lane
    function automatic beat_t plan_beat(input logic [14:0] remaining, input logic [3:0] block,
                                        input logic [2:0] lane, input portion_t portion,
                                        input logic after_carry);
        beat_t      beat;
        logic [4:0] reach;
        logic [4:0] span;

        beat.exists      = remaining != 15'd0;
        beat.count       = (remaining >= 15'd8) ? 4'd8 : remaining[3:0];
        beat.last        = remaining <= 15'd8;

        // The flow generator splits such a last beat at the east beat boundary, so
        // that no west beat completes two east beats. The first part fills the
        // open east beat.
        if (splits(remaining, lane, portion)) begin
            beat.count = 4'd8 - 4'(lane);
            beat.last  = 1'b0;
        end

        beat.block       = block;
        beat.with_type   = beat.last & portion.type_inside;
        beat.bytes       = beat.count + 4'(beat.with_type);
        reach            = 5'(block) + 5'(beat.count);
        beat.data_job    = (block != 4'd0) & (reach >= 5'd16);
        beat.last_job    = beat.last & portion.has_last;
        beat.keystream   = (block == 4'd0) | (reach > 5'd16) | (beat.last_job & (reach == 5'd16));
        beat.opens_block = block == 4'd0;
        beat.segment_end = beat.last & portion.piece_ends_segment;
        span             = 5'(lane) + 5'(beat.bytes);
        beat.completes   = beat.segment_end ? 2'((span + 5'd7) >> 3) : 2'(span >> 3);

        // The tag ends at the lane after the type byte. Unless that lane is 0, the
        // next record's header completes the tag's last beat, and from lanes 1 and 2
        // on its first ciphertext beat does. A one-beat record starting at lane 6 or
        // 7 behind a tag end completes the tag beat of the record before, which
        // already waited for it, so it is taken without looking further ahead.
        beat.needs_next     = beat.last_job & portion.record_follows & (span[2:0] != 3'd0)
                            & ~(portion.short_start & (lane[2:1] == 2'b11) & ~after_carry);
        beat.needs_next_key = beat.needs_next & ((span[2:0] == 3'd1) | (span[2:0] == 3'd2));
        return beat;
    endfunction

    // Whether a beat taken next cycle keeps every promise: its east slot, its
    // credit, its GHASH slot (DATA in the cycle after it, LAST within four more
    // cycles) and its keystream. A beat that opens a block waits, like LAST, until
    // the unit is four cycles from free, so that the first beat of a record never
    // runs ahead of the AAD and LEN jobs by more than a block time.
    //
    // A record's last beat whose tag beat the next record completes also waits
    // until the next portion is visible and, where the next record's first beat
    // completes it, until that beat's keystream block is in the window, behind
    // the blocks of this record. Its E(K,J0) is then in the builder as well,
    // because it comes earlier in the stream. Only the flow generator can then
    // move the tag beat.
    function automatic logic fits_alone(input beat_t beat, input logic drop, input logic east_ok,
                                        input logic [3:0] credit_left, input logic ghash_free,
                                        input logic ghash_near, input logic spare1, input logic spare2,
                                        input logic next_visible, input logic next_piece);
        logic fits;
        logic next_key;

        next_key = beat.needs_next_key & next_piece;
        fits     = beat.exists;
        if (!drop) begin
            fits = fits & ((beat.completes == 2'd0) | east_ok);
            fits = fits & (credit_left >= 4'(beat.completes));
            fits = fits & (~beat.data_job | ghash_free);
            fits = fits & (~(beat.last_job | beat.opens_block) | beat.data_job | ghash_near);
            fits = fits & (~beat.needs_next | next_visible);
            fits = fits & ((beat.keystream & next_key) ? spare2 : (~(beat.keystream | next_key) | spare1));
        end
        return fits;
    endfunction

    // Whether a beat taken next cycle after the given first beat, taken now, keeps
    // every promise
    function automatic logic fits_after(input beat_t first, input beat_t beat, input logic drop,
                                        input logic east_ok, input logic [3:0] credit_left,
                                        input logic ghash_free, input logic ghash_near, input logic spare1,
                                        input logic spare2, input logic next_visible, input logic next_piece);
        logic       fits;
        logic       east_after;
        logic       next_key;
        logic [1:0] blocks;

        east_after = (first.completes == 2'd1) | ((first.completes == 2'd0) & east_ok);
        next_key   = beat.needs_next_key & next_piece;
        blocks     = 2'(first.keystream) + 2'(beat.keystream) + 2'(next_key);
        fits       = beat.exists;
        if (!drop) begin
            fits = fits & ((beat.completes == 2'd0) | east_after);
            fits = fits & (credit_left >= 4'(first.completes) + 4'(beat.completes));
            fits = fits & (~beat.data_job | (~first.data_job & ghash_free));
            fits = fits & (~(beat.last_job | beat.opens_block) | beat.data_job
                           | (first.data_job ? ghash_free : ghash_near));
            fits = fits & (~beat.needs_next | next_visible);
            fits = fits & (~(beat.keystream | next_key) | ((blocks == 2'd1) ? spare1 : (blocks == 2'd2) & spare2));
        end
        return fits;
    endfunction

    // ------------------------------------------------------------------------------
    // Portion slots
    // ------------------------------------------------------------------------------

    // The entry register takes the head of the portion stream. Slot 1 holds the
    // next portion with its derived values, slot 0 the portion whose wire bytes
    // are being issued.
    logic        entry_valid;
    logic        p0_valid;
    logic        p1_valid;
    logic        entry_load;
    logic        entry_clk;
    logic [7:0]  entry_session;
    logic [7:0]  entry_key_handle;
    logic [14:0] entry_length;
    logic [14:0] entry_start;
    logic [14:0] entry_stop;
    logic        entry_first;
    logic        entry_last;
    logic        entry_drop;

    // The entry moves on whenever slot 1 is empty, so the handshake sees two
    // flip-flops only
    assign portion_ready = ~entry_valid | ~p1_valid;
    assign entry_load    = portion_valid & portion_ready;

    clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (entry_load),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        entry_session    <= portion_session;
        entry_key_handle <= portion_key_handle;
        entry_length     <= portion_record_length;
        entry_start      <= portion_start;
        entry_stop       <= portion_end;
        entry_first      <= portion_segment_first;
        entry_last       <= portion_segment_last;
        entry_drop       <= portion_drop;
    end

    // Derived values, with each long comparison or difference taken once from the
    // entry register and the small counts taken from the low bits
    portion_t    head;
    logic [14:0] length_plus5;
    logic [14:0] length_plus6;
    logic [14:0] length_plus22;
    logic        start_low;
    logic        start_past;
    logic        stop_past;
    logic        stop_after_type;
    logic        stop_in_header;
    logic [14:0] piece_both;
    logic [14:0] piece_from_start;
    logic [14:0] piece_to_stop;

    always_comb begin
        length_plus5  = entry_length + 15'd5;
        length_plus6  = entry_length + 15'd6;
        length_plus22 = entry_length + 15'd22;

        // start <= 5, start >= L+5, stop >= L+5, stop >= L+6, stop <= 5
        start_low       = entry_start <= 15'd5;
        start_past      = entry_start >= length_plus5;
        stop_past       = entry_stop >= length_plus5;
        stop_after_type = entry_stop > length_plus6;
        stop_in_header  = entry_stop <= 15'd5;

        // Piece length for each order of the bounds, chosen by the comparisons
        piece_both       = entry_stop - entry_start;
        piece_from_start = entry_length + 15'd5 - entry_start;
        piece_to_stop    = entry_stop - 15'd5;

        head.session        = entry_session;
        head.key_handle     = entry_key_handle;
        head.length         = entry_length;
        head.segment_first  = entry_first;
        head.segment_last   = entry_last;
        head.drop           = entry_drop;
        head.has_last       = ~start_past & stop_past;
        head.type_inside    = head.has_last & (entry_stop != length_plus5);
        head.carry          = start_past;
        head.record_start   = entry_start == 15'd0;
        head.tag_beyond     = head.has_last & (entry_stop < length_plus22);
        head.record_follows = head.has_last & (entry_stop == length_plus22) & ~entry_last;
        head.has_piece      = ~start_past & ~stop_in_header;
        head.short_start    = head.record_start & ((entry_stop <= 15'd13) | (entry_length <= 15'd8));
        head.type_position  = entry_length[3:0];
        head.header_length  = 16'(entry_length) + 16'd17;

        if (start_past || stop_in_header) begin
            head.piece_bytes = 15'd0;
        end else if (start_low) begin
            head.piece_bytes = stop_past ? entry_length : piece_to_stop;
        end else begin
            head.piece_bytes = stop_past ? piece_from_start : piece_both;
        end

        head.block_low          = start_low ? 4'd0 : entry_start[3:0] - 4'd5;
        head.tag_bytes          = (head.has_last & stop_after_type) ? 5'(entry_stop) - 5'(length_plus6) : 5'd0;
        head.piece_ends_segment = entry_last & (entry_stop <= length_plus6);

        // Virtual bytes before and after the piece, counted down as they are issued
        head.header_left         = (entry_start < 15'd5) ? (stop_in_header ? entry_stop[2:0] : 3'd5) - entry_start[2:0]
                                                         : 3'd0;
        head.header_index        = entry_start[2:0];
        head.tail_left           = start_past ? 5'(entry_stop) - 5'(entry_start) : head.tag_bytes;
        head.tail_index          = start_past ? 4'(entry_start) - 4'(length_plus6) : 4'd0;
        head.tail_type           = start_past & (entry_start == length_plus5);
        head.header_ends_segment = entry_last & stop_in_header;
    end

    portion_t    p0;
    portion_t    p1;
    logic        p0_setup_done;
    logic        p1_setup_done;
    logic        advance;
    logic        p0_retire;
    logic        p0_done;
    logic        p1_load;
    logic        p0_clk;
    logic        p1_clk;

    assign advance       = p1_valid & (~p0_valid | p0_done);
    assign p0_retire     = p0_valid & p0_done & ~p1_valid;
    assign p1_load       = entry_valid & ~p1_valid;

    clock_gate u_p0_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (p0_clk)
    );

    // A copy of the carry flag selects the context's hash slot for the mask
    // register, to keep that wide fanout off the sequencer's paths
    logic p0_restore_tag;

    always_ff @(posedge p0_clk) begin
        p0             <= p1;
        p0_restore_tag <= p1.carry;
    end

    clock_gate u_p1_gate (
        .clk       (clk),
        .enable    (p1_load),
        .scan_en   (scan_en),
        .gated_clk (p1_clk)
    );

    always_ff @(posedge p1_clk) begin
        p1 <= head;
    end

    // ------------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------------

    logic        grant;
    logic        internal_grant;
    logic        pay_fire;
    logic        input_clk;
    logic [63:0] input_data;
    logic [7:0]  input_keep;
    logic        input_last;
    logic [7:0]  input_user;

    assign pay_fire = pay_tvalid & pay_tready;
    assign grant    = pay_tready | internal_grant;

    clock_gate u_input_gate (
        .clk       (clk),
        .enable    (pay_fire),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
    );

    always_ff @(posedge input_clk) begin
        input_data <= pay_tdata;
        input_keep <= pay_tkeep;
        input_last <= pay_tlast;
        input_user <= pay_tuser;
    end

    // ------------------------------------------------------------------------------
    // Op register and commit
    // ------------------------------------------------------------------------------

    // The op register holds what enters stage 1: a west, pad or held beat, a beat
    // to drop or discard, or a group of virtual bytes. A beat's bookkeeping is
    // done here, in the cycle after it was taken.
    op_t  op;
    logic op_fire;

    logic commit_beat;
    logic commit_cipher;
    logic port_beat;
    logic early_end;
    logic missing_end;
    logic short_last;

    assign commit_cipher = op_fire & ((op.kind == OP_WEST) | (op.kind == OP_PAD));
    assign commit_beat   = commit_cipher | (op_fire & (op.kind == OP_DROP));
    assign port_beat     = op_fire & ((op.kind == OP_WEST) | (op.kind == OP_DROP) | (op.kind == OP_DISCARD));
    assign early_end     = op_fire & ((op.kind == OP_WEST) | (op.kind == OP_DROP)) & input_last & ~op.last;
    assign missing_end   = op_fire & ((op.kind == OP_WEST) | (op.kind == OP_DROP)) & ~input_last & op.last;
    assign short_last    = op_fire & (op.kind == OP_WEST) & input_last & op.last & ~input_keep[3'(op.count - 4'd1)];

    assign error_length = (op.kind == OP_WEST) & (early_end | missing_end | short_last);
    assign error_user   = port_beat & (input_user != p0.session);

    // ------------------------------------------------------------------------------
    // Sequencer state
    // ------------------------------------------------------------------------------

    logic [14:0] remaining;
    logic [3:0]  block;
    logic [2:0]  header_left;
    logic [2:0]  header_index;
    logic [4:0]  tail_left;
    logic [3:0]  tail_index;
    logic        tail_type;
    logic [2:0]  lane;
    logic        segment_open;
    logic [3:0]  east_wait;
    logic [3:0]  credit;
    logic [4:0]  queue_sum;
    logic        pad_mode;
    logic        discard_mode;
    logic        held_valid;
    logic        credit_return;
    logic        queue_has_load;

    // Values after the commit of this cycle
    logic        remaining_zero_e;
    logic [14:0] remaining_e;
    logic [3:0]  block_e;
    logic [2:0]  lane_e;
    logic        segment_open_e;
    logic [3:0]  east_wait_e;
    logic [3:0]  credit_e;
    logic        pad_e;
    logic        discard_e;
    logic        held_e;
    logic [2:0]  lane_after;
    logic [3:0]  tag_wait;
    logic [3:0]  east_base;

    // The wait before the tag beats was worked out when the last beat was planned
    assign lane_after = op.lane + 3'(op.bytes);
    assign tag_wait   = commit_cipher ? op.tag_wait : 4'd0;
    assign east_base  = (commit_cipher & (op.completes != 2'd0)) ? 4'(op.completes) - 4'd1 : east_wait;

    always_comb begin
        remaining_zero_e = remaining == 15'd0;
        remaining_e      = remaining;
        block_e          = block;
        lane_e           = lane;
        segment_open_e   = segment_open;

        if (commit_beat) begin
            remaining_zero_e = op.last | (early_end & (op.kind == OP_DROP));
            remaining_e      = remaining_zero_e ? 15'd0 : remaining - 15'(op.count);
            block_e          = block + op.count;
        end

        if (commit_cipher) begin
            lane_e         = op.segment_end ? 3'd0 : lane_after;
            segment_open_e = ~op.segment_end;
        end

        east_wait_e = (tag_wait > east_base) ? tag_wait : east_base;
        credit_e    = commit_cipher ? credit - 4'(op.completes) : credit;
        pad_e       = (pad_mode & ~(commit_cipher & (op.kind == OP_PAD) & op.last))
                    | (early_end & (op.kind == OP_WEST));
        discard_e   = (discard_mode & ~(port_beat & (op.kind == OP_DISCARD) & input_last)) | missing_end;
        held_e      = (held_valid & ~(op_fire & op.held)) | (op_fire & (op.kind == OP_FOREIGN));
    end

    // ------------------------------------------------------------------------------
    // Keystream buffer
    // ------------------------------------------------------------------------------

    logic         next_valid;
    logic [127:0] next_keystream;
    logic [1:0]   ekj0_state;
    logic [127:0] ekj0;
    logic         head_plain;
    logic         consume;
    logic         ekj0_pop;
    logic         next_refill;
    logic         spare1;
    logic         spare2;
    logic         next_clk;
    logic         ekj0_clk;

    assign head_plain      = keystream_valid & ~keystream_j0;
    assign consume         = commit_cipher & op.keystream;
    assign ekj0_pop        = keystream_valid & keystream_j0 & (ekj0_state == EKJ0_EMPTY);
    assign next_refill     = head_plain & (~next_valid | consume);
    assign keystream_ready = ekj0_pop | next_refill;

    // Blocks in the window beyond the one used in this cycle: the buffer and the
    // head of the stream, which stays there while the buffer is full. A beat
    // taken in the next cycle XORs in the cycle after, so it has its block if
    // one is spare now, and a beat taken in the cycle after that if two are.
    assign spare1 = (next_valid & ~consume) | head_plain;
    assign spare2 = next_valid & ~consume & head_plain;

    clock_gate u_next_gate (
        .clk       (clk),
        .enable    (next_refill),
        .scan_en   (scan_en),
        .gated_clk (next_clk)
    );

    always_ff @(posedge next_clk) begin
        next_keystream <= keystream_block;
    end

    clock_gate u_ekj0_gate (
        .clk       (clk),
        .enable    (ekj0_pop),
        .scan_en   (scan_en),
        .gated_clk (ekj0_clk)
    );

    always_ff @(posedge ekj0_clk) begin
        ekj0 <= keystream_block;
    end

    // ------------------------------------------------------------------------------
    // Live context
    // ------------------------------------------------------------------------------

    logic         live_valid;
    logic [7:0]   live_session;
    logic [7:0]   live_key_handle;
    logic         hash_is_tag;
    logic [127:0] open_block;
    logic [127:0] mask;
    logic [127:0] tag;

    function automatic logic matches_live(input portion_t portion, input logic valid, input logic [7:0] session,
                                          input logic [7:0] key_handle);
        return valid & (portion.session == session) & (portion.key_handle == key_handle);
    endfunction

    // ------------------------------------------------------------------------------
    // Virtual bytes
    // ------------------------------------------------------------------------------

    // Header bytes, carried type and tag bytes, and tag placeholders are issued in
    // groups of up to eight bytes in cycles without a west beat. A group never
    // completes an east beat before the east wait allows, so that tag beats leave
    // at their fixed cycle. The tail of a record may run on into the header of the
    // next record of the segment, which lets the beat with the tag end, the header
    // and the next ciphertext be completed by the next record's first west beat.
    logic        in_virtual;
    logic [1:0]  source;
    logic        source_ready;
    logic [4:0]  own_bytes;
    logic        span_ok;
    logic [4:0]  span_bytes;
    logic [4:0]  run_bytes;
    logic        segment_end_reach;
    logic        allow_complete;
    logic [4:0]  open_room;
    logic [4:0]  limit;
    logic [4:0]  virtual_bytes;
    logic        virtual_issue;
    logic        virtual_completes;
    logic [4:0]  virtual_split;
    logic        virtual_end;
    logic [4:0]  header_sent;
    logic [2:0]  virtual_lane_after;

    // Virtual groups are issued only in cycles without a beat commit, so that their
    // size depends on registered state alone.
    logic in_header;
    logic in_tail;
    logic beat_commit;

    assign beat_commit = op_fire & (op.kind != OP_VIRTUAL);
    assign in_header   = header_left != 3'd0;
    assign in_tail     = (remaining == 15'd0) & (tail_left != 5'd0);
    assign source      = in_header ? SOURCE_HEADER : (p0.carry ? SOURCE_CARRY : SOURCE_TAG);

    assign in_virtual = p0_valid & ~p0.drop & (in_header | in_tail);

    assign source_ready = (source != SOURCE_CARRY) | (p0_setup_done & hash_is_tag);

    assign own_bytes = in_header ? 5'(header_left) : tail_left;

    // The next portion of the segment starts a record, and its header is pending.
    // Carried bytes end their own group, because they take the rotator that the
    // header bytes of a run need.
    assign span_ok    = ~in_header & ~p0.carry & p1_valid & ~p0.segment_last & p1.record_start & ~p1.drop
                      & p0_setup_done & ~pad_mode & ~discard_mode;
    assign span_bytes = span_ok ? 5'(p1.header_left) : 5'd0;
    assign run_bytes  = own_bytes + span_bytes;

    assign segment_end_reach = in_header ? p0.header_ends_segment
                             : (span_ok ? p1.header_ends_segment : p0.segment_last);

    assign allow_complete = (east_wait == 4'd0) & (credit != 4'd0);
    assign open_room      = 5'd7 - 5'(lane);
    assign limit          = segment_end_reach ? run_bytes - 5'd1 : run_bytes;

    always_comb begin
        if (allow_complete) begin
            virtual_bytes = (run_bytes >= 5'd8) ? 5'd8 : run_bytes;
            if (segment_end_reach && run_bytes <= 5'd8 && 5'(lane) + run_bytes > 5'd8) begin
                virtual_bytes = 5'd8 - 5'(lane);
            end
        end else begin
            virtual_bytes = (open_room < limit) ? open_room : limit;
        end
    end

    // The outcomes of the group, written from the counts directly so that they do
    // not wait for its size: whether it is not empty, whether it takes the rest of
    // the portion's own bytes, or of the whole run, and whether it completes a beat
    logic [4:0] lane_own;
    logic [5:0] lane_run;
    logic       span_some;
    logic       virtual_some;
    logic       finish_own;
    logic       finish_run;

    assign lane_own     = 5'(lane) + own_bytes;
    assign lane_run     = 6'(lane) + 6'(run_bytes);
    assign span_some    = span_ok & (p1.header_left != 3'd0);
    assign virtual_some = allow_complete | ((lane != 3'd7) & (~segment_end_reach | (own_bytes >= 5'd2) | span_some));
    assign finish_own   = allow_complete ? ((own_bytes <= 5'd8) & ((lane_own <= 5'd8) | ~segment_end_reach
                                                                   | (run_bytes > 5'd8)))
                                         : ((lane_own <= 5'd7) & (~segment_end_reach | span_some));
    assign finish_run   = allow_complete ? ((run_bytes <= 5'd8) & ~(segment_end_reach & (lane_run > 6'd8)))
                                         : ((lane_run <= 6'd7) & ~segment_end_reach);

    // A group that takes the rest of the portion's bytes is never empty, so the
    // finishing terms leave out the size test.
    logic virtual_go;

    assign virtual_go         = in_virtual & source_ready & ~grant & ~beat_commit;
    assign virtual_issue      = virtual_go & virtual_some;
    assign virtual_end        = segment_end_reach & finish_run;
    assign virtual_completes  = allow_complete & ((lane_run >= 6'd8) | virtual_end);
    assign virtual_split      = (virtual_bytes < own_bytes) ? virtual_bytes : own_bytes;
    assign header_sent        = virtual_issue ? virtual_bytes - virtual_split : 5'd0;
    assign virtual_lane_after = lane + 3'(virtual_bytes);

    // ------------------------------------------------------------------------------
    // Next-cycle state
    // ------------------------------------------------------------------------------

    logic [2:0]  header_left_next;
    logic [2:0]  header_index_next;
    logic [4:0]  tail_left_next;
    logic [3:0]  tail_index_next;
    logic        tail_type_next;
    logic [2:0]  lane_next;
    logic        segment_open_next;
    logic        carried_open;
    logic        carried_open_next;
    logic [3:0]  east_wait_next;
    logic [3:0]  credit_next;
    logic [4:0]  ghash_wait_grant;
    logic [2:0]  run_left_next;
    logic [2:0]  run_left_beats;
    logic [4:0]  queue_sum_next;
    logic [4:0]  queue_sum_beats;

    always_comb begin
        header_left_next  = header_left;
        header_index_next = header_index;
        tail_left_next    = tail_left;
        tail_index_next   = tail_index;
        tail_type_next    = tail_type;

        if (virtual_issue && in_header) begin
            header_left_next  = header_left - 3'(virtual_split);
            header_index_next = header_index + 3'(virtual_split);
        end else if (virtual_issue) begin
            tail_left_next  = tail_left - virtual_split;
            tail_index_next = tail_index + 4'(virtual_split);
            tail_type_next  = 1'b0;
        end
    end

    assign lane_next         = virtual_issue ? (virtual_end ? 3'd0 : virtual_lane_after) : lane_e;
    assign segment_open_next = virtual_issue ? ~virtual_end : segment_open_e;
    assign east_wait_next    = (virtual_issue & virtual_completes) ? 4'd0
                             : ((east_wait_e == 4'd0) ? 4'd0 : east_wait_e - 4'd1);
    assign credit_next       = credit_e - 4'(virtual_issue & virtual_completes) + 4'(credit_return);

    // Whether the open east beat holds carried bytes, which no record end waits for
    always_comb begin
        carried_open_next = carried_open;
        if (virtual_issue) begin
            case (source)
                SOURCE_CARRY:  carried_open_next = (lane_next != 3'd0);
                SOURCE_HEADER: carried_open_next = carried_open & ~virtual_completes;
                default:       carried_open_next = 1'b0;
            endcase
        end else if (commit_cipher && op.completes != 2'd0) begin
            carried_open_next = 1'b0;
        end
    end

    // Cycles from the next cycle until a DATA job could be accepted there, from
    // the next state of the unit's run counter and the queue without this cycle's
    // setup jobs
    assign ghash_wait_grant = ((run_left_beats > 3'd1) ? 5'(run_left_beats) - 5'd1 : 5'd0) + queue_sum_beats;

    logic header_done_next;
    logic tail_done_next;

    assign header_done_next = ~in_header | (virtual_go & finish_own);
    assign tail_done_next   = (tail_left == 5'd0) | (virtual_go & ~in_header & finish_own);

    assign p0_done = p0_valid & p0_setup_done & ~pad_e & ~discard_e & remaining_zero_e
                   & (p0.drop | (header_done_next & tail_done_next));

    // ------------------------------------------------------------------------------
    // Beat plans and grants
    // ------------------------------------------------------------------------------

    // The grant for the next cycle is a flip-flop and cannot see whether this
    // cycle's grant was used. It is given only when the next beat fits in both
    // cases: this cycle's candidate taken now, or the candidate itself next cycle.
    // Every check is a comparison of registered counts against constants, and the
    // plans are worked out for both cases before the commit picks one.
    beat_t       plan0;
    beat_t       plan1;
    beat_t       plan2;
    beat_t       candidate_now;
    beat_t       second_next;
    logic        chain_ready;
    logic        chain_last;
    logic        chain_now;
    logic        fits_chain;
    logic        fits_chain_next;
    logic        split0;
    logic        split1;
    logic [2:0]  split_rest;
    logic [3:0]  block1;
    logic [3:0]  block2;
    logic [2:0]  lane1;
    logic [2:0]  lane2;
    beat_t       first_own;
    beat_t       first_next;
    beat_t       first_span;
    logic [14:0] remaining1;
    logic [14:0] remaining2;
    logic        shift;
    logic [2:0]  lane_span;
    logic        p0_beats;
    logic        mode_current;
    logic        mode_header;
    logic        mode_span;
    logic        mode_next;
    logic        p1_beats_first;
    logic        east_clear;
    logic        ghash_now;
    logic        ghash_soon;
    logic        fits0;
    logic        fits1;
    logic        fits01;
    logic        fits12;
    logic        next_visible;
    logic        next_piece;
    logic        fits_single;
    logic        fits_pair;
    logic        fits_own;
    logic        fits_next;
    logic        fits_span;
    logic        grant_next;
    logic        internal_next;
    logic        block_grant;

    // The lane of every beat of a piece is the lane of its first, because all but
    // the last carry eight bytes. Only the second part of a split last beat starts
    // at lane 0. Whether the beat now or the one after it splits, and the bytes
    // left after the split (remaining + lane - 8, fewer than 8), are registered
    // from the sequencer's next state, to keep them off the grant paths.
    always_comb begin
        remaining1 = (remaining > 15'd8) ? remaining - 15'd8 : 15'd0;
        block1     = block + 4'd8;
        lane1      = lane;
        remaining2 = (remaining > 15'd16) ? remaining - 15'd16 : 15'd0;
        block2     = block;
        lane2      = lane;

        if (split0) begin
            remaining1 = {12'd0, split_rest};
            block1     = block + 4'd8 - 4'(lane);
            lane1      = 3'd0;
            remaining2 = 15'd0;
        end else if (split1) begin
            remaining2 = {12'd0, split_rest};
            block2     = block - 4'(lane);
            lane2      = 3'd0;
        end
    end

    assign shift = commit_beat;

    assign plan0 = plan_beat(remaining, block, lane, p0, carried_open);
    assign plan1 = plan_beat(remaining1, block1, lane1, p0, carried_open);
    assign plan2 = plan_beat(remaining2, block2, lane2, p0, carried_open);

    // The first beat after a group that ends the header, or the run into the next
    // header, starts after those bytes. A run that lets a beat follow takes the
    // rest of the tail and a whole header, so its lane comes from the tail count
    // alone, off the path through the group size. A beats-first portion in slot 1
    // starts a segment or is dropped, so its lane is zero.
    assign lane_span  = lane + tail_left[2:0] + 3'd5;
    assign first_own  = plan_beat(p0.piece_bytes, p0.block_low, 3'(lane_own), p0, carried_open);
    assign first_span = plan_beat(p1.piece_bytes, p1.block_low, lane_span, p1, 1'b0);
    assign first_next = plan_beat(p1.piece_bytes, p1.block_low, 3'd0, p1, 1'b0);

    assign p0_beats       = p0_valid & (p0.drop | (p0_setup_done & ~in_header));
    assign p1_beats_first = p1_valid & (p1.piece_bytes != 15'd0)
                          & (p1.drop | ((p1.header_left == 3'd0) & p1_setup_done));

    assign mode_current = p0_beats & ~(early_end & p0.drop) & (shift ? plan1.exists : plan0.exists);
    assign mode_header  = virtual_go & in_header & finish_own
                        & (p0.piece_bytes != 15'd0) & p0_setup_done;
    assign mode_span    = virtual_go & span_ok & finish_run
                        & (p1.piece_bytes != 15'd0) & p1_setup_done;
    assign mode_next    = p0_done & p1_beats_first & (~grant | chain_now);

    // Resources in the next cycle when nothing is taken now. Setup jobs never enter
    // the queue in a cycle that grants a beat, so the grants leave them out.
    assign east_clear = east_wait_next == 4'd0;
    assign ghash_now  = ghash_wait_grant <= 5'd1;
    assign ghash_soon = ghash_wait_grant <= 5'd5;

    // The portion after slot 0 is in slot 1, or still in the entry register for
    // the cycle after slot 1 moved on. It starts a record whenever a last beat
    // looks for it, so its piece is empty only if its segment ends in the header.
    assign next_visible = p1_valid | entry_valid;
    assign next_piece   = p1_valid ? p1.has_piece : ~stop_in_header;

    assign fits0  = fits_alone(plan0, p0.drop, east_clear, credit_next, ghash_now, ghash_soon, spare1, spare2,
                               next_visible, next_piece);
    assign fits1  = fits_alone(plan1, p0.drop, east_clear, credit_next, ghash_now, ghash_soon, spare1, spare2,
                               next_visible, next_piece);
    assign fits01 = fits_after(plan0, plan1, p0.drop, east_clear, credit_next, ghash_now, ghash_soon, spare1,
                               spare2, next_visible, next_piece);
    assign fits12 = fits_after(plan1, plan2, p0.drop, east_clear, credit_next, ghash_now, ghash_soon, spare1,
                               spare2, next_visible, next_piece);

    assign fits_single = shift ? fits1 : fits0;
    assign fits_pair   = shift ? fits12 : fits01;

    // A piece's last beat at its segment end is followed in the next cycle by the
    // first beat of the session's next segment, where that one goes on with the
    // record in the live context. A split last beat then costs no cycle of the
    // block interval.
    assign candidate_now = shift ? plan1 : plan0;
    assign second_next   = plan_beat((p1.piece_bytes > 15'd8) ? p1.piece_bytes - 15'd8 : 15'd0, p1.block_low + 4'd8,
                                     3'd0, p1, 1'b0);

    assign chain_ready = p1_valid & p1_setup_done & p1.segment_first & ~p1.drop & ~p1.record_start
                       & (p1.header_left == 3'd0) & (p1.piece_bytes != 15'd0) & ~p0.drop
                       & matches_live(p1, live_valid, live_session, live_key_handle);
    assign chain_last  = candidate_now.last & candidate_now.segment_end & chain_ready & ~pad_e & ~held_e;
    assign chain_now   = op_fire & (op.kind == OP_WEST) & op.last & op.segment_end & chain_ready;

    assign fits_chain      = fits_after(candidate_now, first_next, 1'b0, east_clear, credit_next, ghash_now, ghash_soon,
                                        spare1, spare2, entry_valid, ~stop_in_header);
    assign fits_chain_next = fits_after(first_next, second_next, 1'b0, east_clear, credit_next, ghash_now, ghash_soon,
                                        spare1, spare2, entry_valid, ~stop_in_header);

    assign fits_own  = fits_alone(first_own, 1'b0, east_clear, credit_next, ghash_now, ghash_soon, spare1, spare2,
                                  next_visible, next_piece);
    assign fits_span = fits_alone(first_span, 1'b0, east_clear, credit_next, ghash_now, ghash_soon, spare1, spare2,
                                  entry_valid, ~stop_in_header);
    assign fits_next = fits_alone(first_next, p1.drop, east_clear, credit_next, ghash_now, ghash_soon, spare1, spare2,
                                  entry_valid, ~stop_in_header);

    // A port beat taken now after an early pay_tlast belongs to a later piece, and
    // the next grant waits until it is known whether one was taken.
    assign block_grant = early_end & pay_tready;

    // The packets of a drop portion have no known length, so their beats are
    // granted every other cycle. The next packet's first beat then never comes
    // in before pay_tlast is seen, and keeps its fixed latency.
    logic drop_wait;

    assign drop_wait = p0.drop & grant;

    always_comb begin
        if (discard_e) begin
            grant_next = ~grant;
        end else if (block_grant) begin
            grant_next = 1'b0;
        end else if (mode_current) begin
            grant_next = fits_single & (~grant | fits_pair | (chain_last & fits_chain)) & ~drop_wait;
        end else if (mode_header) begin
            grant_next = fits_own;
        end else if (mode_span) begin
            grant_next = fits_span;
        end else if (mode_next) begin
            grant_next = fits_next & (~grant | fits_chain_next);
        end else begin
            grant_next = 1'b0;
        end
    end

    // The held beat is granted once, and the beat after it comes from the port
    assign internal_next = ~discard_e & (pad_e | (held_e & ~(internal_grant & ~pad_e)));

    always_ff @(posedge clk) begin
        if (rst_early) begin
            pay_tready <= 1'b0;
        end else begin
            pay_tready <= grant_next & ~internal_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            internal_grant <= 1'b0;
        end else begin
            internal_grant <= grant_next & internal_next;
        end
    end

    // ------------------------------------------------------------------------------
    // Op register load
    // ------------------------------------------------------------------------------

    op_t   op_next;

    // The beat that may be taken in this cycle, on the slot-0 portion or, after a
    // chained segment end, on slot 1. When it ends the record, its tag beats are
    // counted from the lane after its type byte.
    beat_t      op_beat;
    portion_t   op_portion;
    logic [2:0] type_lane_after;
    logic [4:0] tag_beats;

    assign op_beat         = chain_now ? first_next : candidate_now;
    assign op_portion      = chain_now ? p1 : p0;
    assign type_lane_after = lane_e + 3'(op_beat.bytes);
    assign tag_beats       = (5'(type_lane_after) + op_portion.tag_bytes + 5'd7) >> 3;

    always_comb begin
        op_next = '0;

        if (virtual_issue) begin
            op_next.kind          = OP_VIRTUAL;
            op_next.bytes         = 4'(virtual_bytes);
            op_next.lane          = lane;
            op_next.completes     = 2'(virtual_completes);
            op_next.segment_first = ~segment_open;
            op_next.segment_end   = virtual_end;
            op_next.session       = p0.session;
            op_next.source        = source;
            op_next.split         = 4'(virtual_split);
            op_next.header_index  = header_index;
            op_next.tag_index     = tail_index;
            op_next.type_first    = tail_type;
            op_next.header_length = span_ok ? p1.header_length : p0.header_length;
            op_next.type_position = p0.type_position;
        end else begin
            if (block_grant) begin
                op_next.kind = OP_FOREIGN;
            end else if (discard_e) begin
                op_next.kind = OP_DISCARD;
            end else if (p0.drop) begin
                op_next.kind = OP_DROP;
            end else if (pad_e) begin
                op_next.kind = OP_PAD;
            end else begin
                op_next.kind = OP_WEST;
            end
            op_next.held          = internal_grant & held_e & ~pad_e;
            op_next.count         = op_beat.count;
            op_next.last          = op_beat.last;
            op_next.block         = op_beat.block;
            op_next.data_job      = op_beat.data_job;
            op_next.last_job      = op_beat.last_job;
            op_next.keystream     = op_beat.keystream;
            op_next.bytes         = op_beat.bytes;
            op_next.lane          = lane_e;
            op_next.completes     = op_beat.completes;
            op_next.tag_wait      = (op_beat.last_job & (op_portion.tag_bytes != 5'd0)) ? TAG_WAIT - 4'(tag_beats)
                                                                                        : 4'd0;
            op_next.segment_first = ~segment_open_e;
            op_next.segment_end   = op_beat.segment_end;
            op_next.session       = op_portion.session;
            op_next.type_position = op_portion.type_position;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            op_fire <= 1'b0;
        end else begin
            op_fire <= virtual_issue | internal_grant | pay_fire;
        end
        op <= op_next;
    end

    // ------------------------------------------------------------------------------
    // Setup of portions
    // ------------------------------------------------------------------------------

    // Slot 0 may need a context switch and then the record start jobs. Slot 1 is
    // set up ahead only when that needs no switch, and its record start only after
    // the last beat of slot 0 was committed, so that jobs stay in record order.
    logic [7:0] staged_session;
    logic [7:0] staged_key_handle;
    logic       staged_valid;
    logic       load_pending;
    logic [7:0] load_session;
    logic [7:0] load_key_handle;
    logic [1:0] save_gap;
    logic       flush_pending;
    logic       ghash_idle;
    logic       p0_live;
    logic       p1_live;
    logic       p0_needs_switch;
    logic       p0_staged;
    logic       switch_now;
    logic       p0_record_now;
    logic       p0_setup_complete;
    logic       p1_trivial;
    logic       p1_record_now;
    logic       p1_setup_complete;
    logic       record_now;
    logic [14:0] record_length;
    logic       p0_carry_pending;
    logic       save_allowed;
    logic       flush_now;
    logic       load_for_p0;
    logic       prefetch_now;

    assign p0_live         = matches_live(p0, live_valid, live_session, live_key_handle);
    assign p1_live         = matches_live(p1, live_valid, live_session, live_key_handle);
    assign p0_staged       = staged_valid & (staged_session == p0.session) & (staged_key_handle == p0.key_handle);
    assign save_allowed    = save_gap == 2'd3;
    assign p0_needs_switch = p0_valid & ~p0_setup_done & ~p0.drop & p0.segment_first & ~p0_live;

    assign switch_now = p0_needs_switch & p0_staged & ghash_idle & ~commit_beat & save_allowed & ~flush_pending;

    assign p0_record_now     = p0_valid & ~p0_setup_done & ~p0.drop & ~p0_needs_switch & p0.record_start
                             & (ekj0_state == EKJ0_LOADED);
    assign p0_setup_complete = p0_valid & ~p0_setup_done
                             & (p0.drop | (~p0_needs_switch & (~p0.record_start | p0_record_now)));

    assign p0_carry_pending  = p0.carry & (tail_left != 5'd0);
    assign p1_trivial        = p1.drop | (~p1.record_start & (~p1.segment_first | p1_live));
    assign p1_record_now     = p1_valid & ~p1_setup_done & p0_valid & p0_setup_done & ~p1.drop & p1.record_start
                             & (~p1.segment_first | p1_live) & (remaining == 15'd0) & ~p0_carry_pending
                             & (ekj0_state == EKJ0_LOADED);
    assign p1_setup_complete = p1_valid & ~p1_setup_done & p0_valid & p0_setup_done & (p1_trivial | p1_record_now);

    assign record_now    = p0_record_now | p1_record_now;
    assign record_length = p0_record_now ? p0.length : p1.length;

    assign load_for_p0  = p0_needs_switch & ~p0_staged & ~load_pending & ~flush_pending;
    assign prefetch_now = ~load_for_p0 & p1_valid & p1.segment_first & ~p1.drop & ~p1_live & p0_valid
                        & (p0.drop | p0_setup_done) & ~queue_has_load & ~staged_valid & ~load_pending
                        & ~flush_pending;

    assign context_load_valid      = load_for_p0 | prefetch_now;
    assign context_load_session    = load_for_p0 ? p0.session : p1.session;
    assign context_load_key_handle = load_for_p0 ? p0.key_handle : p1.key_handle;

    // Save on a switch or a flush, of the live context
    assign flush_now            = flush_pending & save_allowed & ~switch_now;
    assign context_save_valid   = (switch_now | flush_now) & live_valid;
    assign context_save_session = live_session;
    assign context_save_hash    = hash_is_tag ? mask : ghash_y_value;
    assign context_save_mask    = mask;
    assign context_save_block   = open_block;
    assign flush_done           = flush_now;

    always_ff @(posedge clk) begin
        if (rst) begin
            live_valid    <= 1'b0;
            staged_valid  <= 1'b0;
            load_pending  <= 1'b0;
            save_gap      <= 2'd3;
            flush_pending <= 1'b0;
        end else begin
            if (context_load_valid) begin
                load_pending    <= 1'b1;
                load_session    <= context_load_session;
                load_key_handle <= context_load_key_handle;
            end else if (context_load_done) begin
                load_pending <= 1'b0;
            end

            if (context_load_done & load_pending) begin
                staged_valid      <= 1'b1;
                staged_session    <= load_session;
                staged_key_handle <= load_key_handle;
            end else if (switch_now | flush_now) begin
                staged_valid <= 1'b0;
            end

            if (context_save_valid) begin
                save_gap <= 2'd0;
            end else if (save_gap != 2'd3) begin
                save_gap <= save_gap + 2'd1;
            end

            if (flush) begin
                flush_pending <= 1'b1;
            end else if (flush_now) begin
                flush_pending <= 1'b0;
            end

            if (switch_now) begin
                live_valid      <= 1'b1;
                live_session    <= p0.session;
                live_key_handle <= p0.key_handle;
            end else if (flush_now) begin
                live_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Sequencer registers
    // ------------------------------------------------------------------------------

    logic [14:0] remaining_next;
    portion_t    p0_next;
    logic [3:0]  split_sum_next;
    logic        split0_next;
    logic        split1_next;

    assign remaining_next = advance ? p1.piece_bytes : remaining_e;
    assign p0_next        = advance ? p1 : p0;
    assign split_sum_next = remaining_next[3:0] + 4'(lane_next);
    assign split0_next    = splits(remaining_next, lane_next, p0_next);
    assign split1_next    = (remaining_next > 15'd8) & (remaining_next <= 15'd16) & (split_sum_next != 4'd0)
                          & ~split_sum_next[3]
                          & (p0_next.piece_ends_segment | (p0_next.type_inside & (split_sum_next == 4'd7)));

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid   <= 1'b0;
            p0_valid      <= 1'b0;
            p1_valid      <= 1'b0;
            p0_setup_done <= 1'b0;
            p1_setup_done <= 1'b0;
            remaining     <= '0;
            header_left   <= '0;
            tail_left     <= '0;
            block         <= '0;
            lane          <= '0;
            split0        <= 1'b0;
            split1        <= 1'b0;
            split_rest    <= '0;
            segment_open  <= 1'b0;
            carried_open  <= 1'b0;
            east_wait     <= '0;
            credit        <= 4'(CREDITS);
            pad_mode      <= 1'b0;
            discard_mode  <= 1'b0;
            held_valid    <= 1'b0;
        end else begin
            if (advance) begin
                p0_valid      <= 1'b1;
                p0_setup_done <= p1_setup_done | p1_setup_complete;
                remaining     <= p1.piece_bytes;
                block         <= p1.block_low;
                header_left   <= p1.header_left - 3'(header_sent);
                header_index  <= p1.header_index + 3'(header_sent);
                tail_left     <= p1.tail_left;
                tail_index    <= p1.tail_index;
                tail_type     <= p1.tail_type;
            end else begin
                if (p0_retire) begin
                    p0_valid <= 1'b0;
                end
                p0_setup_done <= p0_setup_done | p0_setup_complete;
                remaining     <= remaining_e;
                block         <= block_e;
                header_left   <= header_left_next;
                header_index  <= header_index_next;
                tail_left     <= tail_left_next;
                tail_index    <= tail_index_next;
                tail_type     <= tail_type_next;
            end

            if (entry_load) begin
                entry_valid <= 1'b1;
            end else if (p1_load) begin
                entry_valid <= 1'b0;
            end

            if (p1_load) begin
                p1_valid      <= 1'b1;
                p1_setup_done <= 1'b0;
            end else begin
                if (advance) begin
                    p1_valid <= 1'b0;
                end
                p1_setup_done <= (p1_setup_done | p1_setup_complete) & ~advance;
            end

            lane         <= lane_next;
            split0       <= split0_next;
            split1       <= split1_next;
            split_rest   <= split_sum_next[2:0];
            segment_open <= segment_open_next;
            carried_open <= carried_open_next;
            east_wait    <= east_wait_next;
            credit       <= credit_next;
            pad_mode     <= pad_e;
            discard_mode <= discard_e;
            held_valid   <= held_e;
        end
    end

    // ------------------------------------------------------------------------------
    // GHASH jobs
    // ------------------------------------------------------------------------------

    // DATA goes straight from stage 1 to the unit. LAST, LOAD, AAD and LEN wait in
    // a queue of four, and the grants count the cycles until the queue drains.
    // LAST reads the open block when it is accepted, up to four cycles after the
    // record's last beat. No beat changes the open block before then, because the
    // next record's first beats wait for the tag beats, the carried tag or the
    // context switch, which all come later.
    logic [2:0]  queue_kind     [4];
    logic [14:0] queue_length   [4];
    logic [3:0]  queue_position [4];
    logic        queue_carry    [4];
    logic [2:0]  queue_count;
    logic [2:0]  run_left;
    logic        data_direct;
    logic        queue_issue;
    logic        last_push;
    logic [4:0]  result_valid_pipe;
    logic [4:0]  result_last_pipe;
    logic [4:0]  result_carry_pipe;
    logic [127:0] data_block;
    logic [127:0] last_block;
    logic [15:0] aad_length;
    logic [17:0] bit_length;

    assign data_direct = commit_cipher & op.data_job;
    assign last_push   = commit_cipher & op.last_job;
    assign queue_issue = ~data_direct & (queue_count != 3'd0) & (run_left <= 3'd1);

    always_comb begin
        queue_has_load = 1'b0;
        for (int i = 0; i < 4; i++) begin
            if (3'(i) < queue_count && queue_kind[i] == JOB_LOAD) begin
                queue_has_load = 1'b1;
            end
        end
    end


    assign ghash_idle = (queue_count == 3'd0) & (run_left == 3'd0) & (result_valid_pipe == 5'd0);

    logic [2:0] kind_run;
    logic [2:0] head_run;

    always_comb begin
        case (ghash_job_kind)
            JOB_LOAD: kind_run = 3'd1;
            JOB_AAD:  kind_run = 3'd2;
            default:  kind_run = 3'd4;
        endcase
        case (queue_kind[0])
            JOB_LOAD: head_run = 3'd1;
            JOB_AAD:  head_run = 3'd2;
            default:  head_run = 3'd4;
        endcase
    end

    always_comb begin
        if (ghash_job_valid) begin
            run_left_next = kind_run;
        end else if (switch_now) begin
            run_left_next = 3'd2;
        end else if (run_left != 3'd0) begin
            run_left_next = run_left - 3'd1;
        end else begin
            run_left_next = 3'd0;
        end
    end

    assign queue_sum_beats = queue_sum - (queue_issue ? 5'(head_run) : 5'd0) + (last_push ? 5'd4 : 5'd0);
    assign queue_sum_next  = queue_sum_beats + (record_now ? 5'd6 : 5'd0) + (switch_now ? 5'd1 : 5'd0);
    assign run_left_beats  = ghash_job_valid ? kind_run : ((run_left != 3'd0) ? run_left - 3'd1 : 3'd0);

    always_comb begin
        for (int p = 0; p < 16; p++) begin
            last_block[127 - 8*p -: 8] = (4'(p) <= queue_position[0]) ? open_block[127 - 8*p -: 8] : 8'h00;
        end
    end

    assign aad_length = 16'(queue_length[0]) + 16'd17;
    assign bit_length = {queue_length[0] + 15'd1, 3'b000};

    assign ghash_job_valid = data_direct | queue_issue;
    assign ghash_job_kind  = data_direct ? JOB_DATA : queue_kind[0];
    assign ghash_h_load    = switch_now;
    assign ghash_h_value   = context_load_subkey;

    always_comb begin
        case (ghash_job_kind)
            JOB_LOAD: ghash_job_block = context_load_hash;
            JOB_AAD:  ghash_job_block = {8'h17, 8'h03, 8'h03, aad_length, 88'h0};
            JOB_LEN:  ghash_job_block = {64'd40, 46'd0, bit_length};
            JOB_LAST: ghash_job_block = last_block;
            default:  ghash_job_block = data_block;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_count       <= '0;
            run_left          <= '0;
            queue_sum         <= '0;
            result_valid_pipe <= '0;
        end else begin
            logic [2:0] count_after;
            logic [1:0] tail;

            count_after = queue_count - 3'(queue_issue);
            tail        = count_after[1:0];

            for (int i = 0; i < 3; i++) begin
                if (queue_issue) begin
                    queue_kind[i]     <= queue_kind[i + 1];
                    queue_length[i]   <= queue_length[i + 1];
                    queue_position[i] <= queue_position[i + 1];
                    queue_carry[i]    <= queue_carry[i + 1];
                end
            end

            if (last_push) begin
                queue_kind[tail]     <= JOB_LAST;
                queue_position[tail] <= p0.type_position;
                queue_carry[tail]    <= p0.tag_beyond;
                queue_count          <= count_after + 3'd1;
            end else if (record_now) begin
                queue_kind[tail]          <= JOB_AAD;
                queue_length[tail]        <= record_length;
                queue_kind[tail + 2'd1]   <= JOB_LEN;
                queue_length[tail + 2'd1] <= record_length;
                queue_count               <= count_after + 3'd2;
            end else if (switch_now) begin
                queue_kind[tail] <= JOB_LOAD;
                queue_count      <= count_after + 3'd1;
            end else begin
                queue_count <= count_after;
            end

            run_left  <= run_left_next;
            queue_sum <= queue_sum_next;

            result_valid_pipe <= {result_valid_pipe[3:0],
                                  queue_issue & ((queue_kind[0] == JOB_LEN) | (queue_kind[0] == JOB_LAST))};
            result_last_pipe  <= {result_last_pipe[3:0], queue_kind[0] == JOB_LAST};
            result_carry_pipe <= {result_carry_pipe[3:0], queue_carry[0]};
        end
    end

    // ------------------------------------------------------------------------------
    // Results, mask and tag
    // ------------------------------------------------------------------------------

    // The result of LEN or LAST is read in the cycle after the unit wrote it.
    // M = L*H xor E(K,J0), and the tag S = result xor M. When the tag runs past
    // the segment end it replaces M in the mask register, which then serves as the
    // context's hash slot.
    logic         length_result;
    logic         last_result;
    logic [127:0] final_tag;
    logic         mask_load;
    logic         mask_clk;
    logic         tag_clk;
    logic         open_load;
    logic         open_clk;
    logic [127:0] open_block_next;

    assign length_result = result_valid_pipe[4] & ~result_last_pipe[4];
    assign last_result   = result_valid_pipe[4] & result_last_pipe[4];
    assign final_tag     = ghash_result_value ^ mask;
    assign mask_load     = switch_now | length_result | (last_result & result_carry_pipe[4]);

    clock_gate u_mask_gate (
        .clk       (clk),
        .enable    (mask_load),
        .scan_en   (scan_en),
        .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
        if (switch_now) begin
            mask <= p0_restore_tag ? context_load_hash : context_load_mask;
        end else if (length_result) begin
            mask <= ghash_result_value ^ ekj0;
        end else begin
            mask <= final_tag;
        end
    end

    clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (last_result),
        .scan_en   (scan_en),
        .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
        tag <= final_tag;
    end

    assign open_load = commit_cipher | switch_now;

    clock_gate u_open_gate (
        .clk       (clk),
        .enable    (open_load),
        .scan_en   (scan_en),
        .gated_clk (open_clk)
    );

    always_ff @(posedge open_clk) begin
        open_block <= switch_now ? context_load_block : open_block_next;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            next_valid  <= 1'b0;
            ekj0_state  <= EKJ0_EMPTY;
            hash_is_tag <= 1'b0;
        end else begin
            next_valid <= next_refill | (next_valid & ~consume);

            if (ekj0_pop) begin
                ekj0_state <= EKJ0_LOADED;
            end else if (record_now) begin
                ekj0_state <= EKJ0_BUSY;
            end else if (length_result) begin
                ekj0_state <= EKJ0_EMPTY;
            end

            if (switch_now) begin
                hash_is_tag <= p0.carry;
            end else if (record_now) begin
                hash_is_tag <= 1'b0;
            end else if (last_result & result_carry_pipe[4]) begin
                hash_is_tag <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Stage 1, wire bytes
    // ------------------------------------------------------------------------------

    logic [71:0] group_data_next;
    logic [8:0]  group_tag_mask_next;
    logic        group_load;
    logic        group_valid;
    logic        group_clk;
    logic [71:0] group_data;
    logic [3:0]  group_count;
    logic [2:0]  group_lane;
    logic        group_first;
    logic        group_last;
    logic [7:0]  group_session;
    logic [8:0]  group_tag_mask;
    logic [3:0]  group_tag_index;

    builder_lanes u_lanes (
        .beat_op               (op.kind != OP_VIRTUAL),
        .beat_pad              (op.kind == OP_PAD),
        .beat_count            (op.count),
        .beat_bytes            (op.bytes),
        .beat_block            (op.block),
        .beat_type             (op.last_job),
        .beat_consume          (op.keystream),
        .plain_data            (input_data),
        .plain_keep            (input_keep),
        .plain_last            (input_last),
        .virtual_source        (op.source),
        .virtual_count         (op.bytes),
        .virtual_split         (op.split),
        .virtual_header_index  (op.header_index),
        .virtual_tag_index     (op.tag_index),
        .virtual_type_first    (op.type_first),
        .virtual_header_length (op.header_length),
        .type_position         (op.type_position),
        .open_block            (open_block),
        .next_keystream        (next_keystream),
        .carried_tag           (mask),
        .group_data            (group_data_next),
        .group_tag_mask        (group_tag_mask_next),
        .open_block_next       (open_block_next),
        .data_block            (data_block)
    );

    assign group_load = commit_cipher | (op_fire & (op.kind == OP_VIRTUAL));

    always_ff @(posedge clk) begin
        if (rst) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= group_load;
        end
    end

    clock_gate u_group_gate (
        .clk       (clk),
        .enable    (group_load),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
        group_data      <= group_data_next;
        group_count     <= op.bytes;
        group_lane      <= op.lane;
        group_first     <= op.segment_first;
        group_last      <= op.segment_end;
        group_session   <= op.session;
        group_tag_mask  <= group_tag_mask_next;
        group_tag_index <= op.tag_index;
    end

    // ------------------------------------------------------------------------------
    // Stage 2, byte aligner
    // ------------------------------------------------------------------------------

    logic        beat_valid;
    logic [63:0] beat_data;
    logic [7:0]  beat_keep;
    logic        beat_first;
    logic        beat_last;
    logic [7:0]  beat_session;
    logic [7:0]  beat_tag_mask;
    logic [3:0]  beat_tag_offset;

    byte_aligner u_aligner (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .group_valid     (group_valid),
        .group_data      (group_data),
        .group_count     (group_count),
        .group_lane      (group_lane),
        .group_first     (group_first),
        .group_last      (group_last),
        .group_session   (group_session),
        .group_tag_mask  (group_tag_mask),
        .group_tag_index (group_tag_index),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .beat_keep       (beat_keep),
        .beat_first      (beat_first),
        .beat_last       (beat_last),
        .beat_session    (beat_session),
        .beat_tag_mask   (beat_tag_mask),
        .beat_tag_offset (beat_tag_offset)
    );

    // ------------------------------------------------------------------------------
    // Stage 3, tag merge and output FIFO
    // ------------------------------------------------------------------------------

    // Lane e of a tag beat takes tag byte (e + offset) mod 16, rotated in four
    // stages that keep only the bytes the later stages reach
    logic [63:0] merged_data;
    logic        output_empty;
    logic [7:0]  tag_eight [15];
    logic [7:0]  tag_four  [11];
    logic [7:0]  tag_two   [9];
    logic [7:0]  tag_lane  [8];

    always_comb begin
        for (int j = 0; j < 15; j++) begin
            tag_eight[j] = beat_tag_offset[3] ? tag[127 - 8*((j + 8) % 16) -: 8] : tag[127 - 8*j -: 8];
        end
        for (int j = 0; j < 11; j++) begin
            tag_four[j] = beat_tag_offset[2] ? tag_eight[j + 4] : tag_eight[j];
        end
        for (int j = 0; j < 9; j++) begin
            tag_two[j] = beat_tag_offset[1] ? tag_four[j + 2] : tag_four[j];
        end
        for (int e = 0; e < 8; e++) begin
            tag_lane[e]           = beat_tag_offset[0] ? tag_two[e + 1] : tag_two[e];
            merged_data[8*e +: 8] = beat_data[8*e +: 8] | (beat_tag_mask[e] ? tag_lane[e] : 8'h00);
        end
    end

    builder_output #(
        .DEPTH (OUTPUT_DEPTH)
    ) u_output (
        .clk        (clk),
        .rst        (rst),
        .rst_early  (rst_early),
        .scan_en    (scan_en),
        .push       (beat_valid),
        .push_data  (merged_data),
        .push_keep  (beat_keep),
        .push_user  ({beat_session, beat_first}),
        .push_last  (beat_last),
        .seg_tvalid (seg_tvalid),
        .seg_tready (seg_tready),
        .seg_tdata  (seg_tdata),
        .seg_tkeep  (seg_tkeep),
        .seg_tuser  (seg_tuser),
        .seg_tlast  (seg_tlast),
        .taken      (credit_return),
        .empty      (output_empty)
    );

    // ------------------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------------------

    assign builder_idle = ~p0_valid & ~p1_valid & ~op_fire & ~group_valid & ~beat_valid & output_empty
                        & ghash_idle & ~held_valid & ~load_pending & (credit == 4'(CREDITS));

    // ------------------------------------------------------------------------------
    // Reset checks
    // ------------------------------------------------------------------------------

    // No west or east transfer at an edge where the builder is in reset
    payload_idle_in_reset: assert property (@(posedge clk) ~(rst & pay_tvalid & pay_tready));
    segment_idle_in_reset: assert property (@(posedge clk) ~(rst & seg_tvalid & seg_tready));

endmodule
