// Output drain unit bench

module tb_drain
  import lzd_pkg::*;
#(
  parameter int LANE_COUNT = 8,
  parameter int PACKETS = 120
);

  localparam int SLOT_COUNT = 2 * LANE_COUNT;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic desc_valid = 1'b0;
  logic desc_ready;
  logic desc_end = 1'b0;
  logic [SLOT_W-1:0] desc_slot = '0;
  logic [SIZE_W-1:0] desc_size = '0;
  logic desc_error = 1'b0;
  logic [3:0] desc_code = '0;
  logic [SLOT_COUNT*ROWS_W-1:0] slot_rows;
  logic [SLOT_COUNT-1:0] slot_complete;
  logic [SLOT_COUNT-1:0] slot_aborted;
  logic [SLOT_COUNT*4-1:0] slot_code;
  logic [SLOT_COUNT*4-1:0] slot_source;
  logic drained_valid;
  logic [SLOT_W-1:0] drained_slot;
  logic read_valid;
  logic read_ready = 1'b0;
  logic [SLOT_W-1:0] read_slot;
  logic [WORD_W-1:0] read_word;
  logic [RTAG_W-1:0] read_tag;
  logic response_valid = 1'b0;
  logic [63:0] response_data = '0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic beat_valid;
  logic [4:0] beat_bytes;
  logic beat_last;
  logic beat_error;
  logic error_valid;
  logic [3:0] error_source;
  logic [3:0] error_code;
  logic busy;

  lzd_drain #(
    .LANE_COUNT(LANE_COUNT)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_slot(read_slot),
    .read_word(read_word),
    .read_tag(read_tag),
    .response_valid(response_valid),
    .response_data(response_data),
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
    .busy(busy)
  );

  int errors = 0;

  task automatic fail_check(input string text);
    errors++;
    $display("FAIL %0t: %s", $time, text);
  endtask

  // ---------------------------------------------------------------------------
  // packets

  typedef enum int { CLEAN, PARSER_ERROR, ABORT, TWO_FAULTS } mode_t;

  typedef struct {
    int first_chunk;
    int chunks;
    mode_t mode;
    int failed;
    int code;
    int source;
  } packet_t;

  typedef struct {
    int packet;
    int size;
    int abort_rows;
    int code;
    int source;
  } chunk_t;

  packet_t packets [$];
  chunk_t chunks [$];
  byte unsigned content [$];

  function automatic void build();
    for (int index = 0; index < PACKETS; index++) begin
      packet_t packet;
      packet.first_chunk = chunks.size();
      packet.chunks = $urandom_range(0, 5);
      packet.mode = CLEAN;
      packet.failed = -1;
      packet.code = 0;
      packet.source = 0;
      if (index > 2 && $urandom_range(0, 3) == 0) begin
        packet.mode = mode_t'($urandom_range(1, 3));
      end
      if (packet.chunks == 0 && packet.mode != PARSER_ERROR) begin
        packet.mode = CLEAN;
      end
      if (packet.chunks < 2 && packet.mode == TWO_FAULTS) begin
        packet.mode = ABORT;
      end
      for (int chunk = 0; chunk < packet.chunks; chunk++) begin
        chunk_t entry;
        entry.packet = index;
        entry.size = (chunk == packet.chunks - 1) ? $urandom_range(1, 4096) : 4096;
        if ($urandom_range(0, 5) == 0 && chunk == packet.chunks - 1) begin
          entry.size = $urandom_range(0, 1) ? 16 * $urandom_range(1, 256) : $urandom_range(1, 20);
        end
        entry.abort_rows = -1;
        entry.code = 0;
        entry.source = 0;
        chunks.push_back(entry);
        for (int offset = 0; offset < 4096; offset++) begin
          content.push_back(8'($urandom));
        end
      end
      if (packet.mode == PARSER_ERROR || packet.chunks == 0) begin
        // the parser's fault entry, or the empty entry of a packet without chunks
        chunk_t entry;
        entry.packet = index;
        entry.size = 0;
        entry.abort_rows = packet.mode == PARSER_ERROR ? 0 : -1;
        entry.code = 0;
        entry.source = 0;
        if (packet.mode == PARSER_ERROR) begin
          packet.code = $urandom_range(1, 11);
          packet.source = 15;
          entry.code = packet.code;
          entry.source = 15;
        end
        chunks.push_back(entry);
        for (int offset = 0; offset < 4096; offset++) begin
          content.push_back(8'($urandom));
        end
        packet.chunks++;
      end else if (packet.mode == ABORT || packet.mode == TWO_FAULTS) begin
        int failed = packet.first_chunk + $urandom_range(0, packet.chunks - 1);
        if (packet.mode == TWO_FAULTS) begin
          failed = packet.first_chunk + $urandom_range(0, packet.chunks - 2);
          chunks[failed + 1].abort_rows = $urandom_range(0, 3);
          chunks[failed + 1].code = 9;
          chunks[failed + 1].source = 1;
        end
        chunks[failed].abort_rows = $urandom_range(0, (chunks[failed].size + 15) / 16);
        chunks[failed].code = $urandom_range(6, 8);
        chunks[failed].source = $urandom_range(0, LANE_COUNT - 1);
        packet.failed = failed;
        packet.code = chunks[failed].code;
        packet.source = chunks[failed].source;
      end
      packets.push_back(packet);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // slot table and window around the drain

  int table_chunk [SLOT_COUNT];
  int table_rows [SLOT_COUNT];
  bit table_complete [SLOT_COUNT];
  bit table_aborted [SLOT_COUNT];
  bit table_drained [SLOT_COUNT];
  int table_code [SLOT_COUNT];
  int table_source [SLOT_COUNT];
  int write_timer [SLOT_COUNT];
  int write_pace [SLOT_COUNT];

  always_comb begin
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      slot_rows[slot*ROWS_W +: ROWS_W] = ROWS_W'(table_rows[slot]);
      slot_complete[slot] = table_complete[slot];
      slot_aborted[slot] = table_aborted[slot];
      slot_code[slot*4 +: 4] = 4'(table_code[slot]);
      slot_source[slot*4 +: 4] = 4'(table_source[slot]);
    end
  end

  typedef struct {
    int due;
    logic [63:0] data;
  } response_t;

  response_t responses [$];
  int cycle = 0;
  int next_desc = 0;
  int next_packet_end = 0;
  int pushed_chunks = 0;

  // abort a chunk and the younger chunks of its packet
  task automatic abort_chunk(input int chunk);
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      if (table_chunk[slot] >= chunk && table_chunk[slot] >= 0 && !table_drained[slot]
          && chunks[table_chunk[slot]].packet == chunks[chunk].packet) begin
        if (!table_aborted[slot] && table_chunk[slot] == chunk) begin
          table_code[slot] = chunks[chunk].code;
          table_source[slot] = chunks[chunk].source;
        end
        table_aborted[slot] = 1;
      end
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    response_valid <= 1'b0;
    if (rst_n) begin
      read_ready = $urandom_range(0, 2) != 0;
      m_axis_tready = $urandom_range(0, 3) != 0;

      // reads: check the grant rule, answer in order after a delay
      if (read_valid && read_ready) begin
        automatic int slot = read_slot;
        automatic response_t response;
        if (int'(read_word) / 2 >= table_rows[slot]) begin
          fail_check($sformatf("read of slot %0d word %0d beyond %0d rows", slot, read_word, table_rows[slot]));
        end
        if (table_drained[slot]) begin
          fail_check("read of a drained slot");
        end
        for (int lane = 0; lane < 8; lane++) begin
          response.data[lane*8 +: 8] = content[table_chunk[slot] * 4096 + read_word * 8 + lane];
        end
        response.due = cycle + $urandom_range(8, 14);
        if (responses.size() != 0 && responses[$].due > response.due) begin
          response.due = responses[$].due;
        end
        responses.push_back(response);
      end
      if (responses.size() != 0 && responses[0].due <= cycle) begin
        response_t response;
        response = responses.pop_front();
        response_valid <= 1'b1;
        response_data <= response.data;
      end

      // drained marks
      if (drained_valid) begin
        automatic int slot = drained_slot;
        if (!table_complete[slot] && !table_aborted[slot]) begin
          fail_check($sformatf("slot %0d drained before it settled", slot));
        end
        if (responses.size() != 0 && !table_aborted[slot]) begin
          fail_check("slot drained with reads in flight");
        end
        table_drained[slot] = 1;
      end

      // write rows of allocated chunks and settle them
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        automatic int chunk = table_chunk[slot];
        if (chunk >= 0 && !table_drained[slot] && !table_complete[slot] && !table_aborted[slot]) begin
          if (write_timer[slot] > 0) begin
            write_timer[slot]--;
          end else begin
            automatic int rows = (chunks[chunk].size + 15) / 16;
            if (chunks[chunk].abort_rows >= 0 && table_rows[slot] >= chunks[chunk].abort_rows) begin
              abort_chunk(chunk);
            end else if (table_rows[slot] < rows) begin
              table_rows[slot] += $urandom_range(1, 3);
              write_timer[slot] = $urandom_range(0, write_pace[slot]);
              if (table_rows[slot] >= rows) begin
                // the lane's end of chunk can come well after its last row
                table_rows[slot] = rows;
                write_timer[slot] = $urandom_range(0, 80);
              end
            end else begin
              table_complete[slot] = 1;
            end
          end
        end
      end

    end
  end

  // Present descriptors on the rising edge, where their handshake is judged.
  always @(posedge clk) begin
    if (rst_n) begin
      if (desc_valid && desc_ready) begin
        desc_valid <= 1'b0;
      end
      if ((!desc_valid || desc_ready) && next_packet_end < packets.size() && $urandom_range(0, 2) == 0) begin
        automatic packet_t packet = packets[next_packet_end];
        if (next_desc < packet.first_chunk + packet.chunks) begin
          automatic int slot = next_desc % SLOT_COUNT;
          if (table_drained[slot]) begin
            table_chunk[slot] = next_desc;
            table_rows[slot] = 0;
            table_complete[slot] = 0;
            table_aborted[slot] = 0;
            table_drained[slot] = 0;
            table_code[slot] = 0;
            table_source[slot] = 0;
            write_timer[slot] = $urandom_range(0, 200);
            write_pace[slot] = $urandom_range(0, 2) == 0 ? 60 : 6;
            desc_valid <= 1'b1;
            desc_end <= 1'b0;
            desc_slot <= SLOT_W'(slot);
            desc_size <= SIZE_W'(chunks[next_desc].size);
            next_desc++;
          end
        end else begin
          desc_valid <= 1'b1;
          desc_end <= 1'b1;
          desc_error <= packet.mode == PARSER_ERROR;
          desc_code <= 4'(packet.code);
          next_packet_end++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // output checks

  int out_packet = 0;
  int out_bytes = 0;
  int counted_bytes = 0;
  int counted_streams = 0;
  int counted_errors = 0;
  int records = 0;
  bit saw_error_beat = 0;

  function automatic int packet_bytes_before(input int packet, input int chunk);
    int total = 0;
    for (int index = packets[packet].first_chunk; index < chunk; index++) begin
      total += chunks[index].size;
    end
    return total;
  endfunction

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      automatic packet_t packet = packets[out_packet];
      automatic int count = $countones(m_axis_tkeep);
      if (m_axis_tkeep != ((17'd1 << count) - 1)) begin
        fail_check("tkeep not contiguous");
      end
      if (!m_axis_tlast && count != 16 && packet.mode == CLEAN) begin
        fail_check("short beat before the last");
      end
      if (m_axis_tlast && m_axis_tuser && count != 0) begin
        fail_check("error beat with bytes");
      end
      if (count == 0 && !m_axis_tlast) begin
        fail_check("empty beat before the last");
      end

      // compare the bytes with the packet's chunks
      for (int index = 0; index < count; index++) begin
        automatic int position = out_bytes + index;
        automatic int chunk = packet.first_chunk;
        automatic int start = 0;
        while (chunk < packet.first_chunk + packet.chunks && position >= start + chunks[chunk].size) begin
          start += chunks[chunk].size;
          chunk++;
        end
        if (chunk >= packet.first_chunk + packet.chunks) begin
          fail_check($sformatf("packet %0d has more than its bytes", out_packet));
          break;
        end
        if (m_axis_tdata[index*8 +: 8] != content[chunk * 4096 + position - start]) begin
          fail_check($sformatf("packet %0d byte %0d", out_packet, position));
          break;
        end
      end
      out_bytes += count;

      if (m_axis_tlast) begin
        automatic int total = packet_bytes_before(out_packet, packet.first_chunk + packet.chunks);
        unique case (packet.mode)
          CLEAN: begin
            if (m_axis_tuser || out_bytes != total) begin
              fail_check($sformatf("clean packet %0d gave %0d of %0d bytes, error %0d", out_packet, out_bytes,
                                   total, m_axis_tuser));
            end
          end
          PARSER_ERROR: begin
            if (!m_axis_tuser || out_bytes != total) begin
              fail_check($sformatf("packet %0d with a parser error gave %0d bytes", out_packet, out_bytes));
            end
          end
          default: begin
            automatic int low = packet_bytes_before(out_packet, packet.failed);
            automatic int high = low + 16 * chunks[packet.failed].abort_rows;
            if (!m_axis_tuser || out_bytes < low || out_bytes > high) begin
              fail_check($sformatf("packet %0d aborted gave %0d bytes, expected %0d to %0d", out_packet, out_bytes,
                                   low, high));
            end
          end
        endcase
        out_packet++;
        out_bytes = 0;
      end
    end
  end

  // counters and the error record
  always @(posedge clk) begin
    if (rst_n && error_valid) begin
      automatic packet_t packet;
      packet = packets[counted_streams];
      if (int'(error_code) != packet.code || int'(error_source) != packet.source) begin
        fail_check($sformatf("packet %0d recorded error %0d from %0d, expected %0d from %0d", counted_streams,
                             error_code, error_source, packet.code, packet.source));
      end
      records++;
    end
    if (rst_n && beat_valid) begin
      counted_bytes += beat_bytes;
      if (beat_last) begin
        counted_streams++;
      end
      if (beat_error) begin
        counted_errors++;
      end
    end
  end

  int expected_bytes = 0;
  int expected_errors = 0;

  initial begin
    int timeout;
    build();
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      table_chunk[slot] = -1;
      table_rows[slot] = 0;
      table_complete[slot] = 1;
      table_aborted[slot] = 0;
      table_drained[slot] = 1;
      write_timer[slot] = 0;
    end
    $display("drain bench: %0d lanes, %0d packets, %0d chunks", LANE_COUNT, packets.size(), chunks.size());
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    timeout = 0;
    while (out_packet < packets.size() && timeout < 2000000) begin
      @(posedge clk);
      timeout++;
      if (timeout % 200000 == 0) begin
        $display("  %0d packets out at %0t", out_packet, $time);
      end
    end
    repeat (10) @(posedge clk);
    foreach (packets[index]) begin
      if (packets[index].mode != CLEAN) begin
        expected_errors++;
      end
    end
    if (out_packet != packets.size()) begin
      fail_check($sformatf("%0d of %0d packets out", out_packet, packets.size()));
    end
    if (counted_streams != packets.size() || counted_errors != expected_errors || records != expected_errors) begin
      fail_check($sformatf("counted %0d streams, %0d errors, %0d records", counted_streams, counted_errors, records));
    end
    if (busy) begin
      fail_check("busy after the last packet");
    end
    $display("drain bench: %0d packets, %0d with errors, %0d bytes counted", counted_streams, counted_errors,
             counted_bytes);
    if (errors == 0) begin
      $display("PASS tb_drain lanes=%0d", LANE_COUNT);
    end else begin
      $error("FAIL tb_drain lanes=%0d: %0d errors", LANE_COUNT, errors);
    end
    $finish;
  end

endmodule
