// XOFF calendar crossing from the receive clock into core_clk.
// A calendar is copied into a send register and announced by flipping a request toggle. The core takes the
// send register when it sees the toggle through its synchronizer and answers with its own toggle. Until that
// answer is back the send register stays frozen, and newer calendars wait in a pending register, the
// latest one replacing any older, so the core only ever takes whole calendars that were sent.
// After its reset the core holds the receive side closed and takes nothing until it has seen that side
// closed and then open again, so a toggle left over from before a reset of either side is never taken.
// The core side's reset also reaches the receive side through a reset bridge, which keeps it while rx_clk
// is stopped, so the receive side closes and clears its toggle on the clock's first edge.
module eqm_xoff_sync (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [63:0] xoff_calendar,
  input  logic        xoff_valid,
  output logic [63:0] cal_bits,
  output logic        cal_update,
  output logic        cal_received
);

  // Core side's reset on the receive side. The bridge closes that side at once. The register adds one
  // edge, because rx_rst can still be random on the third edge of a clock that has never run.
  logic core_rst_n_rx;
  logic core_rst_rx;
  logic rx_reset;

  eqm_reset_bridge u_core_reset_rx (
    .clk      (rx_clk),
    .rst_level(core_rst),
    .rst_n    (core_rst_n_rx)
  );

  always_ff @(posedge rx_clk) begin
    core_rst_rx <= !core_rst_n_rx;
  end

  assign rx_reset = rx_rst || !core_rst_n_rx || core_rst_rx;

  // Receive side
  logic        hold_rx;
  logic        rx_open;
  logic        closed;
  logic        request;
  logic        acknowledge_rx;
  logic        rx_idle;
  logic [63:0] sent;
  logic [63:0] pending;
  logic        pending_valid;

  assign rx_open = !rx_reset && !hold_rx;
  assign rx_idle = request == acknowledge_rx;

  always_ff @(posedge rx_clk) begin
    closed <= !rx_open;
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_open) begin
      request <= 1'b0;
      pending_valid <= 1'b0;
    end else if (rx_idle && (xoff_valid || pending_valid)) begin
      request <= ~request;
      pending_valid <= 1'b0;
    end else if (xoff_valid) begin
      pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_open && rx_idle && xoff_valid) begin
      sent <= xoff_calendar;
    end else if (rx_open && rx_idle && pending_valid) begin
      sent <= pending;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_idle && xoff_valid) begin
      pending <= xoff_calendar;
    end
  end

  // Toggles and flags across
  logic request_core;
  logic closed_core;
  logic acknowledge;
  logic hold;

  eqm_sync_bit u_request_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d  (request),
    .q  (request_core)
  );

  // The core clears its copy of the closed flag in reset, so a 1 on it always comes from a sample
  // taken after the core reset ended
  eqm_sync_bit u_closed_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d  (closed),
    .q  (closed_core)
  );

  eqm_sync_bit u_acknowledge_sync (
    .clk(rx_clk),
    .rst(rx_reset),
    .d  (acknowledge),
    .q  (acknowledge_rx)
  );

  // The receive side keeps its copy of hold through its own reset, because a hold that started while
  // its clock was stopped must still close it when the clock returns
  eqm_sync_bit u_hold_sync (
    .clk(rx_clk),
    .rst(1'b0),
    .d  (hold),
    .q  (hold_rx)
  );

  // Core side
  logic armed;
  logic take;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      hold <= 1'b1;
      armed <= 1'b0;
    end else if (hold) begin
      if (closed_core) begin
        hold <= 1'b0;
      end
    end else if (!closed_core) begin
      armed <= 1'b1;
    end
  end

  assign take = armed && request_core != acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
      cal_bits <= '1;
      cal_update <= 1'b0;
      cal_received <= 1'b0;
    end else begin
      cal_update <= take;
      if (take) begin
        acknowledge <= ~acknowledge;
        cal_bits <= sent;
        cal_received <= 1'b1;
      end
    end
  end

  // The send register must hold while the core may be sampling it
  logic [63:0] sent_before;
  logic        busy_before;

  always_ff @(posedge rx_clk) begin
    sent_before <= sent;
    busy_before <= !rx_idle;
  end

  a_sent_frozen: assert property (@(posedge rx_clk) disable iff (rx_reset !== 1'b0)
    !busy_before || sent == sent_before);

endmodule
