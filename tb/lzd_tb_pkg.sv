// Bench packets and stream builder

package lzd_tb_pkg;
  import lzd_pkg::*;

  typedef byte unsigned u8;

  // error source field as the case index gives it
  localparam int SOURCE_PARSER = 15;
  localparam int SOURCE_ANY_LANE = 14;

  localparam int DICT_BYTES = 16384;

  // splitmix64, so that a seed gives the same stimulus on every simulator
  class lzd_random;
    bit [63:0] value;

    function new(bit [63:0] seed);
      value = seed;
    endfunction

    function bit [63:0] next();
      bit [63:0] z;
      value = value + 64'h9E37_79B9_7F4A_7C15;
      z = value;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function int below(int count);
      if (count <= 1) return 0;
      return int'(next() % 64'(count));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // one input packet and what it must give
  class lzd_packet;
    string name;
    u8 data[$];
    u8 expected[$];
    int out_min;
    int out_max;
    bit error;
    logic [3:0] code;
    int source;
    int chunks;

    // tkeep of each beat, when a test breaks the framing on purpose
    logic [15:0] keeps[$];

    function new(string name = "");
      this.name = name;
    endfunction

    function string describe();
      if (error)
        return $sformatf("%s (%0d bytes in, %0d..%0d out, error %0d)", name, data.size(), out_min, out_max, code);
      return $sformatf("%s (%0d bytes in, %0d out)", name, data.size(), out_max);
    endfunction
  endclass

  // one AXI4-Lite access, and what it returned
  typedef struct {
    bit write;
    bit read;
    logic [7:0] write_address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [7:0] read_address;
    int aw_delay;
    int w_delay;
    int b_delay;
    int r_delay;
  } lzd_access;

  typedef struct {
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    bit lost;
    longint aw_edge;
    longint w_edge;
    longint ar_edge;
  } lzd_access_result;

  function automatic lzd_access read_access(logic [7:0] address, int r_delay = 0);
    lzd_access access;
    access = '{default: 0};
    access.read = 1;
    access.read_address = address;
    access.r_delay = r_delay;
    return access;
  endfunction

  function automatic lzd_access write_access(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                             int aw_delay = 0, int w_delay = 0, int b_delay = 0);
    lzd_access access;
    access = '{default: 0};
    access.write = 1;
    access.write_address = address;
    access.data = data;
    access.strobe = strobe;
    access.aw_delay = aw_delay;
    access.w_delay = w_delay;
    access.b_delay = b_delay;
    return access;
  endfunction

  // how the builder draws the symbols of an LZMA chunk
  typedef struct {
    int literal_percent;
    int alphabet;
    int rep_percent;
    int own_percent;
    bit storage;
    int min_length;
    int max_length;
    int max_distance;
  } lzd_profile;

  function automatic lzd_profile storage_profile();
    lzd_profile profile;
    profile.literal_percent = 30;
    profile.alphabet = 12;
    profile.rep_percent = 30;
    profile.own_percent = 60;
    profile.storage = 1;
    profile.min_length = 2;
    profile.max_length = 40;
    profile.max_distance = CHUNK_BYTES;
    return profile;
  endfunction

  function automatic lzd_profile free_profile();
    lzd_profile profile = storage_profile();
    profile.storage = 0;
    profile.own_percent = 30;
    return profile;
  endfunction

  // LZMA2 stream builder with its own LZMA encoder
  class lzd_stream_builder;

    // probability table, laid out as in the lane
    localparam int IS_MATCH = 0;
    localparam int IS_REP = IS_MATCH + 12 * 16;
    localparam int IS_REP0 = IS_REP + 12;
    localparam int IS_REP1 = IS_REP0 + 12;
    localparam int IS_REP2 = IS_REP1 + 12;
    localparam int IS_REP0_LONG = IS_REP2 + 12;
    localparam int DIST_SLOT = IS_REP0_LONG + 12 * 16;
    localparam int DIST_SPECIAL = DIST_SLOT + 4 * 64;
    localparam int ALIGN = DIST_SPECIAL + 114;
    localparam int LEN_CODER = ALIGN + 16;
    localparam int REP_LEN_CODER = LEN_CODER + 514;
    localparam int LITERAL = REP_LEN_CODER + 514;
    localparam int PROBS = LITERAL + ('h300 << 3);

    lzd_random rng;
    string name;

    // stream so far
    u8 data[$];
    u8 plain[$];
    int dict_start;
    int chunks;
    int chunks_since_dict;
    bit need_properties;
    bit have_lzma;

    // LZMA state that a chunk without state reset carries over
    int lc;
    int lp;
    int pb;
    shortint unsigned probs[PROBS];
    int state;
    bit [31:0] reps[4];

    // range encoder
    bit [63:0] rc_low;
    bit [31:0] rc_range;
    u8 rc_cache;
    int rc_cache_size;
    u8 rc_out[$];

    // in-place bookkeeping of the chunk being encoded
    int room_offset[$];
    int room_emitted[$];

    // first error placed in the stream, in stream order
    bit error;
    logic [3:0] error_code;
    int error_source;
    int error_out_min;
    int error_out_max;

    // chunk that the next error injection applies to
    int chunk_out_start;

    // where each chunk starts in the stream and in the output
    int chunk_data_start[$];
    int chunk_plain_start[$];

    function new(lzd_random rng, string name);
      this.rng = rng;
      this.name = name;
      dict_start = 0;
      chunks = 0;
      chunks_since_dict = 0;
      need_properties = 1;
      have_lzma = 0;
      lc = 0;
      lp = 0;
      pb = 2;
      state = 0;
      error = 0;
      reset_state();
    endfunction

    // positions
    function int dict_pos();
      return plain.size() - dict_start;
    endfunction

    function int chunk_offset();
      return dict_pos() % CHUNK_BYTES;
    endfunction

    function int reach();
      return chunks_since_dict < 4 ? chunks_since_dict : 4;
    endfunction

    function int distance_limit();
      return dict_pos() < DICT_BYTES ? dict_pos() : DICT_BYTES;
    endfunction

    function void reset_state();
      foreach (probs[i]) probs[i] = 16'd1024;
      state = 0;
      foreach (reps[i]) reps[i] = 0;
    endfunction

    // record the first error of the stream
    function void expect_error(logic [3:0] code, int source, int out_min, int out_max);
      if (error) return;
      error = 1;
      error_code = code;
      error_source = source;
      error_out_min = out_min;
      error_out_max = out_max;
    endfunction

    function void put(u8 value);
      data.push_back(value);
    endfunction

    // range encoder primitives
    function void rc_reset();
      rc_low = 0;
      rc_range = 32'hFFFF_FFFF;
      rc_cache = 0;
      rc_cache_size = 1;
      rc_out.delete();
    endfunction

    function void rc_shift_low();
      u8 carry;
      u8 temp;
      if (rc_low[31:0] < 32'hFF00_0000 || rc_low[63:32] != 0) begin
        carry = u8'(rc_low[39:32]);
        temp = rc_cache;
        do begin
          rc_out.push_back(u8'(temp + carry));
          temp = 8'hFF;
          rc_cache_size--;
        end while (rc_cache_size != 0);
        rc_cache = rc_low[31:24];
      end
      rc_cache_size++;
      rc_low = {32'h0, rc_low[23:0], 8'h00};
    endfunction

    function void rc_bit(int index, bit value);
      bit [31:0] bound;
      bound = (rc_range >> 11) * 32'(probs[index]);
      if (!value) begin
        rc_range = bound;
        probs[index] = probs[index] + ((16'd2048 - probs[index]) >> 5);
      end else begin
        rc_low = rc_low + 64'(bound);
        rc_range = rc_range - bound;
        probs[index] = probs[index] - (probs[index] >> 5);
      end
      while (rc_range < 32'h0100_0000) begin
        rc_range = rc_range << 8;
        rc_shift_low();
      end
    endfunction

    function void rc_direct(bit [31:0] value, int count);
      for (int i = count - 1; i >= 0; i--) begin
        rc_range = rc_range >> 1;
        if (value[i]) rc_low = rc_low + 64'(rc_range);
        if (rc_range < 32'h0100_0000) begin
          rc_range = rc_range << 8;
          rc_shift_low();
        end
      end
    endfunction

    function void rc_flush();
      repeat (5) rc_shift_low();
    endfunction

    function void rc_tree(int base, int bits, int value);
      int node;
      node = 1;
      for (int i = bits - 1; i >= 0; i--) begin
        rc_bit(base + node, value[i]);
        node = (node << 1) | int'(value[i]);
      end
    endfunction

    function void rc_reverse(int base, int bits, bit [31:0] value);
      int node;
      node = 1;
      for (int i = 0; i < bits; i++) begin
        rc_bit(base + node, value[i]);
        node = (node << 1) | int'(value[i]);
      end
    endfunction

    function void rc_length(int base, int pos_state, int value);
      if (value < 8) begin
        rc_bit(base, 0);
        rc_tree(base + 2 + pos_state * 8, 3, value);
      end else if (value < 16) begin
        rc_bit(base, 1);
        rc_bit(base + 1, 0);
        rc_tree(base + 2 + 128 + pos_state * 8, 3, value - 8);
      end else begin
        rc_bit(base, 1);
        rc_bit(base + 1, 1);
        rc_tree(base + 2 + 256, 8, value - 16);
      end
    endfunction

    // encoder bytes that the lane has surely read by now
    function int rc_emitted();
      return rc_out.size();
    endfunction

    function void note_room(int end_offset, int emitted);
      room_offset.push_back(end_offset);
      room_emitted.push_back(emitted);
    endfunction

    function int pos_state();
      return dict_pos() & ((1 << pb) - 1);
    endfunction

    // symbols
    function void encode_literal(u8 value);
      int position;
      int previous;
      int base;
      int symbol;
      int emitted;
      u8 match_byte;
      bit differ;
      position = dict_pos();
      previous = position > 0 ? int'(back_byte(1)) : 0;
      base = LITERAL + 'h300 * (((position & ((1 << lp) - 1)) << lc) + (previous >> (8 - lc)));
      symbol = 1;
      emitted = rc_emitted();
      rc_bit(IS_MATCH + state * 16 + pos_state(), 0);
      if (state < 7) begin
        for (int i = 7; i >= 0; i--) begin
          rc_bit(base + symbol, value[i]);
          symbol = (symbol << 1) | int'(value[i]);
        end
      end else begin
        match_byte = back_byte(int'(reps[0]) + 1);
        differ = 0;
        for (int i = 7; i >= 0; i--) begin
          if (!differ) begin
            rc_bit(base + 'h100 + (int'(match_byte[i]) << 8) + symbol, value[i]);
            differ = value[i] != match_byte[i];
          end else begin
            rc_bit(base + symbol, value[i]);
          end
          symbol = (symbol << 1) | int'(value[i]);
        end
      end
      state = state < 4 ? 0 : (state < 10 ? state - 3 : state - 6);
      plain.push_back(value);
      note_room(plain.size() - chunk_out_start, emitted);
    endfunction

    function int distance_slot(bit [31:0] value);
      int top;
      top = 31;
      if (value < 4) return int'(value);
      while (!value[top]) top--;
      return 2 * top + int'(value[top - 1]);
    endfunction

    function u8 back_byte(int distance);
      int index;
      index = plain.size() - distance;
      return plain[index];
    endfunction

    function void copy_bytes(int distance, int length);
      for (int i = 0; i < length; i++) plain.push_back(back_byte(distance));
    endfunction

    // a match with a new distance; distance 0 writes the end-of-payload marker
    function void encode_match(int distance, int length, int copied = -1);
      bit [31:0] value;
      int slot;
      int emitted;
      int ps;
      int direct;
      bit [31:0] base;
      bit [31:0] reduced;
      value = distance == 0 ? 32'hFFFF_FFFF : 32'(distance - 1);
      slot = distance_slot(value);
      emitted = rc_emitted();
      ps = pos_state();
      rc_bit(IS_MATCH + state * 16 + ps, 1);
      rc_bit(IS_REP + state, 0);
      rc_length(LEN_CODER, ps, length - 2);
      state = state < 7 ? 7 : 10;
      rc_tree(DIST_SLOT + (length - 2 < 3 ? length - 2 : 3) * 64, 6, slot);
      if (slot >= 4) begin
        direct = (slot >> 1) - 1;
        base = (32'd2 | 32'(slot & 1)) << direct;
        reduced = value - base;
        if (slot < 14) begin
          rc_reverse(DIST_SPECIAL + int'(base) - slot - 1, direct, reduced);
        end else begin
          rc_direct(reduced >> 4, direct - 4);
          rc_reverse(ALIGN, 4, reduced & 32'hF);
        end
      end
      reps[3] = reps[2];
      reps[2] = reps[1];
      reps[1] = reps[0];
      reps[0] = value;
      if (distance == 0) return;
      copy_bytes(distance, copied < 0 ? length : copied);
      note_room(plain.size() - chunk_out_start, emitted);
    endfunction

    function void encode_rep(int index, int length, int copied = -1);
      int emitted;
      int ps;
      bit [31:0] value;
      emitted = rc_emitted();
      ps = pos_state();
      rc_bit(IS_MATCH + state * 16 + ps, 1);
      rc_bit(IS_REP + state, 1);
      if (index == 0) begin
        rc_bit(IS_REP0 + state, 0);
        rc_bit(IS_REP0_LONG + state * 16 + ps, 1);
      end else begin
        value = reps[index];
        rc_bit(IS_REP0 + state, 1);
        if (index == 1) begin
          rc_bit(IS_REP1 + state, 0);
        end else begin
          rc_bit(IS_REP1 + state, 1);
          rc_bit(IS_REP2 + state, index == 3);
        end
        for (int i = index; i > 0; i--) reps[i] = reps[i - 1];
        reps[0] = value;
      end
      rc_length(REP_LEN_CODER, ps, length - 2);
      state = state < 7 ? 8 : 11;
      copy_bytes(int'(reps[0]) + 1, copied < 0 ? length : copied);
      note_room(plain.size() - chunk_out_start, emitted);
    endfunction

    function void encode_short_rep();
      int emitted;
      int ps;
      emitted = rc_emitted();
      ps = pos_state();
      rc_bit(IS_MATCH + state * 16 + ps, 1);
      rc_bit(IS_REP + state, 1);
      rc_bit(IS_REP0 + state, 0);
      rc_bit(IS_REP0_LONG + state * 16 + ps, 0);
      state = state < 7 ? 9 : 11;
      copy_bytes(int'(reps[0]) + 1, 1);
      note_room(plain.size() - chunk_out_start, emitted);
    endfunction

    // a copy source that the storage format allows here
    function bit source_allowed(int distance, bit storage);
      int offset;
      int source;
      offset = chunk_offset();
      if (distance < 1 || distance > distance_limit()) return 0;
      if (!storage || distance <= offset) return 1;
      source = ((offset - distance) % CHUNK_BYTES + CHUNK_BYTES) % CHUNK_BYTES;
      return source <= offset;
    endfunction

    function u8 draw_literal(lzd_profile profile);
      if (profile.alphabet >= 256) return u8'(rng.below(256));
      return u8'(32'h61 + rng.below(profile.alphabet));
    endfunction

    function int draw_distance(lzd_profile profile);
      int offset;
      int limit;
      bit own;
      int back;
      int distance;
      offset = chunk_offset();
      limit = distance_limit();
      own = offset > 0 && (limit <= offset || rng.chance(profile.own_percent));
      if (limit < 1) return 0;
      if (own) return 1 + rng.below(offset < profile.max_distance ? offset : profile.max_distance);
      if (profile.storage) begin
        back = 1 + rng.below((limit - offset + CHUNK_BYTES - 1) / CHUNK_BYTES);
        distance = CHUNK_BYTES * back + rng.below(offset + 1);
        if (back > 4 || distance > limit) return offset > 0 ? 1 + rng.below(offset) : 0;
        return distance;
      end
      return offset + 1 + rng.below(limit - offset);
    endfunction

    // one symbol of at most `left` bytes
    function void encode_symbol(lzd_profile profile, int left);
      int length;
      int distance;
      int index;
      if (left >= 2 && !rng.chance(profile.literal_percent)) begin
        length = rng.between(profile.min_length, profile.max_length);
        if (length > left) length = left;
        if (rng.chance(profile.rep_percent)) begin
          index = rng.below(4);
          if (source_allowed(int'(reps[index]) + 1, profile.storage)) begin
            encode_rep(index, length);
            return;
          end
        end
        distance = draw_distance(profile);
        if (distance > 0 && source_allowed(distance, profile.storage)) begin
          encode_match(distance, length);
          return;
        end
      end
      if (state >= 7 && rng.chance(20) && source_allowed(int'(reps[0]) + 1, profile.storage)) begin
        encode_short_rep();
        return;
      end
      encode_literal(draw_literal(profile));
    endfunction

    // chunk framing
    function void lzma_header(int reset, int unpacked, int packed_size);
      put(u8'(32'h80 | (reset << 5) | ((unpacked - 1) >> 16)));
      put(u8'((unpacked - 1) >> 8));
      put(u8'(unpacked - 1));
      put(u8'((packed_size - 1) >> 8));
      put(u8'(packed_size - 1));
      if (reset >= 2) put(u8'((pb * 5 + lp) * 9 + lc));
    endfunction

    function void set_properties(int lc, int lp, int pb);
      this.lc = lc;
      this.lp = lp;
      this.pb = pb;
    endfunction

    // open an LZMA chunk: reset 0 none (0x80), 1 state (0xA0), 2 properties (0xC0), 3 dictionary (0xE0)
    function void lzma_begin(int reset);
      if (reset == 3) begin
        dict_start = plain.size();
        chunks_since_dict = 0;
      end
      if (reset >= 1) reset_state();
      rc_reset();
      room_offset.delete();
      room_emitted.delete();
      chunk_out_start = plain.size();
    endfunction

    // close the chunk and write it; returns 0 when it breaks the engine's size or in-place rule
    function bit lzma_end(int reset, int unpacked, int extra = 0, bit bad_start = 0);
      int packed_size;
      bit fits;
      int room;
      fits = 1;
      rc_flush();
      repeat (extra) rc_out.push_back(u8'(rng.below(256)));
      if (bad_start) rc_out[0] = 8'h01;
      packed_size = rc_out.size();
      if (packed_size > CHUNK_BYTES) fits = 0;
      foreach (room_offset[i]) begin
        room = CHUNK_BYTES - packed_size + (room_emitted[i] + 64 < packed_size ? room_emitted[i] + 64 : packed_size);
        if (room_offset[i] > 16 * (room / 16)) fits = 0;
      end
      chunk_data_start.push_back(data.size());
      chunk_plain_start.push_back(chunk_out_start);
      lzma_header(reset, unpacked, packed_size);
      foreach (rc_out[i]) put(rc_out[i]);
      if (plain.size() < chunk_out_start + unpacked) begin
        // keep positions right for younger chunks behind an aborted one
        while (plain.size() < chunk_out_start + unpacked) plain.push_back(8'h00);
      end
      chunks++;
      chunks_since_dict++;
      have_lzma = 1;
      if (reset >= 2) need_properties = 0;
      return fits;
    endfunction

    // state that a retry of a chunk must restore
    shortint unsigned saved_probs[PROBS];
    int saved_state;
    bit [31:0] saved_reps[4];
    int saved_plain;
    int saved_data;
    int saved_dict_start;
    int saved_chunks;
    int saved_chunks_since_dict;
    bit saved_need_properties;
    bit saved_have_lzma;

    function void save();
      saved_probs = probs;
      saved_state = state;
      saved_reps = reps;
      saved_plain = plain.size();
      saved_data = data.size();
      saved_dict_start = dict_start;
      saved_chunks = chunks;
      saved_chunks_since_dict = chunks_since_dict;
      saved_need_properties = need_properties;
      saved_have_lzma = have_lzma;
    endfunction

    function void restore();
      probs = saved_probs;
      state = saved_state;
      reps = saved_reps;
      while (plain.size() > saved_plain) void'(plain.pop_back());
      while (data.size() > saved_data) void'(data.pop_back());
      while (chunk_data_start.size() > saved_chunks) void'(chunk_data_start.pop_back());
      while (chunk_plain_start.size() > saved_chunks) void'(chunk_plain_start.pop_back());
      dict_start = saved_dict_start;
      chunks = saved_chunks;
      chunks_since_dict = saved_chunks_since_dict;
      need_properties = saved_need_properties;
      have_lzma = saved_have_lzma;
    endfunction

    // an LZMA chunk of random symbols, drawn again with longer matches while it does not fit
    function bit lzma_chunk(int reset, int unpacked, lzd_profile profile);
      for (int attempt = 0; attempt < 6; attempt++) begin
        save();
        lzma_begin(reset);
        while (plain.size() < chunk_out_start + unpacked)
          encode_symbol(profile, chunk_out_start + unpacked - plain.size());
        if (lzma_end(reset, unpacked)) return 1;
        restore();
        profile.literal_percent = profile.literal_percent / 2;
        profile.min_length = profile.min_length + 4;
        if (profile.max_length < profile.min_length) profile.max_length = profile.min_length;
      end
      $display("BENCH FAIL builder: %s chunk %0d does not fit as LZMA", name, chunks);
      return 0;
    endfunction

    // an uncompressed chunk
    function void plain_chunk(bit dict_reset, int unpacked, int alphabet = 256);
      u8 value;
      if (dict_reset) begin
        dict_start = plain.size();
        chunks_since_dict = 0;
        need_properties = 1;
      end
      chunk_data_start.push_back(data.size());
      chunk_plain_start.push_back(plain.size());
      put(dict_reset ? 8'h01 : 8'h02);
      put(u8'((unpacked - 1) >> 8));
      put(u8'(unpacked - 1));
      chunk_out_start = plain.size();
      for (int i = 0; i < unpacked; i++) begin
        value = alphabet >= 256 ? u8'(rng.below(256)) : u8'(32'h61 + rng.below(alphabet));
        put(value);
        plain.push_back(value);
      end
      chunks++;
      chunks_since_dict++;
    endfunction

    // a stream of full chunks with a state reset each, the last one `last` bytes long
    function void lzma_run(int count, int last, lzd_profile profile, int first_reset = 3);
      for (int i = 0; i < count; i++)
        void'(lzma_chunk(i == 0 ? first_reset : 1, i == count - 1 ? last : CHUNK_BYTES, profile));
    endfunction

    // errors found by a lane, placed `at` bytes into a new chunk
    function void lane_error_chunk(int reset, int unpacked, logic [3:0] code, int at, lzd_profile profile, int bad_distance = 0);
      int start;
      int distance;
      lzma_begin(reset);
      start = plain.size();
      while (plain.size() < start + at) encode_symbol(profile, start + at - plain.size());
      at = plain.size() - start;
      case (code)
        ERR_DISTANCE: begin
          distance = distance_limit() + 1;
          if (distance > DICT_BYTES + 1) distance = DICT_BYTES + 1;
          if (bad_distance > 0) distance = bad_distance;
          expect_error(ERR_DISTANCE, SOURCE_ANY_LANE, start, start + at);
          encode_match(distance, 2, 0);
          void'(lzma_end(reset, unpacked));
        end
        ERR_RC_START: begin
          while (plain.size() < start + unpacked) encode_symbol(profile, start + unpacked - plain.size());
          expect_error(ERR_RC_START, SOURCE_ANY_LANE, start, start);
          void'(lzma_end(reset, unpacked, 0, 1));
        end
        ERR_RC_END: begin
          // the chunk decodes whole, but one packed byte is left over
          while (plain.size() < start + unpacked) encode_symbol(profile, start + unpacked - plain.size());
          expect_error(ERR_RC_END, SOURCE_ANY_LANE, start, start + unpacked);
          void'(lzma_end(reset, unpacked, 1));
        end
        default: begin
          // the end-of-payload marker, which LZMA2 does not allow
          expect_error(ERR_RC_END, SOURCE_ANY_LANE, start, start + at);
          encode_match(0, 2);
          void'(lzma_end(reset, unpacked));
        end
      endcase
    endfunction

    // a match that runs past the chunk's unpacked size
    function void overrun_chunk(int reset, int unpacked, int over, lzd_profile profile);
      int start;
      lzma_begin(reset);
      start = plain.size();
      while (plain.size() < start + unpacked - 8) encode_symbol(profile, start + unpacked - 8 - plain.size());
      expect_error(ERR_RC_END, SOURCE_ANY_LANE, start, start + unpacked);
      encode_rep(0, start + unpacked - plain.size() + over, start + unpacked - plain.size());
      void'(lzma_end(reset, unpacked));
    endfunction

    function void end_stream();
      put(8'h00);
    endfunction

    // the packet, with the expected output up to the first error
    function lzd_packet packet();
      lzd_packet result;
      result = new(name);
      result.data = data;
      result.chunks = chunks;
      result.error = error;
      if (error) begin
        result.code = error_code;
        result.source = error_source;
        result.out_min = error_out_min;
        result.out_max = error_out_max;
        for (int i = 0; i < error_out_max; i++) result.expected.push_back(plain[i]);
      end else begin
        result.expected = plain;
        result.out_min = plain.size();
        result.out_max = plain.size();
      end
      return result;
    endfunction
  endclass

  // packets of one case written by the model
  class lzd_case;
    string name;
    lzd_packet packets[$];

    function new(string name);
      this.name = name;
    endfunction
  endclass

  // symbols with long matches, for chunks that only need to be there
  function automatic lzd_profile fast_profile();
    lzd_profile profile;
    profile = storage_profile();
    profile.literal_percent = 2;
    profile.own_percent = 100;
    profile.min_length = 200;
    profile.max_length = 273;
    profile.max_distance = 64;
    return profile;
  endfunction

  // copies across chunk boundaries as the storage format writes them, but long, so that a chunk decodes fast
  function automatic lzd_profile quick_profile();
    lzd_profile profile;
    profile = storage_profile();
    profile.literal_percent = 6;
    profile.min_length = 24;
    profile.max_length = 120;
    return profile;
  endfunction

  function automatic lzd_profile quick_free_profile();
    lzd_profile profile;
    profile = quick_profile();
    profile.storage = 0;
    profile.own_percent = 30;
    return profile;
  endfunction

  function automatic lzd_profile overlap_profile();
    lzd_profile profile;
    profile = free_profile();
    profile.literal_percent = 10;
    profile.own_percent = 100;
    profile.rep_percent = 20;
    profile.min_length = 2;
    profile.max_length = 273;
    profile.max_distance = 300;
    return profile;
  endfunction

  // a random profile of the storage format or outside it
  function automatic lzd_profile random_profile(lzd_random rng);
    lzd_profile profile;
    profile = rng.chance(50) ? storage_profile() : free_profile();
    profile.literal_percent = rng.between(2, 20);
    profile.alphabet = rng.chance(20) ? 256 : rng.between(2, 24);
    profile.rep_percent = rng.between(0, 50);
    profile.min_length = rng.between(2, 40);
    profile.max_length = rng.between(profile.min_length, 273);
    profile.max_distance = rng.chance(30) ? rng.between(1, 300) : CHUNK_BYTES;
    return profile;
  endfunction

  function automatic void junk(lzd_stream_builder builder, int count);
    repeat (count) builder.put(u8'(builder.rng.below(256)));
  endfunction

  // header bytes of an LZMA chunk, given in full
  function automatic void raw_lzma_header(lzd_stream_builder builder, int control, int unpacked, int packed_size,
                                          int properties = -1);
    builder.put(u8'(control));
    builder.put(u8'((unpacked - 1) >> 8));
    builder.put(u8'(unpacked - 1));
    builder.put(u8'((packed_size - 1) >> 8));
    builder.put(u8'(packed_size - 1));
    if (properties >= 0) builder.put(u8'(properties));
  endfunction

  function automatic lzd_packet empty_stream(lzd_random rng, string name);
    lzd_stream_builder builder;
    builder = new(rng, name);
    builder.end_stream();
    return builder.packet();
  endfunction

  function automatic lzd_packet plain_stream(lzd_random rng, string name, int count, int last, int alphabet = 256);
    lzd_stream_builder builder;
    builder = new(rng, name);
    for (int i = 0; i < count; i++) builder.plain_chunk(i == 0, i == count - 1 ? last : CHUNK_BYTES, alphabet);
    builder.end_stream();
    return builder.packet();
  endfunction

  // LZMA chunks with a state reset each
  function automatic lzd_packet lzma_stream(lzd_random rng, string name, int count, int last, lzd_profile profile,
                                            int lc = 0, int lp = 0, int pb = 2);
    lzd_stream_builder builder;
    builder = new(rng, name);
    builder.set_properties(lc, lp, pb);
    builder.lzma_run(count, last, profile);
    builder.end_stream();
    return builder.packet();
  endfunction

  // every chunk kind in one stream
  function automatic lzd_packet mixed_stream(lzd_random rng, string name);
    lzd_stream_builder builder;
    builder = new(rng, name);
    builder.set_properties(1, 2, 4);
    builder.plain_chunk(1, CHUNK_BYTES, 16);
    void'(builder.lzma_chunk(2, CHUNK_BYTES, free_profile()));
    void'(builder.lzma_chunk(0, CHUNK_BYTES, storage_profile()));
    builder.plain_chunk(0, CHUNK_BYTES);
    void'(builder.lzma_chunk(0, CHUNK_BYTES, storage_profile()));
    void'(builder.lzma_chunk(1, CHUNK_BYTES, storage_profile()));
    builder.set_properties(0, 3, 0);
    void'(builder.lzma_chunk(3, CHUNK_BYTES, storage_profile()));
    void'(builder.lzma_chunk(0, 777, free_profile()));
    builder.end_stream();
    return builder.packet();
  endfunction

  // a stream of random length, chunk kinds, properties and symbols
  function automatic lzd_packet random_stream(lzd_random rng, string name, int most_chunks);
    lzd_stream_builder builder;
    int count;
    int size;
    int kind;
    int lc;
    int lp;
    builder = new(rng, name);
    count = rng.between(1, most_chunks);
    for (int i = 0; i < count; i++) begin
      size = i < count - 1 ? CHUNK_BYTES : (rng.chance(50) ? CHUNK_BYTES : rng.between(1, CHUNK_BYTES));
      kind = i == 0 ? (rng.chance(25) ? 0 : 3) : rng.below(6);
      if (kind == 5 && !builder.have_lzma) kind = 2;
      if ((kind == 4 || kind == 5) && builder.need_properties) kind = 2;
      case (kind)
        0: builder.plain_chunk(1, size, rng.chance(50) ? 256 : 10);
        1: builder.plain_chunk(0, size, rng.chance(50) ? 256 : 10);
        2, 3: begin
          lc = rng.below(4);
          lp = rng.below(4 - lc);
          builder.set_properties(lc, lp, rng.below(5));
          void'(builder.lzma_chunk(kind == 3 ? 3 : 2, size, random_profile(rng)));
        end
        4: void'(builder.lzma_chunk(1, size, random_profile(rng)));
        default: void'(builder.lzma_chunk(0, size, random_profile(rng)));
      endcase
    end
    builder.end_stream();
    return builder.packet();
  endfunction

  // one stream for each control byte, a valid one where the byte allows it
  function automatic lzd_packet control_stream(lzd_random rng, int control);
    lzd_stream_builder builder;
    builder = new(rng, $sformatf("control_%02h", control));
    if (control == 'h00) begin
      builder.end_stream();
    end else if (control == 'h01) begin
      builder.plain_chunk(1, 500);
      builder.end_stream();
    end else if (control == 'h02) begin
      builder.plain_chunk(1, CHUNK_BYTES);
      builder.plain_chunk(0, 300);
      builder.end_stream();
    end else if (control < 'h80) begin
      builder.expect_error(ERR_CONTROL, SOURCE_PARSER, 0, 0);
      builder.put(u8'(control));
      junk(builder, 5);
      builder.end_stream();
    end else if (control == 'h80 || control == 'hA0) begin
      void'(builder.lzma_chunk(3, CHUNK_BYTES, fast_profile()));
      void'(builder.lzma_chunk(control == 'h80 ? 0 : 1, 800, storage_profile()));
      builder.end_stream();
    end else if (control == 'hC0) begin
      builder.plain_chunk(1, CHUNK_BYTES);
      void'(builder.lzma_chunk(2, 800, storage_profile()));
      builder.end_stream();
    end else if (control == 'hE0) begin
      void'(builder.lzma_chunk(3, 900, storage_profile()));
      builder.end_stream();
    end else if (control < 'hC0) begin
      // an unpacked size above 65,536, after a chunk that makes the order valid
      void'(builder.lzma_chunk(3, CHUNK_BYTES, fast_profile()));
      builder.expect_error(ERR_CHUNK_SIZE, SOURCE_PARSER, CHUNK_BYTES, CHUNK_BYTES);
      raw_lzma_header(builder, control, 100, 20);
      junk(builder, 20);
      builder.end_stream();
    end else if (control < 'hE0) begin
      builder.plain_chunk(1, CHUNK_BYTES);
      builder.expect_error(ERR_CHUNK_SIZE, SOURCE_PARSER, CHUNK_BYTES, CHUNK_BYTES);
      raw_lzma_header(builder, control, 100, 20, 'h5D);
      junk(builder, 20);
      builder.end_stream();
    end else begin
      builder.expect_error(ERR_CHUNK_SIZE, SOURCE_PARSER, 0, 0);
      raw_lzma_header(builder, control, 100, 20, 'h5D);
      junk(builder, 20);
      builder.end_stream();
    end
    return builder.packet();
  endfunction

  // a last LZMA chunk after which both the output and the stream, with `after` more bytes, end on a full beat
  function automatic void fill_to_beat(lzd_stream_builder builder, int after);
    for (int attempt = 0; attempt < 200; attempt++) begin
      builder.save();
      void'(builder.lzma_chunk(1, 16 * builder.rng.between(20, 200), storage_profile()));
      if ((builder.data.size() + after) % 16 == 0) return;
      builder.restore();
    end
    $display("BENCH FAIL builder: %s found no chunk that ends on a full beat", builder.name);
  endfunction

  // output of the chunks that lie whole in the stream's first `count` bytes
  function automatic int output_before(lzd_stream_builder builder, int count);
    for (int i = 0; i < builder.chunk_data_start.size(); i++) begin
      int chunk_end;
      chunk_end = i + 1 < builder.chunk_data_start.size() ? builder.chunk_data_start[i + 1] : builder.data.size() - 1;
      if (chunk_end > count) return builder.chunk_plain_start[i];
    end
    return builder.plain.size();
  endfunction

  // full beats, with `mask` at beat `number`
  function automatic void beats_with(lzd_packet packet, int number, logic [15:0] mask);
    int left;
    int beat;
    left = packet.data.size();
    beat = 0;
    while (left > 0 || beat <= number) begin
      logic [15:0] keep;
      if (beat == number) keep = mask;
      else keep = left >= 16 ? 16'hFFFF : 16'((1 << left) - 1);
      packet.keeps.push_back(keep);
      left -= $countones(keep);
      beat++;
    end
  endfunction

  localparam int ERROR_CASES = 38;

  // one stream for each kind of format error, with chunks in flight on both sides where it matters
  function automatic lzd_packet error_stream(lzd_random rng, int variant);
    lzd_stream_builder builder;
    lzd_packet packet;
    lzd_profile profile;
    int start;
    int beat;
    int left;
    profile = fast_profile();
    builder = new(rng, "error");
    case (variant)
      0: begin
        builder.name = "chunk_size_short_plain";
        builder.plain_chunk(1, 100);
        builder.expect_error(ERR_CHUNK_SIZE, SOURCE_PARSER, 0, 100);
        builder.plain_chunk(0, 100);
        builder.end_stream();
      end
      1: begin
        builder.name = "chunk_size_short_lzma";
        builder.lzma_run(2, 1000, profile);
        builder.expect_error(ERR_CHUNK_SIZE, SOURCE_PARSER, CHUNK_BYTES, CHUNK_BYTES + 1000);
        void'(builder.lzma_chunk(1, 500, profile));
        builder.end_stream();
      end
      2: begin
        builder.name = "chunk_size_plain_4097";
        builder.plain_chunk(1, CHUNK_BYTES);
        builder.expect_error(ERR_CHUNK_SIZE, SOURCE_PARSER, CHUNK_BYTES, CHUNK_BYTES);
        builder.put(8'h02);
        builder.put(8'h10);
        builder.put(8'h00);
        junk(builder, 200);
        builder.end_stream();
      end
      3: begin
        builder.name = "chunk_size_lzma_4097";
        builder.expect_error(ERR_CHUNK_SIZE, SOURCE_PARSER, 0, 0);
        raw_lzma_header(builder, 'hE0, 4097, 100, 'h5D);
        junk(builder, 100);
        builder.end_stream();
      end
      4, 5, 6, 7: begin
        int control;
        control = variant == 4 ? 'h02 : (variant == 5 ? 'h80 : (variant == 6 ? 'hA0 : 'hC0));
        builder.name = $sformatf("reset_order_first_%02h", control);
        builder.expect_error(ERR_RESET_ORDER, SOURCE_PARSER, 0, 0);
        if (control == 'h02) begin
          builder.put(8'h02);
          builder.put(8'h00);
          builder.put(8'h63);
        end else begin
          raw_lzma_header(builder, control, 4096, 100, control == 'hC0 ? 'h5D : -1);
        end
        junk(builder, 100);
        builder.end_stream();
      end
      8: begin
        builder.name = "reset_order_a0_after_01";
        builder.plain_chunk(1, CHUNK_BYTES);
        builder.expect_error(ERR_RESET_ORDER, SOURCE_PARSER, CHUNK_BYTES, CHUNK_BYTES);
        raw_lzma_header(builder, 'hA0, 4096, 100);
        junk(builder, 100);
        builder.end_stream();
      end
      9: begin
        builder.name = "reset_order_80_without_lzma";
        builder.plain_chunk(1, CHUNK_BYTES);
        builder.plain_chunk(0, CHUNK_BYTES);
        builder.expect_error(ERR_RESET_ORDER, SOURCE_PARSER, 2 * CHUNK_BYTES, 2 * CHUNK_BYTES);
        raw_lzma_header(builder, 'h80, 4096, 100);
        junk(builder, 100);
        builder.end_stream();
      end
      10: begin
        builder.name = "reset_order_80_after_stream";
        builder.expect_error(ERR_RESET_ORDER, SOURCE_PARSER, 0, 0);
        raw_lzma_header(builder, 'h80, 4096, 100);
        junk(builder, 100);
        builder.end_stream();
      end
      11, 12, 13, 14: begin
        int properties;
        properties = variant == 11 ? 225 : (variant == 12 ? 12 : (variant == 13 ? 36 : 255));
        builder.name = $sformatf("properties_%0d", properties);
        if (variant == 12) void'(builder.lzma_chunk(3, CHUNK_BYTES, profile));
        start = builder.plain.size();
        builder.expect_error(ERR_PROPERTIES, SOURCE_PARSER, start, start);
        raw_lzma_header(builder, variant == 12 ? 'hC0 : 'hE0, 4096, 100, properties);
        junk(builder, 100);
        builder.end_stream();
      end
      15: begin
        builder.name = "packed_size_4097";
        builder.expect_error(ERR_PACKED_SIZE, SOURCE_PARSER, 0, 0);
        raw_lzma_header(builder, 'hE0, 4096, 4097, 'h5D);
        junk(builder, 300);
        builder.end_stream();
      end
      16: begin
        builder.name = "packed_size_65536";
        void'(builder.lzma_chunk(3, CHUNK_BYTES, profile));
        builder.expect_error(ERR_PACKED_SIZE, SOURCE_PARSER, CHUNK_BYTES, CHUNK_BYTES);
        raw_lzma_header(builder, 'hA0, 4096, 65536);
        junk(builder, 300);
        builder.end_stream();
      end
      17, 18, 19: begin
        int control;
        control = variant == 17 ? 'h03 : (variant == 18 ? 'h7F : 'h40);
        builder.name = $sformatf("control_%02h", control);
        if (variant == 18) builder.plain_chunk(1, CHUNK_BYTES);
        if (variant == 19) builder.lzma_run(2, CHUNK_BYTES, profile);
        start = builder.plain.size();
        builder.expect_error(ERR_CONTROL, SOURCE_PARSER, start, start);
        builder.put(u8'(control));
        junk(builder, 40);
        builder.end_stream();
      end
      20: begin
        builder.name = "distance_above_16k";
        builder.lzma_run(5, CHUNK_BYTES, profile);
        builder.lane_error_chunk(1, CHUNK_BYTES, ERR_DISTANCE, 2000, profile);
        builder.lzma_run(2, CHUNK_BYTES, profile, 1);
        builder.end_stream();
      end
      21: begin
        builder.name = "distance_before_start";
        void'(builder.lzma_chunk(3, CHUNK_BYTES, profile));
        builder.lane_error_chunk(1, CHUNK_BYTES, ERR_DISTANCE, 3000, profile);
        builder.lzma_run(2, CHUNK_BYTES, profile, 1);
        builder.end_stream();
      end
      22: begin
        builder.name = "distance_before_reset";
        void'(builder.lzma_chunk(3, CHUNK_BYTES, profile));
        void'(builder.lzma_chunk(3, CHUNK_BYTES, profile));
        builder.lane_error_chunk(1, CHUNK_BYTES, ERR_DISTANCE, 100, profile);
        builder.lzma_run(1, 900, profile, 1);
        builder.end_stream();
      end
      23: begin
        builder.name = "rc_start";
        builder.lzma_run(2, CHUNK_BYTES, profile);
        builder.lane_error_chunk(1, CHUNK_BYTES, ERR_RC_START, 0, profile);
        builder.lzma_run(2, 2000, profile, 1);
        builder.end_stream();
      end
      24: begin
        builder.name = "rc_end_left_over";
        void'(builder.lzma_chunk(3, CHUNK_BYTES, profile));
        builder.lane_error_chunk(1, CHUNK_BYTES, ERR_RC_END, 0, profile);
        builder.lzma_run(1, 1500, profile, 1);
        builder.end_stream();
      end
      25: begin
        builder.name = "rc_end_last_chunk";
        void'(builder.lzma_chunk(3, CHUNK_BYTES, profile));
        builder.lane_error_chunk(1, 2000, ERR_RC_END, 0, profile);
        builder.end_stream();
      end
      26: begin
        builder.name = "rc_end_overrun";
        void'(builder.lzma_chunk(3, CHUNK_BYTES, profile));
        builder.overrun_chunk(1, CHUNK_BYTES, 10, profile);
        builder.lzma_run(1, 1000, profile, 1);
        builder.end_stream();
      end
      27: begin
        builder.name = "rc_end_marker";
        void'(builder.lzma_chunk(3, CHUNK_BYTES, profile));
        builder.lane_error_chunk(1, CHUNK_BYTES, 0, 1500, profile);
        builder.lzma_run(1, 1000, profile, 1);
        builder.end_stream();
      end
      28: begin
        builder.name = "framing_tlast_in_plain";
        builder.plain_chunk(1, CHUNK_BYTES);
        builder.expect_error(ERR_FRAMING, SOURCE_PARSER, CHUNK_BYTES, CHUNK_BYTES);
        builder.put(8'h02);
        builder.put(8'h03);
        builder.put(8'hE7);
        junk(builder, 600);
      end
      29: begin
        builder.name = "framing_tlast_in_lzma";
        void'(builder.lzma_chunk(3, CHUNK_BYTES, profile));
        builder.expect_error(ERR_FRAMING, SOURCE_PARSER, CHUNK_BYTES, CHUNK_BYTES);
        void'(builder.lzma_chunk(1, CHUNK_BYTES, profile));
        left = builder.data.size() - builder.chunk_data_start[builder.chunk_data_start.size() - 1];
        repeat ((left - 5) / 2) void'(builder.data.pop_back());
      end
      30: begin
        builder.name = "framing_tlast_in_header";
        void'(builder.lzma_chunk(3, CHUNK_BYTES, profile));
        builder.expect_error(ERR_FRAMING, SOURCE_PARSER, CHUNK_BYTES, CHUNK_BYTES);
        builder.put(8'hA0);
        builder.put(8'h0F);
      end
      31: begin
        builder.name = "framing_no_end_byte";
        builder.lzma_run(2, 2000, profile);
        builder.expect_error(ERR_FRAMING, SOURCE_PARSER, CHUNK_BYTES + 2000, CHUNK_BYTES + 2000);
      end
      32: begin
        builder.name = "framing_partial_beat";
        builder.lzma_run(3, 1008, profile);
        builder.end_stream();
        beat = (builder.chunk_data_start[1] + builder.chunk_data_start[2]) / 32;
        if (16 * beat <= builder.chunk_data_start[1]) beat++;
        // a beat that breaks the framing ends the stream where it starts
        builder.expect_error(ERR_FRAMING, SOURCE_PARSER, output_before(builder, 16 * beat), output_before(builder, 16 * beat));
        packet = builder.packet();
        beats_with(packet, beat, 16'h00FF);
        return packet;
      end
      33: begin
        builder.name = "framing_gap_in_last_beat";
        builder.lzma_run(2, 1008, profile);
        builder.end_stream();
        left = builder.data.size() % 16;
        if (left == 0) left = 16;
        start = output_before(builder, builder.data.size() - left);
        builder.expect_error(ERR_FRAMING, SOURCE_PARSER, start, start);
        packet = builder.packet();
        beats_with(packet, (packet.data.size() - 1) / 16,
                   left == 1 ? 16'h0002 : (left == 16 ? 16'hBFFF : 16'(((1 << (left - 1)) - 1) | 16'h8000)));
        return packet;
      end
      34: begin
        builder.name = "framing_empty_last_beat";
        void'(builder.lzma_chunk(3, CHUNK_BYTES, profile));
        fill_to_beat(builder, 0);
        builder.expect_error(ERR_FRAMING, SOURCE_PARSER, builder.plain.size(), builder.plain.size());
        packet = builder.packet();
        beats_with(packet, packet.data.size() / 16, 16'h0000);
        return packet;
      end
      35: begin
        builder.name = "end_byte_then_more";
        builder.lzma_run(2, 1008, profile);
        builder.end_stream();
        builder.expect_error(ERR_END_BYTE, SOURCE_PARSER, CHUNK_BYTES + 1008, CHUNK_BYTES + 1008);
        builder.put(8'h55);
      end
      37: begin
        builder.name = "older_error_reported";
        void'(builder.lzma_chunk(3, CHUNK_BYTES, profile));
        builder.lane_error_chunk(1, CHUNK_BYTES, ERR_DISTANCE, 3500, profile);
        builder.lane_error_chunk(1, CHUNK_BYTES, ERR_RC_START, 0, profile);
        builder.end_stream();
      end
      default: begin
        builder.name = "end_byte_without_tlast";
        void'(builder.lzma_chunk(3, CHUNK_BYTES, profile));
        fill_to_beat(builder, 1);
        builder.end_stream();
        builder.expect_error(ERR_END_BYTE, SOURCE_PARSER, builder.plain.size(), builder.plain.size());
        junk(builder, 5);
      end
    endcase
    return builder.packet();
  endfunction

endpackage
