// ============================================================================
// xbf_metal_tie.sv : tie cell whose value a metal change sets
// ============================================================================

module xbf_metal_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  (* dont_touch = "true" *)
  sky130_fd_sc_hd__conb_1 u_cell (
    .HI (high),
    .LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
