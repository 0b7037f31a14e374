// ============================================================================
// ame_spare_group.sv : trial spare group behind a wrapper
// ============================================================================

module ame_spare_group (
  input  logic clk,
  input  logic scan_enable
);

  logic low;
  logic high;
  logic chain;

  TIELOx1_ASAP7_75t_L u_tielo (.L(low));
  TIEHIx1_ASAP7_75t_L u_tiehi (.H(high));

  NAND2x1_ASAP7_75t_L u_nand2 (.A(low),  .B(low),  .Y());
  NOR2x1_ASAP7_75t_L  u_nor2  (.A(high), .B(high), .Y());
  INVx2_ASAP7_75t_L   u_inv   (.A(low),  .Y());
  HB2xp67_ASAP7_75t_L u_hb2   (.A(low),  .Y());

  SDFHx1_ASAP7_75t_L u_sdfh_0 (.CLK(clk), .D(low), .SE(scan_enable), .SI(low),   .QN(chain));
  SDFHx1_ASAP7_75t_L u_sdfh_1 (.CLK(clk), .D(low), .SE(scan_enable), .SI(chain), .QN());

endmodule
