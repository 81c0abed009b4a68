// Lane partition

module lzd_lane
  import lzd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out,
  input  logic dsp_valid,
  output logic dsp_ready,
  input  logic [SLOT_W-1:0] dsp_slot,
  input  logic [TAG_W-1:0] dsp_chunk,
  input  logic [SIZE_W-1:0] dsp_unpacked,
  input  logic [SIZE_W-1:0] dsp_packed,
  input  logic [1:0] dsp_lc,
  input  logic [1:0] dsp_lp,
  input  logic [2:0] dsp_pb,
  input  logic dsp_state_reset,
  input  logic [REACH_W-1:0] dsp_reach,
  input  logic dsp_abort,
  input  logic [ROWS_W-1:0] dsp_rows,
  output logic sts_valid,
  output logic [3:0] sts_code,
  output logic hrd_valid,
  input  logic hrd_ready,
  output logic hrd_class,
  output logic [SLOT_W-1:0] hrd_slot,
  output logic [TAG_W-1:0] hrd_chunk,
  output logic [WORD_W-1:0] hrd_word,
  output logic [RTAG_W-1:0] hrd_tag,
  output logic hwr_valid,
  input  logic hwr_ready,
  output logic [SLOT_W-1:0] hwr_slot,
  output logic [TAG_W-1:0] hwr_chunk,
  output logic [WORD_W-1:0] hwr_word,
  output logic [63:0] hwr_data,
  output logic [7:0] hwr_mask,
  output logic hwr_last,
  input  logic hrsp_valid,
  input  logic [RTAG_W-1:0] hrsp_tag,
  input  logic [63:0] hrsp_data,
  input  logic brd_valid,
  output logic brd_ready,
  input  logic brd_half,
  input  logic [WORD_W-1:0] brd_word,
  input  logic [SRC_W-1:0] brd_src,
  input  logic [RTAG_W-1:0] brd_tag,
  input  logic bwr_valid,
  output logic bwr_ready,
  input  logic bwr_half,
  input  logic [WORD_W-1:0] bwr_word,
  input  logic [63:0] bwr_data,
  input  logic [7:0] bwr_mask,
  input  logic [1:0] bwr_kind,
  input  logic [TAG_W-1:0] bwr_chunk,
  input  logic bwr_last,
  output logic brsp_valid,
  input  logic brsp_ready,
  output logic [SRC_W-1:0] brsp_src,
  output logic [RTAG_W-1:0] brsp_tag,
  output logic [63:0] brsp_data,
  output logic [2*TAG_W-1:0] bptr_chunk,
  output logic [2*ROWS_W-1:0] bptr_rows,
  output logic [1:0] bptr_staged
);

  localparam int READ_W = 1 + SLOT_W + TAG_W + WORD_W + RTAG_W;
  localparam int WRITE_W = SLOT_W + TAG_W + WORD_W + 64 + 8 + 1;

  typedef enum logic [1:0] {
    LANE_IDLE,
    LANE_RUN,
    LANE_FLUSH
  } lane_state_t;

  // local copy of the reset
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // The chain is stitched after placement. Until then this flop carries scan_in to scan_out.
  logic scan_hold;

  always_ff @(posedge clk) begin
    scan_hold <= scan_in;
  end

  assign scan_out = scan_hold;

  // port registers of the inputs without a handshake
  logic abort_in;
  logic [ROWS_W-1:0] rows_in;
  logic response_in;
  logic [RTAG_W-1:0] response_tag;
  logic [63:0] response_data;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      abort_in <= 1'b0;
      response_in <= 1'b0;
    end else begin
      abort_in <= dsp_abort;
      response_in <= hrsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rows_in <= dsp_rows;
    response_tag <= hrsp_tag;
    response_data <= hrsp_data;
  end

  // dispatch
  lane_state_t state;
  logic ready;
  logic take;
  logic start;
  logic [SLOT_W-1:0] chunk_slot;
  logic [TAG_W-1:0] chunk_tag;
  logic [SIZE_W-1:0] chunk_unpacked;
  logic [SIZE_W-1:0] chunk_packed;
  logic [1:0] chunk_lc;
  logic [1:0] chunk_lp;
  logic [2:0] chunk_pb;
  logic chunk_state_reset;
  logic [REACH_W-1:0] chunk_reach;

  assign take = dsp_valid & ready;
  assign dsp_ready = ready;

  always_ff @(posedge clk) begin
    if (take) begin
      chunk_slot <= dsp_slot;
      chunk_tag <= dsp_chunk;
      chunk_unpacked <= dsp_unpacked;
      chunk_packed <= dsp_packed;
      chunk_lc <= dsp_lc;
      chunk_lp <= dsp_lp;
      chunk_pb <= dsp_pb;
      chunk_state_reset <= dsp_state_reset;
      chunk_reach <= dsp_reach;
    end
  end

  // units
  logic decoder_busy;
  logic decoder_in_valid;
  logic [7:0] decoder_in_data;
  logic decoder_in_ready;
  logic command_valid;
  logic command_ready;
  logic [1:0] command_kind;
  logic [7:0] command_byte;
  logic [LEN_W-1:0] command_len;
  logic [DIST_W-1:0] command_dist;
  logic context_valid;
  logic [7:0] context_prev;
  logic [7:0] context_match;
  logic decoder_done;
  logic [3:0] decoder_code;

  logic fetch_request_valid;
  logic fetch_request_take;
  logic [WORD_W-1:0] fetch_request_word;
  logic [3:0] fetch_request_tag;
  logic [WORD_W:0] fetched_end;
  logic fetch_full;
  logic fetch_idle;

  logic copy_request_valid;
  logic copy_request_take;
  logic [SLOT_W-1:0] copy_request_slot;
  logic [TAG_W-1:0] copy_request_chunk;
  logic [WORD_W-1:0] copy_request_word;
  logic [3:0] copy_request_tag;
  logic copy_write_valid;
  logic copy_write_take;
  logic [WORD_W-1:0] copy_write_word;
  logic [63:0] copy_write_data;
  logic [7:0] copy_write_mask;
  logic copy_write_last;
  logic copy_done;
  logic copy_error;
  logic copy_idle;

  // chunk sequence
  logic decoded;
  logic abort_seen;
  logic report;
  logic [3:0] report_code;
  logic stop;
  logic stop_abort;
  logic stop_error;
  logic finish;
  logic settled;
  logic unit_abort;
  logic decoder_abort;
  logic read_empty;
  logic write_empty;

  // An abort that meets the start pulse is held for one cycle, so that no unit sees both.
  assign stop_abort = (abort_in | abort_seen) & ~start;
  assign stop_error = copy_error | (decoder_done & (decoder_code != ERR_NONE));
  assign stop = (state == LANE_RUN) & (stop_abort | stop_error);
  assign finish = (state == LANE_RUN) & ~stop & decoded & ~decoder_busy & copy_done & write_empty;
  assign settled = (state == LANE_FLUSH) & fetch_idle & copy_idle & read_empty & write_empty;
  assign unit_abort = stop;
  assign decoder_abort = (state == LANE_RUN) & (stop_abort | copy_error);

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      state <= LANE_IDLE;
      ready <= 1'b0;
      start <= 1'b0;
      decoded <= 1'b0;
      abort_seen <= 1'b0;
      report <= 1'b0;
      sts_valid <= 1'b0;
    end else begin
      start <= take;
      sts_valid <= 1'b0;
      case (state)
        LANE_IDLE: begin
          ready <= ~take;
          decoded <= 1'b0;
          abort_seen <= 1'b0;
          if (take) begin
            state <= LANE_RUN;
          end
        end
        LANE_RUN: begin
          ready <= 1'b0;
          abort_seen <= abort_in & start;
          if (decoder_done && decoder_code == ERR_NONE) begin
            decoded <= 1'b1;
          end
          if (stop) begin
            state <= LANE_FLUSH;
            report <= ~stop_abort;
          end else if (finish) begin
            state <= LANE_FLUSH;
            report <= 1'b1;
          end
        end
        LANE_FLUSH: begin
          if (abort_in) begin
            report <= 1'b0;
          end
          if (settled) begin
            state <= LANE_IDLE;
            ready <= 1'b1;
            sts_valid <= report & ~abort_in;
          end
        end
        default: state <= LANE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      report_code <= ERR_NONE;
    end else if (state == LANE_RUN) begin
      if (stop && copy_error) begin
        report_code <= ERR_IN_PLACE;
      end else if (stop) begin
        report_code <= decoder_code;
      end else if (finish) begin
        report_code <= ERR_NONE;
      end
    end
  end

  assign sts_code = report_code;

  // symbol decoder
  lzd_symbol_decoder u_decoder (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .start_valid(start),
    .start_unpacked(chunk_unpacked),
    .start_packed(chunk_packed),
    .start_lc(chunk_lc),
    .start_lp(chunk_lp),
    .start_pb(chunk_pb),
    .start_state_reset(chunk_state_reset),
    .start_reach(chunk_reach),
    .abort(decoder_abort),
    .busy(decoder_busy),
    .in_valid(decoder_in_valid),
    .in_data(decoder_in_data),
    .in_ready(decoder_in_ready),
    .cmd_valid(command_valid),
    .cmd_ready(command_ready),
    .cmd_kind(command_kind),
    .cmd_byte(command_byte),
    .cmd_len(command_len),
    .cmd_dist(command_dist),
    .ctx_valid(context_valid),
    .ctx_prev(context_prev),
    .ctx_match(context_match),
    .done_valid(decoder_done),
    .done_code(decoder_code)
  );

  // input fetch
  lzd_input_fetch u_fetch (
    .clk(clk),
    .rst_n(lane_rst_n),
    .start(start),
    .start_packed(chunk_packed),
    .cancel(unit_abort),
    .request_valid(fetch_request_valid),
    .request_take(fetch_request_take),
    .request_word(fetch_request_word),
    .request_tag(fetch_request_tag),
    .response_valid(response_in & (response_tag[RTAG_W-1] == CLASS_FETCH)),
    .response_tag(response_tag[2:0]),
    .response_data(response_data),
    .in_valid(decoder_in_valid),
    .in_data(decoder_in_data),
    .in_ready(decoder_in_ready),
    .fetched_end(fetched_end),
    .full(fetch_full),
    .idle(fetch_idle)
  );

  // copy unit
  lzd_copy_unit u_copy (
    .clk(clk),
    .rst_n(lane_rst_n),
    .start(start),
    .start_slot(chunk_slot),
    .start_chunk(chunk_tag),
    .start_unpacked(chunk_unpacked),
    .cancel(unit_abort),
    .cmd_valid(command_valid),
    .cmd_ready(command_ready),
    .cmd_kind(command_kind),
    .cmd_byte(command_byte),
    .cmd_len(command_len),
    .cmd_dist(command_dist),
    .ctx_valid(context_valid),
    .ctx_prev(context_prev),
    .ctx_match(context_match),
    .rows(rows_in),
    .fetched_end(fetched_end),
    .fetch_full(fetch_full),
    .request_valid(copy_request_valid),
    .request_take(copy_request_take),
    .request_slot(copy_request_slot),
    .request_chunk(copy_request_chunk),
    .request_word(copy_request_word),
    .request_tag(copy_request_tag),
    .response_valid(response_in & (response_tag[RTAG_W-1] == CLASS_COPY)),
    .response_tag(response_tag[3:0]),
    .response_data(response_data),
    .write_valid(copy_write_valid),
    .write_take(copy_write_take),
    .write_word(copy_write_word),
    .write_data(copy_write_data),
    .write_mask(copy_write_mask),
    .write_last(copy_write_last),
    .done(copy_done),
    .error(copy_error),
    .idle(copy_idle)
  );

  // Window read port: the fetch goes first, because the decoder stalls when its FIFO runs dry.
  // The ready pin only selects between next states made ahead, and a spare entry takes the
  // request that arrives while the port register is held.
  logic read_out_valid;
  logic read_spare_valid;
  logic read_push;
  logic [READ_W-1:0] read_push_data;
  logic [READ_W-1:0] read_out;
  logic [READ_W-1:0] read_spare;
  logic [READ_W-1:0] read_next;
  logic [READ_W-1:0] read_held;

  assign fetch_request_take = (state == LANE_RUN) & ~read_spare_valid & fetch_request_valid;
  assign copy_request_take = (state == LANE_RUN) & ~read_spare_valid & copy_request_valid & ~fetch_request_valid;
  assign read_push = fetch_request_take | copy_request_take;
  assign read_push_data = fetch_request_take
    ? {CLASS_FETCH, chunk_slot, chunk_tag, fetch_request_word, CLASS_FETCH, fetch_request_tag}
    : {CLASS_COPY, copy_request_slot, copy_request_chunk, copy_request_word, CLASS_COPY, copy_request_tag};
  assign read_empty = ~read_out_valid & ~read_spare_valid;

  assign read_next = read_spare_valid ? read_spare : read_push_data;
  assign read_held = read_out_valid ? read_out : read_next;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      read_out_valid <= 1'b0;
      read_spare_valid <= 1'b0;
    end else begin
      read_out_valid <= hrd_ready ? (read_spare_valid | read_push) : (read_out_valid | read_spare_valid | read_push);
      read_spare_valid <= hrd_ready ? 1'b0 : read_out_valid & (read_spare_valid | read_push);
    end
  end

  always_ff @(posedge clk) begin
    read_out <= hrd_ready ? read_next : read_held;
    if (!read_spare_valid) begin
      read_spare <= read_push_data;
    end
  end

  assign hrd_valid = read_out_valid;
  assign {hrd_class, hrd_slot, hrd_chunk, hrd_word, hrd_tag} = read_out;

  // window write port
  logic write_out_valid;
  logic write_spare_valid;
  logic write_push;
  logic [WRITE_W-1:0] write_push_data;
  logic [WRITE_W-1:0] write_out;
  logic [WRITE_W-1:0] write_spare;
  logic [WRITE_W-1:0] write_next;
  logic [WRITE_W-1:0] write_held;

  assign copy_write_take = (state == LANE_RUN) & ~write_spare_valid & copy_write_valid;
  assign write_push = copy_write_take;
  assign write_push_data = {chunk_slot, chunk_tag, copy_write_word, copy_write_data, copy_write_mask, copy_write_last};
  assign write_empty = ~write_out_valid & ~write_spare_valid;

  assign write_next = write_spare_valid ? write_spare : write_push_data;
  assign write_held = write_out_valid ? write_out : write_next;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      write_out_valid <= 1'b0;
      write_spare_valid <= 1'b0;
    end else begin
      write_out_valid <= hwr_ready ? (write_spare_valid | write_push) : (write_out_valid | write_spare_valid | write_push);
      write_spare_valid <= hwr_ready ? 1'b0 : write_out_valid & (write_spare_valid | write_push);
    end
  end

  always_ff @(posedge clk) begin
    write_out <= hwr_ready ? write_next : write_held;
    if (!write_spare_valid) begin
      write_spare <= write_push_data;
    end
  end

  assign hwr_valid = write_out_valid;
  assign {hwr_slot, hwr_chunk, hwr_word, hwr_data, hwr_mask, hwr_last} = write_out;

  // bank
  lzd_bank u_bank (
    .clk(clk),
    .rst_n(lane_rst_n),
    .brd_valid(brd_valid),
    .brd_ready(brd_ready),
    .brd_half(brd_half),
    .brd_word(brd_word),
    .brd_src(brd_src),
    .brd_tag(brd_tag),
    .bwr_valid(bwr_valid),
    .bwr_ready(bwr_ready),
    .bwr_half(bwr_half),
    .bwr_word(bwr_word),
    .bwr_data(bwr_data),
    .bwr_mask(bwr_mask),
    .bwr_kind(bwr_kind),
    .bwr_chunk(bwr_chunk),
    .bwr_last(bwr_last),
    .brsp_valid(brsp_valid),
    .brsp_ready(brsp_ready),
    .brsp_src(brsp_src),
    .brsp_tag(brsp_tag),
    .brsp_data(brsp_data),
    .bptr_chunk(bptr_chunk),
    .bptr_rows(bptr_rows),
    .bptr_staged(bptr_staged)
  );

endmodule
