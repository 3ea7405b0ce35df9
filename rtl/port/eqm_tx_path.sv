// Partition TX path: burst builder, lane packer, TX FIFO and link output
module eqm_tx_path
  import eqm_pkg::FIFO_LINES;
(
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         tx_clk,
  input  logic         tx_rst,
  input  logic         open_clear,
  input  logic         scan_en,
  input  logic         cell_valid,
  input  logic [255:0] cell_data,
  input  logic         cell_first,
  input  logic         cell_last,
  input  logic         cell_sop,
  input  logic         cell_eop,
  input  logic [4:0]   cell_bytes,
  input  logic         cell_error,
  input  logic [7:0]   cell_channel,
  output logic [6:0]   bld_free_words,
  output logic         bld_first_write,
  output logic         tx_running,
  output logic [255:0] tx_data,
  output logic [7:0]   tx_hdr
);

  // A held closing word is given up once the read side is this close to the unfinished burst
  localparam logic [4:0] FLUSH_LINES = 5'd4;

  // The idle words that a fill adds were reserved by no cell, so three words are kept back from the free
  // count whenever a fill could come. The read side closes in by at most one line a link cycle, so the
  // margin is in force for at least two link cycles before any fill, longer than a read takes from its
  // reservation to its cell.
  localparam logic [4:0] MARGIN_LINES = FLUSH_LINES + 5'd2;
  localparam int FILL_MARGIN = 3;

  logic             flush_allow;
  logic             group_valid;
  logic [4:0][65:0] group_words;
  logic [2:0]       group_count;
  logic             group_fill;
  logic             group_fill_close;
  logic [4:0]       staged_words;

  eqm_burst_builder u_builder (
    .clk             (core_clk),
    .rst             (core_rst),
    .cell_valid      (cell_valid),
    .cell_data       (cell_data),
    .cell_first      (cell_first),
    .cell_last       (cell_last),
    .cell_sop        (cell_sop),
    .cell_eop        (cell_eop),
    .cell_bytes      (cell_bytes),
    .cell_error      (cell_error),
    .cell_channel    (cell_channel),
    .flush_allow     (flush_allow),
    .group_valid     (group_valid),
    .group_words     (group_words),
    .group_count     (group_count),
    .group_fill      (group_fill),
    .group_fill_close(group_fill_close),
    .group_first     (bld_first_write),
    .staged_words    (staged_words)
  );

  logic [1:0]   line_count;
  logic [263:0] line_first;
  logic [263:0] line_second;
  logic [1:0]   residue_words;

  eqm_lane_packer u_packer (
    .clk             (core_clk),
    .rst             (core_rst),
    .group_valid     (group_valid),
    .group_words     (group_words),
    .group_count     (group_count),
    .group_fill      (group_fill),
    .group_fill_close(group_fill_close),
    .line_count      (line_count),
    .line_first      (line_first),
    .line_second     (line_second),
    .residue_words   (residue_words)
  );

  logic [4:0]   write_used;
  logic [4:0]   control_lines_ahead;
  logic         write_running;
  logic         read_pop;
  logic [263:0] read_line;
  logic         read_ready;
  logic         read_later_control;
  logic         read_running;

  eqm_tx_fifo u_fifo (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .tx_clk             (tx_clk),
    .tx_rst             (tx_rst),
    .scan_en            (scan_en),
    .write_count        (line_count),
    .write_first        (line_first),
    .write_second       (line_second),
    .write_used         (write_used),
    .control_lines_ahead(control_lines_ahead),
    .write_running      (write_running),
    .read_pop           (read_pop),
    .read_line          (read_line),
    .read_ready         (read_ready),
    .read_later_control (read_later_control),
    .read_running       (read_running)
  );

  eqm_tx_output u_output (
    .clk               (tx_clk),
    .rst               (tx_rst),
    .read_hold         (!read_running),
    .open_clear        (open_clear),
    .read_line         (read_line),
    .read_ready        (read_ready),
    .read_later_control(read_later_control),
    .read_pop          (read_pop),
    .tx_data           (tx_data),
    .tx_hdr            (tx_hdr)
  );

  assign flush_allow = control_lines_ahead <= FLUSH_LINES;
  assign tx_running = write_running;

  // Free word slots for the pick, counted against every word still on its way into the FIFO
  localparam logic [7:0] FIFO_WORDS = 8'(FIFO_LINES * 4);

  logic [7:0] words_held;
  logic [6:0] words_free;

  logic fill_near;

  assign fill_near = control_lines_ahead <= MARGIN_LINES;
  assign words_held = 8'(write_used) * 8'd4 + 8'(residue_words) + 8'(staged_words) +
                      (fill_near ? 8'(FILL_MARGIN) : 8'd0);
  assign words_free = 7'(FIFO_WORDS - words_held);

  always_ff @(posedge core_clk) begin
    if (core_rst || !write_running || words_held > FIFO_WORDS) begin
      bld_free_words <= '0;
    end else begin
      bld_free_words <= words_free;
    end
  end

endmodule
