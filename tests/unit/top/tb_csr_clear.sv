// CLEAR and ERROR unit bench

module tb_csr_clear
  import lzd_pkg::*;
;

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
    .busy(1'b0),
    .lane_busy('0),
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

  // core events

  // Cycle n is the n-th rising edge of clk. Every input is driven at the falling edge before the cycle that
  // samples it, so an event or an error "in cycle n" is seen at edge n.
  int cycle = 0;
  always @(posedge clk) cycle++;

  // one event on every counter in each cycle from events_from to events_to
  int events_from = -1;
  int events_to = -1;

  // a single error in cycle error_at
  int error_at = -1;
  logic [3:0] next_source = '0;
  logic [3:0] next_code = '0;

  always @(negedge clk) begin
    bit active;
    active = cycle + 1 >= events_from && cycle + 1 <= events_to;
    bytes_in_valid <= active;
    bytes_in_count <= active ? 5'd1 : 5'd0;
    bytes_out_valid <= active;
    bytes_out_count <= active ? 5'd2 : 5'd0;
    stream_done <= active;
    stream_error <= active;
    if (cycle + 1 == error_at) begin
      error_valid <= 1'b1;
      error_source <= next_source;
      error_code <= next_code;
    end else begin
      error_valid <= 1'b0;
    end
  end

  // AXI4-Lite master

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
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
    if (s_axil_bresp !== 2'b00) fail_check($sformatf("write of 0x%02h answered %0d", address, s_axil_bresp));
    s_axil_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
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
    if (s_axil_rresp !== 2'b00) fail_check($sformatf("read of 0x%02h answered %0d", address, s_axil_rresp));
    s_axil_rready <= 1'b0;
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) fail_check($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", label, address, data, expected));
  endtask

  task automatic counters_expect(input int count, input string label);
    read_expect(REG_STREAMS, 32'(count), {label, ": STREAMS"});
    read_expect(REG_ERRORS, 32'(count), {label, ": ERRORS"});
    read_expect(REG_BYTES_IN, 32'(count), {label, ": BYTES_IN"});
    read_expect(REG_BYTES_OUT, 32'(2 * count), {label, ": BYTES_OUT"});
  endtask

  task automatic settle();
    repeat (12) @(posedge clk);
  endtask

  // an error in one cycle, well away from any clear
  task automatic record_error(input logic [3:0] source, input logic [3:0] code);
    @(posedge clk);
    #1;
    next_source = source;
    next_code = code;
    error_at = cycle + 2;
    settle();
  endtask

  // A CLEAR launched at a control clock edge, with an event on every counter in the 40 cycles after that edge
  // and an error `offset` cycles after it (none for a negative offset). Returns the cycle of the CLEAR, counted
  // from the launch edge, from the counters: the events after the clearing cycle are all that they hold.
  localparam int EVENT_CYCLES = 40;

  task automatic clear_with_error(input int offset, input logic [3:0] source, input logic [3:0] code,
                                  output int clear_offset);
    int launch;
    logic [31:0] data;
    @(posedge ctl_clk);
    #1;
    launch = cycle;
    events_from = launch + 1;
    events_to = launch + EVENT_CYCLES;
    next_source = source;
    next_code = code;
    error_at = offset < 0 ? -1 : launch + offset;
    axi_write(REG_CONTROL, 32'h3, 4'h1);
    while (cycle <= events_to + 1) @(posedge clk);
    settle();
    axi_read(REG_BYTES_IN, data);
    clear_offset = EVENT_CYCLES - int'(data);
    counters_expect(int'(data), $sformatf("events after a CLEAR with an error at +%0d", offset));
  endtask

  // the CLEAR's own cycle, found once without an error
  int clear_cycle;

  task automatic find_clear_cycle(input string phase);
    int found;
    clear_with_error(-1, 4'h0, 4'h0, found);
    clear_cycle = found;
    $display("  %s: CLEAR takes effect %0d core cycles after its launch edge", phase, clear_cycle);
    if (clear_cycle < 2 || clear_cycle >= EVENT_CYCLES) fail_check($sformatf("CLEAR at +%0d is outside the events", clear_cycle));
    read_expect(REG_ERROR, 32'h0, "ERROR after a CLEAR without errors");
  endtask

  // A new error two cycles before the CLEAR up to two cycles after it, with ERROR first empty and then holding
  // an older error. Before the clearing cycle the new error is cleared (or lost behind the older one and then
  // cleared); from the clearing cycle on it is the one that ERROR holds.
  task automatic meet_clear(input string phase);
    logic [31:0] data;
    int found;
    for (int older = 0; older < 2; older++) begin
      for (int shift = -2; shift <= 2; shift++) begin
        logic [31:0] expected;
        string label;
        label = $sformatf("%s, new error at CLEAR%s%0d, %s", phase, shift < 0 ? "" : "+", shift,
                          older ? "older error held" : "ERROR.VALID at 0");
        axi_write(REG_ERROR, 32'h8000_0000, 4'hF);
        read_expect(REG_ERROR, 32'h0, {label, ": ERROR before"});
        if (older) begin
          record_error(4'h5, 4'h6);
          read_expect(REG_ERROR, 32'h8000_0506, {label, ": older error"});
        end
        clear_with_error(clear_cycle + shift, 4'h3, 4'h9, found);
        if (found != clear_cycle) fail_check($sformatf("%s: CLEAR took effect at +%0d, not +%0d", label, found, clear_cycle));
        expected = shift < 0 ? 32'h0 : 32'h8000_0309;
        axi_read(REG_ERROR, data);
        $display("  %s: ERROR reads 0x%08h", label, data);
        if (data !== expected) fail_check($sformatf("%s: ERROR reads 0x%08h, expected 0x%08h", label, data, expected));
      end
    end
  endtask

  initial begin
    logic [31:0] data;
    int found;
    $display("csr clear bench");

    // reset
    repeat (20) @(posedge clk);
    rst_async_n = 1'b1;
    ctl_rst_async_n = 1'b1;
    repeat (12) @(posedge clk);
    read_expect(REG_ERROR, 32'h0, "ERROR after reset");
    counters_expect(0, "after reset");

    // a CLEAR with an error held clears ERROR and the counters
    $display("  CLEAR with an error held");
    clear_with_error(-1, 4'h0, 4'h0, found);
    record_error(4'hA, 4'h7);
    read_expect(REG_ERROR, 32'h8000_0A07, "ERROR with an error held");
    axi_write(REG_CONTROL, 32'h3, 4'h0);
    settle();
    read_expect(REG_ERROR, 32'h8000_0A07, "ERROR after a CLEAR without strobes");
    axi_write(REG_CONTROL, 32'h1, 4'h1);
    settle();
    read_expect(REG_ERROR, 32'h8000_0A07, "ERROR after a write of 0 to CLEAR");
    axi_write(REG_CONTROL, 32'h3, 4'h1);
    settle();
    read_expect(REG_ERROR, 32'h0, "ERROR after CLEAR");
    counters_expect(0, "counters after CLEAR");
    read_expect(REG_CONTROL, 32'h1, "CONTROL after CLEAR");

    // ERROR.VALID write-1-to-clear still clears, and a cleared ERROR takes the next error
    $display("  ERROR write-1-to-clear");
    record_error(4'hF, 4'h2);
    read_expect(REG_ERROR, 32'h8000_0F02, "ERROR with a parser error");
    record_error(4'h1, 4'h4);
    read_expect(REG_ERROR, 32'h8000_0F02, "ERROR keeps the first error");
    axi_write(REG_ERROR, 32'h7FFF_FFFF, 4'hF);
    read_expect(REG_ERROR, 32'h8000_0F02, "ERROR after a write of 0 to VALID");
    axi_write(REG_ERROR, 32'h8000_0000, 4'h8);
    read_expect(REG_ERROR, 32'h0, "ERROR after write-1-to-clear");
    record_error(4'h1, 4'h4);
    read_expect(REG_ERROR, 32'h8000_0104, "ERROR after write-1-to-clear and a new error");
    axi_write(REG_ERROR, 32'h8000_0000, 4'hF);
    read_expect(REG_ERROR, 32'h0, "ERROR cleared");

    // a new error in the CLEAR's own cycle, at both phases of the core clock against the control clock
    $display("  CLEAR in the cycle of a new error");
    find_clear_cycle("after power-up");
    meet_clear("after power-up");

    // Move the copy phase with a core reset one cycle longer than the shortest, as the base bench does.
    @(posedge clk);
    #3;
    rst_async_n = 1'b0;
    repeat (17) @(posedge clk);
    #3;
    rst_async_n = 1'b1;
    while (!core_rst_n || !lane_rst_n) @(posedge clk);
    settle();
    read_expect(REG_ERROR, 32'h0, "ERROR after the core reset");
    find_clear_cycle("after a longer core reset");
    meet_clear("after a longer core reset");

    if (errors == 0) begin
      $display("PASS tb_csr_clear");
    end else begin
      $error("FAIL tb_csr_clear: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("FAIL tb_csr_clear: timeout");
    $finish;
  end

endmodule
