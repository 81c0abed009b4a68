// Decompressed stream sink and checker

module lzd_stream_sink
  import lzd_tb_pkg::*;
(
  input  logic         clk,
  input  logic         tvalid,
  output logic         tready,
  input  logic [127:0] tdata,
  input  logic [15:0]  tkeep,
  input  logic         tlast,
  input  logic         tuser
);

  lzd_packet expected[$];
  lzd_random rng;

  // tready pattern: high with this chance, held low for up to `stall_max` cycles otherwise
  int ready_percent;
  int stall_max;
  bit stall;

  // nothing is checked while set (core reset)
  bit ignore;

  int errors;
  int position;
  int mismatches;
  bit partial_seen;
  int packets_done;
  int error_packets_done;
  longint bytes_done;
  longint cycle;
  int stall_left;

  bit valid_sample;
  logic [127:0] data_sample;
  logic [15:0] keep_sample;
  logic last_sample;
  logic user_sample;

  // beat on offer at the last edge and not taken
  bit offered;
  logic [127:0] offered_data;
  logic [15:0] offered_keep;
  logic offered_last;
  logic offered_user;

  initial begin
    tready = 0;
    rng = new(64'd2);
    ready_percent = 100;
    stall_max = 1;
    stall = 0;
    ignore = 1;
    errors = 0;
    position = 0;
    mismatches = 0;
    packets_done = 0;
    error_packets_done = 0;
    bytes_done = 0;
    cycle = 0;
    stall_left = 0;
    valid_sample = 0;
    data_sample = '0;
    keep_sample = '0;
    last_sample = 0;
    user_sample = 0;
    offered = 0;
    offered_data = '0;
    offered_keep = '0;
    offered_last = 0;
    offered_user = 0;
  end

  function automatic void seed(bit [63:0] value);
    rng = new(value);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL output at %0t ps, cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic void expect_packet(lzd_packet packet);
    expected.push_back(packet);
  endfunction

  function automatic int outstanding();
    return expected.size();
  endfunction

  // forget the packets in flight (core reset)
  function automatic void flush();
    expected.delete();
    position = 0;
    partial_seen = 0;
    offered = 0;
  endfunction

  function automatic bit contiguous(logic [15:0] keep);
    return ((keep + 16'd1) & keep) == 16'd0;
  endfunction

  function automatic void take_beat();
    lzd_packet packet;
    int count;
    count = $countones(keep_sample);
    bytes_done += count;
    if (expected.size() == 0) begin
      fail($sformatf("beat with no packet expected (tkeep %h, tlast %b)", keep_sample, last_sample));
      return;
    end
    packet = expected[0];

    // framing of the beat
    // only an error packet's last data beat may be partial, and the error beat must follow it
    if (partial_seen && !(last_sample && keep_sample == 16'h0000))
      fail($sformatf("%s: a beat follows a partial beat (tkeep %h, tlast %b)", packet.name, keep_sample, last_sample));
    if (!last_sample && keep_sample != 16'hFFFF) begin
      if (!packet.error || !contiguous(keep_sample) || keep_sample == 16'h0000)
        fail($sformatf("%s: beat before tlast has tkeep %h", packet.name, keep_sample));
      partial_seen = 1;
    end
    if (!last_sample && user_sample)
      fail($sformatf("%s: tuser set before the last beat", packet.name));
    if (last_sample && !contiguous(keep_sample))
      fail($sformatf("%s: last beat has tkeep %h, not contiguous from bit 0", packet.name, keep_sample));

    // bytes against the model's output
    for (int lane = 0; lane < 16; lane++) begin
      if (keep_sample[lane]) begin
        if (position >= packet.out_max) begin
          if (position == packet.out_max)
            fail($sformatf("%s: byte %0d beyond the %0d expected", packet.name, position, packet.out_max));
        end else if (data_sample[lane * 8 +: 8] !== packet.expected[position]) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: byte %0d is %h, expected %h", packet.name, position,
                           data_sample[lane * 8 +: 8], packet.expected[position]));
        end
        position++;
      end
    end

    if (last_sample) begin
      if (packet.error) begin
        if (user_sample !== 1'b1) fail($sformatf("%s: tuser is 0 on the last beat of a stream with an error", packet.name));
        if (keep_sample != 16'h0000) fail($sformatf("%s: last beat of a stream with an error has tkeep %h", packet.name, keep_sample));
        if (position < packet.out_min || position > packet.out_max)
          fail($sformatf("%s: %0d bytes out, expected %0d to %0d", packet.name, position, packet.out_min, packet.out_max));
        error_packets_done++;
      end else begin
        if (user_sample !== 1'b0) fail($sformatf("%s: tuser is 1 on a stream without error", packet.name));
        if (position != packet.out_max)
          fail($sformatf("%s: %0d bytes out, expected %0d", packet.name, position, packet.out_max));
        if (keep_sample == 16'h0000 && position != 0)
          fail($sformatf("%s: last beat is empty on a stream without error", packet.name));
      end
      void'(expected.pop_front());
      packets_done++;
      position = 0;
      mismatches = 0;
      partial_seen = 0;
    end
  endfunction

  always @(negedge clk) begin
    cycle++;
    valid_sample = tvalid;
    data_sample = tdata;
    keep_sample = tkeep;
    last_sample = tlast;
    user_sample = tuser;
  end

  always @(posedge clk) begin
    if (ignore) begin
      offered = 0;
    end else begin
      // a beat on offer must stay unchanged until it is taken
      if (offered) begin
        if (!valid_sample) begin
          fail("tvalid fell before the beat was taken");
        end else begin
          if (keep_sample != offered_keep || last_sample != offered_last || user_sample != offered_user)
            fail("beat changed while it waited for tready");
          for (int lane = 0; lane < 16; lane++)
            if (offered_keep[lane] && data_sample[lane * 8 +: 8] != offered_data[lane * 8 +: 8])
              fail($sformatf("byte lane %0d changed while the beat waited for tready", lane));
        end
      end
      offered = valid_sample && !tready;
      offered_data = data_sample;
      offered_keep = keep_sample;
      offered_last = last_sample;
      offered_user = user_sample;
      if (valid_sample && tready) take_beat();
    end

    // next tready
    if (stall) begin
      tready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      tready <= 1'b0;
    end else if (ready_percent < 100 && !rng.chance(ready_percent)) begin
      stall_left = rng.between(0, stall_max - 1);
      tready <= 1'b0;
    end else begin
      tready <= 1'b1;
    end
  end

endmodule
