// Piopio-LZD top-level testbench

module lzd_tb;
  import lzd_pkg::*;
  import lzd_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int CASE_BYTES = 1 << 21;
  localparam int CASE_WORDS = 1 << 14;

  // clocks and resets
  logic clk;
  logic ctl_clk;
  logic rst_n;
  logic ctl_rst_n;
  real period_ns;

  // design ports
  logic scan_en;
  logic scan_in;
  logic scan_out;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [15:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [7:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [7:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  lzd_top dut (
    .clk            (clk),
    .ctl_clk        (ctl_clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  lzd_stream_source u_source (
    .clk    (clk),
    .tvalid (s_axis_tvalid),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tlast  (s_axis_tlast),
    .tready (s_axis_tready)
  );

  lzd_stream_sink u_sink (
    .clk    (clk),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready),
    .tdata  (m_axis_tdata),
    .tkeep  (m_axis_tkeep),
    .tlast  (m_axis_tlast),
    .tuser  (m_axis_tuser)
  );

  lzd_axil_master u_control (
    .clk       (clk),
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .awvalid   (s_axil_awvalid),
    .awready   (s_axil_awready),
    .awaddr    (s_axil_awaddr),
    .wvalid    (s_axil_wvalid),
    .wready    (s_axil_wready),
    .wdata     (s_axil_wdata),
    .wstrb     (s_axil_wstrb),
    .bvalid    (s_axil_bvalid),
    .bready    (s_axil_bready),
    .bresp     (s_axil_bresp),
    .arvalid   (s_axil_arvalid),
    .arready   (s_axil_arready),
    .araddr    (s_axil_araddr),
    .rvalid    (s_axil_rvalid),
    .rready    (s_axil_rready),
    .rdata     (s_axil_rdata),
    .rresp     (s_axil_rresp)
  );

  // run settings
  string test;
  int seed;
  longint max_cycles;
  lzd_random rng;
  int errors;
  bit started;

  // clk edges, counted between edges so that every process reads one value at an edge
  longint cycle;
  longint ctl_edge;

  // port traffic since time 0, and its running totals at every edge
  longint total_in;
  longint total_out;
  longint total_streams;
  longint total_errors;
  longint history_in[$];
  longint history_out[$];
  longint history_streams[$];
  longint history_errors[$];
  longint first_in_edge;
  longint last_out_edge;

  // edges of the output beats taken while `record_beats` is set
  bit record_beats;
  longint beat_edges[$];

  // totals at the last point where the design's counters were zero
  longint base_in;
  longint base_out;
  longint base_streams;
  longint base_errors;

  // handshakes before the coming edge
  bit in_take;
  int in_bytes;
  bit out_take;
  int out_bytes;
  bit out_last;
  bit out_user;

  // ports must stay closed after these edges
  bit core_closed;
  int core_quiet;
  int core_low_count;
  bit control_closed;
  int control_quiet;
  int control_low_count;
  longint core_low_edge;
  longint control_low_edge;
  longint probe_in_edge;

  // case files
  logic [7:0] case_in[CASE_BYTES];
  logic [7:0] case_out[CASE_BYTES];
  logic [31:0] case_index[CASE_WORDS];

  initial begin
    clk = 0;
    ctl_clk = 0;
    rst_n = 0;
    ctl_rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    errors = 0;
    started = 0;
    cycle = 0;
    ctl_edge = 0;
    total_in = 0;
    total_out = 0;
    total_streams = 0;
    total_errors = 0;
    first_in_edge = -1;
    last_out_edge = -1;
    record_beats = 0;
    base_in = 0;
    base_out = 0;
    base_streams = 0;
    base_errors = 0;
    in_take = 0;
    in_bytes = 0;
    out_take = 0;
    out_bytes = 0;
    out_last = 0;
    out_user = 0;
    core_closed = 0;
    core_quiet = 0;
    core_low_count = 0;
    control_closed = 0;
    control_quiet = 0;
    control_low_count = 0;
    core_low_edge = -1;
    control_low_edge = -1;
    probe_in_edge = 0;
  end

  // clk at +period_ns, ctl_clk at twice that, rising with every second clk edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      ctl_clk = ~ctl_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) $display("BENCH FAIL at %0t ps, cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // port monitor
  always @(negedge clk) begin
    cycle++;
    in_take = s_axis_tvalid && s_axis_tready;
    in_bytes = $countones(s_axis_tkeep);
    out_take = m_axis_tvalid && m_axis_tready;
    out_bytes = $countones(m_axis_tkeep);
    out_last = m_axis_tlast;
    out_user = m_axis_tuser;
    if (started && core_closed) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready is not low while the core is in reset");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is not low while the core is in reset");
    end
    if (started && !ctl_clk && control_closed) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
        fail("AXI4-Lite ready is not low while the control domain is in reset");
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail("AXI4-Lite response pending while the control domain is in reset");
    end
    if (started && !core_closed && core_low_edge >= 0 && scan_out !== 1'b0) fail("scan_out is not low in functional operation");
  end

  always @(posedge clk) begin
    if (in_take) begin
      total_in += in_bytes;
      if (first_in_edge < 0) first_in_edge = cycle;
      if (probe_in_edge < 0) probe_in_edge = cycle;
    end
    if (out_take) begin
      if (record_beats) beat_edges.push_back(cycle);
      total_out += out_bytes;
      last_out_edge = cycle;
      if (out_last) total_streams++;
      if (out_last && out_user) total_errors++;
    end
    history_in.push_back(total_in);
    history_out.push_back(total_out);
    history_streams.push_back(total_streams);
    history_errors.push_back(total_errors);

    // the core reset closes the ports from the third edge after rst_n falls to the fourth after it rises
    if (!rst_n) begin
      core_low_edge = cycle;
      core_low_count++;
      core_closed = core_low_count >= 3;
      core_quiet = 3;
    end else if (core_quiet > 0) begin
      core_low_count = 0;
      core_closed = 1;
      core_quiet--;
    end else begin
      core_low_count = 0;
      core_closed = 0;
    end

    if (cycle > max_cycles && started) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test, max_cycles));
      finish_run();
    end
  end

  always @(negedge ctl_clk) ctl_edge++;

  always @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      control_low_edge = u_control.edge_count;
      control_low_count++;
      control_closed = control_low_count >= 3;
      control_quiet = 3;
    end else if (control_quiet > 0) begin
      control_low_count = 0;
      control_closed = 1;
      control_quiet--;
    end else begin
      control_low_count = 0;
      control_closed = 0;
    end
  end

  // running totals after a given edge
  function automatic longint in_at(longint at_edge);
    if (at_edge < 0) return 0;
    if (at_edge >= history_in.size()) return total_in;
    return history_in[at_edge];
  endfunction

  function automatic longint out_at(longint at_edge);
    if (at_edge < 0) return 0;
    if (at_edge >= history_out.size()) return total_out;
    return history_out[at_edge];
  endfunction

  function automatic longint streams_at(longint at_edge);
    if (at_edge < 0) return 0;
    if (at_edge >= history_streams.size()) return total_streams;
    return history_streams[at_edge];
  endfunction

  function automatic longint errors_at(longint at_edge);
    if (at_edge < 0) return 0;
    if (at_edge >= history_errors.size()) return total_errors;
    return history_errors[at_edge];
  endfunction

  function automatic void rebase();
    base_in = total_in;
    base_out = total_out;
    base_streams = total_streams;
    base_errors = total_errors;
  endfunction

  task automatic finish_run();
    errors += u_sink.errors + u_control.errors;
    if (u_sink.outstanding() > 0) begin
      errors++;
      $display("BENCH FAIL %0d output packets never arrived, first %s", u_sink.outstanding(), u_sink.expected[0].describe());
    end
    $display("[%0d] %s: %0d bytes in, %0d bytes out, %0d packets, %0d failures", cycle, test,
             total_in, total_out, total_streams, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures in %s", errors, test);
    $finish;
  endtask

  // Helpers and tests sit in a class so that Verilator compiles each as a function of its own instead of
  // inlining every call into one coroutine, which took a quarter of an hour to compile.
  class lzd_bench;

    // stimulus helpers

    // Tests act a little after the edge, because a task resumed by the edge itself can have its writes
    // seen by the design at that same edge in Verilator.
    task automatic tick();
      @(posedge clk);
      #0.05;
    endtask

    task automatic ctl_tick();
      @(posedge ctl_clk);
      #0.05;
    endtask

    task automatic wait_cycles(int count);
      repeat (count) tick();
    endtask

    task automatic send(lzd_packet packet);
      u_source.push(packet);
      u_sink.expect_packet(packet);
    endtask

    // wait until every packet sent has come out, failing when nothing moves for `patience` cycles
    // set when the last drain gave up, so that checks of the stream it waited for are skipped
    bit stuck;

    task automatic drain(string what, int patience = 40000);
      longint moved;
      longint mark;
      stuck = 0;
      moved = cycle;
      mark = total_in + total_out;
      while (u_sink.outstanding() > 0 || u_source.pending() > 0) begin
        tick();
        if (total_in + total_out != mark) begin
          mark = total_in + total_out;
          moved = cycle;
        end
        if (cycle - moved > patience) begin
          fail($sformatf("%s: no progress for %0d cycles, %0d beats not taken, %0d packets not out (next %s)", what,
                         patience, u_source.pending(), u_sink.outstanding(),
                         u_sink.outstanding() > 0 ? u_sink.expected[0].describe() : "none"));
          // reset the core, so that the rest of the run still tests something
          note("core reset to recover from the stall");
          stuck = 1;
          reset_pulses(16, 0, 0);
          wait_cycles(8);
          break;
        end
      end
    endtask

    // register access, through the control port's own process

    task automatic control_access(input lzd_access access, output lzd_access_result result);
      int ticket;
      ticket = u_control.post(access);
      while (u_control.completed <= ticket) tick();
      result = u_control.results[ticket];
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] value,
                                 input logic [1:0] response = OKAY);
      lzd_access_result result;
      control_access(read_access(address), result);
      value = result.read_data;
      if (result.lost) fail($sformatf("read of %h lost", address));
      else if (result.read_response !== response)
        fail($sformatf("read of %h returned response %b, expected %b", address, result.read_response, response));
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] value,
                                  input logic [3:0] strobe = 4'hF, input logic [1:0] response = OKAY);
      lzd_access_result result;
      control_access(write_access(address, value, strobe), result);
      if (result.lost) fail($sformatf("write of %h lost", address));
      else if (result.write_response !== response)
        fail($sformatf("write of %h returned response %b, expected %b", address, result.write_response, response));
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what,
                                   input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] value;
      read_register(address, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
    endtask

    // counters once the ports are quiet
    task automatic check_counters(input string what);
      wait_cycles(12);
      expect_register(REG_STREAMS, 32'(total_streams - base_streams), {what, ": STREAMS"});
      expect_register(REG_ERRORS, 32'(total_errors - base_errors), {what, ": ERRORS"});
      expect_register(REG_BYTES_IN, 32'(total_in - base_in), {what, ": BYTES_IN"});
      expect_register(REG_BYTES_OUT, 32'(total_out - base_out), {what, ": BYTES_OUT"});
    endtask

    // ERROR against the packet's expected error, then cleared
    task automatic check_error(input lzd_packet packet);
      logic [31:0] value;
      if (stuck) return;
      read_register(REG_ERROR, value);
      if (!value[31]) begin
        fail($sformatf("%s: ERROR.VALID is 0 after a stream with an error", packet.name));
      end else begin
        if (value[3:0] != packet.code)
          fail($sformatf("%s: ERROR.CODE is %0d, expected %0d", packet.name, value[3:0], packet.code));
        if (packet.source == SOURCE_PARSER && value[11:8] != 4'hF)
          fail($sformatf("%s: ERROR.SOURCE is %h, expected F (chunk parser)", packet.name, value[11:8]));
        if (packet.source == SOURCE_ANY_LANE && int'(value[11:8]) >= LANES)
          fail($sformatf("%s: ERROR.SOURCE is %h, expected a lane", packet.name, value[11:8]));
        if ((value & 32'h7FFF_F0F0) != 0) fail($sformatf("%s: ERROR has unused bits set (%h)", packet.name, value));
      end
      write_register(REG_ERROR, 32'h8000_0000);
      expect_register(REG_ERROR, 32'h0, {packet.name, ": ERROR after write-1-to-clear"});
    endtask

    // resets

    // rst_n low for `core_cycles` clk cycles and ctl_rst_n for `control_cycles`, the second `offset` cycles after the first
    task automatic reset_pulses(input int core_cycles, input int control_cycles, input int offset, input bit keep_source = 0);
      tick();
      fork
        if (core_cycles > 0) begin
          repeat (offset < 0 ? -offset : 0) tick();
          rst_n <= 1'b0;
          u_sink.ignore = 1;
          u_sink.flush();
          if (!keep_source) u_source.drop = 1;
          repeat (core_cycles) tick();
          rst_n <= 1'b1;
          rebase();
          tick();
          u_sink.ignore = 0;
        end
        if (control_cycles > 0) begin
          repeat (offset > 0 ? offset : 0) tick();
          ctl_rst_n <= 1'b0;
          repeat (control_cycles) tick();
          ctl_rst_n <= 1'b1;
        end
      join
    endtask

    // both resets, low from time 0, held for the given clk cycles from the first edge
    task automatic power_on_reset(input int core_cycles = 16, input int control_cycles = 8, input int offset = 0);
      started = 1;
      u_sink.ignore = 1;
      reset_pulses(core_cycles, control_cycles, offset);
      wait_cycles(8);
      rebase();
      u_sink.ignore = 0;
    endtask

    // case files from the model

    function automatic lzd_case load_case(string name);
      lzd_case result;
      int handle;
      int count;
      string path;
      result = new(name);
      path = {"tests/cases/", name, ".idx.hex"};
      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail($sformatf("case %s is missing (%s)", name, path));
        return result;
      end
      $fclose(handle);
      foreach (case_index[i]) case_index[i] = '0;
      $readmemh(path, case_index);
      $readmemh({"tests/cases/", name, ".in.hex"}, case_in);
      $readmemh({"tests/cases/", name, ".out.hex"}, case_out);
      count = int'(case_index[0]);
      for (int number = 0; number < count; number++) begin
        lzd_packet packet;
        int in_start;
        int in_length;
        int out_start;
        int flags;
        packet = new($sformatf("%s[%0d]", name, number));
        in_start = int'(case_index[1 + 6 * number]);
        in_length = int'(case_index[2 + 6 * number]);
        out_start = int'(case_index[3 + 6 * number]);
        packet.out_min = int'(case_index[4 + 6 * number]);
        packet.out_max = int'(case_index[5 + 6 * number]);
        flags = int'(case_index[6 + 6 * number]);
        packet.error = flags[0];
        packet.code = 4'(flags >> 4);
        packet.source = (flags >> 8) & 15;
        for (int i = 0; i < in_length; i++) packet.data.push_back(case_in[in_start + i]);
        for (int i = 0; i < packet.out_max; i++) packet.expected.push_back(case_out[out_start + i]);
        if (packet.error && (packet.out_min + 15) / 16 * 16 > packet.out_max)
          fail($sformatf("%s: no whole number of beats lies in %0d..%0d, so no output can meet the interface",
                         packet.name, packet.out_min, packet.out_max));
        result.packets.push_back(packet);
      end
      note($sformatf("case %s: %0d packets", name, count));
      return result;
    endfunction

    // stimulus from the model's case files
    task automatic send_case(input string name, input int first = 0, input int count = -1);
      lzd_case cases;
      cases = load_case(name);
      if (count < 0) count = cases.packets.size() - first;
      for (int i = first; i < first + count && i < cases.packets.size(); i++) send(cases.packets[i]);
    endtask

    // a format error, then a clean stream right behind it
    task automatic error_then_clean(input lzd_packet packet);
      send(packet);
      send(lzma_stream(rng, {packet.name, "_next"}, 1, 800, quick_profile()));
      drain(packet.name);
      check_error(packet);
    endtask

    // a core reset, after which the next chunk takes slot 0
    task automatic slots_from_zero();
      reset_pulses(16, 0, 0);
      wait_cycles(8);
    endtask

    // streams of one 16-byte uncompressed chunk, which take one slot each
    task automatic fill_slots(input string name, input int count);
      for (int i = 0; i < count; i++) send(plain_stream(rng, $sformatf("%s_%0d", name, i), 1, 16));
    endtask

    // the fewest cycles that `count` output beats took, over the recorded beats first to last
    function automatic longint fastest_beats(input int first, input int last, input int count);
      longint fastest;
      fastest = -1;
      for (int i = first; i + count - 1 <= last && i + count - 1 < beat_edges.size(); i++)
        if (fastest < 0 || beat_edges[i + count - 1] - beat_edges[i] < fastest)
          fastest = beat_edges[i + count - 1] - beat_edges[i];
      return fastest;
    endfunction

    // basic: every chunk kind once, and the registers at rest
    task automatic test_basic();
      lzd_stream_builder builder;
      power_on_reset();
      expect_register(REG_ID, ID_VALUE, "ID");
      expect_register(REG_CONTROL, 32'h1, "CONTROL after reset");
      expect_register(REG_STATUS, 32'h0, "STATUS at rest");
      expect_register(REG_ERROR, 32'h0, "ERROR after reset");
      check_counters("after reset");

      note("empty stream");
      send(empty_stream(rng, "empty"));
      note("one uncompressed chunk");
      builder = new(rng, "plain_100");
      builder.plain_chunk(1, 100);
      builder.end_stream();
      send(builder.packet());
      note("three LZMA chunks with a state reset each");
      send(lzma_stream(rng, "lzma_3", 3, 1500, quick_profile()));
      note("every chunk kind in one stream");
      send(mixed_stream(rng, "mixed"));
      note("short and empty streams of the model");
      send_case("short_and_empty");
      drain("basic");
      check_counters("basic");
      expect_register(REG_STATUS, 32'h0, "STATUS after the streams");
    endtask

    // chunk_types: every control byte, chunk kind, property set and last-chunk size
    task automatic test_chunk_types();
      lzd_packet packet;
      string name;
      lzd_packet first_error;
      lzd_stream_builder builder;
      int sizes[7] = '{1, 2, 15, 16, 17, 255, 4095};
      int properties[6][3] = '{'{0, 0, 0}, '{0, 3, 4}, '{3, 0, 2}, '{1, 2, 1}, '{2, 1, 3}, '{0, 1, 4}};
      power_on_reset();

      // The chunk that fills its slot decodes slowly, so it goes first and the rest decodes beside it.
      note("packed chunks that fill their slot, then copies into them");
      send(full_slot_stream("full_slot"));

      // every control byte below 0x80, and the first, last and two other bytes of each LZMA range whose
      // size bits make the chunk too long, to keep the run short
      note("one stream for each control byte");
      first_error = null;
      for (int control = 0; control < 256; control++) begin
        if (control >= 'h80 && (control & 'h1F) != 0 && (control & 'h1F) != 1 && (control & 'h1F) != 'h1F &&
            (control & 'h1F) != 'h0B)
          continue;
        packet = control_stream(rng, control);
        if (packet.error && first_error == null) first_error = packet;
        send(packet);
      end
      drain("control bytes");
      check_error(first_error);
      check_counters("control bytes");

      note("state-reset chunks with copies across chunk boundaries");
      send(lzma_stream(rng, "storage_4", 4, 3000, quick_profile()));
      send(lzma_stream(rng, "free_4", 4, 4096, quick_free_profile()));

      note("runs of chunks without a state reset");
      builder = new(rng, "no_reset_run");
      void'(builder.lzma_chunk(3, CHUNK_BYTES, quick_profile()));
      for (int i = 0; i < 4; i++) void'(builder.lzma_chunk(0, CHUNK_BYTES, quick_profile()));
      void'(builder.lzma_chunk(0, 2222, quick_profile()));
      builder.end_stream();
      send(builder.packet());
      builder = new(rng, "no_reset_around_plain");
      builder.set_properties(0, 2, 2);
      void'(builder.lzma_chunk(3, CHUNK_BYTES, quick_free_profile()));
      void'(builder.lzma_chunk(0, CHUNK_BYTES, quick_free_profile()));
      builder.plain_chunk(0, CHUNK_BYTES, 20);
      void'(builder.lzma_chunk(0, CHUNK_BYTES, quick_free_profile()));
      void'(builder.lzma_chunk(1, CHUNK_BYTES, quick_profile()));
      void'(builder.lzma_chunk(0, 3333, quick_free_profile()));
      builder.end_stream();
      send(builder.packet());

      note("uncompressed chunks");
      send(plain_stream(rng, "plain_3", 3, 17));
      send(plain_stream(rng, "plain_1", 1, 1));
      builder = new(rng, "plain_then_lzma");
      builder.plain_chunk(1, CHUNK_BYTES, 8);
      void'(builder.lzma_chunk(2, CHUNK_BYTES, quick_profile()));
      builder.plain_chunk(1, CHUNK_BYTES);
      builder.plain_chunk(0, CHUNK_BYTES, 4);
      void'(builder.lzma_chunk(2, 100, quick_free_profile()));
      builder.end_stream();
      send(builder.packet());

      note("short last chunks, back to back");
      foreach (sizes[i]) begin
        builder = new(rng, $sformatf("last_%0d", sizes[i]));
        void'(builder.lzma_chunk(3, CHUNK_BYTES, quick_profile()));
        if (i % 2 == 0) void'(builder.lzma_chunk(1, sizes[i], quick_profile()));
        else builder.plain_chunk(0, sizes[i]);
        builder.end_stream();
        send(builder.packet());
        send(lzma_stream(rng, $sformatf("only_%0d", sizes[i]), 1, sizes[i], quick_profile()));
      end

      note("overlapping copies at distances 1 to 300");
      send(lzma_stream(rng, "overlap", 3, 4096, overlap_profile()));

      note("property sets");
      foreach (properties[i]) begin
        builder = new(rng, $sformatf("properties_%0d%0d%0d", properties[i][0], properties[i][1], properties[i][2]));
        builder.set_properties(properties[i][0], properties[i][1], properties[i][2]);
        void'(builder.lzma_chunk(3, CHUNK_BYTES, quick_free_profile()));
        builder.set_properties(properties[(i + 1) % 6][0], properties[(i + 1) % 6][1], properties[(i + 1) % 6][2]);
        void'(builder.lzma_chunk(2, 1000, quick_free_profile()));
        builder.end_stream();
        send(builder.packet());
      end

      drain("chunk kinds", 150000);
      check_counters("chunk kinds");

      foreach (chunk_cases[i]) begin
        name = chunk_cases[i];
        note($sformatf("model's case %s", name));
        send_case(name);
      end
      drain("model's chunk cases");
      check_counters("model's chunk cases");
    endtask

    string chunk_cases[1] = '{"long_copy"};

    // A chunk whose packed size is 4,081 to 4,096 bytes, then one that copies from it. The packed bytes
    // must carry about as many bits as the output, so the chunk is mostly random literals and takes about
    // 110,000 cycles to decode.
    function automatic lzd_packet full_slot_stream(input string name);
      lzd_stream_builder builder;
      lzd_profile copies;
      bit [63:0] literal_seed;
      int literals;
      int packed_size;
      builder = new(rng, name);
      copies = quick_free_profile();
      copies.own_percent = 0;
      literal_seed = rng.next();
      literals = 4040;
      for (int attempt = 0; attempt < 40; attempt++) begin
        builder.save();
        packed_size = literal_chunk(builder, literals, literal_seed, 0);
        builder.restore();
        if (packed_size >= 4081 && packed_size <= 4096) break;
        literals += 4088 - packed_size;
      end
      packed_size = literal_chunk(builder, literals, literal_seed, 1);
      note($sformatf("%s: chunk 0 has %0d random literals and %0d packed bytes", name, literals, packed_size));
      builder.rng = rng;
      void'(builder.lzma_chunk(1, CHUNK_BYTES, copies));
      builder.end_stream();
      return builder.packet();
    endfunction

    // random literals, then long matches up to 4,096 bytes; returns the packed size
    function automatic int literal_chunk(lzd_stream_builder builder, int literals, bit [63:0] literal_seed, bit write);
      lzd_random literal_rng;
      literal_rng = new(literal_seed);
      builder.rng = new(literal_seed ^ 64'h5555);
      builder.lzma_begin(3);
      while (builder.plain.size() < builder.chunk_out_start + literals)
        builder.encode_literal(u8'(literal_rng.below(256)));
      while (builder.plain.size() < builder.chunk_out_start + CHUNK_BYTES)
        builder.encode_symbol(fast_profile(), builder.chunk_out_start + CHUNK_BYTES - builder.plain.size());
      if (!write) begin
        builder.rc_flush();
        return builder.rc_out.size();
      end
      if (!builder.lzma_end(3, CHUNK_BYTES)) fail($sformatf("%s: chunk breaks the in-place rule", builder.name));
      return builder.rc_out.size();
    endfunction

    // errors: every format error, with chunks in flight around it and a clean stream behind it
    task automatic test_errors();
      lzd_packet packet;
      string name;
      power_on_reset();
      lane_error_after_run();
      lane_error_in_each_slot();

      for (int variant = 0; variant < ERROR_CASES; variant++) begin
        packet = error_stream(rng, variant);
        note($sformatf("error %0d: %s", variant, packet.describe()));
        error_then_clean(packet);
      end
      check_counters("format errors");

      foreach (error_cases[i]) begin
        // copy the name first: GCC 12 frees a bounds-checked array element twice when it is
        // passed straight into a task that waits
        name = error_cases[i];
        note($sformatf("format errors of the model's case %s", name));
        send_errors_of_case(name, 2);
      end
      check_counters("model's error cases");
    endtask

    // Four single-chunk streams take slots 0 to 3, so that a state reset puts the next chunk on lane 4 and the
    // chunks without state reset behind it stay there up to slot 9. The lane then fails in slot 9, whose number
    // differs from its own.
    task automatic lane_error_after_run();
      lzd_stream_builder builder;
      note("a lane error in slot 9, at the end of a run without state reset");
      fill_slots("before_run", 4);
      builder = new(rng, "run_to_slot_9");
      void'(builder.lzma_chunk(3, CHUNK_BYTES, fast_profile()));
      for (int i = 0; i < 4; i++) void'(builder.lzma_chunk(0, CHUNK_BYTES, fast_profile()));
      builder.lane_error_chunk(0, CHUNK_BYTES, ERR_DISTANCE, 200, fast_profile());
      builder.end_stream();
      error_then_clean(builder.packet());
    endtask

    // a lane error in each of the 2 x LANES slots, each with its code and source checked
    task automatic lane_error_in_each_slot();
      lzd_stream_builder builder;
      lzd_packet packet;
      note("a lane error in each slot");
      for (int slot = 0; slot < 2 * LANES; slot++) begin
        builder = new(rng, $sformatf("rc_start_%0d", slot));
        builder.lane_error_chunk(3, 200, ERR_RC_START, 0, quick_profile());
        builder.end_stream();
        packet = builder.packet();
        send(packet);
        drain(packet.name);
        check_error(packet);
      end
    endtask

    // The model's error cases take about 110,000 cycles each, so the run holds the first error and its clean
    // stream of the two that the bench's own streams do not cover.
    string error_cases[2] = '{"error_in_place", "error_packed_size"};

    // each error of a case with the clean stream after it sent right behind, then ERROR checked
    task automatic send_errors_of_case(input string name, input int count = -1);
      lzd_case cases;
      lzd_packet failed;
      cases = load_case(name);
      failed = null;
      if (count < 0 || count > cases.packets.size()) count = cases.packets.size();
      for (int i = 0; i < count; i++) begin
        send(cases.packets[i]);
        if (cases.packets[i].error && failed == null) failed = cases.packets[i];
        if (failed != null && (i + 1 == count || cases.packets[i + 1].error)) begin
          drain(failed.name);
          check_error(failed);
          failed = null;
        end
      end
      drain(name);
    endtask

    // backpressure: gaps on the input, tready drops on the output, and a stall long enough to fill every slot
    task automatic test_backpressure();
      longint mark;
      longint in_mark;
      power_on_reset();
      u_source.set_gaps(30, 12);
      u_sink.ready_percent = 60;
      u_sink.stall_max = 24;
      note("random streams under random backpressure");
      for (int i = 0; i < 8; i++) begin
        send(random_stream(rng, $sformatf("random_%0d", i), 4));
        if (i == 5) send(error_stream(rng, 20));
      end
      drain("random streams");
      check_counters("random streams");

      // the input must stop for good once every slot holds output that the drain cannot send
      note("output stalled until the input stops");
      u_sink.stall = 1;
      mark = total_out;
      for (int i = 0; i < 4; i++) send(lzma_stream(rng, $sformatf("stalled_%0d", i), 8, 4096, quick_profile()));
      for (int i = 0; i < 8; i++) begin
        wait_cycles(1000);
        note($sformatf("output stalled for %0d cycles: %0d bytes in, %0d beats waiting", 1000 * (i + 1),
                       total_in - base_in, u_source.pending()));
        if (i == 5) in_mark = total_in;
      end
      if (total_out != mark) fail("output during a stall of the output");
      if (total_in != in_mark) fail("the input is still taken 6,000 cycles into an output stall");
      if (u_source.pending() == 0) fail("the whole input was taken during an output stall of 8,000 cycles");
      u_sink.stall = 0;
      drain("stalled streams");

      check_counters("backpressure");
    endtask

    // registers: every field of every register, strobes, unmapped addresses and accesses that meet
    task automatic test_registers();
      logic [31:0] value;
      lzd_access_result result;
      lzd_packet packet;
      lzd_packet second;
      longint at_edge;
      longint low;
      longint high;
      longint mark;
      int taken;
      bit seen_lane;
      power_on_reset();

      note("ID, and address bits 1:0 ignored");
      for (int offset = 0; offset < 4; offset++) expect_register(8'(offset), ID_VALUE, "ID");
      expect_register(REG_CONTROL, 32'h1, "CONTROL after reset");
      expect_register(REG_STATUS, 32'h0, "STATUS at rest");
      expect_register(REG_ERROR, 32'h0, "ERROR after reset");

      note("unmapped addresses");
      for (int address = 'h20; address < 256; address += 4) begin
        read_register(8'(address), value, SLVERR);
        if (value !== 32'h0) fail($sformatf("read of unmapped %h returned %h", address, value));
        write_register(8'(address), 32'hFFFF_FFFF, 4'hF, SLVERR);
      end
      expect_register(REG_CONTROL, 32'h1, "CONTROL after writes to unmapped addresses");

      note("writes to read-only registers");
      foreach (read_only[i]) write_register(read_only[i], 32'hFFFF_FFFF);
      expect_register(REG_ID, ID_VALUE, "ID after a write");
      expect_register(REG_STATUS, 32'h0, "STATUS after a write");
      check_counters("after writes to read-only registers");

      note("traffic for the counters");
      send(lzma_stream(rng, "counted_1", 3, 2000, quick_profile()));
      send(error_stream(rng, 11));
      send(plain_stream(rng, "counted_2", 2, 33));
      drain("counted");
      check_counters("after traffic");

      note("CONTROL strobes and CLEAR");
      write_register(REG_CONTROL, 32'h0, 4'b1110);
      expect_register(REG_CONTROL, 32'h1, "CONTROL after a write without byte 0");
      write_register(REG_CONTROL, 32'h3, 4'b0000);
      expect_register(REG_CONTROL, 32'h1, "CONTROL after a write without strobes");
      check_counters("after CLEAR without strobes");
      write_register(REG_CONTROL, 32'hFFFF_FFFF, 4'b0001);
      expect_register(REG_CONTROL, 32'h1, "CONTROL after CLEAR (CLEAR and unused bits read 0)");
      wait_cycles(16);
      rebase();
      check_counters("after CLEAR");

      note("CONTROL.ENABLE holds a new packet");
      write_register(REG_CONTROL, 32'h0, 4'b0001);
      expect_register(REG_CONTROL, 32'h0, "CONTROL with ENABLE cleared");
      wait_cycles(16);
      packet = lzma_stream(rng, "held", 2, 500, quick_profile());
      send(packet);
      wait_cycles(400);
      if (total_in != base_in) fail("a packet was taken while CONTROL.ENABLE is 0");
      if (total_out != base_out) fail("output while CONTROL.ENABLE is 0");
      expect_register(REG_STATUS, 32'h0, "STATUS while a packet waits for ENABLE", 32'h0000_0002);
      write_register(REG_CONTROL, 32'h1);
      drain("held packet");

      note("CONTROL.ENABLE cleared while a packet is open");
      u_source.set_gaps(60, 30);
      mark = u_source.beats_taken;
      taken = u_source.packets_taken;
      packet = lzma_stream(rng, "open", 6, 4096, quick_profile());
      second = lzma_stream(rng, "waiting", 1, 300, quick_profile());
      send(packet);
      send(second);
      while (u_source.beats_taken < mark + 3) tick();
      write_register(REG_CONTROL, 32'h0);
      while (u_source.packets_taken == taken) tick();
      u_source.set_gaps(0, 1);
      mark = total_in;
      wait_cycles(400);
      if (total_in != mark) fail("the next packet started while CONTROL.ENABLE is 0");
      write_register(REG_CONTROL, 32'h1);
      drain("ENABLE cleared inside a packet");

      note("STATUS.BUSY and LANE_BUSY");
      u_source.pause_at = u_source.beats_taken + 1;
      send(lzma_stream(rng, "busy", 8, 4096, quick_profile()));
      while (u_source.beats_taken != u_source.pause_at) tick();
      wait_cycles(16);
      expect_register(REG_STATUS, 32'h1, "STATUS while a packet is open at the input", 32'h0000_0003);
      u_source.pause_at = -1;
      seen_lane = 0;
      for (int i = 0; i < 30; i++) begin
        read_register(REG_STATUS, value);
        if (value[15:8] != 0) seen_lane = 1;
        if (value[1] || (value & 32'hFFFF_00FC) != 0) fail($sformatf("STATUS reads %h during a stream", value));
        if (!value[0] && u_sink.outstanding() > 0) fail($sformatf("STATUS.BUSY is 0 during a stream (%h)", value));
      end
      if (!seen_lane) fail("STATUS.LANE_BUSY never set during eight LZMA chunks");
      drain("busy");
      u_sink.stall = 1;
      send(plain_stream(rng, "busy_output", 1, 600));
      while (u_source.pending() != 0) tick();
      wait_cycles(200);
      expect_register(REG_STATUS, 32'h1, "STATUS while the output is held", 32'h0000_0003);
      u_sink.stall = 0;
      drain("busy output");
      wait_cycles(16);
      expect_register(REG_STATUS, 32'h0, "STATUS after the streams");

      note("counters read during traffic");
      u_sink.ready_percent = 70;
      send(lzma_stream(rng, "counted_live", 8, 4096, quick_profile()));
      for (int i = 0; i < 12; i++) begin
        read_register(i % 2 == 0 ? REG_BYTES_IN : REG_BYTES_OUT, value);
        at_edge = cycle - 2;
        low = (i % 2 == 0 ? in_at(at_edge - 4) - base_in : out_at(at_edge - 4) - base_out);
        high = (i % 2 == 0 ? in_at(at_edge) - base_in : out_at(at_edge) - base_out);
        if (longint'(value) < low || longint'(value) > high)
          fail($sformatf("%s reads %0d during traffic, expected %0d to %0d", i % 2 == 0 ? "BYTES_IN" : "BYTES_OUT",
                         value, low, high));
        wait_cycles(rng.between(10, 200));
      end
      drain("counted live");
      u_sink.ready_percent = 100;
      check_counters("after live reads");

      note("CLEAR during traffic");
      for (int round = 0; round < 4; round++) begin
        u_sink.ready_percent = 60;
        send(lzma_stream(rng, $sformatf("cleared_%0d", round), 4, 2500, quick_profile()));
        if (round == 2) send(error_stream(rng, 23));
        wait_cycles(rng.between(100, 1500));
        at_edge = cycle;
        write_register(REG_CONTROL, 32'h3);
        drain("clear during traffic");
        u_sink.ready_percent = 100;
        check_clear(at_edge);
      end

      note("ERROR write-1-to-clear and strobes");
      packet = error_stream(rng, 17);
      send(packet);
      drain(packet.name);
      read_register(REG_ERROR, value);
      write_register(REG_ERROR, 32'h8000_0000, 4'b0111);
      expect_register(REG_ERROR, value, "ERROR after a write without byte 3");
      write_register(REG_ERROR, 32'h7FFF_FFFF);
      expect_register(REG_ERROR, value, "ERROR after a write of 0 to VALID");
      if (!value[31]) fail("ERROR.VALID is 0 after a stream with an error");
      write_register(REG_ERROR, 32'h8000_0000, 4'b1000);
      expect_register(REG_ERROR, 32'h0, "ERROR after write-1-to-clear");

      note("the first error is kept until ERROR is cleared");
      packet = error_stream(rng, 17);
      second = error_stream(rng, 23);
      send(packet);
      send(second);
      drain("two errors");
      check_error(packet);

      note("a write and a read in the same cycle");
      same_cycle(REG_CONTROL, 32'h0, 32'h0, "CONTROL = 0");
      same_cycle(REG_CONTROL, 32'h1, 32'h1, "CONTROL = 1");
      packet = error_stream(rng, 16);
      send(packet);
      drain(packet.name);
      same_cycle(REG_ERROR, 32'h8000_0000, 32'h0, "ERROR cleared");

      note("channel orders and held responses");
      control_access(write_access(REG_CONTROL, 32'h0, 4'hF, 0, 3, 0), result);
      expect_register(REG_CONTROL, 32'h0, "CONTROL written with data after address");
      control_access(write_access(REG_CONTROL, 32'h1, 4'hF, 3, 0, 5), result);
      if (result.write_response !== OKAY) fail("write response held for five cycles is not OKAY");
      expect_register(REG_CONTROL, 32'h1, "CONTROL written with address after data");
      control_access(read_access(REG_ID, 6), result);
      if (result.read_data !== ID_VALUE || result.read_response !== OKAY)
        fail($sformatf("ID read with rready late returns %h", result.read_data));
      check_counters("registers");
    endtask

    logic [7:0] read_only[6] = '{REG_ID, REG_STATUS, REG_STREAMS, REG_ERRORS, REG_BYTES_IN, REG_BYTES_OUT};

    // a write and a read of one register offered at the same edge: the read returns the value after the write
    task automatic same_cycle(input logic [7:0] address, input logic [31:0] data, input logic [31:0] expected,
                              input string what);
      lzd_access access;
      lzd_access_result result;
      access = write_access(address, data);
      access.read = 1;
      access.read_address = address;
      control_access(access, result);
      if (result.ar_edge < result.aw_edge || result.ar_edge < result.w_edge)
        fail($sformatf("%s: the read was taken before the write offered in the same cycle", what));
      if (result.read_data !== expected)
        fail($sformatf("%s: the read in the cycle of the write returns %h, expected %h", what, result.read_data, expected));
      if (result.write_response !== OKAY || result.read_response !== OKAY)
        fail($sformatf("%s: responses %b and %b", what, result.write_response, result.read_response));
    endtask

    // the counters after a CLEAR during traffic must count exactly the events after one edge
    task automatic check_clear(input longint from);
      logic [31:0] streams;
      logic [31:0] stream_errors;
      logic [31:0] bytes_in;
      logic [31:0] bytes_out;
      bit found;
      wait_cycles(12);
      read_register(REG_STREAMS, streams);
      read_register(REG_ERRORS, stream_errors);
      read_register(REG_BYTES_IN, bytes_in);
      read_register(REG_BYTES_OUT, bytes_out);
      found = 0;
      for (longint at_edge = from; at_edge <= from + 80 && !found; at_edge++) begin
        if (longint'(streams) == total_streams - streams_at(at_edge) && longint'(stream_errors) == total_errors - errors_at(at_edge) &&
            longint'(bytes_in) == total_in - in_at(at_edge) && longint'(bytes_out) == total_out - out_at(at_edge)) begin
          found = 1;
          base_in = in_at(at_edge);
          base_out = out_at(at_edge);
          base_streams = streams_at(at_edge);
          base_errors = errors_at(at_edge);
        end
      end
      if (!found) begin
        fail($sformatf("counters after CLEAR (%0d, %0d, %0d, %0d) match no single edge after the write",
                       streams, stream_errors, bytes_in, bytes_out));
        base_in = total_in - longint'(bytes_in);
        base_out = total_out - longint'(bytes_out);
        base_streams = total_streams - longint'(streams);
        base_errors = total_errors - longint'(stream_errors);
      end
    endtask

    // resets: each reset alone in mid-traffic, and an access in the first cycle after each
    task automatic test_resets();
      lzd_packet packet;
      longint mark;
      int taken;
      power_on_reset();

      note("rst_n alone in mid-traffic");
      packet = error_stream(rng, 17);
      send(packet);
      drain(packet.name);
      expect_register(REG_ERROR, 32'h8000_0F00 | 32'(ERR_CONTROL), "ERROR before the core reset");
      u_sink.ready_percent = 70;
      for (int i = 0; i < 4; i++) send(lzma_stream(rng, $sformatf("dropped_%0d", i), 8, 4096, quick_profile()));
      while (total_out - base_out < 5000 && cycle < max_cycles) tick();
      if (u_source.pending() == 0) fail("the bench meant to reset the core in mid-input, but the input was all taken");
      fork
        reset_pulses(300, 0, 0);
        begin
          wait_cycles(8);
          expect_register(REG_STATUS, 32'h2, "STATUS.CORE_RESET during the core reset", 32'h0000_0002);
          expect_register(REG_STREAMS, 32'h0, "STREAMS during the core reset");
          expect_register(REG_ERRORS, 32'h0, "ERRORS during the core reset");
          expect_register(REG_BYTES_IN, 32'h0, "BYTES_IN during the core reset");
          expect_register(REG_BYTES_OUT, 32'h0, "BYTES_OUT during the core reset");
          expect_register(REG_ERROR, 32'h0, "ERROR during the core reset");
          expect_register(REG_CONTROL, 32'h1, "CONTROL during the core reset");
          if (rst_n) fail("the reads meant for the core reset ended after it");
        end
      join
      wait_cycles(8);
      expect_register(REG_STATUS, 32'h0, "STATUS after the core reset");
      expect_register(REG_ERROR, 32'h0, "ERROR after the core reset");
      check_counters("after the core reset");
      u_sink.ready_percent = 100;
      send(lzma_stream(rng, "after_core_reset", 3, 2000, quick_profile()));
      send(mixed_stream(rng, "after_core_reset_mixed"));
      drain("after the core reset");
      check_counters("streams after the core reset");

      note("CONTROL keeps its value through rst_n");
      write_register(REG_CONTROL, 32'h0);
      reset_pulses(20, 0, 0);
      expect_register(REG_CONTROL, 32'h0, "CONTROL after the core reset");
      send(lzma_stream(rng, "held_after_reset", 2, 100, quick_profile()));
      wait_cycles(300);
      if (total_in != base_in) fail("a packet was taken after the core reset while CONTROL.ENABLE is 0");
      write_register(REG_CONTROL, 32'h1);
      drain("held after the core reset");

      note("an input beat offered in the first cycle after rst_n");
      core_offer_across_reset(20);

      note("ctl_rst_n alone in mid-traffic");
      u_sink.ready_percent = 70;
      u_source.set_gaps(50, 20);
      taken = u_source.packets_taken;
      mark = u_source.beats_taken;
      send(lzma_stream(rng, "open_across_control_reset", 6, 4096, quick_profile()));
      send(lzma_stream(rng, "after_control_reset", 4, 1000, quick_profile()));
      while (u_source.beats_taken < mark + 3) tick();
      write_register(REG_CONTROL, 32'h0);
      while (u_source.packets_taken == taken) tick();
      u_source.set_gaps(0, 1);
      mark = total_in;
      wait_cycles(200);
      if (total_in != mark) fail("the next packet started while CONTROL.ENABLE was 0");
      fork
        begin
          lzd_access_result result;
          for (int i = 0; i < 6; i++) begin
            control_access(read_access(REG_ID), result);
            if (!result.lost && result.read_data !== ID_VALUE)
              fail($sformatf("ID reads %h around the control reset", result.read_data));
          end
        end
        begin
          wait_cycles(9);
          reset_pulses(0, 12, 0);
        end
      join
      expect_register(REG_CONTROL, 32'h1, "CONTROL after the control reset");
      drain("streams across the control reset");
      check_counters("counters across the control reset");

      note("an AXI4-Lite access in the first cycle after ctl_rst_n");
      control_offer_across_reset(8, 0);
      control_offer_across_reset(8, 1);
      check_counters("resets");
    endtask

    // a beat offered during the core reset is taken once the core leaves reset, and not before
    task automatic core_offer_across_reset(input int cycles);
      lzd_packet packet;
      longint release_edge;
      packet = lzma_stream(rng, "offered_in_reset", 2, 700, quick_profile());
      probe_in_edge = -1;
      fork
        reset_pulses(cycles, 0, 0, 1);
        begin
          while (rst_n) tick();
          wait_cycles(2);
          send(packet);
        end
      join
      release_edge = core_low_edge;
      while (probe_in_edge < 0 && cycle < release_edge + 100) tick();
      if (probe_in_edge < 0) fail("a beat offered during the core reset was never taken");
      else if (probe_in_edge <= release_edge + 4) fail($sformatf("a beat was taken %0d cycles after rst_n rose, in reset", probe_in_edge - release_edge));
      else if (probe_in_edge > release_edge + 7) fail($sformatf("a beat offered during the core reset was taken %0d cycles after rst_n rose", probe_in_edge - release_edge));
      else note($sformatf("beat offered during the core reset taken %0d cycles after rst_n rose", probe_in_edge - release_edge));
      drain("offered during the core reset");
    endtask

    // a read or a write offered at the end of the control reset is taken once the port leaves reset, and not before
    task automatic control_offer_across_reset(input int cycles, input bit write);
      lzd_access_result result;
      longint release_edge;
      longint taken_edge;
      fork
        reset_pulses(0, cycles, 0);
        begin
          // offer it once the port is closed, so that it is offered through the release
          while (!control_closed) tick();
          control_access(write ? write_access(REG_CONTROL, 32'h0) : read_access(REG_ID), result);
        end
      join
      release_edge = control_low_edge;
      taken_edge = write ? (result.aw_edge > result.w_edge ? result.aw_edge : result.w_edge) : result.ar_edge;
      if (result.lost) fail("an access offered at the end of the control reset was lost");
      if ((write ? result.write_response : result.read_response) !== OKAY)
        fail("an access offered at the end of the control reset did not return OKAY");
      if (taken_edge > release_edge + 5)
        fail($sformatf("an access offered during the control reset was taken %0d ctl_clk cycles after the release",
                       taken_edge - release_edge));
      else note($sformatf("access offered during the control reset taken %0d ctl_clk cycles after the release",
                          taken_edge - release_edge));
      if (write) begin
        expect_register(REG_CONTROL, 32'h0, "CONTROL written across the control reset");
        write_register(REG_CONTROL, 32'h1);
      end else if (result.read_data !== ID_VALUE) begin
        fail($sformatf("ID read across the control reset returns %h", result.read_data));
      end
    endtask

    // reset_lengths: both resets at their shortest, alone and together, from a random start
    task automatic test_reset_lengths();
      int offsets[5] = '{0, 1, 3, -5, 7};
      note("both resets at their shortest from the power-up state");
      power_on_reset(16, 8, seed % 4);
      expect_register(REG_ID, ID_VALUE, "ID after the shortest resets");
      expect_register(REG_CONTROL, 32'h1, "CONTROL after the shortest resets");
      expect_register(REG_STATUS, 32'h0, "STATUS after the shortest resets");
      expect_register(REG_ERROR, 32'h0, "ERROR after the shortest resets");
      check_counters("after the shortest resets");
      send(mixed_stream(rng, "after_power_up"));
      drain("after power-up");

      for (int round = 0; round < 2; round++) begin
        note($sformatf("rst_n alone for 16 cycles in mid-traffic, phase %0d", round));
        send(lzma_stream(rng, "dropped", 6, 4096, quick_profile()));
        wait_cycles(700 + round);
        reset_pulses(16, 0, 0);
        clean_after_reset("after a short core reset");

        note($sformatf("ctl_rst_n alone for 4 ctl_clk cycles in mid-traffic, phase %0d", round));
        send(lzma_stream(rng, "kept", 4, 3000, quick_profile()));
        wait_cycles(500 + round);
        reset_pulses(0, 8, 0);
        expect_register(REG_CONTROL, 32'h1, "CONTROL after a short control reset");
        drain("across a short control reset");
        check_counters("after a short control reset");
      end

      foreach (offsets[i]) begin
        note($sformatf("both resets at their shortest, ctl_rst_n %0d cycles after rst_n", offsets[i]));
        send(lzma_stream(rng, "dropped", 6, 4096, quick_profile()));
        wait_cycles(600 + i);
        reset_pulses(16, 8, offsets[i]);
        clean_after_reset("after both short resets");
      end
      core_offer_across_reset(16);
      control_offer_across_reset(8, 0);
      control_offer_across_reset(8, 1);
    endtask

    task automatic clean_after_reset(input string what);
      wait_cycles(8);
      expect_register(REG_CONTROL, 32'h1, {what, ": CONTROL"});
      expect_register(REG_ERROR, 32'h0, {what, ": ERROR"});
      check_counters(what);
      send(lzma_stream(rng, "clean", 3, 1500, quick_profile()));
      send(plain_stream(rng, "clean_plain", 1, 64));
      drain(what);
      check_counters(what);
    endtask

    // cross_clock: a reset in each cycle of a control write, which must be completed or lost whole
    task automatic test_cross_clock();
      string names[4] = '{"ctl_rst_n during CONTROL", "rst_n during CONTROL", "ctl_rst_n during ERROR", "both during CONTROL"};
      logic [31:0] value;
      logic [31:0] error_before;
      lzd_access_result result;
      bit lost;
      longint counts[4];
      logic [31:0] read_counts[4];
      logic [7:0] counters[4] = '{REG_STREAMS, REG_ERRORS, REG_BYTES_IN, REG_BYTES_OUT};
      bit zero;
      bit same;
      bit after;
      power_on_reset();
      for (int variant = 0; variant < 4; variant++) begin
        note(names[variant]);
        for (int offset = 0; offset < 14; offset++) begin
          // counters and ERROR with something in them
          send(plain_stream(rng, "counted", 1, 40));
          if (offset == 0 || variant == 2) send(error_stream(rng, 17));
          drain("before the write");
          wait_cycles(8);
          read_register(REG_ERROR, error_before);
          counts[0] = total_streams - base_streams;
          counts[1] = total_errors - base_errors;
          counts[2] = total_in - base_in;
          counts[3] = total_out - base_out;

          fork
            control_access(write_access(variant == 2 ? REG_ERROR : REG_CONTROL, variant == 2 ? 32'h8000_0000 : 32'h2), result);
            begin
              ctl_tick();
              wait_cycles(offset);
              reset_pulses(variant == 0 || variant == 2 ? 0 : 16, variant == 1 ? 0 : 8, 0);
            end
          join
          wait_cycles(20);

          // a write still offered when the control reset came is taken after it, and then applies whole
          lost = result.lost;
          after = variant != 1 && result.aw_edge > control_low_edge && result.w_edge > control_low_edge;
          if (after && lost) fail($sformatf("%s at %0d: a write taken after the control reset got no response", names[variant], offset));

          foreach (counters[i]) read_register(counters[i], read_counts[i]);
          zero = 1;
          same = 1;
          foreach (counters[i]) begin
            if (read_counts[i] != 0) zero = 0;
            if (longint'(read_counts[i]) != counts[i]) same = 0;
          end
          case (variant)
            0: begin
              if (!zero && (!same || after)) fail($sformatf("%s at %0d: counters %0d %0d %0d %0d are neither cleared nor kept", names[variant],
                                                 offset, read_counts[0], read_counts[1], read_counts[2], read_counts[3]));
              if (zero) rebase();
              expect_register(REG_CONTROL, after ? 32'h0 : 32'h1, $sformatf("%s at %0d: CONTROL", names[variant], offset));
              expect_taken(!after, $sformatf("%s at %0d", names[variant], offset));
            end
            1: begin
              if (lost) fail($sformatf("%s at %0d: the write was lost", names[variant], offset));
              if (!zero) fail($sformatf("%s at %0d: counters not cleared by the core reset", names[variant], offset));
              expect_register(REG_CONTROL, 32'h0, $sformatf("%s at %0d: CONTROL", names[variant], offset));
              expect_taken(0, $sformatf("%s at %0d", names[variant], offset));
            end
            2: begin
              read_register(REG_ERROR, value);
              if (value != 0 && (value != error_before || after))
                fail($sformatf("%s at %0d: ERROR reads %h, neither %h nor cleared", names[variant], offset, value, error_before));
              if (!same) fail($sformatf("%s at %0d: counters changed", names[variant], offset));
              expect_register(REG_CONTROL, 32'h1, $sformatf("%s at %0d: CONTROL", names[variant], offset));
              write_register(REG_ERROR, 32'h8000_0000);
            end
            default: begin
              if (!zero) fail($sformatf("%s at %0d: counters not cleared by the core reset", names[variant], offset));
              expect_register(REG_CONTROL, after ? 32'h0 : 32'h1, $sformatf("%s at %0d: CONTROL", names[variant], offset));
              expect_register(REG_ERROR, 32'h0, $sformatf("%s at %0d: ERROR", names[variant], offset));
              expect_taken(!after, $sformatf("%s at %0d", names[variant], offset));
            end
          endcase
        end
      end
      check_counters("cross clock");
    endtask

    // a new packet is taken when `enabled`, and else waits until ENABLE is set again
    task automatic expect_taken(input bit enabled, input string what);
      longint mark;
      mark = total_in;
      send(plain_stream(rng, "probe", 1, 32));
      wait_cycles(enabled ? 60 : 200);
      if (enabled && total_in == mark) fail($sformatf("%s: a new packet is not taken with CONTROL.ENABLE = 1", what));
      if (!enabled && total_in != mark) fail($sformatf("%s: a new packet is taken with CONTROL.ENABLE = 0", what));
      if (!enabled) write_register(REG_CONTROL, 32'h1);
      drain(what);
    endtask

    // review_cases: aborts with reads in flight, slot reuse, contended copies, late errors, tiny chunks
    task automatic test_review_cases();
      int error_at[4] = '{3000, 3600, 4000, 4090};
      lzd_stream_builder builder;
      lzd_packet packet;
      int chunks;
      int targets[5] = '{12, 6, 16, 17, 9};
      power_on_reset();

      note("an abort while a lane's copy reads of the failed chunk are in flight, and a stream behind it");
      foreach (error_at[i]) begin
        builder = new(rng, $sformatf("abort_reads_%0d", error_at[i]));
        builder.lane_error_chunk(3, CHUNK_BYTES, ERR_DISTANCE, error_at[i], quick_profile());
        for (int chunk = 0; chunk < 3; chunk++) copies_into_previous(builder, 2900 + 300 * chunk);
        builder.end_stream();
        send(builder.packet());
        send(lzma_stream(rng, "behind_abort", 4, 2000, quick_profile()));
        drain("abort with reads in flight");
        check_error(builder.packet());
      end

      note("slot reuse after an idle gap");
      reset_pulses(16, 0, 0);
      wait_cycles(8);
      chunks = 0;
      for (int i = 0; i < 4; i++) begin
        send(lzma_stream(rng, $sformatf("fill_%0d", i), 4, 4096, quick_profile()));
        chunks += 4;
      end
      drain("sixteen chunks");
      wait_cycles(300);
      expect_register(REG_STATUS, 32'h0, "STATUS after sixteen chunks drained");
      note($sformatf("chunk %0d onwards, in slots used before", chunks));
      builder = new(rng, "reused_slots");
      builder.set_properties(0, 1, 2);
      void'(builder.lzma_chunk(3, CHUNK_BYTES, quick_profile()));
      for (int i = 0; i < 3; i++) void'(builder.lzma_chunk(1, CHUNK_BYTES, quick_free_profile()));
      builder.plain_chunk(0, CHUNK_BYTES);
      void'(builder.lzma_chunk(1, 3000, quick_free_profile()));
      builder.end_stream();
      send(builder.packet());
      drain("reused slots");

      note("copies across chunk boundaries under contention");
      u_sink.ready_percent = 50;
      u_sink.stall_max = 8;
      u_source.set_gaps(10, 4);
      for (int i = 0; i < 2; i++) begin
        lzd_profile profile;
        profile = quick_free_profile();
        profile.own_percent = 10;
        profile.max_length = 64;
        send(lzma_stream(rng, $sformatf("contended_%0d", i), 8, 4096, profile));
      end
      drain("contended copies");
      u_sink.ready_percent = 100;
      u_source.set_gaps(0, 1);

      note("a late error in stream A while stream B is staged");
      for (int i = 0; i < 3; i++) begin
        builder = new(rng, $sformatf("late_error_%0d", i));
        void'(builder.lzma_chunk(3, CHUNK_BYTES, quick_profile()));
        case (i)
          0: builder.lane_error_chunk(1, CHUNK_BYTES, ERR_RC_END, 0, quick_profile());
          1: builder.lane_error_chunk(1, CHUNK_BYTES, ERR_DISTANCE, 4050, quick_profile());
          default: builder.lane_error_chunk(1, CHUNK_BYTES, 0, 4090, quick_profile());
        endcase
        builder.end_stream();
        packet = builder.packet();
        send(packet);
        send(lzma_stream(rng, "staged_behind", 6, 2500, quick_profile()));
        drain(packet.name);
        check_error(packet);
      end

      note("short last chunks of a few packed bytes, all in the slot's last row");
      foreach (targets[i]) send(tiny_chunk_stream(targets[i]));
      drain("tiny chunks");

      copy_rate();
      check_counters("review cases");
    endtask

    // An uncompressed chunk, then an LZMA chunk that copies it and then copies its own slot at distance 1,000.
    // Both reach the output path at 8 bytes a cycle, so the copies inside the slot must come out at 8 bytes a
    // cycle, or as fast as the uncompressed chunk where the output path is slower than that.
    task automatic copy_rate();
      lzd_stream_builder builder;
      longint plain_best;
      longint copy_best;
      longint allowed;
      note("long copies inside one slot against an uncompressed chunk");
      builder = new(rng, "copy_rate");
      builder.plain_chunk(1, CHUNK_BYTES);
      builder.lzma_begin(2);
      builder.encode_literal(u8'(rng.below(256)));
      builder.encode_match(CHUNK_BYTES, 273);
      repeat_to(builder, CHUNK_BYTES + 1100);
      builder.encode_match(1000, 273);
      repeat_to(builder, 2 * CHUNK_BYTES);
      void'(builder.lzma_end(2, CHUNK_BYTES));
      builder.end_stream();
      beat_edges.delete();
      record_beats = 1;
      send(builder.packet());
      drain("copy rate");
      record_beats = 0;
      if (stuck || beat_edges.size() != 2 * CHUNK_BYTES / 16) return;

      // 16 beats inside one 273-byte copy, from byte 1,400 of the LZMA chunk on, where 30 cycles is 8 bytes a cycle
      plain_best = fastest_beats(0, CHUNK_BYTES / 16 - 1, 16);
      copy_best = fastest_beats((CHUNK_BYTES + 1400) / 16, 2 * CHUNK_BYTES / 16 - 1, 16);
      allowed = (plain_best > 30 ? plain_best : 30) * 5 / 4;
      note($sformatf("16 beats in %0d cycles at best from the uncompressed chunk, %0d from copies inside the slot",
                     plain_best, copy_best));
      if (copy_best > allowed)
        fail($sformatf("copies inside one slot: 16 beats take %0d cycles at best, more than %0d", copy_best, allowed));
    endtask

    // rep0 copies up to the output position `stop`, none shorter than the 2 bytes that LZMA allows
    function automatic void repeat_to(lzd_stream_builder builder, int stop);
      int length;
      while (builder.plain.size() < stop) begin
        length = stop - builder.plain.size();
        if (length > 273) length = length == 274 ? 272 : 273;
        builder.encode_rep(0, length);
      end
    endfunction

    // a chunk whose first copies read the previous chunk from `source` onwards, while it is still written
    function automatic void copies_into_previous(lzd_stream_builder builder, int source);
      int offset;
      builder.lzma_begin(1);
      for (int i = 0; i < 24; i++) begin
        offset = builder.plain.size() - builder.chunk_out_start;
        builder.encode_match(offset + CHUNK_BYTES - source - 40 * i, 16);
      end
      while (builder.plain.size() < builder.chunk_out_start + CHUNK_BYTES)
        builder.encode_symbol(quick_profile(), builder.chunk_out_start + CHUNK_BYTES - builder.plain.size());
      void'(builder.lzma_end(1, CHUNK_BYTES));
    endfunction

    // a last chunk of exactly `target` packed bytes, made of rep match_count at distance 1
    function automatic lzd_packet tiny_chunk_stream(input int target);
      lzd_stream_builder builder;
      int found;
      builder = new(rng, $sformatf("packed_%0d", target));
      void'(builder.lzma_chunk(3, CHUNK_BYTES, quick_profile()));
      found = 0;
      for (int count = 1; count <= 15 && found == 0; count++) begin
        for (int last = 2; last <= 273 && found == 0; last += 7) begin
          builder.save();
          builder.lzma_begin(1);
          for (int i = 0; i < count; i++) builder.encode_rep(0, i == count - 1 ? last : 273);
          builder.rc_flush();
          if (builder.rc_out.size() == target) found = 273 * (count - 1) + last;
          builder.restore();
          if (found != 0) begin
            builder.lzma_begin(1);
            for (int i = 0; i < count; i++) builder.encode_rep(0, i == count - 1 ? last : 273);
            void'(builder.lzma_end(1, found));
          end
        end
      end
      if (found == 0) fail($sformatf("no last chunk of %0d packed bytes found", target));
      else note($sformatf("last chunk of %0d bytes packed in %0d", found, target));
      builder.end_stream();
      return builder.packet();
    endfunction

    // protocol: the counterexamples of the window protocol models, as far as the ports show them
    task automatic test_protocol();
      lzd_stream_builder builder;
      lzd_packet packet;
      longint first_beat;
      int header_beat;
      power_on_reset();

      note("released read before the abort");
      builder = new(rng, "released_read");
      builder.lane_error_chunk(3, CHUNK_BYTES, ERR_DISTANCE, 3000, quick_profile(), 20000);
      builder.lzma_begin(1);
      builder.encode_match(100, 100);
      while (builder.plain.size() < builder.chunk_out_start + CHUNK_BYTES)
        builder.encode_symbol(quick_profile(), builder.chunk_out_start + CHUNK_BYTES - builder.plain.size());
      void'(builder.lzma_end(1, CHUNK_BYTES));
      builder.end_stream();
      packet = builder.packet();
      send(packet);
      send(lzma_stream(rng, "clean_after_released_read", 4, 2000, quick_free_profile()));
      drain(packet.name);
      check_error(packet);
      wait_cycles(16);
      expect_register(REG_STATUS, 32'h0, "STATUS after the abort, LANE_BUSY clear");

      note("dispatcher behind a reused slot");
      write_register(REG_CONTROL, 32'h3);
      wait_cycles(16);
      rebase();
      u_sink.stall = 1;
      builder = new(rng, "control_03_alone");
      builder.expect_error(ERR_CONTROL, SOURCE_PARSER, 0, 0);
      builder.put(8'h03);
      packet = builder.packet();
      send(packet);
      for (int i = 0; i < 16; i++) send(empty_stream(rng, $sformatf("empty_%0d", i)));
      wait_cycles(200);
      u_sink.stall = 0;
      drain("sixteen empty packets");
      check_error(packet);
      expect_register(REG_ERRORS, 32'd1, "ERRORS after the header error and 16 empty packets");
      expect_register(REG_STREAMS, 32'd17, "STREAMS after the header error and 16 empty packets");
      send(lzma_stream(rng, "clean_after_reuse", 4, 2000, quick_free_profile()));
      drain("clean after reuse");

      note("release read from the slot table, the error moved by one symbol in each of 8 runs");
      for (int run = 0; run < 8; run++) begin
        send(lzma_stream(rng, "beside", 2, 512, quick_profile()));
        builder = new(rng, $sformatf("release_read_%0d", run));
        builder.lzma_begin(3);
        while (builder.plain.size() < 100) builder.encode_literal(u8'(32'h61 + rng.below(8)));
        while (builder.plain.size() < 2100) builder.encode_symbol(fast_profile(), 2100 - builder.plain.size());
        builder.encode_match(2000, 40);
        for (int i = 0; i < run; i++) builder.encode_symbol(quick_profile(), 100);
        builder.expect_error(ERR_RC_END, SOURCE_ANY_LANE, 0, builder.plain.size());
        builder.encode_match(0, 2);
        void'(builder.lzma_end(3, CHUNK_BYTES));
        builder.end_stream();
        packet = builder.packet();
        send(packet);
        for (int i = 0; i < 16; i++) send(empty_stream(rng, "empty"));
        send(lzma_stream(rng, "clean", 1, 600, quick_profile()));
        drain(packet.name);
        check_error(packet);
      end

      // chunk 0 ends in 256 literals, which decode slowly, and chunk 1 opens with copies of them
      note("copy reads held in the request port while the lane fetches");
      builder = new(rng, "held_copies");
      builder.lzma_begin(3);
      while (builder.plain.size() < 64) builder.encode_literal(u8'(rng.below(256)));
      while (builder.plain.size() < CHUNK_BYTES - 256)
        builder.encode_symbol(fast_profile(), CHUNK_BYTES - 256 - builder.plain.size());
      while (builder.plain.size() < CHUNK_BYTES) builder.encode_literal(u8'(rng.below(256)));
      void'(builder.lzma_end(3, CHUNK_BYTES));
      builder.lzma_begin(1);
      for (int i = 0; i < 16; i++) builder.encode_match(256 - 13 * i, 3);
      while (builder.plain.size() < builder.chunk_out_start + 600) builder.encode_literal(u8'(rng.below(256)));
      while (builder.plain.size() < builder.chunk_out_start + CHUNK_BYTES)
        builder.encode_symbol(fast_profile(), builder.chunk_out_start + CHUNK_BYTES - builder.plain.size());
      void'(builder.lzma_end(1, CHUNK_BYTES));
      builder.end_stream();
      send(builder.packet());
      send(lzma_stream(rng, "clean_after_held", 4, 2000, quick_free_profile()));
      drain("held copies");

      note("read buffer after a restage, with the output held over the restage");
      builder = new(rng, "restage");
      void'(builder.lzma_chunk(3, CHUNK_BYTES, quick_profile()));
      builder.lzma_begin(1);
      builder.encode_match(CHUNK_BYTES - 4080, 16);
      while (builder.plain.size() < builder.chunk_out_start + CHUNK_BYTES)
        builder.encode_symbol(quick_profile(), builder.chunk_out_start + CHUNK_BYTES - builder.plain.size());
      void'(builder.lzma_end(1, CHUNK_BYTES));
      for (int i = 2; i < 16; i++) void'(builder.lzma_chunk(1, CHUNK_BYTES, quick_profile()));
      header_beat = builder.data.size() / 16;
      builder.plain_chunk(0, CHUNK_BYTES);
      builder.lzma_begin(1);
      builder.encode_match(8, 8);
      while (builder.plain.size() < builder.chunk_out_start + 3000)
        builder.encode_symbol(quick_profile(), builder.chunk_out_start + 3000 - builder.plain.size());
      void'(builder.lzma_end(1, 3000));
      builder.end_stream();
      packet = builder.packet();
      first_beat = u_source.beats_taken;
      send(packet);
      while (u_source.beats_taken < first_beat + header_beat) tick();
      u_sink.stall = 1;
      while (u_source.pending() > 0) tick();
      wait_cycles(300);
      u_sink.stall = 0;
      send(lzma_stream(rng, "clean_after_restage", 4, 2000, quick_free_profile()));
      drain("restage");

      note("fetch and copy reads of one lane to one bank");
      builder = new(rng, "issue_order");
      for (int chunk = 0; chunk < 3; chunk++) begin
        builder.lzma_begin(chunk == 0 ? 3 : 1);
        while (builder.plain.size() < builder.chunk_out_start + 2000)
          builder.encode_symbol(fast_profile(), builder.chunk_out_start + 2000 - builder.plain.size());
        while (builder.plain.size() < builder.chunk_out_start + CHUNK_BYTES - 40) begin
          builder.encode_match(rng.between(600, 2000), rng.between(2, 40));
          builder.encode_literal(u8'(rng.below(256)));
        end
        while (builder.plain.size() < builder.chunk_out_start + CHUNK_BYTES) builder.encode_literal(u8'(rng.below(256)));
        void'(builder.lzma_end(chunk == 0 ? 3 : 1, CHUNK_BYTES));
      end
      builder.end_stream();
      send(builder.packet());
      send(lzma_stream(rng, "clean_after_issue_order", 4, 2000, quick_free_profile()));
      drain("issue order");

      restage_under_writes();
      last_row_under_reads();
      check_counters("protocol");
    endtask

    // Slot 0 is staged anew while the other slot of its bank, slot 8, takes a row write about every second
    // cycle and the drain and the next chunk's copies read it. A pending row write of slot 8 that loses the
    // SRAM to a read must still reach it. The row writes alternate with reads, so the new staging starts at
    // two neighbouring cycles, at two points of the writes.
    task automatic restage_under_writes();
      int waits[4] = '{1040, 1041, 1200, 1201};
      note("slot 0 staged anew while slot 8 is written and read");
      foreach (waits[i]) begin
        slots_from_zero();
        fill_slots("low", 8);
        send(copy_chain($sformatf("chain_%0d", i), 2000));
        fill_slots("high", 6);
        wait_cycles(waits[i]);
        fill_slots("restaged", 1);
        drain("slot 0 staged anew");
      end
    endtask

    // A chunk of long copies from the tail buffer, then a last chunk of `last` bytes that copies it at the same
    // offset, so that its reads follow the first chunk's row writes.
    function automatic lzd_packet copy_chain(input string name, input int last);
      lzd_stream_builder builder;
      builder = new(rng, name);
      builder.lzma_begin(3);
      while (builder.plain.size() < 16) builder.encode_literal(u8'(rng.below(256)));
      builder.encode_match(16, 273);
      repeat_to(builder, CHUNK_BYTES);
      void'(builder.lzma_end(3, CHUNK_BYTES));
      builder.lzma_begin(1);
      builder.encode_match(CHUNK_BYTES, 273);
      repeat_to(builder, CHUNK_BYTES + last);
      void'(builder.lzma_end(1, last));
      builder.end_stream();
      return builder.packet();
    endfunction

    // An uncompressed last chunk in slot 13 (the second slot of bank 5) ends in a row of one word, right after a full row. The drain is
    // held until the staging is nearly done, so that it reads the slot while the last two rows go to the SRAM.
    // The row before the last must wait for a read that wins the SRAM, and not be overwritten by the last row.
    // Whether a read meets it depends on the cycle, so 24 rounds vary the size and the release of the drain.
    task automatic last_row_under_reads();
      int sizes[3] = '{400, 592, 1008};
      int size;
      longint mark;
      note("short last chunks in slot 13, with the drain reading behind the staging");
      for (int round = 0; round < 24; round++) begin
        size = sizes[round % 3] + 1 + (5 * round) % 8;
        slots_from_zero();
        fill_slots("below", 13);
        drain("below slot 13");
        u_sink.stall = 1;
        mark = total_in;
        send(plain_stream(rng, $sformatf("last_row_%0d", round), 1, size));
        while (total_in == mark && cycle < max_cycles) tick();
        wait_cycles(size / 8 + (11 * round) % 23);
        u_sink.stall = 0;
        fill_slots("above", 2);
        drain("last row");
      end
    endtask

    // workload: the sustained storage workload, input always valid and output always ready
    task automatic test_workload();
      lzd_case cases;
      power_on_reset();
      cases = load_case("workload");
      first_in_edge = -1;
      foreach (cases.packets[i]) send(cases.packets[i]);
      drain("workload", 60000);
      $display("FIGURE output_bytes %0d", total_out - base_out);
      $display("FIGURE input_bytes %0d", total_in - base_in);
      $display("FIGURE cycles %0d", last_out_edge - first_in_edge);
      check_counters("workload");
    endtask

    // free_profile: a stream with lc = 3 and no distance rule
    task automatic test_free_profile();
      lzd_case cases;
      power_on_reset();
      cases = load_case("free_profile");
      first_in_edge = -1;
      foreach (cases.packets[i]) send(cases.packets[i]);
      drain("free profile", 60000);
      $display("FIGURE free_profile_output_bytes %0d", total_out - base_out);
      $display("FIGURE free_profile_cycles %0d", last_out_edge - first_in_edge);
      check_counters("free profile");
    endtask

  endclass

  // run selection
  initial begin
    lzd_bench bench;
    bench = new();
    if (!$value$plusargs("test=%s", test)) test = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = test == "free_profile" ? 2000000 : (test == "workload" ? 500000 : 300000);
    rng = new(64'(seed) * 64'h1000_0001 + 64'd17);
    u_source.seed(rng.next());
    u_sink.seed(rng.next());
    note($sformatf("run %s, seed %0d", test, seed));
    case (test)
      "basic": bench.test_basic();
      "chunk_types": bench.test_chunk_types();
      "errors": bench.test_errors();
      "backpressure": bench.test_backpressure();
      "registers": bench.test_registers();
      "resets": bench.test_resets();
      "reset_lengths": bench.test_reset_lengths();
      "cross_clock": bench.test_cross_clock();
      "review_cases": bench.test_review_cases();
      "protocol": bench.test_protocol();
      "workload": bench.test_workload();
      "free_profile": bench.test_free_profile();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
