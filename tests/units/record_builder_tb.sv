// ------------------------------------------------------------------------------
// record_builder_tb.sv    record builder against a wire byte reference
// ------------------------------------------------------------------------------

// ------------------------------------------------------------------------------
// Behavioural GHASH unit
// ------------------------------------------------------------------------------

// Cycle behaviour of the ghash_unit contract, with the multiply done at once.
// It counts every use outside the contract.
module builder_ghash_model (
    input  logic         clk,
    input  logic         rst,
    input  logic         h_load,
    input  logic [127:0] h_value,
    input  logic         job_valid,
    input  logic [2:0]   job_kind,
    input  logic [127:0] job_block,
    output logic         job_ready,
    output logic [127:0] y_value,
    output logic         result_valid,
    output logic [127:0] result_value,
    output int           misuse
);

    localparam logic [127:0] R = 128'he1000000000000000000000000000000;

    function automatic logic [127:0] gf_multiply(input logic [127:0] x, input logic [127:0] y);
        logic [127:0] z;
        logic [127:0] v;

        z = '0;
        v = x;
        for (int i = 0; i < 128; i++) begin
            if (y[127 - i]) begin
                z = z ^ v;
            end
            v = v[0] ? ((v >> 1) ^ R) : (v >> 1);
        end
        return z;
    endfunction

    logic [127:0] h;
    logic [127:0] h_square;
    logic [127:0] block;
    logic [2:0]   kind;
    logic [127:0] y_state;
    logic [127:0] result;
    int           run_left;
    longint       cycle;
    longint       h_cycle;

    assign job_ready    = run_left <= 1;
    assign y_value      = y_state;
    assign result_value = result;

    always_ff @(posedge clk) begin
        if (rst) begin
            run_left     <= 0;
            result_valid <= 1'b0;
            misuse       <= 0;
            cycle        <= 0;
            h_cycle      <= -10;
        end else begin
            cycle        <= cycle + 1;
            result_valid <= 1'b0;

            if (h_load) begin
                if (run_left != 0 || job_valid) begin
                    misuse <= misuse + 1;
                end
                h        <= h_value;
                h_square <= gf_multiply(h_value, h_value);
                h_cycle  <= cycle;
            end

            if (run_left == 1) begin
                case (kind)
                    3'd0: y_state <= block;
                    3'd1: y_state <= gf_multiply(block, h);
                    3'd2: begin
                        result       <= gf_multiply(block, h);
                        result_valid <= 1'b1;
                    end
                    3'd3: y_state <= gf_multiply(y_state ^ block, h);
                    default: begin
                        y_state      <= gf_multiply(y_state ^ block, h_square);
                        result       <= gf_multiply(y_state ^ block, h_square);
                        result_valid <= 1'b1;
                    end
                endcase
            end

            if (job_valid && job_ready) begin
                if (cycle - h_cycle < 2 || job_kind > 3'd4) begin
                    misuse <= misuse + 1;
                end
                kind  <= job_kind;
                block <= job_block;
                case (job_kind)
                    3'd0:    run_left <= 1;
                    3'd1:    run_left <= 2;
                    default: run_left <= 4;
                endcase
            end else if (run_left > 0) begin
                run_left <= run_left - 1;
            end
        end
    end

endmodule

// ------------------------------------------------------------------------------
// Testbench
// ------------------------------------------------------------------------------

module record_builder_tb;

    localparam int CYCLE_LIMIT    = 40000000;
    localparam int ERROR_LIMIT    = 20;

    localparam logic [127:0] R = 128'he1000000000000000000000000000000;

    localparam int KIND_HEADER     = 0;
    localparam int KIND_CIPHER     = 1;
    localparam int KIND_TYPE       = 2;
    localparam int KIND_TAG        = 3;
    localparam int KIND_CARRY_TYPE = 4;
    localparam int KIND_CARRY_TAG  = 5;

    // ------------------------------------------------------------------------------
    // Clock, reset and cycle count
    // ------------------------------------------------------------------------------

    logic   clk;
    logic   rst;
    longint cycle;
    int     errors;

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        errors++;
        if (errors <= ERROR_LIMIT) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // ------------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------------

    logic         portion_valid;
    logic         portion_ready;
    logic [7:0]   portion_session;
    logic [7:0]   portion_key_handle;
    logic [14:0]  portion_record_length;
    logic [14:0]  portion_start;
    logic [14:0]  portion_end;
    logic         portion_segment_first;
    logic         portion_segment_last;
    logic         portion_drop;
    logic         keystream_valid;
    logic         keystream_ready;
    logic [127:0] keystream_block;
    logic         keystream_j0;
    logic         context_load_valid;
    logic [7:0]   context_load_session;
    logic [7:0]   context_load_key_handle;
    logic         context_load_done;
    logic [127:0] context_load_hash;
    logic [127:0] context_load_mask;
    logic [127:0] context_load_block;
    logic [127:0] context_load_subkey;
    logic         context_save_valid;
    logic [7:0]   context_save_session;
    logic [127:0] context_save_hash;
    logic [127:0] context_save_mask;
    logic [127:0] context_save_block;
    logic         flush;
    logic         flush_done;
    logic         builder_idle;
    logic         error_length;
    logic         error_user;
    logic         ghash_h_load;
    logic [127:0] ghash_h_value;
    logic         ghash_job_valid;
    logic [2:0]   ghash_job_kind;
    logic [127:0] ghash_job_block;
    logic         ghash_job_ready;
    logic [127:0] ghash_y_value;
    logic         ghash_result_valid;
    logic [127:0] ghash_result_value;
    logic         pay_tvalid = 1'b0;
    logic         pay_tready;
    logic [63:0]  pay_tdata;
    logic [7:0]   pay_tkeep;
    logic         pay_tlast;
    logic [7:0]   pay_tuser;
    logic         seg_tvalid;
    logic         seg_tready = 1'b0;
    logic [63:0]  seg_tdata;
    logic [7:0]   seg_tkeep;
    logic [8:0]   seg_tuser;
    logic         seg_tlast;
    int           ghash_misuse;

    record_builder dut (
        .clk                     (clk),
        .rst                     (rst),
        .rst_early               (rst),
        .scan_en                 (1'b0),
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
        .ghash_result_value      (ghash_result_value),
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
        .seg_tlast               (seg_tlast)
    );

`ifdef BUILDER_GHASH_MODEL
    builder_ghash_model u_ghash (
        .clk          (clk),
        .rst          (rst),
        .h_load       (ghash_h_load),
        .h_value      (ghash_h_value),
        .job_valid    (ghash_job_valid),
        .job_kind     (ghash_job_kind),
        .job_block    (ghash_job_block),
        .job_ready    (ghash_job_ready),
        .y_value      (ghash_y_value),
        .result_valid (ghash_result_valid),
        .result_value (ghash_result_value),
        .misuse       (ghash_misuse)
    );
`else
    ghash_unit u_ghash (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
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

    // Contract checks that the model does itself
    longint h_cycle;

    always @(posedge clk) begin
        if (rst) begin
            ghash_misuse = 0;
            h_cycle      = -10;
        end else begin
            if (ghash_h_load) begin
                if (!ghash_job_ready || ghash_job_valid) begin
                    ghash_misuse++;
                end
                h_cycle = cycle;
            end
            if (ghash_job_valid && cycle - h_cycle < 2) begin
                ghash_misuse++;
            end
        end
    end
`endif

    // ------------------------------------------------------------------------------
    // Reference functions
    // ------------------------------------------------------------------------------

    function automatic logic [127:0] gf_multiply(input logic [127:0] x, input logic [127:0] y);
        logic [127:0] z;
        logic [127:0] v;

        z = '0;
        v = x;
        for (int i = 0; i < 128; i++) begin
            if (y[127 - i]) begin
                z = z ^ v;
            end
            v = v[0] ? ((v >> 1) ^ R) : (v >> 1);
        end
        return z;
    endfunction

    function automatic logic [31:0] mix(input logic [31:0] value);
        logic [31:0] x;

        x = value;
        x = x ^ (x >> 16);
        x = x * 32'h7feb352d;
        x = x ^ (x >> 15);
        x = x * 32'h846ca68b;
        x = x ^ (x >> 16);
        return x;
    endfunction

    // Stand-in for E(K, nonce || counter): any block that depends on all three
    function automatic logic [127:0] keystream_of(input int session, input int sequence_number, input int counter);
        logic [127:0] value;

        for (int w = 0; w < 4; w++) begin
            value[127 - 32*w -: 32] = mix(mix(mix(32'(session) * 32'h9e3779b1 + 32'(w)) ^ 32'(sequence_number))
                                          ^ (32'(counter) * 32'h85ebca77));
        end
        return value;
    endfunction

    function automatic logic [127:0] subkey_of(input int key_handle);
        return keystream_of(1000 + key_handle, 7, 0);
    endfunction

    function automatic logic [7:0] block_byte(input logic [127:0] value, input int index);
        return value[127 - 8*index -: 8];
    endfunction

    // ------------------------------------------------------------------------------
    // Scenario data
    // ------------------------------------------------------------------------------

    class Record;
        int               id;
        int               session;
        int               sequence_number;
        int               length;
        int               key_handle;
        byte unsigned     plain[];
        int               beat_of[];
        byte unsigned     cipher[];
        byte unsigned     tag[16];
        bit               errored;
        int               last_beat;
        bit               data_then_last;
    endclass

    class Portion;
        Record record;
        int    start;
        int    stop;
        bit    has_last;
    endclass

    class Segment;
        int           id;
        int           session;
        Portion       portions[$];
        byte unsigned bytes[$];
        int           kinds[$];
        int           beats[$];
        int           records[$];
    endclass

    typedef struct {
        logic [7:0]  session;
        logic [7:0]  key_handle;
        logic [14:0] length;
        logic [14:0] start;
        logic [14:0] stop;
        logic        first;
        logic        last;
        logic        drop;
    } portion_entry_t;

    typedef struct {
        logic [127:0] block;
        logic         j0;
    } key_entry_t;

    typedef struct {
        logic [63:0] data;
        logic [7:0]  keep;
        logic        last;
        logic [7:0]  user;
        int          id;
    } pay_beat_t;

    portion_entry_t portion_queue[$];
    key_entry_t     key_queue[$];
    pay_beat_t      pay_queue[$];
    Segment         expected[$];
    Record          records[$];
    Record          open_records[$];
    longint         accept_cycle[int];

    int session_offset[256];
    int session_length[256];
    int session_sequence[256];
    int session_record[256];
    int record_count;
    int segment_count;
    int beat_count;
    int expect_length_errors;
    int expect_user_errors;

    // Options of the running phase, and the figures the latency checks expect
    int  ready_percent;
    int  valid_percent;
    int  key_percent;
    int  key_gap_min;
    int  key_gap_max;
    int  key_pause_percent;
    int  key_hold;
    int  portion_percent;
    bit  chain_apart;
    bit  check_latency;
    int  corrupt;
    int  cipher_expected;
    int  tag_expected;

    function automatic int key_handle_of(input int session);
        return (session * 5 + 3) % 11;
    endfunction

    // ------------------------------------------------------------------------------
    // Layout, section 4.3 of the specification
    // ------------------------------------------------------------------------------

    typedef enum int { PIECE_GOOD, PIECE_SHORT, PIECE_LONG, PIECE_USER } piece_error_t;

    // Packet of one piece, with an optional error. A last beat that would reach
    // past the open east beat into one without tag bytes, at the segment end or
    // with the type byte on lane 7, is split at the east beat boundary.
    task automatic send_piece(input int session, input Record record, input int cipher_low, input int count,
                              input piece_error_t error, input int lane = 0, input bit ends_segment = 1'b0,
                              input bit type_inside = 1'b0);
        int sent;
        int total;
        int beats;
        int last_start;
        int split_at;
        int cut;
        int starts[$];

        sent  = count;
        total = count;
        if (error == PIECE_SHORT) begin
            sent  = (count > 1) ? 1 + $urandom_range(count - 2) : 0;
            total = sent;
            if (sent == 0) begin
                // a packet has at least one beat, so a one-byte piece is sent long instead
                error = PIECE_LONG;
                sent  = count;
            end
        end
        if (error == PIECE_LONG) begin
            total = ((count + 7) / 8) * 8 + 1 + $urandom_range(7);
        end
        if ((error == PIECE_SHORT || error == PIECE_LONG) && record != null) begin
            expect_length_errors++;
            record.errored = 1'b1;
        end

        last_start = 8 * ((count - 1) / 8);
        split_at   = -1;
        if (lane + count - last_start > 8 && (ends_segment || (type_inside && lane + count - last_start == 15))) begin
            split_at = last_start + 8 - lane;
        end

        // A long packet keeps pay_tlast off the beat with the piece's last byte
        if (error == PIECE_LONG && split_at >= 0 && total < split_at + 9) begin
            total = split_at + 9 + $urandom_range(7);
        end
        cut        = 0;
        while (cut < total) begin
            starts.push_back(cut);
            cut = (split_at >= 0 && cut < split_at && cut + 8 > split_at) ? split_at : cut + 8;
        end
        beats = starts.size();

        for (int b = 0; b < beats; b++) begin
            pay_beat_t beat;
            int        here;

            here       = ((b == beats - 1) ? total : starts[b + 1]) - starts[b];
            beat.data  = '0;
            beat.keep  = 8'hff >> (8 - here);
            beat.last  = (b == beats - 1);
            beat.user  = 8'(session);
            beat.id    = beat_count;
            beat_count++;
            if (error == PIECE_USER && $urandom_range(2) == 0) begin
                beat.user = 8'(session) ^ 8'h40;
                expect_user_errors++;
            end
            for (int i = 0; i < here; i++) begin
                int c;
                byte unsigned value;

                c = starts[b] + i;
                value = $urandom();
                if (record != null && c < sent) begin
                    value = record.plain[cipher_low + c];
                    record.beat_of[cipher_low + c] = beat.id;
                end
                beat.data[8*i +: 8] = value;
            end
            pay_queue.push_back(beat);
        end

        // Bytes not sent are zero plaintext
        if (record != null) begin
            for (int c = sent; c < count; c++) begin
                record.plain[cipher_low + c]   = 8'h00;
                record.beat_of[cipher_low + c] = -1;
            end
        end
    endtask

    // One descriptor: its portions, keystream entries and packets
    task automatic add_segment(input int session, input int wire_bytes, input int length, input bit drop,
                               input piece_error_t error = PIECE_GOOD);
        Segment segment;
        int     left;
        int     offset;
        int     record_length;
        bit     first;

        segment         = new;
        segment.id      = segment_count;
        segment.session = session;
        segment_count++;

        left          = wire_bytes;
        offset        = drop ? 0 : session_offset[session];
        record_length = drop ? length : session_length[session];
        first         = 1'b1;

        while (left > 0) begin
            portion_entry_t entry;
            Record          record;
            Portion         portion;
            int             whole;
            int             take;
            int             cipher_low;
            int             cipher_high;
            bit             has_last;

            if (offset == 0) begin
                record_length = length;
                if (!drop) begin
                    record            = new;
                    record.id         = record_count;
                    record.session    = session;
                    record.sequence_number   = session_sequence[session];
                    record.length     = length;
                    record.key_handle = key_handle_of(session);
                    record.plain      = new[length];
                    record.beat_of    = new[length];
                    record.cipher     = new[length + 1];
                    for (int c = 0; c < length; c++) begin
                        record.plain[c] = $urandom();
                    end
                    record_count++;
                    records.push_back(record);
                    open_records.push_back(record);
                    session_record[session] = record.id;
                end
            end
            if (!drop) begin
                record = records[session_record[session]];
            end else begin
                record = null;
            end

            whole       = record_length + 22;
            take        = (left < whole - offset) ? left : whole - offset;
            cipher_low  = (offset > 5) ? offset : 5;
            cipher_high = (offset + take < record_length + 5) ? offset + take : record_length + 5;
            has_last    = (offset < record_length + 5) && (offset + take >= record_length + 5);

            entry.session    = 8'(session);
            entry.key_handle = 8'(key_handle_of(session));
            entry.length     = 15'(record_length);
            entry.start      = 15'(offset);
            entry.stop       = 15'(offset + take);
            entry.first      = first;
            entry.last       = (take == left);
            entry.drop       = drop;
            portion_queue.push_back(entry);

            if (!drop) begin
                key_entry_t key;

                if (offset == 0) begin
                    key.block = keystream_of(session, record.sequence_number, 1);
                    key.j0    = 1'b1;
                    key_queue.push_back(key);
                end
                for (int c = cipher_low - 5; c < cipher_high - 5 + int'(has_last); c++) begin
                    if (c % 16 == 0) begin
                        key.block = keystream_of(session, record.sequence_number, c / 16 + 2);
                        key.j0    = 1'b0;
                        key_queue.push_back(key);
                    end
                end

                portion          = new;
                portion.record   = record;
                portion.start    = offset;
                portion.stop     = offset + take;
                portion.has_last = has_last;
                segment.portions.push_back(portion);
            end

            if (cipher_high > cipher_low) begin
                int  lane;
                bit  ends_segment;
                bit  type_inside;
                bit  split;
                int  last_start;
                int  reach;

                lane         = (wire_bytes - left + cipher_low - offset) % 8;
                ends_segment = (take == left) && (offset + take <= record_length + 6);
                type_inside  = has_last && (offset + take > record_length + 5);
                last_start   = 8 * ((cipher_high - cipher_low - 1) / 8);
                reach        = lane + cipher_high - cipher_low - last_start;
                split        = (reach > 8) && (ends_segment || (type_inside && reach == 15));
                send_piece(session, record, cipher_low - 5, cipher_high - cipher_low, error, lane, ends_segment,
                           type_inside);
                if (!drop && has_last) begin
                    int first_byte;

                    // The last beat completes a block and leaves its rest and the
                    // type byte to a second, LAST, job
                    first_byte = cipher_low - 5 + last_start + (split ? 8 - lane : 0);
                    record.data_then_last = (first_byte % 16 != 0) && (first_byte % 16 + record_length - first_byte >= 16);
                    record.last_beat = record.beat_of[record_length - 1];
                    if (record.last_beat < 0) begin
                        record.last_beat = beat_count - 1;
                    end
                end
            end

            left   = left - take;
            offset = offset + take;
            first  = 1'b0;
            if (offset == whole) begin
                offset = 0;
                if (!drop) begin
                    session_sequence[session]++;
                end
            end
        end

        if (!drop) begin
            session_offset[session] = offset;
            session_length[session] = record_length;
            expected.push_back(segment);
        end
    endtask

    // Ciphertext, type byte and tag of every open record, then the wire bytes
    task automatic finish_records();
        foreach (open_records[r]) begin
            Record        record;
            logic [127:0] hash;
            logic [127:0] subkey;
            logic [127:0] chunk;
            logic [127:0] ekj0;
            int           cipher_length;

            record        = open_records[r];
            cipher_length = record.length + 1;
            for (int c = 0; c < cipher_length; c++) begin
                logic [127:0] key;
                byte unsigned plain;

                key   = keystream_of(record.session, record.sequence_number, c / 16 + 2);
                plain = (c < record.length) ? record.plain[c] : 8'h17;
                record.cipher[c] = plain ^ block_byte(key, c % 16);
            end

            subkey = subkey_of(record.key_handle);
            chunk  = {8'h17, 8'h03, 8'h03, 16'(record.length + 17), 88'h0};
            hash   = gf_multiply(chunk, subkey);
            for (int b = 0; b < (cipher_length + 15) / 16; b++) begin
                chunk = '0;
                for (int i = 0; i < 16; i++) begin
                    if (16 * b + i < cipher_length) begin
                        chunk[127 - 8*i -: 8] = record.cipher[16 * b + i];
                    end
                end
                hash = gf_multiply(hash ^ chunk, subkey);
            end
            chunk = {64'd40, 64'(cipher_length * 8)};
            hash  = gf_multiply(hash ^ chunk, subkey);
            ekj0  = keystream_of(record.session, record.sequence_number, 1);
            hash  = hash ^ ekj0;
            for (int i = 0; i < 16; i++) begin
                record.tag[i] = block_byte(hash, i);
            end
        end
        open_records.delete();

        foreach (expected[s]) begin
            Segment segment;

            segment = expected[s];
            if (segment.bytes.size() != 0) begin
                continue;
            end
            foreach (segment.portions[p]) begin
                Portion portion;
                Record  record;
                int     length;

                portion = segment.portions[p];
                record  = portion.record;
                length  = record.length;
                for (int offset = portion.start; offset < portion.stop; offset++) begin
                    byte unsigned value;
                    int           kind;
                    int           beat;

                    beat = -1;
                    if (offset < 5) begin
                        case (offset)
                            0:       value = 8'h17;
                            1:       value = 8'h03;
                            2:       value = 8'h03;
                            3:       value = 8'((length + 17) >> 8);
                            default: value = 8'(length + 17);
                        endcase
                        kind = KIND_HEADER;
                    end else if (offset < length + 5) begin
                        value = record.cipher[offset - 5];
                        kind  = KIND_CIPHER;
                        beat  = record.beat_of[offset - 5];
                    end else if (offset == length + 5) begin
                        value = record.cipher[length];
                        kind  = portion.has_last ? KIND_TYPE : KIND_CARRY_TYPE;
                        beat  = portion.has_last ? record.last_beat : -1;
                    end else begin
                        value = record.tag[offset - length - 6];
                        kind  = portion.has_last ? KIND_TAG : KIND_CARRY_TAG;
                    end
                    segment.bytes.push_back(value);
                    segment.kinds.push_back(kind);
                    segment.beats.push_back(beat);
                    segment.records.push_back(record.id);
                end
            end
        end
    endtask

    // Ends every record in progress, so that a phase leaves all sessions at offset 0
    task automatic close_sessions(input int first, input int count);
        for (int s = first; s < first + count; s++) begin
            if (session_offset[s] != 0) begin
                add_segment(s, session_length[s] + 22 - session_offset[s], session_length[s], 1'b0);
            end
        end
    endtask

    // ------------------------------------------------------------------------------
    // Drivers, inputs change on the falling edge
    // ------------------------------------------------------------------------------

    bit           portion_taken;
    bit           key_taken;
    bit           pay_taken;
    int           load_delay;
    bit           load_waiting;
    logic [7:0]   load_session;
    logic [7:0]   load_key_handle;
    logic [127:0] saved_hash  [256];
    logic [127:0] saved_mask  [256];
    logic [127:0] saved_block [256];
    bit           flush_request;

    always @(negedge clk) begin
        if (rst) begin
            portion_valid     = 1'b0;
            keystream_valid   = 1'b0;
            pay_tvalid        = 1'b0;
            seg_tready        = 1'b0;
            context_load_done = 1'b0;
            flush             = 1'b0;
            load_waiting      = 1'b0;
        end else begin
            if (portion_taken) begin
                void'(portion_queue.pop_front());
            end
            if (key_taken) begin
                void'(key_queue.pop_front());
            end

            // Keystream pace: one entry every key_gap_min to key_gap_max cycles,
            // with a longer pause now and then
            if (key_taken && key_gap_max > 1) begin
                key_hold = $urandom_range(key_gap_max, key_gap_min) - 1;
                if ($urandom_range(99) < key_pause_percent) begin
                    key_hold += $urandom_range(40, 8);
                end
            end else if (key_hold > 0) begin
                key_hold--;
            end
            if (pay_taken) begin
                void'(pay_queue.pop_front());
            end

            if (portion_valid && !portion_taken) begin
                portion_valid = 1'b1;
            end else begin
                portion_valid = (portion_queue.size() != 0) && ($urandom_range(99) < portion_percent);
            end
            if (portion_queue.size() != 0) begin
                portion_session       = portion_queue[0].session;
                portion_key_handle    = portion_queue[0].key_handle;
                portion_record_length = portion_queue[0].length;
                portion_start         = portion_queue[0].start;
                portion_end           = portion_queue[0].stop;
                portion_segment_first = portion_queue[0].first;
                portion_segment_last  = portion_queue[0].last;
                portion_drop          = portion_queue[0].drop;
            end

            if (keystream_valid && !key_taken) begin
                keystream_valid = 1'b1;
            end else begin
                keystream_valid = (key_queue.size() != 0) && (key_hold == 0) && ($urandom_range(99) < key_percent);
            end
            if (key_queue.size() != 0) begin
                keystream_block = key_queue[0].block;
                keystream_j0    = key_queue[0].j0;
            end

            if (pay_tvalid && !pay_taken) begin
                pay_tvalid = 1'b1;
            end else begin
                pay_tvalid = (pay_queue.size() != 0) && ($urandom_range(99) < valid_percent);
            end
            if (pay_queue.size() != 0) begin
                pay_tdata = pay_queue[0].data;
                pay_tkeep = pay_queue[0].keep;
                pay_tlast = pay_queue[0].last;
                pay_tuser = pay_queue[0].user;
            end

            seg_tready = $urandom_range(99) < ready_percent;

            // Context responder: data two to five cycles after the request
            context_load_done = 1'b0;
            if (load_waiting) begin
                if (load_delay == 0) begin
                    context_load_done   = 1'b1;
                    context_load_hash   = saved_hash[load_session];
                    context_load_mask   = saved_mask[load_session];
                    context_load_block  = saved_block[load_session];
                    context_load_subkey = subkey_of(int'(load_key_handle));
                    load_waiting        = 1'b0;
                end else begin
                    load_delay--;
                end
            end

            flush         = flush_request;
            flush_request = 1'b0;
        end
    end

    // ------------------------------------------------------------------------------
    // Monitors, outputs are sampled on the rising edge
    // ------------------------------------------------------------------------------

    int     length_errors;
    int     user_errors;
    longint last_save;
    int     flush_done_count;
    int     cipher_min;
    int     cipher_max;
    int     cipher_count;
    int     tag_min;
    int     tag_max;
    int     tag_count;
    int     chain_min;
    int     chain_max;
    int     chain_count;
    int     cover_slow_shared;
    int     cover_slow_cipher;
    int     cover_held;
    int           cover_tag_end_cipher;
    int           cover_tag_end_tiny;
    int           cover_worst_end;
    int           cover_type_alone;
    int           cover_two_beats;
    byte unsigned received_bytes[$];
    longint       received_cycle[$];
    longint       beat_start;
    bit           beat_waiting;

    task automatic check_segment(input Segment segment);
        int beats;

        beats = (segment.bytes.size() + 7) / 8;
        if (received_bytes.size() != segment.bytes.size()) begin
            fail($sformatf("segment %0d: %0d bytes, expected %0d", segment.id, received_bytes.size(),
                           segment.bytes.size()));
            return;
        end
        foreach (segment.bytes[i]) begin
            byte unsigned want;

            want = segment.bytes[i] ^ ((corrupt != 0 && i == 0) ? 8'h01 : 8'h00);
            if (received_bytes[i] != want) begin
                string layout;

                layout = "";
                foreach (segment.portions[p]) begin
                    layout = {layout, $sformatf(" [%0d,%0d) of record %0d L %0d%s", segment.portions[p].start,
                                                segment.portions[p].stop, segment.portions[p].record.id,
                                                segment.portions[p].record.length,
                                                segment.portions[p].record.errored ? " errored" : "")};
                end
                fail($sformatf("segment %0d session %0d byte %0d kind %0d: got %02h, expected %02h;%s", segment.id,
                               segment.session, i, segment.kinds[i], received_bytes[i], want, layout));
                return;
            end
        end
        if (!check_latency) begin
            return;
        end

        // Cipher latency: an east beat without tag bytes is completed by the west
        // beat of its last ciphertext byte. Every such beat with plaintext is
        // counted, also the second of two that one west beat completes, so that a
        // split last beat missing from the design shows as a second latency. A beat
        // with the type byte alone gives no sample.
        begin
            int previous;

            previous = -1;
            for (int b = 0; b < beats; b++) begin
                int  completing;
                bit  tag_beat;
                bit  clean;
                bit  plain;

                completing = -1;
                tag_beat   = 1'b0;
                clean      = 1'b1;
                plain      = 1'b0;
                for (int i = 8 * b; i < 8 * b + 8 && i < segment.bytes.size(); i++) begin
                    if (segment.kinds[i] == KIND_TAG || segment.kinds[i] == KIND_CARRY_TAG) begin
                        tag_beat = 1'b1;
                    end
                    if (segment.kinds[i] == KIND_CIPHER) begin
                        plain = 1'b1;
                    end
                    if (segment.kinds[i] == KIND_CIPHER || segment.kinds[i] == KIND_TYPE) begin
                        completing = segment.beats[i];
                        if (records[segment.records[i]].errored) begin
                            clean = 1'b0;
                        end
                    end
                end
                if (completing >= 0 && completing == previous && plain && !tag_beat) begin
                    cover_two_beats++;
                end
                if (completing >= 0 && plain && !tag_beat && clean) begin
                    int latency;

                    latency = int'(received_cycle[b] - accept_cycle[completing]);
                    if (key_gap_max > 1) begin
                        cover_slow_cipher++;
                    end
                    cipher_min = (latency < cipher_min) ? latency : cipher_min;
                    cipher_max = (latency > cipher_max) ? latency : cipher_max;
                    cipher_count++;
                    if (latency != cipher_expected) begin
                        fail($sformatf("segment %0d beat %0d: cipher latency %0d", segment.id, b, latency));
                    end
                end
                if (completing >= 0) begin
                    previous = completing;
                end
            end
        end

        // Beats that hold a tag end and the next record's ciphertext
        for (int b = 0; b < beats; b++) begin
            int tag_record;
            int next_record;

            tag_record  = -1;
            next_record = -1;
            for (int i = 8 * b; i < 8 * b + 8 && i < segment.bytes.size(); i++) begin
                if (segment.kinds[i] == KIND_TAG) begin
                    tag_record = segment.records[i];
                end
                if (segment.kinds[i] == KIND_CIPHER && tag_record >= 0 && segment.records[i] != tag_record) begin
                    next_record = segment.records[i];
                end
            end
            if (next_record >= 0) begin
                cover_tag_end_cipher++;
                if (records[next_record].length <= 7) begin
                    cover_tag_end_tiny++;
                    if (records[tag_record].data_then_last) begin
                        cover_worst_end++;
                    end
                end
            end
        end
        foreach (segment.portions[p]) begin
            if (segment.portions[p].has_last && segment.portions[p].record.length % 16 == 0) begin
                cover_type_alone++;
            end
        end

        // Tag latency: to the beat with the record's last tag byte in this segment.
        // A chained record is a one-beat record whose beat completes the tag beat
        // of the record before and whose own tag beat holds the next record's
        // ciphertext. Its tag beat waits for the next record's first beat, which
        // can wait for keystream, so with a slow keystream it is counted apart.
        foreach (segment.portions[p]) begin
            Portion portion;
            Record  record;
            int     last_tag;
            int     first_cipher;
            bit     shared;
            bit     completes;

            portion = segment.portions[p];
            record  = portion.record;
            if (!portion.has_last || record.errored || portion.stop <= record.length + 6) begin
                continue;
            end
            last_tag     = -1;
            first_cipher = -1;
            foreach (segment.bytes[i]) begin
                if (segment.kinds[i] == KIND_TAG && segment.records[i] == record.id) begin
                    last_tag = i;
                end
                if (first_cipher < 0 && segment.records[i] == record.id
                    && (segment.kinds[i] == KIND_CIPHER || segment.kinds[i] == KIND_TYPE)) begin
                    first_cipher = i;
                end
            end
            shared    = 1'b0;
            completes = 1'b0;
            for (int i = 8 * (last_tag / 8); i < 8 * (last_tag / 8) + 8 && i < segment.bytes.size(); i++) begin
                if (segment.kinds[i] == KIND_CIPHER && segment.records[i] != record.id) begin
                    shared = 1'b1;
                end
            end
            for (int i = 8 * (first_cipher / 8); i < 8 * (first_cipher / 8) + 8 && i < segment.bytes.size(); i++) begin
                if (segment.kinds[i] == KIND_TAG && segment.records[i] != record.id) begin
                    completes = 1'b1;
                end
            end
            begin
                int latency;

                latency = int'(received_cycle[last_tag / 8] - accept_cycle[record.last_beat]);
                if (chain_apart && shared && completes && record.length <= 8) begin
                    chain_min = (latency < chain_min) ? latency : chain_min;
                    chain_max = (latency > chain_max) ? latency : chain_max;
                    chain_count++;
                    continue;
                end
                if (key_gap_max > 1 && shared) begin
                    cover_slow_shared++;
                end
                tag_min = (latency < tag_min) ? latency : tag_min;
                tag_max = (latency > tag_max) ? latency : tag_max;
                tag_count++;
                if (latency != tag_expected) begin
                    fail($sformatf("segment %0d record %0d: tag latency %0d", segment.id, record.id, latency));
                end
            end
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            portion_taken    = 1'b0;
            key_taken        = 1'b0;
            pay_taken        = 1'b0;
            length_errors    = 0;
            user_errors      = 0;
            last_save        = -10;
            flush_done_count = 0;
            beat_waiting     = 1'b0;
        end else begin
            portion_taken = portion_valid & portion_ready;
            key_taken     = keystream_valid & keystream_ready;
            pay_taken     = pay_tvalid & pay_tready;

            if (pay_taken) begin
                accept_cycle[pay_queue[0].id] = cycle;
            end
            if (error_length) begin
                length_errors++;
            end
            if (error_user) begin
                user_errors++;
            end

            // Context port
            if (context_load_valid) begin
                if (load_waiting) begin
                    fail("second context load before the first was done");
                end
                load_waiting    = 1'b1;
                load_delay      = 1 + $urandom_range(3);
                load_session    = context_load_session;
                load_key_handle = context_load_key_handle;
            end
            if (context_save_valid) begin
                if (cycle - last_save < 3) begin
                    fail("two saves within 3 cycles");
                end
                last_save = cycle;
                saved_hash[context_save_session]  = context_save_hash;
                saved_mask[context_save_session]  = context_save_mask;
                saved_block[context_save_session] = context_save_block;
            end
            if (flush_done) begin
                flush_done_count++;
            end

            // GHASH jobs are always accepted when offered
            if (ghash_job_valid && !ghash_job_ready) begin
                fail("GHASH job offered while the unit is busy");
            end

            // East port
            if (seg_tvalid && !beat_waiting) begin
                beat_start   = cycle;
                beat_waiting = 1'b1;
            end
            if (seg_tvalid && seg_tready) begin
                int count;

                beat_waiting = 1'b0;
                if (expected.size() == 0) begin
                    fail("east beat without an expected segment");
                end else begin
                    if (seg_tuser[8:1] != 8'(expected[0].session)) begin
                        fail($sformatf("segment %0d: tuser session %0d", expected[0].id, seg_tuser[8:1]));
                    end
                    if (seg_tuser[0] != (received_bytes.size() == 0)) begin
                        fail($sformatf("segment %0d: first-beat flag %0b", expected[0].id, seg_tuser[0]));
                    end
                    count = 0;
                    for (int i = 0; i < 8; i++) begin
                        if (seg_tkeep[i]) begin
                            count++;
                        end
                    end
                    if (!seg_tlast && seg_tkeep != 8'hff) begin
                        fail($sformatf("segment %0d: tkeep %02h before the last beat", expected[0].id, seg_tkeep));
                    end
                    if (seg_tkeep != (8'hff >> (8 - count))) begin
                        fail($sformatf("segment %0d: tkeep %02h not from lane 0", expected[0].id, seg_tkeep));
                    end
                    for (int i = 0; i < count; i++) begin
                        received_bytes.push_back(seg_tdata[8*i +: 8]);
                    end
                    received_cycle.push_back(beat_start);
                    if (!seg_tlast && received_bytes.size() >= expected[0].bytes.size()) begin
                        fail($sformatf("segment %0d: no tlast on its last beat", expected[0].id));
                    end
                    if (seg_tlast) begin
                        check_segment(expected[0]);
                        void'(expected.pop_front());
                        received_bytes.delete();
                        received_cycle.delete();
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Internal invariants
    // ------------------------------------------------------------------------------

    // The wait counter models the GHASH unit exactly, and the aligner never gets a
    // new completed beat while it still holds a second one.
    always @(posedge clk) begin
        if (!rst) begin
            if (dut.u_aligner.held_valid && dut.u_aligner.emit_current) begin
                fail("aligner completed two beats in one cycle");
            end
            if (dut.result_valid_pipe[4] && !ghash_result_valid) begin
                fail("result read without result_valid");
            end
            if (dut.data_direct && (dut.queue_count != 0 || dut.run_left > 1)) begin
                fail("DATA job collides with another job");
            end
            if (dut.consume && !dut.next_valid) begin
                fail("keystream used before it arrived");
            end
            if (dut.op_fire && dut.op.held) begin
                cover_held++;
            end
            if (dut.credit > dut.CREDITS) begin
                fail("east credit underflow");
            end
            if ((dut.record_now || dut.switch_now) && dut.grant_next && !dut.discard_e) begin
                fail($sformatf("setup job added in a cycle that grants a beat: record %0b switch %0b modes %0b%0b%0b%0b p0 drop %0b",
                               dut.record_now, dut.switch_now, dut.mode_current, dut.mode_header, dut.mode_span,
                               dut.mode_next, dut.p0.drop));
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Trace
    // ------------------------------------------------------------------------------

    longint trace_from;
    longint trace_to;

    always @(posedge clk) begin
        if (!rst && cycle >= trace_from && cycle <= trace_to) begin
            $display("%0d p0 %0b L %0d session %0d setup %0b | header %0d piece %0d tail %0d block %0d lane %0d",
                     cycle, dut.p0_valid, dut.p0.length, dut.p0.session, dut.p0_setup_done, dut.header_left,
                     dut.remaining, dut.tail_left, dut.block, dut.lane);
            $display("    east wait %0d ghash wait %0d credit %0d | op %0b kind %0d count %0d bytes %0d",
                     dut.east_wait, dut.ghash_wait_grant, dut.credit, dut.op_fire, dut.op.kind, dut.op.count,
                     dut.op.bytes);
            $display("    ready %0b taken %0b | queue %0d run %0d job %0b/%0d | virtual %0b %0d | live %0b %0d",
                     pay_tready, pay_tvalid & pay_tready, dut.queue_count, dut.run_left, ghash_job_valid,
                     ghash_job_kind, dut.virtual_issue, dut.virtual_bytes, dut.live_valid, dut.live_session);
        end
    end

    // ------------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------------

    task automatic set_mode(input bit fast);
        ready_percent   = fast ? 100 : 60;
        valid_percent   = fast ? 100 : 70;
        key_percent     = fast ? 100 : 80;
        portion_percent = fast ? 100 : 70;
        check_latency   = fast;
        set_keystream(0, 0, 0);
    endtask

    // Keystream of one entry every gap_min to gap_max cycles, as from two AES
    // cores or fewer. Chained records are then counted apart.
    task automatic set_keystream(input int gap_min, input int gap_max, input int pause_percent);
        key_gap_min       = gap_min;
        key_gap_max       = gap_max;
        key_pause_percent = pause_percent;
        chain_apart       = gap_max > 1;
    endtask

    task automatic run_phase(input string name, input int limit = 200000);
        longint start;
        int     length_before;
        int     user_before;

        finish_records();
        start = cycle;
        while ((expected.size() != 0 || pay_queue.size() != 0 || portion_queue.size() != 0 || !builder_idle)
               && cycle - start < limit * scale) begin
            @(negedge clk);
        end
        repeat (4) @(negedge clk);
        if (expected.size() != 0 || pay_queue.size() != 0 || portion_queue.size() != 0 || !builder_idle) begin
            fail($sformatf("phase %s did not finish: %0d segments, %0d beats, %0d portions left", name,
                           expected.size(), pay_queue.size(), portion_queue.size()));
            expected.delete();
        end
        if (key_queue.size() != 0) begin
            fail($sformatf("phase %s left %0d keystream entries", name, key_queue.size()));
        end
        if (length_errors != expect_length_errors) begin
            fail($sformatf("phase %s: %0d length errors, expected %0d", name, length_errors, expect_length_errors));
        end
        if (user_errors != expect_user_errors) begin
            fail($sformatf("phase %s: %0d user errors, expected %0d", name, user_errors, expect_user_errors));
        end
        $display("phase %-24s %7d cycles, errors so far %0d", name, cycle - start, errors);
    endtask

    task automatic flush_builder();
        int done_before;

        done_before        = flush_done_count;
        flush_request = 1'b1;
        repeat (20) @(negedge clk);
        if (flush_done_count != done_before + 1) begin
            fail("flush without exactly one flush_done");
        end
    endtask

    // Block interval over records that span several segments of one session
    real   interval_max;
    int    interval_count;
    string interval_note;

    task automatic measure_intervals(input int first_record);
        for (int r = first_record; r < records.size(); r++) begin
            Record record;
            int    first_beat;
            int    blocks;
            real   interval;

            record     = records[r];
            first_beat = record.beat_of[0];
            blocks     = (record.length + 16) / 16;
            if (record.errored || record.length < 200) begin
                continue;
            end
            interval = real'(accept_cycle[record.last_beat] - accept_cycle[first_beat]) / real'(blocks);
            if (interval > interval_max) begin
                interval_note = $sformatf("record %0d of session %0d, L %0d, %0d blocks, beats %0d to %0d",
                                          record.id, record.session, record.length, blocks,
                                          accept_cycle[first_beat], accept_cycle[record.last_beat]);
            end
            interval_max = (interval > interval_max) ? interval : interval_max;
            interval_count++;
        end
    endtask

    int worst_lengths[6] = '{16, 23, 24, 32, 39, 48};
    int scale;

    initial begin
        int first;
        int seed;
        int held_before;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("corrupt=%d", corrupt)) begin
            corrupt = 0;
        end
        if (!$value$plusargs("scale=%d", scale)) begin
            scale = 1;
        end
        if (!$value$plusargs("cipher_latency=%d", cipher_expected)) begin
            cipher_expected = 5;
        end
        if (!$value$plusargs("tag_latency=%d", tag_expected)) begin
            tag_expected = 15;
        end
        if (!$value$plusargs("trace_from=%d", trace_from)) begin
            trace_from = -1;
        end
        if (!$value$plusargs("trace_to=%d", trace_to)) begin
            trace_to = -2;
        end
        void'($urandom(seed));

        errors       = 0;
        cycle        = 0;
        cipher_min   = 1000;
        cipher_max   = -1;
        tag_min      = 1000;
        tag_max      = -1;
        chain_min    = 1000;
        chain_max    = -1;
        key_hold     = 0;
        interval_max = 0.0;
        for (int s = 0; s < 256; s++) begin
            session_offset[s]   = 0;
            session_length[s]   = 1;
            session_sequence[s] = 3 * s;
            saved_hash[s]       = {$urandom(), $urandom(), $urandom(), $urandom()};
            saved_mask[s]       = {$urandom(), $urandom(), $urandom(), $urandom()};
            saved_block[s]      = {$urandom(), $urandom(), $urandom(), $urandom()};
        end
        set_mode(1'b1);
        rst = 1'b1;
        repeat (5) @(negedge clk);
        rst = 1'b0;
        repeat (3) @(negedge clk);

        // Single-segment records of every length from 1 to 64
        for (int length = 1; length <= 64; length++) begin
            add_segment(1, length + 22, length, 1'b0);
        end
        run_phase("single records 1-64");

        // Long records, one of 16384 bytes in two segments
        add_segment(2, 1000 + 22, 1000, 1'b0);
        add_segment(2, 4097 + 22, 4097, 1'b0);
        add_segment(2, 9000, 16384, 1'b0);
        add_segment(2, 16384 + 22 - 9000, 16384, 1'b0);
        run_phase("long records");
        flush_builder();

        // Records split in two segments at every offset
        for (int length = 30; length <= 33; length++) begin
            for (int split = 1; split < length + 22; split++) begin
                add_segment(3, split, length, 1'b0);
                add_segment(3, length + 22 - split, length, 1'b0);
            end
        end
        run_phase("splits, one session");

        // The same with another session between the two parts
        for (int length = 14; length <= 17; length++) begin
            for (int split = 1; split < length + 22; split++) begin
                add_segment(4, split, length, 1'b0);
                add_segment(5, 1 + $urandom_range(60), 1 + $urandom_range(40), 1'b0);
                add_segment(4, length + 22 - split, length, 1'b0);
            end
            close_sessions(5, 1);
        end
        run_phase("splits, A B A");

        // Several records per segment, segments cut anywhere
        for (int n = 0; n < 300 * scale; n++) begin
            add_segment(6, 20 + $urandom_range(200), 1 + $urandom_range(48), 1'b0);
        end
        close_sessions(6, 1);
        run_phase("records per segment");

        // A record that ends with DATA and LAST, then one-beat records in the same
        // segment, at every alignment of the tag end
        foreach (worst_lengths[w]) begin
            int whole;

            whole = worst_lengths[w] + 22;
            for (int split = 6; split < whole; split++) begin
                int tiny;

                tiny = 1 + (split % 7);
                add_segment(7, split, worst_lengths[w], 1'b0);
                add_segment(7, whole - split + 3 * (tiny + 22), tiny, 1'b0);
            end
        end
        run_phase("worst record ends");

        // Interleaved sessions of random sizes, with drop segments
        for (int n = 0; n < 400 * scale; n++) begin
            int session;

            session = 10 + $urandom_range(3);
            if ($urandom_range(9) == 0) begin
                add_segment(30 + $urandom_range(3), 1 + $urandom_range(150), 1 + $urandom_range(100), 1'b1);
            end else begin
                add_segment(session, 1 + $urandom_range(150), 1 + $urandom_range(100), 1'b0);
            end
        end
        close_sessions(10, 4);
        run_phase("interleaved with drops");
        flush_builder();

        // Sustained segments of 40 to 200 bytes, records of 200 to 1500 bytes
        first = records.size();
        for (int n = 0; n < 300 * scale; n++) begin
            add_segment(20, 40 + $urandom_range(160), 200 + $urandom_range(1300), 1'b0);
        end
        close_sessions(20, 1);
        run_phase("sustained");
        measure_intervals(first);

        // The same with records of whole blocks, whose type byte stands alone and
        // whose last beat may wait for the next record's first keystream block
        first = records.size();
        for (int n = 0; n < 150 * scale; n++) begin
            add_segment(23, 40 + $urandom_range(160), 16 * (13 + $urandom_range(80)), 1'b0);
        end
        close_sessions(23, 1);
        run_phase("sustained, whole blocks");
        measure_intervals(first);

        // Records of one session that span back-to-back segments, each after a
        // segment of another session, so that every record starts after a switch
        first = records.size();
        for (int n = 0; n < 30 * scale; n++) begin
            int length;
            int left;

            length = 200 + $urandom_range(1300);
            left   = length + 22;
            add_segment(22, 1 + $urandom_range(60), 1 + $urandom_range(40), 1'b0);
            close_sessions(22, 1);
            while (left > 0) begin
                int size;

                size = 40 + $urandom_range(160);
                size = (size < left) ? size : left;
                add_segment(21, size, length, 1'b0);
                left = left - size;
            end
        end
        run_phase("sustained after switches");
        measure_intervals(first);

        // Slow keystream: the latencies must not change. Records per segment give
        // tag beats shared with the next record, and the worst record ends give
        // the one-beat records after a DATA and LAST ending.
        set_keystream(6, 8, 5);
        for (int length = 1; length <= 64; length++) begin
            add_segment(1, length + 22, length, 1'b0);
        end
        run_phase("slow key, single records");

        set_keystream(6, 8, 5);
        for (int n = 0; n < 200 * scale; n++) begin
            add_segment(6, 20 + $urandom_range(200), 1 + $urandom_range(48), 1'b0);
        end
        close_sessions(6, 1);
        run_phase("slow key, records per segment", 400000);

        set_keystream(6, 8, 10);
        foreach (worst_lengths[w]) begin
            int whole;

            whole = worst_lengths[w] + 22;
            for (int split = 6; split < whole; split += 3) begin
                int tiny;

                tiny = 1 + (split % 7);
                add_segment(7, split, worst_lengths[w], 1'b0);
                add_segment(7, whole - split + 2 * (tiny + 22) + 40, tiny, 1'b0);
                close_sessions(7, 1);
            end
        end
        run_phase("slow key, worst record ends", 400000);

        set_keystream(5, 6, 5);
        for (int length = 14; length <= 17; length++) begin
            for (int split = 1; split < length + 22; split++) begin
                add_segment(4, split, length, 1'b0);
                add_segment(5, 1 + $urandom_range(60), 1 + $urandom_range(40), 1'b0);
                add_segment(4, length + 22 - split, length, 1'b0);
            end
            close_sessions(5, 1);
        end
        run_phase("slow key, splits A B A", 400000);

        set_keystream(5, 8, 5);
        for (int n = 0; n < 200 * scale; n++) begin
            if ($urandom_range(9) == 0) begin
                add_segment(30 + $urandom_range(3), 1 + $urandom_range(150), 1 + $urandom_range(100), 1'b1);
            end else begin
                add_segment(10 + $urandom_range(3), 1 + $urandom_range(150), 1 + $urandom_range(100), 1'b0);
            end
        end
        close_sessions(10, 4);
        run_phase("slow key, interleaved", 400000);

        set_keystream(5, 6, 0);
        for (int n = 0; n < 100 * scale; n++) begin
            add_segment(20, 40 + $urandom_range(160), 200 + $urandom_range(1300), 1'b0);
        end
        close_sessions(20, 1);
        run_phase("key at 5.5 cycles, sustained", 400000);
        set_keystream(0, 0, 0);

        // Short pieces with the next packet right behind, so that the beat after
        // an early pay_tlast is often taken and used later as the next piece's
        // first beat. Latencies are not checked, since that beat was taken early.
        check_latency = 1'b0;
        for (int n = 0; n < 200 * scale; n++) begin
            piece_error_t error;

            error = ($urandom_range(2) == 0) ? PIECE_SHORT : PIECE_GOOD;
            add_segment(46 + $urandom_range(1), 1 + $urandom_range(120), 1 + $urandom_range(80), 1'b0, error);
        end
        close_sessions(46, 2);
        held_before = cover_held;
        run_phase("early ends");
        if (cover_held == held_before) begin
            fail("no beat taken after an early pay_tlast was used as the next piece's first");
        end

        // Errors: short and long pieces and wrong tuser
        set_mode(1'b0);
        for (int n = 0; n < 300 * scale; n++) begin
            piece_error_t error;
            int           pick;

            pick  = $urandom_range(9);
            error = (pick == 0) ? PIECE_SHORT : (pick == 1) ? PIECE_LONG : (pick == 2) ? PIECE_USER : PIECE_GOOD;
            if ($urandom_range(9) == 0) begin
                add_segment(40 + $urandom_range(2), 1 + $urandom_range(120), 1 + $urandom_range(80), 1'b1, error);
            end else begin
                add_segment(44 + $urandom_range(2), 1 + $urandom_range(120), 1 + $urandom_range(80), 1'b0, error);
            end
        end
        close_sessions(44, 3);
        run_phase("errors");
        flush_builder();

        // The same with a slow keystream
        set_keystream(5, 8, 5);
        for (int n = 0; n < 150 * scale; n++) begin
            piece_error_t error;
            int           pick;

            pick  = $urandom_range(9);
            error = (pick == 0) ? PIECE_SHORT : (pick == 1) ? PIECE_LONG : (pick == 2) ? PIECE_USER : PIECE_GOOD;
            if ($urandom_range(9) == 0) begin
                add_segment(40 + $urandom_range(2), 1 + $urandom_range(120), 1 + $urandom_range(80), 1'b1, error);
            end else begin
                add_segment(44 + $urandom_range(2), 1 + $urandom_range(120), 1 + $urandom_range(80), 1'b0, error);
            end
        end
        close_sessions(44, 3);
        run_phase("errors, slow key", 400000);
        set_keystream(0, 0, 0);

        // Back-pressure and stalls everywhere
        for (int n = 0; n < 600 * scale; n++) begin
            if ($urandom_range(14) == 0) begin
                add_segment(60, 1 + $urandom_range(200), 1 + $urandom_range(300), 1'b1);
            end else begin
                add_segment(50 + $urandom_range(4), 1 + $urandom_range(200), 1 + $urandom_range(300), 1'b0);
            end
        end
        close_sessions(50, 5);
        run_phase("back-pressure", 600000);

        // Fast again, to check that nothing was left behind
        set_mode(1'b1);
        for (int n = 0; n < 200 * scale; n++) begin
            add_segment(70 + $urandom_range(1), 1 + $urandom_range(100), 1 + $urandom_range(60), 1'b0);
        end
        close_sessions(70, 2);
        run_phase("final");

        if (ghash_misuse != 0) begin
            fail($sformatf("%0d GHASH contract violations", ghash_misuse));
        end
        if (cipher_count == 0 || tag_count == 0) begin
            fail("no latency was measured");
        end
        if (cipher_min != cipher_max || tag_min != tag_max) begin
            fail($sformatf("latencies not fixed: cipher %0d to %0d, tag %0d to %0d", cipher_min, cipher_max,
                           tag_min, tag_max));
        end
        if (cover_slow_shared == 0 || cover_slow_cipher == 0) begin
            fail("no latency was measured with a slow keystream");
        end
        if (interval_count == 0) begin
            fail("no block interval was measured");
        end else if (interval_max > 4.0) begin
            fail($sformatf("block interval %0.3f cycles", interval_max));
        end

        $display("FIGURE cipher_latency_cycles %0d", cipher_max);
        $display("FIGURE cipher_latency_min_cycles %0d", cipher_min);
        $display("FIGURE tag_latency_cycles %0d", tag_max);
        $display("FIGURE tag_latency_min_cycles %0d", tag_min);
        $display("FIGURE cycles_per_block %0.3f", interval_max);
        $display("FIGURE slow_key_chained_records %0d", chain_count);
        $display("FIGURE slow_key_chained_tag_latency_min_cycles %0d", chain_min);
        $display("FIGURE slow_key_chained_tag_latency_max_cycles %0d", chain_max);
        $display("longest block interval: %s", interval_note);
        $display("measured %0d cipher beats, %0d tags, %0d records of %0d", cipher_count, tag_count,
                 interval_count, records.size());
        $display("covered: %0d tag ends with ciphertext, %0d before a one-beat record, %0d of them after DATA+LAST,",
                 cover_tag_end_cipher, cover_tag_end_tiny, cover_worst_end);
        $display("         %0d lone type bytes, %0d west beats completing two east beats", cover_type_alone,
                 cover_two_beats);
        $display("         %0d cipher beats and %0d shared tag beats with a slow keystream, %0d held beats reused",
                 cover_slow_cipher, cover_slow_shared, cover_held);
        if (cover_worst_end == 0) begin
            fail("the worst record end was never reached");
        end
        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #(CYCLE_LIMIT * 1.0);
        $display("ERROR: cycle limit reached");
        $display("TEST FAIL (time-out)");
        $finish;
    end

endmodule
