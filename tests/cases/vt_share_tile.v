// ----------------------------------------------------------------------------
// vt_share_tile.v  Tile netlist with three SLVT cells of four
// ----------------------------------------------------------------------------

module hmt_tile (a, y);
 input a;
 output y;
 wire n1, n2, n3;
 INVx2_ASAP7_75t_SL u1 (.A(a), .Y(n1));
 INVx2_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
 INVx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_L u4 (.A(n3), .Y(y));
 TAPCELL_ASAP7_75t_L tap1 ();
endmodule
