// ----------------------------------------------------------------------------
// hmt_clock_gate_proof.sv  Kit clock gate as a black box for proofs
// ----------------------------------------------------------------------------

// The proof flow turns every flop behind this cell into an enabled flop on
// the cell's clock, so that a bounded proof steps once a cycle.
(* blackbox *)
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
