module vt_share_bad (
  input  wire a,
  output wire y
);

  wire n0;

  INVx1_ASAP7_75t_SL u0 (.A(a), .Y(n0));
  INVx1_ASAP7_75t_R u1 (.A(n0), .Y(y));

endmodule
