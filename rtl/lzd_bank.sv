// History bank

module lzd_bank
  import lzd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic brd_valid,
  output logic brd_ready,
  input  logic brd_half,
  input  logic [WORD_W-1:0] brd_word,
  input  logic [SRC_W-1:0] brd_src,
  input  logic [RTAG_W-1:0] brd_tag,
  input  logic bwr_valid,
  output logic bwr_ready,
  input  logic bwr_half,
  input  logic [WORD_W-1:0] bwr_word,
  input  logic [63:0] bwr_data,
  input  logic [7:0] bwr_mask,
  input  logic [1:0] bwr_kind,
  input  logic [TAG_W-1:0] bwr_chunk,
  input  logic bwr_last,
  output logic brsp_valid,
  input  logic brsp_ready,
  output logic [SRC_W-1:0] brsp_src,
  output logic [RTAG_W-1:0] brsp_tag,
  output logic [63:0] brsp_data,
  output logic [2*TAG_W-1:0] bptr_chunk,
  output logic [2*ROWS_W-1:0] bptr_rows,
  output logic [1:0] bptr_staged
);

  localparam int READ_W = 1 + WORD_W + SRC_W + RTAG_W;
  localparam int WRITE_W = 1 + WORD_W + 64 + 8 + 2 + TAG_W + 1;
  localparam int RESPONSE_W = SRC_W + RTAG_W + 64;

  // read port register and skid entry
  logic [READ_W-1:0] read_pin;
  logic [READ_W-1:0] read_main;
  logic [READ_W-1:0] read_spare;
  logic read_valid;
  logic read_spare_valid;
  logic read_ready;
  logic read_take;
  logic read_free;
  logic read_consume;

  assign read_pin = {brd_half, brd_word, brd_src, brd_tag};
  assign read_take = brd_valid & read_ready;
  assign read_free = ~read_valid | read_consume;
  assign brd_ready = read_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_spare_valid <= 1'b0;
      read_ready <= 1'b0;
    end else if (read_free) begin
      read_valid <= read_spare_valid | read_take;
      read_spare_valid <= 1'b0;
      read_ready <= 1'b1;
    end else begin
      read_spare_valid <= read_spare_valid | read_take;
      read_ready <= ~(read_spare_valid | read_take);
    end
  end

  // Keep the pin on the last mux level into the port register.
  always_ff @(posedge clk) begin
    if (read_free && !read_spare_valid) begin
      read_main <= read_pin;
    end else if (read_free) begin
      read_main <= read_spare;
    end
    if (!read_free && !read_spare_valid) begin
      read_spare <= read_pin;
    end
  end

  // write port register and skid entry
  logic [WRITE_W-1:0] write_pin;
  logic [WRITE_W-1:0] write_main;
  logic [WRITE_W-1:0] write_spare;
  logic write_valid;
  logic write_spare_valid;
  logic write_ready;
  logic write_take;
  logic write_free;
  logic write_consume;

  assign write_pin = {bwr_half, bwr_word, bwr_data, bwr_mask, bwr_kind, bwr_chunk, bwr_last};
  assign write_take = bwr_valid & write_ready;
  assign write_free = ~write_valid | write_consume;
  assign bwr_ready = write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_spare_valid <= 1'b0;
      write_ready <= 1'b0;
    end else if (write_free) begin
      write_valid <= write_spare_valid | write_take;
      write_spare_valid <= 1'b0;
      write_ready <= 1'b1;
    end else begin
      write_spare_valid <= write_spare_valid | write_take;
      write_ready <= ~(write_spare_valid | write_take);
    end
  end

  always_ff @(posedge clk) begin
    if (write_free && !write_spare_valid) begin
      write_main <= write_pin;
    end else if (write_free) begin
      write_main <= write_spare;
    end
    if (!write_free && !write_spare_valid) begin
      write_spare <= write_pin;
    end
  end

  // request fields
  logic read_half;
  logic [WORD_W-1:0] read_word;
  logic [SRC_W-1:0] read_src;
  logic [RTAG_W-1:0] read_tag;
  logic [ROW_W-1:0] read_row;

  assign {read_half, read_word, read_src, read_tag} = read_main;
  assign read_row = read_word[WORD_W-1:1];

  logic write_half;
  logic [WORD_W-1:0] write_word;
  logic [63:0] write_data;
  logic [7:0] write_mask;
  logic [1:0] write_kind;
  logic [TAG_W-1:0] write_chunk;
  logic write_last;
  logic [ROW_W-1:0] write_row;

  assign {write_half, write_word, write_data, write_mask, write_kind, write_chunk, write_last} = write_main;
  assign write_row = write_word[WORD_W-1:1];

  // slot state, row assembly, pending row write and read buffer, one set per half
  logic [TAG_W-1:0] slot_chunk [2];
  logic [ROWS_W-1:0] slot_rows [2];
  logic slot_staged [2];

  logic assembly_valid [2];
  logic assembly_close [2];
  logic assembly_last [2];
  logic [1:0] assembly_kind [2];
  logic [ROW_W-1:0] assembly_row [2];
  logic [127:0] assembly_data [2];
  logic [15:0] assembly_mask [2];

  logic pending_valid [2];
  logic pending_last [2];
  logic [1:0] pending_kind [2];
  logic [ROW_W-1:0] pending_row [2];
  logic [127:0] pending_data [2];

  logic buffer_valid [2];
  logic [ROW_W-1:0] buffer_row [2];
  logic [127:0] buffer_data [2];
  logic fill_pending [2];
  logic prefer_read [2];

  logic [127:0] sram_read_data [2];
  logic sram_enable [2];
  logic sram_write [2];
  logic [ROW_W-1:0] sram_address [2];

  // response stage (SRAM access cycle)
  logic stage_valid;
  logic stage_hit;
  logic stage_half;
  logic stage_high;
  logic [SRC_W-1:0] stage_src;
  logic [RTAG_W-1:0] stage_tag;

  // response queue behind the port register
  logic [RESPONSE_W-1:0] queue_entry [2];
  logic queue_read;
  logic queue_write;
  logic [1:0] queue_fill;
  logic response_valid;
  logic [RESPONSE_W-1:0] response_data;

  // read arbitration
  logic read_hit;
  logic read_room;
  logic read_ask;
  logic read_want [2];
  logic read_go [2];
  logic write_go [2];

  assign read_hit = buffer_valid[read_half] && (buffer_row[read_half] == read_row);
  assign read_room = ~queue_fill[1] & ~(queue_fill[0] & stage_valid);
  assign read_ask = read_valid & read_room;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      read_want[half] = read_ask && !read_hit && (read_half == half[0]);
      write_go[half] = pending_valid[half] && (!read_want[half] || !prefer_read[half]);
      read_go[half] = read_want[half] && !write_go[half];
    end
  end

  assign read_consume = read_ask & (read_hit | read_go[read_half]);

  // write decode
  logic write_staging;
  logic write_match;
  logic write_drop;
  logic write_restage;
  logic [127:0] write_row_data;
  logic [15:0] write_row_mask;
  logic write_same_row;
  logic write_needs_move;
  logic pending_free [2];
  logic write_accept;

  assign write_staging = write_kind != KIND_OUTPUT;
  assign write_match = write_chunk == slot_chunk[write_half];
  assign write_drop = ~write_staging & ~write_match;
  assign write_restage = write_staging & ~write_match;
  assign write_row_data = write_word[0] ? {write_data, 64'd0} : {64'd0, write_data};
  assign write_row_mask = write_word[0] ? {write_mask, 8'd0} : {8'd0, write_mask};
  assign write_same_row = assembly_valid[write_half] && !assembly_close[write_half] && (assembly_row[write_half] == write_row);
  assign write_needs_move = assembly_valid[write_half] && !write_same_row;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      pending_free[half] = !pending_valid[half] || write_go[half];
    end
  end

  assign write_accept = write_valid & (write_drop | write_restage | ~write_needs_move | pending_free[write_half]);
  assign write_consume = write_accept;

  // merge of the incoming word into the assembled row
  logic [127:0] merged_data;
  logic [15:0] merged_mask;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      merged_data[8*index +: 8] = write_row_mask[index] ? write_row_data[8*index +: 8] : assembly_data[write_half][8*index +: 8];
    end
    merged_mask = assembly_mask[write_half] | write_row_mask;
  end

  // per-half write actions
  logic incoming [2];
  logic restage [2];
  logic merge [2];
  logic move [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      incoming[half] = write_accept && !write_drop && (write_half == half[0]);
      restage[half] = incoming[half] && write_restage;
      merge[half] = incoming[half] && !write_restage && write_same_row;
      move[half] = !restage[half] && assembly_valid[half] && pending_free[half]
        && (assembly_close[half] || (incoming[half] && write_needs_move));
    end
  end

  // assembly, pending write and slot state
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (!rst_n) begin
        assembly_valid[half] <= 1'b0;
        assembly_close[half] <= 1'b0;
        pending_valid[half] <= 1'b0;
        slot_chunk[half] <= '0;
        slot_rows[half] <= '0;
        slot_staged[half] <= 1'b0;
      end else begin
        // start a row, merge into it, or hand it to the pending write
        if (incoming[half] && !merge[half]) begin
          assembly_valid[half] <= 1'b1;
          assembly_close[half] <= write_last;
        end else if (merge[half]) begin
          assembly_close[half] <= (&merged_mask) | write_last;
        end else if (move[half]) begin
          assembly_valid[half] <= 1'b0;
          assembly_close[half] <= 1'b0;
        end

        // load or retire the pending row write
        if (restage[half]) begin
          pending_valid[half] <= 1'b0;
        end else if (move[half]) begin
          pending_valid[half] <= 1'b1;
        end else if (write_go[half]) begin
          pending_valid[half] <= 1'b0;
        end

        // A new tag clears the slot's count and staged flag.
        if (restage[half]) begin
          slot_chunk[half] <= write_chunk;
          slot_rows[half] <= '0;
          slot_staged[half] <= 1'b0;
        end else if (write_go[half]) begin
          if (pending_kind[half] != KIND_STAGE_PACKED && {1'b0, pending_row[half]} == slot_rows[half]) begin
            slot_rows[half] <= {1'b0, pending_row[half]} + 1'b1;
          end
          if (pending_last[half] && pending_kind[half] != KIND_OUTPUT) begin
            slot_staged[half] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (incoming[half] && !merge[half]) begin
        assembly_row[half] <= write_row;
        assembly_data[half] <= write_row_data;
        assembly_mask[half] <= write_row_mask;
        assembly_kind[half] <= write_kind;
        assembly_last[half] <= write_last;
      end else if (merge[half]) begin
        assembly_data[half] <= merged_data;
        assembly_mask[half] <= merged_mask;
        assembly_last[half] <= write_last;
      end
      if (move[half]) begin
        pending_row[half] <= assembly_row[half];
        pending_data[half] <= assembly_data[half];
        pending_kind[half] <= assembly_kind[half];
        pending_last[half] <= assembly_last[half];
      end
    end
  end

  // read buffer, kept coherent with row writes
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (!rst_n) begin
        buffer_valid[half] <= 1'b0;
        fill_pending[half] <= 1'b0;
        prefer_read[half] <= 1'b0;
      end else begin
        if (read_go[half]) begin
          buffer_valid[half] <= 1'b1;
        end
        fill_pending[half] <= read_go[half];
        // hand the port to the loser of a conflict next time
        if (read_want[half] && pending_valid[half]) begin
          prefer_read[half] <= write_go[half];
        end
      end
    end
  end

  // A row write that meets a fill of the same row wins, because it is the newer data.
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (read_go[half]) begin
        buffer_row[half] <= read_row;
      end
      if (write_go[half] && buffer_row[half] == pending_row[half]) begin
        buffer_data[half] <= pending_data[half];
      end else if (fill_pending[half]) begin
        buffer_data[half] <= sram_read_data[half];
      end
    end
  end

  // SRAMs, one slot each
  for (genvar half = 0; half < 2; half++) begin : g_sram
    assign sram_enable[half] = read_go[half] | write_go[half];
    assign sram_write[half] = write_go[half];
    assign sram_address[half] = write_go[half] ? pending_row[half] : read_row;

    lzd_sram_256x128 u_sram (
      .clk(clk),
      .enable(sram_enable[half]),
      .write(sram_write[half]),
      .address(sram_address[half]),
      .write_data(pending_data[half]),
      .read_data(sram_read_data[half])
    );
  end

  // access stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read_consume;
    end
  end

  always_ff @(posedge clk) begin
    stage_hit <= read_hit;
    stage_half <= read_half;
    stage_high <= read_word[0];
    stage_src <= read_src;
    stage_tag <= read_tag;
  end

  logic [127:0] stage_row;
  logic [RESPONSE_W-1:0] stage_response;

  assign stage_row = stage_hit ? buffer_data[stage_half] : sram_read_data[stage_half];
  assign stage_response = {stage_src, stage_tag, stage_high ? stage_row[127:64] : stage_row[63:0]};

  // Response port register. The queue fill is a thermometer code (00, 01, 11), so that
  // brsp_ready only selects between two next states made ahead, without an adder behind it.
  logic queue_nonempty;
  logic [RESPONSE_W-1:0] next_data;
  logic next_valid;
  logic ready_push;
  logic held_push;
  logic held_pop;
  logic ready_read;
  logic ready_write;
  logic [1:0] ready_fill;
  logic held_valid;
  logic held_read;
  logic held_write;
  logic [1:0] held_fill;
  logic [RESPONSE_W-1:0] held_data;

  assign queue_nonempty = queue_fill[0];
  assign next_data = queue_nonempty ? queue_entry[queue_read] : stage_response;
  assign next_valid = queue_nonempty | stage_valid;

  // taken: the port register loads the queue head, or the stage when the queue is empty
  assign ready_push = stage_valid & queue_nonempty;
  assign ready_read = queue_read ^ queue_nonempty;
  assign ready_write = queue_write ^ ready_push;
  assign ready_fill = ready_push ? queue_fill : {1'b0, queue_fill[1]};

  // held: the port register keeps its response, or loads one if it was empty
  assign held_pop = ~response_valid & queue_nonempty;
  assign held_push = stage_valid & (response_valid | queue_nonempty);
  assign held_valid = response_valid | next_valid;
  assign held_read = queue_read ^ held_pop;
  assign held_write = queue_write ^ held_push;
  assign held_fill = (held_push == held_pop) ? queue_fill : held_push ? {queue_fill[0], 1'b1} : {1'b0, queue_fill[1]};
  assign held_data = response_valid ? response_data : next_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      queue_fill <= 2'b00;
    end else begin
      response_valid <= brsp_ready ? next_valid : held_valid;
      queue_read <= brsp_ready ? ready_read : held_read;
      queue_write <= brsp_ready ? ready_write : held_write;
      queue_fill <= brsp_ready ? ready_fill : held_fill;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= brsp_ready ? next_data : held_data;
    if (stage_valid) begin
      queue_entry[queue_write] <= stage_response;
    end
  end

  assign brsp_valid = response_valid;
  assign {brsp_src, brsp_tag, brsp_data} = response_data;

  // pointer reports
  assign bptr_chunk = {slot_chunk[1], slot_chunk[0]};
  assign bptr_rows = {slot_rows[1], slot_rows[0]};
  assign bptr_staged = {slot_staged[1], slot_staged[0]};

endmodule
