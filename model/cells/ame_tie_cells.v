// ============================================================================
// ame_tie_cells.v : simulation models of the LVT tie cells
// ============================================================================

// The kit's Verilog models hold only RVT cells; the revision field
// instantiates the LVT tie cells, so the testbench's own runs take these.

module TIEHIx1_ASAP7_75t_L (
  output H
);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_L (
  output L
);
  assign L = 1'b0;
endmodule
