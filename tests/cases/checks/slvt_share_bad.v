// Ten standard cells, four of them SLVT, beside a tap and a filler that do not count
module slvt_share_bad (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 TAPCELL_ASAP7_75t_L tap_0 ();
 FILLER_ASAP7_75t_R filler_0 ();
 NAND2x1_ASAP7_75t_SL u_1 (.A(a), .B(b), .Y(n1));
 INVx2_ASAP7_75t_SL u_2 (.A(n1), .Y(n2));
 NOR2x1_ASAP7_75t_SL u_3 (.A(n2), .B(a), .Y(n3));
 BUFx2_ASAP7_75t_SL u_4 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_L u_5 (.A(n4), .Y(n5));
 INVx1_ASAP7_75t_L u_6 (.A(n5), .Y(n6));
 AND2x2_ASAP7_75t_R u_7 (.A(n6), .B(b), .Y(n7));
 OR2x2_ASAP7_75t_R u_8 (.A(n7), .B(a), .Y(n8));
 BUFx2_ASAP7_75t_R u_9 (.A(n8), .Y(n9));
 DFFHQNx1_ASAP7_75t_R u_10 (.CLK(clk), .D(n9), .QN(y));
endmodule
