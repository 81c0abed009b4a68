// AXI4-Lite master and checker

module lzd_axil_master
  import lzd_tb_pkg::*;
(
  input  logic        clk,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [7:0]  awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [7:0]  araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT = 4000;

  int errors;

  // control clock edges, counted between edges so that a task can read them at an edge
  longint edge_count;

  // edges of the last handshakes
  longint aw_edge;
  longint w_edge;
  longint b_edge;
  longint ar_edge;
  longint r_edge;

  // values before the coming edge, sampled while ctl_clk is low
  bit awready_sample;
  bit wready_sample;
  bit bvalid_sample;
  logic [1:0] bresp_sample;
  bit arready_sample;
  bit rvalid_sample;
  logic [31:0] rdata_sample;
  logic [1:0] rresp_sample;

  // protocol state
  int writes_open;
  int aw_open;
  int w_open;
  int reads_open;
  bit b_waiting;
  logic [1:0] b_waiting_resp;
  bit r_waiting;
  logic [31:0] r_waiting_data;
  logic [1:0] r_waiting_resp;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
    errors = 0;
    edge_count = 0;
    aw_edge = -1;
    w_edge = -1;
    b_edge = -1;
    ar_edge = -1;
    r_edge = -1;
    awready_sample = 0;
    wready_sample = 0;
    bvalid_sample = 0;
    bresp_sample = '0;
    arready_sample = 0;
    rvalid_sample = 0;
    rdata_sample = '0;
    rresp_sample = '0;
    writes_open = 0;
    aw_open = 0;
    w_open = 0;
    reads_open = 0;
    b_waiting = 0;
    b_waiting_resp = '0;
    r_waiting = 0;
    r_waiting_data = '0;
    r_waiting_resp = '0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL control port at %0t ps, ctl_clk edge %0d: %s", $time, edge_count, message);
  endfunction

  always @(negedge ctl_clk) edge_count++;

  always @(negedge clk) begin
    if (!ctl_clk) begin
      awready_sample = awready;
      wready_sample = wready;
      bvalid_sample = bvalid;
      bresp_sample = bresp;
      arready_sample = arready;
      rvalid_sample = rvalid;
      rdata_sample = rdata;
      rresp_sample = rresp;
    end
  end

  // responses only for requests taken, held until accepted
  always @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      writes_open = 0;
      aw_open = 0;
      w_open = 0;
      reads_open = 0;
      b_waiting = 0;
      r_waiting = 0;
    end else begin
      if (b_waiting && (!bvalid_sample || bresp_sample != b_waiting_resp)) fail("write response changed before bready");
      if (r_waiting && (!rvalid_sample || rdata_sample != r_waiting_data || rresp_sample != r_waiting_resp))
        fail("read response changed before rready");
      if (bvalid_sample && writes_open == 0) fail("write response with no write taken");
      if (bvalid_sample && bready && writes_open > 0) writes_open--;
      if (rvalid_sample && reads_open == 0) fail("read response with no read taken");
      if (rvalid_sample && rready && reads_open > 0) reads_open--;
      if (awvalid && awready_sample) aw_open++;
      if (wvalid && wready_sample) w_open++;
      if (aw_open > 0 && w_open > 0) begin
        aw_open--;
        w_open--;
        writes_open++;
      end
      if (arvalid && arready_sample) reads_open++;
      b_waiting = bvalid_sample && !bready;
      b_waiting_resp = bresp_sample;
      r_waiting = rvalid_sample && !rready;
      r_waiting_data = rdata_sample;
      r_waiting_resp = rresp_sample;
    end
  end

  // Tasks drive a little after the edge. A task resumed by the edge itself can have its writes seen
  // by the design at that same edge in Verilator, one cycle early.
  task automatic step();
    @(posedge ctl_clk);
    #0.05;
  endtask

  // accesses run one at a time, in the order they were posted
  lzd_access requests[$];
  lzd_access_result results[$];
  int completed;

  function automatic int post(lzd_access access);
    requests.push_back(access);
    return results.size() + requests.size() - 1;
  endfunction

  task automatic send_aw(input logic [7:0] address, input int delay);
    repeat (delay) step();
    awaddr <= address;
    awvalid <= 1'b1;
    for (int count = 0; count < TIMEOUT; count++) begin
      step();
      if (awready_sample) break;
    end
    if (!awready_sample) fail($sformatf("write address %h not taken", address));
    aw_edge = edge_count;
    awvalid <= 1'b0;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay) step();
    wdata <= data;
    wstrb <= strobe;
    wvalid <= 1'b1;
    for (int count = 0; count < TIMEOUT; count++) begin
      step();
      if (wready_sample) break;
    end
    if (!wready_sample) fail("write data not taken");
    w_edge = edge_count;
    wvalid <= 1'b0;
  endtask

  task automatic send_ar(input logic [7:0] address, input int delay);
    repeat (delay) step();
    araddr <= address;
    arvalid <= 1'b1;
    for (int count = 0; count < TIMEOUT; count++) begin
      step();
      if (arready_sample) break;
    end
    if (!arready_sample) fail($sformatf("read address %h not taken", address));
    ar_edge = edge_count;
    arvalid <= 1'b0;
  endtask

  // wait for the write response; it is lost when a control reset comes first
  task automatic take_b(input int delay, output logic [1:0] response, output bit lost);
    lost = 0;
    response = 2'b11;
    repeat (delay) begin
      step();
      if (!ctl_rst_n) lost = 1;
    end
    bready <= 1'b1;
    for (int count = 0; count < TIMEOUT && !lost; count++) begin
      step();
      if (!ctl_rst_n) lost = 1;
      else if (bvalid_sample) begin
        response = bresp_sample;
        b_edge = edge_count;
        break;
      end
    end
    if (!lost && b_edge < aw_edge) fail("no write response");
    bready <= 1'b0;
  endtask

  task automatic take_r(input int delay, output logic [31:0] data, output logic [1:0] response, output bit lost);
    lost = 0;
    data = '0;
    response = 2'b11;
    repeat (delay) begin
      step();
      if (!ctl_rst_n) lost = 1;
    end
    rready <= 1'b1;
    for (int count = 0; count < TIMEOUT && !lost; count++) begin
      step();
      if (!ctl_rst_n) lost = 1;
      else if (rvalid_sample) begin
        data = rdata_sample;
        response = rresp_sample;
        r_edge = edge_count;
        break;
      end
    end
    if (!lost && r_edge < ar_edge) fail("no read response");
    rready <= 1'b0;
  endtask

  // a write, a read, or both offered at the same edge
  initial begin
    lzd_access access;
    lzd_access_result result;
    bit write_lost;
    bit read_lost;
    completed = 0;
    forever begin
      step();
      if (requests.size() > 0) begin
        access = requests.pop_front();
        result = '{default: 0};
        fork
          if (access.write) send_aw(access.write_address, access.aw_delay);
          if (access.write) send_w(access.data, access.strobe, access.w_delay);
          if (access.read) send_ar(access.read_address, 0);
        join
        write_lost = 0;
        read_lost = 0;
        fork
          if (access.write) take_b(access.b_delay, result.write_response, write_lost);
          if (access.read) take_r(access.r_delay, result.read_data, result.read_response, read_lost);
        join
        result.lost = write_lost || read_lost;
        result.aw_edge = aw_edge;
        result.w_edge = w_edge;
        result.ar_edge = ar_edge;
        results.push_back(result);
        completed++;
      end
    end
  end

endmodule
