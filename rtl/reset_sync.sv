// Reset synchronizer that asserts at once and releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_qn;

  // First stage clears asynchronously, so its QN is high during reset and falls one edge after release.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK   (clk),
    .D     (1'b1),
    .RESETN(rst_n_in),
    .SETN  (1'b1),
    .QN    (first_qn)
  );

  // Second stage sets asynchronously, so its QN is low at once and follows the first stage's QN inverted.
  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK   (clk),
    .D     (first_qn),
    .RESETN(1'b1),
    .SETN  (rst_n_in),
    .QN    (rst_n_out)
  );

endmodule
