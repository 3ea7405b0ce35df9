// Reset synchronizer: asynchronous assertion, synchronous release.
// The first two stages are the kit's flops with asynchronous reset, which have only an inverted output, so an
// inverter sits between them. They stay off the scan chains. The two plain flops after them make the output
// a registered, timed signal. In test mode the raw reset also acts on the output directly, so that the tester
// controls the reset in scan capture.
// rst_n_next is the value that rst_n takes at the next edge, for registers that must change on the same edge
// as the reset without a gate on the reset after them.
module eqm_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n,
  output logic rst_n_next
);

  logic first_qn;
  logic first_q;
  logic second_qn;
  logic [1:0] release_pipe;

  // Asynchronous stages: QN is 1 while rst_n_raw is low
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .QN    (first_qn),
    .D     (1'b1),
    .RESETN(rst_n_raw),
    .SETN  (1'b1),
    .CLK   (clk)
  );

  assign first_q = ~first_qn;

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .QN    (second_qn),
    .D     (first_q),
    .RESETN(rst_n_raw),
    .SETN  (1'b1),
    .CLK   (clk)
  );

  // Timed stages
  always_ff @(posedge clk) begin
    release_pipe <= {release_pipe[0], ~second_qn};
  end

  // Test-mode override
  // The gate is a kit cell of its own, so that case analysis on test_mode holds its output at 0 and cuts
  // every path from the raw reset through it. Written as a mux, synthesis merged the override into the
  // gates behind it, where the constant no longer cut the raw reset's paths into the reset tree.
  logic raw_asserted;
  logic test_reset;

  assign raw_asserted = ~rst_n_raw;

  AND2x2_ASAP7_75t_R u_test_reset (
    .A(test_mode),
    .B(raw_asserted),
    .Y(test_reset)
  );

  assign rst_n = release_pipe[1] & ~test_reset;
  assign rst_n_next = release_pipe[0] & ~test_reset;

endmodule
