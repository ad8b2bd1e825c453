// Slice pipeline stage with most of its logic on SLVT
module l2pc_slice_pipe_stage (core_clk, scan_en, scan_in, in_valid, in_hit, out_valid, scan_out);
  input core_clk;
  input scan_en;
  input scan_in;
  input in_valid;
  input in_hit;
  output out_valid;
  output scan_out;

  wire _0100_;
  wire _0101_;
  wire _0102_;
  wire s1_valid_n;

  SDFHx1_ASAP7_75t_L \u_pipe.s1_valid$_DFF_P_  (.CLK(core_clk),
    .D(_0102_),
    .SE(scan_en),
    .SI(scan_in),
    .QN(s1_valid_n));
  NAND2xp5_ASAP7_75t_SL _1042_ (.A(in_valid),
    .B(in_hit),
    .Y(_0100_));
  INVx1_ASAP7_75t_SL _1043_ (.A(_0100_),
    .Y(_0101_));
  BUFx2_ASAP7_75t_SL _1044_ (.A(_0101_),
    .Y(_0102_));
  INVx2_ASAP7_75t_L _1045_ (.A(s1_valid_n),
    .Y(out_valid));
  BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(s1_valid_n),
    .Y(scan_out));
endmodule
