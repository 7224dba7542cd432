// Two modes' worth of logic for the flow-step tests: an input path that
// is long in the main mode and short in shift, and two test inputs.
module tiny (clk, d, scan_en, test_mode, scan_in, q);
  input clk, d, scan_en, test_mode, scan_in;
  output q;
  wire d_b, n1, n2, m1, m2, m3, m4, m5, m6, qn1, qn2, t1;
  BUFx4_ASAP7_75t_R input1 (.A(d), .Y(d_b));
  BUFx2_ASAP7_75t_R b1 (.A(d_b), .Y(n1));
  BUFx2_ASAP7_75t_R b2 (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_R t0 (.A(n2), .B(test_mode), .Y(t1));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(t1), .SI(scan_in), .SE(scan_en), .QN(qn1));
  BUFx2_ASAP7_75t_R c1 (.A(n2), .Y(m1));
  BUFx2_ASAP7_75t_R c2 (.A(m1), .Y(m2));
  BUFx2_ASAP7_75t_R c3 (.A(m2), .Y(m3));
  BUFx2_ASAP7_75t_R c4 (.A(m3), .Y(m4));
  BUFx2_ASAP7_75t_R c5 (.A(m4), .Y(m5));
  BUFx2_ASAP7_75t_R c6 (.A(m5), .Y(m6));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(m6), .SI(qn1), .SE(scan_en), .QN(qn2));
  INVx1_ASAP7_75t_R o1 (.A(qn2), .Y(q));
endmodule
