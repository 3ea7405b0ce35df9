// Flop with an asynchronous clear, on the kit's reset flop, for a register that must clear while its
// clock is stopped. It stays off the scan chains.
module eqm_clear_flop (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic qn;

  DFFASRHQNx1_ASAP7_75t_R u_flop (
    .QN    (qn),
    .D     (d),
    .RESETN(clear_n),
    .SETN  (1'b1),
    .CLK   (clk)
  );

  assign q = ~qn;

endmodule
