// TX FIFO from core_clk to the link clock: FIFO_LINES lines of 264 bits, each line a flop group behind its
// own clock gate. The write side stores up to two lines a cycle, even and odd lines on separate buses, and
// publishes its pointer one step a cycle so that no more than one bit changes per core edge. The read
// side sees only lines whose pointer has crossed, and tells its controller whether any later written line
// holds a control word, which is how the controller knows that a burst is whole. The write side's reset
// reaches the read side through a reset bridge, which keeps it while the link clock is stopped, and the
// write side runs only once the read side has answered that it has been reset since and runs again.
module eqm_tx_fifo
  import eqm_pkg::FIFO_LINES;
(
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         tx_clk,
  input  logic         tx_rst,
  input  logic         scan_en,
  input  logic [1:0]   write_count,
  input  logic [263:0] write_first,
  input  logic [263:0] write_second,
  output logic [4:0]   write_used,
  output logic [4:0]   control_lines_ahead,
  output logic         write_running,
  input  logic         read_pop,
  output logic [263:0] read_line,
  output logic         read_ready,
  output logic         read_later_control,
  output logic         read_running
);

  // The depth must be even, for the even and odd write buses, and at most 30.
  localparam int LINES = FIFO_LINES;

  // Pointers are {lap, line}. A depth that is not a power of two has no plain Gray counter, so a pointer
  // crosses as the Gray code of its place in 32 - LINES .. 31 + LINES, a range centred on 32 whose wrap
  // changes only the top bit. The codes are XORed with the first one so that the reset pointer crosses as
  // zero, the value that the synchronizers reset to.
  localparam logic [5:0] CODE_BASE = 6'(32 - LINES);
  localparam logic [5:0] CODE_ZERO = CODE_BASE ^ (CODE_BASE >> 1);

  function automatic logic [5:0] advance(input logic [5:0] pointer, input logic [1:0] count);
    logic [5:0] sum;
    sum = {1'b0, pointer[4:0]} + 6'(count);
    if (sum >= 6'(LINES)) begin
      return {~pointer[5], 5'(sum - 6'(LINES))};
    end
    return {pointer[5], sum[4:0]};
  endfunction

  function automatic logic [5:0] to_code(input logic [5:0] pointer);
    logic [5:0] place;
    place = pointer[5] ? 6'd32 + 6'(pointer[4:0]) : CODE_BASE + 6'(pointer[4:0]);
    return place ^ (place >> 1) ^ CODE_ZERO;
  endfunction

  function automatic logic [5:0] from_code(input logic [5:0] code);
    logic [5:0] gray;
    logic [5:0] place;
    gray = code ^ CODE_ZERO;
    place[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      place[i] = place[i+1] ^ gray[i];
    end
    return place[5] ? {1'b1, place[4:0]} : {1'b0, 5'(place - CODE_BASE)};
  endfunction

  // Lines from the later pointer back to the earlier one
  function automatic logic [4:0] distance(input logic [5:0] later_pointer, input logic [5:0] earlier_pointer);
    if (later_pointer[5] == earlier_pointer[5]) begin
      return later_pointer[4:0] - earlier_pointer[4:0];
    end
    return later_pointer[4:0] + 5'(LINES) - earlier_pointer[4:0];
  endfunction

  // Write pointer and line enables
  logic [5:0]       write_pointer;
  logic [5:0]       write_target;
  logic [4:0]       write_next_line;
  logic [LINES-1:0] line_enable;
  logic [263:0]     even_bus;
  logic [263:0]     odd_bus;

  assign write_target = advance(write_pointer, write_count);
  assign write_next_line = (write_pointer[4:0] == 5'(LINES - 1)) ? 5'd0 : write_pointer[4:0] + 5'd1;

  always_comb begin
    for (int j = 0; j < LINES; j++) begin
      line_enable[j] = (write_count != 2'd0 && 5'(j) == write_pointer[4:0]) ||
                       (write_count == 2'd2 && 5'(j) == write_next_line);
    end
  end

  assign even_bus = write_pointer[0] ? write_second : write_first;
  assign odd_bus = write_pointer[0] ? write_first : write_second;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_target;
    end
  end

  // Storage
  logic [LINES-1:0] line_clk;
  logic [263:0]     lines [LINES];

  for (genvar j = 0; j < LINES; j++) begin : g_line
    eqm_clock_gate u_gate (
      .clk    (core_clk),
      .enable (line_enable[j]),
      .scan_en(scan_en),
      .gclk   (line_clk[j])
    );

    logic [263:0] stored;

    always_ff @(posedge line_clk[j]) begin
      stored <= (j % 2 == 0) ? even_bus : odd_bus;
    end

    assign lines[j] = stored;
  end

  // Published write pointer. It moves with the line write, but never more than one line a cycle. It never
  // passes the write pointer, so it holds only when it equals that pointer and nothing is written, which
  // keeps the write count out of the compare.
  logic [5:0] publish_pointer;
  logic [5:0] publish_next;
  logic [5:0] publish_code;
  logic       publish_hold;

  assign publish_hold = publish_pointer == write_pointer && write_count == 2'd0;
  assign publish_next = publish_hold ? publish_pointer : advance(publish_pointer, 2'd1);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      publish_pointer <= '0;
      publish_code <= '0;
    end else begin
      publish_pointer <= publish_next;
      publish_code <= to_code(publish_next);
    end
  end

  // Read pointer seen by the write side
  logic [5:0] read_code;
  logic [5:0] read_code_core;
  logic [5:0] read_pointer_core;

  eqm_sync_bit #(.WIDTH(6)) u_read_pointer_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d  (read_code),
    .q  (read_code_core)
  );

  assign read_pointer_core = from_code(read_code_core);
  assign write_used = distance(write_pointer, read_pointer_core);

  // Line after the last written line that holds a control word
  logic [5:0] control_pointer;
  logic       first_has_control;
  logic       second_has_control;

  assign first_has_control = write_first[257] || write_first[259] || write_first[261] || write_first[263];
  assign second_has_control = write_second[257] || write_second[259] || write_second[261] || write_second[263];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      control_pointer <= '0;
    end else if (write_count == 2'd2 && second_has_control) begin
      control_pointer <= advance(write_pointer, 2'd2);
    end else if (write_count != 2'd0 && first_has_control) begin
      control_pointer <= advance(write_pointer, 2'd1);
    end
  end

  assign control_lines_ahead = distance(control_pointer, read_pointer_core);

  // Reset handshake. The bridge holds the read side in reset from the rise of the write side's reset,
  // also while tx_clk is stopped. Its output reaches the read logic through a register, so that every
  // read flop enters reset on the same edge.
  logic write_rst_n_tx;
  logic write_rst_tx;
  logic read_rst;

  eqm_reset_bridge u_write_reset_tx (
    .clk      (tx_clk),
    .rst_level(core_rst),
    .rst_n    (write_rst_n_tx)
  );

  always_ff @(posedge tx_clk) begin
    write_rst_tx <= !write_rst_n_tx;
  end

  assign read_rst = tx_rst || write_rst_tx;

  // Answer to the write side: the read side has been reset since the write side's reset began and has
  // then run for two edges in a row. The flops clear at once through the bridge, even with tx_clk
  // stopped, so that a read side that missed the reset is never taken as running. One clean edge is not
  // enough, because tx_rst is random on the first edges of a clock that has never run.
  logic read_up;
  logic read_alive;

  eqm_clear_flop u_read_up (
    .clk    (tx_clk),
    .clear_n(write_rst_n_tx),
    .d      (!read_rst),
    .q      (read_up)
  );

  eqm_clear_flop u_read_alive (
    .clk    (tx_clk),
    .clear_n(write_rst_n_tx),
    .d      (read_up && !read_rst),
    .q      (read_alive)
  );

  logic write_alive;
  logic read_alive_core;

  always_ff @(posedge core_clk) begin
    write_alive <= !core_rst;
  end

  eqm_sync_bit u_read_alive_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d  (read_alive),
    .q  (read_alive_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_running <= 1'b0;
    end else begin
      write_running <= read_alive_core;
    end
  end

  // Read side
  logic       read_running_register;
  logic [5:0] read_pointer;
  logic [5:0] read_advanced;
  logic [5:0] write_code_tx;
  logic [5:0] write_pointer_tx;
  logic       write_alive_tx;
  logic [4:0] read_available;

  eqm_sync_bit #(.WIDTH(6)) u_write_pointer_sync (
    .clk(tx_clk),
    .rst(read_rst),
    .d  (publish_code),
    .q  (write_code_tx)
  );

  eqm_sync_bit u_write_alive_sync (
    .clk(tx_clk),
    .rst(read_rst),
    .d  (write_alive),
    .q  (write_alive_tx)
  );

  always_ff @(posedge tx_clk) begin
    if (read_rst) begin
      read_running_register <= 1'b0;
    end else begin
      read_running_register <= write_alive_tx;
    end
  end

  // Idle lines from the first link cycle of a reset, one cycle before the register follows it
  assign read_running = read_running_register && !read_rst;

  assign read_advanced = advance(read_pointer, 2'd1);

  always_ff @(posedge tx_clk) begin
    if (read_rst) begin
      read_pointer <= '0;
      read_code <= '0;
    end else if (read_pop) begin
      read_pointer <= read_advanced;
      read_code <= to_code(read_advanced);
    end
  end

  assign write_pointer_tx = from_code(write_code_tx);
  assign read_available = distance(write_pointer_tx, read_pointer);
  assign read_ready = read_running && (read_available != 5'd0);
  assign read_line = lines[read_pointer[4:0]];

  // Control words in the crossed lines after the one being read
  logic [LINES-1:0] later;

  always_comb begin
    for (int j = 0; j < LINES; j++) begin
      logic [4:0] offset;
      if (5'(j) >= read_pointer[4:0]) begin
        offset = 5'(j) - read_pointer[4:0];
      end else begin
        offset = 5'(j) + 5'(LINES) - read_pointer[4:0];
      end
      later[j] = offset != 5'd0 && offset < read_available &&
                 (lines[j][257] || lines[j][259] || lines[j][261] || lines[j][263]);
    end
  end

  assign read_later_control = |later;

  // The read pointer seen by a waiting write side can still be the one from before its reset
  a_no_overflow: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    write_running |-> 6'(write_used) + 6'(write_count) <= 6'(LINES));

  a_no_write_waiting: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    !write_running |-> write_count == 2'd0);

endmodule
