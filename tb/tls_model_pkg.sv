// ------------------------------------------------------------------------------
// tls_model_pkg.sv    reference model of the TLS record engine
// ------------------------------------------------------------------------------

package tls_model_pkg;

  typedef bit [7:0] byte_queue_t[$];

  localparam int ERR_DESC     = 0;
  localparam int ERR_SESSION  = 1;
  localparam int ERR_LENGTH   = 2;
  localparam int ERR_USER     = 3;
  localparam int SEQ_WRAPS    = 4;

  localparam int SEND         = 0;
  localparam int DROP_FORMAT  = 1;
  localparam int DROP_SESSION = 2;

  // One record's part of one segment
  typedef struct {
    int seg_first;
    int rec_first;
    int count;
    int length;
    int record;
    int plain_first;
    int plain_count;
    bit starts;
    bit plain_done;
  } portion_t;

  typedef portion_t portion_queue_t[$];

  // ------------------------------------------------------------------------------
  // AES-128 (FIPS 197) and GHASH (NIST SP 800-38D), byte 0 in bits 127:120
  // ------------------------------------------------------------------------------

  bit [7:0] sbox_table [256];

  function automatic bit [7:0] xtime(input bit [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic bit [7:0] gf8_mul(input bit [7:0] a, input bit [7:0] b);
    bit [7:0] product;
    bit [7:0] power;
    product = 8'h00;
    power   = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ power;
      power = xtime(power);
    end
    return product;
  endfunction

  // Inverse by x^254, then the affine map of FIPS 197, section 5.1.1
  function automatic void aes_init();
    bit [7:0] inverse;
    bit [7:0] square;
    for (int v = 0; v < 256; v++) begin
      inverse = 8'h01;
      square  = 8'(v);
      for (int e = 1; e < 8; e++) begin
        square  = gf8_mul(square, square);
        inverse = gf8_mul(inverse, square);
      end
      if (v == 0)
        inverse = 8'h00;
      sbox_table[v] = inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
                    ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
    end
  endfunction

  function automatic bit [31:0] sub_word(input bit [31:0] word);
    return {sbox_table[word[31:24]], sbox_table[word[23:16]],
            sbox_table[word[15:8]],  sbox_table[word[7:0]]};
  endfunction

  function automatic bit [1407:0] aes_expand(input bit [127:0] key);
    bit [31:0]   words [44];
    bit [31:0]   temp;
    bit [7:0]    rcon;
    bit [1407:0] schedule;
    for (int i = 0; i < 4; i++)
      words[i] = key[127-32*i -: 32];
    rcon = 8'h01;
    for (int i = 4; i < 44; i++) begin
      temp = words[i-1];
      if (i % 4 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = xtime(rcon);
      end
      words[i] = words[i-4] ^ temp;
    end
    for (int r = 0; r < 11; r++)
      schedule[128*r +: 128] = {words[4*r], words[4*r+1], words[4*r+2], words[4*r+3]};
    return schedule;
  endfunction

  // SubBytes and ShiftRows, then MixColumns unless final, then AddRoundKey
  function automatic bit [127:0] aes_round(input bit [127:0] state, input bit [127:0] round_key,
                                        input bit final_round);
    bit [7:0]   shifted [16];
    bit [7:0]   a0;
    bit [7:0]   a1;
    bit [7:0]   a2;
    bit [7:0]   a3;
    bit [127:0] result;
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++)
        shifted[r+4*c] = sbox_table[state[127-8*(r+4*((c+r)%4)) -: 8]];
    for (int c = 0; c < 4; c++) begin
      a0 = shifted[4*c];
      a1 = shifted[4*c+1];
      a2 = shifted[4*c+2];
      a3 = shifted[4*c+3];
      if (final_round)
        result[127-32*c -: 32] = {a0, a1, a2, a3};
      else
        result[127-32*c -: 32] = {xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3,
                                  a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3,
                                  a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3,
                                  xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3)};
    end
    return result ^ round_key;
  endfunction

  function automatic bit [127:0] aes_encrypt(input bit [1407:0] schedule, input bit [127:0] block);
    bit [127:0] state;
    state = block ^ schedule[127:0];
    for (int r = 1; r < 10; r++)
      state = aes_round(state, schedule[128*r +: 128], 1'b0);
    return aes_round(state, schedule[1280 +: 128], 1'b1);
  endfunction

  // NIST SP 800-38D, section 6.3, algorithm 1
  function automatic bit [127:0] gf128_mul(input bit [127:0] x, input bit [127:0] y);
    bit [127:0] z;
    bit [127:0] v;
    z = '0;
    v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127-i])
        z = z ^ v;
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'h0}) : (v >> 1);
    end
    return z;
  endfunction

  function automatic bit [127:0] pack_block(input byte_queue_t bytes, input int first);
    bit [127:0] block;
    block = '0;
    for (int i = 0; i < 16; i++)
      if (first + i < bytes.size())
        block[127-8*i -: 8] = bytes[first+i];
    return block;
  endfunction

  // Plain AES-128-GCM with a 96-bit IV, NIST SP 800-38D, section 7.1
  function automatic bit [127:0] gcm_encrypt(input bit [127:0] key, input bit [95:0] iv,
                                          input byte_queue_t aad, input byte_queue_t plain,
                                          output byte_queue_t cipher);
    bit [1407:0] schedule;
    bit [127:0]  hash_key;
    bit [127:0]  keystream;
    bit [127:0]  y;
    schedule = aes_expand(key);
    hash_key = aes_encrypt(schedule, '0);
    cipher   = {};
    for (int i = 0; i < plain.size(); i++) begin
      if (i % 16 == 0)
        keystream = aes_encrypt(schedule, {iv, 32'(i / 16 + 2)});
      cipher.push_back(plain[i] ^ keystream[127-8*(i%16) -: 8]);
    end
    y = '0;
    for (int i = 0; i < aad.size(); i += 16)
      y = gf128_mul(y ^ pack_block(aad, i), hash_key);
    for (int i = 0; i < cipher.size(); i += 16)
      y = gf128_mul(y ^ pack_block(cipher, i), hash_key);
    y = gf128_mul(y ^ {64'(aad.size() * 8), 64'(cipher.size() * 8)}, hash_key);
    return y ^ aes_encrypt(schedule, {iv, 32'h1});
  endfunction


  function automatic bit [39:0] record_header(input int length);
    return {24'h170303, 16'(length + 17)};
  endfunction

  // ------------------------------------------------------------------------------
  // Key table, sessions and segment layout
  // ------------------------------------------------------------------------------

  class tls_model;

    bit [1407:0] key_schedule   [256];
    bit [127:0]  key_hash       [256];
    bit [127:0]  key_hash_sq    [256];
    bit          key_known      [256];

    bit          sess_valid     [256];
    bit [7:0]    sess_handle    [256];
    bit [95:0]   sess_iv        [256];
    bit [63:0]   sess_seq       [256];
    int          sess_offset    [256];
    int          sess_length    [256];
    bit [127:0]  sess_hash      [256];
    bit [127:0]  sess_mask      [256];
    bit [127:0]  sess_keystream [256];
    bit [127:0]  sess_block     [256];
    bit [7:0]    sess_type      [256];
    bit [127:0]  sess_tag       [256];
    int          sess_record    [256];

    // Record offset and length as the flow generator keeps them, which go on
    // while the session is invalid
    int          flow_offset    [256];
    int          flow_length    [256];

    int          error_count    [5];
    int          next_record;

    function new();
      for (int i = 0; i < 256; i++) begin
        key_known[i]   = 1'b0;
        sess_valid[i]  = 1'b0;
        sess_offset[i] = 0;
        sess_length[i] = 0;
        flow_offset[i] = 0;
        flow_length[i] = 0;
      end
      for (int i = 0; i < 5; i++)
        error_count[i] = 0;
      next_record = 0;
    endfunction

    function void count_error(input int which, input int times = 1);
      error_count[which] = (error_count[which] + times > 65535) ? 65535 : error_count[which] + times;
    endfunction

    function void reset_core();
      for (int s = 0; s < 256; s++)
        sess_valid[s] = 1'b0;
      for (int i = 0; i < 5; i++)
        error_count[i] = 0;
    endfunction

    function void key_install(input bit [7:0] handle, input bit [127:0] key);
      key_schedule[handle] = aes_expand(key);
      key_hash[handle]     = aes_encrypt(key_schedule[handle], '0);
      key_hash_sq[handle]  = gf128_mul(key_hash[handle], key_hash[handle]);
      key_known[handle]    = 1'b1;
    endfunction

    function void session_setup(input bit [7:0] session, input bit [7:0] handle, input bit [95:0] iv,
                                input bit [63:0] seq);
      sess_valid[session]  = 1'b1;
      sess_handle[session] = handle;
      sess_iv[session]     = iv;
      sess_seq[session]    = seq;
      sess_offset[session] = 0;
      sess_length[session] = 0;
      flow_offset[session] = 0;
      flow_length[session] = 0;
    endfunction

    function bit format_error(input bit [47:0] desc);
      return desc[47] || desc[21:8] == 14'h0 || desc[36:22] == 15'h0
          || desc[36:22] > 15'd16384;
    endfunction

    // Specification section 4.3, without changing the session
    function int plan_segment(input bit [47:0] desc, output portion_queue_t portions);
      int       session;
      int       remaining;
      int       offset;
      int       length;
      int       wire_length;
      int       take;
      int       plain;
      int       seg_index;
      bit       valid;
      portion_t portion;
      portions = {};
      if (format_error(desc))
        return DROP_FORMAT;
      session   = int'(desc[7:0]);
      remaining = int'(desc[21:8]);
      valid     = sess_valid[session];
      offset    = valid ? sess_offset[session] : flow_offset[session];
      length    = valid ? sess_length[session] : flow_length[session];
      plain     = 0;
      seg_index = 0;
      while (remaining > 0) begin
        portion.starts = (offset == 0);
        if (offset == 0)
          length = int'(desc[36:22]);
        wire_length         = length + 22;
        take                = (remaining < wire_length - offset) ? remaining : wire_length - offset;
        portion.seg_first   = seg_index;
        portion.rec_first   = offset;
        portion.count       = take;
        portion.length      = length;
        portion.record      = -1;
        portion.plain_first = plain;
        portion.plain_count = 0;
        for (int o = offset; o < offset + take; o++)
          if (o >= 5 && o < length + 5)
            portion.plain_count++;
        portion.plain_done = (offset <= length + 4) && (offset + take > length + 4);
        portions.push_back(portion);
        plain     = plain + portion.plain_count;
        seg_index = seg_index + take;
        remaining = remaining - take;
        offset    = (offset + take == wire_length) ? 0 : offset + take;
      end
      return valid ? SEND : DROP_SESSION;
    endfunction

    // Specification sections 4.2 and 8.2, with no method calls inside the loops
    function int run_segment(input bit [47:0] desc, input byte_queue_t plain,
                             output byte_queue_t wire_bytes, output portion_queue_t portions);
      int         status;
      int         session;
      int         ordinal;
      int         length;
      int         offset;
      int         index;
      bit [7:0]   handle;
      bit [7:0]   cipher;
      bit [95:0]  nonce;
      bit [39:0]  head;
      bit [127:0] length_block;
      wire_bytes = {};
      status     = plan_segment(desc, portions);
      if (status == DROP_FORMAT) begin
        count_error(ERR_DESC);
        return status;
      end
      if (status == DROP_SESSION) begin
        count_error(ERR_SESSION);
        session = int'(desc[7:0]);
        offset  = portions[portions.size()-1].rec_first + portions[portions.size()-1].count;
        length  = portions[portions.size()-1].length;
        flow_offset[session] = (offset == length + 22) ? 0 : offset;
        flow_length[session] = length;
        return status;
      end
      session = int'(desc[7:0]);
      handle  = sess_handle[session];
      ordinal = 0;
      for (int k = 0; k < portions.size(); k++) begin
        nonce = sess_iv[session] ^ {32'h0, sess_seq[session]};

        // Header hash and tag mask at the start of a record
        if (portions[k].starts) begin
          length       = portions[k].length;
          length_block = {64'd40, 64'(length + 1) * 64'd8};
          sess_length[session] = length;
          sess_hash[session]   = gf128_mul({record_header(length), 88'h0}, key_hash[handle]);
          sess_mask[session]   = aes_encrypt(key_schedule[handle], {nonce, 32'h1})
                               ^ gf128_mul(length_block, key_hash[handle]);
          sess_block[session]  = '0;
          sess_record[session] = next_record;
          next_record          = next_record + 1;
        end
        portions[k].record = sess_record[session];
        length = sess_length[session];
        head   = record_header(length);

        for (int i = 0; i < portions[k].count; i++) begin
          offset = portions[k].rec_first + i;
          if (offset < 5)
            wire_bytes.push_back(head[39-8*offset -: 8]);
          else if (offset < length + 5) begin

            // A keystream block is made when the portion reaches its first byte
            index = offset - 5;
            if (index % 16 == 0)
              sess_keystream[session] = aes_encrypt(key_schedule[handle], {nonce, 32'(index / 16 + 2)});
            cipher = plain[ordinal] ^ sess_keystream[session][127-8*(index%16) -: 8];
            sess_block[session][127-8*(index%16) -: 8] = cipher;
            wire_bytes.push_back(cipher);
            ordinal++;
            if (index % 16 == 15) begin
              sess_hash[session]  = gf128_mul(sess_hash[session] ^ sess_block[session], key_hash[handle]);
              sess_block[session] = '0;
            end

            // The last plaintext byte also makes the type byte and the tag
            if (index == length - 1) begin
              if (length % 16 == 0)
                sess_keystream[session] = aes_encrypt(key_schedule[handle],
                                                      {nonce, 32'(length / 16 + 2)});
              sess_type[session] = 8'h17 ^ sess_keystream[session][127-8*(length%16) -: 8];
              sess_block[session][127-8*(length%16) -: 8] = sess_type[session];
              sess_tag[session]  = gf128_mul(sess_hash[session] ^ sess_block[session], key_hash_sq[handle])
                                 ^ sess_mask[session];
            end
          end
          else if (offset == length + 5)
            wire_bytes.push_back(sess_type[session]);
          else
            wire_bytes.push_back(sess_tag[session][127-8*(offset-length-6) -: 8]);
        end

        offset = portions[k].rec_first + portions[k].count;
        if (offset == length + 22) begin
          if (sess_seq[session] == '1 && error_count[SEQ_WRAPS] < 65535)
            error_count[SEQ_WRAPS] = error_count[SEQ_WRAPS] + 1;
          sess_seq[session]    = sess_seq[session] + 64'd1;
          sess_offset[session] = 0;
        end
        else
          sess_offset[session] = offset;
      end
      flow_offset[session] = sess_offset[session];
      flow_length[session] = sess_length[session];
      return status;
    endfunction

  endclass

endpackage
