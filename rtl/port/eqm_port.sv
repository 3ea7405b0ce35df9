// Link partition: the queues of one Interlaken link, their deficit round robin and the link's TX path.
// Committed packets arrive as messages and each channel keeps its next two cells known, so that the
// pick of one burst a cycle can send the winner's head address straight to a data read. Link walkers
// find the rest of a burst and carry on into the channel's next cells, and the read issue returns the
// cells in pick order to the burst builder, which crosses them to the link clock.
// Inputs from the top are registered on entry, except the link return and the read data, which go into
// their own registers. Every output is a register except lk_valid and lk_addr.
module eqm_port
  import eqm_pkg::SCAN_PORT, eqm_pkg::CELL_ADDR_W, eqm_pkg::PKT_CELLS_W, eqm_pkg::CELL_BITS, eqm_pkg::COUNT_W, eqm_pkg::DEFICIT_W, eqm_pkg::QUANTUM_W, eqm_pkg::LIMIT_W;
#(
  parameter int CHANNELS = eqm_pkg::CHANNELS
) (
  input  logic core_clk,
  input  logic ilk_tx_clk,
  input  logic ilk_rx_clk,
  input  logic core_rst_n,
  input  logic ilk_tx_rst_n,
  input  logic ilk_rx_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_PORT-1:0] scan_in,
  output logic [SCAN_PORT-1:0] scan_out,

  // Commit messages
  input  logic enq_valid,
  input  logic [5:0] enq_channel,
  input  logic [CELL_ADDR_W-1:0] enq_first,
  input  logic [PKT_CELLS_W-1:0] enq_cells,
  input  logic [4:0] enq_bytes,
  input  logic enq_error,
  output logic [CHANNELS-1:0] enq_full,

  // Data reads
  output logic rd_valid,
  output logic [CELL_ADDR_W-1:0] rd_addr,
  output logic rd_free,
  input  logic rd_ready,
  input  logic rd_rvalid,
  input  logic [CELL_BITS-1:0] rd_rdata,

  // Free-only requests
  output logic fr_valid,
  output logic [CELL_ADDR_W-1:0] fr_addr,
  input  logic fr_ready,

  // Link reads
  output logic lk_valid,
  output logic [CELL_ADDR_W-1:0] lk_addr,
  input  logic lk_rvalid,
  input  logic [CELL_ADDR_W-1:0] lk_rnext,
  input  logic lk_rend,
  input  logic [4:0] lk_rbytes,
  input  logic lk_rerror,

  // Registers
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [8:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_rvalid,
  output logic [31:0] reg_rdata,

  // Link side
  output logic [CELL_BITS-1:0] tx_data,
  output logic [7:0] tx_hdr,
  input  logic [63:0] xoff_calendar,
  input  logic xoff_valid
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  logic core_rst;
  logic tx_link_rst_n_tx;
  logic tx_link_rst_n_core;
  logic rx_link_rst_n_rx;
  logic rx_link_rst_n_core;
  logic core_rst_n_tx;
  logic core_rst_tx;
  logic drain;
  logic flight_empty;
  logic tx_core_rst;
  logic tx_side_rst;
  logic xoff_core_rst;
  logic xoff_side_rst;

  always_ff @(posedge core_clk) begin
    core_rst <= !core_rst_n;
  end

  eqm_reset_sync u_tx_reset_tx (
    .clk(ilk_tx_clk),
    .rst_n_raw(ilk_tx_rst_n),
    .test_mode(test_mode),
    .rst_n(tx_link_rst_n_tx),
    .rst_n_next()
  );

  eqm_reset_sync u_tx_reset_core (
    .clk(core_clk),
    .rst_n_raw(ilk_tx_rst_n),
    .test_mode(test_mode),
    .rst_n(tx_link_rst_n_core),
    .rst_n_next()
  );

  eqm_reset_sync u_rx_reset_rx (
    .clk(ilk_rx_clk),
    .rst_n_raw(ilk_rx_rst_n),
    .test_mode(test_mode),
    .rst_n(rx_link_rst_n_rx),
    .rst_n_next()
  );

  eqm_reset_sync u_rx_reset_core (
    .clk(core_clk),
    .rst_n_raw(ilk_rx_rst_n),
    .test_mode(test_mode),
    .rst_n(rx_link_rst_n_core),
    .rst_n_next()
  );

  // The core reset reaches the TX side through a bridge, which keeps it while ilk_tx_clk is stopped, so
  // that a core reset, power-up included, acts from the clock's first edge. Its output also clears the
  // link output's record of open packets, which no TX reset clears.
  eqm_reset_bridge u_core_reset_tx (
    .clk(ilk_tx_clk),
    .rst_level(core_rst),
    .rst_n(core_rst_n_tx)
  );

  assign core_rst_tx = !core_rst_n_tx;

  // After a link reset the builder is held in reset until every burst picked before it has been
  // presented, so that no burst reaches the link in part
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drain <= 1'b0;
    end else if (!tx_link_rst_n_core) begin
      drain <= 1'b1;
    end else if (flight_empty) begin
      drain <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    tx_core_rst <= core_rst || !tx_link_rst_n_core || drain;
    xoff_core_rst <= core_rst || !rx_link_rst_n_core;
  end

  always_ff @(posedge ilk_tx_clk) begin
    tx_side_rst <= !tx_link_rst_n_tx || core_rst_tx;
  end

  always_ff @(posedge ilk_rx_clk) begin
    xoff_side_rst <= !rx_link_rst_n_rx;
  end

  // Input registers
  logic commit_valid;
  logic [5:0] commit_channel;
  logic [CELL_ADDR_W-1:0] commit_first;
  logic [PKT_CELLS_W-1:0] commit_cells;
  logic [4:0] commit_bytes;
  logic commit_error;
  logic read_ready;
  logic free_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      commit_valid <= 1'b0;
      read_ready <= 1'b0;
      free_ready <= 1'b0;
    end else begin
      commit_valid <= enq_valid && (32'(enq_channel) < CHANNELS);
      read_ready <= rd_ready;
      free_ready <= fr_ready;
    end
    commit_channel <= enq_channel;
    commit_first <= enq_first;
    commit_cells <= enq_cells;
    commit_bytes <= enq_bytes;
    commit_error <= enq_error;
  end

  // Channel buses
  logic [CHANNELS-1:0] eligible;
  logic [CHANNELS-1:0][17:0] head_cell;
  logic [CHANNELS-1:0][17:0] next_cell;
  logic [CHANNELS-1:0] next_valid;
  logic [CHANNELS-1:0] in_packet;
  logic [CHANNELS-1:0] cut;
  logic [CHANNELS-1:0] left_nonzero;
  logic [CHANNELS-1:0] left_above_one;
  logic [CHANNELS-1:0][COUNT_W-1:0] count;
  logic [CHANNELS-1:0][DEFICIT_W-1:0] deficit;
  logic [CHANNELS-1:0][QUANTUM_W-1:0] quantum;
  logic [CHANNELS-1:0][LIMIT_W-1:0] limit;
  logic [CHANNELS-1:0][5:0] map;
  logic [CHANNELS-1:0] backlogged;
  logic [CHANNELS-1:0] deficit_positive;
  logic [CHANNELS-1:0] refill_need;
  logic [CHANNELS-1:0] refill_free;
  logic [CHANNELS-1:0] grant;
  logic [CHANNELS-1:0] pick_hit;
  logic [CHANNELS-1:0] bound;
  logic [CHANNELS-1:0] xoff;

  // Scheduler
  logic pick_allowed;
  logic walker_avail;
  logic replenish;
  logic bypass_ok;
  logic bypass_valid;
  logic [CELL_ADDR_W-1:0] bypass_address;
  logic bypass_free;
  logic pick_valid;
  logic [5:0] pick_channel;
  logic pick_bypass;
  logic pick_bypass_free;
  logic [17:0] pick_head;
  logic [17:0] pick_next;
  logic [5:0] pick_map;
  logic pick_sop;
  logic pick_cut;
  logic [1:0] walker_init;
  logic [1:0] walker_assign;
  logic entry_push;
  logic entry_use_walker;
  logic entry_walker;

  // Walkers
  logic [1:0] walker_bound;
  logic [1:0][5:0] walker_channel;
  logic [1:0] walker_free;
  logic [1:0][17:0] front_cell;
  logic [1:0] front_last;
  logic [1:0] front_readable;
  logic [1:0] front_is_tip;
  logic [1:0] walker_pop;
  logic [1:0] walker_request;
  logic [1:0][CELL_ADDR_W-1:0] walker_address;
  logic [1:0] walker_present;
  logic [1:0] walker_accept;
  logic [1:0][5:0] flag_channel;
  logic [1:0] window_valid;
  logic [1:0] window_retained;
  logic [1:0][5:0] window_channel;
  logic [1:0] window_head_valid;
  logic [1:0][17:0] window_head;
  logic [1:0] window_next_valid;
  logic [1:0][17:0] window_next;
  logic [1:0] steal_valid;
  logic [1:0][5:0] steal_channel;
  logic [1:0][3:0] steal_discard;
  logic [1:0] charge_valid;
  logic [1:0][5:0] charge_channel;
  logic [1:0][8:0] charge_bytes;
  logic [1:0] charge_eop;

  // Link returns
  logic return_valid;
  logic [2:0] return_source;
  logic [5:0] return_channel;
  logic [17:0] return_cell;
  logic refill_select_valid;
  logic [5:0] refill_select_channel;
  logic refill_return_valid;
  logic walked_valid;

  // Reads, settings and link state
  logic read_valid;
  logic [5:0] read_channel;
  logic tail_read_valid;
  logic [5:0] tail_read_channel;
  logic queue_space;
  logic burst_sent;
  logic config_valid;
  logic [2:0] config_select;
  logic [5:0] config_channel;
  logic [11:0] config_data;
  logic latency_clear;
  logic [3:0] latency_max;
  logic [3:0] latency_last;
  logic tx_running;
  logic calendar_received;
  logic [63:0] calendar;
  logic link_down;

  assign link_down = !tx_link_rst_n_core || drain;
  assign pick_allowed = tx_running && calendar_received && !link_down && queue_space && !core_rst;
  assign refill_return_valid = return_valid && return_source[2];
  assign walked_valid = (|walker_accept) || refill_return_valid;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    assign bound[c] = (walker_bound[0] && (walker_channel[0] == 6'(c)))
                      || (walker_bound[1] && (walker_channel[1] == 6'(c)));

    eqm_channel #(.INDEX(c)) u_channel (
      .clk(core_clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .commit_valid(commit_valid),
      .commit_channel(commit_channel),
      .commit_first(commit_first),
      .commit_cells(commit_cells),
      .commit_bytes(commit_bytes),
      .commit_error(commit_error),
      .read_valid(read_valid),
      .read_channel(read_channel),
      .tail_read_valid(tail_read_valid),
      .tail_read_channel(tail_read_channel),
      .grant(grant[c]),
      .pick_hit(pick_hit[c]),
      .pick_allowed(pick_allowed),
      .walker_avail(walker_avail),
      .bound(bound[c]),
      .window_valid(window_valid),
      .window_retained(window_retained),
      .window_channel(window_channel),
      .window_head_valid(window_head_valid),
      .window_head(window_head),
      .window_next_valid(window_next_valid),
      .window_next(window_next),
      .steal_valid(steal_valid),
      .steal_channel(steal_channel),
      .steal_discard(steal_discard),
      .charge_valid(charge_valid),
      .charge_channel(charge_channel),
      .charge_bytes(charge_bytes),
      .charge_eop(charge_eop),
      .walked_valid(walked_valid),
      .walked_channel(return_channel),
      .refill_select_valid(refill_select_valid),
      .refill_select_channel(refill_select_channel),
      .refill_return_valid(refill_return_valid),
      .refill_return_channel(return_channel),
      .refill_return_cell(return_cell),
      .replenish(replenish),
      .link_down(link_down),
      .xoff(xoff[c]),
      .config_valid(config_valid),
      .config_select(config_select),
      .config_channel(config_channel),
      .config_data(config_data),
      .eligible(eligible[c]),
      .head_cell(head_cell[c]),
      .next_cell(next_cell[c]),
      .next_valid(next_valid[c]),
      .in_packet(in_packet[c]),
      .cut(cut[c]),
      .left_nonzero(left_nonzero[c]),
      .left_above_one(left_above_one[c]),
      .count(count[c]),
      .deficit(deficit[c]),
      .quantum(quantum[c]),
      .limit(limit[c]),
      .map(map[c]),
      .full(enq_full[c]),
      .backlogged(backlogged[c]),
      .deficit_positive(deficit_positive[c]),
      .refill_need(refill_need[c]),
      .refill_free(refill_free[c])
    );
  end

  eqm_scheduler #(.CHANNELS(CHANNELS)) u_scheduler (
    .clk(core_clk),
    .rst(core_rst),
    .eligible(eligible),
    .head_cell(head_cell),
    .next_cell(next_cell),
    .next_valid(next_valid),
    .map(map),
    .in_packet(in_packet),
    .cut(cut),
    .backlogged(backlogged),
    .deficit_positive(deficit_positive),
    .walker_bound(walker_bound),
    .walker_channel(walker_channel),
    .walker_free(walker_free),
    .bypass_ok(bypass_ok),
    .grant(grant),
    .bypass_valid(bypass_valid),
    .bypass_address(bypass_address),
    .bypass_free(bypass_free),
    .pick_hit(pick_hit),
    .pick_valid(pick_valid),
    .pick_channel(pick_channel),
    .pick_bypass(pick_bypass),
    .pick_bypass_free(pick_bypass_free),
    .pick_head(pick_head),
    .pick_next(pick_next),
    .pick_map(pick_map),
    .pick_sop(pick_sop),
    .pick_cut(pick_cut),
    .walker_init(walker_init),
    .walker_assign(walker_assign),
    .entry_push(entry_push),
    .entry_use_walker(entry_use_walker),
    .entry_walker(entry_walker),
    .walker_avail(walker_avail),
    .replenish(replenish)
  );

  for (genvar w = 0; w < 2; w++) begin : g_walker
    eqm_walker u_walker (
      .clk(core_clk),
      .rst(core_rst),
      .init(walker_init[w]),
      .assign_burst(walker_assign[w]),
      .pick_channel(pick_channel),
      .pick_bypass(pick_bypass),
      .pick_bypass_free(pick_bypass_free),
      .pick_head(pick_head),
      .pick_next(pick_next),
      .pop(walker_pop[w]),
      .return_valid(return_valid && (return_source == 3'(w))),
      .return_cell(return_cell),
      .present(walker_present[w]),
      .flag_channel(flag_channel[w]),
      .left_nonzero(left_nonzero[flag_channel[w]]),
      .left_above_one(left_above_one[flag_channel[w]]),
      .bound(walker_bound[w]),
      .channel(walker_channel[w]),
      .free(walker_free[w]),
      .front_cell(front_cell[w]),
      .front_last(front_last[w]),
      .front_readable(front_readable[w]),
      .front_is_tip(front_is_tip[w]),
      .request_valid(walker_request[w]),
      .request_address(walker_address[w]),
      .accept(walker_accept[w]),
      .window_valid(window_valid[w]),
      .window_retained(window_retained[w]),
      .window_channel(window_channel[w]),
      .window_head_valid(window_head_valid[w]),
      .window_head(window_head[w]),
      .window_next_valid(window_next_valid[w]),
      .window_next(window_next[w]),
      .steal_valid(steal_valid[w]),
      .steal_channel(steal_channel[w]),
      .steal_discard(steal_discard[w]),
      .charge_valid(charge_valid[w]),
      .charge_channel(charge_channel[w]),
      .charge_bytes(charge_bytes[w]),
      .charge_eop(charge_eop[w])
    );
  end

  eqm_link_request #(.CHANNELS(CHANNELS)) u_link_request (
    .clk(core_clk),
    .rst(core_rst),
    .walker_request(walker_request),
    .walker_address(walker_address),
    .walker_channel(walker_channel),
    .walker_present(walker_present),
    .refill_need(refill_need),
    .head_cell(head_cell),
    .refill_select_valid(refill_select_valid),
    .refill_select_channel(refill_select_channel),
    .refill_free(|refill_free),
    .lk_valid(lk_valid),
    .lk_addr(lk_addr),
    .lk_rvalid(lk_rvalid),
    .lk_rnext(lk_rnext),
    .lk_rend(lk_rend),
    .lk_rbytes(lk_rbytes),
    .lk_rerror(lk_rerror),
    .return_valid(return_valid),
    .return_source(return_source),
    .return_channel(return_channel),
    .return_cell(return_cell),
    .fr_ready(free_ready),
    .fr_valid(fr_valid),
    .fr_addr(fr_addr)
  );

  // Builder side of the read issue
  logic cell_valid;
  logic [CELL_BITS-1:0] cell_data;
  logic cell_first;
  logic cell_last;
  logic cell_sop;
  logic cell_eop;
  logic [4:0] cell_bytes;
  logic cell_error;
  logic [7:0] cell_channel;
  logic [6:0] bld_free_words;
  logic bld_first_write;

  eqm_read_issue u_read_issue (
    .clk(core_clk),
    .rst(core_rst),
    .rd_ready(read_ready),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .rd_free(rd_free),
    .rd_rvalid(rd_rvalid),
    .rd_rdata(rd_rdata),
    .bld_free_words(bld_free_words),
    .bld_first_write(bld_first_write),
    .builder_reset(tx_core_rst),
    .cell_valid(cell_valid),
    .cell_data(cell_data),
    .cell_first(cell_first),
    .cell_last(cell_last),
    .cell_sop(cell_sop),
    .cell_eop(cell_eop),
    .cell_bytes(cell_bytes),
    .cell_error(cell_error),
    .cell_channel(cell_channel),
    .bypass_ok(bypass_ok),
    .bypass_valid(bypass_valid),
    .bypass_address(bypass_address),
    .bypass_free(bypass_free),
    .pick_valid(pick_valid),
    .pick_channel(pick_channel),
    .pick_head(pick_head),
    .pick_bypass_free(pick_bypass_free),
    .pick_map(pick_map),
    .pick_sop(pick_sop),
    .pick_cut(pick_cut),
    .pick_bypass(pick_bypass),
    .entry_push(entry_push),
    .entry_use_walker(entry_use_walker),
    .entry_walker(entry_walker),
    .front_cell(front_cell),
    .front_last(front_last),
    .front_readable(front_readable),
    .front_is_tip(front_is_tip),
    .walker_pop(walker_pop),
    .read_valid(read_valid),
    .read_channel(read_channel),
    .tail_read_valid(tail_read_valid),
    .tail_read_channel(tail_read_channel),
    .queue_space(queue_space),
    .flight_empty(flight_empty),
    .burst_sent(burst_sent),
    .latency_clear(latency_clear),
    .latency_max(latency_max),
    .latency_last(latency_last)
  );

  eqm_port_regs #(.CHANNELS(CHANNELS)) u_regs (
    .clk(core_clk),
    .rst(core_rst),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rvalid(reg_rvalid),
    .reg_rdata(reg_rdata),
    .config_valid(config_valid),
    .config_select(config_select),
    .config_channel(config_channel),
    .config_data(config_data),
    .quantum(quantum),
    .limit(limit),
    .map(map),
    .count(count),
    .deficit(deficit),
    .latency_max(latency_max),
    .latency_last(latency_last),
    .latency_clear(latency_clear),
    .tx_running(tx_running),
    .calendar_received(calendar_received),
    .burst_sent(burst_sent)
  );

  // XOFF calendar
  eqm_xoff_sync u_xoff_sync (
    .rx_clk(ilk_rx_clk),
    .rx_rst(xoff_side_rst),
    .core_clk(core_clk),
    .core_rst(xoff_core_rst),
    .xoff_calendar(xoff_calendar),
    .xoff_valid(xoff_valid),
    .cal_bits(calendar),
    .cal_update(),
    .cal_received(calendar_received)
  );

  eqm_xoff_mask #(.CHANNELS(CHANNELS)) u_xoff_mask (
    .clk(core_clk),
    .rst(core_rst),
    .calendar(calendar),
    .map(map),
    .xoff(xoff)
  );

  // TX path
  eqm_tx_path u_tx_path (
    .core_clk(core_clk),
    .core_rst(tx_core_rst),
    .tx_clk(ilk_tx_clk),
    .tx_rst(tx_side_rst),
    .open_clear(core_rst_tx),
    .scan_en(scan_en),
    .cell_valid(cell_valid),
    .cell_data(cell_data),
    .cell_first(cell_first),
    .cell_last(cell_last),
    .cell_sop(cell_sop),
    .cell_eop(cell_eop),
    .cell_bytes(cell_bytes),
    .cell_error(cell_error),
    .cell_channel(cell_channel),
    .bld_free_words(bld_free_words),
    .bld_first_write(bld_first_write),
    .tx_running(tx_running),
    .tx_data(tx_data),
    .tx_hdr(tx_hdr)
  );

endmodule
