// Small tile for the clock case
module slow_tile (clk, d, q);
 input clk;
 input d;
 output q;
 wire clock_buffered;
 wire middle;

 BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clock_buffered));
 DFFHQNx1_ASAP7_75t_L first (.CLK(clock_buffered), .D(d), .QN(middle));
 DFFHQNx1_ASAP7_75t_L second (.CLK(clock_buffered), .D(middle), .QN(q));
endmodule
