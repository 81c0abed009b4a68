// Decoder unit testbench

module tb_decoder;
  import lzd_pkg::*;

  localparam int TIMEOUT = 400000;

  // phase codes of the decoder, in its declaration order
  localparam int PHASE_SETUP = 1;
  localparam int PHASE_A = 2;
  localparam int PHASE_B = 3;
  localparam int PHASE_C = 4;
  localparam int PHASE_DIRECT = 5;
  localparam int PHASE_WAIT = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

  logic start_valid = 1'b0;
  logic [SIZE_W-1:0] start_unpacked = '0;
  logic [SIZE_W-1:0] start_packed = '0;
  logic [1:0] start_lc = '0;
  logic [1:0] start_lp = '0;
  logic [2:0] start_pb = '0;
  logic start_state_reset = 1'b0;
  logic [REACH_W-1:0] start_reach = '0;
  logic abort = 1'b0;
  logic busy;
  logic in_valid = 1'b0;
  logic [7:0] in_data = '0;
  logic in_ready;
  logic cmd_valid;
  logic cmd_ready = 1'b1;
  logic [1:0] cmd_kind;
  logic [7:0] cmd_byte;
  logic [LEN_W-1:0] cmd_len;
  logic [DIST_W-1:0] cmd_dist;
  logic ctx_valid = 1'b0;
  logic [7:0] ctx_prev = '0;
  logic [7:0] ctx_match = '0;
  logic done_valid;
  logic [3:0] done_code;

  lzd_symbol_decoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start_valid(start_valid),
    .start_unpacked(start_unpacked),
    .start_packed(start_packed),
    .start_lc(start_lc),
    .start_lp(start_lp),
    .start_pb(start_pb),
    .start_state_reset(start_state_reset),
    .start_reach(start_reach),
    .abort(abort),
    .busy(busy),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_kind(cmd_kind),
    .cmd_byte(cmd_byte),
    .cmd_len(cmd_len),
    .cmd_dist(cmd_dist),
    .ctx_valid(ctx_valid),
    .ctx_prev(ctx_prev),
    .ctx_match(ctx_match),
    .done_valid(done_valid),
    .done_code(done_code)
  );

  // bench settings of the current pass
  bit clean = 1'b1;
  int stall_percent = 0;
  int stall_burst = 1;
  int reply_delay_min = 0;
  int reply_delay_max = 0;
  string pass_filter = "";
  string trace_name = "";
  bit tracing = 1'b0;

  // current case
  byte unsigned packed_bytes[$];
  byte unsigned expected[$];
  byte unsigned rebuilt[$];
  int out_start;
  int failures = 0;
  int bench_errors = 0;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stalls come in bursts of 1 to stall_burst cycles, so that a long one can
  // empty the input buffer or hold a command over several symbols.
  function automatic int next_stall(int remaining);
    if (clean) begin
      return 0;
    end
    if (remaining > 0) begin
      return remaining - 1;
    end
    if ($urandom_range(99) < stall_percent) begin
      return $urandom_range(stall_burst, 1);
    end
    return 0;
  endfunction

  // packed byte source with random stalls
  int source_index = 0;
  bit source_on = 1'b0;
  int source_stall = 0;
  int command_stall = 0;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      source_index++;
    end
    source_stall = next_stall(source_stall);
    if (in_valid && !in_ready && source_on) begin
      in_valid <= 1'b1;
    end else if (source_on && source_index < packed_bytes.size() && source_stall == 0) begin
      in_valid <= 1'b1;
      in_data <= packed_bytes[source_index];
    end else begin
      in_valid <= 1'b0;
    end
  end

  // behavioural copy unit and its context replies
  typedef struct {
    int due;
    byte unsigned prev;
    byte unsigned match_byte;
  } reply_t;

  reply_t replies[$];
  int last_due = 0;
  bit drop_replies = 1'b0;
  int dropped_replies = 0;
  int dropped_starts = 0;

  function automatic byte unsigned back(int distance);
    if (distance < 1 || distance > rebuilt.size()) begin
      $display("BENCH: distance %0d outside the %0d bytes rebuilt", distance, rebuilt.size());
      bench_errors++;
      return 8'h00;
    end
    return rebuilt[rebuilt.size() - distance];
  endfunction

  always @(posedge clk) begin
    reply_t reply;
    int delay;
    ctx_valid <= 1'b0;
    if (drop_replies) begin
      replies.delete();
    end
    // Drop the replies owed at a start or an error end, as the lane's copy unit does.
    if (start_valid || (done_valid && done_code != ERR_NONE)) begin
      if (replies.size() != 0) begin
        dropped_replies += replies.size();
        dropped_starts++;
      end
      replies.delete();
    end
    if (cmd_valid && cmd_ready) begin
      if (!busy) begin
        $display("BENCH: command while the decoder is idle");
        bench_errors++;
      end
      case (cmd_kind)
        2'd0: begin
          rebuilt.push_back(cmd_byte);
        end
        2'd1: begin
          if (cmd_len < 1 || cmd_len > 273) begin
            $display("BENCH: copy length %0d", cmd_len);
            bench_errors++;
          end
          for (int count = 0; count < int'(cmd_len); count++) begin
            rebuilt.push_back(back(int'(cmd_dist)));
          end
        end
        2'd2: begin
          if (cmd_len != 0) begin
            $display("BENCH: context command of length %0d", cmd_len);
            bench_errors++;
          end
        end
        default: begin
          $display("BENCH: command kind 3");
          bench_errors++;
        end
      endcase
      if (cmd_kind != 2'd0) begin
        delay = clean ? 0 : $urandom_range(reply_delay_max, reply_delay_min);
        reply.due = cycle + delay;
        if (reply.due <= last_due) begin
          reply.due = last_due + 1;
        end
        last_due = reply.due;
        reply.prev = rebuilt.size() != 0 ? rebuilt[rebuilt.size() - 1] : 8'h00;
        reply.match_byte = back(int'(cmd_dist));
        replies.push_back(reply);
      end
    end
    if (replies.size() != 0 && replies[0].due <= cycle) begin
      reply = replies.pop_front();
      ctx_valid <= 1'b1;
      ctx_prev <= reply.prev;
      ctx_match <= reply.match_byte;
    end
    command_stall = next_stall(command_stall);
    cmd_ready <= command_stall == 0;
  end

  // chunk timing and phase counts
  int start_cycle;
  bit done_seen;
  int done_cycle;
  logic [3:0] done_code_seen;
  int decide_cycles;
  int direct_cycles;
  int loop_cycles;
  int wait_cycles;
  int most_outstanding = 0;

  always @(posedge clk) begin
    if (start_valid) begin
      start_cycle = cycle;
      decide_cycles = 0;
      direct_cycles = 0;
      loop_cycles = 0;
      wait_cycles = 0;
    end
    if (done_valid) begin
      done_seen = 1'b1;
      done_cycle = cycle;
      done_code_seen = done_code;
    end
    if (int'(dut.phase_q) == PHASE_C) begin
      decide_cycles++;
    end
    if (int'(dut.phase_q) == PHASE_DIRECT && dut.rc_byte_ok) begin
      direct_cycles++;
    end
    if (int'(dut.phase_q) >= PHASE_A && int'(dut.phase_q) <= PHASE_WAIT) begin
      loop_cycles++;
    end
    if (int'(dut.phase_q) == PHASE_WAIT) begin
      wait_cycles++;
    end
    if (int'(dut.outstanding_q) > most_outstanding) begin
      most_outstanding = int'(dut.outstanding_q);
    end
    if (!busy && in_ready) begin
      $display("BENCH: in_ready while idle");
      bench_errors++;
    end
    if (tracing && int'(dut.phase_q) == PHASE_C) begin
      $display("trace %0d kind %0d row %0d slot %0d prob %0d bit %0d range %08x code %08x",
               cycle - start_cycle, dut.kind_q, dut.u_table.read_row, dut.u_table.read_slot,
               dut.prob, dut.rc_bit, dut.u_range.range_q, dut.u_range.code_q);
    end
    if (tracing && int'(dut.phase_q) == PHASE_DIRECT && dut.rc_byte_ok) begin
      $display("trace %0d direct bit %0d range %08x code %08x",
               cycle - start_cycle, dut.rc_bit, dut.u_range.range_q, dut.u_range.code_q);
    end
  end

  // totals of a pass
  longint total_cycles;
  longint total_bytes;
  longint total_decisions;
  longint total_direct;
  longint total_loop;
  longint workload_cycles;
  longint workload_bytes;
  int clean_misses;

  // chunk names of the slow-reply pass, where copies follow each other closely
  function automatic bit selected(string name);
    return name.substr(0, 8) == "xz-blocks" || name == "xz-zeros" || name == "xz-ones" || name.substr(0, 9) == "script-rep" || name == "script-short-reps";
  endfunction

  function automatic byte unsigned read_byte(int handle);
    int value;
    if ($fscanf(handle, "%h", value) != 1) begin
      $fatal(1, "BENCH: case file ends early");
    end
    return 8'(value);
  endfunction

  task automatic run_pass(string path, int pass);
    int handle;
    string word;
    string name;
    int new_stream;
    int unpacked;
    int packed_count;
    int lc;
    int lp;
    int pb;
    int state_reset;
    int reach;
    int code;
    int decisions;
    int direct_bits;
    int history_count;
    int expected_count;
    int abort_at;
    int produced;
    int expected_cycles;
    int cycles;
    int setup;
    bit ok;
    string note;

    total_cycles = 0;
    total_bytes = 0;
    total_decisions = 0;
    total_direct = 0;
    total_loop = 0;
    workload_cycles = 0;
    workload_bytes = 0;
    clean_misses = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "BENCH: cannot open %s", path);
    end
    forever begin
      if ($fscanf(handle, "%s", word) != 1 || word == "end") begin
        break;
      end
      if ($fscanf(handle, "%s %d %d %d %d %d %d %d %d %d %d %d %d %d %d", name, new_stream, unpacked,
                  packed_count, lc, lp, pb, state_reset, reach, code, decisions, direct_bits,
                  history_count, expected_count, abort_at) != 15) begin
        $fatal(1, "BENCH: bad chunk header");
      end

      // case data
      if (new_stream != 0) begin
        rebuilt.delete();
      end
      for (int index = 0; index < history_count; index++) begin
        rebuilt.push_back(read_byte(handle));
      end
      packed_bytes.delete();
      for (int index = 0; index < packed_count; index++) begin
        packed_bytes.push_back(read_byte(handle));
      end
      expected.delete();
      for (int index = 0; index < expected_count; index++) begin
        expected.push_back(read_byte(handle));
      end
      out_start = rebuilt.size();
      tracing = trace_name == name;
      if (pass_filter != "" && !selected(name)) begin
        continue;
      end

      // start the chunk
      for (int count = 0; count < TIMEOUT && busy; count++) begin
        @(posedge clk);
      end
      if (busy) begin
        $fatal(1, "FAIL pass %0d  %-26s the decoder is still busy after %0d cycles", pass, name, TIMEOUT);
      end
      @(negedge clk);
      done_seen = 1'b0;
      source_index = 0;
      source_on = 1'b1;
      start_valid = 1'b1;
      start_unpacked = SIZE_W'(unpacked);
      start_packed = SIZE_W'(packed_count);
      start_lc = 2'(lc);
      start_lp = 2'(lp);
      start_pb = 3'(pb);
      start_state_reset = state_reset != 0;
      start_reach = REACH_W'(reach);
      @(negedge clk);
      start_valid = 1'b0;

      // abort case
      if (abort_at != 0) begin
        repeat (abort_at) @(negedge clk);
        abort = 1'b1;
        drop_replies = 1'b1;
        @(negedge clk);
        abort = 1'b0;
        drop_replies = 1'b0;
        source_on = 1'b0;
        repeat (20) @(posedge clk);
        ok = !busy && !done_seen && !cmd_valid;
        if (!ok) begin
          failures++;
        end
        $display("%s pass %0d  %-26s aborted after %0d cycles: %s", ok ? "ok  " : "FAIL", pass, name, abort_at,
                 ok ? "idle, no done" : "still busy or reported");
        rebuilt.delete();
        continue;
      end

      // wait for the end
      for (int count = 0; count < TIMEOUT && !done_seen; count++) begin
        @(posedge clk);
      end
      source_on = 1'b0;
      if (!done_seen) begin
        failures++;
        $display("FAIL pass %0d  %-26s no done after %0d cycles", pass, name, TIMEOUT);
        continue;
      end
      repeat (2) @(posedge clk);

      // check the output and the code
      produced = rebuilt.size() - out_start;
      ok = int'(done_code_seen) == code && bench_errors == 0;
      note = "";
      if (code == int'(ERR_NONE) && produced != unpacked) begin
        ok = 1'b0;
      end
      if (produced > expected.size()) begin
        ok = 1'b0;
      end
      for (int index = 0; index < produced && index < expected.size(); index++) begin
        if (rebuilt[out_start + index] != expected[index]) begin
          if (ok) begin
            note = $sformatf(" first wrong byte at %0d", index);
          end
          ok = 1'b0;
          break;
        end
      end
      cycles = done_cycle - start_cycle;
      if (code == int'(ERR_NONE)) begin
        if (decide_cycles != decisions || direct_cycles != direct_bits) begin
          ok = 1'b0;
          note = {note, $sformatf(" decisions %0d direct %0d", decide_cycles, direct_cycles)};
        end
        total_cycles += longint'(cycles);
        total_bytes += longint'(unpacked);
        total_decisions += longint'(decisions);
        total_direct += longint'(direct_bits);
        total_loop += longint'(loop_cycles);
        if (name.substr(0, 8) == "workload-") begin
          workload_cycles += longint'(cycles);
          workload_bytes += longint'(unpacked);
        end
        if (clean) begin
          // Setup ends with the table clear, or with the five start bytes.
          setup = state_reset != 0 ? 251 : 7;
          expected_cycles = setup + 3 * decisions + direct_bits + 3;
          if (cycles != expected_cycles) begin
            ok = 1'b0;
            clean_misses++;
            note = {note, $sformatf(" cycles %0d, expected %0d", cycles, expected_cycles)};
          end
        end
      end
      if (!ok) begin
        failures++;
      end
      bench_errors = 0;
      $display("%s pass %0d  %-26s code %0d/%0d  bytes %4d/%4d  decisions %5d  direct %4d  cycles %6d  %.2f cycles/byte  wait %0d%s",
               ok ? "ok  " : "FAIL", pass, name, done_code_seen, code, produced, unpacked, decisions, direct_bits,
               cycles, real'(cycles) / real'(unpacked), wait_cycles, note);
    end
    $fclose(handle);
  endtask

  initial begin
    string path;
    int seed;
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "BENCH: give +cases=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("trace=%s", trace_name));
    void'($urandom(seed));
    $display("tb_decoder: cases %s, seed %0d", path, seed);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // pass 0: no stalls, exact cycle counts
    clean = 1'b1;
    stall_percent = 0;
    reply_delay_max = 0;
    $display("tb_decoder: pass 0, no input, command or context stalls");
    run_pass(path, 0);
    $display("tb_decoder: pass 0 decisions %0d, direct bits %0d, loop cycles %0d, %.3f cycles a decision",
             total_decisions, total_direct, total_loop,
             real'(total_loop - total_direct) / real'(total_decisions));
    $display("tb_decoder: pass 0 output %0d bytes in %0d cycles, %.2f cycles a byte, %0d cycle-count misses",
             total_bytes, total_cycles, real'(total_cycles) / real'(total_bytes), clean_misses);
    $display("tb_decoder: pass 0 workload chunks %0d bytes in %0d cycles, %.2f cycles a byte",
             workload_bytes, workload_cycles, real'(workload_cycles) / real'(workload_bytes));

    // passes 1 and 2: random stalls and reply delays
    clean = 1'b0;
    reply_delay_max = 12;
    for (int pass = 1; pass <= 2; pass++) begin
      stall_percent = pass == 1 ? 30 : 8;
      stall_burst = pass == 1 ? 1 : 60;
      $display("tb_decoder: pass %0d, input and command stalls start in %0d%% of cycles and last 1 to %0d, context replies after 0 to 12 cycles",
               pass, stall_percent, stall_burst);
      run_pass(path, pass);
      $display("tb_decoder: pass %0d decisions %0d, loop cycles %0d, %.3f loop cycles a decision",
               pass, total_decisions, total_loop, real'(total_loop - total_direct) / real'(total_decisions));
      $display("tb_decoder: pass %0d output %0d bytes in %0d cycles, %.2f cycles a byte",
               pass, total_bytes, total_cycles, real'(total_cycles) / real'(total_bytes));
      $display("tb_decoder: pass %0d workload chunks %0d bytes in %0d cycles, %.2f cycles a byte",
               pass, workload_bytes, workload_cycles, real'(workload_cycles) / real'(workload_bytes));
    end

    // pass 3: replies so late that the decoder runs out of reply credit
    stall_percent = 8;
    stall_burst = 60;
    reply_delay_min = 300;
    reply_delay_max = 400;
    pass_filter = "copies";
    most_outstanding = 0;
    $display("tb_decoder: pass 3, copy-heavy chunks, context replies after 300 to 400 cycles");
    run_pass(path, 3);
    $display("tb_decoder: pass 3 at most %0d replies owed", most_outstanding);
    if (most_outstanding != 15) begin
      failures++;
      $display("FAIL pass 3  the reply limit of 15 was not reached");
    end

    $display("tb_decoder: %0d replies dropped at %0d starts and error ends", dropped_replies, dropped_starts);
    if (dropped_starts == 0) begin
      failures++;
      $display("FAIL no chunk started or ended in error with replies owed");
    end

    if (failures != 0) begin
      $fatal(1, "tb_decoder: FAIL, %0d chunk checks failed", failures);
    end
    $display("tb_decoder: PASS");
    $finish;
  end

endmodule
