// Output drain

module lzd_drain
  import lzd_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // chunk and packet descriptors from the parser
  input  logic desc_valid,
  output logic desc_ready,
  input  logic desc_end,
  input  logic [SLOT_W-1:0] desc_slot,
  input  logic [SIZE_W-1:0] desc_size,
  input  logic desc_error,
  input  logic [3:0] desc_code,

  // slot table
  input  logic [2*LANE_COUNT*ROWS_W-1:0] slot_rows,
  input  logic [2*LANE_COUNT-1:0] slot_complete,
  input  logic [2*LANE_COUNT-1:0] slot_aborted,
  input  logic [2*LANE_COUNT*4-1:0] slot_code,
  input  logic [2*LANE_COUNT*4-1:0] slot_source,
  output logic drained_valid,
  output logic [SLOT_W-1:0] drained_slot,

  // window reads
  output logic read_valid,
  input  logic read_ready,
  output logic [SLOT_W-1:0] read_slot,
  output logic [WORD_W-1:0] read_word,
  output logic [RTAG_W-1:0] read_tag,
  input  logic response_valid,
  input  logic [63:0] response_data,

  // decompressed stream
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic m_axis_tuser,

  // counters and status
  output logic beat_valid,
  output logic [4:0] beat_bytes,
  output logic beat_last,
  output logic beat_error,
  output logic error_valid,
  output logic [3:0] error_source,
  output logic [3:0] error_code,
  output logic busy
);

  localparam int SLOT_COUNT = 2 * LANE_COUNT;
  localparam int DESC_DEPTH = SLOT_COUNT + 4;
  localparam int DESC_PTR_W = $clog2(DESC_DEPTH);
  localparam int DESC_W = 1 + SLOT_W + SIZE_W;
  localparam int CREDITS = 4;
  localparam logic [3:0] PARSER_SOURCE = 4'hF;

  // ---------------------------------------------------------------------------
  // descriptor queue

  logic [DESC_W-1:0] desc_entry_q [DESC_DEPTH];
  logic [DESC_PTR_W-1:0] desc_read_q;
  logic [DESC_PTR_W-1:0] desc_write_q;
  logic [DESC_PTR_W:0] desc_count_q;
  logic desc_pop;
  logic desc_push;

  logic head_valid;
  logic head_end;
  logic [SLOT_W-1:0] head_slot;
  logic [SIZE_W-1:0] head_size;
  logic head_error;
  logic [3:0] head_code;

  assign desc_ready = desc_count_q != (DESC_PTR_W + 1)'(DESC_DEPTH);
  assign desc_push = desc_valid && desc_ready;
  assign head_valid = desc_count_q != '0;

  // An end entry keeps its code in the slot field and its error flag in bit 0.
  assign {head_end, head_slot, head_size} = desc_entry_q[desc_read_q];
  assign head_error = head_size[0];
  assign head_code = head_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_read_q <= '0;
      desc_write_q <= '0;
      desc_count_q <= '0;
    end else begin
      if (desc_push) begin
        desc_write_q <= (desc_write_q == DESC_PTR_W'(DESC_DEPTH - 1)) ? '0 : desc_write_q + 1'b1;
      end
      if (desc_pop) begin
        desc_read_q <= (desc_read_q == DESC_PTR_W'(DESC_DEPTH - 1)) ? '0 : desc_read_q + 1'b1;
      end
      desc_count_q <= desc_count_q + {{DESC_PTR_W{1'b0}}, desc_push} - {{DESC_PTR_W{1'b0}}, desc_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (desc_push) begin
      if (desc_end) begin
        desc_entry_q[desc_write_q] <= {1'b1, desc_code, {(SIZE_W - 1){1'b0}}, desc_error};
      end else begin
        desc_entry_q[desc_write_q] <= {1'b0, desc_slot, desc_size};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // current slot's table entry, registered

  typedef enum logic [2:0] {
    D_IDLE,
    D_START,
    D_CHUNK,
    D_ABORT,
    D_SKIP,
    D_END
  } state_t;

  state_t state_q;
  logic [SLOT_W-1:0] slot_q;
  logic [ROWS_W-1:0] rows_q;
  logic complete_q;
  logic aborted_q;
  logic [3:0] slot_code_q;
  logic [3:0] slot_source_q;
  logic [SLOT_W-1:0] watch_slot;

  assign watch_slot = (state_q == D_IDLE || state_q == D_SKIP) ? head_slot : slot_q;

  always_ff @(posedge clk) begin
    rows_q <= slot_rows[watch_slot*ROWS_W +: ROWS_W];
    complete_q <= slot_complete[watch_slot];
    aborted_q <= slot_aborted[watch_slot];
    slot_code_q <= slot_code[watch_slot*4 +: 4];
    slot_source_q <= slot_source[watch_slot*4 +: 4];
  end

  // ---------------------------------------------------------------------------
  // output register with a skid entry, so that tready reaches only their loads

  logic push_valid;
  logic [127:0] push_data;
  logic [15:0] push_keep;
  logic [4:0] push_count;
  logic push_last;
  logic push_user;
  logic push_record;
  logic [3:0] push_source;
  logic [3:0] push_code;
  logic push_room;

  logic main_valid_q;
  logic [4:0] main_count_q;
  logic main_record_q;
  logic [3:0] main_source_q;
  logic [3:0] main_code_q;
  logic skid_valid_q;
  logic [127:0] skid_data_q;
  logic [15:0] skid_keep_q;
  logic [4:0] skid_count_q;
  logic skid_last_q;
  logic skid_user_q;
  logic skid_record_q;
  logic [3:0] skid_source_q;
  logic [3:0] skid_code_q;
  logic main_take;
  logic main_load;
  logic main_gated_clk;

  assign push_room = !skid_valid_q;
  assign main_take = main_valid_q && m_axis_tready;
  assign main_load = (!main_valid_q || m_axis_tready) && (skid_valid_q || push_valid);
  assign m_axis_tvalid = main_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (!main_valid_q || m_axis_tready) begin
      main_valid_q <= skid_valid_q || push_valid;
      skid_valid_q <= skid_valid_q && push_valid;
    end else begin
      skid_valid_q <= skid_valid_q || push_valid;
    end
  end

  // Gate the beat register, which loads only when a beat moves up.
  lzd_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(main_gated_clk)
  );

  // Reset the beat's control fields too, so that none is unknown after reset.
  always_ff @(posedge main_gated_clk) begin
    if (!rst_n) begin
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      main_record_q <= 1'b0;
    end else if (skid_valid_q) begin
      m_axis_tdata <= skid_data_q;
      m_axis_tkeep <= skid_keep_q;
      m_axis_tlast <= skid_last_q;
      m_axis_tuser <= skid_user_q;
      main_count_q <= skid_count_q;
      main_record_q <= skid_record_q;
      main_source_q <= skid_source_q;
      main_code_q <= skid_code_q;
    end else begin
      m_axis_tdata <= push_data;
      m_axis_tkeep <= push_keep;
      m_axis_tlast <= push_last;
      m_axis_tuser <= push_user;
      main_count_q <= push_count;
      main_record_q <= push_record;
      main_source_q <= push_source;
      main_code_q <= push_code;
    end
  end

  // fill the skid entry when the beat register is held
  always_ff @(posedge clk) begin
    if (push_valid && (skid_valid_q || (main_valid_q && !m_axis_tready))) begin
      skid_data_q <= push_data;
      skid_keep_q <= push_keep;
      skid_count_q <= push_count;
      skid_last_q <= push_last;
      skid_user_q <= push_user;
      skid_record_q <= push_record;
      skid_source_q <= push_source;
      skid_code_q <= push_code;
    end
  end

  // report each beat one cycle after its handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      beat_valid <= main_take;
      error_valid <= main_take && main_record_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_bytes <= main_count_q;
    beat_last <= m_axis_tlast;
    beat_error <= m_axis_tuser && m_axis_tlast;
    error_source <= main_source_q;
    error_code <= main_code_q;
  end

  // ---------------------------------------------------------------------------
  // word reads of the current chunk

  logic [WORD_W-1:0] last_word_q;
  logic [SIZE_W-1:0] size_q;
  logic empty_q;
  logic [WORD_W:0] issue_word_q;
  logic [WORD_W:0] built_word_q;
  logic [2:0] inflight_q;
  logic issue_go;
  logic rows_cover;
  logic credit;

  logic [63:0] word_q [CREDITS];
  logic [1:0] word_read_q;
  logic [1:0] word_write_q;
  logic [2:0] word_count_q;
  logic [1:0] word_pop;

  assign rows_cover = issue_word_q[WORD_W:1] < rows_q;
  assign credit = {1'b0, inflight_q} + {1'b0, word_count_q} < 4'(CREDITS);
  assign issue_go = state_q == D_CHUNK && !aborted_q && !empty_q && issue_word_q <= {1'b0, last_word_q} && rows_cover
                    && credit && (!read_valid || read_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      inflight_q <= '0;
    end else begin
      if (issue_go) begin
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
      inflight_q <= inflight_q + {2'd0, issue_go} - {2'd0, response_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_go) begin
      read_slot <= slot_q;
      read_word <= issue_word_q[WORD_W-1:0];
      read_tag <= issue_word_q[RTAG_W-1:0];
    end
  end

  // queue the returning words, which come back in order from one bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_read_q <= '0;
      word_write_q <= '0;
      word_count_q <= '0;
    end else begin
      if (response_valid) begin
        word_write_q <= word_write_q + 2'd1;
      end
      word_read_q <= word_read_q + word_pop;
      word_count_q <= word_count_q + {2'd0, response_valid} - {1'b0, word_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      word_q[word_write_q] <= response_data;
    end
  end

  // ---------------------------------------------------------------------------
  // beats from pairs of words

  logic final_beat;
  logic beat_ready;
  logic [63:0] low_word;
  logic [63:0] high_word;
  logic [4:0] final_count;
  logic [15:0] final_keep;

  logic hold_valid_q;
  logic [127:0] hold_data_q;
  logic [15:0] hold_keep_q;
  logic [4:0] hold_count_q;

  assign final_beat = built_word_q[WORD_W:1] == {1'b0, last_word_q[WORD_W-1:1]};
  assign low_word = word_q[word_read_q];
  assign high_word = word_q[word_read_q + 2'd1];

  // The final beat keeps the bytes from its row start up to the chunk size.
  assign final_count = 5'(size_q - {built_word_q[WORD_W-1:1], 4'd0});

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      final_keep[index] = 5'(index) < final_count;
    end
  end

  always_comb begin
    if (final_beat && built_word_q[WORD_W-1:0] == last_word_q) begin
      beat_ready = word_count_q >= 3'd1;
    end else begin
      beat_ready = word_count_q >= 3'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // drain state machine

  logic error_q;
  logic [3:0] error_source_q;
  logic [3:0] error_code_q;
  logic build_go;
  logic chunk_done;

  assign build_go = state_q == D_CHUNK && !aborted_q && !empty_q && built_word_q <= {1'b0, last_word_q} && beat_ready
                    && (final_beat ? !hold_valid_q : push_room);
  assign chunk_done = (empty_q || built_word_q > {1'b0, last_word_q}) && complete_q;

  always_comb begin
    word_pop = 2'd0;
    if (build_go) begin
      word_pop = (final_beat && built_word_q[WORD_W-1:0] == last_word_q) ? 2'd1 : 2'd2;
    end else if (state_q == D_ABORT && word_count_q != 3'd0) begin
      word_pop = 2'd1;
    end
  end

  always_comb begin
    push_valid = 1'b0;
    push_data = {high_word, low_word};
    push_keep = 16'hFFFF;
    push_count = 5'd16;
    push_last = 1'b0;
    push_user = 1'b0;
    push_record = 1'b0;
    push_source = error_source_q;
    push_code = error_code_q;
    desc_pop = 1'b0;
    unique case (state_q)
      D_IDLE: begin
        if (head_valid && !head_end && hold_valid_q && push_room) begin
          push_valid = 1'b1;
          push_data = hold_data_q;
          push_keep = hold_keep_q;
          push_count = hold_count_q;
        end
      end
      D_CHUNK: begin
        push_valid = build_go && !final_beat;
        desc_pop = chunk_done;
      end
      D_ABORT: begin
        desc_pop = inflight_q == 3'd0 && word_count_q == 3'd0;
      end
      D_SKIP: begin
        desc_pop = head_valid && !head_end && (complete_q || aborted_q) && watch_slot == slot_q;
      end
      D_END: begin
        if (push_room) begin
          if (hold_valid_q) begin
            // The bytes of every chunk before the failed one go out, so a short
            // beat can come ahead of the error beat.
            push_valid = 1'b1;
            push_data = hold_data_q;
            push_keep = hold_keep_q;
            push_count = hold_count_q;
            push_last = !(error_q || head_error);
            desc_pop = push_last;
          end else begin
            push_valid = 1'b1;
            push_keep = '0;
            push_count = '0;
            push_last = 1'b1;
            push_user = error_q || head_error;
            push_record = error_q || head_error;
            if (!error_q) begin
              push_source = PARSER_SOURCE;
              push_code = head_code;
            end
            desc_pop = 1'b1;
          end
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= D_IDLE;
      hold_valid_q <= 1'b0;
      error_q <= 1'b0;
      drained_valid <= 1'b0;
    end else begin
      drained_valid <= 1'b0;
      unique case (state_q)
        D_IDLE: begin
          if (head_valid && head_end) begin
            state_q <= D_END;
          end else if (head_valid && hold_valid_q) begin
            if (push_room) begin
              hold_valid_q <= 1'b0;
            end
          end else if (head_valid) begin
            slot_q <= head_slot;
            size_q <= head_size;
            empty_q <= head_size == '0;
            last_word_q <= WORD_W'((head_size - 1'b1) >> 3);
            issue_word_q <= '0;
            built_word_q <= '0;
            state_q <= D_START;
          end
        end

        D_START: begin
          state_q <= D_CHUNK;
        end

        D_CHUNK: begin
          if (issue_go) begin
            issue_word_q <= issue_word_q + 1'b1;
          end
          if (build_go) begin
            built_word_q <= {built_word_q[WORD_W:1] + 1'b1, 1'b0};
            if (final_beat) begin
              hold_valid_q <= 1'b1;
              hold_data_q <= {high_word, low_word};
              hold_keep_q <= final_keep;
              hold_count_q <= final_count;
            end
          end
          if (aborted_q) begin
            state_q <= D_ABORT;
          end else if (chunk_done) begin
            drained_valid <= 1'b1;
            drained_slot <= slot_q;
            state_q <= D_IDLE;
          end
        end

        D_ABORT: begin
          // wait for the reads in flight, drop their words and the chunk's last beat
          hold_valid_q <= 1'b0;
          if (desc_pop) begin
            drained_valid <= 1'b1;
            drained_slot <= slot_q;
            if (!error_q) begin
              error_q <= 1'b1;
              error_source_q <= slot_source_q;
              error_code_q <= slot_code_q;
            end
            state_q <= D_SKIP;
          end
        end

        D_SKIP: begin
          slot_q <= head_slot;
          if (head_valid && head_end) begin
            state_q <= D_END;
          end else if (desc_pop) begin
            drained_valid <= 1'b1;
            drained_slot <= head_slot;
          end
        end

        D_END: begin
          if (push_room && hold_valid_q) begin
            hold_valid_q <= 1'b0;
          end
          if (desc_pop) begin
            error_q <= 1'b0;
            state_q <= D_IDLE;
          end
        end

        default: state_q <= D_IDLE;
      endcase
    end
  end

  assign busy = state_q != D_IDLE || head_valid || hold_valid_q || main_valid_q || skid_valid_q
                || inflight_q != 3'd0;

endmodule
