// Ingress pipeline: admits or drops cells by packet, links each stored cell behind its queue's tail
// and sends one commit message per packet to the queue's partition.
//
// Stage 0 registers the cell at the pins, stage 1 reads its queue's length word, stage 2 admits or
// drops it and makes the new length word, stage 3 writes that word, reads the tail word and writes the
// data to the cell that the allocation gives, and stage 4 writes the tail word, the old tail's link entry
// and the commit. Nothing stalls, and cell_ready is low only in reset and while both memories are cleared
// after it. A queue's cells can come in every cycle, so stages 2 and 3 take the length and tail words
// from the two cells ahead of them when these hold the same queue. The other queue of a word needs no
// bypass, because every write is masked to its own half.
module eqm_ingress
  import eqm_pkg::LINKS,
    eqm_pkg::QUEUES,
    eqm_pkg::CELL_ADDR_W,
    eqm_pkg::CELL_BITS,
    eqm_pkg::PKT_CELLS_W,
    eqm_pkg::MAX_CELLS,
    eqm_pkg::POOL_FLOOR;
#(
  parameter int CHANNELS = eqm_pkg::CHANNELS
) (
  input  logic clk,
  input  logic rst,

  // Cell bus
  input  logic cell_valid,
  input  logic [7:0] cell_queue,
  input  logic cell_sop,
  input  logic cell_eop,
  input  logic [4:0] cell_bytes,
  input  logic [CELL_BITS-1:0] cell_data,
  output logic cell_ready,

  // Admission
  input  logic [QUEUES-1:0] queue_full,
  input  logic [11:0] free_count,
  input  logic [11:0] reserve,

  // Data write, with the cell allocated in the same cycle
  output logic write_request,
  output logic [CELL_BITS-1:0] write_data,
  input  logic [CELL_ADDR_W-1:0] write_cell,

  // Link write of the old tail
  output logic link_write,
  output logic [CELL_ADDR_W-1:0] link_cell,
  output logic [31:0] link_entry,

  // Tail memory
  output logic tail_ren,
  output logic [6:0] tail_raddr,
  input  logic [63:0] tail_rdata,
  output logic tail_wen,
  output logic [6:0] tail_waddr,
  output logic [63:0] tail_wdata,
  output logic [63:0] tail_wmask,

  // Length memory
  output logic length_ren,
  output logic [6:0] length_raddr,
  input  logic [63:0] length_rdata,
  output logic length_wen,
  output logic [6:0] length_waddr,
  output logic [63:0] length_wdata,
  output logic [63:0] length_wmask,

  // Commit messages, one register set per partition
  output logic [LINKS-1:0] enq_valid,
  output logic [LINKS-1:0][5:0] enq_channel,
  output logic [LINKS-1:0][CELL_ADDR_W-1:0] enq_first,
  output logic [LINKS-1:0][PKT_CELLS_W-1:0] enq_cells,
  output logic [LINKS-1:0][4:0] enq_bytes,
  output logic [LINKS-1:0] enq_error,

  // Counter pulses and status
  output logic drop_full,
  output logic drop_pool,
  output logic drop_invalid,
  output logic drop_reset,
  output logic cut,
  output logic init_done
);

  // Queue words: the length word is {cells, drop to end, drop, open} and the tail word
  // {first, tail valid, tail}
  localparam int LENGTH_BITS = PKT_CELLS_W + 3;
  localparam int TAIL_BITS = 2 * CELL_ADDR_W + 1;
  localparam logic [4:0] FULL_BYTES = 5'd31;

  // Memory clearing after reset
  logic [6:0] init_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_index <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_index <= init_index + 7'd1;
      init_done <= (init_index == 7'd127);
    end
  end

  assign cell_ready = init_done;

  // Stage 0: pins
  logic in_valid;
  logic [7:0] in_queue;
  logic in_sop;
  logic in_eop;
  logic [4:0] in_bytes;
  logic [CELL_BITS-1:0] in_data;
  logic [QUEUES-1:0] full_flags;
  logic [11:0] reserve_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cell_valid && cell_ready;
    end
    in_queue <= cell_queue;
    in_sop <= cell_sop;
    in_eop <= cell_eop;
    in_bytes <= cell_bytes;
    in_data <= cell_data;
    full_flags <= queue_full;
    reserve_used <= (reserve > 12'(POOL_FLOOR)) ? reserve : 12'(POOL_FLOOR);
  end

  // Stage 1: length read, queue checks
  logic s1_valid;
  logic [7:0] s1_queue;
  logic s1_sop;
  logic s1_eop;
  logic [4:0] s1_bytes;
  logic s1_invalid;
  logic s1_full;
  logic [CELL_BITS-1:0] s1_data;

  assign length_ren = in_valid;
  assign length_raddr = in_queue[7:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
    s1_queue <= in_queue;
    s1_sop <= in_sop;
    s1_eop <= in_eop;
    s1_bytes <= in_bytes;
    s1_invalid <= ({1'b0, in_queue[5:0]} >= 7'(CHANNELS));
    s1_full <= full_flags[in_queue];
    s1_data <= in_data;
  end

  // Stage 2: admission
  logic s2_valid;
  logic [7:0] s2_queue;
  logic s2_store;
  logic s2_opens;
  logic s2_ends;
  logic s2_error;
  logic [4:0] s2_bytes;
  logic [LENGTH_BITS-1:0] s2_length;
  logic [CELL_BITS-1:0] s2_data;

  logic s3_valid;
  logic [7:0] s3_queue;
  logic [LENGTH_BITS-1:0] s3_length;

  logic [31:0] length_read;
  logic [LENGTH_BITS-1:0] length_now;
  logic queue_open;
  logic queue_drop;
  logic queue_drop_to_end;
  logic [PKT_CELLS_W-1:0] queue_cells;
  logic [PKT_CELLS_W-1:0] cells_after;
  logic pool_ok;
  logic starts;
  logic framing;
  logic continues;
  logic reject_invalid;
  logic reject_full;
  logic reject_pool;
  logic accept;
  logic cut_here;
  logic store;
  logic ends;
  logic new_drop;
  logic new_drop_to_end;
  logic orphan;

  assign length_read = s1_queue[0] ? length_rdata[63:32] : length_rdata[31:0];

  always_comb begin
    if (s2_valid && (s2_queue == s1_queue)) begin
      length_now = s2_length;
    end else if (s3_valid && (s3_queue == s1_queue)) begin
      length_now = s3_length;
    end else begin
      length_now = length_read[LENGTH_BITS-1:0];
    end
  end

  assign queue_open = length_now[0];
  assign queue_drop = length_now[1];
  assign queue_drop_to_end = length_now[2];
  assign queue_cells = length_now[LENGTH_BITS-1:3];
  assign cells_after = queue_cells + PKT_CELLS_W'(1);

  // Free cells left after the cell in stage 3 takes one
  assign pool_ok = s2_store ? (free_count > reserve_used) : (free_count >= reserve_used);

  assign starts = s1_sop && !queue_open;
  assign framing = s1_sop && queue_open;
  assign continues = !s1_sop && queue_open;
  assign orphan = !s1_sop && !queue_open && !queue_drop;

  assign reject_invalid = starts && s1_invalid;
  assign reject_full = starts && !s1_invalid && s1_full;
  assign reject_pool = starts && !s1_invalid && !s1_full && !pool_ok;
  assign accept = starts && !s1_invalid && !s1_full && pool_ok;

  // A stored cell ends its packet with an error when the pool is low or the packet is at its limit. The
  // source's own end cell is never cut, because ending the packet normally takes the same cell.
  assign cut_here = continues && !s1_eop && (!pool_ok || (queue_cells == PKT_CELLS_W'(MAX_CELLS - 1)));

  assign store = accept || framing || continues;
  assign ends = framing || cut_here || s1_eop;

  // The rest of a packet dropped at its start is dropped without a count up to its end cell, and the
  // rest of a cut packet up to the queue's next start cell. A framing cell that carries cell_eop leaves
  // nothing to drop, so cells after it count as cells of no packet.
  always_comb begin
    if (starts) begin
      new_drop = !accept && !s1_eop;
      new_drop_to_end = !accept && !s1_eop;
    end else if (framing || continues) begin
      new_drop = cut_here || (framing && !s1_eop);
      new_drop_to_end = 1'b0;
    end else begin
      new_drop = queue_drop && !(queue_drop_to_end && s1_eop);
      new_drop_to_end = queue_drop_to_end && !s1_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_store <= 1'b0;
      drop_full <= 1'b0;
      drop_pool <= 1'b0;
      drop_invalid <= 1'b0;
      drop_reset <= 1'b0;
      cut <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_store <= s1_valid && store;
      drop_full <= s1_valid && reject_full;
      drop_pool <= s1_valid && reject_pool;
      drop_invalid <= s1_valid && reject_invalid;
      drop_reset <= s1_valid && orphan;
      cut <= s1_valid && (framing || cut_here);
    end
    s2_queue <= s1_queue;
    s2_opens <= accept;
    s2_ends <= ends;
    s2_error <= framing || cut_here;
    s2_bytes <= s1_eop ? s1_bytes : FULL_BYTES;
    s2_length <= {accept ? PKT_CELLS_W'(1) : cells_after, new_drop_to_end, new_drop, store && !ends};
    s2_data <= s1_data;
  end

  // Stage 3: length write, tail read, data write
  logic s3_store;
  logic s3_opens;
  logic s3_ends;
  logic s3_error;
  logic [4:0] s3_bytes;
  logic [CELL_ADDR_W-1:0] s3_cell;
  logic [CELL_ADDR_W-1:0] s3_tail;
  logic s3_tail_valid;
  logic [CELL_ADDR_W-1:0] s3_first;
  logic [CELL_ADDR_W-1:0] s3_first_after;

  logic s4_store;
  logic [7:0] s4_queue;
  logic [CELL_ADDR_W-1:0] s4_cell;
  logic [CELL_ADDR_W-1:0] s4_first;

  logic [31:0] tail_read;
  logic [TAIL_BITS-1:0] tail_now;

  assign tail_ren = s1_valid;
  assign tail_raddr = s1_queue[7:1];
  assign tail_read = s2_queue[0] ? tail_rdata[63:32] : tail_rdata[31:0];

  always_comb begin
    if (s3_store && (s3_queue == s2_queue)) begin
      tail_now = {s3_first_after, 1'b1, s3_cell};
    end else if (s4_store && (s4_queue == s2_queue)) begin
      tail_now = {s4_first, 1'b1, s4_cell};
    end else begin
      tail_now = tail_read[TAIL_BITS-1:0];
    end
  end

  assign write_request = s2_store;
  assign write_data = s2_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_store <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_store <= s2_store;
    end
    s3_queue <= s2_queue;
    s3_length <= s2_length;
    s3_opens <= s2_opens;
    s3_ends <= s2_ends;
    s3_error <= s2_error;
    s3_bytes <= s2_bytes;
    s3_cell <= write_cell;
    s3_tail <= tail_now[CELL_ADDR_W-1:0];
    s3_tail_valid <= tail_now[CELL_ADDR_W];
    s3_first <= tail_now[TAIL_BITS-1:CELL_ADDR_W+1];
  end

  // Stage 4: tail write, link write, commit
  logic commit;

  assign s3_first_after = s3_opens ? s3_cell : s3_first;
  assign commit = s3_store && s3_ends;

  assign link_write = s3_store && s3_tail_valid;
  assign link_cell = s3_tail;
  assign link_entry = {14'd0, s3_error, s3_bytes, s3_ends, s3_cell};

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_store <= 1'b0;
    end else begin
      s4_store <= s3_store;
    end
    s4_queue <= s3_queue;
    s4_cell <= s3_cell;
    s4_first <= s3_first_after;
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_commit
    always_ff @(posedge clk) begin
      if (rst) begin
        enq_valid[link] <= 1'b0;
      end else begin
        enq_valid[link] <= commit && (s3_queue[7:6] == 2'(link));
      end
      if (commit && (s3_queue[7:6] == 2'(link))) begin
        enq_channel[link] <= s3_queue[5:0];
        enq_first[link] <= s3_first_after;
        enq_cells[link] <= s3_length[LENGTH_BITS-1:3];
        enq_bytes[link] <= s3_bytes;
        enq_error[link] <= s3_error;
      end
    end
  end

  // Memory writes, masked to the queue's half of the word
  logic [31:0] length_word;
  logic [31:0] tail_word;

  assign length_word = 32'(s2_length);
  assign tail_word = 32'({s3_first_after, 1'b1, s3_cell});

  always_comb begin
    if (!init_done) begin
      length_wen = !rst;
      length_waddr = init_index;
      length_wdata = '0;
      length_wmask = '1;
      tail_wen = !rst;
      tail_waddr = init_index;
      tail_wdata = '0;
      tail_wmask = '1;
    end else begin
      length_wen = s2_valid;
      length_waddr = s2_queue[7:1];
      length_wdata = {length_word, length_word};
      length_wmask = s2_queue[0] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
      tail_wen = s3_store;
      tail_waddr = s3_queue[7:1];
      tail_wdata = {tail_word, tail_word};
      tail_wmask = s3_queue[0] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
    end
  end

  // Spare bits of both words stay zero
  assert property (@(posedge clk) disable iff (rst !== 1'b0) s2_valid |-> (tail_read[31:TAIL_BITS] == '0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) s1_valid |-> (length_read[31:LENGTH_BITS] == '0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !init_done |-> !s1_valid && !s2_valid && !s3_valid);

endmodule
