// Lane testbench

module tb_lane;
  import lzd_pkg::*;

  localparam int LANE = 3;
  localparam int MAX_BYTES = 200000;
  localparam int MAX_CASES = 64;
  localparam int TIMEOUT = 4000000;
  localparam int CHUNK_TIMEOUT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

  logic scan_out;
  logic dsp_valid = 1'b0;
  logic dsp_ready;
  logic [SLOT_W-1:0] dsp_slot = '0;
  logic [TAG_W-1:0] dsp_chunk = '0;
  logic [SIZE_W-1:0] dsp_unpacked = '0;
  logic [SIZE_W-1:0] dsp_packed = '0;
  logic [1:0] dsp_lc = '0;
  logic [1:0] dsp_lp = '0;
  logic [2:0] dsp_pb = '0;
  logic dsp_state_reset = 1'b1;
  logic [REACH_W-1:0] dsp_reach = '0;
  logic dsp_abort = 1'b0;
  logic [ROWS_W-1:0] dsp_rows = '0;
  logic sts_valid;
  logic [3:0] sts_code;
  logic hrd_valid;
  logic hrd_ready = 1'b0;
  logic hrd_class;
  logic [SLOT_W-1:0] hrd_slot;
  logic [TAG_W-1:0] hrd_chunk;
  logic [WORD_W-1:0] hrd_word;
  logic [RTAG_W-1:0] hrd_tag;
  logic hwr_valid;
  logic hwr_ready = 1'b0;
  logic [SLOT_W-1:0] hwr_slot;
  logic [TAG_W-1:0] hwr_chunk;
  logic [WORD_W-1:0] hwr_word;
  logic [63:0] hwr_data;
  logic [7:0] hwr_mask;
  logic hwr_last;
  logic hrsp_valid = 1'b0;
  logic [RTAG_W-1:0] hrsp_tag = '0;
  logic [63:0] hrsp_data = '0;
  logic brd_valid = 1'b0;
  logic brd_ready;
  logic brd_half = 1'b0;
  logic [WORD_W-1:0] brd_word = '0;
  logic [SRC_W-1:0] brd_src = '0;
  logic [RTAG_W-1:0] brd_tag = '0;
  logic bwr_valid = 1'b0;
  logic bwr_ready;
  logic bwr_half = 1'b0;
  logic [WORD_W-1:0] bwr_word = '0;
  logic [63:0] bwr_data = '0;
  logic [7:0] bwr_mask = '0;
  logic [1:0] bwr_kind = '0;
  logic [TAG_W-1:0] bwr_chunk = '0;
  logic bwr_last = 1'b0;
  logic brsp_valid;
  logic brsp_ready = 1'b0;
  logic [SRC_W-1:0] brsp_src;
  logic [RTAG_W-1:0] brsp_tag;
  logic [63:0] brsp_data;
  logic [2*TAG_W-1:0] bptr_chunk;
  logic [2*ROWS_W-1:0] bptr_rows;
  logic [1:0] bptr_staged;

  lzd_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out),
    .dsp_valid(dsp_valid),
    .dsp_ready(dsp_ready),
    .dsp_slot(dsp_slot),
    .dsp_chunk(dsp_chunk),
    .dsp_unpacked(dsp_unpacked),
    .dsp_packed(dsp_packed),
    .dsp_lc(dsp_lc),
    .dsp_lp(dsp_lp),
    .dsp_pb(dsp_pb),
    .dsp_state_reset(dsp_state_reset),
    .dsp_reach(dsp_reach),
    .dsp_abort(dsp_abort),
    .dsp_rows(dsp_rows),
    .sts_valid(sts_valid),
    .sts_code(sts_code),
    .hrd_valid(hrd_valid),
    .hrd_ready(hrd_ready),
    .hrd_class(hrd_class),
    .hrd_slot(hrd_slot),
    .hrd_chunk(hrd_chunk),
    .hrd_word(hrd_word),
    .hrd_tag(hrd_tag),
    .hwr_valid(hwr_valid),
    .hwr_ready(hwr_ready),
    .hwr_slot(hwr_slot),
    .hwr_chunk(hwr_chunk),
    .hwr_word(hwr_word),
    .hwr_data(hwr_data),
    .hwr_mask(hwr_mask),
    .hwr_last(hwr_last),
    .hrsp_valid(hrsp_valid),
    .hrsp_tag(hrsp_tag),
    .hrsp_data(hrsp_data),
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

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
      $display("tb_lane: ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // cases from the generator
  logic [7:0] case_bytes [MAX_BYTES];
  logic [31:0] case_index [1 + 5 * MAX_CASES];

  // window model of the slots outside the lane's own bank
  logic [7:0] window [SLOTS][4096];
  int slot_tag [SLOTS];
  int slot_rows [SLOTS];
  bit slot_staged [SLOTS];
  int slot_uses [SLOTS];

  // the chunk on the lane
  int current_slot = 0;
  int current_tag = 0;
  int current_unpacked = 0;
  bit running = 1'b0;

  // settings of the run
  int read_ready_percent = 80;
  int write_ready_percent = 80;
  int response_ready_percent = 80;
  int latency_low = 10;
  int latency_high = 30;
  int report_delay = 16;

  function automatic bit own_bank(input int slot);
    return slot % LANES == LANE;
  endfunction

  // responses for the lane, delivered one a cycle in order of their due time
  typedef struct {
    int due;
    int tag;
    logic [63:0] data;
  } response_t;

  response_t responses [$];

  typedef struct {
    int due;
    bit half;
    int word;
    logic [63:0] data;
    logic [7:0] mask;
    logic [1:0] kind;
    int chunk;
    bit last;
  } bank_write_t;

  typedef struct {
    int due;
    bit half;
    int word;
    int tag;
  } bank_read_t;

  bank_write_t bank_writes [$];
  bank_read_t bank_reads [$];
  int reads_issued = 0;
  int reads_returned = 0;
  int own_bank_reads = 0;

  // rows of the current slot, as the top reports them after a delay
  int rows_history [$];
  int written_words = 0;

  function automatic int current_rows();
    if (own_bank(current_slot)) begin
      int half;
      half = current_slot / LANES;
      if (int'(bptr_chunk[TAG_W*half +: TAG_W]) != current_tag) begin
        return 0;
      end
      return int'(bptr_rows[ROWS_W*half +: ROWS_W]);
    end
    return slot_rows[current_slot];
  endfunction

  always @(negedge clk) begin
    hrd_ready <= $urandom_range(99) < read_ready_percent;
    hwr_ready <= $urandom_range(99) < write_ready_percent;
    brsp_ready <= $urandom_range(99) < response_ready_percent;
  end

  // lane requests at the rising edge, ignored in reset, since the lane's registers take the reset one cycle late
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && hrd_valid && hrd_ready) begin
      int slot;
      slot = int'(hrd_slot);
      reads_issued++;
      if (int'(hrd_chunk) != slot_tag[slot]) begin
        fail($sformatf("read of slot %0d for chunk %0d, which holds chunk %0d", slot, hrd_chunk, slot_tag[slot]));
      end
      if (hrd_tag[RTAG_W-1] != hrd_class) begin
        fail("read tag and class disagree");
      end
      if (hrd_class == CLASS_FETCH) begin
        if (slot != current_slot || !slot_staged[slot] || 8 * int'(hrd_word) + 8 <= 4096 - int'(dsp_packed)) begin
          fail($sformatf("fetch of slot %0d word %0d", slot, hrd_word));
        end
      end else if (slot == current_slot && int'(hrd_word) / 2 >= int'(dut.rows_in)) begin
        fail($sformatf("copy read of own word %0d beyond %0d reported rows", hrd_word, dut.rows_in));
      end
      if (own_bank(slot)) begin
        bank_read_t request;
        request.due = cycle + 2;
        request.half = 1'(slot / LANES);
        request.word = int'(hrd_word);
        request.tag = int'(hrd_tag);
        bank_reads.push_back(request);
        own_bank_reads++;
      end else begin
        response_t response;
        for (int index = 0; index < 8; index++) begin
          response.data[8*index +: 8] = window[slot][8 * hrd_word + index];
        end
        response.tag = int'(hrd_tag);
        response.due = cycle + $urandom_range(latency_low, latency_high);
        responses.push_back(response);
      end
    end
    if (rst_n && hwr_valid && hwr_ready) begin
      int slot;
      slot = int'(hwr_slot);
      if (slot != current_slot || int'(hwr_chunk) != current_tag) begin
        fail($sformatf("write to slot %0d for chunk %0d", slot, hwr_chunk));
      end
      if (int'(hwr_word) != written_words) begin
        fail($sformatf("write of word %0d, expected %0d", hwr_word, written_words));
      end
      written_words++;
      if (own_bank(slot)) begin
        bank_write_t request;
        request.due = cycle + 2;
        request.half = 1'(slot / LANES);
        request.word = int'(hwr_word);
        request.data = hwr_data;
        request.mask = hwr_mask;
        request.kind = KIND_OUTPUT;
        request.chunk = int'(hwr_chunk);
        request.last = hwr_last;
        bank_writes.push_back(request);
      end else begin
        for (int index = 0; index < 8; index++) begin
          if (hwr_mask[index]) begin
            window[slot][8 * hwr_word + index] = hwr_data[8*index +: 8];
          end
        end
        if (hwr_word[0] || hwr_last) begin
          slot_rows[slot] = int'(hwr_word) / 2 + 1;
        end
      end
    end
    if (rst_n && brsp_valid && brsp_ready) begin
      response_t response;
      if (int'(brsp_src) != LANE) begin
        fail($sformatf("bank response for source %0d", brsp_src));
      end
      response.tag = int'(brsp_tag);
      response.data = brsp_data;
      response.due = cycle + 2;
      responses.push_back(response);
    end
    rows_history.push_back(current_rows());
    if (rows_history.size() > report_delay) begin
      dsp_rows <= ROWS_W'(rows_history.pop_front());
    end
  end

  // responses to the lane and requests to its bank, driven at the falling edge
  bit bank_read_holding = 1'b0;
  bit bank_write_holding = 1'b0;

  always @(posedge clk) begin
    bank_read_holding = brd_valid && !brd_ready;
    bank_write_holding = bwr_valid && !bwr_ready;
    if (brd_valid && brd_ready) begin
      void'(bank_reads.pop_front());
    end
    if (bwr_valid && bwr_ready) begin
      void'(bank_writes.pop_front());
    end
  end

  always @(negedge clk) begin
    int best;
    best = -1;
    for (int index = 0; index < responses.size(); index++) begin
      if (responses[index].due <= cycle && (best < 0 || responses[index].due < responses[best].due)) begin
        best = index;
      end
    end
    if (best >= 0) begin
      hrsp_valid <= 1'b1;
      hrsp_tag <= RTAG_W'(responses[best].tag);
      hrsp_data <= responses[best].data;
      responses.delete(best);
      reads_returned++;
    end else begin
      hrsp_valid <= 1'b0;
    end
    if (bank_reads.size() != 0 && (bank_read_holding || bank_reads[0].due <= cycle)) begin
      brd_valid <= 1'b1;
      brd_half <= bank_reads[0].half;
      brd_word <= WORD_W'(bank_reads[0].word);
      brd_src <= SRC_W'(LANE);
      brd_tag <= RTAG_W'(bank_reads[0].tag);
    end else begin
      brd_valid <= 1'b0;
    end
    if (bank_writes.size() != 0 && (bank_write_holding || bank_writes[0].due <= cycle)) begin
      bwr_valid <= 1'b1;
      bwr_half <= bank_writes[0].half;
      bwr_word <= WORD_W'(bank_writes[0].word);
      bwr_data <= bank_writes[0].data;
      bwr_mask <= bank_writes[0].mask;
      bwr_kind <= bank_writes[0].kind;
      bwr_chunk <= TAG_W'(bank_writes[0].chunk);
      bwr_last <= bank_writes[0].last;
    end else begin
      bwr_valid <= 1'b0;
    end
  end

  // latency of context replies, from the command handshake to the reply
  int context_issued [$];
  longint context_latency_sum = 0;
  int context_latency_max = 0;
  int context_replies = 0;

  always @(posedge clk) begin
    if (rst_n && dut.command_valid && dut.command_ready && dut.command_kind != 2'd0) begin
      context_issued.push_back(cycle);
    end
    if (rst_n && dut.context_valid && context_issued.size() != 0) begin
      int latency;
      latency = cycle - context_issued.pop_front();
      context_latency_sum += longint'(latency);
      context_latency_max = latency > context_latency_max ? latency : context_latency_max;
      context_replies++;
    end
    if (dut.unit_abort) begin
      context_issued.delete();
    end
  end

  // decoder error ends with context replies still owed
  int owed_error_ends = 0;

  always @(posedge clk) begin
    if (rst_n && dut.decoder_done && dut.decoder_code != ERR_NONE && dut.u_decoder.outstanding_q != 4'd0) begin
      owed_error_ends++;
    end
  end

  // status
  int status_count = 0;
  logic [3:0] status_code;

  always @(posedge clk) begin
    if (rst_n && sts_valid) begin
      status_count++;
      status_code = sts_code;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [7:0] stored_byte(input int slot, input int offset);
    logic [127:0] row;
    if (!own_bank(slot)) begin
      return window[slot][offset];
    end
    row = slot / LANES == 0 ? dut.u_bank.g_sram[0].u_sram.u_macro.mem[offset / 16] : dut.u_bank.g_sram[1].u_sram.u_macro.mem[offset / 16];
    return row[8 * (offset % 16) +: 8];
  endfunction

  // stage the packed_bytes bytes into the chunk's slot
  task automatic stage(input int slot, input int tag, input int first, input int packed_bytes);
    int offset;
    offset = 4096 - packed_bytes;
    slot_tag[slot] = tag;
    if (!own_bank(slot)) begin
      for (int index = 0; index < packed_bytes; index++) begin
        window[slot][offset + index] = case_bytes[first + index];
      end
      slot_rows[slot] = 0;
      slot_staged[slot] = 1'b1;
    end else begin
      int half;
      half = slot / LANES;
      for (int word = offset / 8; word < 512; word++) begin
        bank_write_t request;
        request.due = cycle;
        request.half = 1'(half);
        request.word = word;
        request.mask = 8'h00;
        for (int index = 0; index < 8; index++) begin
          if (8 * word + index >= offset) begin
            request.data[8*index +: 8] = case_bytes[first + 8 * word + index - offset];
            request.mask[index] = 1'b1;
          end else begin
            request.data[8*index +: 8] = 8'h00;
          end
        end
        request.kind = KIND_STAGE_PACKED;
        request.chunk = tag;
        request.last = word == 511;
        bank_writes.push_back(request);
      end
      while (!(bptr_staged[half] && int'(bptr_chunk[TAG_W*half +: TAG_W]) == tag)) begin
        @(posedge clk);
      end
      slot_staged[slot] = 1'b1;
    end
  endtask

  // dispatch a chunk and wait for its status or its abort
  // A damaged case can be asked for: a bad first range-coder byte, cut output bytes too few, or an
  // in-place stop, which is forced because no liblzma chunk comes near the in-place limit.
  logic [3:0] damage = ERR_NONE;
  int cut = 1;

  task automatic dispatch(input int number, input int slot, input int tag, input int abort_after, output int cycles);
    int first;
    int packed_bytes;
    int unpacked;
    int properties;
    int started;
    int statuses;
    first = int'(case_index[1 + 5 * number]);
    packed_bytes = int'(case_index[2 + 5 * number]);
    unpacked = int'(case_index[4 + 5 * number]);
    properties = int'(case_index[5 + 5 * number]);
    if (damage == ERR_RC_START) begin
      case_bytes[first] = case_bytes[first] ^ 8'h80;
    end else if (damage == ERR_RC_END) begin
      unpacked -= cut;
    end
    stage(slot, tag, first, packed_bytes);
    if (damage == ERR_RC_START) begin
      case_bytes[first] = case_bytes[first] ^ 8'h80;
    end
    current_slot = slot;
    current_tag = tag;
    current_unpacked = unpacked;
    written_words = 0;
    rows_history.delete();
    @(negedge clk);
    dsp_valid <= 1'b1;
    dsp_slot <= SLOT_W'(slot);
    dsp_chunk <= TAG_W'(tag);
    dsp_unpacked <= SIZE_W'(unpacked);
    dsp_packed <= SIZE_W'(packed_bytes);
    dsp_lc <= 2'(properties);
    dsp_lp <= 2'(properties >> 2);
    dsp_pb <= 3'(properties >> 4);
    dsp_state_reset <= 1'b1;
    dsp_reach <= '0;
    @(posedge clk);
    while (!dsp_ready) begin
      @(posedge clk);
    end
    started = cycle;
    statuses = status_count;
    @(negedge clk);
    dsp_valid <= 1'b0;
    if (damage == ERR_IN_PLACE) begin
      wait_cycles(300);
      force dut.fetched_end = '0;
      force dut.fetch_full = 1'b1;
      while (!dut.copy_error && cycle - started < 5000) begin
        @(posedge clk);
      end
      @(negedge clk);
      release dut.fetched_end;
      release dut.fetch_full;
    end
    if (abort_after > 0) begin
      wait_cycles(abort_after);
      @(negedge clk);
      dsp_abort <= 1'b1;
      @(negedge clk);
      dsp_abort <= 1'b0;
    end
    while (!dsp_ready && cycle - started < CHUNK_TIMEOUT) begin
      @(posedge clk);
    end
    cycles = cycle - started;
    // stop at a hung chunk, since every later dispatch would wait for it
    if (!dsp_ready) begin
      fail($sformatf("case %0d not done after %0d cycles", number, CHUNK_TIMEOUT));
      $error("tb_lane: FAIL with %0d errors", errors);
      $finish;
    end
    @(negedge clk);
    if (abort_after > 0) begin
      if (status_count != statuses) begin
        fail("status after an abort");
      end
      if (reads_issued != reads_returned || responses.size() != 0 || bank_reads.size() != 0) begin
        fail($sformatf("ready after an abort with reads outstanding: %0d issued, %0d returned", reads_issued, reads_returned));
      end
    end else if (status_count != statuses + 1) begin
      fail($sformatf("case %0d ended without one status", number));
    end else if (status_code != damage) begin
      fail($sformatf("case %0d ended with code %0d, expected %0d", number, status_code, damage));
    end
  endtask

  task automatic check_output(input int number);
    int first;
    int unpacked;
    int mismatches;
    first = int'(case_index[3 + 5 * number]);
    unpacked = int'(case_index[4 + 5 * number]);
    mismatches = 0;
    // wait for the bank to report the last row of its own slots
    wait_cycles(20);
    for (int offset = 0; offset < unpacked; offset++) begin
      if (stored_byte(current_slot, offset) !== case_bytes[first + offset]) begin
        if (mismatches < 5) begin
          fail($sformatf("case %0d byte %0d is %h, expected %h", number, offset, stored_byte(current_slot, offset), case_bytes[first + offset]));
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("case %0d has %0d wrong bytes", number, mismatches));
    end
  endtask

  initial begin
    int seed;
    int cases;
    int count;
    string folder;
    int total_bytes;
    int total_cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = ".";
    end
    void'($value$plusargs("latency_low=%d", latency_low));
    void'($value$plusargs("latency_high=%d", latency_high));
    if ($value$plusargs("ready=%d", read_ready_percent)) begin
      write_ready_percent = read_ready_percent;
      response_ready_percent = read_ready_percent;
    end
    void'($urandom(seed));
    $display("tb_lane: seed %0d, cases from %s, reads of %0d to %0d cycles, ports ready %0d%% of cycles", seed, folder,
             latency_low, latency_high, read_ready_percent);
    $readmemh({folder, "/lane_cases.bytes.hex"}, case_bytes);
    $readmemh({folder, "/lane_cases.idx.hex"}, case_index);
    cases = int'(case_index[0]);
    // run only the first cases, for the random start runs
    if ($value$plusargs("count=%d", count) && count < cases) begin
      cases = count;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_tag[slot] = -1;
      slot_uses[slot] = 0;
    end

    repeat (20) @(posedge clk);
    if (dsp_ready !== 1'b0 || brd_ready !== 1'b0 || bwr_ready !== 1'b0) begin
      fail("a port is ready during reset");
    end
    rst_n <= 1'b1;
    wait_cycles(4);

    total_bytes = 0;
    total_cycles = 0;
    for (int number = 0; number < cases; number++) begin
      int slot;
      int tag;
      int cycles;
      slot = (5 * number + LANE) % SLOTS;
      tag = slot + SLOTS * (slot_uses[slot] % 2);
      slot_uses[slot]++;
      // abort one chunk part way, then run it again
      if (number == 4) begin
        dispatch(number, slot, tag, 900, cycles);
        $display("tb_lane: case %0d aborted after 900 cycles, free %0d cycles after dispatch", number, cycles);
        slot = (slot + 1) % SLOTS;
        tag = slot + SLOTS * (slot_uses[slot] % 2);
        slot_uses[slot]++;
      end
      // Cut a text chunk after 200 to 263 bytes. A cut at the end of a copy ends the chunk while its reply is owed.
      if (number == 5) begin
        damage = ERR_RC_END;
        for (int kept = 200; kept < 264; kept++) begin
          cut = int'(case_index[4 + 5 * number]) - kept;
          dispatch(number, slot, tag, 0, cycles);
        end
        $display("tb_lane: case %0d cut after 200 to 263 bytes: %0d error ends with context replies owed",
                 number, owed_error_ends);
        if (owed_error_ends == 0) begin
          fail("no error end with context replies owed");
        end
        cut = 1;
        damage = ERR_NONE;
      end
      // decoder errors end the chunk with their code, and the lane is ready again
      if (number == 7) begin
        damage = ERR_RC_START;
        dispatch(number, slot, tag, 0, cycles);
        damage = ERR_RC_END;
        dispatch(number, slot, tag, 0, cycles);
        $display("tb_lane: case %0d with a bad first byte and one output byte too few: codes %0d and %0d",
                 number, ERR_RC_START, ERR_RC_END);
        // an in-place stop, then the clean chunk below on the same lane
        damage = ERR_IN_PLACE;
        dispatch(number, slot, tag, 0, cycles);
        $display("tb_lane: case %0d with an in-place stop forced after 300 cycles: code %0d", number, ERR_IN_PLACE);
        damage = ERR_NONE;
      end
      dispatch(number, slot, tag, 0, cycles);
      check_output(number);
      total_bytes += int'(case_index[4 + 5 * number]);
      total_cycles += cycles;
      $display("tb_lane: case %0d in slot %0d (%0s): %0d bytes from %0d in %0d cycles, %0.2f cycles a byte",
               number, slot, own_bank(slot) ? "own bank" : "window model", case_index[4 + 5 * number], case_index[2 + 5 * number],
               cycles, real'(cycles) / real'(case_index[4 + 5 * number]));
    end
    $display("tb_lane: %0d bytes in %0d cycles, %0.2f cycles a byte, %0d reads, %0d through the own bank",
             total_bytes, total_cycles, real'(total_cycles) / real'(total_bytes), reads_issued, own_bank_reads);
    $display("tb_lane: %0d context replies, %0.1f cycles on average after the command, %0d at most",
             context_replies, real'(context_latency_sum) / real'(context_replies), context_latency_max);
    if (errors == 0) begin
      $display("tb_lane: PASS");
    end else begin
      $error("tb_lane: FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(TIMEOUT * 1.25 * 10);
    $error("tb_lane: timeout");
    $finish;
  end

endmodule
