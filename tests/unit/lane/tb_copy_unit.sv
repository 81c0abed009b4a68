// Copy unit testbench

module tb_copy_unit;
  import lzd_pkg::*;

  localparam int TIMEOUT = 3000000;
  localparam int HISTORY = 8 * 4096;
  localparam int SWEEP_DISTANCES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

  logic start = 1'b0;
  logic [SLOT_W-1:0] start_slot = '0;
  logic [TAG_W-1:0] start_chunk = '0;
  logic [SIZE_W-1:0] start_unpacked = '0;
  logic cancel = 1'b0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [1:0] cmd_kind = '0;
  logic [7:0] cmd_byte = '0;
  logic [LEN_W-1:0] cmd_len = '0;
  logic [DIST_W-1:0] cmd_dist = '0;
  logic ctx_valid;
  logic [7:0] ctx_prev;
  logic [7:0] ctx_match;
  logic [ROWS_W-1:0] rows = '0;
  logic [WORD_W:0] fetched_end = (WORD_W + 1)'(512);
  logic fetch_full = 1'b0;
  logic request_valid;
  logic request_take;
  logic [SLOT_W-1:0] request_slot;
  logic [TAG_W-1:0] request_chunk;
  logic [WORD_W-1:0] request_word;
  logic [3:0] request_tag;
  logic response_valid = 1'b0;
  logic [3:0] response_tag = '0;
  logic [63:0] response_data = '0;
  logic write_valid;
  logic write_take;
  logic [WORD_W-1:0] write_word;
  logic [63:0] write_data;
  logic [7:0] write_mask;
  logic write_last;
  logic done;
  logic error;
  logic idle;

  logic read_ready = 1'b1;
  logic write_ready = 1'b1;

  assign request_take = request_valid & read_ready;
  assign write_take = write_valid & write_ready;

  lzd_copy_unit dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .start_slot(start_slot),
    .start_chunk(start_chunk),
    .start_unpacked(start_unpacked),
    .cancel(cancel),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_kind(cmd_kind),
    .cmd_byte(cmd_byte),
    .cmd_len(cmd_len),
    .cmd_dist(cmd_dist),
    .ctx_valid(ctx_valid),
    .ctx_prev(ctx_prev),
    .ctx_match(ctx_match),
    .rows(rows),
    .fetched_end(fetched_end),
    .fetch_full(fetch_full),
    .request_valid(request_valid),
    .request_take(request_take),
    .request_slot(request_slot),
    .request_chunk(request_chunk),
    .request_word(request_word),
    .request_tag(request_tag),
    .response_valid(response_valid),
    .response_tag(response_tag),
    .response_data(response_data),
    .write_valid(write_valid),
    .write_take(write_take),
    .write_word(write_word),
    .write_data(write_data),
    .write_mask(write_mask),
    .write_last(write_last),
    .done(done),
    .error(error),
    .idle(idle)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("tb_copy_unit: ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // The stream's last eight chunks, in a ring.
  logic [7:0] history [HISTORY];
  int chunk_number = 0;
  int chunk_base = 0;
  int chunk_unpacked = 0;
  int chunk_slot = 0;
  int chunk_tag = 0;

  // commands of the chunk and the replies they should get
  typedef struct {
    logic [1:0] kind;
    logic [7:0] literal;
    int length;
    int distance;
  } command_t;

  command_t commands [$];
  logic [15:0] replies [$];
  int commands_sent = 0;
  int replies_seen = 0;

  // settings of the run
  int command_idle_percent = 10;
  int read_ready_percent = 100;
  int write_ready_percent = 100;
  int latency_low = 10;
  int latency_high = 10;
  int report_delay = 12;

  // coverage of distance and row phase for copies
  bit covered [SWEEP_DISTANCES + 1][16];
  int covered_count = 0;

  function automatic int reach_of(input int number);
    return number < REACH ? number : REACH;
  endfunction

  // copy the way the decoder's commands define it
  function automatic void apply(input command_t command, inout int position);
    if (command.kind == 2'd0) begin
      history[(chunk_base + position) % HISTORY] = command.literal;
      position++;
    end else if (command.kind == 2'd1) begin
      for (int index = 0; index < command.length; index++) begin
        history[(chunk_base + position) % HISTORY] = history[(chunk_base + position - command.distance) % HISTORY];
        position++;
      end
    end
  endfunction

  function automatic logic [15:0] reply_of(input command_t command, input int position);
    return {history[(chunk_base + position - 1) % HISTORY], history[(chunk_base + position - command.distance) % HISTORY]};
  endfunction

  task automatic add(input command_t command, inout int position);
    apply(command, position);
    commands.push_back(command);
    if (command.kind != 2'd0) begin
      replies.push_back(reply_of(command, position));
    end
  endtask

  // Sweep distances 1 to 300 over every row phase, with long overlapping copies.
  task automatic make_sweep_chunk(input int unpacked);
    int position;
    int reach;
    command_t command;
    position = 0;
    reach = reach_of(chunk_number);
    if (reach > 0 && $urandom_range(3) == 0) begin
      command.kind = 2'd2;
      command.length = 0;
      command.distance = $urandom_range(1, 4096 * reach);
      add(command, position);
    end
    while (position < unpacked) begin
      int phase;
      int left;
      int choice;
      phase = position % 16;
      left = unpacked - position;
      choice = $urandom_range(99);
      command.kind = 2'd1;
      command.literal = 8'($urandom());
      command.distance = 0;
      if (choice < 20 || (position == 0 && reach == 0)) begin
        command.kind = 2'd0;
        command.length = 1;
      end else if (choice < 85) begin
        // the next uncovered distance for this phase, from a random point
        int offset;
        offset = $urandom_range(SWEEP_DISTANCES - 1);
        for (int step = 0; step < SWEEP_DISTANCES && command.distance == 0; step++) begin
          int distance;
          distance = (offset + step) % SWEEP_DISTANCES + 1;
          if (!covered[distance][phase] && distance <= position + 4096 * reach && (distance > 272 || distance <= left)) begin
            command.distance = distance;
          end
        end
        if (command.distance == 0) begin
          command.distance = $urandom_range(1, position + 4096 * reach < SWEEP_DISTANCES ? position + 4096 * reach : SWEEP_DISTANCES);
        end
        if (command.distance <= 272) begin
          command.length = $urandom_range(command.distance < 2 ? 2 : command.distance, command.distance + 24 > 273 ? 273 : command.distance + 24);
        end else begin
          command.length = $urandom_range(2, 273);
        end
      end else begin
        int far;
        far = position + 4096 * reach;
        far = far > 16384 ? 16384 : far;
        command.distance = far > 257 ? $urandom_range(257, far) : $urandom_range(1, far);
        command.length = $urandom_range(2, 273);
      end
      if (command.kind == 2'd1) begin
        command.length = command.length > left ? left : command.length;
        if (command.distance <= SWEEP_DISTANCES && !covered[command.distance][phase]
            && command.length >= 2 && (command.distance > 272 || command.length >= command.distance)) begin
          covered[command.distance][phase] = 1'b1;
          covered_count++;
        end
      end
      add(command, position);
    end
  endtask

  // one chunk with a single long copy, for the rate figures
  task automatic make_rate_chunk(input int distance, input int copy_start, output int copy_word_first, output int copy_word_last);
    int position;
    command_t command;
    position = 0;
    while (position < copy_start) begin
      command.kind = 2'd1;
      command.distance = 4096;
      command.length = copy_start - position < 256 ? copy_start - position : 256;
      add(command, position);
    end
    command.kind = 2'd1;
    command.distance = distance;
    command.length = 273;
    copy_word_first = (position + 7) / 8;
    add(command, position);
    copy_word_last = position / 8 - 1;
    // Literals follow, because a following copy's context reads would take the read port.
    while (position < 4096) begin
      command.kind = 2'd0;
      command.literal = 8'($urandom());
      command.length = 1;
      add(command, position);
    end
  endtask

  // command feeder
  bit command_holding = 1'b0;

  always @(negedge clk) begin
    if (rst_n && commands.size() != 0 && (command_holding || $urandom_range(99) >= command_idle_percent)) begin
      cmd_valid <= 1'b1;
      cmd_kind <= commands[0].kind;
      cmd_byte <= commands[0].literal;
      cmd_len <= LEN_W'(commands[0].length);
      cmd_dist <= DIST_W'(commands[0].distance);
    end else begin
      cmd_valid <= 1'b0;
    end
    read_ready <= $urandom_range(99) < read_ready_percent;
    write_ready <= $urandom_range(99) < write_ready_percent;
  end

  // window reads, served after a random latency in any order
  typedef struct {
    int due;
    int tag;
    logic [63:0] data;
  } response_t;

  response_t pending [$];
  int reads = 0;
  int own_reads = 0;

  function automatic int slot_back(input int back);
    return (chunk_slot - back + SLOTS) % SLOTS;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    command_holding = cmd_valid && !cmd_ready;
    if (cmd_valid && cmd_ready) begin
      void'(commands.pop_front());
      commands_sent++;
    end
    if (ctx_valid) begin
      if (replies.size() == 0) begin
        fail("context reply without a command");
      end else begin
        logic [15:0] reply;
        reply = replies.pop_front();
        if ({ctx_prev, ctx_match} !== reply) begin
          fail($sformatf("context reply %h %h, expected %h %h", ctx_prev, ctx_match, reply[15:8], reply[7:0]));
        end
      end
      replies_seen++;
    end
    if (request_valid && request_take) begin
      response_t response;
      int back;
      int number;
      back = -1;
      for (int index = 0; index <= REACH; index++) begin
        if (request_slot == SLOT_W'(slot_back(index)) && request_chunk == TAG_W'((chunk_tag - index + TAG_MOD) % TAG_MOD)) begin
          back = index;
        end
      end
      if (back < 0 || back > reach_of(chunk_number)) begin
        fail($sformatf("read of slot %0d chunk %0d is outside the reach", request_slot, request_chunk));
        back = 0;
      end
      if (back == 0) begin
        own_reads++;
        if ({1'b0, request_word[WORD_W-1:1]} >= rows) begin
          fail($sformatf("read of own word %0d beyond the %0d reported rows", request_word, rows));
        end
      end
      number = chunk_number - back;
      for (int index = 0; index < 8; index++) begin
        response.data[8*index +: 8] = history[(4096 * number + 8 * request_word + index) % HISTORY];
      end
      response.tag = int'(request_tag);
      response.due = cycle + $urandom_range(latency_low, latency_high);
      pending.push_back(response);
      reads++;
    end
  end

  always @(negedge clk) begin
    int best;
    best = -1;
    for (int index = 0; index < pending.size(); index++) begin
      if (pending[index].due <= cycle && (best < 0 || pending[index].due < pending[best].due)) begin
        best = index;
      end
    end
    if (best >= 0) begin
      response_valid <= 1'b1;
      response_tag <= 4'(pending[best].tag);
      response_data <= pending[best].data;
      pending.delete(best);
    end else begin
      response_valid <= 1'b0;
    end
  end

  // write sink, with the bank's row count reported after a delay
  int next_word = 0;
  int written_rows = 0;
  int rows_history [$];
  bit last_seen = 1'b0;
  int write_cycle [512];

  always @(posedge clk) begin
    if (write_valid && write_take) begin
      int bytes;
      bytes = chunk_unpacked - 8 * int'(write_word);
      bytes = bytes > 8 ? 8 : bytes;
      if (int'(write_word) != next_word) begin
        fail($sformatf("write of word %0d, expected word %0d", write_word, next_word));
      end
      if (write_mask != 8'hFF >> (8 - bytes)) begin
        fail($sformatf("word %0d has mask %b", write_word, write_mask));
      end
      if (write_last != (8 * int'(write_word) + 8 >= chunk_unpacked)) begin
        fail($sformatf("word %0d has last %0b", write_word, write_last));
      end
      for (int index = 0; index < bytes; index++) begin
        if (write_data[8*index +: 8] !== history[(chunk_base + 8 * write_word + index) % HISTORY]) begin
          fail($sformatf("word %0d byte %0d is %h, expected %h", write_word, index, write_data[8*index +: 8], history[(chunk_base + 8 * write_word + index) % HISTORY]));
        end
      end
      write_cycle[write_word] = cycle;
      next_word++;
      if (next_word % 2 == 0 || write_last) begin
        written_rows = (next_word + 1) / 2;
      end
      last_seen = write_last;
    end
    rows_history.push_back(written_rows);
    if (rows_history.size() > report_delay) begin
      rows <= ROWS_W'(rows_history.pop_front());
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic begin_chunk(input int unpacked);
    chunk_unpacked = unpacked;
    chunk_base = 4096 * chunk_number;
    chunk_slot = chunk_number % SLOTS;
    chunk_tag = chunk_number % TAG_MOD;
    next_word = 0;
    written_rows = 0;
    last_seen = 1'b0;
    rows_history.delete();
    rows <= '0;
    @(negedge clk);
    start <= 1'b1;
    start_slot <= SLOT_W'(chunk_slot);
    start_chunk <= TAG_W'(chunk_tag);
    start_unpacked <= SIZE_W'(unpacked);
    @(negedge clk);
    start <= 1'b0;
  endtask

  task automatic end_chunk(input string name);
    int guard;
    guard = 0;
    while (!(done && idle && commands.size() == 0 && pending.size() == 0 && last_seen) && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 100000) begin
      fail($sformatf("%s: chunk %0d did not finish, %0d words written", name, chunk_number, next_word));
    end
    if (replies.size() != 0) begin
      fail($sformatf("%s: %0d context replies missing", name, replies.size()));
    end
    if (error) begin
      fail($sformatf("%s: unexpected in-place error", name));
    end
    chunk_number++;
    wait_cycles(2);
  endtask

  // take a chunk of random history, as if an earlier lane had written it
  task automatic random_chunk();
    chunk_number++;
  endtask

  initial begin
    int seed;
    int chunks;
    int first_word;
    int last_word;
    int started;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("chunks=%d", chunks)) begin
      chunks = 300;
    end
    void'($urandom(seed));
    $display("tb_copy_unit: seed %0d", seed);
    // Bytes past a short chunk's end are never written, so give them a value too.
    for (int index = 0; index < HISTORY; index++) begin
      history[index] = 8'($urandom());
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait_cycles(2);

    // rates of long copies with a fixed ten-cycle read and open ports
    $display("tb_copy_unit: copy rates");
    random_chunk();
    begin
      automatic int distances [3] = '{1500, 4096 + 700, 100};
      automatic string names [3] = '{"inside one slot", "from the previous chunk", "from the tail"};
      for (int trial = 0; trial < 3; trial++) begin
        begin_chunk(4096);
        make_rate_chunk(distances[trial], 2000, first_word, last_word);
        end_chunk("rate");
        $display("tb_copy_unit: 273-byte copy %s: %0d full words in %0d cycles", names[trial],
                 last_word - first_word + 1, write_cycle[last_word] - write_cycle[first_word] + 1);
        if (write_cycle[last_word] - write_cycle[first_word] != last_word - first_word) begin
          fail("a long copy ran below 8 bytes a cycle");
        end
      end
    end

    // every distance to 300 at every row phase, random latency, order and stalls
    $display("tb_copy_unit: distance and phase sweep over %0d chunks", chunks);
    latency_low = 9;
    latency_high = 40;
    read_ready_percent = 70;
    write_ready_percent = 80;
    command_idle_percent = 30;
    report_delay = 20;
    for (int index = 0; index < chunks; index++) begin
      int unpacked;
      unpacked = (index % 10 == 9) ? $urandom_range(1, 4096) : 4096;
      begin_chunk(unpacked);
      make_sweep_chunk(unpacked);
      end_chunk("sweep");
    end
    $display("tb_copy_unit: %0d of %0d distance and phase pairs covered, %0d reads, %0d of them in the own slot",
             covered_count, SWEEP_DISTANCES * 16, reads, own_reads);
    if (covered_count != SWEEP_DISTANCES * 16) begin
      fail("the sweep left distance and phase pairs uncovered");
    end

    // rows reported late, so that reads of the own slot must wait for them
    $display("tb_copy_unit: row counts reported late");
    report_delay = 300;
    for (int index = 0; index < 8; index++) begin
      begin_chunk(4096);
      make_sweep_chunk(4096);
      end_chunk("late rows");
    end
    report_delay = 20;

    // the in-place limit: a write that waits on a full FIFO stops the chunk
    $display("tb_copy_unit: in-place stop");
    fetched_end <= (WORD_W + 1)'(41);
    begin_chunk(4096);
    make_sweep_chunk(4096);
    started = cycle;
    while (next_word < 40 && cycle - started < 20000) begin
      @(posedge clk);
    end
    wait_cycles(50);
    if (next_word != 40 || error) begin
      fail($sformatf("with 41 words fetched, %0d words were written and error is %0b", next_word, error));
    end
    fetch_full <= 1'b1;
    wait_cycles(3);
    if (!error) begin
      fail("no in-place error with the FIFO full");
    end

    // abort in mid-chunk, then a clean chunk
    $display("tb_copy_unit: abort");
    @(negedge clk);
    cancel <= 1'b1;
    @(negedge clk);
    cancel <= 1'b0;
    // The lane reads the error from the cycle of its next start, so the cancel must clear it.
    if (error) begin
      fail("error still set after the cancel");
    end
    fetched_end <= (WORD_W + 1)'(512);
    fetch_full <= 1'b0;
    commands.delete();
    replies.delete();
    started = cycle;
    while (!(idle && pending.size() == 0) && cycle - started < 1000) begin
      @(posedge clk);
    end
    wait_cycles(4);
    if (write_valid || request_valid || ctx_valid) begin
      fail("the unit still drives a request after the abort");
    end
    chunk_number++;
    begin_chunk(4096);
    make_sweep_chunk(4096);
    end_chunk("after abort");

    $display("tb_copy_unit: %0d commands, %0d context replies", commands_sent, replies_seen);
    if (errors == 0) begin
      $display("tb_copy_unit: PASS");
    end else begin
      $error("tb_copy_unit: FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(TIMEOUT * 1.25);
    $error("tb_copy_unit: timeout");
    $finish;
  end

endmodule
