// Piopio-LZD top level

module lzd_top
  import lzd_pkg::*;
(
  input  logic clk,
  input  logic ctl_clk,
  input  logic rst_n,
  input  logic ctl_rst_n,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out,

  // compressed stream
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0] s_axis_tkeep,
  input  logic s_axis_tlast,

  // decompressed stream
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic m_axis_tuser,

  // control
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [7:0] s_axil_awaddr,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  output logic [1:0] s_axil_bresp,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  input  logic [7:0] s_axil_araddr,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp
);

  localparam int LANE_W = $clog2(LANES);

  // ---------------------------------------------------------------------------
  // resets

  logic core_rst_n;
  logic control_rst_n;
  logic [LANES-1:0] lane_rst_n;

  lzd_reset_sync u_core_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .rst_n(core_rst_n)
  );

  lzd_reset_sync u_control_reset (
    .clk(ctl_clk),
    .async_rst_n(ctl_rst_n),
    .rst_n(control_rst_n)
  );

  // Give every lane its own registered copy, placed next to the lane.
  lzd_pipe #(
    .WIDTH(LANES),
    .STAGES(2)
  ) u_lane_reset (
    .clk(clk),
    .d({LANES{core_rst_n}}),
    .q(lane_rst_n)
  );

  // ---------------------------------------------------------------------------
  // lane ports

  logic [LANES-1:0] dsp_valid;
  logic [LANES-1:0] dsp_ready;
  logic [LANES-1:0][SLOT_W-1:0] dsp_slot;
  logic [LANES-1:0][TAG_W-1:0] dsp_chunk;
  logic [LANES-1:0][SIZE_W-1:0] dsp_unpacked;
  logic [LANES-1:0][SIZE_W-1:0] dsp_packed;
  logic [LANES-1:0][1:0] dsp_lc;
  logic [LANES-1:0][1:0] dsp_lp;
  logic [LANES-1:0][2:0] dsp_pb;
  logic [LANES-1:0] dsp_state_reset;
  logic [LANES-1:0][REACH_W-1:0] dsp_reach;
  logic [LANES-1:0] dsp_abort;
  logic [LANES-1:0][ROWS_W-1:0] dsp_rows;
  logic [LANES-1:0] sts_valid;
  logic [LANES-1:0][3:0] sts_code;

  logic [LANES-1:0] hrd_valid;
  logic [LANES-1:0] hrd_ready;
  logic [LANES-1:0] hrd_class;
  logic [LANES-1:0][SLOT_W-1:0] hrd_slot;
  logic [LANES-1:0][TAG_W-1:0] hrd_chunk;
  logic [LANES-1:0][WORD_W-1:0] hrd_word;
  logic [LANES-1:0][RTAG_W-1:0] hrd_tag;
  logic [LANES-1:0] hwr_valid;
  logic [LANES-1:0] hwr_ready;
  logic [LANES-1:0][SLOT_W-1:0] hwr_slot;
  logic [LANES-1:0][TAG_W-1:0] hwr_chunk;
  logic [LANES-1:0][WORD_W-1:0] hwr_word;
  logic [LANES-1:0][63:0] hwr_data;
  logic [LANES-1:0][7:0] hwr_mask;
  logic [LANES-1:0] hwr_last;
  logic [LANES-1:0] hrsp_valid;
  logic [LANES-1:0][RTAG_W-1:0] hrsp_tag;
  logic [LANES-1:0][63:0] hrsp_data;

  logic [LANES-1:0] brd_valid;
  logic [LANES-1:0] brd_ready;
  logic [LANES-1:0] brd_half;
  logic [LANES-1:0][WORD_W-1:0] brd_word;
  logic [LANES-1:0][SRC_W-1:0] brd_src;
  logic [LANES-1:0][RTAG_W-1:0] brd_tag;
  logic [LANES-1:0] bwr_valid;
  logic [LANES-1:0] bwr_ready;
  logic [LANES-1:0] bwr_half;
  logic [LANES-1:0][WORD_W-1:0] bwr_word;
  logic [LANES-1:0][63:0] bwr_data;
  logic [LANES-1:0][7:0] bwr_mask;
  logic [LANES-1:0][1:0] bwr_kind;
  logic [LANES-1:0][TAG_W-1:0] bwr_chunk;
  logic [LANES-1:0] bwr_last;
  logic [LANES-1:0] brsp_valid;
  logic [LANES-1:0] brsp_ready;
  logic [LANES-1:0][SRC_W-1:0] brsp_src;
  logic [LANES-1:0][RTAG_W-1:0] brsp_tag;
  logic [LANES-1:0][63:0] brsp_data;
  logic [LANES-1:0][2*TAG_W-1:0] bptr_chunk;
  logic [LANES-1:0][2*ROWS_W-1:0] bptr_rows;
  logic [LANES-1:0][1:0] bptr_staged;

  logic [LANES:0] scan_chain;

  // ---------------------------------------------------------------------------
  // scan: one flop, then the lanes in series; the flow stitches the top's chain

  logic scan_first_q;

  always_ff @(posedge clk) begin
    scan_first_q <= scan_in;
  end

  assign scan_chain[0] = scan_first_q;
  assign scan_out = scan_chain[LANES] && scan_en;

  // ---------------------------------------------------------------------------
  // chunk parser

  logic enable;
  logic alloc_valid;
  logic [SLOT_W-1:0] alloc_slot;
  logic [TAG_W-1:0] alloc_tag;
  logic [TAG_W-1:0] alloc_stream;
  logic [1:0] alloc_kind;
  logic [3:0] alloc_code;
  logic [SLOTS-1:0] slot_ready;
  logic [SLOTS-1:0] slot_staged;
  logic [SLOTS-1:0] slot_aborted;
  logic [SLOTS-1:0] slot_complete;
  logic [SLOTS*ROWS_W-1:0] slot_rows;
  logic [SLOTS*4-1:0] slot_code;
  logic [SLOTS*4-1:0] slot_source;
  logic abort_valid;
  logic [SLOT_W-1:0] abort_slot;
  logic [3:0] abort_code;
  logic fail_valid;
  logic [TAG_W-1:0] fail_stream;

  logic stage_valid;
  logic stage_ready;
  logic [SLOT_W-1:0] stage_slot;
  logic [WORD_W-1:0] stage_word;
  logic [63:0] stage_data;
  logic [7:0] stage_mask;
  logic [1:0] stage_kind;
  logic [TAG_W-1:0] stage_chunk;
  logic stage_last;

  logic [LANES-1:0] lane_free;
  logic dispatch_valid;
  logic [LANE_W-1:0] dispatch_lane;
  logic [SLOT_W-1:0] dispatch_slot;
  logic [TAG_W-1:0] dispatch_chunk;
  logic [SIZE_W-1:0] dispatch_unpacked;
  logic [SIZE_W-1:0] dispatch_packed;
  logic [1:0] dispatch_lc;
  logic [1:0] dispatch_lp;
  logic [2:0] dispatch_pb;
  logic dispatch_state_reset;
  logic [REACH_W-1:0] dispatch_reach;

  logic desc_valid;
  logic desc_ready;
  logic desc_end;
  logic [SLOT_W-1:0] desc_slot;
  logic [SIZE_W-1:0] desc_size;
  logic desc_error;
  logic [3:0] desc_code;

  logic bytes_in_valid;
  logic [4:0] bytes_in_count;
  logic parser_busy;

  lzd_chunk_parser u_parser (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .enable(enable),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_tag(alloc_tag),
    .alloc_stream(alloc_stream),
    .alloc_kind(alloc_kind),
    .alloc_code(alloc_code),
    .slot_ready(slot_ready),
    .slot_staged(slot_staged),
    .slot_aborted(slot_aborted),
    .abort_valid(abort_valid),
    .abort_slot(abort_slot),
    .abort_code(abort_code),
    .fail_valid(fail_valid),
    .fail_stream(fail_stream),
    .stage_valid(stage_valid),
    .stage_ready(stage_ready),
    .stage_slot(stage_slot),
    .stage_word(stage_word),
    .stage_data(stage_data),
    .stage_mask(stage_mask),
    .stage_kind(stage_kind),
    .stage_chunk(stage_chunk),
    .stage_last(stage_last),
    .lane_free(lane_free),
    .dispatch_valid(dispatch_valid),
    .dispatch_lane(dispatch_lane),
    .dispatch_slot(dispatch_slot),
    .dispatch_chunk(dispatch_chunk),
    .dispatch_unpacked(dispatch_unpacked),
    .dispatch_packed(dispatch_packed),
    .dispatch_lc(dispatch_lc),
    .dispatch_lp(dispatch_lp),
    .dispatch_pb(dispatch_pb),
    .dispatch_state_reset(dispatch_state_reset),
    .dispatch_reach(dispatch_reach),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_end(desc_end),
    .desc_slot(desc_slot),
    .desc_size(desc_size),
    .desc_error(desc_error),
    .desc_code(desc_code),
    .bytes_valid(bytes_in_valid),
    .bytes_count(bytes_in_count),
    .busy(parser_busy)
  );

  // ---------------------------------------------------------------------------
  // ordering arbiter

  logic drained_valid;
  logic [SLOT_W-1:0] drained_slot;
  logic [LANES-1:0][SLOTS*TAG_W-1:0] grant_tag;
  logic [LANES-1:0][SLOTS*ROWS_W-1:0] grant_rows;
  logic [LANES-1:0][SLOTS-1:0] grant_staged;
  logic [LANES-1:0] grant_release;
  logic [LANES-1:0][SLOT_W-1:0] lane_slot;
  logic [LANES-1:0][TAG_W-1:0] lane_chunk;
  logic [LANES-1:0] lane_busy;
  logic chunks_busy;

  lzd_order_arbiter u_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_tag(alloc_tag),
    .alloc_stream(alloc_stream),
    .alloc_kind(alloc_kind),
    .alloc_code(alloc_code),
    .slot_ready(slot_ready),
    .slot_staged(slot_staged),
    .slot_aborted(slot_aborted),
    .slot_complete(slot_complete),
    .slot_rows(slot_rows),
    .slot_code(slot_code),
    .slot_source(slot_source),
    .abort_valid(abort_valid),
    .abort_slot(abort_slot),
    .abort_code(abort_code),
    .fail_valid(fail_valid),
    .fail_stream(fail_stream),
    .drained_valid(drained_valid),
    .drained_slot(drained_slot),
    .lane_free(lane_free),
    .dispatch_valid(dispatch_valid),
    .dispatch_lane(dispatch_lane),
    .dispatch_slot(dispatch_slot),
    .dispatch_chunk(dispatch_chunk),
    .dispatch_unpacked(dispatch_unpacked),
    .dispatch_packed(dispatch_packed),
    .dispatch_lc(dispatch_lc),
    .dispatch_lp(dispatch_lp),
    .dispatch_pb(dispatch_pb),
    .dispatch_state_reset(dispatch_state_reset),
    .dispatch_reach(dispatch_reach),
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
    .bptr_chunk(bptr_chunk),
    .bptr_rows(bptr_rows),
    .bptr_staged(bptr_staged),
    .grant_tag(grant_tag),
    .grant_rows(grant_rows),
    .grant_staged(grant_staged),
    .grant_release(grant_release),
    .lane_slot(lane_slot),
    .lane_chunk(lane_chunk),
    .lane_busy(lane_busy),
    .busy(chunks_busy)
  );

  // ---------------------------------------------------------------------------
  // crossbar

  logic drain_read_valid;
  logic drain_read_ready;
  logic [SLOT_W-1:0] drain_read_slot;
  logic [WORD_W-1:0] drain_read_word;
  logic [RTAG_W-1:0] drain_read_tag;
  logic drain_response_valid;
  logic [63:0] drain_response_data;

  lzd_xbar u_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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
    .grant_tag(grant_tag),
    .grant_rows(grant_rows),
    .grant_staged(grant_staged),
    .grant_release(grant_release),
    .lane_slot(lane_slot),
    .lane_chunk(lane_chunk),
    .lane_busy(lane_busy),
    .stage_valid(stage_valid),
    .stage_ready(stage_ready),
    .stage_slot(stage_slot),
    .stage_word(stage_word),
    .stage_data(stage_data),
    .stage_mask(stage_mask),
    .stage_kind(stage_kind),
    .stage_chunk(stage_chunk),
    .stage_last(stage_last),
    .drain_read_valid(drain_read_valid),
    .drain_read_ready(drain_read_ready),
    .drain_read_slot(drain_read_slot),
    .drain_read_word(drain_read_word),
    .drain_read_tag(drain_read_tag),
    .drain_response_valid(drain_response_valid),
    .drain_response_data(drain_response_data),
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
    .brsp_data(brsp_data)
  );

  // ---------------------------------------------------------------------------
  // output drain

  logic beat_valid;
  logic [4:0] beat_bytes;
  logic beat_last;
  logic beat_error;
  logic error_valid;
  logic [3:0] error_source;
  logic [3:0] error_code;
  logic drain_busy;

  lzd_drain u_drain (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_end(desc_end),
    .desc_slot(desc_slot),
    .desc_size(desc_size),
    .desc_error(desc_error),
    .desc_code(desc_code),
    .slot_rows(slot_rows),
    .slot_complete(slot_complete),
    .slot_aborted(slot_aborted),
    .slot_code(slot_code),
    .slot_source(slot_source),
    .drained_valid(drained_valid),
    .drained_slot(drained_slot),
    .read_valid(drain_read_valid),
    .read_ready(drain_read_ready),
    .read_slot(drain_read_slot),
    .read_word(drain_read_word),
    .read_tag(drain_read_tag),
    .response_valid(drain_response_valid),
    .response_data(drain_response_data),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .beat_valid(beat_valid),
    .beat_bytes(beat_bytes),
    .beat_last(beat_last),
    .beat_error(beat_error),
    .error_valid(error_valid),
    .error_source(error_source),
    .error_code(error_code),
    .busy(drain_busy)
  );

  // ---------------------------------------------------------------------------
  // control registers

  lzd_csr u_csr (
    .clk(clk),
    .rst_n(core_rst_n),
    .core_in_reset(!core_rst_n || !(&lane_rst_n)),
    .bytes_in_valid(bytes_in_valid),
    .bytes_in_count(bytes_in_count),
    .bytes_out_valid(beat_valid),
    .bytes_out_count(beat_bytes),
    .stream_done(beat_valid && beat_last),
    .stream_error(beat_valid && beat_error),
    .error_valid(error_valid),
    .error_source(error_source),
    .error_code(error_code),
    .busy(parser_busy || drain_busy || chunks_busy),
    .lane_busy(lane_busy),
    .enable(enable),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(control_rst_n),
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

  // ---------------------------------------------------------------------------
  // lanes, one instance each because the flow places them by name
  // Lanes 6 and 7 are built only when LANES asks for them. Synthesis names them after their generate blocks, and
  // the top's flow gives them back the names u_lane_6 and u_lane_7.

  lzd_lane u_lane_0 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1]),
    .dsp_valid(dsp_valid[0]),
    .dsp_ready(dsp_ready[0]),
    .dsp_slot(dsp_slot[0]),
    .dsp_chunk(dsp_chunk[0]),
    .dsp_unpacked(dsp_unpacked[0]),
    .dsp_packed(dsp_packed[0]),
    .dsp_lc(dsp_lc[0]),
    .dsp_lp(dsp_lp[0]),
    .dsp_pb(dsp_pb[0]),
    .dsp_state_reset(dsp_state_reset[0]),
    .dsp_reach(dsp_reach[0]),
    .dsp_abort(dsp_abort[0]),
    .dsp_rows(dsp_rows[0]),
    .sts_valid(sts_valid[0]),
    .sts_code(sts_code[0]),
    .hrd_valid(hrd_valid[0]),
    .hrd_ready(hrd_ready[0]),
    .hrd_class(hrd_class[0]),
    .hrd_slot(hrd_slot[0]),
    .hrd_chunk(hrd_chunk[0]),
    .hrd_word(hrd_word[0]),
    .hrd_tag(hrd_tag[0]),
    .hwr_valid(hwr_valid[0]),
    .hwr_ready(hwr_ready[0]),
    .hwr_slot(hwr_slot[0]),
    .hwr_chunk(hwr_chunk[0]),
    .hwr_word(hwr_word[0]),
    .hwr_data(hwr_data[0]),
    .hwr_mask(hwr_mask[0]),
    .hwr_last(hwr_last[0]),
    .hrsp_valid(hrsp_valid[0]),
    .hrsp_tag(hrsp_tag[0]),
    .hrsp_data(hrsp_data[0]),
    .brd_valid(brd_valid[0]),
    .brd_ready(brd_ready[0]),
    .brd_half(brd_half[0]),
    .brd_word(brd_word[0]),
    .brd_src(brd_src[0]),
    .brd_tag(brd_tag[0]),
    .bwr_valid(bwr_valid[0]),
    .bwr_ready(bwr_ready[0]),
    .bwr_half(bwr_half[0]),
    .bwr_word(bwr_word[0]),
    .bwr_data(bwr_data[0]),
    .bwr_mask(bwr_mask[0]),
    .bwr_kind(bwr_kind[0]),
    .bwr_chunk(bwr_chunk[0]),
    .bwr_last(bwr_last[0]),
    .brsp_valid(brsp_valid[0]),
    .brsp_ready(brsp_ready[0]),
    .brsp_src(brsp_src[0]),
    .brsp_tag(brsp_tag[0]),
    .brsp_data(brsp_data[0]),
    .bptr_chunk(bptr_chunk[0]),
    .bptr_rows(bptr_rows[0]),
    .bptr_staged(bptr_staged[0])
  );

  lzd_lane u_lane_1 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2]),
    .dsp_valid(dsp_valid[1]),
    .dsp_ready(dsp_ready[1]),
    .dsp_slot(dsp_slot[1]),
    .dsp_chunk(dsp_chunk[1]),
    .dsp_unpacked(dsp_unpacked[1]),
    .dsp_packed(dsp_packed[1]),
    .dsp_lc(dsp_lc[1]),
    .dsp_lp(dsp_lp[1]),
    .dsp_pb(dsp_pb[1]),
    .dsp_state_reset(dsp_state_reset[1]),
    .dsp_reach(dsp_reach[1]),
    .dsp_abort(dsp_abort[1]),
    .dsp_rows(dsp_rows[1]),
    .sts_valid(sts_valid[1]),
    .sts_code(sts_code[1]),
    .hrd_valid(hrd_valid[1]),
    .hrd_ready(hrd_ready[1]),
    .hrd_class(hrd_class[1]),
    .hrd_slot(hrd_slot[1]),
    .hrd_chunk(hrd_chunk[1]),
    .hrd_word(hrd_word[1]),
    .hrd_tag(hrd_tag[1]),
    .hwr_valid(hwr_valid[1]),
    .hwr_ready(hwr_ready[1]),
    .hwr_slot(hwr_slot[1]),
    .hwr_chunk(hwr_chunk[1]),
    .hwr_word(hwr_word[1]),
    .hwr_data(hwr_data[1]),
    .hwr_mask(hwr_mask[1]),
    .hwr_last(hwr_last[1]),
    .hrsp_valid(hrsp_valid[1]),
    .hrsp_tag(hrsp_tag[1]),
    .hrsp_data(hrsp_data[1]),
    .brd_valid(brd_valid[1]),
    .brd_ready(brd_ready[1]),
    .brd_half(brd_half[1]),
    .brd_word(brd_word[1]),
    .brd_src(brd_src[1]),
    .brd_tag(brd_tag[1]),
    .bwr_valid(bwr_valid[1]),
    .bwr_ready(bwr_ready[1]),
    .bwr_half(bwr_half[1]),
    .bwr_word(bwr_word[1]),
    .bwr_data(bwr_data[1]),
    .bwr_mask(bwr_mask[1]),
    .bwr_kind(bwr_kind[1]),
    .bwr_chunk(bwr_chunk[1]),
    .bwr_last(bwr_last[1]),
    .brsp_valid(brsp_valid[1]),
    .brsp_ready(brsp_ready[1]),
    .brsp_src(brsp_src[1]),
    .brsp_tag(brsp_tag[1]),
    .brsp_data(brsp_data[1]),
    .bptr_chunk(bptr_chunk[1]),
    .bptr_rows(bptr_rows[1]),
    .bptr_staged(bptr_staged[1])
  );

  lzd_lane u_lane_2 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3]),
    .dsp_valid(dsp_valid[2]),
    .dsp_ready(dsp_ready[2]),
    .dsp_slot(dsp_slot[2]),
    .dsp_chunk(dsp_chunk[2]),
    .dsp_unpacked(dsp_unpacked[2]),
    .dsp_packed(dsp_packed[2]),
    .dsp_lc(dsp_lc[2]),
    .dsp_lp(dsp_lp[2]),
    .dsp_pb(dsp_pb[2]),
    .dsp_state_reset(dsp_state_reset[2]),
    .dsp_reach(dsp_reach[2]),
    .dsp_abort(dsp_abort[2]),
    .dsp_rows(dsp_rows[2]),
    .sts_valid(sts_valid[2]),
    .sts_code(sts_code[2]),
    .hrd_valid(hrd_valid[2]),
    .hrd_ready(hrd_ready[2]),
    .hrd_class(hrd_class[2]),
    .hrd_slot(hrd_slot[2]),
    .hrd_chunk(hrd_chunk[2]),
    .hrd_word(hrd_word[2]),
    .hrd_tag(hrd_tag[2]),
    .hwr_valid(hwr_valid[2]),
    .hwr_ready(hwr_ready[2]),
    .hwr_slot(hwr_slot[2]),
    .hwr_chunk(hwr_chunk[2]),
    .hwr_word(hwr_word[2]),
    .hwr_data(hwr_data[2]),
    .hwr_mask(hwr_mask[2]),
    .hwr_last(hwr_last[2]),
    .hrsp_valid(hrsp_valid[2]),
    .hrsp_tag(hrsp_tag[2]),
    .hrsp_data(hrsp_data[2]),
    .brd_valid(brd_valid[2]),
    .brd_ready(brd_ready[2]),
    .brd_half(brd_half[2]),
    .brd_word(brd_word[2]),
    .brd_src(brd_src[2]),
    .brd_tag(brd_tag[2]),
    .bwr_valid(bwr_valid[2]),
    .bwr_ready(bwr_ready[2]),
    .bwr_half(bwr_half[2]),
    .bwr_word(bwr_word[2]),
    .bwr_data(bwr_data[2]),
    .bwr_mask(bwr_mask[2]),
    .bwr_kind(bwr_kind[2]),
    .bwr_chunk(bwr_chunk[2]),
    .bwr_last(bwr_last[2]),
    .brsp_valid(brsp_valid[2]),
    .brsp_ready(brsp_ready[2]),
    .brsp_src(brsp_src[2]),
    .brsp_tag(brsp_tag[2]),
    .brsp_data(brsp_data[2]),
    .bptr_chunk(bptr_chunk[2]),
    .bptr_rows(bptr_rows[2]),
    .bptr_staged(bptr_staged[2])
  );

  lzd_lane u_lane_3 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4]),
    .dsp_valid(dsp_valid[3]),
    .dsp_ready(dsp_ready[3]),
    .dsp_slot(dsp_slot[3]),
    .dsp_chunk(dsp_chunk[3]),
    .dsp_unpacked(dsp_unpacked[3]),
    .dsp_packed(dsp_packed[3]),
    .dsp_lc(dsp_lc[3]),
    .dsp_lp(dsp_lp[3]),
    .dsp_pb(dsp_pb[3]),
    .dsp_state_reset(dsp_state_reset[3]),
    .dsp_reach(dsp_reach[3]),
    .dsp_abort(dsp_abort[3]),
    .dsp_rows(dsp_rows[3]),
    .sts_valid(sts_valid[3]),
    .sts_code(sts_code[3]),
    .hrd_valid(hrd_valid[3]),
    .hrd_ready(hrd_ready[3]),
    .hrd_class(hrd_class[3]),
    .hrd_slot(hrd_slot[3]),
    .hrd_chunk(hrd_chunk[3]),
    .hrd_word(hrd_word[3]),
    .hrd_tag(hrd_tag[3]),
    .hwr_valid(hwr_valid[3]),
    .hwr_ready(hwr_ready[3]),
    .hwr_slot(hwr_slot[3]),
    .hwr_chunk(hwr_chunk[3]),
    .hwr_word(hwr_word[3]),
    .hwr_data(hwr_data[3]),
    .hwr_mask(hwr_mask[3]),
    .hwr_last(hwr_last[3]),
    .hrsp_valid(hrsp_valid[3]),
    .hrsp_tag(hrsp_tag[3]),
    .hrsp_data(hrsp_data[3]),
    .brd_valid(brd_valid[3]),
    .brd_ready(brd_ready[3]),
    .brd_half(brd_half[3]),
    .brd_word(brd_word[3]),
    .brd_src(brd_src[3]),
    .brd_tag(brd_tag[3]),
    .bwr_valid(bwr_valid[3]),
    .bwr_ready(bwr_ready[3]),
    .bwr_half(bwr_half[3]),
    .bwr_word(bwr_word[3]),
    .bwr_data(bwr_data[3]),
    .bwr_mask(bwr_mask[3]),
    .bwr_kind(bwr_kind[3]),
    .bwr_chunk(bwr_chunk[3]),
    .bwr_last(bwr_last[3]),
    .brsp_valid(brsp_valid[3]),
    .brsp_ready(brsp_ready[3]),
    .brsp_src(brsp_src[3]),
    .brsp_tag(brsp_tag[3]),
    .brsp_data(brsp_data[3]),
    .bptr_chunk(bptr_chunk[3]),
    .bptr_rows(bptr_rows[3]),
    .bptr_staged(bptr_staged[3])
  );

  lzd_lane u_lane_4 (
    .clk(clk),
    .rst_n(lane_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5]),
    .dsp_valid(dsp_valid[4]),
    .dsp_ready(dsp_ready[4]),
    .dsp_slot(dsp_slot[4]),
    .dsp_chunk(dsp_chunk[4]),
    .dsp_unpacked(dsp_unpacked[4]),
    .dsp_packed(dsp_packed[4]),
    .dsp_lc(dsp_lc[4]),
    .dsp_lp(dsp_lp[4]),
    .dsp_pb(dsp_pb[4]),
    .dsp_state_reset(dsp_state_reset[4]),
    .dsp_reach(dsp_reach[4]),
    .dsp_abort(dsp_abort[4]),
    .dsp_rows(dsp_rows[4]),
    .sts_valid(sts_valid[4]),
    .sts_code(sts_code[4]),
    .hrd_valid(hrd_valid[4]),
    .hrd_ready(hrd_ready[4]),
    .hrd_class(hrd_class[4]),
    .hrd_slot(hrd_slot[4]),
    .hrd_chunk(hrd_chunk[4]),
    .hrd_word(hrd_word[4]),
    .hrd_tag(hrd_tag[4]),
    .hwr_valid(hwr_valid[4]),
    .hwr_ready(hwr_ready[4]),
    .hwr_slot(hwr_slot[4]),
    .hwr_chunk(hwr_chunk[4]),
    .hwr_word(hwr_word[4]),
    .hwr_data(hwr_data[4]),
    .hwr_mask(hwr_mask[4]),
    .hwr_last(hwr_last[4]),
    .hrsp_valid(hrsp_valid[4]),
    .hrsp_tag(hrsp_tag[4]),
    .hrsp_data(hrsp_data[4]),
    .brd_valid(brd_valid[4]),
    .brd_ready(brd_ready[4]),
    .brd_half(brd_half[4]),
    .brd_word(brd_word[4]),
    .brd_src(brd_src[4]),
    .brd_tag(brd_tag[4]),
    .bwr_valid(bwr_valid[4]),
    .bwr_ready(bwr_ready[4]),
    .bwr_half(bwr_half[4]),
    .bwr_word(bwr_word[4]),
    .bwr_data(bwr_data[4]),
    .bwr_mask(bwr_mask[4]),
    .bwr_kind(bwr_kind[4]),
    .bwr_chunk(bwr_chunk[4]),
    .bwr_last(bwr_last[4]),
    .brsp_valid(brsp_valid[4]),
    .brsp_ready(brsp_ready[4]),
    .brsp_src(brsp_src[4]),
    .brsp_tag(brsp_tag[4]),
    .brsp_data(brsp_data[4]),
    .bptr_chunk(bptr_chunk[4]),
    .bptr_rows(bptr_rows[4]),
    .bptr_staged(bptr_staged[4])
  );

  lzd_lane u_lane_5 (
    .clk(clk),
    .rst_n(lane_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6]),
    .dsp_valid(dsp_valid[5]),
    .dsp_ready(dsp_ready[5]),
    .dsp_slot(dsp_slot[5]),
    .dsp_chunk(dsp_chunk[5]),
    .dsp_unpacked(dsp_unpacked[5]),
    .dsp_packed(dsp_packed[5]),
    .dsp_lc(dsp_lc[5]),
    .dsp_lp(dsp_lp[5]),
    .dsp_pb(dsp_pb[5]),
    .dsp_state_reset(dsp_state_reset[5]),
    .dsp_reach(dsp_reach[5]),
    .dsp_abort(dsp_abort[5]),
    .dsp_rows(dsp_rows[5]),
    .sts_valid(sts_valid[5]),
    .sts_code(sts_code[5]),
    .hrd_valid(hrd_valid[5]),
    .hrd_ready(hrd_ready[5]),
    .hrd_class(hrd_class[5]),
    .hrd_slot(hrd_slot[5]),
    .hrd_chunk(hrd_chunk[5]),
    .hrd_word(hrd_word[5]),
    .hrd_tag(hrd_tag[5]),
    .hwr_valid(hwr_valid[5]),
    .hwr_ready(hwr_ready[5]),
    .hwr_slot(hwr_slot[5]),
    .hwr_chunk(hwr_chunk[5]),
    .hwr_word(hwr_word[5]),
    .hwr_data(hwr_data[5]),
    .hwr_mask(hwr_mask[5]),
    .hwr_last(hwr_last[5]),
    .hrsp_valid(hrsp_valid[5]),
    .hrsp_tag(hrsp_tag[5]),
    .hrsp_data(hrsp_data[5]),
    .brd_valid(brd_valid[5]),
    .brd_ready(brd_ready[5]),
    .brd_half(brd_half[5]),
    .brd_word(brd_word[5]),
    .brd_src(brd_src[5]),
    .brd_tag(brd_tag[5]),
    .bwr_valid(bwr_valid[5]),
    .bwr_ready(bwr_ready[5]),
    .bwr_half(bwr_half[5]),
    .bwr_word(bwr_word[5]),
    .bwr_data(bwr_data[5]),
    .bwr_mask(bwr_mask[5]),
    .bwr_kind(bwr_kind[5]),
    .bwr_chunk(bwr_chunk[5]),
    .bwr_last(bwr_last[5]),
    .brsp_valid(brsp_valid[5]),
    .brsp_ready(brsp_ready[5]),
    .brsp_src(brsp_src[5]),
    .brsp_tag(brsp_tag[5]),
    .brsp_data(brsp_data[5]),
    .bptr_chunk(bptr_chunk[5]),
    .bptr_rows(bptr_rows[5]),
    .bptr_staged(bptr_staged[5])
  );

  if (LANES > 6) begin : g_lane_6
    lzd_lane u_lane_6 (
      .clk(clk),
      .rst_n(lane_rst_n[6]),
      .scan_en(scan_en),
      .scan_in(scan_chain[6]),
      .scan_out(scan_chain[7]),
      .dsp_valid(dsp_valid[6]),
      .dsp_ready(dsp_ready[6]),
      .dsp_slot(dsp_slot[6]),
      .dsp_chunk(dsp_chunk[6]),
      .dsp_unpacked(dsp_unpacked[6]),
      .dsp_packed(dsp_packed[6]),
      .dsp_lc(dsp_lc[6]),
      .dsp_lp(dsp_lp[6]),
      .dsp_pb(dsp_pb[6]),
      .dsp_state_reset(dsp_state_reset[6]),
      .dsp_reach(dsp_reach[6]),
      .dsp_abort(dsp_abort[6]),
      .dsp_rows(dsp_rows[6]),
      .sts_valid(sts_valid[6]),
      .sts_code(sts_code[6]),
      .hrd_valid(hrd_valid[6]),
      .hrd_ready(hrd_ready[6]),
      .hrd_class(hrd_class[6]),
      .hrd_slot(hrd_slot[6]),
      .hrd_chunk(hrd_chunk[6]),
      .hrd_word(hrd_word[6]),
      .hrd_tag(hrd_tag[6]),
      .hwr_valid(hwr_valid[6]),
      .hwr_ready(hwr_ready[6]),
      .hwr_slot(hwr_slot[6]),
      .hwr_chunk(hwr_chunk[6]),
      .hwr_word(hwr_word[6]),
      .hwr_data(hwr_data[6]),
      .hwr_mask(hwr_mask[6]),
      .hwr_last(hwr_last[6]),
      .hrsp_valid(hrsp_valid[6]),
      .hrsp_tag(hrsp_tag[6]),
      .hrsp_data(hrsp_data[6]),
      .brd_valid(brd_valid[6]),
      .brd_ready(brd_ready[6]),
      .brd_half(brd_half[6]),
      .brd_word(brd_word[6]),
      .brd_src(brd_src[6]),
      .brd_tag(brd_tag[6]),
      .bwr_valid(bwr_valid[6]),
      .bwr_ready(bwr_ready[6]),
      .bwr_half(bwr_half[6]),
      .bwr_word(bwr_word[6]),
      .bwr_data(bwr_data[6]),
      .bwr_mask(bwr_mask[6]),
      .bwr_kind(bwr_kind[6]),
      .bwr_chunk(bwr_chunk[6]),
      .bwr_last(bwr_last[6]),
      .brsp_valid(brsp_valid[6]),
      .brsp_ready(brsp_ready[6]),
      .brsp_src(brsp_src[6]),
      .brsp_tag(brsp_tag[6]),
      .brsp_data(brsp_data[6]),
      .bptr_chunk(bptr_chunk[6]),
      .bptr_rows(bptr_rows[6]),
      .bptr_staged(bptr_staged[6])
    );
  end

  if (LANES > 7) begin : g_lane_7
    lzd_lane u_lane_7 (
      .clk(clk),
      .rst_n(lane_rst_n[7]),
      .scan_en(scan_en),
      .scan_in(scan_chain[7]),
      .scan_out(scan_chain[8]),
      .dsp_valid(dsp_valid[7]),
      .dsp_ready(dsp_ready[7]),
      .dsp_slot(dsp_slot[7]),
      .dsp_chunk(dsp_chunk[7]),
      .dsp_unpacked(dsp_unpacked[7]),
      .dsp_packed(dsp_packed[7]),
      .dsp_lc(dsp_lc[7]),
      .dsp_lp(dsp_lp[7]),
      .dsp_pb(dsp_pb[7]),
      .dsp_state_reset(dsp_state_reset[7]),
      .dsp_reach(dsp_reach[7]),
      .dsp_abort(dsp_abort[7]),
      .dsp_rows(dsp_rows[7]),
      .sts_valid(sts_valid[7]),
      .sts_code(sts_code[7]),
      .hrd_valid(hrd_valid[7]),
      .hrd_ready(hrd_ready[7]),
      .hrd_class(hrd_class[7]),
      .hrd_slot(hrd_slot[7]),
      .hrd_chunk(hrd_chunk[7]),
      .hrd_word(hrd_word[7]),
      .hrd_tag(hrd_tag[7]),
      .hwr_valid(hwr_valid[7]),
      .hwr_ready(hwr_ready[7]),
      .hwr_slot(hwr_slot[7]),
      .hwr_chunk(hwr_chunk[7]),
      .hwr_word(hwr_word[7]),
      .hwr_data(hwr_data[7]),
      .hwr_mask(hwr_mask[7]),
      .hwr_last(hwr_last[7]),
      .hrsp_valid(hrsp_valid[7]),
      .hrsp_tag(hrsp_tag[7]),
      .hrsp_data(hrsp_data[7]),
      .brd_valid(brd_valid[7]),
      .brd_ready(brd_ready[7]),
      .brd_half(brd_half[7]),
      .brd_word(brd_word[7]),
      .brd_src(brd_src[7]),
      .brd_tag(brd_tag[7]),
      .bwr_valid(bwr_valid[7]),
      .bwr_ready(bwr_ready[7]),
      .bwr_half(bwr_half[7]),
      .bwr_word(bwr_word[7]),
      .bwr_data(bwr_data[7]),
      .bwr_mask(bwr_mask[7]),
      .bwr_kind(bwr_kind[7]),
      .bwr_chunk(bwr_chunk[7]),
      .bwr_last(bwr_last[7]),
      .brsp_valid(brsp_valid[7]),
      .brsp_ready(brsp_ready[7]),
      .brsp_src(brsp_src[7]),
      .brsp_tag(brsp_tag[7]),
      .brsp_data(brsp_data[7]),
      .bptr_chunk(bptr_chunk[7]),
      .bptr_rows(bptr_rows[7]),
      .bptr_staged(bptr_staged[7])
    );
  end

endmodule
