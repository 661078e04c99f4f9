// ------------------------------------------------------------------------------
// context_controller_tb.sv    unit testbench of the context controller
// ------------------------------------------------------------------------------

module context_controller_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int          AES_CORES    = 3;
    localparam int          AES_LATENCY  = 21;
    localparam int          MAX_CYCLES   = 3000000;
    localparam int          STALL_LIMIT  = 20000;
    localparam int          MAX_MESSAGES = 40;
    localparam int          DEFAULT_SEED = 20240611;

    localparam logic [3:0]  OP_KEY_INSTALL    = 4'd1;
    localparam logic [3:0]  OP_SESSION_SETUP  = 4'd2;
    localparam logic [3:0]  OP_SESSION_READ   = 4'd3;
    localparam logic [3:0]  OP_SESSION_CLOSE  = 4'd4;
    localparam logic [3:0]  OP_CLEAR_COUNTERS = 4'd5;

    // FIPS 197, Appendix C.1
    localparam logic [127:0] C1_KEY    = 128'h000102030405060708090a0b0c0d0e0f;
    localparam logic [127:0] C1_INPUT  = 128'h00112233445566778899aabbccddeeff;
    localparam logic [127:0] C1_OUTPUT = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;

    // ------------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------------

    logic                        clk                     = 1'b0;
    logic                        rst                     = 1'b1;
    logic                        rst_unit                = 1'b1;
    logic                        scan_en                 = 1'b0;
    logic                        desc_valid              = 1'b0;
    logic                        desc_ready;
    logic [47:0]                 desc_data               = '0;
    logic                        portion_valid;
    logic                        portion_ready           = 1'b0;
    logic [7:0]                  portion_session;
    logic [7:0]                  portion_key_handle;
    logic [14:0]                 portion_record_length;
    logic [14:0]                 portion_start;
    logic [14:0]                 portion_end;
    logic                        portion_segment_first;
    logic                        portion_segment_last;
    logic                        portion_drop;
    logic                        keystream_valid;
    logic                        keystream_ready         = 1'b0;
    logic [127:0]                keystream_block;
    logic                        keystream_j0;
    logic                        context_load_valid      = 1'b0;
    logic [7:0]                  context_load_session    = '0;
    logic [7:0]                  context_load_key_handle = '0;
    logic                        context_load_done;
    logic [127:0]                context_load_hash;
    logic [127:0]                context_load_mask;
    logic [127:0]                context_load_block;
    logic [127:0]                context_load_subkey;
    logic                        context_save_valid      = 1'b0;
    logic [7:0]                  context_save_session    = '0;
    logic [127:0]                context_save_hash       = '0;
    logic [127:0]                context_save_mask       = '0;
    logic [127:0]                context_save_block      = '0;
    logic                        flush;
    logic                        flush_done              = 1'b0;
    logic                        builder_idle            = 1'b1;
    logic                        error_length            = 1'b0;
    logic                        error_user              = 1'b0;
    logic                        command_valid           = 1'b0;
    logic [3:0]                  command_opcode          = '0;
    logic [7:0]                  command_session         = '0;
    logic [7:0]                  command_key_handle      = '0;
    logic [127:0]                command_data            = '0;
    logic [63:0]                 command_sequence        = '0;
    logic                        command_done;
    logic                        command_error;
    logic [127:0]                command_result;
    logic [79:0]                 counters;
    logic [AES_CORES-1:0]        aes_job_valid;
    logic [AES_CORES-1:0]        aes_job_ready;
    logic [127:0]                aes_job_key;
    logic [127:0]                aes_job_block;
    logic [AES_CORES-1:0]        aes_result_valid;
    logic [AES_CORES-1:0][127:0] aes_result_block;

    // As behind reset_sync, desc_ready is held off one cycle before the unit resets
    always @(posedge clk) begin
        rst_unit <= rst;
    end

    context_controller #(
        .AES_CORES (AES_CORES)
    ) dut (
        .clk                     (clk),
        .rst                     (rst_unit),
        .rst_early               (rst | rst_unit),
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

    always #0.5 clk = ~clk;

    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------------
    // Failure reporting
    // ------------------------------------------------------------------------------

    int error_count = 0;

    function automatic void fail(input string message);
        error_count++;

        if (error_count <= MAX_MESSAGES) begin
            $display("ERROR at cycle %0d: %s", cycle, message);
        end
    endfunction

    // ------------------------------------------------------------------------------
    // Reference AES-128 (FIPS 197)
    // ------------------------------------------------------------------------------

    logic [7:0] sbox [256];

    function automatic logic [7:0] double_byte(input logic [7:0] value);
        return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
    endfunction

    function automatic logic [7:0] field_multiply(input logic [7:0] a, input logic [7:0] b);
        logic [7:0] product;

        product = 8'h00;

        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (b[bit_index]) begin
                product = product ^ a;
            end

            a = double_byte(a);
        end

        return product;
    endfunction

    function automatic logic [7:0] rotate_byte(input logic [7:0] value, input int amount);
        return (value << amount) | (value >> (8 - amount));
    endfunction

    // S-box from the field inverse and the affine map of FIPS 197, section 5.1.1
    initial begin
        for (int x = 0; x < 256; x++) begin
            logic [7:0] inverse;

            inverse = 8'h00;

            for (int y = 1; y < 256; y++) begin
                if (field_multiply(8'(x), 8'(y)) == 8'h01) begin
                    inverse = 8'(y);
                end
            end

            sbox[x] = inverse ^ rotate_byte(inverse, 1) ^ rotate_byte(inverse, 2)
                    ^ rotate_byte(inverse, 3) ^ rotate_byte(inverse, 4) ^ 8'h63;
        end
    end

    function automatic logic [127:0] aes_encrypt(input logic [127:0] key, input logic [127:0] block);
        logic [7:0]  state   [16];
        logic [7:0]  shifted [16];
        logic [7:0]  round_key [16];
        logic [7:0]  round_constant;
        logic [7:0]  temp    [4];
        logic [127:0] result;

        for (int i = 0; i < 16; i++) begin
            round_key[i] = key[127 - 8 * i -: 8];
            state[i]     = block[127 - 8 * i -: 8] ^ round_key[i];
        end

        round_constant = 8'h01;

        for (int round = 1; round <= 10; round++) begin
            for (int i = 0; i < 16; i++) begin
                state[i] = sbox[state[i]];
            end

            for (int column = 0; column < 4; column++) begin
                for (int row = 0; row < 4; row++) begin
                    shifted[row + 4 * column] = state[row + 4 * ((column + row) % 4)];
                end
            end

            for (int column = 0; column < 4; column++) begin
                logic [7:0] a0;
                logic [7:0] a1;
                logic [7:0] a2;
                logic [7:0] a3;

                a0 = shifted[4 * column];
                a1 = shifted[4 * column + 1];
                a2 = shifted[4 * column + 2];
                a3 = shifted[4 * column + 3];

                if (round < 10) begin
                    state[4 * column]     = double_byte(a0) ^ double_byte(a1) ^ a1 ^ a2 ^ a3;
                    state[4 * column + 1] = a0 ^ double_byte(a1) ^ double_byte(a2) ^ a2 ^ a3;
                    state[4 * column + 2] = a0 ^ a1 ^ double_byte(a2) ^ double_byte(a3) ^ a3;
                    state[4 * column + 3] = double_byte(a0) ^ a0 ^ a1 ^ a2 ^ double_byte(a3);
                end else begin
                    state[4 * column]     = a0;
                    state[4 * column + 1] = a1;
                    state[4 * column + 2] = a2;
                    state[4 * column + 3] = a3;
                end
            end

            temp[0] = sbox[round_key[13]] ^ round_constant;
            temp[1] = sbox[round_key[14]];
            temp[2] = sbox[round_key[15]];
            temp[3] = sbox[round_key[12]];

            for (int i = 0; i < 16; i++) begin
                if (i < 4) begin
                    round_key[i] = round_key[i] ^ temp[i];
                end else begin
                    round_key[i] = round_key[i] ^ round_key[i - 4];
                end
            end

            for (int i = 0; i < 16; i++) begin
                state[i] = state[i] ^ round_key[i];
            end

            round_constant = double_byte(round_constant);
        end

        for (int i = 0; i < 16; i++) begin
            result[127 - 8 * i -: 8] = state[i];
        end

        return result;
    endfunction

    // ------------------------------------------------------------------------------
    // AES cores
    // ------------------------------------------------------------------------------

    bit aes_stalls = 1'b0;

    for (genvar core = 0; core < AES_CORES; core++) begin : g_aes
`ifdef CTL_REAL_AES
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
`else
        // Stand-in with the fixed latency of aes_core and two jobs in flight
        logic [AES_LATENCY-1:0] line_valid;
        logic [127:0]           line_block [AES_LATENCY];
        logic                   stall = 1'b0;

        assign aes_job_ready[core]    = ($countones(line_valid) < 2) && !stall;
        assign aes_result_valid[core] = line_valid[AES_LATENCY-1];
        assign aes_result_block[core] = line_block[AES_LATENCY-1];

        always @(posedge clk) begin
            if (rst) begin
                line_valid <= '0;
            end else begin
                line_valid <= {line_valid[AES_LATENCY-2:0], aes_job_valid[core] & aes_job_ready[core]};
            end

            if (aes_job_valid[core] && aes_job_ready[core]) begin
                line_block[0] <= aes_encrypt(aes_job_key, aes_job_block);
            end

            for (int stage = 1; stage < AES_LATENCY; stage++) begin
                line_block[stage] <= line_block[stage - 1];
            end
        end

        always @(negedge clk) begin
            stall = aes_stalls && ($urandom_range(0, 99) < 30);
        end
`endif
    end

    // Every job must go to one core at most
    always @(negedge clk) begin
        if (!rst && !$onehot0(aes_job_valid)) begin
            fail($sformatf("aes_job_valid %b is not one-hot", aes_job_valid));
        end
    end

    // ------------------------------------------------------------------------------
    // Reference model of the sessions
    // ------------------------------------------------------------------------------

    typedef struct {
        int  session;
        int  key_handle;
        int  length;
        int  start;
        int  finish;
        bit  first;
        bit  last;
        bit  drop;
        int  keystream_count;
    } portion_t;

    typedef struct {
        bit           j0;
        logic [127:0] block;
        int           session;
        int           counter;
    } keystream_t;

    portion_t     expected_portions  [$];
    keystream_t   expected_keystream [$];

    bit           model_valid      [256];
    int           model_key_handle [256];
    logic [95:0]  model_iv         [256];
    logic [63:0]  model_sequence   [256];
    int           model_offset     [256];
    int           model_length     [256];
    bit           model_set_up     [256];
    logic [127:0] model_key        [256];
    logic [127:0] model_subkey     [256];
    bit           model_key_known  [256];
    logic [127:0] context_hash     [256];
    logic [127:0] context_mask     [256];
    logic [127:0] context_block    [256];
    bit           context_known    [256];

    int expected_desc    = 0;
    int expected_session = 0;
    int expected_length  = 0;
    int expected_user    = 0;
    int expected_wraps   = 0;

    int descriptors_sent = 0;
    int portions_checked = 0;
    int keystream_checked = 0;
    int loads_checked    = 0;
    int forwards_seen    = 0;
    int saves_done       = 0;
    int flushes_seen     = 0;

    // The planner reads the packet count only for an invalid session, so
    // valid sessions get a random one
    function automatic logic [47:0] make_descriptor(input int session, input int segment_length, input int record_length,
                                                    input int packets = -1);
        int count;

        count = (packets < 0) ? $urandom_range(0, 4) : packets;
        return {1'b0, 10'(count), 15'(record_length), 14'(segment_length), 8'(session)};
    endfunction

    function automatic void push_keystream(input int session, input logic [127:0] key, input logic [95:0] nonce,
                                           input int counter, input bit j0);
        keystream_t entry;

        entry.j0      = j0;
        entry.block   = aes_encrypt(key, {nonce, 32'(counter)});
        entry.session = session;
        entry.counter = counter;
        expected_keystream.push_back(entry);
    endfunction

    // Segment layout of the record engine specification, section 4.3, walked
    // byte by byte
    function automatic void apply_descriptor(input logic [47:0] descriptor);
        int           session;
        int           segment_length;
        int           record_length;
        bit           drop;
        int           offset;
        int           length;
        logic [63:0]  sequence_number;
        int           key_handle;
        int           remaining;
        bit           first;
        portion_t     portion;
        logic [95:0]  nonce;

        session        = int'(descriptor[7:0]);
        segment_length = int'(descriptor[21:8]);
        record_length  = int'(descriptor[36:22]);

        if (descriptor[47] || segment_length == 0 || record_length == 0 || record_length > 16384) begin
            expected_desc++;
            return;
        end

        drop = !model_valid[session];

        // An invalid session gets one drop portion per announced packet, each a
        // whole record of the largest length
        if (drop) begin
            expected_session++;

            for (int packet = 0; packet < int'(descriptor[46:37]); packet++) begin
                portion.session         = session;
                portion.key_handle      = 0;
                portion.length          = 16384;
                portion.start           = 0;
                portion.finish          = 16406;
                portion.first           = packet == 0;
                portion.last            = packet == int'(descriptor[46:37]) - 1;
                portion.drop            = 1'b1;
                portion.keystream_count = 0;
                expected_portions.push_back(portion);
            end

            return;
        end else begin
            offset          = model_offset[session];
            length          = model_length[session];
            sequence_number = model_sequence[session];
            key_handle      = model_key_handle[session];
        end

        remaining = segment_length;
        first     = 1'b1;

        while (remaining > 0) begin
            int wire_bytes;
            int start;
            int count;

            if (offset == 0) begin
                length = record_length;
            end

            wire_bytes = length + 22;
            start = offset;

            while (remaining > 0 && offset < wire_bytes) begin
                offset++;
                remaining--;
            end

            count = 0;

            if (!drop) begin
                nonce = model_iv[session] ^ {32'd0, sequence_number};

                if (start == 0) begin
                    push_keystream(session, model_key[key_handle], nonce, 1, 1'b1);
                    count++;
                end

                for (int position = start; position < offset; position++) begin
                    if (position >= 5 && position < length + 5 && (position - 5) % 16 == 0) begin
                        push_keystream(session, model_key[key_handle], nonce, (position - 5) / 16 + 2, 1'b0);
                        count++;
                    end
                end

                // The type byte goes with the record's last plaintext byte
                if (start <= length + 4 && length + 4 < offset && length % 16 == 0) begin
                    push_keystream(session, model_key[key_handle], nonce, length / 16 + 2, 1'b0);
                    count++;
                end
            end

            portion.session         = session;
            portion.key_handle      = key_handle;
            portion.length          = length;
            portion.start           = start;
            portion.finish          = offset;
            portion.first           = first;
            portion.last            = remaining == 0;
            portion.drop            = drop;
            portion.keystream_count = count;
            expected_portions.push_back(portion);
            first = 1'b0;

            if (offset == wire_bytes) begin
                offset = 0;

                if (!drop && sequence_number == '1) begin
                    expected_wraps++;
                end

                sequence_number = sequence_number + 64'd1;
            end
        end

        if (!drop) begin
            model_offset[session]   = offset;
            model_length[session]   = length;
            model_sequence[session] = sequence_number;
        end
    endfunction

    // ------------------------------------------------------------------------------
    // Builder stand-in
    // ------------------------------------------------------------------------------

    int           portion_ready_percent   = 70;
    int           keystream_ready_percent = 70;
    int           tail_limit              = 12;
    bit           prefetch_enable         = 1'b1;

    bit           current_active          = 1'b0;
    portion_t     current;
    int           current_keystream_left  = 0;
    bit           switch_pending          = 1'b0;
    bit           live_valid              = 1'b0;
    int           live_session            = 0;
    int           live_key_handle         = 0;
    logic [127:0] live_hash;
    logic [127:0] live_mask;
    logic [127:0] live_block;
    bit           staged_valid            = 1'b0;
    int           staged_session          = 0;
    int           staged_key_handle       = 0;
    bit           load_busy               = 1'b0;
    int           load_session            = 0;
    int           load_key_handle         = 0;
    int           last_save_cycle         = -10;
    int           prefetch_hold           = 0;
    int           tail                    = 0;
    bit           flush_pending           = 1'b0;
    int           flush_delay             = 0;
    int           last_progress_cycle     = 0;
    bit           builder_reset           = 1'b0;

    function automatic logic [127:0] random_block();
        return {$urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    function automatic void save_live();
        context_save_valid   = 1'b1;
        context_save_session = 8'(live_session);
        context_save_hash    = live_hash;
        context_save_mask    = live_mask;
        context_save_block   = live_block;
        context_hash[live_session]  = live_hash;
        context_mask[live_session]  = live_mask;
        context_block[live_session] = live_block;
        context_known[live_session] = 1'b1;
        last_save_cycle = cycle;
        saves_done++;
    endfunction

    function automatic void start_load(input int session, input int key_handle);
        context_load_valid      = 1'b1;
        context_load_session    = 8'(session);
        context_load_key_handle = 8'(key_handle);
        load_busy               = 1'b1;
        load_session            = session;
        load_key_handle         = key_handle;
    endfunction

    function automatic void check_portion();
        portion_t expected;

        if (expected_portions.size() == 0) begin
            fail($sformatf("unexpected portion session %0d start %0d end %0d", portion_session, portion_start, portion_end));
            current.session         = int'(portion_session);
            current.key_handle      = int'(portion_key_handle);
            current.drop            = portion_drop;
            current.first           = portion_segment_first;
            current.keystream_count = 0;
            return;
        end

        expected = expected_portions.pop_front();
        current  = expected;

        if (portion_session != 8'(expected.session) || portion_record_length != 15'(expected.length)
                || portion_start != 15'(expected.start) || portion_end != 15'(expected.finish)
                || portion_segment_first != expected.first || portion_segment_last != expected.last
                || portion_drop != expected.drop
                || (!expected.drop && portion_key_handle != 8'(expected.key_handle))) begin
            fail($sformatf("portion: got s%0d h%0d L%0d %0d..%0d first %0d last %0d drop %0d, expected s%0d h%0d L%0d %0d..%0d first %0d last %0d drop %0d",
                           portion_session, portion_key_handle, portion_record_length, portion_start, portion_end,
                           portion_segment_first, portion_segment_last, portion_drop,
                           expected.session, expected.key_handle, expected.length, expected.start, expected.finish,
                           expected.first, expected.last, expected.drop));
        end

        portions_checked++;
    endfunction

    function automatic void check_keystream();
        keystream_t expected;

        if (expected_keystream.size() == 0) begin
            fail("unexpected keystream block");
            return;
        end

        expected = expected_keystream.pop_front();

        if (keystream_block !== expected.block || keystream_j0 !== expected.j0) begin
            fail($sformatf("keystream of session %0d counter %0d: got %032h j0 %0d, expected %032h j0 %0d",
                           expected.session, expected.counter, keystream_block, keystream_j0, expected.block, expected.j0));
        end

        keystream_checked++;
    endfunction

    function automatic void check_load();
        if (context_known[load_session]) begin
            if (context_load_hash !== context_hash[load_session] || context_load_mask !== context_mask[load_session]
                    || context_load_block !== context_block[load_session]) begin
                fail($sformatf("context load of session %0d returned stale or wrong data", load_session));
            end
        end

        if (model_key_known[load_key_handle] && context_load_subkey !== model_subkey[load_key_handle]) begin
            fail($sformatf("hash subkey of handle %0d: got %032h, expected %032h", load_key_handle,
                           context_load_subkey, model_subkey[load_key_handle]));
        end

        loads_checked++;
    endfunction

    always @(negedge clk) begin
        portion_ready      = 1'b0;
        keystream_ready    = 1'b0;
        context_load_valid = 1'b0;
        context_save_valid = 1'b0;
        flush_done         = 1'b0;

        if (rst || builder_reset) begin
            current_active = 1'b0;
            switch_pending = 1'b0;
            live_valid     = 1'b0;
            staged_valid   = 1'b0;
            load_busy      = 1'b0;
            flush_pending  = 1'b0;
            tail           = 0;
            builder_idle   = 1'b1;
        end else begin
            // Load completion
            if (context_load_done) begin
                if (!load_busy) begin
                    fail("context_load_done without a load");
                end else begin
                    check_load();
                    staged_valid      = 1'b1;
                    staged_session    = load_session;
                    staged_key_handle = load_key_handle;
                    load_busy         = 1'b0;
                end
            end

            // Flush from the controller
            if (flush) begin
                flushes_seen++;

                if (!builder_idle || current_active) begin
                    fail("flush while the builder is busy");
                end

                if (expected_portions.size() != 0 || expected_keystream.size() != 0) begin
                    fail($sformatf("flush with %0d portions and %0d keystream blocks outstanding",
                                   expected_portions.size(), expected_keystream.size()));
                end

                flush_pending = 1'b1;
                flush_delay   = $urandom_range(0, 2);
                staged_valid  = 1'b0;
            end

            if (flush_pending) begin
                if (live_valid) begin
                    if (cycle - last_save_cycle >= 3) begin
                        save_live();
                        live_valid    = 1'b0;
                        flush_done    = 1'b1;
                        flush_pending = 1'b0;
                    end
                end else if (flush_delay == 0) begin
                    flush_done    = 1'b1;
                    flush_pending = 1'b0;
                end else begin
                    flush_delay--;
                end
            end

            // Context switch at the first portion of another session
            if (current_active && switch_pending) begin
                if (staged_valid && (staged_session != current.session || staged_key_handle != current.key_handle)) begin
                    staged_valid = 1'b0;
                end

                if (staged_valid) begin
                    if (!live_valid || cycle - last_save_cycle >= 3) begin
                        if (live_valid) begin
                            save_live();
                        end

                        live_valid      = 1'b1;
                        live_session    = staged_session;
                        live_key_handle = staged_key_handle;
                        live_hash       = random_block();
                        live_mask       = random_block();
                        live_block      = random_block();
                        staged_valid    = 1'b0;
                        switch_pending  = 1'b0;
                        prefetch_hold   = $urandom_range(0, 3);
                    end
                end else if (!load_busy) begin
                    start_load(current.session, current.key_handle);
                end
            end

            // Keystream of the current portion
            if (current_active && !switch_pending) begin
                if (current_keystream_left > 0) begin
                    if (keystream_valid && $urandom_range(0, 99) < keystream_ready_percent) begin
                        keystream_ready = 1'b1;
                        check_keystream();
                        current_keystream_left--;
                        last_progress_cycle = cycle;
                    end
                end else begin
                    current_active = 1'b0;

                    if (live_valid && !current.drop) begin
                        live_hash  = random_block();
                        live_block = random_block();
                    end

                    tail = $urandom_range(0, tail_limit);
                end
            end

            // Next portion
            if (!current_active && !flush_pending && portion_valid && $urandom_range(0, 99) < portion_ready_percent) begin
                portion_ready = 1'b1;
                check_portion();
                current_active         = 1'b1;
                current_keystream_left = current.keystream_count;
                switch_pending         = !current.drop && current.first
                                       && !(live_valid && live_session == current.session && live_key_handle == current.key_handle);
                last_progress_cycle    = cycle;
            end

            // Prefetch of the next segment once the current one is live
            if (prefetch_hold > 0) begin
                prefetch_hold--;
            end else if (prefetch_enable && !load_busy && !staged_valid && live_valid && !switch_pending
                         && !context_load_valid && !portion_ready && portion_valid && portion_segment_first
                         && !portion_drop
                         && !(int'(portion_session) == live_session && int'(portion_key_handle) == live_key_handle)) begin
                start_load(int'(portion_session), int'(portion_key_handle));
            end

            if (tail > 0) begin
                tail--;
            end

            builder_idle = !current_active && !load_busy && !flush_pending && tail == 0;
        end
    end

    // Forwarding coverage, read from the controller's own decision
    always @(posedge clk) begin
        if (!rst && dut.load_forward) begin
            forwards_seen++;
        end
    end

    // ------------------------------------------------------------------------------
    // Error pulses of the builder
    // ------------------------------------------------------------------------------

    bit error_pulses = 1'b0;
    int user_burst   = 0;

    always @(negedge clk) begin
        error_length = 1'b0;
        error_user   = 1'b0;

        if (!rst) begin
            if (user_burst > 0) begin
                error_user = 1'b1;
                expected_user++;
                user_burst--;
            end else if (error_pulses) begin
                if ($urandom_range(0, 99) < 3) begin
                    error_length = 1'b1;
                    expected_length++;
                end

                if ($urandom_range(0, 99) < 3) begin
                    error_user = 1'b1;
                    expected_user++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Command monitor
    // ------------------------------------------------------------------------------

    bit command_pending = 1'b0;
    bit reset_sampled   = 1'b1;

    always @(posedge clk) begin
        reset_sampled <= rst;
    end

    always @(negedge clk) begin
        if (command_pending && desc_ready) begin
            fail("desc_ready high while a command is pending");
        end

        if (reset_sampled && desc_ready) begin
            fail("desc_ready high in reset");
        end
    end

    // ------------------------------------------------------------------------------
    // Stimulus tasks
    // ------------------------------------------------------------------------------

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic send_descriptor(input logic [47:0] descriptor);
        desc_valid = 1'b1;
        desc_data  = descriptor;

        while (!desc_ready) begin
            @(negedge clk);
        end

        apply_descriptor(descriptor);
        descriptors_sent++;
        @(negedge clk);
        desc_valid = 1'b0;
    endtask

    task automatic send_segment(input int session, input int segment_length, input int record_length, input int gap);
        send_descriptor(make_descriptor(session, segment_length, record_length));
        wait_cycles(gap);
    endtask

    task automatic wait_quiet();
        int start;

        start = cycle;

        while (expected_portions.size() != 0 || expected_keystream.size() != 0 || current_active || !builder_idle
               || !dut.drained) begin
            @(negedge clk);

            if (cycle - start > 200000) begin
                fail($sformatf("traffic did not drain: %0d portions and %0d keystream blocks left",
                               expected_portions.size(), expected_keystream.size()));
                return;
            end
        end

        wait_cycles(4);
    endtask

    task automatic run_command(input logic [3:0] opcode, input int session, input int key_handle,
                               input logic [127:0] data, input logic [63:0] sequence_number,
                               input bit expect_error, output logic [127:0] result);
        int start;
        int flushes_before;
        bit saved_pulses;

        saved_pulses = error_pulses;
        error_pulses = 1'b0;
        wait_cycles(1);

        command_opcode     = opcode;
        command_session    = 8'(session);
        command_key_handle = 8'(key_handle);
        command_data       = data;
        command_sequence   = sequence_number;
        command_valid      = 1'b1;
        flushes_before     = flushes_seen;
        start              = cycle;
        @(negedge clk);
        command_valid   = 1'b0;
        command_pending = 1'b1;

        while (!command_done) begin
            @(negedge clk);

            if (cycle - start > 300000) begin
                fail($sformatf("command %0d did not finish", opcode));
                command_pending = 1'b0;
                return;
            end
        end

        command_pending = 1'b0;
        result          = command_result;

        if (command_error !== expect_error) begin
            fail($sformatf("command %0d: error %0d, expected %0d", opcode, command_error, expect_error));
        end

        if (expect_error) begin
            if (cycle - start > 3) begin
                fail($sformatf("unknown opcode %0d took %0d cycles", opcode, cycle - start));
            end

            if (flushes_seen != flushes_before) begin
                fail($sformatf("unknown opcode %0d flushed the builder", opcode));
            end
        end else if (flushes_seen != flushes_before + 1) begin
            fail($sformatf("command %0d saw %0d flushes", opcode, flushes_seen - flushes_before));
        end

        // Model update. The command ran after every earlier descriptor.
        if (!expect_error) begin
            case (opcode)
                OP_KEY_INSTALL: begin
                    model_key[key_handle]       = data;
                    model_subkey[key_handle]    = aes_encrypt(data, 128'd0);
                    model_key_known[key_handle] = 1'b1;
                end
                OP_SESSION_SETUP: begin
                    model_valid[session]      = 1'b1;
                    model_set_up[session]     = 1'b1;
                    model_key_handle[session] = key_handle;
                    model_iv[session]         = data[127:32];
                    model_sequence[session]   = sequence_number;
                    model_offset[session]     = 0;
                    model_length[session]     = 0;
                end
                OP_SESSION_CLOSE: begin
                    model_valid[session] = 1'b0;
                end
                OP_CLEAR_COUNTERS: begin
                    expected_desc    = 0;
                    expected_session = 0;
                    expected_length  = 0;
                    expected_user    = 0;
                    expected_wraps   = 0;
                end
                default: begin
                end
            endcase
        end

        @(negedge clk);
        error_pulses = saved_pulses;
    endtask

    task automatic command(input logic [3:0] opcode, input int session, input int key_handle,
                           input logic [127:0] data, input logic [63:0] sequence_number);
        logic [127:0] result;

        run_command(opcode, session, key_handle, data, sequence_number, 1'b0, result);
    endtask

    task automatic setup_session(input int session, input int key_handle, input logic [63:0] sequence_number);
        command(OP_SESSION_SETUP, session, key_handle, {random_block()}, sequence_number);
    endtask

    task automatic read_session(input int session);
        logic [127:0] result;
        logic [127:0] expected;

        run_command(OP_SESSION_READ, session, 0, '0, '0, 1'b0, result);

        expected = {model_sequence[session], model_valid[session], 7'd0, 8'(model_key_handle[session]), 1'b0,
                    15'(model_length[session]), 17'd0, 15'(model_offset[session])};

        if (model_set_up[session] && result !== expected) begin
            fail($sformatf("SESSION_READ of session %0d: got %032h, expected %032h", session, result, expected));
        end

        if (!model_set_up[session] && result[63] !== model_valid[session]) begin
            fail($sformatf("SESSION_READ of session %0d: valid bit %0d", session, result[63]));
        end
    endtask

    function automatic int saturated(input int value);
        return (value > 65535) ? 65535 : value;
    endfunction

    task automatic check_counters(input string label);
        logic [79:0] expected;

        expected = {16'(saturated(expected_wraps)), 16'(saturated(expected_user)), 16'(saturated(expected_length)),
                    16'(saturated(expected_session)), 16'(saturated(expected_desc))};

        if (counters !== expected) begin
            fail($sformatf("%s: counters %020h, expected %020h", label, counters, expected));
        end
    endtask

    // ------------------------------------------------------------------------------
    // Throughput measurement
    // ------------------------------------------------------------------------------

    int measure_first = 0;
    int measure_last  = 0;
    int measure_count = 0;
    bit measuring     = 1'b0;

    always @(posedge clk) begin
        if (measuring && keystream_valid && keystream_ready) begin
            if (measure_count == 0) begin
                measure_first = cycle;
            end

            measure_last  = cycle;
            measure_count = measure_count + 1;
        end
    end

    task automatic measure_start();
        measure_count           = 0;
        portion_ready_percent   = 100;
        keystream_ready_percent = 100;
        tail_limit              = 0;
        measuring               = 1'b1;
    endtask

    task automatic measure_stop(input string label, input real limit);
        real per_block;

        wait_quiet();
        measuring = 1'b0;

        if (measure_count < 2) begin
            fail($sformatf("%s: no keystream measured", label));
            return;
        end

        per_block = real'(measure_last - measure_first) / real'(measure_count - 1);
        $display("FIGURE %s %0.3f cycles per keystream block over %0d blocks", label, per_block, measure_count);

        if (per_block > limit) begin
            fail($sformatf("%s: %0.3f cycles per block, limit %0.2f", label, per_block, limit));
        end

        portion_ready_percent   = 70;
        keystream_ready_percent = 70;
        tail_limit              = 12;
    endtask

    // ------------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------------

    always @(negedge clk) begin
        if (cycle > MAX_CYCLES) begin
            fail("time-out");
            $display("TEST FAIL");
            $finish;
        end

        if (expected_portions.size() == 0 && expected_keystream.size() == 0) begin
            last_progress_cycle = cycle;
        end else if (cycle - last_progress_cycle > STALL_LIMIT) begin
            fail($sformatf("no progress: plan %0d command %0d portion register %0d jobs %0d keystream %0d fifo %0d, builder active %0d switch %0d load %0d left %0d",
                           dut.plan_state, dut.command_state, dut.portion_reg_valid, dut.jobs_busy,
                           dut.keystream_empty, dut.portion_fifo_empty, current_active, switch_pending, load_busy,
                           current_keystream_left));

            if (expected_portions.size() != 0) begin
                $display("next portion: session %0d start %0d end %0d", expected_portions[0].session,
                         expected_portions[0].start, expected_portions[0].finish);
            end

            if (expected_keystream.size() != 0) begin
                $display("next keystream: session %0d counter %0d", expected_keystream[0].session,
                         expected_keystream[0].counter);
            end
            $display("TEST FAIL");
            $finish;
        end
    end

    // ------------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------------

    int seed = DEFAULT_SEED;

    initial begin
        logic [127:0] result;
        int           lengths [6];

        if ($value$plusargs("seed=%d", seed)) begin
            $display("seed %0d", seed);
        end

        void'($urandom(seed));

        // Reference check, FIPS 197 Appendix C.1
        #1;

        if (aes_encrypt(C1_KEY, C1_INPUT) !== C1_OUTPUT) begin
            fail("reference AES fails FIPS 197 Appendix C.1");
        end

        // Reset
        rst = 1'b1;
        wait_cycles(6);
        rst = 1'b0;
        wait_cycles(4);

        // Keys and sessions
        command(OP_KEY_INSTALL, 0, 0, C1_KEY, '0);
        command(OP_KEY_INSTALL, 1, 1, random_block(), '0);
        command(OP_KEY_INSTALL, 2, 2, random_block(), '0);
        command(OP_KEY_INSTALL, 255, 255, random_block(), '0);

        if (model_subkey[0] !== aes_encrypt(C1_KEY, 128'd0)) begin
            fail("model subkey");
        end

        for (int session = 1; session <= 8; session++) begin
            setup_session(session, session % 3, {$urandom(), $urandom()});
        end

        setup_session(9, 255, 64'd0);
        wait_quiet();
        check_counters("after setup");

        // ------------------------------------------------------------------------------
        // Records split at every offset, with a short segment of another session between
        // ------------------------------------------------------------------------------

        $display("phase: split at every offset");
        lengths = '{1, 15, 16, 17, 32, 45};

        foreach (lengths[index]) begin
            int length;
            int wire_bytes;

            length = lengths[index];
            wire_bytes = length + 22;

            for (int split = 1; split < wire_bytes; split++) begin
                send_segment(1, split, length, $urandom_range(0, 2));

                if (split % 3 == 0) begin
                    send_segment(2, $urandom_range(1, 30), $urandom_range(1, 40), 0);
                end

                // The second segment ends on a record boundary, so the next split starts at P = 0.
                // Its record_length is only used when it starts another record.
                if ($urandom_range(0, 1) == 1) begin
                    send_segment(1, 2 * wire_bytes - split, length, $urandom_range(0, 3));
                end else begin
                    send_segment(1, wire_bytes - split, $urandom_range(1, 16384), $urandom_range(0, 3));
                end
            end
        end

        wait_quiet();
        read_session(1);
        read_session(2);
        check_counters("split");

        // ------------------------------------------------------------------------------
        // Several records per segment, and a segment inside one record
        // ------------------------------------------------------------------------------

        $display("phase: records per segment");

        for (int count = 0; count < 60; count++) begin
            send_segment(3, $urandom_range(100, 1500), $urandom_range(1, 64), $urandom_range(0, 4));
        end

        for (int count = 0; count < 25; count++) begin
            send_segment(4, $urandom_range(200, 1460), 16384, $urandom_range(0, 10));
        end

        wait_quiet();
        read_session(3);
        read_session(4);

        // ------------------------------------------------------------------------------
        // A, B, A with B short, for the context forwarding
        // ------------------------------------------------------------------------------

        $display("phase: A, B, A");

        for (int count = 0; count < 300; count++) begin
            send_segment(5, $urandom_range(20, 200), $urandom_range(16, 300), 0);
            send_segment(6, $urandom_range(1, 24), $urandom_range(1, 20), 0);
        end

        wait_quiet();
        read_session(5);
        read_session(6);

        // ------------------------------------------------------------------------------
        // Format errors and invalid sessions
        // ------------------------------------------------------------------------------

        $display("phase: errors");
        send_segment(1, 40, 20, 0);
        send_descriptor({11'h401, 15'd20, 14'd40, 8'd1});
        send_descriptor({11'h400, 15'd20, 14'd40, 8'd1});
        send_descriptor(make_descriptor(1, 0, 20));
        send_descriptor(make_descriptor(1, 40, 0));
        send_descriptor(make_descriptor(1, 40, 16385));
        send_descriptor(make_descriptor(1, 40, 32767));
        send_segment(1, 30, 20, 0);
        send_descriptor(make_descriptor(200, 100, 30, 3));
        send_descriptor(make_descriptor(200, 16383, 16384, 713));
        send_descriptor(make_descriptor(200, 40, 10, 1023));
        send_descriptor({11'h7ff, 15'd0, 14'd0, 8'd200});
        send_segment(1, 30, 20, 0);
        command(OP_SESSION_CLOSE, 7, 0, '0, '0);
        send_descriptor(make_descriptor(7, 300, 40, 0));
        send_segment(1, 30, 20, 0);
        send_descriptor(make_descriptor(7, 5, 40, 1));
        wait_quiet();
        check_counters("errors");
        read_session(7);
        read_session(200);
        setup_session(7, 2, 64'd77);
        send_segment(7, 300, 40, 0);
        wait_quiet();
        read_session(7);

        run_command(4'd0, 1, 0, '0, '0, 1'b1, result);
        run_command(4'd6, 1, 0, '0, '0, 1'b1, result);
        run_command(4'd15, 1, 0, '0, '0, 1'b1, result);

        // ------------------------------------------------------------------------------
        // Sequence number wrap
        // ------------------------------------------------------------------------------

        $display("phase: sequence wrap");
        setup_session(10, 1, 64'hffff_ffff_ffff_fffd);

        for (int count = 0; count < 12; count++) begin
            send_segment(10, 17, 10, 0);
        end

        // Bit 63 set alone is no wrap
        setup_session(12, 2, 64'h7fff_ffff_ffff_fffe);

        for (int count = 0; count < 6; count++) begin
            send_segment(12, 17, 10, 0);
        end

        wait_quiet();
        read_session(10);
        read_session(12);
        check_counters("wrap");

        if (expected_wraps != 1) begin
            fail($sformatf("wrap test made %0d wraps", expected_wraps));
        end

        // ------------------------------------------------------------------------------
        // Counters, saturation and clear
        // ------------------------------------------------------------------------------

        $display("phase: counters");
        user_burst = 65540;

        while (user_burst > 0) begin
            @(negedge clk);
        end

        wait_cycles(3);
        check_counters("saturation");

        if (counters[63:48] !== 16'hffff) begin
            fail("ERR_USER did not saturate");
        end

        command(OP_CLEAR_COUNTERS, 0, 0, '0, '0);
        check_counters("clear");

        // ------------------------------------------------------------------------------
        // Drain: commands behind a full descriptor FIFO
        // ------------------------------------------------------------------------------

        $display("phase: drain");

        for (int round = 0; round < 6; round++) begin
            for (int count = 0; count < 12; count++) begin
                send_segment(1 + (count % 4), $urandom_range(1, 600), $urandom_range(1, 200), 0);
            end

            case (round % 3)
                0: setup_session(1, 2, {$urandom(), $urandom()});
                1: command(OP_KEY_INSTALL, 1, 1, random_block(), '0);
                default: read_session(2);
            endcase
        end

        wait_quiet();
        check_counters("drain");

        // ------------------------------------------------------------------------------
        // Random traffic with back-pressure and error pulses
        // ------------------------------------------------------------------------------

        $display("phase: random traffic");
        error_pulses = 1'b1;
        aes_stalls   = 1'b1;

        for (int count = 0; count < 4000; count++) begin
            int choice;
            int session;

            choice  = $urandom_range(0, 99);
            session = $urandom_range(1, 11);

            portion_ready_percent   = $urandom_range(20, 100);
            keystream_ready_percent = $urandom_range(20, 100);
            prefetch_enable         = $urandom_range(0, 3) != 0;

            if (choice < 2) begin
                command(OP_KEY_INSTALL, $urandom_range(0, 2), $urandom_range(0, 2), random_block(), '0);
            end else if (choice < 4) begin
                setup_session(session, $urandom_range(0, 2), {$urandom(), $urandom()});
            end else if (choice < 5) begin
                read_session(session);
            end else if (choice < 6) begin
                command(OP_SESSION_CLOSE, session, 0, '0, '0);
            end else if (choice < 8) begin
                send_descriptor({11'($urandom_range(0, 1)), 15'($urandom_range(0, 20000)), 14'($urandom_range(0, 100)), 8'(session)});
            end else if (choice < 70) begin
                send_segment(session, $urandom_range(1, 300), $urandom_range(1, 100), $urandom_range(0, 3));
            end else if (choice < 90) begin
                send_segment(session, $urandom_range(1, 1460), $urandom_range(1, 2000), $urandom_range(0, 3));
            end else begin
                send_segment(session, $urandom_range(1, 40), $urandom_range(1, 16384), 0);
            end
        end

        error_pulses = 1'b0;
        aes_stalls   = 1'b0;
        wait_quiet();
        wait_cycles(4);
        check_counters("random");
        prefetch_enable         = 1'b1;
        portion_ready_percent   = 70;
        keystream_ready_percent = 70;

        // ------------------------------------------------------------------------------
        // Throughput of the AES side
        // ------------------------------------------------------------------------------

        $display("phase: throughput");
        setup_session(11, 0, 64'd5);
        measure_start();
        send_segment(11, 16000, 16384, 0);
        measure_stop("long_segment", 3.9);

        measure_start();

        for (int count = 0; count < 200; count++) begin
            send_segment(11, $urandom_range(40, 200), 16384, 0);
        end

        measure_stop("short_segments", 4.0);

        // ------------------------------------------------------------------------------
        // Core reset in mid-traffic
        // ------------------------------------------------------------------------------

        $display("phase: core reset");

        for (int count = 0; count < 10; count++) begin
            send_segment(1 + (count % 3), $urandom_range(100, 900), $urandom_range(10, 300), 0);
        end

        wait_cycles(30);
        rst = 1'b1;
        expected_portions.delete();
        expected_keystream.delete();
        wait_cycles(5);

        if (desc_ready) begin
            fail("desc_ready high in reset");
        end

        rst = 1'b0;

        // A context write cut by the reset is not trusted
        for (int session = 0; session < 256; session++) begin
            model_valid[session]   = 1'b0;
            model_set_up[session]  = 1'b0;
            context_known[session] = 1'b0;
        end

        expected_desc    = 0;
        expected_session = 0;
        expected_length  = 0;
        expected_user    = 0;
        expected_wraps   = 0;
        wait_cycles(3);
        check_counters("after reset");

        send_segment(1, 200, 50, 0);
        send_segment(2, 200, 50, 0);
        wait_quiet();
        check_counters("dropped after reset");

        // Keys and subkeys survive the reset
        setup_session(1, 0, 64'd9);
        setup_session(2, 255, 64'd0);

        for (int count = 0; count < 20; count++) begin
            send_segment(1 + (count % 2), $urandom_range(50, 400), $urandom_range(1, 100), 0);
        end

        wait_quiet();
        read_session(1);
        read_session(2);
        check_counters("end");

        // ------------------------------------------------------------------------------
        // Summary
        // ------------------------------------------------------------------------------

        $display("descriptors %0d, portions %0d, keystream blocks %0d, loads %0d, saves %0d, forwards %0d, flushes %0d",
                 descriptors_sent, portions_checked, keystream_checked, loads_checked, saves_done, forwards_seen,
                 flushes_seen);

        if (forwards_seen == 0) begin
            fail("no context load was forwarded from the write-back register");
        end

        if (error_count == 0) begin
            $display("TEST PASS");
        end else begin
            $display("%0d errors", error_count);
            $display("TEST FAIL");
        end

        $finish;
    end

endmodule
