// Chunk parser

module lzd_chunk_parser
  import lzd_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // compressed stream
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0] s_axis_tkeep,
  input  logic s_axis_tlast,
  input  logic enable,

  // slot table
  output logic alloc_valid,
  output logic [SLOT_W-1:0] alloc_slot,
  output logic [TAG_W-1:0] alloc_tag,
  output logic [TAG_W-1:0] alloc_stream,
  output logic [1:0] alloc_kind,
  output logic [3:0] alloc_code,
  input  logic [2*LANE_COUNT-1:0] slot_ready,
  input  logic [2*LANE_COUNT-1:0] slot_staged,
  input  logic [2*LANE_COUNT-1:0] slot_aborted,
  output logic abort_valid,
  output logic [SLOT_W-1:0] abort_slot,
  output logic [3:0] abort_code,
  input  logic fail_valid,
  input  logic [TAG_W-1:0] fail_stream,

  // staging writes
  output logic stage_valid,
  input  logic stage_ready,
  output logic [SLOT_W-1:0] stage_slot,
  output logic [WORD_W-1:0] stage_word,
  output logic [63:0] stage_data,
  output logic [7:0] stage_mask,
  output logic [1:0] stage_kind,
  output logic [TAG_W-1:0] stage_chunk,
  output logic stage_last,

  // dispatch
  input  logic [LANE_COUNT-1:0] lane_free,
  output logic dispatch_valid,
  output logic [$clog2(LANE_COUNT)-1:0] dispatch_lane,
  output logic [SLOT_W-1:0] dispatch_slot,
  output logic [TAG_W-1:0] dispatch_chunk,
  output logic [SIZE_W-1:0] dispatch_unpacked,
  output logic [SIZE_W-1:0] dispatch_packed,
  output logic [1:0] dispatch_lc,
  output logic [1:0] dispatch_lp,
  output logic [2:0] dispatch_pb,
  output logic dispatch_state_reset,
  output logic [REACH_W-1:0] dispatch_reach,

  // drain descriptors
  output logic desc_valid,
  input  logic desc_ready,
  output logic desc_end,
  output logic [SLOT_W-1:0] desc_slot,
  output logic [SIZE_W-1:0] desc_size,
  output logic desc_error,
  output logic [3:0] desc_code,

  // counters and status
  output logic bytes_valid,
  output logic [4:0] bytes_count,
  output logic busy
);

  localparam int SLOT_COUNT = 2 * LANE_COUNT;
  localparam int TAG_LIMIT = 2 * SLOT_COUNT;
  localparam int LANE_W = $clog2(LANE_COUNT);

  // slot table entry kinds
  localparam logic [1:0] ENTRY_LZMA = 2'd0;
  localparam logic [1:0] ENTRY_PLAIN = 2'd1;
  localparam logic [1:0] ENTRY_EMPTY = 2'd2;
  localparam logic [1:0] ENTRY_FAULT = 2'd3;

  typedef enum logic [3:0] {
    S_CONTROL,
    S_TYPE,
    S_HEADER,
    S_CHECK_SIZE,
    S_CHECK_PROPS,
    S_ALLOC,
    S_PAYLOAD,
    S_END_PEEK,
    S_DISCARD,
    S_CLOSE
  } state_t;

  function automatic logic [4:0] count_ones(input logic [15:0] mask);
    logic [4:0] total;
    total = '0;
    for (int index = 0; index < 16; index++) begin
      total = total + {4'd0, mask[index]};
    end
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // port registers

  logic ready_q;
  logic in_packet_q;
  logic port_valid_q;
  logic [127:0] port_data_q;
  logic [15:0] port_keep_q;
  logic port_last_q;
  logic port_take;
  logic port_gated_clk;

  assign port_take = s_axis_tvalid & ready_q;
  assign s_axis_tready = ready_q;

  // Gate the wide port register, which loads only on a handshake.
  lzd_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_take),
    .scan_en(scan_en),
    .gated_clk(port_gated_clk)
  );

  always_ff @(posedge port_gated_clk) begin
    port_data_q <= s_axis_tdata;
    port_keep_q <= s_axis_tkeep;
    port_last_q <= s_axis_tlast;
  end

  // ---------------------------------------------------------------------------
  // beat queue, entry 0 is the beat being parsed

  logic [1:0] queue_count_q;
  logic [127:0] queue_data_q [2];
  logic [4:0] queue_bytes_q [2];
  logic queue_last_q [2];
  logic queue_bad_q [2];

  logic [4:0] port_bytes;
  logic port_contiguous;
  logic port_bad;
  logic queue_pop;
  logic [1:0] queue_count_next;

  assign port_bytes = count_ones(port_keep_q);
  assign port_contiguous = ((port_keep_q + 16'd1) & port_keep_q) == 16'd0;
  assign port_bad = !port_contiguous || (port_last_q ? port_keep_q == 16'd0 : port_keep_q != 16'hFFFF);

  always_comb begin
    queue_count_next = queue_count_q;
    if (queue_pop) begin
      queue_count_next = queue_count_next - 2'd1;
    end
    if (port_valid_q) begin
      queue_count_next = queue_count_next + 2'd1;
    end
  end

  // hold tready low once the queue and port register can take no more
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      in_packet_q <= 1'b0;
      port_valid_q <= 1'b0;
      queue_count_q <= '0;
    end else begin
      port_valid_q <= port_take;
      if (port_take) begin
        in_packet_q <= !s_axis_tlast;
      end
      ready_q <= ({1'b0, queue_count_next} + {2'd0, port_take} <= 3'd1)
                 && (enable || (port_take ? !s_axis_tlast : in_packet_q));
      queue_count_q <= queue_count_next;
    end
  end

  // shift the queue on a pop and append the port register
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_data_q[0] <= queue_data_q[1];
      queue_bytes_q[0] <= queue_bytes_q[1];
      queue_last_q[0] <= queue_last_q[1];
      queue_bad_q[0] <= queue_bad_q[1];
    end
    if (port_valid_q) begin
      if (queue_count_q == 2'd0 || (queue_count_q == 2'd1 && queue_pop)) begin
        queue_data_q[0] <= port_data_q;
        queue_bytes_q[0] <= port_bytes;
        queue_last_q[0] <= port_last_q;
        queue_bad_q[0] <= port_bad;
      end else begin
        queue_data_q[1] <= port_data_q;
        queue_bytes_q[1] <= port_bytes;
        queue_last_q[1] <= port_last_q;
        queue_bad_q[1] <= port_bad;
      end
    end
  end

  // count accepted bytes one cycle after the handshake
  assign bytes_valid = port_valid_q;
  assign bytes_count = port_bytes;

  // ---------------------------------------------------------------------------
  // byte access at the head of the queue

  state_t state_q;
  logic [3:0] pointer_q;
  logic packet_done_q;
  logic packet_open_q;

  logic head_valid;
  logic head_bad;
  logic [7:0] head_byte;
  logic [4:0] avail_q;
  logic byte_ready;
  logic packet_ended;
  logic last_of_beat;

  assign head_valid = queue_count_q != 2'd0;
  assign head_bad = head_valid && pointer_q == 4'd0 && queue_bad_q[0];
  assign head_byte = queue_data_q[0][{pointer_q, 3'b000} +: 8];
  assign last_of_beat = avail_q == 5'd1;

  // A beat that breaks the framing rule ends the packet in front of it.
  assign packet_ended = packet_done_q || head_bad;
  assign byte_ready = head_valid && !packet_done_q && !head_bad;

  // ---------------------------------------------------------------------------
  // stream and header state

  logic [TAG_W-1:0] stream_q;
  logic entries_q;

  // Every slot entry writes at least one staging word. An entry that writes no
  // payload writes an empty mark instead, because the bank takes a slot's tag
  // only from a staging write, and two entries without writes would leave it
  // with the tag that the next chunk in the slot gets again.
  logic wrote_q;
  logic mark_pending_q;
  logic [SLOT_W-1:0] mark_slot_q;
  logic [TAG_W-1:0] mark_tag_q;
  logic own_abort_q;
  logic close_entry_q;
  logic failed_q;
  logic error_q;
  logic [3:0] code_q;
  logic need_dict_reset_q;
  logic need_props_q;
  logic previous_short_q;
  logic [REACH_W-1:0] since_reset_q;
  logic [1:0] stream_lc_q;
  logic [1:0] stream_lp_q;
  logic [2:0] stream_pb_q;

  logic [7:0] control_q;
  logic control_beat_end_q;
  logic [2:0] header_index_q;
  logic [2:0] header_final_q;
  logic [15:0] unpacked_q;
  logic [15:0] packed_q;
  logic [7:0] props_q;
  logic [2:0] props_pb_q;
  logic [5:0] props_rest_q;
  logic header_long_q;
  logic header_packed_long_q;

  logic [1:0] props_lp;
  logic [1:0] props_lc;
  logic [3:0] props_sum;

  logic header_lzma;
  logic header_dict_reset;
  logic header_props;
  logic header_state_reset;

  assign header_lzma = control_q[7];
  assign header_dict_reset = control_q == 8'h01 || control_q >= 8'hE0;
  assign header_props = control_q >= 8'hC0;
  assign header_state_reset = control_q >= 8'hA0;

  // split the properties byte, (pb x 5 + lp) x 9 + lc
  logic [2:0] split_pb;
  logic [5:0] split_rest;

  always_comb begin
    if (props_q >= 8'd180) begin
      split_pb = 3'd4;
      split_rest = 6'(props_q - 8'd180);
    end else if (props_q >= 8'd135) begin
      split_pb = 3'd3;
      split_rest = 6'(props_q - 8'd135);
    end else if (props_q >= 8'd90) begin
      split_pb = 3'd2;
      split_rest = 6'(props_q - 8'd90);
    end else if (props_q >= 8'd45) begin
      split_pb = 3'd1;
      split_rest = 6'(props_q - 8'd45);
    end else begin
      split_pb = 3'd0;
      split_rest = props_q[5:0];
    end
  end

  logic [3:0] split_lc_wide;

  always_comb begin
    if (props_rest_q >= 6'd36) begin
      split_lc_wide = 4'(props_rest_q - 6'd36);
    end else if (props_rest_q >= 6'd27) begin
      split_lc_wide = 4'(props_rest_q - 6'd27);
    end else if (props_rest_q >= 6'd18) begin
      split_lc_wide = 4'(props_rest_q - 6'd18);
    end else if (props_rest_q >= 6'd9) begin
      split_lc_wide = 4'(props_rest_q - 6'd9);
    end else begin
      split_lc_wide = props_rest_q[3:0];
    end
  end

  logic [2:0] split_lp_wide;

  always_comb begin
    if (props_rest_q >= 6'd36) begin
      split_lp_wide = 3'd4;
    end else if (props_rest_q >= 6'd27) begin
      split_lp_wide = 3'd3;
    end else if (props_rest_q >= 6'd18) begin
      split_lp_wide = 3'd2;
    end else if (props_rest_q >= 6'd9) begin
      split_lp_wide = 3'd1;
    end else begin
      split_lp_wide = 3'd0;
    end
  end

  assign props_lp = split_lp_wide[1:0];
  assign props_lc = split_lc_wide[1:0];
  assign props_sum = {1'b0, split_lp_wide} + split_lc_wide;

  logic props_bad;
  assign props_bad = props_q >= 8'd225 || props_sum > 4'd3;

  // sizes of the chunk in the header registers
  logic [SIZE_W-1:0] chunk_unpacked;
  logic [SIZE_W-1:0] chunk_packed;
  logic chunk_short;

  assign chunk_unpacked = {1'b0, unpacked_q[11:0]} + 13'd1;
  assign chunk_packed = {1'b0, packed_q[11:0]} + 13'd1;
  assign chunk_short = unpacked_q[11:0] != 12'hFFF;

  // ---------------------------------------------------------------------------
  // slot and tag counters, each counted by itself

  logic [SLOT_W-1:0] slot_q;
  logic [TAG_W-1:0] tag_q;
  logic [SLOT_W-1:0] slot_next;
  logic [TAG_W-1:0] tag_next;

  assign slot_next = (slot_q == SLOT_W'(SLOT_COUNT - 1)) ? '0 : slot_q + 1'b1;
  assign tag_next = (tag_q == TAG_W'(TAG_LIMIT - 1)) ? '0 : tag_q + 1'b1;

  // Stream numbers wrap with the tags, which tells every stream in flight apart.
  logic [TAG_W-1:0] stream_next;

  assign stream_next = (stream_q == TAG_W'(TAG_LIMIT - 1)) ? '0 : stream_q + 1'b1;

  // ---------------------------------------------------------------------------
  // staging

  logic [SLOT_W-1:0] chunk_slot_q;
  logic [LANE_W-1:0] chunk_lane_q;
  logic [TAG_W-1:0] chunk_tag_q;
  logic chunk_lzma_q;
  logic [OFFSET_W-1:0] offset_q;
  logic [SIZE_W-1:0] remain_q;
  logic remain_big_q;
  logic [63:0] word_data_q;
  logic [7:0] word_mask_q;

  logic [2:0] lane_low;
  logic [3:0] room;
  logic [3:0] remain_cap;
  logic [3:0] avail_cap;
  logic [3:0] step;
  logic [7:0] step_mask;
  logic [3:0] rotate;
  logic [63:0] rotated;
  logic [63:0] merged_data;
  logic [7:0] merged_mask;
  logic word_full;
  logic [3:0] step_end;
  logic step_carry;
  logic payload_last;
  logic stage_free;
  logic payload_go;

  assign lane_low = offset_q[2:0];
  assign room = 4'd8 - {1'b0, lane_low};
  assign remain_cap = remain_big_q ? 4'd8 : {1'b0, remain_q[2:0]};

  // Subtract the step by carry select, because the step is known late.
  logic [SIZE_W-1:4] remain_high_less;
  logic remain_high_zero;
  logic remain_high_less_zero;
  logic [4:0] remain_low_next;
  logic [SIZE_W-1:0] remain_next;
  logic remain_big_next;

  assign remain_high_less = remain_q[SIZE_W-1:4] - 1'b1;
  assign remain_high_zero = remain_q[SIZE_W-1:4] == '0;
  assign remain_high_less_zero = remain_high_less == '0;
  assign remain_low_next = {1'b0, remain_q[3:0]} - {1'b0, step};
  assign remain_next = {remain_low_next[4] ? remain_high_less : remain_q[SIZE_W-1:4], remain_low_next[3:0]};
  assign remain_big_next = remain_low_next[3] || !(remain_low_next[4] ? remain_high_less_zero : remain_high_zero);
  assign avail_cap = (avail_q[4:3] != 2'd0) ? 4'd8 : avail_q[3:0];

  always_comb begin
    step = room;
    if (remain_cap < step) begin
      step = remain_cap;
    end
    if (avail_cap < step) begin
      step = avail_cap;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      step_mask[lane] = (4'(lane) >= {1'b0, lane_low}) && (4'(lane) < {1'b0, lane_low} + step);
    end
  end

  // Line byte (l + rotate) mod 16 of the beat up with word lane l.
  assign rotate = pointer_q - {1'b0, lane_low};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      rotated[lane*8 +: 8] = queue_data_q[0][{4'(lane) + rotate, 3'b000} +: 8];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      merged_data[lane*8 +: 8] = step_mask[lane] ? rotated[lane*8 +: 8] : word_data_q[lane*8 +: 8];
    end
  end

  assign merged_mask = word_mask_q | step_mask;
  assign step_end = {1'b0, lane_low} + step;
  assign step_carry = step_end[3];
  assign payload_last = {9'd0, step} == remain_q;
  assign word_full = step_carry || payload_last;
  assign stage_free = !stage_valid || stage_ready;
  assign payload_go = state_q == S_PAYLOAD && !failed_q && byte_ready && stage_free;

  // ---------------------------------------------------------------------------
  // dispatch queue

  localparam int DISPATCH_DEPTH = 2;

  logic [1:0] dispatch_count_q;
  logic [SLOT_W-1:0] queued_slot_q [DISPATCH_DEPTH];
  logic [LANE_W-1:0] queued_lane_q [DISPATCH_DEPTH];
  logic [TAG_W-1:0] queued_tag_q [DISPATCH_DEPTH];
  logic [SIZE_W-1:0] queued_unpacked_q [DISPATCH_DEPTH];
  logic [SIZE_W-1:0] queued_packed_q [DISPATCH_DEPTH];
  logic [1:0] queued_lc_q [DISPATCH_DEPTH];
  logic [1:0] queued_lp_q [DISPATCH_DEPTH];
  logic [2:0] queued_pb_q [DISPATCH_DEPTH];
  logic queued_state_reset_q [DISPATCH_DEPTH];
  logic [REACH_W-1:0] queued_reach_q [DISPATCH_DEPTH];

  logic [1:0] chunk_lc_q;
  logic [1:0] chunk_lp_q;
  logic [2:0] chunk_pb_q;
  logic chunk_state_reset_q;
  logic [REACH_W-1:0] chunk_reach_q;
  logic [SIZE_W-1:0] chunk_unpacked_q;
  logic [SIZE_W-1:0] chunk_packed_q;

  logic dispatch_push;
  logic dispatch_pop;
  logic dispatch_space;

  assign dispatch_space = dispatch_count_q != 2'(DISPATCH_DEPTH);
  assign dispatch_push = payload_go && payload_last && chunk_lzma_q;

  // ---------------------------------------------------------------------------
  // parser state machine

  logic [3:0] control_error;
  logic [3:0] size_error;

  // check the control byte in the order of the format's rules
  always_comb begin
    control_error = ERR_NONE;
    if (previous_short_q) begin
      control_error = ERR_CHUNK_SIZE;
    end else if (control_q >= 8'h03 && control_q <= 8'h7F) begin
      control_error = ERR_CONTROL;
    end else if (!header_dict_reset && need_dict_reset_q) begin
      control_error = ERR_RESET_ORDER;
    end else if (header_lzma && !header_props && need_props_q) begin
      control_error = ERR_RESET_ORDER;
    end
  end

  // check the sizes, then the properties
  always_comb begin
    size_error = ERR_NONE;
    if (header_long_q) begin
      size_error = ERR_CHUNK_SIZE;
    end else if (header_packed_long_q) begin
      size_error = ERR_PACKED_SIZE;
    end else if (header_props && props_bad) begin
      size_error = ERR_PROPERTIES;
    end
  end

  logic consume_one;
  logic pop_on_step;

  assign pop_on_step = avail_q <= {1'b0, room} && avail_q <= {1'b0, remain_cap};
  assign consume_one = byte_ready && (state_q == S_CONTROL || state_q == S_HEADER) && !failed_q;

  always_comb begin
    queue_pop = 1'b0;
    if (consume_one && last_of_beat) begin
      queue_pop = 1'b1;
    end
    if (payload_go && pop_on_step) begin
      queue_pop = 1'b1;
    end
    if (state_q == S_DISCARD && head_valid) begin
      queue_pop = 1'b1;
    end
  end

  logic desc_free;
  logic alloc_go;
  logic stream_hit;

  assign desc_free = !desc_valid || desc_ready;
  // A slot is not restaged while an old entry for it still waits in the dispatch queue.
  logic slot_queued;

  logic slot_free;
  logic close_needs_entry;

  assign slot_queued = (dispatch_count_q != 2'd0 && queued_slot_q[0] == slot_q)
                       || (dispatch_count_q == 2'd2 && queued_slot_q[1] == slot_q);
  assign slot_free = slot_ready[slot_q] && desc_free && !slot_queued && !mark_pending_q;
  assign alloc_go = state_q == S_ALLOC && !failed_q && !stream_hit && slot_free && (!header_lzma || dispatch_space);

  // A parser error outside a payload, and a packet without chunks, take a slot
  // of their own, so that every packet ends at a slot table entry.
  assign close_needs_entry = !close_entry_q && !failed_q
                             && ((error_q && !own_abort_q) || (!error_q && !entries_q));
  assign stream_hit = fail_valid && fail_stream == stream_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= S_CONTROL;
      pointer_q <= '0;
      packet_done_q <= 1'b0;
      packet_open_q <= 1'b0;
      stream_q <= '0;
      entries_q <= 1'b0;
      own_abort_q <= 1'b0;
      close_entry_q <= 1'b0;
      failed_q <= 1'b0;
      error_q <= 1'b0;
      code_q <= ERR_NONE;
      need_dict_reset_q <= 1'b1;
      need_props_q <= 1'b1;
      previous_short_q <= 1'b0;
      since_reset_q <= '0;
      slot_q <= '0;
      tag_q <= '0;
      alloc_valid <= 1'b0;
      abort_valid <= 1'b0;
      desc_valid <= 1'b0;
      stage_valid <= 1'b0;
      mark_pending_q <= 1'b0;
    end else begin
      alloc_valid <= 1'b0;
      abort_valid <= 1'b0;
      if (stage_valid && stage_ready) begin
        stage_valid <= 1'b0;
      end

      // send the mark of an entry that wrote nothing
      if (mark_pending_q && stage_free) begin
        stage_valid <= 1'b1;
        stage_slot <= mark_slot_q;
        stage_word <= '1;
        stage_mask <= '0;
        stage_kind <= KIND_STAGE_PACKED;
        stage_chunk <= mark_tag_q;
        stage_last <= 1'b1;
        mark_pending_q <= 1'b0;
      end

      if (desc_valid && desc_ready) begin
        desc_valid <= 1'b0;
      end

      // follow the head pointer and the bytes left behind it
      if (queue_pop && queue_last_q[0] && state_q != S_DISCARD) begin
        packet_done_q <= 1'b1;
      end
      if (queue_pop || queue_count_q == 2'd0) begin
        pointer_q <= '0;
        avail_q <= (queue_count_q == 2'd2) ? queue_bytes_q[1] : port_bytes;
      end else if (consume_one) begin
        pointer_q <= pointer_q + 4'd1;
        avail_q <= avail_q - 5'd1;
      end else if (payload_go) begin
        pointer_q <= pointer_q + step;
        avail_q <= avail_q - {1'b0, step};
      end

      // note an abort of the open stream
      if (stream_hit && packet_open_q) begin
        failed_q <= 1'b1;
      end

      unique case (state_q)
        S_CONTROL: begin
          if (failed_q) begin
            error_q <= 1'b1;
            state_q <= packet_done_q ? S_CLOSE : S_DISCARD;
          end else if (packet_ended) begin
            packet_open_q <= 1'b1;
            error_q <= 1'b1;
            code_q <= ERR_FRAMING;
            state_q <= packet_done_q ? S_CLOSE : S_DISCARD;
          end else if (byte_ready) begin
            packet_open_q <= 1'b1;
            control_q <= head_byte;
            control_beat_end_q <= last_of_beat;
            state_q <= S_TYPE;
          end
        end

        S_TYPE: begin
          if (control_q == 8'h00) begin
            if (packet_done_q) begin
              state_q <= S_CLOSE;
            end else if (control_beat_end_q) begin
              state_q <= S_END_PEEK;
            end else begin
              error_q <= 1'b1;
              code_q <= ERR_END_BYTE;
              state_q <= S_DISCARD;
            end
          end else if (control_error != ERR_NONE) begin
            error_q <= 1'b1;
            code_q <= control_error;
            state_q <= packet_done_q ? S_CLOSE : S_DISCARD;
          end else begin
            header_index_q <= '0;
            header_final_q <= !header_lzma ? 3'd1 : (header_props ? 3'd4 : 3'd3);
            state_q <= S_HEADER;
          end
        end

        S_HEADER: begin
          if (failed_q) begin
            error_q <= 1'b1;
            state_q <= packet_done_q ? S_CLOSE : S_DISCARD;
          end else if (packet_ended) begin
            error_q <= 1'b1;
            code_q <= ERR_FRAMING;
            state_q <= packet_done_q ? S_CLOSE : S_DISCARD;
          end else if (byte_ready) begin
            header_index_q <= header_index_q + 3'd1;
            unique case (header_index_q)
              3'd0: unpacked_q[15:8] <= head_byte;
              3'd1: unpacked_q[7:0] <= head_byte;
              3'd2: packed_q[15:8] <= head_byte;
              3'd3: packed_q[7:0] <= head_byte;
              default: props_q <= head_byte;
            endcase
            if (header_index_q == header_final_q) begin
              state_q <= S_CHECK_SIZE;
            end
          end
        end

        S_CHECK_SIZE: begin
          header_long_q <= (header_lzma && control_q[4:0] != 5'd0) || unpacked_q[15:12] != 4'd0;
          header_packed_long_q <= header_lzma && packed_q[15:12] != 4'd0;
          props_pb_q <= split_pb;
          props_rest_q <= split_rest;
          state_q <= S_CHECK_PROPS;
        end

        S_CHECK_PROPS: begin
          if (size_error != ERR_NONE) begin
            error_q <= 1'b1;
            code_q <= size_error;
            state_q <= packet_done_q ? S_CLOSE : S_DISCARD;
          end else begin
            state_q <= S_ALLOC;
          end
        end

        S_ALLOC: begin
          if (failed_q || stream_hit) begin
            error_q <= 1'b1;
            state_q <= packet_done_q ? S_CLOSE : S_DISCARD;
          end else if (alloc_go) begin
            alloc_valid <= 1'b1;
            alloc_slot <= slot_q;
            alloc_tag <= tag_q;
            alloc_stream <= stream_q;
            alloc_kind <= header_lzma ? ENTRY_LZMA : ENTRY_PLAIN;
            alloc_code <= ERR_NONE;
            entries_q <= 1'b1;
            desc_valid <= 1'b1;
            desc_end <= 1'b0;
            desc_slot <= slot_q;
            desc_size <= chunk_unpacked;
            desc_error <= 1'b0;
            desc_code <= ERR_NONE;
            chunk_slot_q <= slot_q;
            wrote_q <= 1'b0;
            chunk_lane_q <= (slot_q >= SLOT_W'(LANE_COUNT)) ? LANE_W'(slot_q - SLOT_W'(LANE_COUNT)) : LANE_W'(slot_q);
            chunk_tag_q <= tag_q;
            chunk_lzma_q <= header_lzma;
            chunk_unpacked_q <= chunk_unpacked;
            chunk_packed_q <= chunk_packed;
            chunk_state_reset_q <= header_state_reset;
            chunk_reach_q <= header_dict_reset ? '0 : since_reset_q;
            offset_q <= header_lzma ? ~packed_q[11:0] : '0;
            remain_q <= header_lzma ? chunk_packed : chunk_unpacked;
            remain_big_q <= header_lzma ? chunk_packed[SIZE_W-1:3] != '0 : chunk_unpacked[SIZE_W-1:3] != '0;
            word_mask_q <= '0;
            slot_q <= slot_next;
            tag_q <= tag_next;
            // update the stream state
            previous_short_q <= chunk_short;
            if (header_dict_reset) begin
              need_dict_reset_q <= 1'b0;
              need_props_q <= 1'b1;
              since_reset_q <= REACH_W'(1);
            end else if (since_reset_q != REACH_W'(REACH)) begin
              since_reset_q <= since_reset_q + 1'b1;
            end
            if (header_props) begin
              need_props_q <= 1'b0;
              stream_lc_q <= props_lc;
              stream_lp_q <= props_lp;
              stream_pb_q <= props_pb_q;
              chunk_lc_q <= props_lc;
              chunk_lp_q <= props_lp;
              chunk_pb_q <= props_pb_q;
            end else begin
              chunk_lc_q <= stream_lc_q;
              chunk_lp_q <= stream_lp_q;
              chunk_pb_q <= stream_pb_q;
            end
            state_q <= S_PAYLOAD;
          end
        end

        S_PAYLOAD: begin
          if ((failed_q || packet_ended) && !wrote_q) begin
            mark_pending_q <= 1'b1;
            mark_slot_q <= chunk_slot_q;
            mark_tag_q <= chunk_tag_q;
          end
          if (failed_q) begin
            error_q <= 1'b1;
            state_q <= packet_done_q ? S_CLOSE : S_DISCARD;
          end else if (packet_ended) begin
            // abandon the chunk that was being staged
            abort_valid <= 1'b1;
            abort_slot <= chunk_slot_q;
            abort_code <= ERR_FRAMING;
            own_abort_q <= 1'b1;
            error_q <= 1'b1;
            code_q <= ERR_FRAMING;
            state_q <= packet_done_q ? S_CLOSE : S_DISCARD;
          end else if (payload_go) begin
            offset_q <= {offset_q[OFFSET_W-1:3] + {8'd0, step_carry}, step_end[2:0]};
            remain_q <= remain_next;
            remain_big_q <= remain_big_next;
            if (word_full) begin
              wrote_q <= 1'b1;
              stage_valid <= 1'b1;
              stage_slot <= chunk_slot_q;
              stage_word <= offset_q[OFFSET_W-1:3];
              stage_data <= merged_data;
              stage_mask <= merged_mask;
              stage_kind <= chunk_lzma_q ? KIND_STAGE_PACKED : KIND_STAGE_PLAIN;
              stage_chunk <= chunk_tag_q;
              stage_last <= payload_last;
              word_mask_q <= '0;
            end else begin
              word_data_q <= merged_data;
              word_mask_q <= merged_mask;
            end
            if (payload_last) begin
              state_q <= S_CONTROL;
            end
          end
        end

        S_END_PEEK: begin
          if (head_valid) begin
            error_q <= 1'b1;
            code_q <= head_bad ? ERR_FRAMING : ERR_END_BYTE;
            state_q <= S_DISCARD;
          end
        end

        S_DISCARD: begin
          if (head_valid && queue_last_q[0]) begin
            state_q <= S_CLOSE;
          end
        end

        S_CLOSE: begin
          if (close_needs_entry) begin
            if (slot_free && !stream_hit) begin
              alloc_valid <= 1'b1;
              alloc_slot <= slot_q;
              alloc_tag <= tag_q;
              alloc_stream <= stream_q;
              alloc_kind <= error_q ? ENTRY_FAULT : ENTRY_EMPTY;
              alloc_code <= code_q;
              desc_valid <= 1'b1;
              desc_end <= 1'b0;
              desc_slot <= slot_q;
              desc_size <= '0;
              desc_error <= 1'b0;
              desc_code <= ERR_NONE;
              slot_q <= slot_next;
              tag_q <= tag_next;
              close_entry_q <= 1'b1;
              mark_pending_q <= 1'b1;
              mark_slot_q <= slot_q;
              mark_tag_q <= tag_q;
            end
          end else if (desc_free) begin
            desc_valid <= 1'b1;
            desc_end <= 1'b1;
            desc_slot <= '0;
            desc_size <= '0;
            desc_error <= error_q || failed_q;
            desc_code <= code_q;
            stream_q <= stream_next;
            entries_q <= 1'b0;
            own_abort_q <= 1'b0;
            close_entry_q <= 1'b0;
            failed_q <= 1'b0;
            error_q <= 1'b0;
            code_q <= ERR_NONE;
            packet_done_q <= 1'b0;
            packet_open_q <= 1'b0;
            need_dict_reset_q <= 1'b1;
            need_props_q <= 1'b1;
            previous_short_q <= 1'b0;
            since_reset_q <= '0;
            state_q <= S_CONTROL;
          end
        end

        default: state_q <= S_CONTROL;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // dispatch in chunk order

  logic [SLOT_W-1:0] head_slot;
  logic head_staged;
  logic head_aborted;
  logic [LANE_W-1:0] preferred_lane;
  logic [LANE_W-1:0] lowest_free;
  logic any_free;
  logic [LANE_W-1:0] last_lane_q;
  logic [LANE_W-1:0] chosen_lane;
  logic chosen_ok;

  logic head_fresh_q;
  logic head_staged_q;
  logic head_aborted_q;

  assign head_slot = queued_slot_q[0];
  assign preferred_lane = queued_lane_q[0];

  // Register the head's table flags, and wait a cycle after each pop for the new head's.
  always_ff @(posedge clk) begin
    head_staged_q <= slot_staged[head_slot];
    head_aborted_q <= slot_aborted[head_slot];
  end

  assign head_staged = head_staged_q && head_fresh_q;
  assign head_aborted = head_aborted_q && head_fresh_q;

  always_comb begin
    lowest_free = '0;
    any_free = 1'b0;
    for (int lane = LANE_COUNT - 1; lane >= 0; lane--) begin
      if (lane_free[lane]) begin
        lowest_free = LANE_W'(lane);
        any_free = 1'b1;
      end
    end
  end

  always_comb begin
    if (!queued_state_reset_q[0]) begin
      chosen_lane = last_lane_q;
      chosen_ok = lane_free[last_lane_q];
    end else if (lane_free[preferred_lane]) begin
      chosen_lane = preferred_lane;
      chosen_ok = 1'b1;
    end else begin
      chosen_lane = lowest_free;
      chosen_ok = any_free;
    end
  end

  logic dispatch_go;
  logic dispatch_drop;

  // Wait a cycle after each dispatch, so that lane_free has seen it.
  assign dispatch_drop = dispatch_count_q != 2'd0 && head_aborted;
  assign dispatch_go = dispatch_count_q != 2'd0 && !head_aborted && head_staged && chosen_ok && !dispatch_valid;
  assign dispatch_pop = dispatch_drop || dispatch_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_count_q <= '0;
      dispatch_valid <= 1'b0;
      head_fresh_q <= 1'b0;
      last_lane_q <= '0;
    end else begin
      dispatch_valid <= dispatch_go;
      head_fresh_q <= !dispatch_pop && (dispatch_count_q != 2'd0 || !dispatch_push);
      if (dispatch_go) begin
        last_lane_q <= chosen_lane;
      end
      dispatch_count_q <= dispatch_count_q + {1'b0, dispatch_push} - {1'b0, dispatch_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_go) begin
      dispatch_lane <= chosen_lane;
      dispatch_slot <= queued_slot_q[0];
      dispatch_chunk <= queued_tag_q[0];
      dispatch_unpacked <= queued_unpacked_q[0];
      dispatch_packed <= queued_packed_q[0];
      dispatch_lc <= queued_lc_q[0];
      dispatch_lp <= queued_lp_q[0];
      dispatch_pb <= queued_pb_q[0];
      dispatch_state_reset <= queued_state_reset_q[0];
      dispatch_reach <= queued_reach_q[0];
    end
  end

  // queue staged LZMA chunks
  always_ff @(posedge clk) begin
    if (dispatch_pop) begin
      queued_slot_q[0] <= queued_slot_q[1];
      queued_lane_q[0] <= queued_lane_q[1];
      queued_tag_q[0] <= queued_tag_q[1];
      queued_unpacked_q[0] <= queued_unpacked_q[1];
      queued_packed_q[0] <= queued_packed_q[1];
      queued_lc_q[0] <= queued_lc_q[1];
      queued_lp_q[0] <= queued_lp_q[1];
      queued_pb_q[0] <= queued_pb_q[1];
      queued_state_reset_q[0] <= queued_state_reset_q[1];
      queued_reach_q[0] <= queued_reach_q[1];
    end
    if (dispatch_push) begin
      if (dispatch_count_q == 2'd0 || (dispatch_count_q == 2'd1 && dispatch_pop)) begin
        queued_slot_q[0] <= chunk_slot_q;
        queued_lane_q[0] <= chunk_lane_q;
        queued_tag_q[0] <= chunk_tag_q;
        queued_unpacked_q[0] <= chunk_unpacked_q;
        queued_packed_q[0] <= chunk_packed_q;
        queued_lc_q[0] <= chunk_lc_q;
        queued_lp_q[0] <= chunk_lp_q;
        queued_pb_q[0] <= chunk_pb_q;
        queued_state_reset_q[0] <= chunk_state_reset_q;
        queued_reach_q[0] <= chunk_reach_q;
      end else begin
        queued_slot_q[1] <= chunk_slot_q;
        queued_lane_q[1] <= chunk_lane_q;
        queued_tag_q[1] <= chunk_tag_q;
        queued_unpacked_q[1] <= chunk_unpacked_q;
        queued_packed_q[1] <= chunk_packed_q;
        queued_lc_q[1] <= chunk_lc_q;
        queued_lp_q[1] <= chunk_lp_q;
        queued_pb_q[1] <= chunk_pb_q;
        queued_state_reset_q[1] <= chunk_state_reset_q;
        queued_reach_q[1] <= chunk_reach_q;
      end
    end
  end

  assign busy = in_packet_q || port_valid_q || head_valid || packet_open_q || dispatch_count_q != 2'd0;

endmodule
