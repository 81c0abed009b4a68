// Control register unit bench

module tb_csr
  import lzd_pkg::*;
#(
  parameter int SEED_OFFSET = 0
);

  // clk rises at 5, 15, 25 ... and ctl_clk with every second of those edges
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  always #5 clk = ~clk;
  initial begin
    #5;
    forever begin
      ctl_clk = ~ctl_clk;
      #10;
    end
  end

  logic rst_async_n = 1'b0;
  logic ctl_rst_async_n = 1'b0;
  logic core_rst_n;
  logic ctl_rst_n;
  logic lane_rst_n;

  lzd_reset_sync u_core_sync (
    .clk(clk),
    .async_rst_n(rst_async_n),
    .rst_n(core_rst_n)
  );

  lzd_reset_sync u_ctl_sync (
    .clk(ctl_clk),
    .async_rst_n(ctl_rst_async_n),
    .rst_n(ctl_rst_n)
  );

  lzd_pipe #(
    .WIDTH(1),
    .STAGES(2)
  ) u_lane_reset (
    .clk(clk),
    .d(core_rst_n),
    .q(lane_rst_n)
  );

  logic bytes_in_valid = 1'b0;
  logic [4:0] bytes_in_count = '0;
  logic bytes_out_valid = 1'b0;
  logic [4:0] bytes_out_count = '0;
  logic stream_done = 1'b0;
  logic stream_error = 1'b0;
  logic error_valid = 1'b0;
  logic [3:0] error_source = '0;
  logic [3:0] error_code = '0;
  logic busy = 1'b0;
  logic [LANES-1:0] lane_busy = '0;
  logic enable;

  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  lzd_csr dut (
    .clk(clk),
    .rst_n(core_rst_n),
    .core_in_reset(!core_rst_n || !lane_rst_n),
    .bytes_in_valid(bytes_in_valid),
    .bytes_in_count(bytes_in_count),
    .bytes_out_valid(bytes_out_valid),
    .bytes_out_count(bytes_out_count),
    .stream_done(stream_done),
    .stream_error(stream_error),
    .error_valid(error_valid),
    .error_source(error_source),
    .error_code(error_code),
    .busy(busy),
    .lane_busy(lane_busy),
    .enable(enable),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp)
  );

  int errors = 0;

  task automatic fail_check(input string text);
    errors++;
    $display("FAIL %0t: %s", $time, text);
  endtask

  // ---------------------------------------------------------------------------
  // core events and a model of the counters

  bit events_on = 0;
  bit manual_bytes = 0;
  int cycle = 0;
  longint model [4];
  longint history [4][int];
  int clear_pulses = 0;
  bit force_error = 0;
  bit forced_active = 0;
  logic [3:0] forced_code = '0;

  // drive events on the falling edge, count them on the rising edge
  always @(negedge clk) begin
    if (events_on) begin
      bytes_in_valid <= $urandom_range(0, 1);
      bytes_in_count <= 5'($urandom_range(0, 16));
      bytes_out_valid <= $urandom_range(0, 1);
      bytes_out_count <= 5'($urandom_range(0, 16));
      stream_done <= $urandom_range(0, 3) == 0;
      stream_error <= $urandom_range(0, 7) == 0;
    end else if (!manual_bytes) begin
      bytes_in_valid <= 1'b0;
      bytes_out_valid <= 1'b0;
      stream_done <= 1'b0;
      stream_error <= 1'b0;
    end
    if (forced_active) begin
      error_valid <= 1'b0;
      forced_active = 0;
    end
    if (force_error && dut.clear_error) begin
      error_valid <= 1'b1;
      error_code <= forced_code;
      error_source <= 4'h3;
      force_error = 0;
      forced_active = 1;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (!core_rst_n || dut.clear_counters) begin
      for (int index = 0; index < 4; index++) begin
        model[index] = 0;
      end
    end else begin
      model[0] += stream_done;
      model[1] += stream_error;
      model[2] += bytes_in_valid ? bytes_in_count : 0;
      model[3] += bytes_out_valid ? bytes_out_count : 0;
    end
    for (int index = 0; index < 4; index++) begin
      model[index] &= 64'hFFFF_FFFF;
      history[index][cycle] = model[index];
    end
    if (core_rst_n && dut.clear_counters) begin
      clear_pulses++;
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done = 0;
    bit data_done = 0;
    s_axil_awvalid <= 1'b1;
    s_axil_awaddr <= address;
    s_axil_wvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= strobe;
    while (!address_done || !data_done) begin
      @(posedge ctl_clk);
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1;
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1;
        s_axil_wvalid <= 1'b0;
      end
    end
    s_axil_bready <= 1'b1;
    do begin
      @(posedge ctl_clk);
    end while (!s_axil_bvalid);
    response = s_axil_bresp;
    s_axil_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int captured);
    s_axil_arvalid <= 1'b1;
    s_axil_araddr <= address;
    do begin
      @(posedge ctl_clk);
    end while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b1;
    do begin
      @(posedge ctl_clk);
    end while (!s_axil_rvalid);
    data = s_axil_rdata;
    response = s_axil_rresp;
    captured = cycle - 2;
    s_axil_rready <= 1'b0;
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected) begin
      fail_check($sformatf("write of 0x%02h answered %0d", address, response));
    end
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input logic [1:0] response_expected);
    logic [31:0] data;
    logic [1:0] response;
    int captured;
    axi_read(address, data, response, captured);
    if (data !== expected || response !== response_expected) begin
      fail_check($sformatf("read of 0x%02h gave 0x%08h resp %0d, expected 0x%08h resp %0d", address, data, response,
                           expected, response_expected));
    end
  endtask

  // A counter read must match the model in one of the few cycles before its capture.
  task automatic read_counter(input int index);
    logic [31:0] data;
    logic [1:0] response;
    int captured;
    bit found = 0;
    axi_read(REG_STREAMS + 8'(4 * index), data, response, captured);
    for (int back = 0; back <= 6; back++) begin
      if (history[index].exists(captured - back) && history[index][captured - back] == longint'(data)) begin
        found = 1;
      end
    end
    if (!found || response != 2'b00) begin
      fail_check($sformatf("counter %0d read %0d, model %0d", index, data, history[index][captured]));
    end
  endtask

  task automatic read_counters_equal(input logic [31:0] expected [4], input string label);
    logic [31:0] data;
    logic [1:0] response;
    int captured;
    for (int index = 0; index < 4; index++) begin
      axi_read(REG_STREAMS + 8'(4 * index), data, response, captured);
      if (data !== expected[index]) begin
        fail_check($sformatf("%s: counter %0d read %0d, expected %0d", label, index, data, expected[index]));
      end
    end
  endtask

  task automatic snapshot(output logic [31:0] values [4]);
    logic [1:0] response;
    int captured;
    for (int index = 0; index < 4; index++) begin
      axi_read(REG_STREAMS + 8'(4 * index), values[index], response, captured);
    end
  endtask

  task automatic quiet();
    events_on = 0;
    repeat (12) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // resets

  // Assert a reset between clock edges, hold it for a number of clk cycles.
  task automatic pulse_reset(input bit core, input bit control, input int cycles);
    @(posedge clk);
    #3;
    if (core) rst_async_n = 1'b0;
    if (control) ctl_rst_async_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #3;
    rst_async_n = 1'b1;
    ctl_rst_async_n = 1'b1;
  endtask

  // watch the port readies around each control reset
  int ready_fall_edges = -1;
  int ready_rise_edges = -1;
  int ctl_edges_since = 0;
  bit watch_fall = 0;
  bit watch_rise = 0;

  always @(negedge ctl_rst_async_n) begin
    watch_fall = 1;
    ctl_edges_since = 0;
  end

  always @(posedge ctl_rst_async_n) begin
    watch_rise = 1;
    ctl_edges_since = 0;
  end

  always @(posedge ctl_clk) begin
    #1;
    ctl_edges_since++;
    if (watch_fall && !s_axil_awready && !s_axil_wready && !s_axil_arready) begin
      ready_fall_edges = ctl_edges_since;
      watch_fall = 0;
    end
    if (!ctl_rst_async_n && (s_axil_awready || s_axil_wready || s_axil_arready) && !watch_fall) begin
      fail_check("a ready high during the control reset");
    end
    if (!ctl_rst_async_n && (s_axil_bvalid || s_axil_rvalid) && !watch_fall) begin
      fail_check("a response pending during the control reset");
    end
    if (watch_rise && s_axil_awready && s_axil_wready && s_axil_arready) begin
      ready_rise_edges = ctl_edges_since;
      watch_rise = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // tests

  // read and write taken in one cycle: the read returns the value after the write
  task automatic read_write_together();
    @(posedge ctl_clk);
    #1;
    $display("  read and write together, control phase %0d", dut.control_phase_q);
    for (int round = 0; round < 4; round++) begin
      logic [7:0] address;
      logic [31:0] value;
      bit write_done;
      bit read_done;
      address = round < 2 ? REG_CONTROL : REG_BYTES_IN;
      value = round == 0 ? 32'h0 : (round == 1 ? 32'h1 : 32'h3);
      events_on = round == 3;
      if (round >= 2) begin
        manual_bytes = 1;
        @(negedge clk);
        bytes_in_valid <= 1'b1;
        bytes_in_count <= 5'd16;
        repeat (40) @(negedge clk);
        bytes_in_valid <= 1'b0;
        manual_bytes = 0;
        repeat (6) @(posedge clk);
      end
      @(posedge ctl_clk);
      s_axil_awvalid <= 1'b1;
      s_axil_awaddr <= REG_CONTROL;
      s_axil_wvalid <= 1'b1;
      s_axil_wdata <= value;
      s_axil_wstrb <= 4'h1;
      s_axil_arvalid <= 1'b1;
      s_axil_araddr <= address;
      s_axil_bready <= 1'b1;
      s_axil_rready <= 1'b1;
      write_done = 0;
      read_done = 0;
      @(posedge ctl_clk);
      if (!s_axil_awready || !s_axil_wready || !s_axil_arready) begin
        fail_check("the three channels were not taken in one cycle");
      end
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      while (!write_done || !read_done) begin
        @(posedge ctl_clk);
        if (s_axil_bvalid) begin
          write_done = 1;
          s_axil_bready <= 1'b0;
        end
        if (s_axil_rvalid && !read_done) begin
          read_done = 1;
          s_axil_rready <= 1'b0;
          if (!write_done && !s_axil_bvalid) begin
            fail_check("read answered before the write");
          end
          if (round < 2 && s_axil_rdata != value) begin
            fail_check($sformatf("CONTROL read 0x%0h beside the write of 0x%0h", s_axil_rdata, value));
          end
          if ((round == 2 && s_axil_rdata != 32'd0) || (round == 3 && s_axil_rdata > 32'd64)) begin
            fail_check($sformatf("BYTES_IN read %0d beside CLEAR", s_axil_rdata));
          end
        end
      end
    end
    quiet();
    write_expect(REG_CONTROL, 32'h1, 4'h1, 2'b00);

  endtask


  initial begin
    logic [31:0] data;
    logic [31:0] counts_before [4];
    logic [31:0] counts_after [4];
    logic [31:0] zero [4];
    logic [1:0] response;
    int captured;
    int pulses;
    bit reset_done;

    for (int index = 0; index < 4; index++) begin
      zero[index] = '0;
    end
    $display("csr bench");

    // reset values
    repeat (20) @(posedge clk);
    rst_async_n = 1'b1;
    ctl_rst_async_n = 1'b1;
    repeat (12) @(posedge clk);
    $display("  reset values");
    read_expect(REG_ID, ID_VALUE, 2'b00);
    read_expect(REG_CONTROL, 32'h1, 2'b00);
    read_expect(REG_STATUS, 32'h0, 2'b00);
    read_expect(REG_ERROR, 32'h0, 2'b00);
    read_counters_equal(zero, "after reset");
    read_expect(8'h20, 32'h0, 2'b10);
    read_expect(8'hFC, 32'h0, 2'b10);
    read_expect(8'h07, 32'h1, 2'b00);
    write_expect(8'h24, 32'hFFFF_FFFF, 4'hF, 2'b10);
    write_expect(REG_ID, 32'h0, 4'hF, 2'b00);
    write_expect(REG_STATUS, 32'hFFFF_FFFF, 4'hF, 2'b00);
    read_expect(REG_ID, ID_VALUE, 2'b00);

    // counters in traffic, then exact
    $display("  counters");
    events_on = 1;
    repeat (30) begin
      read_counter($urandom_range(0, 3));
    end
    quiet();
    for (int index = 0; index < 4; index++) begin
      counts_after[index] = 32'(model[index]);
    end
    read_counters_equal(counts_after, "quiet");

    // CLEAR in traffic clears once, and the event of its cycle is not counted
    $display("  clear");
    events_on = 1;
    pulses = clear_pulses;
    write_expect(REG_CONTROL, 32'h3, 4'h1, 2'b00);
    if (clear_pulses != pulses + 1) begin
      fail_check($sformatf("CLEAR gave %0d clears", clear_pulses - pulses));
    end
    read_counter(2);
    quiet();
    for (int index = 0; index < 4; index++) begin
      counts_after[index] = 32'(model[index]);
    end
    read_counters_equal(counts_after, "after clear");
    write_expect(REG_CONTROL, 32'h3, 4'h0, 2'b00);
    read_counters_equal(counts_after, "clear without strobe");
    write_expect(REG_CONTROL, 32'h3, 4'h1, 2'b00);
    read_counters_equal(zero, "clear quiet");

    // ENABLE and its strobe
    $display("  enable");
    write_expect(REG_CONTROL, 32'h0, 4'h1, 2'b00);
    read_expect(REG_CONTROL, 32'h0, 2'b00);
    if (enable !== 1'b0) fail_check("enable output stays high");
    write_expect(REG_CONTROL, 32'h1, 4'hE, 2'b00);
    read_expect(REG_CONTROL, 32'h0, 2'b00);
    write_expect(REG_CONTROL, 32'hFFFF_FFFD, 4'hF, 2'b00);
    read_expect(REG_CONTROL, 32'h1, 2'b00);
    if (enable !== 1'b1) fail_check("enable output stays low");

    // ERROR: first error kept, clear by one in bit 31 only
    $display("  error");
    @(negedge clk);
    error_valid <= 1'b1;
    error_source <= 4'h5;
    error_code <= 4'h6;
    @(negedge clk);
    error_source <= 4'hF;
    error_code <= 4'h2;
    @(negedge clk);
    error_valid <= 1'b0;
    repeat (6) @(posedge clk);
    read_expect(REG_ERROR, 32'h8000_0506, 2'b00);
    write_expect(REG_ERROR, 32'h8000_0000, 4'h7, 2'b00);
    read_expect(REG_ERROR, 32'h8000_0506, 2'b00);
    write_expect(REG_ERROR, 32'h7FFF_FFFF, 4'hF, 2'b00);
    read_expect(REG_ERROR, 32'h8000_0506, 2'b00);
    write_expect(REG_ERROR, 32'h8000_0000, 4'h8, 2'b00);
    read_expect(REG_ERROR, 32'h0, 2'b00);

    // a new error in the cycle of the clear is recorded
    @(negedge clk);
    error_valid <= 1'b1;
    error_source <= 4'h1;
    error_code <= 4'h8;
    @(negedge clk);
    error_valid <= 1'b0;
    repeat (6) @(posedge clk);
    force_error = 1;
    forced_code = 4'h9;
    write_expect(REG_ERROR, 32'h8000_0000, 4'hF, 2'b00);
    if (force_error) fail_check("the clear was never seen in the core");
    read_expect(REG_ERROR, 32'h8000_0309, 2'b00);
    write_expect(REG_ERROR, 32'h8000_0000, 4'hF, 2'b00);

    // STATUS
    $display("  status");
    busy <= 1'b1;
    lane_busy <= LANES'('h5A);
    repeat (4) @(posedge clk);
    read_expect(REG_STATUS, 32'h0000_5A01, 2'b00);
    busy <= 1'b0;
    lane_busy <= '0;
    repeat (4) @(posedge clk);
    read_expect(REG_STATUS, 32'h0, 2'b00);

    read_write_together();

    // core reset alone, in traffic: CONTROL stays and AXI4-Lite goes on
    $display("  core reset alone");
    write_expect(REG_CONTROL, 32'h0, 4'h1, 2'b00);
    events_on = 1;
    repeat (20) @(posedge clk);
    fork
      pulse_reset(1, 0, 16);
      begin
        repeat (6) @(posedge clk);
        read_expect(REG_STATUS, 32'h0000_0002, 2'b00);
        read_expect(REG_BYTES_IN, 32'h0, 2'b00);
        read_expect(REG_ERROR, 32'h0, 2'b00);
        read_expect(REG_CONTROL, 32'h0, 2'b00);
      end
    join
    // the first access after the core leaves reset
    while (!core_rst_n || !lane_rst_n) @(posedge clk);
    read_counter(3);
    quiet();
    for (int index = 0; index < 4; index++) begin
      counts_after[index] = 32'(model[index]);
    end
    read_counters_equal(counts_after, "after core reset");
    read_expect(REG_CONTROL, 32'h0, 2'b00);
    write_expect(REG_CONTROL, 32'h1, 4'h1, 2'b00);
    read_write_together();

    // a longer core reset moves the copy phase against the control clock
    pulse_reset(1, 0, 17);
    while (!core_rst_n || !lane_rst_n) @(posedge clk);
    repeat (4) @(posedge clk);
    read_write_together();
    write_expect(REG_CONTROL, 32'h0, 4'h1, 2'b00);

    // control reset alone: CONTROL returns to ENABLE, the core counts on
    $display("  control reset alone");
    events_on = 1;
    repeat (10) @(posedge clk);
    snapshot(counts_before);
    pulse_reset(0, 1, 8);
    wait (s_axil_arready);
    read_expect(REG_CONTROL, 32'h1, 2'b00);
    if (ready_fall_edges < 0 || ready_fall_edges > 3) begin
      fail_check($sformatf("readies fell %0d control edges after the reset", ready_fall_edges));
    end
    if (ready_rise_edges < 0 || ready_rise_edges > 4) begin
      fail_check($sformatf("readies rose %0d control edges after the release", ready_rise_edges));
    end
    $display("  readies low %0d and high %0d control edges after the reset edges", ready_fall_edges,
             ready_rise_edges);
    snapshot(counts_after);
    for (int index = 0; index < 4; index++) begin
      if (counts_after[index] < counts_before[index]) begin
        fail_check($sformatf("counter %0d went back in a control reset", index));
      end
    end
    quiet();

    // both together at the minimum length
    $display("  both resets");
    write_expect(REG_CONTROL, 32'h0, 4'h1, 2'b00);
    events_on = 1;
    pulse_reset(1, 1, 16);
    wait (s_axil_arready);
    read_expect(REG_CONTROL, 32'h1, 2'b00);
    while (!core_rst_n || !lane_rst_n) @(posedge clk);
    quiet();
    for (int index = 0; index < 4; index++) begin
      counts_after[index] = 32'(model[index]);
    end
    read_counters_equal(counts_after, "after both resets");

    // a reset in each cycle of a CLEAR that crosses between the clocks
    $display("  resets across a transfer");
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < 10; offset++) begin
        events_on = 1;
        repeat (10) @(posedge clk);
        quiet();
        snapshot(counts_before);
        reset_done = 0;
        fork
          begin
            logic [1:0] ignored;
            axi_write(REG_CONTROL, 32'h3, 4'h1, ignored);
          end
          begin
            wait (dut.write_fire);
            @(posedge ctl_clk);
            repeat (offset) @(posedge clk);
            #3;
            if (which != 1) ctl_rst_async_n = 1'b0;
            if (which != 0) rst_async_n = 1'b0;
            repeat (16) @(posedge clk);
            #3;
            rst_async_n = 1'b1;
            ctl_rst_async_n = 1'b1;
            reset_done = 1;
          end
        join_any
        wait (reset_done);
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        s_axil_bready <= 1'b0;
        disable fork;
        while (!core_rst_n || !lane_rst_n || !ctl_rst_n) @(posedge clk);
        repeat (4) @(posedge ctl_clk);
        snapshot(counts_after);
        if (which == 0) begin
          // the clear either happened to every counter or to none
          if (!(counts_after == zero) && !(counts_after == counts_before)) begin
            fail_check($sformatf("control reset at offset %0d left a partial clear", offset));
          end
        end else if (!(counts_after == zero)) begin
          fail_check($sformatf("core reset at offset %0d left counts", offset));
        end
        write_expect(REG_CONTROL, 32'h1, 4'h1, 2'b00);
      end
    end

    $display("csr bench: %0d clears counted", clear_pulses);
    if (errors == 0) begin
      $display("PASS tb_csr");
    end else begin
      $error("FAIL tb_csr: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("FAIL tb_csr: timeout");
    $finish;
  end

endmodule
