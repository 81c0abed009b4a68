// Bank unit testbench

module tb_bank;
  import lzd_pkg::*;

  localparam int TIMEOUT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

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
  logic brsp_ready = 1'b1;
  logic [SRC_W-1:0] brsp_src;
  logic [RTAG_W-1:0] brsp_tag;
  logic [63:0] brsp_data;
  logic [2*TAG_W-1:0] bptr_chunk;
  logic [2*ROWS_W-1:0] bptr_rows;
  logic [1:0] bptr_staged;

  lzd_bank dut (
    .clk(clk),
    .rst_n(rst_n),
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

  // model of what the slots should hold
  logic [7:0] model_data [2][4096];
  bit model_defined [2][4096];
  int errors = 0;
  int cycle = 0;

  // request queues and the response scoreboard
  typedef struct {
    bit half;
    int word;
    logic [63:0] data;
    logic [7:0] mask;
    logic [1:0] kind;
    int chunk;
    bit last;
  } write_t;

  typedef struct {
    bit half;
    int word;
    int src;
    int tag;
  } read_t;

  typedef struct {
    int src;
    int tag;
    logic [63:0] data;
    logic [7:0] defined;
    int issued;
  } response_t;

  write_t write_queue [$];
  read_t read_queue [$];
  response_t expected [$];
  int write_idle_percent = 0;
  int read_idle_percent = 0;
  int ready_percent = 100;
  int reads_done = 0;
  int writes_done = 0;
  int first_read_cycle = -1;
  int latency_min = 1000;
  int last_response_cycle = -1;

  task automatic fail(input string message);
    errors++;
    $display("tb_bank: ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic queue_write(input bit half, input int word, input logic [63:0] data, input logic [7:0] mask,
                             input logic [1:0] kind, input int chunk, input bit last);
    write_t entry;
    entry.half = half;
    entry.word = word;
    entry.data = data;
    entry.mask = mask;
    entry.kind = kind;
    entry.chunk = chunk;
    entry.last = last;
    write_queue.push_back(entry);
  endtask

  task automatic queue_read(input bit half, input int word, input int src, input int tag);
    read_t entry;
    entry.half = half;
    entry.word = word;
    entry.src = src;
    entry.tag = tag;
    read_queue.push_back(entry);
  endtask

  // slot state that the model expects
  int model_chunk [2] = '{0, 0};
  int model_rows [2] = '{0, 0};
  int assembly_row [2] = '{-1, -1};
  logic [15:0] assembly_mask [2] = '{16'd0, 16'd0};

  // A row written before all its bytes arrived leaves the others undefined.
  task automatic close_row(input bit half);
    if (assembly_row[half] >= 0) begin
      for (int index = 0; index < 16; index++) begin
        if (!assembly_mask[half][index]) begin
          model_defined[half][16 * assembly_row[half] + index] = 1'b0;
        end
      end
    end
    assembly_row[half] = -1;
    assembly_mask[half] = '0;
  endtask

  bit write_holding = 1'b0;
  bit read_holding = 1'b0;
  int first_write_cycle = -1;
  int full_rows_cycle = -1;

  // drive requests at the falling edge, so that they are stable at the rising one
  always @(negedge clk) begin
    if (rst_n && write_queue.size() != 0 && ($urandom_range(99) >= write_idle_percent || write_holding)) begin
      write_t entry;
      entry = write_queue[0];
      bwr_valid <= 1'b1;
      bwr_half <= entry.half;
      bwr_word <= WORD_W'(entry.word);
      bwr_data <= entry.data;
      bwr_mask <= entry.mask;
      bwr_kind <= entry.kind;
      bwr_chunk <= TAG_W'(entry.chunk);
      bwr_last <= entry.last;
    end else begin
      bwr_valid <= 1'b0;
    end
    if (rst_n && read_queue.size() != 0 && ($urandom_range(99) >= read_idle_percent || read_holding)) begin
      brd_valid <= 1'b1;
      brd_half <= read_queue[0].half;
      brd_word <= WORD_W'(read_queue[0].word);
      brd_src <= SRC_W'(read_queue[0].src);
      brd_tag <= RTAG_W'(read_queue[0].tag);
    end else begin
      brd_valid <= 1'b0;
    end
    brsp_ready <= $urandom_range(99) < ready_percent;
  end

  // take transfers at the rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    write_holding = bwr_valid && !bwr_ready;
    read_holding = brd_valid && !brd_ready;
    if (bwr_valid && bwr_ready) begin
      write_t entry;
      entry = write_queue.pop_front();
      writes_done++;
      if (first_write_cycle < 0) begin
        first_write_cycle = cycle;
      end
      // output writes of another chunk are dropped, staging writes of a new chunk take the slot
      if (entry.kind != KIND_OUTPUT && entry.chunk != model_chunk[entry.half]) begin
        model_chunk[entry.half] = entry.chunk;
        model_rows[entry.half] = 0;
        assembly_row[entry.half] = -1;
        assembly_mask[entry.half] = '0;
      end
      if (entry.kind != KIND_OUTPUT || entry.chunk == model_chunk[entry.half]) begin
        if (assembly_row[entry.half] != entry.word / 2) begin
          close_row(entry.half);
          assembly_row[entry.half] = entry.word / 2;
        end
        assembly_mask[entry.half] |= (entry.word % 2 != 0) ? {entry.mask, 8'd0} : {8'd0, entry.mask};
        for (int index = 0; index < 8; index++) begin
          if (entry.mask[index]) begin
            model_data[entry.half][8 * entry.word + index] = entry.data[8*index +: 8];
            model_defined[entry.half][8 * entry.word + index] = 1'b1;
          end
        end
        if (entry.last || assembly_mask[entry.half] == 16'hFFFF) begin
          close_row(entry.half);
        end
      end
    end
    if (brd_valid && brd_ready) begin
      read_t entry;
      response_t response;
      entry = read_queue.pop_front();
      if (first_read_cycle < 0) begin
        first_read_cycle = cycle;
      end
      response.src = entry.src;
      response.tag = entry.tag;
      response.issued = cycle;
      for (int index = 0; index < 8; index++) begin
        response.data[8*index +: 8] = model_data[entry.half][8 * entry.word + index];
        response.defined[index] = model_defined[entry.half][8 * entry.word + index];
      end
      expected.push_back(response);
    end
    if (brsp_valid && brsp_ready) begin
      response_t response;
      reads_done++;
      last_response_cycle = cycle;
      if (expected.size() == 0) begin
        fail("response without a request");
      end else begin
        response = expected.pop_front();
        if (cycle - response.issued < latency_min) begin
          latency_min = cycle - response.issued;
        end
        if (brsp_src != SRC_W'(response.src) || brsp_tag != RTAG_W'(response.tag)) begin
          fail($sformatf("response source %0d tag %0d, expected %0d %0d", brsp_src, brsp_tag, response.src, response.tag));
        end
        for (int index = 0; index < 8; index++) begin
          if (response.defined[index] && brsp_data[8*index +: 8] !== response.data[8*index +: 8]) begin
            fail($sformatf("response tag %0d byte %0d is %h, expected %h", response.tag, index, brsp_data[8*index +: 8], response.data[8*index +: 8]));
          end
        end
      end
    end
  end

  // A reported row must already be in the SRAM, and rows are reported in order.
  logic [ROWS_W-1:0] previous_rows [2] = '{0, 0};
  logic [1:0] previous_staged = 2'b00;
  int rows_checked = 0;

  task automatic check_row(input bit half, input int row, input string what);
    logic [127:0] stored;
    stored = half ? dut.g_sram[1].u_sram.u_macro.mem[row] : dut.g_sram[0].u_sram.u_macro.mem[row];
    for (int index = 0; index < 16; index++) begin
      if (model_defined[half][16 * row + index] && stored[8*index +: 8] !== model_data[half][16 * row + index]) begin
        fail($sformatf("%s: half %0d row %0d byte %0d is %h in the SRAM, expected %h", what, half, row, index,
                       stored[8*index +: 8], model_data[half][16 * row + index]));
      end
    end
    rows_checked++;
  endtask

  int staged_row [2] = '{255, 255};

  always @(posedge clk) begin
    if (rst_n) begin
      for (int half = 0; half < 2; half++) begin
        logic [ROWS_W-1:0] rows;
        rows = bptr_rows[ROWS_W*half +: ROWS_W];
        if (rows != previous_rows[half]) begin
          if (rows == ROWS_W'(256)) begin
            full_rows_cycle = cycle;
          end
          if (rows == previous_rows[half] + 1'b1) begin
            check_row(half[0], int'(rows) - 1, "reported row");
          end else if (rows != '0) begin
            fail($sformatf("half %0d row count went from %0d to %0d", half, previous_rows[half], rows));
          end
        end
        if (bptr_staged[half] && !previous_staged[half]) begin
          check_row(half[0], staged_row[half], "staged row");
        end
        previous_rows[half] = rows;
        previous_staged[half] = bptr_staged[half];
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet();
    int guard;
    guard = 0;
    while ((write_queue.size() != 0 || read_queue.size() != 0 || expected.size() != 0) && guard < TIMEOUT) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= TIMEOUT) begin
      fail("queues did not drain");
    end
    wait_cycles(8);
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // stage a packed chunk from a byte offset to the end of the slot
  task automatic stage_packed(input bit half, input int chunk, input int first_byte);
    int first_word;
    first_word = first_byte / 8;
    for (int word = first_word; word < 512; word++) begin
      logic [7:0] mask;
      mask = 8'hFF;
      if (word == first_word) begin
        mask = 8'hFF << (first_byte % 8);
      end
      queue_write(half, word, random_word(), mask, KIND_STAGE_PACKED, chunk, word == 511);
    end
    staged_row[half] = 255;
  endtask

  // write output or plain staging from offset 0
  task automatic write_from_start(input bit half, input int chunk, input logic [1:0] kind, input int bytes);
    int words;
    words = (bytes + 7) / 8;
    for (int word = 0; word < words; word++) begin
      logic [7:0] mask;
      mask = 8'hFF;
      if (word == words - 1 && bytes % 8 != 0) begin
        mask = 8'hFF >> (8 - bytes % 8);
      end
      queue_write(half, word, random_word(), mask, kind, chunk, word == words - 1);
    end
    if (kind == KIND_STAGE_PLAIN) begin
      staged_row[half] = (bytes - 1) / 16;
    end
  endtask

  function automatic int rows_of(input bit half);
    return int'(bptr_rows[ROWS_W*half +: ROWS_W]);
  endfunction

  function automatic int chunk_of(input bit half);
    return int'(bptr_chunk[TAG_W*half +: TAG_W]);
  endfunction

  int tag_counter = 0;

  task automatic read_rows(input bit half, input int first_row, input int last_row);
    for (int row = first_row; row <= last_row; row++) begin
      queue_read(half, 2 * row, $urandom_range(LANES), tag_counter % 32);
      tag_counter++;
      queue_read(half, 2 * row + 1, $urandom_range(LANES), tag_counter % 32);
      tag_counter++;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("tb_bank: seed %0d", seed);

    // reset, and no transfer is taken during it
    repeat (4) @(posedge clk);
    if (brd_ready !== 1'b0 || bwr_ready !== 1'b0 || brsp_valid !== 1'b0) begin
      fail("a port is ready or valid during reset");
    end
    rst_n <= 1'b1;
    wait_cycles(2);

    // row assembly, staged flag and tags of a packed chunk
    $display("tb_bank: packed staging with a partial first word");
    stage_packed(1'b0, 5, 4096 - 1637);
    wait_quiet();
    if (chunk_of(0) != 5 || rows_of(0) != 0 || bptr_staged[0] !== 1'b1) begin
      fail($sformatf("after packed staging: chunk %0d rows %0d staged %0b", chunk_of(0), rows_of(0), bptr_staged[0]));
    end
    read_rows(1'b0, 153, 255);
    wait_quiet();

    $display("tb_bank: output writes over the packed bytes, reported in order");
    write_from_start(1'b0, 5, KIND_OUTPUT, 3001);
    wait_quiet();
    if (rows_of(0) != 188) begin
      fail($sformatf("after 3001 output bytes the row count is %0d, expected 188", rows_of(0)));
    end
    read_rows(1'b0, 0, 187);
    wait_quiet();

    // a new tag clears the slot, and writes of the old chunk are dropped
    $display("tb_bank: new tag, stale writes dropped");
    stage_packed(1'b0, 21, 4096 - 800);
    queue_write(1'b0, 100, random_word(), 8'hFF, KIND_OUTPUT, 5, 1'b0);
    queue_write(1'b0, 101, random_word(), 8'hFF, KIND_OUTPUT, 5, 1'b1);
    queue_write(1'b0, 480, random_word(), 8'hFF, KIND_OUTPUT, 5, 1'b1);
    wait_quiet();
    if (chunk_of(0) != 21 || rows_of(0) != 0 || bptr_staged[0] !== 1'b1) begin
      fail($sformatf("after restaging: chunk %0d rows %0d staged %0b", chunk_of(0), rows_of(0), bptr_staged[0]));
    end
    read_rows(1'b0, 50, 50);
    read_rows(1'b0, 240, 240);
    wait_quiet();

    // a packed chunk that fills the slot never moves the row count
    $display("tb_bank: packed staging of a full slot");
    stage_packed(1'b0, 22, 0);
    wait_quiet();
    if (chunk_of(0) != 22 || rows_of(0) != 0 || bptr_staged[0] !== 1'b1) begin
      fail($sformatf("after full packed staging: chunk %0d rows %0d staged %0b", chunk_of(0), rows_of(0), bptr_staged[0]));
    end

    // plain staging counts rows and sets the staged flag
    $display("tb_bank: plain staging on the other half");
    write_from_start(1'b1, 9, KIND_STAGE_PLAIN, 4096);
    wait_quiet();
    if (chunk_of(1) != 9 || rows_of(1) != 256 || bptr_staged[1] !== 1'b1) begin
      fail($sformatf("after plain staging: chunk %0d rows %0d staged %0b", chunk_of(1), rows_of(1), bptr_staged[1]));
    end

    // the read buffer follows a rewrite of its row
    $display("tb_bank: read buffer coherence");
    for (int trial = 0; trial < 200; trial++) begin
      int row;
      row = $urandom_range(255);
      queue_read(1'b1, 2 * row, 1, trial % 32);
      wait_quiet();
      queue_write(1'b1, 2 * row, random_word(), 8'hFF, KIND_STAGE_PLAIN, 9, 1'b0);
      queue_write(1'b1, 2 * row + 1, random_word(), 8'hFF, KIND_STAGE_PLAIN, 9, 1'b0);
      wait_quiet();
      queue_read(1'b1, 2 * row + $urandom_range(1), 2, trial % 32);
      queue_read(1'b1, 2 * row + $urandom_range(1), 3, trial % 32);
      wait_quiet();
    end

    // random gaps and back-pressure on both halves
    $display("tb_bank: back-pressure");
    write_idle_percent = 30;
    read_idle_percent = 20;
    ready_percent = 40;
    for (int trial = 0; trial < 1500; trial++) begin
      int row;
      bit half;
      half = 1'($urandom_range(1));
      row = half ? $urandom_range(255) : $urandom_range(154, 255);
      queue_read(half, 2 * row + $urandom_range(1), $urandom_range(8), trial % 32);
    end
    wait_quiet();
    ready_percent = 100;
    write_idle_percent = 0;
    read_idle_percent = 0;

    // a copy inside one slot: one read and one write word a cycle
    $display("tb_bank: read and write streams on one SRAM");
    stage_packed(1'b1, 13, 4096 - 512);
    wait_quiet();
    write_from_start(1'b1, 13, KIND_OUTPUT, 2048);
    wait_quiet();
    reads_done = 0;
    writes_done = 0;
    first_read_cycle = -1;
    first_write_cycle = -1;
    read_rows(1'b1, 0, 127);
    for (int word = 256; word < 512; word++) begin
      queue_write(1'b1, word, random_word(), 8'hFF, KIND_OUTPUT, 13, word == 511);
    end
    wait_quiet();
    $display("tb_bank: 256 reads and 256 writes on one SRAM, first request to last response %0d cycles",
             last_response_cycle - first_read_cycle + 1);
    $display("tb_bank: first write to the last row reported %0d cycles", full_rows_cycle - first_write_cycle + 1);
    if (last_response_cycle - first_read_cycle + 1 > 256 + 16 || full_rows_cycle - first_write_cycle + 1 > 256 + 16) begin
      fail("the streams ran below one word a cycle each");
    end
    if (rows_of(1) != 256) begin
      fail($sformatf("after the streams the row count is %0d", rows_of(1)));
    end

    $display("tb_bank: %0d rows checked in the SRAM as they were reported", rows_checked);
    // The request is taken at the edge that ends cycle 3 and the response at the one that ends cycle 6.
    $display("tb_bank: shortest read, request transfer to response transfer, %0d cycles", latency_min);
    if (latency_min != 3) begin
      fail("the bank's part of the read is not three cycles");
    end
    if (errors == 0) begin
      $display("tb_bank: PASS");
    end else begin
      $error("tb_bank: FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(TIMEOUT * 1.25);
    $error("tb_bank: timeout");
    $finish;
  end

endmodule
