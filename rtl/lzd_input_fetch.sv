// Input fetch

module lzd_input_fetch
  import lzd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [SIZE_W-1:0] start_packed,
  input  logic cancel,
  output logic request_valid,
  input  logic request_take,
  output logic [WORD_W-1:0] request_word,
  output logic [3:0] request_tag,
  input  logic response_valid,
  input  logic [2:0] response_tag,
  input  logic [63:0] response_data,
  output logic in_valid,
  output logic [7:0] in_data,
  input  logic in_ready,
  output logic [WORD_W:0] fetched_end,
  output logic full,
  output logic idle
);

  localparam int FIFO_WORDS = 8;

  logic active;
  logic [WORD_W:0] word_count;
  logic [WORD_W-1:0] next_word;
  logic [WORD_W:0] issued;
  logic [WORD_W:0] returned;
  logic [WORD_W:0] consumed;
  logic [2:0] byte_index;
  logic [3:0] outstanding;
  logic [FIFO_WORDS-1:0] filled;
  logic [63:0] fifo_data [FIFO_WORDS];

  logic [OFFSET_W-1:0] start_offset;
  logic [WORD_W:0] in_flight;
  logic issue;
  logic advance;
  logic pop;

  // Packed bytes sit at offsets 4096 - C to 4095.
  assign start_offset = OFFSET_W'(SIZE_W'(CHUNK_BYTES) - start_packed);

  assign in_flight = issued - consumed;
  assign request_valid = active && (issued != word_count) && (in_flight < (WORD_W + 1)'(FIFO_WORDS));
  assign request_word = next_word;
  assign request_tag = issued[3:0];
  assign issue = request_valid & request_take;
  assign advance = (returned != issued) && filled[returned[2:0]];

  assign in_valid = active && (consumed != returned);
  assign in_data = fifo_data[consumed[2:0]][8*byte_index +: 8];
  assign pop = in_valid & in_ready;

  assign full = (in_flight == (WORD_W + 1)'(FIFO_WORDS)) && (returned == issued);
  assign idle = outstanding == 4'd0;

  // pointers and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      issued <= '0;
      returned <= '0;
      consumed <= '0;
      outstanding <= 4'd0;
      filled <= '0;
      word_count <= '0;
      fetched_end <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (cancel) begin
        active <= 1'b0;
      end

      if (start) begin
        issued <= '0;
      end else if (issue) begin
        issued <= issued + 1'b1;
      end

      if (start) begin
        returned <= '0;
      end else if (advance) begin
        returned <= returned + 1'b1;
      end

      if (start) begin
        word_count <= (WORD_W + 1)'(CHUNK_BYTES / 8) - {1'b0, start_offset[OFFSET_W-1:3]};
        fetched_end <= {1'b0, start_offset[OFFSET_W-1:3]};
      end else if (advance) begin
        fetched_end <= fetched_end + 1'b1;
      end

      if (start) begin
        consumed <= '0;
      end else if (pop && byte_index == 3'd7) begin
        consumed <= consumed + 1'b1;
      end

      outstanding <= outstanding + {3'd0, issue} - {3'd0, response_valid};

      // mark words as they return, and clear a word's mark when it is asked for again
      for (int index = 0; index < FIFO_WORDS; index++) begin
        if (start) begin
          filled[index] <= 1'b0;
        end else if (response_valid && response_tag == index[2:0]) begin
          filled[index] <= 1'b1;
        end else if (issue && issued[2:0] == index[2:0]) begin
          filled[index] <= 1'b0;
        end
      end
    end
  end

  // chunk geometry and byte position
  always_ff @(posedge clk) begin
    if (start) begin
      next_word <= start_offset[OFFSET_W-1:3];
      byte_index <= start_offset[2:0];
    end else begin
      if (issue) begin
        next_word <= next_word + 1'b1;
      end
      if (pop) begin
        byte_index <= byte_index + 1'b1;
      end
    end
  end

  // word store
  always_ff @(posedge clk) begin
    if (response_valid) begin
      fifo_data[response_tag] <= response_data;
    end
  end

endmodule
