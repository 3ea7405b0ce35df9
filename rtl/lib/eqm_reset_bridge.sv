// Reset bridge: carries a reset level of another domain into clk, and keeps it while clk is stopped.
// The level clears both flops at once, with or without clock edges, so the output is low from the level's
// rise, and it rises on the second edge of clk after the level falls. A reset seen while the clock was
// stopped thus acts from the clock's first edge. The level must come straight from a register of its own
// domain, so that it carries no glitch. The flops have only an inverted output and stay off the scan chains.
module eqm_reset_bridge (
  input  logic clk,
  input  logic rst_level,
  output logic rst_n
);

  logic clear_n;
  logic first_qn;
  logic first_q;
  logic second_qn;

  assign clear_n = ~rst_level;

  DFFASRHQNx1_ASAP7_75t_R u_first (
    .QN    (first_qn),
    .D     (1'b1),
    .RESETN(clear_n),
    .SETN  (1'b1),
    .CLK   (clk)
  );

  assign first_q = ~first_qn;

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .QN    (second_qn),
    .D     (first_q),
    .RESETN(clear_n),
    .SETN  (1'b1),
    .CLK   (clk)
  );

  assign rst_n = ~second_qn;

endmodule
