// Valid output from a flop that no reset reaches
module unreset_valid (clk, rst_n, in_valid, in_ready, out_valid, out_ready);
  input clk;
  input rst_n;
  input in_valid;
  output in_ready;
  input out_ready;
  output out_valid;
  wire held_qn;
  wire next;
  wire ready_qn;
  wire ready_next;
  OR2x2_ASAP7_75t_R hold (.A(in_valid), .B(held_qn), .Y(next));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(next), .QN(held_qn));
  INVx1_ASAP7_75t_L valid_driver (.A(held_qn), .Y(out_valid));
  AND2x2_ASAP7_75t_R ready_reset (.A(rst_n), .B(out_ready), .Y(ready_next));
  DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(clk), .D(ready_next), .QN(ready_qn));
  INVx1_ASAP7_75t_R ready_driver (.A(ready_qn), .Y(in_ready));
endmodule
