// Compressed stream source

module lzd_stream_source
  import lzd_tb_pkg::*;
(
  input  logic         clk,
  output logic         tvalid,
  output logic [127:0] tdata,
  output logic [15:0]  tkeep,
  output logic         tlast,
  input  logic         tready
);

  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
  } beat_t;

  beat_t beats[$];
  lzd_random rng;

  // idle cycles drawn after a beat is taken
  int gap_percent;
  int gap_max;

  // no new beat is offered once `beats_taken` reaches `pause_at`
  longint pause_at;

  // forget every beat not yet taken, at the next edge
  bit drop;

  longint beats_taken;
  int packets_taken;
  int gap_left;
  bit ready_sample;

  initial begin
    tvalid = 0;
    tdata = '0;
    tkeep = '0;
    tlast = 0;
    rng = new(64'd1);
    gap_percent = 0;
    gap_max = 1;
    pause_at = -1;
    drop = 0;
    beats_taken = 0;
    packets_taken = 0;
    gap_left = 0;
    ready_sample = 0;
  end

  function automatic void seed(bit [63:0] value);
    rng = new(value);
  endfunction

  function automatic void set_gaps(int percent, int longest);
    gap_percent = percent;
    gap_max = longest < 1 ? 1 : longest;
  endfunction

  // split a packet into beats, with the test's own tkeep when it gives one
  function automatic void push(lzd_packet packet);
    beat_t beat;
    int index;
    int count;
    index = 0;
    count = packet.keeps.size();
    if (count == 0) count = (packet.data.size() + 15) / 16;
    if (count == 0) count = 1;
    for (int number = 0; number < count; number++) begin
      beat.data = {rng.next(), rng.next()};
      beat.keep = '0;
      for (int lane = 0; lane < 16; lane++) begin
        bit used;
        used = packet.keeps.size() > 0 ? packet.keeps[number][lane] : index < packet.data.size();
        if (used) begin
          beat.keep[lane] = 1'b1;
          if (index < packet.data.size()) beat.data[lane * 8 +: 8] = packet.data[index];
          index++;
        end
      end
      beat.last = number == count - 1;
      beats.push_back(beat);
    end
  endfunction

  function automatic int pending();
    return beats.size();
  endfunction

  always @(negedge clk) ready_sample = tready;

  // drive one beat a cycle
  always @(posedge clk) begin
    if (tvalid && ready_sample && beats.size() > 0) begin
      if (beats[0].last) packets_taken++;
      void'(beats.pop_front());
      beats_taken++;
      gap_left = (gap_percent > 0 && rng.chance(gap_percent)) ? rng.between(1, gap_max) : 0;
    end else if (gap_left > 0) begin
      gap_left--;
    end

    if (drop) begin
      beats.delete();
      gap_left = 0;
      drop = 0;
    end

    // a beat on offer stays until it is taken
    if (beats.size() > 0 && ((tvalid && !ready_sample) || (gap_left == 0 && beats_taken != pause_at))) begin
      tvalid <= 1'b1;
      tdata <= beats[0].data;
      tkeep <= beats[0].keep;
      tlast <= beats[0].last;
    end else begin
      tvalid <= 1'b0;
      tkeep <= '0;
      tlast <= 1'b0;
    end
  end

endmodule
