// Window crossbar

module lzd_xbar
  import lzd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // lanes' window ports
  input  logic [LANES-1:0] hrd_valid,
  output logic [LANES-1:0] hrd_ready,
  input  logic [LANES-1:0] hrd_class,
  input  logic [LANES-1:0][SLOT_W-1:0] hrd_slot,
  input  logic [LANES-1:0][TAG_W-1:0] hrd_chunk,
  input  logic [LANES-1:0][WORD_W-1:0] hrd_word,
  input  logic [LANES-1:0][RTAG_W-1:0] hrd_tag,
  input  logic [LANES-1:0] hwr_valid,
  output logic [LANES-1:0] hwr_ready,
  input  logic [LANES-1:0][SLOT_W-1:0] hwr_slot,
  input  logic [LANES-1:0][TAG_W-1:0] hwr_chunk,
  input  logic [LANES-1:0][WORD_W-1:0] hwr_word,
  input  logic [LANES-1:0][63:0] hwr_data,
  input  logic [LANES-1:0][7:0] hwr_mask,
  input  logic [LANES-1:0] hwr_last,
  output logic [LANES-1:0] hrsp_valid,
  output logic [LANES-1:0][RTAG_W-1:0] hrsp_tag,
  output logic [LANES-1:0][63:0] hrsp_data,

  // each lane's copy of the slot table, and its release
  input  logic [LANES-1:0][SLOTS*TAG_W-1:0] grant_tag,
  input  logic [LANES-1:0][SLOTS*ROWS_W-1:0] grant_rows,
  input  logic [LANES-1:0][SLOTS-1:0] grant_staged,
  input  logic [LANES-1:0] grant_release,
  input  logic [LANES-1:0][SLOT_W-1:0] lane_slot,
  input  logic [LANES-1:0][TAG_W-1:0] lane_chunk,
  input  logic [LANES-1:0] lane_busy,

  // parser's staging writes
  input  logic stage_valid,
  output logic stage_ready,
  input  logic [SLOT_W-1:0] stage_slot,
  input  logic [WORD_W-1:0] stage_word,
  input  logic [63:0] stage_data,
  input  logic [7:0] stage_mask,
  input  logic [1:0] stage_kind,
  input  logic [TAG_W-1:0] stage_chunk,
  input  logic stage_last,

  // drain's reads
  input  logic drain_read_valid,
  output logic drain_read_ready,
  input  logic [SLOT_W-1:0] drain_read_slot,
  input  logic [WORD_W-1:0] drain_read_word,
  input  logic [RTAG_W-1:0] drain_read_tag,
  output logic drain_response_valid,
  output logic [63:0] drain_response_data,

  // banks
  output logic [LANES-1:0] brd_valid,
  input  logic [LANES-1:0] brd_ready,
  output logic [LANES-1:0] brd_half,
  output logic [LANES-1:0][WORD_W-1:0] brd_word,
  output logic [LANES-1:0][SRC_W-1:0] brd_src,
  output logic [LANES-1:0][RTAG_W-1:0] brd_tag,
  output logic [LANES-1:0] bwr_valid,
  input  logic [LANES-1:0] bwr_ready,
  output logic [LANES-1:0] bwr_half,
  output logic [LANES-1:0][WORD_W-1:0] bwr_word,
  output logic [LANES-1:0][63:0] bwr_data,
  output logic [LANES-1:0][7:0] bwr_mask,
  output logic [LANES-1:0][1:0] bwr_kind,
  output logic [LANES-1:0][TAG_W-1:0] bwr_chunk,
  output logic [LANES-1:0] bwr_last,
  input  logic [LANES-1:0] brsp_valid,
  output logic [LANES-1:0] brsp_ready,
  input  logic [LANES-1:0][SRC_W-1:0] brsp_src,
  input  logic [LANES-1:0][RTAG_W-1:0] brsp_tag,
  input  logic [LANES-1:0][63:0] brsp_data
);

  localparam int BANK_W = $clog2(LANES);
  localparam int SOURCES = LANES + 1;
  localparam int SOURCE_W = $clog2(SOURCES);

  // A lane keeps at most 16 copy reads open (one request tag each), so the
  // copy queue takes them all and a held copy never holds the lane's port.
  localparam int COPY_DEPTH = 16;
  localparam int COPY_PTR_W = $clog2(COPY_DEPTH);
  localparam int FETCH_DEPTH = 2;

  function automatic logic [BANK_W-1:0] bank_of(input logic [SLOT_W-1:0] slot);
    return (slot >= SLOT_W'(LANES)) ? BANK_W'(slot - SLOT_W'(LANES)) : BANK_W'(slot);
  endfunction

  function automatic logic half_of(input logic [SLOT_W-1:0] slot);
    return slot >= SLOT_W'(LANES);
  endfunction

  // Round robin: the lowest requester at or above the turn, else the lowest one.
  function automatic logic [SOURCE_W-1:0] pick_source(input logic [SOURCES-1:0] request,
                                                      input logic [SOURCE_W-1:0] turn);
    logic [SOURCES-1:0] upper;
    logic [SOURCE_W-1:0] choice;
    upper = request & ~((SOURCES'(1) << turn) - SOURCES'(1));
    choice = '0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (request[source]) begin
        choice = SOURCE_W'(source);
      end
    end
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (upper[source]) begin
        choice = SOURCE_W'(source);
      end
    end
    return choice;
  endfunction

  function automatic logic [BANK_W-1:0] pick_bank(input logic [LANES-1:0] request, input logic [BANK_W-1:0] turn);
    logic [LANES-1:0] upper;
    logic [BANK_W-1:0] choice;
    upper = request & ~((LANES'(1) << turn) - LANES'(1));
    choice = '0;
    for (int bank = LANES - 1; bank >= 0; bank--) begin
      if (request[bank]) begin
        choice = BANK_W'(bank);
      end
    end
    for (int bank = LANES - 1; bank >= 0; bank--) begin
      if (upper[bank]) begin
        choice = BANK_W'(bank);
      end
    end
    return choice;
  endfunction

  // ===========================================================================
  // read requests: each lane's input queues and ordering check

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [TAG_W-1:0] chunk;
    logic [WORD_W-1:0] word;
    logic [RTAG_W-2:0] tag;
  } read_entry_t;

  // Each copy queue is a head register and a FIFO behind it, so that the
  // check starts from flops.
  localparam int STORE_DEPTH = COPY_DEPTH - 1;

  read_entry_t copy_store_q [LANES][STORE_DEPTH];
  logic [COPY_PTR_W-1:0] copy_read_q [LANES];
  logic [COPY_PTR_W-1:0] copy_write_q [LANES];
  logic [COPY_PTR_W-1:0] copy_stored_q [LANES];
  logic [LANES-1:0] copy_head_valid_q;
  read_entry_t copy_head [LANES];
  read_entry_t fetch_queue_q [LANES][FETCH_DEPTH];
  logic [LANES-1:0] fetch_read_q;
  logic [LANES-1:0] fetch_write_q;
  logic [1:0] fetch_count_q [LANES];
  logic [LANES-1:0] hrd_ready_q;
  logic [LANES-1:0] fetch_first_q;

  read_entry_t fetch_head [LANES];
  logic [LANES-1:0] copy_ok;
  logic [LANES-1:0] fetch_ok;
  logic [LANES-1:0] lane_request;
  logic [LANES-1:0] lane_request_copy;
  read_entry_t lane_entry [LANES];
  logic [LANES-1:0] lane_granted;
  read_entry_t pin_entry [LANES];

  assign hrd_ready = hrd_ready_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pin_entry[lane] = {hrd_slot[lane], hrd_chunk[lane], hrd_word[lane], hrd_tag[lane][RTAG_W-2:0]};
      fetch_head[lane] = fetch_queue_q[lane][fetch_read_q[lane]];

      // A copy waits for its slot's tag and rows, a fetch for the staged flag.
      // Every read of a released lane passes.
      copy_ok[lane] = copy_head_valid_q[lane]
                      && (grant_release[lane]
                          || (grant_tag[lane][copy_head[lane].slot*TAG_W +: TAG_W] == copy_head[lane].chunk
                              && {1'b0, copy_head[lane].word[WORD_W-1:1]}
                                 < grant_rows[lane][copy_head[lane].slot*ROWS_W +: ROWS_W]));
      fetch_ok[lane] = fetch_count_q[lane] != 2'd0
                       && (grant_release[lane] || grant_staged[lane][fetch_head[lane].slot]);

      // take the two heads in turn when both are ready
      lane_request_copy[lane] = copy_ok[lane] && (!fetch_ok[lane] || !fetch_first_q[lane]);
      lane_request[lane] = copy_ok[lane] || fetch_ok[lane];
      lane_entry[lane] = lane_request_copy[lane] ? copy_head[lane] : fetch_head[lane];
    end
  end

  // Keep hrd_ready a flop, so that it reaches the lane from a register.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      automatic logic push = hrd_valid[lane] && hrd_ready_q[lane];
      automatic logic push_copy = push && hrd_class[lane] == CLASS_COPY;
      automatic logic push_fetch = push && hrd_class[lane] == CLASS_FETCH;
      automatic logic pop_copy = lane_granted[lane] && lane_request_copy[lane];
      automatic logic pop_fetch = lane_granted[lane] && !lane_request_copy[lane];
      automatic logic stored_any = copy_stored_q[lane] != '0;
      automatic logic head_from_store = pop_copy && stored_any;
      automatic logic head_from_pin = push_copy && (!copy_head_valid_q[lane] || (pop_copy && !stored_any));
      automatic logic store_push = push_copy && !head_from_pin;
      automatic logic [1:0] fetch_next = fetch_count_q[lane] + {1'b0, push_fetch} - {1'b0, pop_fetch};
      if (!rst_n) begin
        copy_read_q[lane] <= '0;
        copy_write_q[lane] <= '0;
        copy_stored_q[lane] <= '0;
        copy_head_valid_q[lane] <= 1'b0;
        fetch_read_q[lane] <= 1'b0;
        fetch_write_q[lane] <= 1'b0;
        fetch_count_q[lane] <= '0;
        hrd_ready_q[lane] <= 1'b0;
        fetch_first_q[lane] <= 1'b0;
      end else begin
        if (store_push) begin
          copy_write_q[lane] <= (copy_write_q[lane] == COPY_PTR_W'(STORE_DEPTH - 1)) ? '0 : copy_write_q[lane] + 1'b1;
        end
        if (head_from_store) begin
          copy_read_q[lane] <= (copy_read_q[lane] == COPY_PTR_W'(STORE_DEPTH - 1)) ? '0 : copy_read_q[lane] + 1'b1;
        end
        copy_stored_q[lane] <= copy_stored_q[lane] + {{(COPY_PTR_W - 1){1'b0}}, store_push}
                               - {{(COPY_PTR_W - 1){1'b0}}, head_from_store};
        if (head_from_store || head_from_pin) begin
          copy_head_valid_q[lane] <= 1'b1;
        end else if (pop_copy) begin
          copy_head_valid_q[lane] <= 1'b0;
        end
        if (push_fetch) begin
          fetch_write_q[lane] <= !fetch_write_q[lane];
        end
        if (pop_fetch) begin
          fetch_read_q[lane] <= !fetch_read_q[lane];
        end
        fetch_count_q[lane] <= fetch_next;
        hrd_ready_q[lane] <= fetch_next != 2'(FETCH_DEPTH);
        if (lane_granted[lane]) begin
          fetch_first_q[lane] <= lane_request_copy[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      automatic logic push = hrd_valid[lane] && hrd_ready_q[lane];
      automatic logic push_copy = push && hrd_class[lane] == CLASS_COPY;
      automatic logic pop_copy = lane_granted[lane] && lane_request_copy[lane];
      automatic logic stored_any = copy_stored_q[lane] != '0;
      if (pop_copy && stored_any) begin
        copy_head[lane] <= copy_store_q[lane][copy_read_q[lane]];
      end else if (push_copy && (!copy_head_valid_q[lane] || pop_copy)) begin
        copy_head[lane] <= pin_entry[lane];
      end
      if (push_copy && copy_head_valid_q[lane] && !(pop_copy && !stored_any)) begin
        copy_store_q[lane][copy_write_q[lane]] <= pin_entry[lane];
      end
      if (push && hrd_class[lane] == CLASS_FETCH) begin
        fetch_queue_q[lane][fetch_write_q[lane]] <= pin_entry[lane];
      end
    end
  end

  // The lane never reads its own chunk's rows that the bank has not
  // reported, so a copy read of its own chunk is never held.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read_checks
    always_ff @(posedge clk) begin
      if (rst_n) begin
        own_chunk_never_held: assert (!(copy_head_valid_q[lane] && !copy_ok[lane] && lane_busy[lane]
                                        && copy_head[lane].slot == lane_slot[lane]
                                        && copy_head[lane].chunk == lane_chunk[lane]));
        copy_queue_bounded: assert (!(copy_stored_q[lane] == COPY_PTR_W'(STORE_DEPTH) && hrd_valid[lane]
                                      && hrd_ready_q[lane] && hrd_class[lane] == CLASS_COPY));
      end
    end
  end

  // ===========================================================================
  // read arbitration at each bank, in turn among the lanes and the drain

  logic [SOURCE_W-1:0] read_turn_q [LANES];
  logic [LANES-1:0] read_out_free;
  logic [LANES-1:0] read_win_valid;
  logic [SOURCE_W-1:0] read_win [LANES];
  logic [LANES-1:0] read_win_drain;
  logic [BANK_W-1:0] read_win_lane [LANES];

  assign read_out_free = ~brd_valid | brd_ready;

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      automatic logic [SOURCES-1:0] wants;
      for (int lane = 0; lane < LANES; lane++) begin
        wants[lane] = lane_request[lane] && bank_of(lane_entry[lane].slot) == BANK_W'(bank);
      end
      wants[LANES] = drain_read_valid && bank_of(drain_read_slot) == BANK_W'(bank);
      read_win_valid[bank] = wants != '0;
      read_win[bank] = pick_source(wants, read_turn_q[bank]);
    end
  end

  always_comb begin
    lane_granted = '0;
    drain_read_ready = 1'b0;
    for (int bank = 0; bank < LANES; bank++) begin
      read_win_drain[bank] = read_win[bank] == SOURCE_W'(LANES);
      read_win_lane[bank] = BANK_W'(read_win[bank]);
      if (read_win_valid[bank] && read_out_free[bank]) begin
        if (read_win_drain[bank]) begin
          drain_read_ready = 1'b1;
        end else begin
          lane_granted[read_win_lane[bank]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LANES; bank++) begin
      if (!rst_n) begin
        brd_valid[bank] <= 1'b0;
        read_turn_q[bank] <= '0;
      end else if (read_out_free[bank]) begin
        brd_valid[bank] <= read_win_valid[bank];
        if (read_win_valid[bank]) begin
          read_turn_q[bank] <= (read_win[bank] == SOURCE_W'(SOURCES - 1)) ? '0 : read_win[bank] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LANES; bank++) begin
      if (read_out_free[bank] && read_win_valid[bank]) begin
        if (read_win_drain[bank]) begin
          brd_half[bank] <= half_of(drain_read_slot);
          brd_word[bank] <= drain_read_word;
          brd_src[bank] <= SRC_W'(DRAIN_SRC);
          brd_tag[bank] <= drain_read_tag;
        end else begin
          brd_half[bank] <= half_of(lane_entry[read_win_lane[bank]].slot);
          brd_word[bank] <= lane_entry[read_win_lane[bank]].word;
          brd_src[bank] <= SRC_W'(read_win[bank]);
          brd_tag[bank] <= {lane_request_copy[read_win_lane[bank]] ? CLASS_COPY : CLASS_FETCH,
                            lane_entry[read_win_lane[bank]].tag};
        end
      end
    end
  end

  // ===========================================================================
  // writes: each lane's input buffer, then arbitration at each bank

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [TAG_W-1:0] chunk;
    logic [WORD_W-1:0] word;
    logic [63:0] data;
    logic [7:0] mask;
    logic last;
  } write_entry_t;

  logic [LANES-1:0] write_read_q;
  logic [LANES-1:0] write_write_q;
  logic [1:0] write_count_q [LANES];
  logic [LANES-1:0] hwr_ready_q;
  write_entry_t write_head [LANES];
  logic [LANES-1:0] write_granted;
  logic [LANES-1:0] write_gated_clk;

  assign hwr_ready = hwr_ready_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      automatic logic push = hwr_valid[lane] && hwr_ready_q[lane];
      automatic logic [1:0] count_next = write_count_q[lane] + {1'b0, push} - {1'b0, write_granted[lane]};
      if (!rst_n) begin
        write_read_q[lane] <= 1'b0;
        write_write_q[lane] <= 1'b0;
        write_count_q[lane] <= '0;
        hwr_ready_q[lane] <= 1'b0;
      end else begin
        if (push) begin
          write_write_q[lane] <= !write_write_q[lane];
        end
        if (write_granted[lane]) begin
          write_read_q[lane] <= !write_read_q[lane];
        end
        write_count_q[lane] <= count_next;
        hwr_ready_q[lane] <= count_next != 2'd2;
      end
    end
  end

  // Gate each lane's write buffer, which loads only on a write from the lane.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_write_gate
    lzd_clock_gate u_gate (
      .clk(clk),
      .enable(hwr_valid[lane] && hwr_ready_q[lane]),
      .scan_en(scan_en),
      .gated_clk(write_gated_clk[lane])
    );

    write_entry_t buffer_q [2];

    always_ff @(posedge write_gated_clk[lane]) begin
      buffer_q[write_write_q[lane]] <= {hwr_slot[lane], hwr_chunk[lane], hwr_word[lane], hwr_data[lane],
                                        hwr_mask[lane], hwr_last[lane]};
    end

    assign write_head[lane] = buffer_q[write_read_q[lane]];
  end

  logic [SOURCE_W-1:0] write_turn_q [LANES];
  logic [LANES-1:0] write_out_free;
  logic [LANES-1:0] write_win_valid;
  logic [SOURCE_W-1:0] write_win [LANES];
  logic [LANES-1:0] write_win_parser;
  logic [BANK_W-1:0] write_win_lane [LANES];

  assign write_out_free = ~bwr_valid | bwr_ready;

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      automatic logic [SOURCES-1:0] wants;
      for (int lane = 0; lane < LANES; lane++) begin
        wants[lane] = write_count_q[lane] != 2'd0 && bank_of(write_head[lane].slot) == BANK_W'(bank);
      end
      wants[LANES] = stage_valid && bank_of(stage_slot) == BANK_W'(bank);
      write_win_valid[bank] = wants != '0;
      write_win[bank] = pick_source(wants, write_turn_q[bank]);
    end
  end

  always_comb begin
    write_granted = '0;
    stage_ready = 1'b0;
    for (int bank = 0; bank < LANES; bank++) begin
      write_win_parser[bank] = write_win[bank] == SOURCE_W'(LANES);
      write_win_lane[bank] = BANK_W'(write_win[bank]);
      if (write_win_valid[bank] && write_out_free[bank]) begin
        if (write_win_parser[bank]) begin
          stage_ready = 1'b1;
        end else begin
          write_granted[write_win_lane[bank]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LANES; bank++) begin
      if (!rst_n) begin
        bwr_valid[bank] <= 1'b0;
        write_turn_q[bank] <= '0;
      end else if (write_out_free[bank]) begin
        bwr_valid[bank] <= write_win_valid[bank];
        if (write_win_valid[bank]) begin
          write_turn_q[bank] <= (write_win[bank] == SOURCE_W'(SOURCES - 1)) ? '0 : write_win[bank] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LANES; bank++) begin
      if (write_out_free[bank] && write_win_valid[bank]) begin
        if (write_win_parser[bank]) begin
          bwr_half[bank] <= half_of(stage_slot);
          bwr_word[bank] <= stage_word;
          bwr_data[bank] <= stage_data;
          bwr_mask[bank] <= stage_mask;
          bwr_kind[bank] <= stage_kind;
          bwr_chunk[bank] <= stage_chunk;
          bwr_last[bank] <= stage_last;
        end else begin
          bwr_half[bank] <= half_of(write_head[write_win_lane[bank]].slot);
          bwr_word[bank] <= write_head[write_win_lane[bank]].word;
          bwr_data[bank] <= write_head[write_win_lane[bank]].data;
          bwr_mask[bank] <= write_head[write_win_lane[bank]].mask;
          bwr_kind[bank] <= KIND_OUTPUT;
          bwr_chunk[bank] <= write_head[write_win_lane[bank]].chunk;
          bwr_last[bank] <= write_head[write_win_lane[bank]].last;
        end
      end
    end
  end

  // ===========================================================================
  // responses: each bank's input buffer, then arbitration at each destination

  typedef struct packed {
    logic [SRC_W-1:0] source;
    logic [RTAG_W-1:0] tag;
    logic [63:0] data;
  } response_entry_t;

  response_entry_t response_buffer_q [LANES][2];
  logic [LANES-1:0] response_read_q;
  logic [LANES-1:0] response_write_q;
  logic [1:0] response_count_q [LANES];
  logic [LANES-1:0] brsp_ready_q;
  response_entry_t response_head [LANES];
  logic [LANES-1:0] response_taken;

  assign brsp_ready = brsp_ready_q;

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      response_head[bank] = response_buffer_q[bank][response_read_q[bank]];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LANES; bank++) begin
      automatic logic push = brsp_valid[bank] && brsp_ready_q[bank];
      automatic logic [1:0] count_next = response_count_q[bank] + {1'b0, push} - {1'b0, response_taken[bank]};
      if (!rst_n) begin
        response_read_q[bank] <= 1'b0;
        response_write_q[bank] <= 1'b0;
        response_count_q[bank] <= '0;
        brsp_ready_q[bank] <= 1'b0;
      end else begin
        if (push) begin
          response_write_q[bank] <= !response_write_q[bank];
        end
        if (response_taken[bank]) begin
          response_read_q[bank] <= !response_read_q[bank];
        end
        response_count_q[bank] <= count_next;
        brsp_ready_q[bank] <= count_next != 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LANES; bank++) begin
      if (brsp_valid[bank] && brsp_ready_q[bank]) begin
        response_buffer_q[bank][response_write_q[bank]] <= {brsp_src[bank], brsp_tag[bank], brsp_data[bank]};
      end
    end
  end

  // Each destination takes one response a cycle, in turn among the banks.
  logic [BANK_W-1:0] response_turn_q [SOURCES];
  logic [SOURCES-1:0] response_win_valid;
  logic [BANK_W-1:0] response_win [SOURCES];

  always_comb begin
    response_taken = '0;
    for (int destination = 0; destination < SOURCES; destination++) begin
      automatic logic [LANES-1:0] offers;
      for (int bank = 0; bank < LANES; bank++) begin
        offers[bank] = response_count_q[bank] != 2'd0 && response_head[bank].source == SRC_W'(destination);
      end
      response_win_valid[destination] = offers != '0;
      response_win[destination] = pick_bank(offers, response_turn_q[destination]);
      if (response_win_valid[destination]) begin
        response_taken[response_win[destination]] = 1'b1;
      end
    end
  end

  logic [SOURCES-1:0] response_out_valid_q;
  logic [RTAG_W-1:0] response_out_tag_q [SOURCES];
  logic [63:0] response_out_data_q [SOURCES];

  always_ff @(posedge clk) begin
    for (int destination = 0; destination < SOURCES; destination++) begin
      if (!rst_n) begin
        response_out_valid_q[destination] <= 1'b0;
        response_turn_q[destination] <= '0;
      end else begin
        response_out_valid_q[destination] <= response_win_valid[destination];
        if (response_win_valid[destination]) begin
          response_turn_q[destination] <= (response_win[destination] == BANK_W'(LANES - 1)) ? '0
                                          : response_win[destination] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int destination = 0; destination < SOURCES; destination++) begin
      if (response_win_valid[destination]) begin
        response_out_tag_q[destination] <= response_head[response_win[destination]].tag;
        response_out_data_q[destination] <= response_head[response_win[destination]].data;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      hrsp_valid[lane] = response_out_valid_q[lane];
      hrsp_tag[lane] = response_out_tag_q[lane];
      hrsp_data[lane] = response_out_data_q[lane];
    end
  end

  assign drain_response_valid = response_out_valid_q[LANES];
  assign drain_response_data = response_out_data_q[LANES];

endmodule
