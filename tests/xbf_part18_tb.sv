// ============================================================================
// xbf_part18_tb.sv : partition-alone bench at the default 18 units
// ============================================================================

module xbf_part18_tb;

  xbf_part12_tb #(.UNITS(18)) bench ();

endmodule
