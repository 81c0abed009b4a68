// Reset synchronizer

module lzd_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic first_qn;
  logic second_qn;
  logic assert_delay;
  logic assert_out;

  // release through two flops with asynchronous set and reset
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b0),
    .RESETN(1'b1),
    .SETN(async_rst_n),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_qn),
    .RESETN(async_rst_n),
    .SETN(1'b1),
    .QN(second_qn)
  );

  // Retime the assertion too, so that every synchronous reset sees it at the same edge.
  always_ff @(posedge clk) begin
    assert_delay <= second_qn;
    assert_out <= assert_delay;
  end

  assign rst_n = ~assert_out;

endmodule
