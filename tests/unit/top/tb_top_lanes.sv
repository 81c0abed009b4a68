// Top bench from every window slot

module tb_top_lanes
  import lzd_pkg::*;
#(
  parameter int STALLS = 1,
  parameter int PATIENCE = 50000,
  parameter int LIMIT = 10000000,
  parameter int GOAL_PERMILLE = 450
);

  localparam int CASE_BYTES = 1 << 18;
  localparam int CASE_WORDS = 1024;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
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

  // ctl_clk rises with every second clk edge
  initial begin
    forever begin
      #5;
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #5;
      clk = 1'b0;
    end
  end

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

  class stream_packet;
    string name;
    int chunks;
    byte unsigned data[$];
    byte unsigned expected[$];
  endclass

  int errors = 0;
  int cycle = 0;

  function automatic void fail_check(input string text);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, text);
  endfunction

  // stream handshakes at each rising edge
  int first_in = -1;
  int last_out = -1;
  int last_move = 0;

  always @(posedge clk) begin
    cycle++;
    if (s_axis_tvalid && s_axis_tready) begin
      if (first_in < 0) first_in = cycle;
      last_move = cycle;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      last_out = cycle;
      last_move = cycle;
    end
  end

  // case files from the reference model
  logic [7:0] case_in [CASE_BYTES];
  logic [7:0] case_out [CASE_BYTES];
  logic [31:0] case_index [CASE_WORDS];

  // count the chunks of a stream from its LZMA2 headers
  function automatic int count_chunks(stream_packet packet);
    int position = 0;
    int count = 0;
    while (position < packet.data.size() && packet.data[position] != 8'h00) begin
      int control = int'(packet.data[position]);
      int field = control < 'h80 ? 1 : 3;
      int size = (int'(packet.data[position + field]) << 8 | int'(packet.data[position + field + 1])) + 1;
      position += (control < 'h80 ? 3 : (control < 'hC0 ? 5 : 6)) + size;
      count++;
    end
    return count;
  endfunction

  function automatic stream_packet load(input string name, input int number);
    stream_packet packet;
    string base;
    int handle;
    int in_start;
    int in_length;
    int out_start;
    packet = new();
    packet.name = $sformatf("%s[%0d]", name, number);
    base = {"tests/cases/", name};
    handle = $fopen({base, ".idx.hex"}, "r");
    if (handle == 0) begin
      fail_check($sformatf("case %s is missing", base));
      return packet;
    end
    $fclose(handle);
    $readmemh({base, ".idx.hex"}, case_index);
    $readmemh({base, ".in.hex"}, case_in);
    $readmemh({base, ".out.hex"}, case_out);
    if (number >= int'(case_index[0])) begin
      fail_check($sformatf("case %s has no packet %0d", name, number));
      return packet;
    end
    in_start = int'(case_index[1 + 6 * number]);
    in_length = int'(case_index[2 + 6 * number]);
    out_start = int'(case_index[3 + 6 * number]);
    if (case_index[6 + 6 * number] != 0 || case_index[4 + 6 * number] != case_index[5 + 6 * number]) begin
      fail_check($sformatf("%s is not a valid stream", packet.name));
    end
    for (int index = 0; index < in_length; index++) packet.data.push_back(case_in[in_start + index]);
    for (int index = 0; index < int'(case_index[5 + 6 * number]); index++) begin
      packet.expected.push_back(case_out[out_start + index]);
    end
    packet.chunks = count_chunks(packet);
    return packet;
  endfunction

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge ctl_clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    while (!s_axil_arready && waited < 1000) begin
      @(negedge ctl_clk);
      waited++;
    end
    @(negedge ctl_clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (!s_axil_rvalid && waited < 1000) begin
      @(negedge ctl_clk);
      waited++;
    end
    data = s_axil_rdata;
    @(negedge ctl_clk);
    s_axil_rready = 1'b0;
    if (waited >= 1000) begin
      fail_check($sformatf("no response to a read of 0x%02h within 1000 control cycles", address));
      data = 'x;
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
  endtask

  // Drive and sample every port at the falling edge of its clock. Outputs
  // change only after a rising edge, so what is seen there holds through the
  // next rising edge, where the handshake is taken. Sampling just after the
  // rising edge races with the design's own updates, and simulators resolve
  // that race differently.
  bit abandon;
  bit taken_all;
  int got;

  // gap draws for the two streams
  int input_seed;
  int output_seed;

  function automatic bit input_gap();
    return ($unsigned($random(input_seed)) % 8) == 0;
  endfunction

  function automatic bit output_gap();
    return ($unsigned($random(output_seed)) % 6) == 0;
  endfunction

  task automatic send_packets(stream_packet packets[$], input bit stalls);
    foreach (packets[number]) begin
      int length = packets[number].data.size();
      for (int offset = 0; offset < length && !abandon; offset += 16) begin
        int count = (length - offset) > 16 ? 16 : length - offset;
        @(negedge clk);
        while (stalls && input_gap() && !abandon) begin
          s_axis_tvalid = 1'b0;
          @(negedge clk);
        end
        for (int index = 0; index < 16; index++) begin
          s_axis_tdata[index*8 +: 8] = index < count ? packets[number].data[offset + index] : 8'h00;
          s_axis_tkeep[index] = index < count;
        end
        s_axis_tlast = offset + 16 >= length;
        s_axis_tvalid = 1'b1;
        while (!s_axis_tready && !abandon) @(negedge clk);
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic take_packets(stream_packet packets[$], input bit stalls);
    foreach (packets[number]) begin
      bit done = 0;
      got = 0;
      while (!done && !abandon) begin
        @(negedge clk);
        m_axis_tready = !stalls || !output_gap();
        if (m_axis_tvalid && m_axis_tready) begin
          if ((m_axis_tkeep & (m_axis_tkeep + 16'd1)) != 16'd0) begin
            fail_check($sformatf("%s: tkeep 0x%04h is not contiguous from bit 0", packets[number].name,
                                 m_axis_tkeep));
          end
          if (!m_axis_tlast && m_axis_tkeep != 16'hFFFF) begin
            fail_check($sformatf("%s: partial beat before tlast, tkeep 0x%04h", packets[number].name, m_axis_tkeep));
          end
          for (int index = 0; index < 16; index++) begin
            if (m_axis_tkeep[index]) begin
              if (got >= packets[number].expected.size()) begin
                fail_check($sformatf("%s: byte %0d is beyond the %0d expected", packets[number].name, got,
                                     packets[number].expected.size()));
                done = 1;
                break;
              end
              if (m_axis_tdata[index*8 +: 8] !== packets[number].expected[got]) begin
                fail_check($sformatf("%s: byte %0d is 0x%02h, expected 0x%02h", packets[number].name, got,
                                     m_axis_tdata[index*8 +: 8], packets[number].expected[got]));
                done = 1;
                break;
              end
              got++;
            end
          end
          if (m_axis_tlast) begin
            done = 1;
            if (m_axis_tuser !== 1'b0) fail_check($sformatf("%s: error flag set", packets[number].name));
            if (got != packets[number].expected.size()) begin
              fail_check($sformatf("%s: tlast after %0d bytes, expected %0d", packets[number].name, got,
                                   packets[number].expected.size()));
            end
          end
        end
      end
    end
    @(negedge clk);
    m_axis_tready = 1'b0;
    taken_all = !abandon;
  endtask

  task automatic watch();
    while (!taken_all && !abandon) begin
      @(posedge clk);
      if (cycle - last_move > PATIENCE) abandon = 1;
    end
  endtask

  // Send the packets and take their output, and give up when neither stream
  // port moves for PATIENCE cycles. `finished` is set when every packet came out.
  task automatic exchange(stream_packet packets[$], input bit stalls, output bit finished);
    abandon = 0;
    taken_all = 0;
    last_move = cycle;
    fork
      send_packets(packets, stalls);
      take_packets(packets, stalls);
      watch();
    join
    finished = taken_all;
  endtask

  stream_packet empty;

  // After a core reset the next packet takes slot 0, and a packet without a
  // chunk takes one slot, so `start` empty packets put the stream's first
  // chunk in slot `start`.
  task automatic stream_from_slot(input string kind, stream_packet stream, input int start);
    stream_packet packets[$];
    logic [31:0] value;
    bit finished;
    int began;
    string slots;
    slots = stream.chunks > 1 ? $sformatf("slots %0d to %0d", start, (start + stream.chunks - 1) % SLOTS) :
                                $sformatf("slot %0d", start);
    core_reset();
    for (int index = 0; index < start; index++) packets.push_back(empty);
    packets.push_back(stream);
    began = cycle;
    exchange(packets, STALLS != 0, finished);
    if (!finished) begin
      axi_read(REG_STATUS, value);
      fail_check($sformatf("%s stream from slot %0d (%s) hangs: no beat on either stream for %0d cycles, %0d of %0d %s",
                           kind, start, slots, PATIENCE, got, stream.expected.size(),
                           $sformatf("bytes out, STATUS 0x%08h", value)));
      return;
    end
    repeat (40) @(posedge clk);
    axi_read(REG_STREAMS, value);
    if (value != 32'(start + 1)) begin
      fail_check($sformatf("%s from slot %0d: STREAMS reads %0d, expected %0d", kind, start, value, start + 1));
    end
    axi_read(REG_BYTES_OUT, value);
    if (value != 32'(stream.expected.size())) begin
      fail_check($sformatf("%s from slot %0d: BYTES_OUT reads %0d, expected %0d", kind, start, value,
                           stream.expected.size()));
    end
    axi_read(REG_STATUS, value);
    if (value != 32'd0) fail_check($sformatf("%s from slot %0d: STATUS reads 0x%08h at the end", kind, start, value));
    $display("  %s from slot %0d (%s): %0d bytes in %0d cycles", kind, start, slots, stream.expected.size(),
             cycle - began);
  endtask

  initial begin
    stream_packet streams[$];
    string kinds[$];
    stream_packet workload;
    stream_packet packets[$];
    logic [31:0] value;
    bit finished;
    int cycles;
    real rate;

    input_seed = int'($urandom);
    output_seed = int'($urandom);
    empty = load("short_and_empty", 0);
    kinds.push_back("lzma");
    streams.push_back(load("cross_chunk_copies", 0));
    kinds.push_back("uncompressed");
    streams.push_back(load("uncompressed", 1));
    kinds.push_back("mixed");
    streams.push_back(load("uncompressed", 0));
    kinds.push_back("one lzma chunk");
    streams.push_back(load("back_to_back", 0));
    kinds.push_back("short lzma chunk");
    streams.push_back(load("short_and_empty", 2));
    kinds.push_back("one uncompressed chunk");
    streams.push_back(load("short_and_empty", 5));
    workload = load("workload", 0);
    $display("top lanes bench: %0d lanes, %0d slots, stalls %0d", LANES, SLOTS, STALLS);

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (20) @(negedge clk);
    axi_read(REG_ID, value);
    if (value != (32'h4C5A_4400 | 32'(LANES))) fail_check($sformatf("ID reads 0x%08h with %0d lanes", value, LANES));

    // every kind of stream from every slot
    foreach (streams[kind]) begin
      $display("top lanes bench: %s stream %s (chunks %0d, bytes %0d) from slots 0 to %0d", kinds[kind],
               streams[kind].name, streams[kind].chunks, streams[kind].expected.size(), SLOTS - 1);
      for (int start = 0; start < SLOTS; start++) stream_from_slot(kinds[kind], streams[kind], start);
    end

    // workload at full rate, timed from the first input beat to the last output beat
    $display("top lanes bench: workload %s (chunks %0d, bytes %0d) at full rate", workload.name, workload.chunks,
             workload.expected.size());
    core_reset();
    first_in = -1;
    packets.push_back(workload);
    exchange(packets, 0, finished);
    if (!finished) begin
      axi_read(REG_STATUS, value);
      fail_check($sformatf("workload hangs: no beat on either stream for %0d cycles, %0d of %0d bytes out, %s",
                           PATIENCE, got, workload.expected.size(), $sformatf("STATUS 0x%08h", value)));
    end else begin
      cycles = last_out - first_in;
      rate = real'(workload.expected.size()) / cycles;
      $display("top lanes bench: workload %0d bytes out in %0d cycles, %0.3f byte a cycle at %0d lanes (goal %0.3f)",
               workload.expected.size(), cycles, rate, LANES, GOAL_PERMILLE / 1000.0);
      if (rate * 1000.0 < GOAL_PERMILLE) begin
        fail_check($sformatf("workload throughput %0.3f byte a cycle is below the goal of %0.3f", rate,
                             GOAL_PERMILLE / 1000.0));
      end
    end

    if (errors == 0) begin
      $display("PASS tb_top_lanes");
    end else begin
      $error("FAIL tb_top_lanes: %0d errors", errors);
    end
    $finish;
  end

  // end a run that no stream time-out ends
  initial begin
    repeat (LIMIT) @(posedge clk);
    $error("FAIL tb_top_lanes: the bench did not end within %0d cycles", LIMIT);
    $finish;
  end

endmodule
