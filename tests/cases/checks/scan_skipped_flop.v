// Chain of four scan flops whose third is left out of the chain
module scan_skipped_flop (clk, rst_n, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  output scan_out;
  input data_in;
  output data_out;
  wire first_q;
  wire second_q;
  wire third_q;
  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(first_q));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(first_q), .SE(scan_en), .SI(first_q), .QN(second_q));
  SDFHx1_ASAP7_75t_SL third (.CLK(clk), .D(second_q), .SE(scan_en), .SI(second_q), .QN(third_q));
  SDFHx1_ASAP7_75t_R fourth (.CLK(clk), .D(third_q), .SE(scan_en), .SI(second_q), .QN(scan_out));
  INVx1_ASAP7_75t_R output_driver (.A(third_q), .Y(data_out));
endmodule
