// Range decoder

module lzd_range_decoder import lzd_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [SIZE_W-1:0] packed_size,
  input  logic stop,
  input  logic in_valid,
  input  logic [7:0] in_data,
  output logic in_ready,
  output logic ready,
  output logic start_error,
  output logic byte_ok,
  input  logic [10:0] prob,
  input  logic multiply,
  input  logic decide,
  input  logic direct,
  output logic bit_value,
  output logic [10:0] new_prob,
  output logic overrun,
  output logic finished
);

  logic active;
  logic [SIZE_W-1:0] to_take;
  logic [7:0] head;
  logic [7:0] tail;
  logic [1:0] fill;
  logic [2:0] start_count;
  logic [31:0] range_q;
  logic [31:0] code_q;
  logic [31:0] bound;
  logic starting;
  logic push;
  logic pop;
  logic need_byte;
  logic [32:0] code_minus_bound;
  logic [31:0] range_minus_bound;
  logic [31:0] half_range;
  logic [32:0] code_minus_half;
  logic decide_bit;
  logic direct_bit;
  logic [31:0] decide_range;
  logic [31:0] decide_code;
  logic [31:0] direct_code;
  logic decide_need;
  logic direct_need;
  logic [31:0] range_next;
  logic [31:0] code_next;
  logic [10:0] prob_up;
  logic [10:0] prob_down;

  // buffer two packed bytes
  assign starting = active && start_count != 3'd0;
  assign in_ready = active && fill != 2'd2 && to_take != '0;
  assign push = in_valid && in_ready;
  assign byte_ok = fill != 2'd0 || to_take == '0;
  assign pop = fill != 2'd0 && (starting || ((decide || direct) && need_byte));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      fill <= 2'd0;
      start_count <= 3'd0;
      to_take <= '0;
    end else if (start) begin
      active <= 1'b1;
      fill <= 2'd0;
      start_count <= 3'd5;
      to_take <= packed_size;
    end else begin
      if (stop) begin
        active <= 1'b0;
      end
      fill <= fill + {1'b0, push} - {1'b0, pop};
      if (starting && fill != 2'd0) begin
        start_count <= start_count - 3'd1;
      end
      if (push) begin
        to_take <= to_take - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && (fill == 2'd0 || (fill == 2'd1 && pop))) begin
      head <= in_data;
    end else if (pop && fill == 2'd2) begin
      head <= tail;
    end
    if (push && fill == 2'd1 && !pop) begin
      tail <= in_data;
    end
  end

  // check the start bytes
  assign ready = active && start_count == 3'd0;
  assign start_error = starting && start_count == 3'd5 && fill != 2'd0 && head != 8'd0;

  // B: multiply for the bound
  always_ff @(posedge clk) begin
    if (multiply) begin
      bound <= {11'd0, range_q[31:11]} * {21'd0, prob};
    end
  end

  // C: compare, update and normalize
  assign code_minus_bound = {1'b0, code_q} - {1'b0, bound};
  assign range_minus_bound = range_q - bound;
  assign decide_bit = !code_minus_bound[32];
  assign decide_range = decide_bit ? range_minus_bound : bound;
  assign decide_code = decide_bit ? code_minus_bound[31:0] : code_q;
  assign decide_need = decide_range[31:24] == 8'd0;

  // decide a direct bit
  assign half_range = {1'b0, range_q[31:1]};
  assign code_minus_half = {1'b0, code_q} - {1'b0, half_range};
  assign direct_bit = !code_minus_half[32];
  assign direct_code = direct_bit ? code_minus_half[31:0] : code_q;
  assign direct_need = range_q[31:25] == 7'd0;

  assign bit_value = direct ? direct_bit : decide_bit;
  assign need_byte = direct ? direct_need : decide_need;
  assign overrun = ((decide || direct) && need_byte && fill == 2'd0)
                 || (starting && fill == 2'd0 && to_take == '0);

  always_comb begin
    if (direct) begin
      range_next = direct_need ? {half_range[23:0], 8'd0} : half_range;
      code_next = direct_need ? {direct_code[23:0], head} : direct_code;
    end else begin
      range_next = decide_need ? {decide_range[23:0], 8'd0} : decide_range;
      code_next = decide_need ? {decide_code[23:0], head} : decide_code;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      range_q <= 32'hFFFF_FFFF;
    end else if (decide || direct) begin
      range_q <= range_next;
    end
    if (starting && fill != 2'd0) begin
      code_q <= {code_q[23:0], head};
    end else if (decide || direct) begin
      code_q <= code_next;
    end
  end

  // update the probability
  assign prob_up = prob + 11'((12'd2048 - {1'b0, prob}) >> 5);
  assign prob_down = prob - {5'd0, prob[10:5]};
  assign new_prob = decide_bit ? prob_down : prob_up;

  // check the chunk end
  assign finished = code_q == 32'd0 && fill == 2'd0 && to_take == '0;

endmodule
