// ============================================================================
// ame_revision.sv : revision field of the ID register, from tie cells
// ============================================================================

module ame_revision #(
  parameter logic [7:0] VALUE = 8'h01
)(
  output logic [7:0] revision
);

  // Every bit has a tie-high and a tie-low cell under the same names for
  // either value, so that a metal-only change moves a bit by rewiring alone.
  // The cell that does not drive the bit keeps its output open.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    if (VALUE[index]) begin : g_tie
      TIEHIx1_ASAP7_75t_L u_high (.H (revision[index]));
      TIELOx1_ASAP7_75t_L u_low  (.L ());
    end else begin : g_tie
      TIEHIx1_ASAP7_75t_L u_high (.H ());
      TIELOx1_ASAP7_75t_L u_low  (.L (revision[index]));
    end
  end

endmodule
