// Tile netlist with 40% SLVT cells
module slow_tile (clk, scan_en, scan_in, scan_out, a, b, y);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;

 INVx2_ASAP7_75t_SL u1 (.A(a), .Y(n1));
 INVx2_ASAP7_75t_SL u2 (.A(b), .Y(n2));
 NAND2xp5_ASAP7_75t_SL u3 (.A(n1), .B(n2), .Y(n3));
 NOR2x1_ASAP7_75t_SL u4 (.A(n3), .B(a), .Y(n4));
 AND2x2_ASAP7_75t_R u5 (.A(n4), .B(b), .Y(n5));
 OR2x2_ASAP7_75t_R u6 (.A(n5), .B(a), .Y(n6));
 BUFx2_ASAP7_75t_R u7 (.A(n6), .Y(n7));
 BUFx2_ASAP7_75t_R u8 (.A(n7), .Y(y));
 INVx2_ASAP7_75t_L u9 (.A(scan_in[0]), .Y(n8));
 SDFHx1_ASAP7_75t_L u10 (.D(n7), .SE(scan_en), .SI(n8), .CLK(clk), .QN(scan_out[0]));
 TAPCELL_ASAP7_75t_L tap1 ();
endmodule
