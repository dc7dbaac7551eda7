// ----------------------------------------------------------------------------
// vt_share_top.v  Top netlist with eight tiles and two LVT cells
// ----------------------------------------------------------------------------

module hmt_top (a, y);
 input a;
 output [7:0] y;
 wire b;
 BUFx2_ASAP7_75t_L u1 (.A(a), .Y(b));
 hmt_tile u_tile0 (.a(b), .y(y[0]));
 hmt_tile u_tile1 (.a(b), .y(y[1]));
 hmt_tile u_tile2 (.a(b), .y(y[2]));
 hmt_tile u_tile3 (.a(b), .y(y[3]));
 hmt_tile u_tile4 (.a(b), .y(y[4]));
 hmt_tile u_tile5 (.a(b), .y(y[5]));
 hmt_tile u_tile6 (.a(b), .y(y[6]));
 hmt_tile u_tile7 (.a(b), .y(y[7]));
 TIELOx1_ASAP7_75t_L u2 ();
endmodule
