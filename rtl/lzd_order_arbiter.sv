// Ordering arbiter

module lzd_order_arbiter
  import lzd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // slot entries from the parser
  input  logic alloc_valid,
  input  logic [SLOT_W-1:0] alloc_slot,
  input  logic [TAG_W-1:0] alloc_tag,
  input  logic [TAG_W-1:0] alloc_stream,
  input  logic [1:0] alloc_kind,
  input  logic [3:0] alloc_code,
  output logic [SLOTS-1:0] slot_ready,
  output logic [SLOTS-1:0] slot_staged,
  output logic [SLOTS-1:0] slot_aborted,
  output logic [SLOTS-1:0] slot_complete,
  output logic [SLOTS*ROWS_W-1:0] slot_rows,
  output logic [SLOTS*4-1:0] slot_code,
  output logic [SLOTS*4-1:0] slot_source,
  input  logic abort_valid,
  input  logic [SLOT_W-1:0] abort_slot,
  input  logic [3:0] abort_code,
  output logic fail_valid,
  output logic [TAG_W-1:0] fail_stream,
  input  logic drained_valid,
  input  logic [SLOT_W-1:0] drained_slot,

  // dispatch requests from the parser
  output logic [LANES-1:0] lane_free,
  input  logic dispatch_valid,
  input  logic [$clog2(LANES)-1:0] dispatch_lane,
  input  logic [SLOT_W-1:0] dispatch_slot,
  input  logic [TAG_W-1:0] dispatch_chunk,
  input  logic [SIZE_W-1:0] dispatch_unpacked,
  input  logic [SIZE_W-1:0] dispatch_packed,
  input  logic [1:0] dispatch_lc,
  input  logic [1:0] dispatch_lp,
  input  logic [2:0] dispatch_pb,
  input  logic dispatch_state_reset,
  input  logic [REACH_W-1:0] dispatch_reach,

  // lanes
  output logic [LANES-1:0] dsp_valid,
  input  logic [LANES-1:0] dsp_ready,
  output logic [LANES-1:0][SLOT_W-1:0] dsp_slot,
  output logic [LANES-1:0][TAG_W-1:0] dsp_chunk,
  output logic [LANES-1:0][SIZE_W-1:0] dsp_unpacked,
  output logic [LANES-1:0][SIZE_W-1:0] dsp_packed,
  output logic [LANES-1:0][1:0] dsp_lc,
  output logic [LANES-1:0][1:0] dsp_lp,
  output logic [LANES-1:0][2:0] dsp_pb,
  output logic [LANES-1:0] dsp_state_reset,
  output logic [LANES-1:0][REACH_W-1:0] dsp_reach,
  output logic [LANES-1:0] dsp_abort,
  output logic [LANES-1:0][ROWS_W-1:0] dsp_rows,
  input  logic [LANES-1:0] sts_valid,
  input  logic [LANES-1:0][3:0] sts_code,
  input  logic [LANES-1:0][2*TAG_W-1:0] bptr_chunk,
  input  logic [LANES-1:0][2*ROWS_W-1:0] bptr_rows,
  input  logic [LANES-1:0][1:0] bptr_staged,

  // copies for each lane's crossbar input
  output logic [LANES-1:0][SLOTS*TAG_W-1:0] grant_tag,
  output logic [LANES-1:0][SLOTS*ROWS_W-1:0] grant_rows,
  output logic [LANES-1:0][SLOTS-1:0] grant_staged,
  output logic [LANES-1:0] grant_release,
  output logic [LANES-1:0][SLOT_W-1:0] lane_slot,
  output logic [LANES-1:0][TAG_W-1:0] lane_chunk,
  output logic [LANES-1:0] lane_busy,
  output logic busy
);

  localparam int TAG_LIMIT = 2 * SLOTS;
  localparam int LANE_W = $clog2(LANES);

  localparam logic [1:0] ENTRY_LZMA = 2'd0;
  localparam logic [1:0] ENTRY_PLAIN = 2'd1;
  localparam logic [1:0] ENTRY_EMPTY = 2'd2;
  localparam logic [1:0] ENTRY_FAULT = 2'd3;
  localparam logic [3:0] PARSER_SOURCE = 4'hF;

  // True when tag a is tag b or one of the SLOTS - 1 tags after it.
  function automatic logic same_or_younger(input logic [TAG_W-1:0] a, input logic [TAG_W-1:0] b);
    logic [TAG_W:0] distance;
    distance = {1'b0, a} - {1'b0, b};
    if (distance[TAG_W]) begin
      distance = distance + (TAG_W + 1)'(TAG_LIMIT);
    end
    return distance < (TAG_W + 1)'(SLOTS);
  endfunction

  // ---------------------------------------------------------------------------
  // bank reports, one register a slot

  logic [TAG_W-1:0] report_tag_q [SLOTS];
  logic [ROWS_W-1:0] report_rows_q [SLOTS];
  logic report_staged_q [SLOTS];

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int bank = 0; bank < LANES; bank++) begin
        if (!rst_n) begin
          report_tag_q[half*LANES + bank] <= '0;
          report_rows_q[half*LANES + bank] <= '0;
          report_staged_q[half*LANES + bank] <= 1'b0;
        end else begin
          report_tag_q[half*LANES + bank] <= bptr_chunk[bank][half*TAG_W +: TAG_W];
          report_rows_q[half*LANES + bank] <= bptr_rows[bank][half*ROWS_W +: ROWS_W];
          report_staged_q[half*LANES + bank] <= bptr_staged[bank][half];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // slot table

  logic [TAG_W-1:0] tag_q [SLOTS];
  logic [TAG_W-1:0] stream_q [SLOTS];
  logic [1:0] kind_q [SLOTS];
  logic [SLOTS-1:0] complete_q;
  logic [SLOTS-1:0] drained_q;
  logic [SLOTS-1:0] aborted_q;
  logic [3:0] code_q [SLOTS];
  logic [3:0] source_q [SLOTS];

  logic [SLOTS-1:0] matched;
  logic [ROWS_W-1:0] rows [SLOTS];
  logic [SLOTS-1:0] staged;

  // Count a report only once it carries the slot's own tag.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      matched[slot] = report_tag_q[slot] == tag_q[slot];
      rows[slot] = matched[slot] ? report_rows_q[slot] : '0;
      staged[slot] = matched[slot] && report_staged_q[slot]
                     && (kind_q[slot] == ENTRY_LZMA || kind_q[slot] == ENTRY_PLAIN);
    end
  end

  // reuse rule: the old chunk drained and the next REACH chunks settled
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_ready[slot] = drained_q[slot];
      for (int ahead = 1; ahead <= REACH; ahead++) begin
        if (!complete_q[(slot + ahead) % SLOTS] && !aborted_q[(slot + ahead) % SLOTS]) begin
          slot_ready[slot] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_rows[slot*ROWS_W +: ROWS_W] = rows[slot];
      slot_code[slot*4 +: 4] = code_q[slot];
      slot_source[slot*4 +: 4] = source_q[slot];
    end
  end

  assign slot_staged = staged;
  assign slot_aborted = aborted_q;
  assign slot_complete = complete_q;

  // ---------------------------------------------------------------------------
  // lane status registers, sampled at the lanes' pins

  typedef enum logic [1:0] {
    L_IDLE,
    L_OFFER,
    L_START,
    L_RUN
  } lane_state_t;

  lane_state_t lane_state_q [LANES];
  logic [LANES-1:0] ready_seen_q;
  logic [LANES-1:0] status_q;
  logic [3:0] status_code_q [LANES];
  logic [LANES-1:0] release_q;
  logic [LANES-1:0] abort_due_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen_q <= '0;
      status_q <= '0;
    end else begin
      ready_seen_q <= dsp_ready;
      status_q <= sts_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      status_code_q[lane] <= sts_code[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // failures: the parser's abort and each lane's error status

  logic [SLOTS-1:0] fail_pending_q;
  logic [SLOTS-1:0] fail_request;
  logic [3:0] request_code [SLOTS];
  logic [3:0] request_source [SLOTS];

  always_comb begin
    fail_request = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      request_code[slot] = abort_code;
      request_source[slot] = PARSER_SOURCE;
    end
    if (abort_valid) begin
      fail_request[abort_slot] = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (status_q[lane] && lane_state_q[lane] != L_IDLE && status_code_q[lane] != ERR_NONE
          && !aborted_q[lane_slot[lane]]) begin
        fail_request[lane_slot[lane]] = 1'b1;
        request_code[lane_slot[lane]] = status_code_q[lane];
        request_source[lane_slot[lane]] = 4'(lane);
      end
    end
  end

  // take one pending failure a cycle, lowest slot first
  logic abort_now;
  logic [SLOT_W-1:0] abort_pick;

  always_comb begin
    abort_now = 1'b0;
    abort_pick = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (fail_pending_q[slot]) begin
        abort_now = 1'b1;
        abort_pick = SLOT_W'(slot);
      end
    end
  end

  logic [TAG_W-1:0] abort_stream;
  logic [TAG_W-1:0] abort_tag;
  logic [SLOTS-1:0] abort_hit;

  assign abort_stream = stream_q[abort_pick];
  assign abort_tag = tag_q[abort_pick];

  // abort the failed chunk and every younger chunk of its stream in one cycle
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      abort_hit[slot] = abort_now && !drained_q[slot] && stream_q[slot] == abort_stream
                        && same_or_younger(tag_q[slot], abort_tag);
    end
  end

  logic failed_stream_valid_q;
  logic [TAG_W-1:0] failed_stream_q;
  logic alloc_aborted;

  // An entry allocated to a failed stream is aborted at once.
  assign alloc_aborted = (failed_stream_valid_q && alloc_stream == failed_stream_q)
                         || (abort_now && alloc_stream == abort_stream) || alloc_kind == ENTRY_FAULT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_pending_q <= '0;
      failed_stream_valid_q <= 1'b0;
      fail_valid <= 1'b0;
    end else begin
      fail_pending_q <= (fail_pending_q | fail_request) & ~(abort_now ? (SLOTS'(1) << abort_pick) : '0);
      fail_valid <= abort_now;
      if (abort_now) begin
        failed_stream_valid_q <= 1'b1;
        failed_stream_q <= abort_stream;
      end else if (alloc_valid && alloc_stream != failed_stream_q) begin
        failed_stream_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (abort_now) begin
      fail_stream <= abort_stream;
    end
  end

  // ---------------------------------------------------------------------------
  // slot table updates

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_q <= '1;
      drained_q <= '1;
      aborted_q <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        tag_q[slot] <= '0;
        stream_q[slot] <= '0;
        kind_q[slot] <= ENTRY_EMPTY;
        code_q[slot] <= ERR_NONE;
        source_q[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        // uncompressed chunks are complete once staged
        if (kind_q[slot] == ENTRY_PLAIN && staged[slot] && !aborted_q[slot]) begin
          complete_q[slot] <= 1'b1;
        end
        if (abort_hit[slot]) begin
          aborted_q[slot] <= 1'b1;
        end
        // keep the first error of each chunk
        if (fail_request[slot] && !aborted_q[slot] && code_q[slot] == ERR_NONE) begin
          code_q[slot] <= request_code[slot];
          source_q[slot] <= request_source[slot];
        end
      end

      // the lanes' done status
      for (int lane = 0; lane < LANES; lane++) begin
        if (status_q[lane] && lane_state_q[lane] != L_IDLE && status_code_q[lane] == ERR_NONE
            && !aborted_q[lane_slot[lane]]) begin
          complete_q[lane_slot[lane]] <= 1'b1;
        end
      end

      if (drained_valid) begin
        drained_q[drained_slot] <= 1'b1;
      end

      if (alloc_valid) begin
        tag_q[alloc_slot] <= alloc_tag;
        stream_q[alloc_slot] <= alloc_stream;
        kind_q[alloc_slot] <= alloc_kind;
        complete_q[alloc_slot] <= alloc_kind == ENTRY_EMPTY;
        drained_q[alloc_slot] <= 1'b0;
        aborted_q[alloc_slot] <= alloc_aborted;
        code_q[alloc_slot] <= alloc_kind == ENTRY_FAULT ? alloc_code : ERR_NONE;
        source_q[alloc_slot] <= alloc_kind == ENTRY_FAULT ? PARSER_SOURCE : 4'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // lanes: dispatch, abort and release

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        lane_state_q[lane] <= L_IDLE;
        dsp_valid[lane] <= 1'b0;
        dsp_abort[lane] <= 1'b0;
        release_q[lane] <= 1'b0;
        abort_due_q[lane] <= 1'b0;
      end else begin
        dsp_abort[lane] <= 1'b0;

        unique case (lane_state_q[lane])
          L_IDLE: begin
            release_q[lane] <= 1'b0;
            abort_due_q[lane] <= 1'b0;
            // A dispatch of a chunk that is already aborted is dropped.
            if (dispatch_valid && dispatch_lane == LANE_W'(lane) && !aborted_q[dispatch_slot]
                && !abort_hit[dispatch_slot]) begin
              dsp_valid[lane] <= 1'b1;
              lane_state_q[lane] <= L_OFFER;
            end
          end
          L_OFFER: begin
            if (dsp_ready[lane]) begin
              dsp_valid[lane] <= 1'b0;
              lane_state_q[lane] <= L_START;
            end
          end
          L_START: begin
            // wait for the lane's ready to fall, as sampled a cycle late
            if (!ready_seen_q[lane]) begin
              lane_state_q[lane] <= L_RUN;
            end
          end
          L_RUN: begin
            if (ready_seen_q[lane]) begin
              lane_state_q[lane] <= L_IDLE;
            end
          end
          default: lane_state_q[lane] <= L_IDLE;
        endcase

        // Release a lane whose chunk is aborted and abort it. A lane that found
        // the error itself is already free when its failure is taken.
        if (lane_state_q[lane] != L_IDLE && abort_hit[lane_slot[lane]]) begin
          release_q[lane] <= 1'b1;
          abort_due_q[lane] <= 1'b1;
        end

        // The abort waits until the lane has taken its chunk.
        if (abort_due_q[lane] && (lane_state_q[lane] == L_START || lane_state_q[lane] == L_RUN)) begin
          dsp_abort[lane] <= 1'b1;
          abort_due_q[lane] <= 1'b0;
        end
      end
    end
  end

  // chunk fields toward each lane
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_state_q[lane] == L_IDLE && dispatch_valid && dispatch_lane == LANE_W'(lane)) begin
        dsp_slot[lane] <= dispatch_slot;
        dsp_chunk[lane] <= dispatch_chunk;
        dsp_unpacked[lane] <= dispatch_unpacked;
        dsp_packed[lane] <= dispatch_packed;
        dsp_lc[lane] <= dispatch_lc;
        dsp_lp[lane] <= dispatch_lp;
        dsp_pb[lane] <= dispatch_pb;
        dsp_state_reset[lane] <= dispatch_state_reset;
        dsp_reach[lane] <= dispatch_reach;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_slot[lane] = dsp_slot[lane];
      lane_chunk[lane] = dsp_chunk[lane];
      lane_busy[lane] = lane_state_q[lane] != L_IDLE;
      lane_free[lane] = lane_state_q[lane] == L_IDLE;
    end
  end

  // rows of each lane's own slot
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      dsp_rows[lane] <= rows[dsp_slot[lane]];
    end
  end

  // ---------------------------------------------------------------------------
  // Copy the table next to each lane's crossbar port, so that no grant reaches
  // across the spine for it.

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!rst_n) begin
          grant_tag[lane][slot*TAG_W +: TAG_W] <= '0;
          grant_rows[lane][slot*ROWS_W +: ROWS_W] <= '0;
          grant_staged[lane][slot] <= 1'b0;
        end else begin
          grant_tag[lane][slot*TAG_W +: TAG_W] <= tag_q[slot];
          grant_rows[lane][slot*ROWS_W +: ROWS_W] <= rows[slot];
          grant_staged[lane][slot] <= staged[slot];
        end
      end
    end
  end

  assign grant_release = release_q;
  assign busy = !(&drained_q) || (|lane_busy);

endmodule
