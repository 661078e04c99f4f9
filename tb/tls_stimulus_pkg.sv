// ------------------------------------------------------------------------------
// tls_stimulus_pkg.sv    stimulus and expected beats of the bench
// ------------------------------------------------------------------------------

package tls_stimulus_pkg;

  import tls_model_pkg::*;

  typedef struct {
    bit [63:0] data;
    bit [7:0]  keep;
    bit        last;
    bit [7:0]  user;
    int        index;
    int        segment;
    int        error;
  } west_beat_t;

  // Expected east beat, with the west beats that time it
  typedef struct {
    bit [63:0] data;
    bit [7:0]  keep;
    bit [8:0]  user;
    bit        last;
    int        segment;
    int        beat;
    int        cipher_src;
    bit        follower;
    bit        plain;
    int        tag_src;
    int        tag_next;
    bit        cipher_fault;
    bit        tag_fault;
  } east_beat_t;

  // ------------------------------------------------------------------------------
  // Random numbers and small helpers
  // ------------------------------------------------------------------------------

  // Loops in class methods call only these inlined functions. A store in a loop
  // that also calls a class method can be lost by the simulator (version 5.046).
  function automatic bit [31:0] random_word(ref bit [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

  function automatic int random_range(ref bit [63:0] state, input int low, input int high);
    return low + int'(random_word(state) % 32'(high - low + 1));
  endfunction

  function automatic bit random_chance(ref bit [63:0] state, input int percent);
    return random_range(state, 0, 99) < percent;
  endfunction

  function automatic bit [127:0] random_block(ref bit [63:0] state);
    return {random_word(state), random_word(state), random_word(state), random_word(state)};
  endfunction

  function automatic int random_pick(ref bit [63:0] state, input int values [$]);
    return values[random_range(state, 0, values.size() - 1)];
  endfunction

  function automatic bit [63:0] random_seed(input int seed, input int stream);
    bit [63:0] state;
    state = {32'(seed), 32'(stream)} ^ 64'h9e37_79b9_7f4a_7c15 ^ (64'(stream) << 40);
    for (int i = 0; i < 8; i++)
      void'(random_word(state));
    return state;
  endfunction

  function automatic bit [7:0] keep_mask(input int bytes);
    return 8'((16'h1 << bytes) - 16'h1);
  endfunction

  function automatic bit [47:0] make_desc(input int session, input int segment_length,
                                          input int record_length);
    return {1'b0, 10'h0, 15'(record_length), 14'(segment_length), 8'(session)};
  endfunction

  // ------------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------------

  class tls_stimulus;

    tls_model   model;
    bit [63:0]  rng;

    bit [47:0]  desc_q [$];
    west_beat_t pay_q [$];
    east_beat_t exp_q [$];
    longint     acc_cycle [$];
    bit         acc_late [$];
    bit         short_end [$];
    int         pending_desc [256];
    int         pending_total;
    int         retired_count;
    int         segment_count;
    bit [47:0]  segment_desc [int];

    int         err_short_pct;
    int         err_long_pct;
    int         err_user_pct;
    int         gen_format_pct;
    int         gen_drop_pct;
    int         gen_same_pct;
    int         gen_large_pct;
    int         gen_segment_max;
    bit         wrong_count;
    bit         block_errors;
    bit         block_session [256];
    bit         block_handle  [256];
    int         traffic_sessions [$];
    int         drop_sessions [$];
    int         last_session;

    bit         cpb_session    [256];
    int         rec_first_beat [int];
    int         rec_last_beat  [int];
    int         rec_segments   [int];
    int         rec_length     [int];
    bit         rec_done       [int];

    function new(input int seed);
      model          = new();
      rng            = random_seed(seed, 0);
      pending_total  = 0;
      retired_count  = 0;
      segment_count  = 0;
      err_short_pct  = 0;
      err_long_pct   = 0;
      err_user_pct   = 0;
      gen_format_pct = 0;
      gen_drop_pct   = 0;
      gen_same_pct   = 30;
      gen_large_pct   = 5;
      gen_segment_max = 16383;
      wrong_count     = 1'b0;
      block_errors    = 1'b0;
      last_session   = -1;
      for (int s = 0; s < 256; s++) begin
        pending_desc[s]  = 0;
        block_session[s] = 1'b0;
        block_handle[s]  = 1'b0;
        cpb_session[s]   = 1'b0;
      end
    endfunction

    function void flush();
      retired_count = retired_count + pending_total;
      desc_q = {};
      pay_q  = {};
      exp_q  = {};
      for (int s = 0; s < 256; s++)
        pending_desc[s] = 0;
      pending_total = 0;
      model.reset_core();
    endfunction

    function void set_traffic(input int sessions [$]);
      traffic_sessions = sessions;
      last_session     = -1;
    endfunction

    function bit session_ready(input int session);
      return model.sess_valid[session] && model.key_known[model.sess_handle[session]]
          && !block_session[session] && !block_handle[model.sess_handle[session]];
    endfunction

    // Lays out one descriptor, queues its packets, the descriptor and the expected segment
    function void emit(input bit [47:0] desc);
      portion_queue_t portions;
      byte_queue_t    plain;
      byte_queue_t    packet;
      byte_queue_t    wire_bytes;
      int             ord_beat [$];
      bit             ord_error [$];
      int             tag_beat [$];
      int             byte_ord [];
      bit             byte_tag [];
      bit             byte_type [];
      int             status;
      int             session;
      int             count;
      int             mode;
      int             sent;
      int             extra;
      int             beats;
      int             first_index;
      int             length;
      int             ordinal;
      int             offset;
      int             position;
      int             last_offset;
      int             beat_count;
      int             bytes_in;
      int             last_ord;
      int             previous_src;
      int             next_pos;
      int             record;
      int             length_errors;
      int             user_errors;
      int             fault_from;
      int             lane_first;
      int             split_at;
      int             reach;
      int             stop;
      int             cut;
      int             beat_index;
      int             beat_start [$];
      bit             allow_errors;
      bit             plain_in;
      bit             ends_segment;
      bit             type_inside;
      bit             has_tag;
      west_beat_t     beat;
      east_beat_t     expected;

      session       = int'(desc[7:0]);
      status        = model.plan_segment(desc, portions);
      allow_errors  = (status == SEND) && !block_errors;

      // Packet count of the flow generator's layout, which the engine reads only
      // for an invalid session
      if (status != DROP_FORMAT) begin
        count = 0;
        foreach (portions[k])
          if (portions[k].plain_count > 0)
            count++;
        desc[46:37] = 10'(count);
        if (wrong_count && status == SEND)
          desc[46:37] = desc[46:37] ^ 10'(random_range(rng, 1, 1023));
      end
      plain         = {};
      length_errors = 0;
      user_errors   = 0;
      fault_from    = -1;

      // Packets, one per record piece
      foreach (portions[k]) begin
        count = portions[k].plain_count;
        if (count == 0)
          continue;
        mode = 0;
        if (allow_errors && count >= 2 && random_chance(rng, err_short_pct))
          mode = 1;
        else if (allow_errors && random_chance(rng, err_long_pct))
          mode = 2;
        packet = {};
        for (int i = 0; i < count; i++)
          packet.push_back(8'(random_word(rng)));
        sent  = (mode == 1) ? random_range(rng, 1, count - 1) : count;
        extra = (mode == 2) ? (8 - count % 8) % 8 + random_range(rng, 1, 16) : 0;
        for (int i = 0; i < extra; i++)
          packet.push_back(8'(random_word(rng)));
        first_index = acc_cycle.size();
        if (mode != 0 && fault_from < 0)
          fault_from = first_index;

        // Beats start every 8 bytes. A last beat that would reach into an east beat
        // without tag bytes, at the segment end or with the type byte in its lane 7,
        // is split at the east beat boundary.
        lane_first   = (portions[k].seg_first + ((portions[k].rec_first < 5) ? 5 - portions[k].rec_first : 0)) % 8;
        reach        = lane_first + count - 8 * ((count - 1) / 8);
        stop         = portions[k].rec_first + portions[k].count;
        ends_segment = (k == portions.size() - 1) && (stop <= portions[k].length + 6);
        type_inside  = portions[k].plain_done && (stop > portions[k].length + 5);
        split_at     = -1;
        if (reach > 8 && (ends_segment || (type_inside && reach == 15)))
          split_at = 8 * ((count - 1) / 8) + 8 - lane_first;

        // A long packet keeps pay_tlast off the beat with the piece's last byte
        if (mode == 2 && split_at >= 0 && count + extra < split_at + 9) begin
          for (int i = count + extra; i < split_at + 9; i++)
            packet.push_back(8'(random_word(rng)));
          extra = split_at + 9 - count;
        end
        beat_start = {};
        cut        = 0;
        while (cut < sent + extra) begin
          beat_start.push_back(cut);
          cut = (split_at >= 0 && cut < split_at && cut + 8 > split_at) ? split_at : cut + 8;
        end
        beats = beat_start.size();

        beat_index = 0;
        for (int i = 0; i < count; i++) begin
          plain.push_back(i < sent ? packet[i] : 8'h00);
          if (beat_index + 1 < beats && beat_start[beat_index+1] <= i)
            beat_index++;
          ord_beat.push_back(i < sent ? first_index + beat_index : -1);
          ord_error.push_back(mode != 0);
        end
        if (mode != 0)
          length_errors++;
        for (int j = 0; j < beats; j++) begin
          cut       = (j + 1 < beats) ? beat_start[j+1] : sent + extra;
          beat.data = {random_word(rng), random_word(rng)};
          for (int i = 0; i < 8; i++)
            if (beat_start[j] + i < cut)
              beat.data[8*i +: 8] = packet[beat_start[j]+i];
          beat.last = (j == beats - 1);
          beat.keep = beat.last ? keep_mask(cut - beat_start[j]) : 8'hff;
          beat.user = 8'(session);
          if (allow_errors && mode == 0 && random_chance(rng, err_user_pct)) begin
            beat.user = 8'(session) ^ 8'(random_range(rng, 1, 255));
            user_errors++;
          end
          beat.index   = acc_cycle.size();
          beat.segment = segment_count;
          beat.error   = mode;
          if (beat.user != 8'(session))
            beat.error = 3;
          acc_cycle.push_back(-1);
          acc_late.push_back(1'b0);
          short_end.push_back(mode == 1 && beat.last);
          pay_q.push_back(beat);
        end
      end
      model.count_error(ERR_LENGTH, length_errors);
      model.count_error(ERR_USER, user_errors);

      status = model.run_segment(desc, plain, wire_bytes, portions);
      desc_q.push_back(desc);
      pending_desc[session]++;
      pending_total++;
      segment_desc[segment_count] = desc;
      if (status != SEND) begin
        segment_count++;
        return;
      end

      // Role of each wire byte, and the beat of each record's tag latency
      byte_ord  = new[wire_bytes.size()];
      byte_tag  = new[wire_bytes.size()];
      byte_type = new[wire_bytes.size()];
      position = 0;
      foreach (portions[k]) begin
        length  = portions[k].length;
        ordinal = portions[k].plain_first;
        for (int i = 0; i < portions[k].count; i++) begin
          offset = portions[k].rec_first + i;
          if (offset >= 5 && offset < length + 5) begin
            byte_ord[position] = ordinal;
            ordinal++;
          end
          else if (offset == length + 5 && portions[k].plain_done)
            byte_ord[position] = portions[k].plain_first + portions[k].plain_count - 1;
          else
            byte_ord[position] = -1;
          byte_tag[position]  = (offset >= length + 6);
          byte_type[position] = (offset == length + 5);
          position++;
        end
        last_offset = portions[k].rec_first + portions[k].count - 1;
        if (!portions[k].plain_done)
          tag_beat.push_back(-1);
        else if (last_offset >= length + 21)
          tag_beat.push_back((portions[k].seg_first + length + 21 - portions[k].rec_first) / 8);
        else if (last_offset >= length + 6)
          tag_beat.push_back((wire_bytes.size() - 1) / 8);
        else
          tag_beat.push_back(-1);

        // Block-interval bookkeeping
        record = portions[k].record;
        if (cpb_session[session] && portions[k].plain_count > 0) begin
          if (!rec_first_beat.exists(record)) begin
            rec_first_beat[record] = ord_beat[portions[k].plain_first];
            rec_segments[record]   = 0;
            rec_length[record]     = length;
            rec_done[record]       = 1'b0;
          end
          rec_segments[record]  = rec_segments[record] + 1;
          rec_last_beat[record] = ord_beat[portions[k].plain_first + portions[k].plain_count - 1];
          if (portions[k].plain_done)
            rec_done[record] = 1'b1;
        end
      end

      // Expected east beats
      beat_count   = (wire_bytes.size() + 7) / 8;
      previous_src = -1;
      for (int b = 0; b < beat_count; b++) begin
        bytes_in      = (wire_bytes.size() - 8 * b < 8) ? wire_bytes.size() - 8 * b : 8;
        expected.data = '0;
        has_tag       = 1'b0;
        plain_in      = 1'b0;
        last_ord      = -1;
        for (int i = 0; i < bytes_in; i++) begin
          expected.data[8*i +: 8] = wire_bytes[8*b+i];
          if (byte_tag[8*b+i])
            has_tag = 1'b1;
          if (byte_ord[8*b+i] >= 0)
            last_ord = byte_ord[8*b+i];
          if (byte_ord[8*b+i] >= 0 && !byte_type[8*b+i])
            plain_in = 1'b1;
        end
        expected.keep       = keep_mask(bytes_in);
        expected.last       = (b == beat_count - 1);
        expected.user       = {8'(session), b == 0};
        expected.segment    = segment_count;
        expected.beat       = b;
        // A beat whose last ciphertext byte comes from the same west beat as the previous
        // beat's is the second of two beats completed together, and follows one cycle later.
        // From the first piece with a length error to the end of the segment the latencies
        // are not fixed, so those beats are marked and give no sample.
        expected.cipher_src   = -1;
        expected.cipher_fault = 1'b0;
        if (!has_tag && last_ord >= 0) begin
          expected.cipher_src   = ord_beat[last_ord];
          expected.cipher_fault = ord_error[last_ord] || (fault_from >= 0 && ord_beat[last_ord] >= fault_from);
        end
        expected.follower = (expected.cipher_src >= 0 && expected.cipher_src == previous_src);
        expected.plain    = plain_in;
        previous_src      = (last_ord >= 0) ? ord_beat[last_ord] : -1;
        expected.tag_src   = -1;
        expected.tag_next  = -1;
        expected.tag_fault = 1'b0;
        foreach (tag_beat[k]) begin
          if (tag_beat[k] != b)
            continue;
          last_ord = portions[k].plain_first + portions[k].plain_count - 1;
          expected.tag_src   = ord_beat[last_ord];
          expected.tag_fault = ord_error[last_ord] || (fault_from >= 0 && ord_beat[last_ord] >= fault_from);
          if (k + 1 < portions.size() && portions[k+1].plain_count > 0) begin
            next_pos = portions[k+1].seg_first + 5 - portions[k+1].rec_first;
            if (next_pos / 8 == b) begin
              expected.tag_next = ord_beat[portions[k+1].plain_first];
              if (ord_error[portions[k+1].plain_first] || (fault_from >= 0 && expected.tag_next >= fault_from))
                expected.tag_fault = 1'b1;
            end
          end
        end
        exp_q.push_back(expected);
      end
      segment_count++;
    endfunction

    function int pick_record_length();
      int r;
      r = random_range(rng, 0, 99);
      if (r < 40)
        return random_range(rng, 1, 64);
      if (r < 70)
        return random_range(rng, 65, 600);
      if (r < 92)
        return random_range(rng, 601, 2000);
      if (r < 100 - gen_large_pct)
        return random_range(rng, 2001, 6000);
      return random_range(rng, 16000, 16384);
    endfunction

    function int pick_segment_length();
      int r;
      int length;
      r = random_range(rng, 0, 99);
      if (r < 35)
        length = random_range(rng, 1, 64);
      else if (r < 70)
        length = random_range(rng, 65, 600);
      else if (r < 100 - gen_large_pct)
        length = random_range(rng, 601, 2000);
      else
        length = random_range(rng, 2001, 16383);
      return (length > gen_segment_max) ? random_range(rng, 1, gen_segment_max) : length;
    endfunction

    function bit [47:0] format_error_desc(input int session);
      bit [47:0] desc;
      desc = make_desc(session, random_range(rng, 1, 400), random_range(rng, 1, 400));
      case (random_range(rng, 0, 3))
        0:       desc[47:37] = {1'b1, 10'(random_word(rng))};
        1:       desc[21:8] = 14'h0;
        2:       desc[36:22] = 15'h0;
        default: desc[36:22] = 15'(random_range(rng, 16385, 32767));
      endcase
      return desc;
    endfunction

    // One descriptor of the background traffic
    function void emit_random();
      int session;
      int candidate;
      if (!block_errors && random_chance(rng, gen_format_pct)) begin
        emit(format_error_desc(random_range(rng, 0, 255)));
        return;
      end
      if (!block_errors && drop_sessions.size() > 0 && random_chance(rng, gen_drop_pct)) begin
        session = random_pick(rng, drop_sessions);
        if (!model.sess_valid[session] && !block_session[session])
          emit(make_desc(session, pick_segment_length(), pick_record_length()));
        return;
      end
      if (traffic_sessions.size() == 0)
        return;
      session = -1;
      if (last_session >= 0 && session_ready(last_session) && random_chance(rng, gen_same_pct))
        session = last_session;
      for (int tries = 0; tries < 8 && session < 0; tries++) begin
        candidate = random_pick(rng, traffic_sessions);
        if (model.sess_valid[candidate] && model.key_known[model.sess_handle[candidate]]
            && !block_session[candidate] && !block_handle[model.sess_handle[candidate]])
          session = candidate;
      end
      if (session < 0)
        return;
      last_session = session;
      emit(make_desc(session, pick_segment_length(), pick_record_length()));
    endfunction

  endclass

endpackage
