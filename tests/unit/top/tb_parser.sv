// Chunk parser unit bench

module tb_parser
  import lzd_pkg::*;
#(
  parameter int LANE_COUNT = 8,
  parameter int RANDOM_PACKETS = 40,
  parameter string CASE = ""
);

  localparam int SLOT_COUNT = 2 * LANE_COUNT;
  localparam int TAG_LIMIT = 2 * SLOT_COUNT;
  localparam int LANE_W = $clog2(LANE_COUNT);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // dut ports
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic enable = 1'b1;

  logic alloc_valid;
  logic [SLOT_W-1:0] alloc_slot;
  logic [TAG_W-1:0] alloc_tag;
  logic [TAG_W-1:0] alloc_stream;
  logic [1:0] alloc_kind;
  logic [3:0] alloc_code;
  logic [SLOT_COUNT-1:0] slot_ready;
  logic [SLOT_COUNT-1:0] slot_staged;
  logic [SLOT_COUNT-1:0] slot_aborted;
  logic abort_valid;
  logic [SLOT_W-1:0] abort_slot;
  logic [3:0] abort_code;
  logic fail_valid = 1'b0;
  logic [TAG_W-1:0] fail_stream = '0;

  logic stage_valid;
  logic stage_ready = 1'b1;
  logic [SLOT_W-1:0] stage_slot;
  logic [WORD_W-1:0] stage_word;
  logic [63:0] stage_data;
  logic [7:0] stage_mask;
  logic [1:0] stage_kind;
  logic [TAG_W-1:0] stage_chunk;
  logic stage_last;

  logic [LANE_COUNT-1:0] lane_free;
  logic dispatch_valid;
  logic [LANE_W-1:0] dispatch_lane;
  logic [SLOT_W-1:0] dispatch_slot;
  logic [TAG_W-1:0] dispatch_chunk;
  logic [SIZE_W-1:0] dispatch_unpacked;
  logic [SIZE_W-1:0] dispatch_packed;
  logic [1:0] dispatch_lc;
  logic [1:0] dispatch_lp;
  logic [2:0] dispatch_pb;
  logic dispatch_state_reset;
  logic [REACH_W-1:0] dispatch_reach;

  logic desc_valid;
  logic desc_ready = 1'b1;
  logic desc_end;
  logic [SLOT_W-1:0] desc_slot;
  logic [SIZE_W-1:0] desc_size;
  logic desc_error;
  logic [3:0] desc_code;

  logic bytes_valid;
  logic [4:0] bytes_count;
  logic busy;

  lzd_chunk_parser #(
    .LANE_COUNT(LANE_COUNT)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .enable(enable),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_tag(alloc_tag),
    .alloc_stream(alloc_stream),
    .alloc_kind(alloc_kind),
    .alloc_code(alloc_code),
    .slot_ready(slot_ready),
    .slot_staged(slot_staged),
    .slot_aborted(slot_aborted),
    .abort_valid(abort_valid),
    .abort_slot(abort_slot),
    .abort_code(abort_code),
    .fail_valid(fail_valid),
    .fail_stream(fail_stream),
    .stage_valid(stage_valid),
    .stage_ready(stage_ready),
    .stage_slot(stage_slot),
    .stage_word(stage_word),
    .stage_data(stage_data),
    .stage_mask(stage_mask),
    .stage_kind(stage_kind),
    .stage_chunk(stage_chunk),
    .stage_last(stage_last),
    .lane_free(lane_free),
    .dispatch_valid(dispatch_valid),
    .dispatch_lane(dispatch_lane),
    .dispatch_slot(dispatch_slot),
    .dispatch_chunk(dispatch_chunk),
    .dispatch_unpacked(dispatch_unpacked),
    .dispatch_packed(dispatch_packed),
    .dispatch_lc(dispatch_lc),
    .dispatch_lp(dispatch_lp),
    .dispatch_pb(dispatch_pb),
    .dispatch_state_reset(dispatch_state_reset),
    .dispatch_reach(dispatch_reach),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_end(desc_end),
    .desc_slot(desc_slot),
    .desc_size(desc_size),
    .desc_error(desc_error),
    .desc_code(desc_code),
    .bytes_valid(bytes_valid),
    .bytes_count(bytes_count),
    .busy(busy)
  );

  // ---------------------------------------------------------------------------
  // expected chunks, in chunk order

  typedef struct {
    int stream;
    int kind;
    int code;
    bit lzma;
    int unpacked;
    int packed_size;
    int lc;
    int lp;
    int pb;
    bit state_reset;
    int reach;
    int payload_start;
    int packet;
    bit framed_out;
  } chunk_t;

  typedef struct {
    bit error;
    int code;
  } end_t;

  chunk_t expected_chunks [$];
  end_t expected_ends [$];
  bit fault_seen [int];
  bit fault_early [int];
  int allocated_chunks [$];
  int expect_index = 0;
  int sending = -1;

  // bytes of every packet, concatenated
  byte unsigned stream_bytes [$];

  int errors = 0;

  task automatic fail_check(input string text);
    errors++;
    $display("FAIL %0t: %s", $time, text);
  endtask

  // ---------------------------------------------------------------------------
  // reference parse of one packet, after the format's rules

  function automatic void reference(input byte unsigned data [$], input int beat_bytes [$], input int packet,
                                    input int stream, input int base, input bit lane_fault);
    byte unsigned used [$];
    int offset = 0;
    bit truncated = 0;
    int pos = 0;
    bit need_dict = 1;
    bit need_props = 1;
    int lc = 0;
    int lp = 0;
    int pb = 0;
    int since = 0;
    bit previous_short = 0;
    int code = 0;
    int chunks_here = 0;
    end_t finish;

    for (int beat = 0; beat < beat_bytes.size(); beat++) begin
      if (beat_bytes[beat] < 0 || (beat == beat_bytes.size() - 1 && beat_bytes[beat] == 0)) begin
        truncated = 1;
        break;
      end
      for (int index = 0; index < beat_bytes[beat]; index++) begin
        used.push_back(data[offset + index]);
      end
      offset += beat_bytes[beat];
    end

    forever begin
      byte unsigned control;
      int header;
      int unpacked;
      int packed_size;
      bit dict_reset;
      chunk_t chunk;
      if (pos >= used.size()) begin
        code = ERR_FRAMING;
        break;
      end
      control = used[pos];
      if (control == 8'h00) begin
        pos++;
        if (pos != used.size()) begin
          code = ERR_END_BYTE;
        end else if (truncated) begin
          code = ERR_FRAMING;
        end
        break;
      end
      if (previous_short) begin
        code = ERR_CHUNK_SIZE;
        break;
      end
      if (control >= 8'h03 && control <= 8'h7F) begin
        code = ERR_CONTROL;
        break;
      end
      dict_reset = control == 8'h01 || control >= 8'hE0;
      if (!dict_reset && need_dict) begin
        code = ERR_RESET_ORDER;
        break;
      end
      if (control >= 8'h80 && control < 8'hC0 && need_props) begin
        code = ERR_RESET_ORDER;
        break;
      end
      header = control >= 8'h80 ? (control >= 8'hC0 ? 6 : 5) : 3;
      if (pos + header > used.size()) begin
        code = ERR_FRAMING;
        break;
      end
      if (control >= 8'h80) begin
        unpacked = ((control & 8'h1F) << 16) + (used[pos + 1] << 8) + used[pos + 2] + 1;
      end else begin
        unpacked = (used[pos + 1] << 8) + used[pos + 2] + 1;
      end
      if (unpacked > 4096) begin
        code = ERR_CHUNK_SIZE;
        break;
      end
      packed_size = unpacked;
      if (control >= 8'h80) begin
        packed_size = (used[pos + 3] << 8) + used[pos + 4] + 1;
        if (packed_size > 4096) begin
          code = ERR_PACKED_SIZE;
          break;
        end
      end
      chunk.lc = lc;
      chunk.lp = lp;
      chunk.pb = pb;
      if (control >= 8'hC0) begin
        int value = used[pos + 5];
        if (value >= 225 || (value % 9) + ((value / 9) % 5) > 3) begin
          code = ERR_PROPERTIES;
          break;
        end
        chunk.lc = value % 9;
        chunk.lp = (value / 9) % 5;
        chunk.pb = value / 45;
      end
      if (dict_reset) begin
        need_dict = 0;
        need_props = 1;
        since = 0;
      end
      if (control >= 8'hC0) begin
        need_props = 0;
        lc = chunk.lc;
        lp = chunk.lp;
        pb = chunk.pb;
      end
      chunk.stream = stream;
      chunk.lzma = control >= 8'h80;
      chunk.kind = chunk.lzma ? 0 : 1;
      chunk.code = 0;
      chunk.unpacked = unpacked;
      chunk.packed_size = packed_size;
      chunk.state_reset = control >= 8'hA0;
      chunk.reach = since > REACH ? REACH : since;
      chunk.payload_start = base + pos + header;
      chunk.packet = packet;
      chunk.framed_out = pos + header + packed_size > used.size();
      expected_chunks.push_back(chunk);
      chunks_here++;
      if (chunk.framed_out) begin
        code = ERR_FRAMING;
        break;
      end
      since++;
      previous_short = unpacked != 4096;
      pos += header + packed_size;
    end
    // a parser error outside a payload, or a packet without chunks, takes a slot
    if ((code != 0 && (chunks_here == 0 || !expected_chunks[$].framed_out)) || (code == 0 && chunks_here == 0)) begin
      chunk_t entry;
      entry = '{default: 0};
      entry.stream = stream;
      entry.packet = packet;
      entry.kind = code != 0 ? 3 : 2;
      entry.code = code;
      expected_chunks.push_back(entry);
    end
    finish.error = code != 0;
    finish.code = code;
    expected_ends.push_back(finish);
  endfunction

  // ---------------------------------------------------------------------------
  // packet builder

  typedef struct {
    byte unsigned data [$];
    int beats [$];
    bit lane_fault;
  } packet_t;

  packet_t packets [$];

  function automatic void add_uncompressed(ref byte unsigned data [$], input byte unsigned control, input int size);
    data.push_back(control);
    data.push_back(8'((size - 1) >> 8));
    data.push_back(8'(size - 1));
    for (int index = 0; index < size; index++) begin
      data.push_back(8'($urandom));
    end
  endfunction

  function automatic void add_lzma(ref byte unsigned data [$], input byte unsigned control, input int unpacked,
                                   input int packed_size, input int props);
    data.push_back(control | 8'(((unpacked - 1) >> 16) & 8'h1F));
    data.push_back(8'((unpacked - 1) >> 8));
    data.push_back(8'(unpacked - 1));
    data.push_back(8'((packed_size - 1) >> 8));
    data.push_back(8'(packed_size - 1));
    if (control >= 8'hC0) begin
      data.push_back(8'(props));
    end
    for (int index = 0; index < packed_size; index++) begin
      data.push_back(8'($urandom));
    end
  endfunction

  // split into full beats and a last partial one
  function automatic void split_beats(ref packet_t packet);
    int left = packet.data.size();
    packet.beats.delete();
    while (left > 16) begin
      packet.beats.push_back(16);
      left -= 16;
    end
    packet.beats.push_back(left);
  endfunction

  function automatic void add_packet(ref packet_t packet);
    if (packet.beats.size() == 0) begin
      split_beats(packet);
    end
    packets.push_back(packet);
  endfunction

  function automatic int random_props();
    int lc_value;
    int lp_value;
    lc_value = 0;
    lp_value = $urandom_range(0, 3);
    if ($urandom_range(0, 3) == 0) begin
      lc_value = $urandom_range(0, 3 - lp_value);
    end
    return ($urandom_range(0, 4) * 5 + lp_value) * 9 + lc_value;
  endfunction

  // random valid stream, or one with an error near its end
  function automatic void random_stream(ref packet_t packet, input int chunks);
    bit plain_reset;
    for (int index = 0; index < chunks; index++) begin
      int unpacked = (index == chunks - 1) ? $urandom_range(1, 4096) : 4096;
      int packed_size = $urandom_range(1, 60);
      int pick = $urandom_range(0, 9);
      if (index == 0) begin
        plain_reset = pick < 2;
        if (plain_reset) begin
          add_uncompressed(packet.data, 8'h01, $urandom_range(1, 3) == 1 ? unpacked : 4096);
          if (chunks > 1) begin
            add_lzma(packet.data, 8'hC0, 4096, packed_size, random_props());
          end
          index++;
        end else begin
          add_lzma(packet.data, 8'hE0, unpacked, packed_size, random_props());
        end
      end else if (pick == 0) begin
        add_uncompressed(packet.data, 8'h02, unpacked);
      end else if (pick < 4) begin
        add_lzma(packet.data, 8'h80, unpacked, packed_size, 0);
      end else if (pick < 8) begin
        add_lzma(packet.data, 8'hA0, unpacked, packed_size, 0);
      end else begin
        add_lzma(packet.data, 8'hC0, unpacked, packed_size, random_props());
      end
    end
    packet.data.push_back(8'h00);
  endfunction

  // ---------------------------------------------------------------------------
  // packets of a test case, with the parser's part of its expected errors

  logic [7:0] case_bytes [1 << 17];
  logic [31:0] case_index [1024];
  int case_codes [$];

  function automatic void load_case();
    packet_t packet;
    $readmemh({CASE, ".in.hex"}, case_bytes);
    $readmemh({CASE, ".idx.hex"}, case_index);
    for (int number = 0; number < int'(case_index[0]); number++) begin
      int start = case_index[1 + 6 * number];
      int length = case_index[2 + 6 * number];
      int flags = case_index[6 + 6 * number];
      packet = '{default: 0};
      for (int offset = 0; offset < length; offset++) begin
        packet.data.push_back(case_bytes[start + offset]);
      end
      add_packet(packet);
      // a lane's error leaves the parser's stream without error
      case_codes.push_back((flags & 1) && ((flags >> 8) & 15) == 15 ? (flags >> 4) & 15 : 0);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // directed packets

  function automatic void build_packets();
    packet_t packet;

    // every header type
    packet = '{default: 0};
    add_uncompressed(packet.data, 8'h01, 4096);
    add_uncompressed(packet.data, 8'h02, 4096);
    add_lzma(packet.data, 8'hC0, 4096, 17, 93);
    add_lzma(packet.data, 8'h80, 4096, 4096, 0);
    add_lzma(packet.data, 8'hA0, 4096, 1, 0);
    add_lzma(packet.data, 8'hE0, 4096, 33, 0);
    add_uncompressed(packet.data, 8'h02, 4096);
    add_lzma(packet.data, 8'h80, 4096, 9, 0);
    add_lzma(packet.data, 8'hA0, 4096, 200, 0);
    add_lzma(packet.data, 8'hC0, 4096, 16, 3 * 45 + 1 * 9 + 2);
    add_lzma(packet.data, 8'hA0, 777, 31, 0);
    packet.data.push_back(8'h00);
    add_packet(packet);

    // empty stream, then one byte of payload
    packet = '{default: 0};
    packet.data.push_back(8'h00);
    add_packet(packet);
    packet = '{default: 0};
    add_uncompressed(packet.data, 8'h01, 1);
    packet.data.push_back(8'h00);
    add_packet(packet);

    // CHUNK_SIZE: long LZMA, long uncompressed, short chunk that is not the last
    packet = '{default: 0};
    add_lzma(packet.data, 8'hE0, 4097, 10, 0);
    packet.data.push_back(8'h00);
    add_packet(packet);
    packet = '{default: 0};
    add_uncompressed(packet.data, 8'h01, 4096);
    packet.data.push_back(8'h02);
    packet.data.push_back(8'h10);
    packet.data.push_back(8'h00);
    packet.data.push_back(8'h00);
    add_packet(packet);
    packet = '{default: 0};
    add_lzma(packet.data, 8'hE0, 1000, 10, 0);
    add_lzma(packet.data, 8'hA0, 4096, 10, 0);
    packet.data.push_back(8'h00);
    add_packet(packet);

    // RESET_ORDER: no dictionary reset first, no properties after 0x01
    packet = '{default: 0};
    add_uncompressed(packet.data, 8'h02, 10);
    packet.data.push_back(8'h00);
    add_packet(packet);
    packet = '{default: 0};
    add_lzma(packet.data, 8'hC0, 4096, 10, 0);
    packet.data.push_back(8'h00);
    add_packet(packet);
    packet = '{default: 0};
    add_uncompressed(packet.data, 8'h01, 4096);
    add_lzma(packet.data, 8'hA0, 4096, 10, 0);
    packet.data.push_back(8'h00);
    add_packet(packet);
    packet = '{default: 0};
    add_uncompressed(packet.data, 8'h01, 4096);
    add_uncompressed(packet.data, 8'h02, 4096);
    add_lzma(packet.data, 8'h80, 4096, 10, 0);
    packet.data.push_back(8'h00);
    add_packet(packet);

    // PROPERTIES: lc + lp of 4, a byte of 225
    packet = '{default: 0};
    add_lzma(packet.data, 8'hE0, 4096, 10, 2 * 9 + 2);
    packet.data.push_back(8'h00);
    add_packet(packet);
    packet = '{default: 0};
    add_lzma(packet.data, 8'hE0, 4096, 10, 225);
    packet.data.push_back(8'h00);
    add_packet(packet);
    packet = '{default: 0};
    add_lzma(packet.data, 8'hE0, 4096, 10, 4 * 45 + 4 * 9 + 8);
    packet.data.push_back(8'h00);
    add_packet(packet);

    // PACKED_SIZE
    packet = '{default: 0};
    add_lzma(packet.data, 8'hE0, 4096, 4097, 0);
    packet.data.push_back(8'h00);
    add_packet(packet);

    // CONTROL
    packet = '{default: 0};
    add_uncompressed(packet.data, 8'h01, 4096);
    packet.data.push_back(8'h03);
    packet.data.push_back(8'h55);
    packet.data.push_back(8'h00);
    add_packet(packet);
    packet = '{default: 0};
    packet.data.push_back(8'h7F);
    add_packet(packet);

    // FRAMING: no end byte, cut header, cut payload, partial beat, empty last beat
    packet = '{default: 0};
    add_uncompressed(packet.data, 8'h01, 4096);
    add_packet(packet);
    packet = '{default: 0};
    add_uncompressed(packet.data, 8'h01, 4096);
    packet.data.push_back(8'hC0);
    packet.data.push_back(8'h0F);
    add_packet(packet);
    packet = '{default: 0};
    add_lzma(packet.data, 8'hE0, 4096, 100, 0);
    repeat (50) packet.data.pop_back();
    add_packet(packet);
    packet = '{default: 0};
    add_uncompressed(packet.data, 8'h01, 200);
    packet.data.push_back(8'h00);
    split_beats(packet);
    packet.beats[3] = -5;
    add_packet(packet);
    packet = '{default: 0};
    add_uncompressed(packet.data, 8'h01, 300);
    packet.data.push_back(8'h00);
    while (packet.data.size() % 16 != 0) begin
      packet.data.push_back(8'h00);
    end
    split_beats(packet);
    packet.beats.push_back(0);
    add_packet(packet);

    // END_BYTE: mid-beat, at the end of a full beat, then a good stream
    packet = '{default: 0};
    add_uncompressed(packet.data, 8'h01, 40);
    packet.data.push_back(8'h00);
    packet.data.push_back(8'h00);
    add_packet(packet);
    packet = '{default: 0};
    add_uncompressed(packet.data, 8'h01, 12);
    packet.data.push_back(8'h00);
    repeat (40) packet.data.push_back(8'h5A);
    add_packet(packet);

    // a fault reported by a lane in the middle of a long stream
    packet = '{default: 0};
    random_stream(packet, 14);
    packet.lane_fault = 1;
    add_packet(packet);

    // random streams across slot, tag and stream wraps
    for (int index = 0; index < RANDOM_PACKETS; index++) begin
      packet = '{default: 0};
      random_stream(packet, $urandom_range(1, 6));
      if ($urandom_range(0, 9) == 0) begin
        packet.lane_fault = 1;
      end
      add_packet(packet);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // slot table, lanes and drain around the parser

  bit table_drained [SLOT_COUNT];
  bit table_complete [SLOT_COUNT];
  bit table_aborted [SLOT_COUNT];
  bit table_staged [SLOT_COUNT];
  bit table_lzma [SLOT_COUNT];
  int table_chunk [SLOT_COUNT];
  int table_alloc [SLOT_COUNT];
  int table_stream [SLOT_COUNT];
  int staged_delay [SLOT_COUNT];

  int lane_timer [LANE_COUNT];
  int lane_chunk [LANE_COUNT];
  bit lane_busy [LANE_COUNT];

  always_comb begin
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      slot_ready[slot] = table_drained[slot];
      for (int ahead = 1; ahead <= REACH; ahead++) begin
        automatic int other = (slot + ahead) % SLOT_COUNT;
        if (!table_complete[other] && !table_aborted[other]) begin
          slot_ready[slot] = 1'b0;
        end
      end
      slot_staged[slot] = table_staged[slot];
      slot_aborted[slot] = table_aborted[slot];
    end
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_free[lane] = !lane_busy[lane];
    end
  end

  int allocated = 0;
  int dispatched = 0;
  int last_lzma_lane = -1;
  int stage_words [int];
  int stage_next_word [SLOT_COUNT];
  byte unsigned image [SLOT_COUNT][4096];
  bit image_valid [SLOT_COUNT][4096];
  logic [LANE_COUNT-1:0] lane_free_before;
  int fault_countdown = -1;
  int fault_chunk = -1;
  int descs_seen = 0;
  int ends_seen = 0;
  int chunks_seen = 0;
  int wraps_slot = 0;
  int wraps_tag = 0;
  int wraps_stream = 0;
  int drain_queue [$];
  int bytes_in = 0;
  int marks = 0;

  // abort a chunk and the younger chunks of its stream that the table holds
  task automatic abort_from(input int chunk);
    automatic int stream = expected_chunks[chunk].stream;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      if (table_chunk[slot] >= chunk && table_stream[slot] == stream && !table_drained[slot]) begin
        table_aborted[slot] = 1;
        for (int lane = 0; lane < LANE_COUNT; lane++) begin
          if (lane_busy[lane] && lane_chunk[lane] == table_chunk[slot]) begin
            lane_busy[lane] = 0;
          end
        end
      end
    end
  endtask

  // The models run on the falling edge, so that every input they drive is
  // settled for the next rising edge and every handshake is judged with it.
  always @(negedge clk) begin
    fail_valid <= 1'b0;
    if (rst_n) begin
      stage_ready = $urandom_range(0, 3) != 0;
      desc_ready = $urandom_range(0, 4) != 0;

      // check every allocation against the expected chunk order
      if (alloc_valid) begin
        automatic chunk_t chunk;
        automatic int slot = allocated % SLOT_COUNT;
        while (expect_index < expected_chunks.size() && fault_seen.exists(expected_chunks[expect_index].packet)
               && TAG_W'(expected_chunks[expect_index].stream) != alloc_stream) begin
          expect_index++;
        end
        if (expect_index >= expected_chunks.size()) begin
          fail_check("allocation beyond the expected chunks");
        end else begin
          chunk = expected_chunks[expect_index];
          if (alloc_slot != SLOT_W'(slot) || alloc_tag != TAG_W'(allocated % TAG_LIMIT)) begin
            fail_check($sformatf("chunk %0d got slot %0d tag %0d", allocated, alloc_slot, alloc_tag));
          end
          if (alloc_stream != TAG_W'(chunk.stream) || int'(alloc_kind) != chunk.kind
              || (chunk.kind == 3 && int'(alloc_code) != chunk.code)) begin
            fail_check($sformatf("chunk %0d stream or kind", allocated));
          end
          if (!slot_ready[alloc_slot]) begin
            fail_check("allocation into a slot that is not ready");
          end
          if (alloc_slot == SLOT_W'(SLOT_COUNT - 1)) begin
            wraps_slot++;
          end
          if (alloc_tag == TAG_W'(TAG_LIMIT - 1)) begin
            wraps_tag++;
          end
          table_drained[slot] = 0;
          table_complete[slot] = chunk.kind == 2;
          table_aborted[slot] = fault_seen.exists(chunk.packet) || chunk.kind == 3;
          table_staged[slot] = 0;
          table_lzma[slot] = chunk.lzma;
          table_chunk[slot] = expect_index;
          table_alloc[slot] = allocated;
          table_stream[slot] = chunk.stream;
          staged_delay[slot] = -1;
          stage_next_word[slot] = -1;
          for (int offset = 0; offset < 4096; offset++) begin
            image_valid[slot][offset] = 0;
          end
          allocated_chunks.push_back(expect_index);
          if (packets[chunk.packet].lane_fault && fault_chunk < 0 && !fault_seen.exists(chunk.packet)
              && !chunk.framed_out && chunk.kind < 2) begin
            fault_chunk = expect_index;
            fault_countdown = $urandom_range(1, 300);
          end
          expect_index++;
        end
        allocated++;
      end

      // parser's own abort
      if (abort_valid) begin
        automatic int chunk = -1;
        for (int slot = 0; slot < SLOT_COUNT; slot++) begin
          if (slot == int'(abort_slot)) begin
            chunk = table_chunk[slot];
          end
        end
        if (abort_code != ERR_FRAMING || chunk < 0 || !expected_chunks[chunk].framed_out) begin
          fail_check($sformatf("unexpected abort of slot %0d code %0d", abort_slot, abort_code));
        end else begin
          abort_from(chunk);
        end
      end

      // inject a lane fault into a stream
      if (fault_countdown > 0) begin
        fault_countdown--;
      end else if (fault_countdown == 0) begin
        fault_countdown = -1;
        abort_from(fault_chunk);
        fail_valid <= 1'b1;
        fail_stream <= TAG_W'(expected_chunks[fault_chunk].stream);
        fault_seen[expected_chunks[fault_chunk].packet] = 1;
        $display("  fault in chunk %0d of packet %0d at %0t, parser state %0d", fault_chunk, expected_chunks[fault_chunk].packet, $time, dut.state_q);
        if (sending == expected_chunks[fault_chunk].packet) begin
          fault_early[sending] = 1;
        end
        fault_chunk = -1;
      end

      // collect staging writes into the slot image
      if (stage_valid && stage_ready && stage_mask == 8'd0) begin
        // the mark of an entry that wrote nothing
        automatic int slot = stage_slot;
        marks++;
        if (!stage_last || stage_kind != KIND_STAGE_PACKED || stage_next_word[slot] != -1
            || stage_chunk != TAG_W'(table_alloc[slot] % TAG_LIMIT)
            || !(expected_chunks[table_chunk[slot]].kind >= 2 || table_aborted[slot])) begin
          fail_check($sformatf("unexpected mark for slot %0d", slot));
        end
        stage_next_word[slot] = 512;
      end else if (stage_valid && stage_ready) begin
        automatic int slot = stage_slot;
        automatic int chunk = table_chunk[slot];
        automatic chunk_t expected;
        expected = expected_chunks[chunk];
        if (stage_chunk != TAG_W'(table_alloc[slot] % TAG_LIMIT)) begin
          fail_check("staging write with the wrong tag");
        end
        if (stage_kind != (expected.lzma ? KIND_STAGE_PACKED : KIND_STAGE_PLAIN)) begin
          fail_check("staging write of the wrong kind");
        end
        if (stage_next_word[slot] >= 0 && int'(stage_word) != stage_next_word[slot]) begin
          fail_check($sformatf("staging word %0d out of order", stage_word));
        end
        stage_next_word[slot] = int'(stage_word) + 1;
        for (int lane = 0; lane < 8; lane++) begin
          if (stage_mask[lane]) begin
            automatic int offset = stage_word * 8 + lane;
            if (image_valid[slot][offset]) begin
              fail_check("byte staged twice");
            end
            image_valid[slot][offset] = 1;
            image[slot][offset] = stage_data[lane*8 +: 8];
          end
        end
        if (stage_last) begin
          automatic int first = expected.lzma ? 4096 - expected.packed_size : 0;
          for (int offset = 0; offset < 4096; offset++) begin
            automatic bit covered = offset >= first && offset < first + expected.packed_size;
            if (image_valid[slot][offset] != covered) begin
              fail_check($sformatf("chunk %0d offset %0d mask", chunk, offset));
              break;
            end
            if (covered && image[slot][offset] != stream_bytes[expected.payload_start + offset - first]) begin
              fail_check($sformatf("chunk %0d offset %0d data", chunk, offset));
              break;
            end
          end
          if (table_aborted[slot] && !expected.framed_out) begin
            // a fault may come after staging ended
          end
          staged_delay[slot] = $urandom_range(1, 8);
        end
      end

      // report staged rows some cycles later
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (staged_delay[slot] > 0) begin
          staged_delay[slot]--;
        end else if (staged_delay[slot] == 0) begin
          staged_delay[slot] = -1;
          table_staged[slot] = 1;
          if (!table_lzma[slot]) begin
            table_complete[slot] = 1;
          end
        end
      end

      // check every dispatch against the dispatch rules
      if (dispatch_valid) begin
        automatic int slot = dispatch_slot;
        automatic int chunk = table_chunk[slot];
        automatic chunk_t expected;
        expected = expected_chunks[chunk];
        if (!table_staged[slot]) begin
          fail_check("dispatch before the staged report");
        end
        if (table_aborted[slot]) begin
          // abort can meet a dispatch in flight, the arbiter drops it
        end
        if (chunk < dispatched) begin
          fail_check("dispatch out of chunk order");
        end
        dispatched = chunk + 1;
        if (dispatch_chunk != TAG_W'(table_alloc[slot] % TAG_LIMIT) || int'(dispatch_unpacked) != expected.unpacked
            || int'(dispatch_packed) != expected.packed_size || int'(dispatch_lc) != expected.lc
            || int'(dispatch_lp) != expected.lp || int'(dispatch_pb) != expected.pb
            || dispatch_state_reset != expected.state_reset || int'(dispatch_reach) != expected.reach) begin
          fail_check($sformatf("dispatch fields of chunk %0d", chunk));
        end
        if (!lane_free_before[dispatch_lane]) begin
          fail_check("dispatch to a busy lane");
        end
        if (!expected.state_reset && int'(dispatch_lane) != last_lzma_lane) begin
          fail_check($sformatf("chunk %0d without state reset left lane %0d", chunk, last_lzma_lane));
        end
        if (expected.state_reset && lane_free_before[slot % LANE_COUNT] && int'(dispatch_lane) != slot % LANE_COUNT) begin
          fail_check("chunk with state reset missed its preferred lane");
        end
        last_lzma_lane = dispatch_lane;
        lane_busy[dispatch_lane] = 1;
        lane_chunk[dispatch_lane] = chunk;
        lane_timer[dispatch_lane] = $urandom_range(2, 90);
      end

      // run the lanes
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (lane_busy[lane]) begin
          if (lane_timer[lane] > 0) begin
            lane_timer[lane]--;
          end else begin
            lane_busy[lane] = 0;
            for (int slot = 0; slot < SLOT_COUNT; slot++) begin
              if (table_chunk[slot] == lane_chunk[lane] && !table_aborted[slot]) begin
                table_complete[slot] = 1;
              end
            end
          end
        end
      end

      // check descriptors and drain settled chunks
      if (desc_valid && desc_ready) begin
        descs_seen++;
        if (desc_end) begin
          automatic end_t expected;
          if (ends_seen >= expected_ends.size()) begin
            fail_check("end descriptor beyond the expected packets");
          end else begin
            automatic bit faulted = fault_seen.exists(ends_seen);
            automatic bit early = fault_early.exists(ends_seen);
            expected = expected_ends[ends_seen];
            if ((early && !desc_error) || (!faulted && desc_error != expected.error)
                || (expected.code != 0 && !faulted && int'(desc_code) != expected.code)) begin
              fail_check($sformatf("packet %0d ended with error %0d code %0d, expected %0d code %0d",
                                   ends_seen, desc_error, desc_code, expected.error, expected.code));
            end
          end
          ends_seen++;
        end else begin
          if (chunks_seen >= allocated_chunks.size() || int'(desc_slot) != chunks_seen % SLOT_COUNT
              || int'(desc_size) != expected_chunks[allocated_chunks[chunks_seen]].unpacked) begin
            fail_check($sformatf("chunk descriptor %0d slot %0d size %0d", chunks_seen, desc_slot, desc_size));
          end
          drain_queue.push_back(chunks_seen % SLOT_COUNT);
          chunks_seen++;
        end
      end
      if (drain_queue.size() != 0) begin
        automatic int slot = drain_queue[0];
        if ((table_complete[slot] || table_aborted[slot]) && $urandom_range(0, 3) == 0) begin
          table_drained[slot] = 1;
          void'(drain_queue.pop_front());
        end
      end

      if (bytes_valid) begin
        bytes_in += int'(bytes_count);
      end
    end
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_free_before[lane] = !lane_busy[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // stream driver

  int sent_bytes;

  task automatic send_packet(input packet_t packet);
    int offset = 0;
    for (int beat = 0; beat < packet.beats.size(); beat++) begin
      int count = packet.beats[beat];
      int shown = count < 0 ? -count : count;
      logic [15:0] keep;
      while ($urandom_range(0, 3) == 0) begin
        s_axis_tvalid <= 1'b0;
        @(posedge clk);
      end
      keep = '0;
      for (int index = 0; index < 16; index++) begin
        s_axis_tdata[index*8 +: 8] <= index < shown ? packet.data[offset + index] : 8'hEE;
        keep[index] = index < shown;
      end
      if (count < 0) begin
        // a hole in the mask also breaks the framing rule
        keep[0] = 1'b0;
      end
      s_axis_tkeep <= keep;
      s_axis_tlast <= beat == packet.beats.size() - 1;
      s_axis_tvalid <= 1'b1;
      @(posedge clk);
      while (!s_axis_tready) begin
        @(posedge clk);
      end
      sent_bytes += $countones(keep);
      offset += shown;
    end
    s_axis_tvalid <= 1'b0;
  endtask

  initial begin
    int base;
    int timeout;
    base = 0;
    sent_bytes = 0;
    if (CASE != "") begin
      load_case();
    end else begin
      build_packets();
    end
    for (int packet = 0; packet < packets.size(); packet++) begin
      reference(packets[packet].data, packets[packet].beats, packet, packet % TAG_LIMIT, base,
                packets[packet].lane_fault);
      foreach (packets[packet].data[index]) begin
        stream_bytes.push_back(packets[packet].data[index]);
      end
      base += packets[packet].data.size();
    end
    foreach (case_codes[number]) begin
      if (expected_ends[number].code != case_codes[number]) begin
        fail_check($sformatf("bench reference gives code %0d for packet %0d, the case %0d", expected_ends[number].code,
                             number, case_codes[number]));
      end
    end
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      table_drained[slot] = 1;
      table_complete[slot] = 1;
      table_chunk[slot] = -1;
      staged_delay[slot] = -1;
    end
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_busy[lane] = 0;
    end
    $display("parser bench: %0d lanes, %0d packets, %0d chunks", LANE_COUNT, packets.size(), expected_chunks.size());

    // ENABLE low holds a new packet back
    enable <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= '0;
    s_axis_tkeep <= 16'h0001;
    s_axis_tlast <= 1'b1;
    repeat (10) begin
      @(posedge clk);
      if (s_axis_tready) begin
        fail_check("tready high with ENABLE low at a packet start");
      end
    end
    s_axis_tvalid <= 1'b0;
    enable <= 1'b1;

    for (int packet = 0; packet < packets.size(); packet++) begin
      if (packet % 10 == 0) begin
        $display("  sending packet %0d at %0t", packet, $time);
      end
      sending = packet;
      send_packet(packets[packet]);
      sending = -1;
    end

    timeout = 0;
    while ((ends_seen < packets.size() || busy) && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (20) @(posedge clk);

    if (ends_seen != packets.size()) begin
      fail_check($sformatf("%0d of %0d packets ended", ends_seen, packets.size()));
    end
    if (chunks_seen != allocated_chunks.size()) begin
      fail_check($sformatf("%0d of %0d chunk descriptors", chunks_seen, allocated_chunks.size()));
    end
    if (bytes_in != sent_bytes) begin
      fail_check($sformatf("byte count %0d, sent %0d", bytes_in, sent_bytes));
    end
    if (CASE == "" && (wraps_slot < 2 || wraps_tag < 1)) begin
      fail_check($sformatf("only %0d slot and %0d tag wraps", wraps_slot, wraps_tag));
    end
    $display("parser bench: %0d marks", marks);
    $display("parser bench: %0d chunks, %0d slot wraps, %0d tag wraps, %0d stream numbers",
             chunks_seen, wraps_slot, wraps_tag, packets.size());
    if (errors == 0) begin
      $display("PASS tb_parser lanes=%0d %s", LANE_COUNT, CASE);
    end else begin
      $error("FAIL tb_parser lanes=%0d: %0d errors", LANE_COUNT, errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("FAIL tb_parser: timeout");
    $finish;
  end

endmodule
