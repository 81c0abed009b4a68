// Probability table

module lzd_prob_table (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear_start,
  input  logic abort,
  output logic clear_busy,
  input  logic read_valid,
  input  logic [12:0] read_index,
  output logic [10:0] prob,
  input  logic update_valid,
  input  logic [10:0] update_prob
);

  // 999 rows of eight probabilities, row r in SRAM r % 4 at address r / 4
  localparam int CLEAR_STEPS = 250;
  localparam logic [15:0] PROB_INIT = 16'd1024;

  logic [7:0] clear_address;
  logic [9:0] read_row;
  logic [2:0] read_slot;
  logic select_active;
  logic [127:0] held_row;
  logic write_pending;
  logic [9:0] write_row;
  logic [2:0] write_slot;
  logic [10:0] write_prob;
  logic [127:0] merged_row;
  logic [127:0] fresh_row;
  logic [127:0] current_row;
  logic bypass;
  logic held_clock;
  logic [3:0] sram_enable;
  logic [3:0] sram_write;
  logic [7:0] sram_address [4];
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data [4];

  // clear the table, four rows a cycle
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      clear_busy <= 1'b0;
      clear_address <= 8'd0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_address <= 8'd0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'(CLEAR_STEPS - 1)) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // track the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_active <= 1'b0;
    end else begin
      select_active <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_row <= read_index[12:3];
      read_slot <= read_index[2:0];
    end
  end

  // take the updated probability for write-back in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      write_row <= read_row;
      write_slot <= read_slot;
      write_prob <= update_prob;
    end
  end

  // merge the update into the held row
  // Select each slot by comparison, not by a variable part-select write.
  // Synthesis turns that write into a part-select at a negative offset,
  // which the simulator reads at offset zero, so the netlist misplaced it.
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      if (write_slot == 3'(slot)) begin
        merged_row[slot * 16 +: 16] = {5'd0, write_prob};
      end else begin
        merged_row[slot * 16 +: 16] = held_row[slot * 16 +: 16];
      end
    end
  end

  // The read of the next decision is issued before the write-back of this
  // one, so a read of the same row takes the merged row instead of the SRAM.
  assign bypass = write_pending && (read_row == write_row);
  assign fresh_row = sram_read_data[read_row[1:0]];
  assign current_row = bypass ? merged_row : fresh_row;

  // hold the row for read-modify-write
  lzd_clock_gate u_held_gate (
    .clk(clk),
    .enable(select_active),
    .scan_en(scan_en),
    .gated_clk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_row <= current_row;
    prob <= current_row[read_slot * 16 +: 11];
  end

  // drive the SRAM ports
  assign sram_write_data = clear_busy ? {8{PROB_INIT}} : merged_row;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      sram_enable[bank] = clear_busy
                        || (write_pending && write_row[1:0] == 2'(bank))
                        || (read_valid && read_index[4:3] == 2'(bank));
      sram_write[bank] = clear_busy || write_pending;
      if (clear_busy) begin
        sram_address[bank] = clear_address;
      end else if (write_pending) begin
        sram_address[bank] = write_row[9:2];
      end else begin
        sram_address[bank] = read_index[12:5];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_sram
    lzd_sram_256x128 u_sram (
      .clk(clk),
      .enable(sram_enable[bank]),
      .write(sram_write[bank]),
      .address(sram_address[bank]),
      .write_data(sram_write_data),
      .read_data(sram_read_data[bank])
    );
  end

  // The decision loop never reads in a cycle that writes.
  // Check only once a reset has reached the table. Before that, a random
  // start state can hold a pending write and a read together.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      read_port_free: assert (!(read_valid && (write_pending || clear_busy)));
    end
  end

endmodule
