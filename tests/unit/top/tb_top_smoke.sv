// Top-level smoke bench on one test case

module tb_top_smoke
  import lzd_pkg::*;
#(
  parameter string CASE = "tests/cases/cross_chunk_copies",
  parameter int MAX_BYTES = 1 << 18,
  parameter int STALLS = 1,
  parameter int ROUNDS = 1
);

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

  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tuser;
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
  logic scan_out;

  lzd_top dut (
    .clk(clk),
    .ctl_clk(ctl_clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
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

  logic [7:0] in_bytes [MAX_BYTES];
  logic [7:0] out_bytes [MAX_BYTES];
  logic [31:0] index_words [1024];

  int errors = 0;

  task automatic fail_check(input string text);
    errors++;
    $display("FAIL %0t: %s", $time, text);
  endtask

  int packets;
  int cycle = 0;
  int first_in = -1;
  int last_out = 0;
  int out_total = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // Time every window read from its handshake at the lane's request port to its
  // response at the lane's response port. With the lane's own two port
  // registers this gives the read's cycles in the ten-cycle budget.
  int issued_at [8][32];
  int read_count = 0;
  longint read_total = 0;
  int read_min = 1000;
  int read_max = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.hrd_valid[lane] && dut.hrd_ready[lane]) begin
        issued_at[lane][dut.hrd_tag[lane]] = cycle;
      end
      if (dut.hrsp_valid[lane]) begin
        automatic int span = cycle - issued_at[lane][dut.hrsp_tag[lane]] + 2;
        read_count++;
        read_total += span;
        if (span < read_min) read_min = span;
        if (span > read_max) read_max = span;
      end
    end
  end

  // send every packet with random gaps, the whole case ROUNDS times
  task automatic send_all();
    for (int sent = 0; sent < ROUNDS * packets; sent++) begin
      int packet = sent % packets;
      int start = index_words[1 + 6 * packet];
      int length = index_words[2 + 6 * packet];
      for (int offset = 0; offset < length; offset += 16) begin
        int count = (length - offset) > 16 ? 16 : length - offset;
        while (STALLS != 0 && $urandom_range(0, 7) == 0) begin
          s_axis_tvalid <= 1'b0;
          @(posedge clk);
        end
        for (int index = 0; index < 16; index++) begin
          s_axis_tdata[index*8 +: 8] <= index < count ? in_bytes[start + offset + index] : 8'h00;
          s_axis_tkeep[index] <= index < count;
        end
        s_axis_tlast <= offset + 16 >= length;
        s_axis_tvalid <= 1'b1;
        @(posedge clk);
        while (!s_axis_tready) @(posedge clk);
        if (first_in < 0) begin
          first_in = cycle;
        end
      end
      s_axis_tvalid <= 1'b0;
    end
  endtask

  // take every output packet and check it against the case
  task automatic take_all();
    for (int taken = 0; taken < ROUNDS * packets; taken++) begin
      int packet = taken % packets;
      int start = index_words[3 + 6 * packet];
      int low = index_words[4 + 6 * packet];
      int high = index_words[5 + 6 * packet];
      int flags = index_words[6 + 6 * packet];
      int got = 0;
      bit done = 0;
      logic user = 1'b0;
      while (!done) begin
        m_axis_tready <= STALLS == 0 || $urandom_range(0, 5) != 0;
        @(posedge clk);
        if (m_axis_tvalid && m_axis_tready) begin
          for (int index = 0; index < 16; index++) begin
            if (m_axis_tkeep[index]) begin
              if (got >= high || m_axis_tdata[index*8 +: 8] !== out_bytes[start + got]) begin
                fail_check($sformatf("packet %0d byte %0d", packet, got));
                done = 1;
                break;
              end
              got++;
            end
          end
          if (m_axis_tlast) begin
            done = 1;
            user = m_axis_tuser;
            if (m_axis_tuser !== flags[0]) begin
              fail_check($sformatf("packet %0d error flag %0d, expected %0d", packet, m_axis_tuser, flags[0]));
            end
            if (got < low || got > high) begin
              fail_check($sformatf("packet %0d gave %0d bytes, expected %0d to %0d", packet, got, low, high));
            end
            last_out = cycle;
            out_total += got;
          end
        end
      end
      $display("  packet %0d: %0d bytes, error flag %0d", packet, got, user);
    end
    m_axis_tready <= 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    @(posedge ctl_clk);
    s_axil_arvalid <= 1'b1;
    s_axil_araddr <= address;
    do @(posedge ctl_clk); while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b1;
    do @(posedge ctl_clk); while (!s_axil_rvalid);
    data = s_axil_rdata;
    s_axil_rready <= 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    int expected_errors;
    $readmemh({CASE, ".in.hex"}, in_bytes);
    $readmemh({CASE, ".out.hex"}, out_bytes);
    $readmemh({CASE, ".idx.hex"}, index_words);
    packets = index_words[0];
    expected_errors = 0;
    $display("top smoke bench: %s, %0d packets, %0d rounds", CASE, packets, ROUNDS);
    repeat (20) @(posedge clk);
    #3;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (300) @(posedge clk);

    // no control output is unknown once the core and control domains are out of reset
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tkeep, m_axis_tlast, m_axis_tuser, scan_out, s_axil_awready,
                    s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_bresp, s_axil_rvalid, s_axil_rresp})) begin
      fail_check("a control output is unknown after reset");
    end

    fork
      send_all();
      take_all();
    join

    repeat (20) @(posedge clk);
    axi_read(REG_STREAMS, value);
    if (value != 32'(ROUNDS * packets)) begin
      fail_check($sformatf("STREAMS reads %0d", value));
    end
    for (int packet = 0; packet < packets; packet++) begin
      expected_errors += ROUNDS * (index_words[6 + 6 * packet] & 1);
    end
    axi_read(REG_ERRORS, value);
    if (value != 32'(expected_errors)) begin
      fail_check($sformatf("ERRORS reads %0d, expected %0d", value, expected_errors));
    end
    axi_read(REG_BYTES_OUT, value);
    if (value != 32'(out_total)) begin
      fail_check($sformatf("BYTES_OUT reads %0d, expected %0d", value, out_total));
    end
    axi_read(REG_STATUS, value);
    if (value[0] || value[15:8] != 8'd0) begin
      fail_check($sformatf("STATUS reads 0x%08h at the end", value));
    end
    $display("top smoke bench: %0d bytes out in %0d cycles", out_total, last_out - first_in);
    if (read_count != 0) begin
      $display("top smoke bench: %0d window reads, %0d to %0d cycles, %0.2f on average", read_count, read_min,
               read_max, real'(read_total) / read_count);
      if (read_min > 10) begin
        fail_check($sformatf("no window read returned within ten cycles (%0d at best)", read_min));
      end
    end
    if (errors == 0) begin
      $display("PASS tb_top_smoke");
    end else begin
      $error("FAIL tb_top_smoke: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("FAIL tb_top_smoke: timeout");
    $finish;
  end

endmodule
