// Copy unit

module lzd_copy_unit
  import lzd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [SLOT_W-1:0] start_slot,
  input  logic [TAG_W-1:0] start_chunk,
  input  logic [SIZE_W-1:0] start_unpacked,
  input  logic cancel,
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [1:0] cmd_kind,
  input  logic [7:0] cmd_byte,
  input  logic [LEN_W-1:0] cmd_len,
  input  logic [DIST_W-1:0] cmd_dist,
  output logic ctx_valid,
  output logic [7:0] ctx_prev,
  output logic [7:0] ctx_match,
  input  logic [ROWS_W-1:0] rows,
  input  logic [WORD_W:0] fetched_end,
  input  logic fetch_full,
  output logic request_valid,
  input  logic request_take,
  output logic [SLOT_W-1:0] request_slot,
  output logic [TAG_W-1:0] request_chunk,
  output logic [WORD_W-1:0] request_word,
  output logic [3:0] request_tag,
  input  logic response_valid,
  input  logic [3:0] response_tag,
  input  logic [63:0] response_data,
  output logic write_valid,
  input  logic write_take,
  output logic [WORD_W-1:0] write_word,
  output logic [63:0] write_data,
  output logic [7:0] write_mask,
  output logic write_last,
  output logic done,
  output logic error,
  output logic idle
);

  localparam int QUEUE_DEPTH = 4;
  localparam int COMMAND_W = 2 + 8 + LEN_W + DIST_W;
  localparam int TAIL_WORDS = 32;
  localparam int TAIL_BYTES = 8 * TAIL_WORDS;
  localparam int POSITION_W = 17;
  localparam int SOURCE_WORD_W = POSITION_W - 3;

  // Copy reads take tags 0 to 13 in a ring, and the two context bytes own tags 14 and 15.
  localparam int BULK_TAGS = 14;
  localparam logic [3:0] TAG_FIRST = 4'd14;
  localparam logic [3:0] TAG_SECOND = 4'd15;

  localparam logic [1:0] COMMAND_LITERAL = 2'd0;
  localparam logic [1:0] COMMAND_COPY = 2'd1;
  localparam logic [1:0] COMMAND_CONTEXT = 2'd2;

  typedef enum logic [1:0] {
    CONTEXT_IDLE,
    CONTEXT_MODULO,
    CONTEXT_PLAN,
    CONTEXT_LOOKUP
  } context_state_t;

  typedef enum logic [1:0] {
    BULK_IDLE,
    BULK_PLAN,
    BULK_WINDOW,
    BULK_TAIL
  } bulk_state_t;

  // Shift two source words so that lane i takes the byte at distance D.
  function automatic logic [63:0] funnel(input logic [63:0] low, input logic [63:0] high, input logic [2:0] shift);
    logic [127:0] both;
    both = {high, low};
    return both[8 * (8 - int'(shift)) +: 64];
  endfunction

  // Smallest multiple of a period below 8 that reaches 8.
  function automatic logic [3:0] period_multiple(input logic [2:0] period);
    case (period)
      3'd3: return 4'd9;
      3'd5: return 4'd10;
      3'd6: return 4'd12;
      3'd7: return 4'd14;
      default: return 4'd8;
    endcase
  endfunction

  logic active;
  context_state_t context_state;
  bulk_state_t bulk_state;

  // command queue: the context engine reads ahead, and the bulk engine frees entries
  logic [COMMAND_W-1:0] queue_entry [QUEUE_DEPTH];
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;
  logic [2:0] context_ahead;
  logic [1:0] context_index;
  logic context_available;
  logic bulk_available;
  logic context_done;
  logic bulk_pop;
  // The context engine only steps over literals, so their byte is not read here.
  // verilator lint_off UNUSEDSIGNAL
  logic [COMMAND_W-1:0] next_entry;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0] next_kind;
  logic [LEN_W-1:0] next_len;
  logic [DIST_W-1:0] next_dist;
  logic [1:0] head_kind;
  logic [7:0] head_byte;
  logic [LEN_W-1:0] head_len;
  logic [DIST_W-1:0] head_dist;

  assign cmd_ready = active && (queue_count != 3'(QUEUE_DEPTH));
  assign context_index = queue_read + context_ahead[1:0];
  assign context_available = queue_count > context_ahead;
  assign bulk_available = context_ahead != 3'd0;
  assign next_entry = queue_entry[context_index];
  assign next_kind = next_entry[COMMAND_W-1 -: 2];
  assign next_len = next_entry[DIST_W +: LEN_W];
  assign next_dist = next_entry[DIST_W-1:0];
  assign {head_kind, head_byte, head_len, head_dist} = queue_entry[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
      context_ahead <= 3'd0;
    end else if (start || cancel) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
      context_ahead <= 3'd0;
    end else begin
      queue_write <= queue_write + {1'b0, cmd_valid & cmd_ready};
      queue_read <= queue_read + {1'b0, bulk_pop};
      queue_count <= queue_count + {2'd0, cmd_valid & cmd_ready} - {2'd0, bulk_pop};
      context_ahead <= context_ahead + {2'd0, context_done} - {2'd0, bulk_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      queue_entry[queue_write] <= {cmd_kind, cmd_byte, cmd_len, cmd_dist};
    end
  end

  // chunk and output position
  logic [SLOT_W-1:0] own_slot;
  logic [TAG_W-1:0] own_chunk;
  logic [SIZE_W-1:0] chunk_left;
  logic [SIZE_W-1:0] position;
  logic [POSITION_W-1:0] produced;
  logic [2:0] lane_low;

  assign lane_low = position[2:0];
  assign produced = POSITION_W'(position);

  // tail buffer, one word for each of the last 32 output words
  logic [63:0] tail [TAIL_WORDS];
  logic [4:0] tail_low_address;
  logic [4:0] tail_high_address;
  logic [63:0] tail_low;
  logic [63:0] tail_high;
  logic context_uses_tail;
  logic [7:0] tail_distance;
  logic [POSITION_W-1:0] first_position;
  logic [POSITION_W-1:0] second_position;

  assign tail_low_address = context_uses_tail ? first_position[7:3] : position[7:3] - tail_distance[7:3] - 5'd1;
  assign tail_high_address = context_uses_tail ? second_position[7:3] : position[7:3] - tail_distance[7:3];
  assign tail_low = tail[tail_low_address];
  assign tail_high = tail[tail_high_address];

  // context engine: the last byte of a copy and the byte after its source, in command order
  logic [SIZE_W-1:0] context_position;
  logic [1:0] context_kind;
  logic [LEN_W-1:0] context_len;
  logic [DIST_W-1:0] context_dist;
  logic modulo_used;
  logic [8:0] modulo_remainder;
  logic [17:0] modulo_divisor;
  logic [2:0] modulo_cycle;
  logic need_modulo;
  logic first_known;
  logic second_known;
  logic first_asked;
  logic second_asked;
  logic [7:0] first_byte;
  logic [7:0] second_byte;

  assign need_modulo = (next_kind == COMMAND_COPY) && (DIST_W'(next_len) > next_dist);

  // two steps of restoring division a cycle, from the divisor shifted by 9
  logic [8:0] modulo_step;
  logic [8:0] modulo_next;

  assign modulo_step = ({9'd0, modulo_remainder} >= modulo_divisor) ? modulo_remainder - modulo_divisor[8:0] : modulo_remainder;
  assign modulo_next = ({9'd0, modulo_step} >= {1'b0, modulo_divisor[17:1]}) ? modulo_step - modulo_divisor[9:1] : modulo_step;

  // positions of the two bytes, reduced by the period inside an overlapping copy
  logic [POSITION_W-1:0] context_start;
  logic [POSITION_W-1:0] context_distance;
  logic [POSITION_W-1:0] context_base;
  logic [8:0] first_offset;
  logic [8:0] second_offset;
  logic [POSITION_W-1:0] plan_first;
  logic [POSITION_W-1:0] plan_second;

  assign context_start = POSITION_W'(context_position);
  assign context_distance = POSITION_W'(context_dist);
  assign context_base = context_start - context_distance;
  assign first_offset = modulo_used ? modulo_remainder : context_len - 9'd1;
  assign second_offset = (POSITION_W'(first_offset) + 1'b1 == context_distance) ? 9'd0 : first_offset + 9'd1;
  assign plan_first = (context_kind == COMMAND_CONTEXT) ? context_start - 1'b1 : context_base + POSITION_W'(first_offset);
  assign plan_second = (context_kind == COMMAND_CONTEXT) ? context_base : context_base + POSITION_W'(second_offset);

  // A byte is taken from the tail while it is among the last 256 written, else from the window.
  logic first_written;
  logic second_written;
  logic first_in_tail;
  logic second_in_tail;
  logic first_from_tail;
  logic second_from_tail;
  logic first_ask;
  logic second_ask;
  logic first_load;
  logic second_load;
  logic context_lookup;

  assign context_lookup = context_state == CONTEXT_LOOKUP;
  assign first_written = $signed(first_position) < $signed(produced);
  assign second_written = $signed(second_position) < $signed(produced);
  assign first_in_tail = !first_position[POSITION_W-1] && (first_position + POSITION_W'(TAIL_BYTES) >= produced);
  assign second_in_tail = !second_position[POSITION_W-1] && (second_position + POSITION_W'(TAIL_BYTES) >= produced);
  assign first_from_tail = context_lookup && !first_known && first_written && first_in_tail;
  assign second_from_tail = context_lookup && !second_known && second_written && second_in_tail;
  assign first_ask = context_lookup && !first_known && !first_asked && first_written && !first_in_tail;
  assign second_ask = context_lookup && !second_known && !second_asked && second_written && !second_in_tail;
  assign context_uses_tail = first_from_tail | second_from_tail;

  logic first_now;
  logic second_now;
  logic [7:0] first_value;
  logic [7:0] second_value;
  logic context_send;

  always_comb begin
    first_now = 1'b1;
    second_now = 1'b1;
    first_value = first_byte;
    second_value = second_byte;
    if (first_from_tail) begin
      first_value = tail_low[8*first_position[2:0] +: 8];
    end else if (response_valid && response_tag == TAG_FIRST) begin
      first_value = response_data[8*first_position[2:0] +: 8];
    end else begin
      first_now = 1'b0;
    end
    if (second_from_tail) begin
      second_value = tail_high[8*second_position[2:0] +: 8];
    end else if (response_valid && response_tag == TAG_SECOND) begin
      second_value = response_data[8*second_position[2:0] +: 8];
    end else begin
      second_now = 1'b0;
    end
  end

  assign context_send = context_lookup && (first_known || first_now) && (second_known || second_now);
  assign context_done = active && ((context_state == CONTEXT_IDLE && context_available && next_kind == COMMAND_LITERAL) || context_send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_state <= CONTEXT_IDLE;
      ctx_valid <= 1'b0;
    end else if (start || cancel) begin
      context_state <= CONTEXT_IDLE;
      ctx_valid <= 1'b0;
    end else begin
      ctx_valid <= context_send;
      case (context_state)
        CONTEXT_IDLE: begin
          if (active && context_available && next_kind != COMMAND_LITERAL) begin
            context_state <= need_modulo ? CONTEXT_MODULO : CONTEXT_PLAN;
          end
        end
        CONTEXT_MODULO: begin
          if (modulo_cycle == 3'd4) begin
            context_state <= CONTEXT_PLAN;
          end
        end
        CONTEXT_PLAN: context_state <= CONTEXT_LOOKUP;
        CONTEXT_LOOKUP: begin
          if (context_send) begin
            context_state <= CONTEXT_IDLE;
          end
        end
        default: context_state <= CONTEXT_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      context_position <= '0;
    end else if (context_state == CONTEXT_IDLE && context_available && next_kind == COMMAND_LITERAL) begin
      context_position <= context_position + 1'b1;
    end else if (context_send) begin
      context_position <= context_position + SIZE_W'(context_len);
    end

    if (context_state == CONTEXT_IDLE && context_available) begin
      context_kind <= next_kind;
      context_len <= (next_kind == COMMAND_COPY) ? next_len : '0;
      context_dist <= next_dist;
      modulo_used <= need_modulo;
      modulo_remainder <= next_len - 9'd1;
      modulo_divisor <= {next_dist[8:0], 9'd0};
      modulo_cycle <= 3'd0;
    end

    if (context_state == CONTEXT_MODULO) begin
      modulo_remainder <= modulo_next;
      modulo_divisor <= {2'd0, modulo_divisor[17:2]};
      modulo_cycle <= modulo_cycle + 3'd1;
    end

    if (context_state == CONTEXT_PLAN) begin
      first_position <= plan_first;
      second_position <= plan_second;
      first_known <= 1'b0;
      second_known <= 1'b0;
      first_asked <= 1'b0;
      second_asked <= 1'b0;
    end else begin
      if (first_now) begin
        first_known <= 1'b1;
        first_byte <= first_value;
      end
      if (second_now) begin
        second_known <= 1'b1;
        second_byte <= second_value;
      end
      if (first_ask && first_load) begin
        first_asked <= 1'b1;
      end
      if (second_ask && second_load) begin
        second_asked <= 1'b1;
      end
    end

    if (context_send) begin
      ctx_prev <= first_value;
      ctx_match <= second_value;
    end
  end

  // bulk engine: the copy itself
  logic [LEN_W-1:0] bulk_len;
  logic [DIST_W-1:0] bulk_dist;
  logic [LEN_W-1:0] tail_len;
  logic [LEN_W-1:0] piece_left;
  logic [2:0] short_left;
  logic [2:0] short_step;
  logic [2:0] short_after;

  // read buffer of the copy's source words, placed by tag
  logic [63:0] buffer_data [BULK_TAGS];
  logic [BULK_TAGS-1:0] buffer_valid;
  logic [3:0] issue_index;
  logic [3:0] pop_index;
  logic [3:0] buffer_count;
  logic [63:0] head_data;
  logic head_ready;
  logic window_pop;

  assign head_data = buffer_data[pop_index];
  assign head_ready = buffer_valid[pop_index];

  // current output word and the word waiting for the write port
  logic [63:0] word_data;
  logic pending_valid;
  logic [WORD_W-1:0] pending_word;
  logic [63:0] pending_data;
  logic [7:0] pending_mask;
  logic pending_last;
  logic pending_free;

  assign pending_free = ~pending_valid | write_take;

  // bytes produced this cycle
  logic [3:0] lane_room;
  logic [3:0] lane_limit;
  logic [3:0] lane_count;
  logic [2:0] lane_high;
  logic [7:0] lane_mask;
  logic [7:0] filled_mask;
  logic [63:0] lane_data;
  logic [63:0] merged_word;
  logic word_end;
  logic chunk_end;
  logic completes;
  logic can_produce;
  logic produce;
  logic piece_end;
  logic window_need_low;
  logic window_need_high;
  logic [63:0] previous_word;
  logic previous_valid;

  assign lane_room = 4'd8 - {1'b0, lane_low};

  // A short period may only take bytes that are already written.
  always_comb begin
    lane_limit = lane_room;
    if (bulk_state == BULK_TAIL && short_left != 3'd0 && {1'b0, short_step} < lane_room) begin
      lane_limit = {1'b0, short_step};
    end
    lane_count = lane_limit;
    if (piece_left < {5'd0, lane_limit}) begin
      lane_count = piece_left[3:0];
    end
    if (bulk_state == BULK_IDLE) begin
      lane_count = 4'd1;
    end
  end

  assign lane_high = lane_low + lane_count[2:0] - 3'd1;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_mask[lane] = (lane[2:0] >= lane_low) && (lane[2:0] <= lane_high);
      filled_mask[lane] = lane[2:0] <= lane_high;
    end
  end

  always_comb begin
    case (bulk_state)
      BULK_WINDOW: lane_data = funnel(previous_word, head_data, bulk_dist[2:0]);
      BULK_TAIL: lane_data = funnel(tail_low, tail_high, tail_distance[2:0]);
      default: lane_data = {8{head_byte}};
    endcase
    for (int lane = 0; lane < 8; lane++) begin
      merged_word[8*lane +: 8] = lane_mask[lane] ? lane_data[8*lane +: 8] : word_data[8*lane +: 8];
    end
  end

  assign word_end = lane_high == 3'd7;
  assign chunk_end = chunk_left == {9'd0, lane_count};
  assign completes = word_end | chunk_end;
  assign can_produce = ~completes | pending_free;

  // window pieces: the low source word is held, the high one is the buffer head
  assign window_need_low = lane_low < bulk_dist[2:0];
  assign window_need_high = lane_high >= bulk_dist[2:0];

  always_comb begin
    produce = 1'b0;
    window_pop = 1'b0;
    case (bulk_state)
      BULK_IDLE: produce = active && bulk_available && (head_kind == COMMAND_LITERAL) && can_produce;
      BULK_WINDOW: begin
        if (window_need_low && !previous_valid) begin
          window_pop = head_ready;
        end else if (window_need_high) begin
          produce = head_ready && can_produce;
          window_pop = produce;
        end else begin
          produce = can_produce;
        end
      end
      BULK_TAIL: produce = can_produce && !context_uses_tail;
      default: produce = 1'b0;
    endcase
  end

  assign piece_end = {5'd0, lane_count} == piece_left;
  assign bulk_pop = active && (bulk_state == BULK_IDLE) && bulk_available && (head_kind != COMMAND_LITERAL || produce);

  // Bytes of earlier chunks, and bytes older than the tail, come through window reads.
  logic [POSITION_W-1:0] bulk_start;
  logic [POSITION_W-1:0] bulk_distance;
  logic [POSITION_W-1:0] bulk_base;
  logic [POSITION_W-1:0] before_chunk;
  logic [LEN_W-1:0] plan_window_len;
  logic [LEN_W-1:0] plan_tail_len;
  logic [3:0] short_total;
  logic [2:0] plan_short;
  logic [2:0] later_short;
  // The byte bits of the last source position are not needed, only its word.
  // verilator lint_off UNUSEDSIGNAL
  logic [POSITION_W-1:0] copy_end;
  logic [POSITION_W-1:0] plan_bulk_end;
  // verilator lint_on UNUSEDSIGNAL

  assign bulk_start = POSITION_W'(position);
  assign bulk_distance = POSITION_W'(bulk_dist);
  assign bulk_base = bulk_start - bulk_distance;
  assign before_chunk = bulk_distance - bulk_start;

  always_comb begin
    if (bulk_distance > POSITION_W'(TAIL_BYTES)) begin
      plan_window_len = bulk_len;
    end else if (before_chunk[POSITION_W-1] || before_chunk == '0) begin
      plan_window_len = '0;
    end else if (before_chunk < POSITION_W'(bulk_len)) begin
      plan_window_len = before_chunk[LEN_W-1:0];
    end else begin
      plan_window_len = bulk_len;
    end
  end

  // Short periods run at their own distance until a multiple of at least 8 is reached.
  assign plan_tail_len = bulk_len - plan_window_len;
  // The window piece ends with the copy, or at the chunk start when the tail takes over there.
  assign copy_end = bulk_base + POSITION_W'(bulk_len) - 1'b1;
  assign plan_bulk_end = (bulk_distance > POSITION_W'(TAIL_BYTES) || copy_end[POSITION_W-1]) ? copy_end : '1;
  assign short_total = period_multiple(bulk_dist[2:0]) - {1'b0, bulk_dist[2:0]};
  assign plan_short = (bulk_dist >= DIST_W'(8)) ? 3'd0 : (plan_tail_len < LEN_W'(short_total)) ? plan_tail_len[2:0] : short_total[2:0];
  assign later_short = (bulk_dist >= DIST_W'(8)) ? 3'd0 : (tail_len < LEN_W'(short_total)) ? tail_len[2:0] : short_total[2:0];

  // bytes that a short period may take in one cycle, kept ahead in a register
  function automatic logic [2:0] step_of(input logic [2:0] left, input logic [2:0] period);
    return (left < period) ? left : period;
  endfunction

  assign short_after = short_left - lane_count[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      bulk_state <= BULK_IDLE;
      position <= '0;
      chunk_left <= '0;
      pending_valid <= 1'b0;
      error <= 1'b0;
      previous_valid <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      bulk_state <= BULK_IDLE;
      position <= '0;
      chunk_left <= start_unpacked;
      pending_valid <= 1'b0;
      error <= 1'b0;
    end else if (cancel) begin
      active <= 1'b0;
      bulk_state <= BULK_IDLE;
      pending_valid <= 1'b0;
      // Clear the error with the chunk, because the lane reads it from the cycle of its next start.
      error <= 1'b0;
    end else begin
      // output position and the word for the write port
      if (produce) begin
        position <= position + {9'd0, lane_count};
        chunk_left <= chunk_left - {9'd0, lane_count};
      end
      if (produce && completes) begin
        pending_valid <= 1'b1;
      end else if (write_take) begin
        pending_valid <= 1'b0;
      end

      // A write that waits on unread packed bytes while the input FIFO is full can never go.
      if (pending_valid && !write_valid && fetch_full) begin
        error <= 1'b1;
      end

      if (window_pop) begin
        previous_valid <= 1'b1;
      end

      case (bulk_state)
        BULK_IDLE: begin
          if (bulk_pop && head_kind == COMMAND_COPY) begin
            bulk_state <= BULK_PLAN;
          end
        end
        BULK_PLAN: begin
          previous_valid <= 1'b0;
          bulk_state <= (plan_window_len != '0) ? BULK_WINDOW : BULK_TAIL;
        end
        BULK_WINDOW: begin
          if (produce && piece_end) begin
            bulk_state <= (tail_len != '0) ? BULK_TAIL : BULK_IDLE;
          end
        end
        BULK_TAIL: begin
          if (produce && piece_end) begin
            bulk_state <= BULK_IDLE;
          end
        end
        default: bulk_state <= BULK_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      own_slot <= start_slot;
      own_chunk <= start_chunk;
    end

    if (bulk_state == BULK_IDLE) begin
      bulk_len <= head_len;
      bulk_dist <= head_dist;
    end

    // pieces of the copy: window first, then tail
    if (bulk_state == BULK_PLAN) begin
      tail_len <= plan_tail_len;
      piece_left <= (plan_window_len != '0) ? plan_window_len : plan_tail_len;
      tail_distance <= bulk_dist[7:0];
      short_left <= plan_short;
      short_step <= step_of(plan_short, bulk_dist[2:0]);
    end else if (bulk_state == BULK_WINDOW && produce && piece_end) begin
      piece_left <= tail_len;
      short_left <= later_short;
      short_step <= step_of(later_short, bulk_dist[2:0]);
    end else if (produce && bulk_state != BULK_IDLE) begin
      piece_left <= piece_left - {5'd0, lane_count};
    end

    if (bulk_state == BULK_TAIL && produce && short_left != 3'd0) begin
      short_left <= short_after;
      short_step <= step_of(short_after, bulk_dist[2:0]);
      if (short_left == lane_count[2:0]) begin
        tail_distance <= {4'd0, period_multiple(bulk_dist[2:0])};
      end
    end

    if (window_pop) begin
      previous_word <= head_data;
    end
  end

  // output word assembly and the tail
  always_ff @(posedge clk) begin
    if (produce) begin
      word_data <= merged_word;
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_mask[lane]) begin
          tail[position[7:3]][8*lane +: 8] <= lane_data[8*lane +: 8];
        end
      end
    end
    if (produce && completes) begin
      pending_word <= position[OFFSET_W-1:3];
      pending_data <= merged_word;
      pending_mask <= filled_mask;
      pending_last <= chunk_end;
    end
  end

  // in-place check: a row may be written only once all of its packed bytes have returned
  logic [WORD_W:0] pending_row_end;

  assign pending_row_end = {1'b0, pending_word[WORD_W-1:1], 1'b0} + (WORD_W + 1)'(2);
  assign write_valid = pending_valid && (fetched_end >= pending_row_end);
  assign write_word = pending_word;
  assign write_data = pending_data;
  assign write_mask = pending_mask;
  assign write_last = pending_last;

  // reads: the context bytes first, then the copy's source words in order
  logic bulk_pending;
  logic [SOURCE_WORD_W-1:0] issue_word;
  logic [SOURCE_WORD_W-1:0] issue_last;
  logic [4:0] outstanding;
  logic bulk_load;
  logic request_free;
  logic [SOURCE_WORD_W-1:0] item_word;
  logic [3:0] item_tag;
  logic [2:0] item_back;
  logic [SLOT_W-1:0] item_slot;
  logic [TAG_W-1:0] item_chunk;
  logic [4:0] item_chunk_index;

  // Only the own chunk's words wait for the reported row count.
  function automatic logic row_allowed(input logic [SOURCE_WORD_W-2:0] row, input logic [ROWS_W-1:0] reported);
    return row[SOURCE_WORD_W-2:ROW_W] != '0 || ({1'b0, row[ROW_W-1:0]} < reported);
  endfunction

  assign request_free = ~request_valid | request_take;
  assign first_load = active && request_free && first_ask && row_allowed(first_position[POSITION_W-1:4], rows);
  assign second_load = active && request_free && !first_load && second_ask && row_allowed(second_position[POSITION_W-1:4], rows);
  assign bulk_load = active && request_free && !first_load && !second_load && bulk_pending
    && row_allowed(issue_word[SOURCE_WORD_W-1:1], rows) && (buffer_count != 4'(BULK_TAGS));

  always_comb begin
    if (first_load) begin
      item_word = first_position[POSITION_W-1:3];
      item_tag = TAG_FIRST;
    end else if (second_load) begin
      item_word = second_position[POSITION_W-1:3];
      item_tag = TAG_SECOND;
    end else begin
      item_word = issue_word;
      item_tag = issue_index;
    end
  end

  // Count the slot and the tag back by their own moduli, never from a wider count.
  assign item_chunk_index = item_word[SOURCE_WORD_W-1:WORD_W];
  assign item_back = 3'(-item_chunk_index);
  assign item_slot = (own_slot >= SLOT_W'(item_back)) ? own_slot - SLOT_W'(item_back) : own_slot + SLOT_W'(SLOTS) - SLOT_W'(item_back);
  assign item_chunk = (own_chunk >= TAG_W'(item_back)) ? own_chunk - TAG_W'(item_back) : own_chunk + TAG_W'(TAG_MOD) - TAG_W'(item_back);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bulk_pending <= 1'b0;
      request_valid <= 1'b0;
      issue_index <= '0;
      pop_index <= '0;
      buffer_count <= '0;
      outstanding <= '0;
      buffer_valid <= '0;
    end else begin
      outstanding <= outstanding + {4'd0, request_valid & request_take} - {4'd0, response_valid};

      if (start || cancel) begin
        bulk_pending <= 1'b0;
        request_valid <= 1'b0;
      end else begin
        if (first_load || second_load || bulk_load) begin
          request_valid <= 1'b1;
        end else if (request_take) begin
          request_valid <= 1'b0;
        end
        if (bulk_state == BULK_PLAN) begin
          bulk_pending <= plan_window_len != '0;
        end else if (bulk_load && issue_word == issue_last) begin
          bulk_pending <= 1'b0;
        end
      end

      if (start) begin
        issue_index <= '0;
        pop_index <= '0;
        buffer_count <= '0;
      end else begin
        if (bulk_load) begin
          issue_index <= (issue_index == 4'(BULK_TAGS - 1)) ? 4'd0 : issue_index + 4'd1;
        end
        if (window_pop) begin
          pop_index <= (pop_index == 4'(BULK_TAGS - 1)) ? 4'd0 : pop_index + 4'd1;
        end
        buffer_count <= buffer_count + {3'd0, bulk_load} - {3'd0, window_pop};
      end

      for (int index = 0; index < BULK_TAGS; index++) begin
        if (start) begin
          buffer_valid[index] <= 1'b0;
        end else if (response_valid && response_tag == index[3:0]) begin
          buffer_valid[index] <= 1'b1;
        end else if (window_pop && pop_index == index[3:0]) begin
          buffer_valid[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bulk_state == BULK_PLAN) begin
      issue_word <= bulk_base[POSITION_W-1:3];
      issue_last <= plan_bulk_end[POSITION_W-1:3];
    end else if (bulk_load) begin
      issue_word <= issue_word + 1'b1;
    end

    if (first_load || second_load || bulk_load) begin
      request_slot <= item_slot;
      request_chunk <= item_chunk;
      request_word <= item_word[WORD_W-1:0];
      request_tag <= item_tag;
    end

    if (response_valid && response_tag < 4'(BULK_TAGS)) begin
      buffer_data[response_tag] <= response_data;
    end
  end

  assign done = active && (bulk_state == BULK_IDLE) && (context_state == CONTEXT_IDLE) && (chunk_left == '0)
    && (queue_count == 3'd0) && !pending_valid;
  assign idle = outstanding == 5'd0;

endmodule
