// Ruian-EQM top level: memories, ingress, free pool, arbiters, registers, pass-through and the four link partitions
module eqm_top
  import eqm_pkg::LINKS,
    eqm_pkg::QUEUES,
    eqm_pkg::BANKS,
    eqm_pkg::CELL_ADDR_W,
    eqm_pkg::CELL_BITS,
    eqm_pkg::PKT_CELLS_W,
    eqm_pkg::SCAN_PORT,
    eqm_pkg::SCAN_TOP,
    eqm_pkg::SCAN_ALL;
#(
  parameter int CHANNELS = eqm_pkg::CHANNELS
) (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic dn_clk,
  input  logic ilk_tx_clk0,
  input  logic ilk_tx_clk1,
  input  logic ilk_tx_clk2,
  input  logic ilk_tx_clk3,
  input  logic ilk_rx_clk0,
  input  logic ilk_rx_clk1,
  input  logic ilk_rx_clk2,
  input  logic ilk_rx_clk3,

  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic dn_rst_n,
  input  logic ilk_tx_rst_n0,
  input  logic ilk_tx_rst_n1,
  input  logic ilk_tx_rst_n2,
  input  logic ilk_tx_rst_n3,
  input  logic ilk_rx_rst_n0,
  input  logic ilk_rx_rst_n1,
  input  logic ilk_rx_rst_n2,
  input  logic ilk_rx_rst_n3,

  // Cell bus
  input  logic cell_valid,
  input  logic [7:0] cell_queue,
  input  logic cell_sop,
  input  logic cell_eop,
  input  logic [4:0] cell_bytes,
  input  logic [CELL_BITS-1:0] cell_data,
  output logic cell_ready,

  // AXI4-Lite
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [15:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  // Interlaken links
  output logic [255:0] ilk0_tx_data,
  output logic [7:0] ilk0_tx_hdr,
  output logic [255:0] ilk1_tx_data,
  output logic [7:0] ilk1_tx_hdr,
  output logic [255:0] ilk2_tx_data,
  output logic [7:0] ilk2_tx_hdr,
  output logic [255:0] ilk3_tx_data,
  output logic [7:0] ilk3_tx_hdr,
  input  logic [63:0] ilk0_xoff,
  input  logic ilk0_xoff_valid,
  input  logic [63:0] ilk1_xoff,
  input  logic ilk1_xoff_valid,
  input  logic [63:0] ilk2_xoff,
  input  logic ilk2_xoff_valid,
  input  logic [63:0] ilk3_xoff,
  input  logic ilk3_xoff_valid,

  // Downstream pass-through
  input  logic [543:0] dn_in,
  output logic [543:0] dn_out,

  // Scan
  input  logic scan_en,
  input  logic test_mode,
  // The top's own chains [SCAN_TOP-1:0] are stitched in the layout, so the RTL leaves them open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_ALL-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_ALL-1:0] scan_out
);

  // Reset synchronizers
  logic core_rst_n_sync;
  logic cfg_rst_n_sync;
  logic cfg_rst_n_next;
  logic dn_rst_n_sync;
  logic core_rst;
  logic [LINKS-1:0] port_rst_n;

  eqm_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_raw(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n_sync),
    .rst_n_next()
  );

  eqm_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .rst_n_raw(cfg_rst_n),
    .test_mode(test_mode),
    .rst_n(cfg_rst_n_sync),
    .rst_n_next(cfg_rst_n_next)
  );

  eqm_reset_sync u_dn_reset_sync (
    .clk(dn_clk),
    .rst_n_raw(dn_rst_n),
    .test_mode(test_mode),
    .rst_n(dn_rst_n_sync),
    .rst_n_next()
  );

  // Each partition registers its core reset once more on entry, so the top's own reset takes two stages
  // to leave reset on the same edge as the partitions
  logic core_rst_early;
  logic ingress_ready;

  always_ff @(posedge core_clk) begin
    core_rst_early <= !core_rst_n_sync;
    core_rst <= core_rst_early;
    port_rst_n <= {LINKS{core_rst_n_sync}};
  end

  // cell_ready falls with the first reset stage, so that no cell is taken in the cycle before the
  // ingress itself enters reset
  assign cell_ready = ingress_ready && !core_rst_early;

  // Partition interface nets
  logic [LINKS-1:0] enq_valid;
  logic [LINKS-1:0][5:0] enq_channel;
  logic [LINKS-1:0][CELL_ADDR_W-1:0] enq_first;
  logic [LINKS-1:0][PKT_CELLS_W-1:0] enq_cells;
  logic [LINKS-1:0][4:0] enq_bytes;
  logic [LINKS-1:0] enq_error;
  logic [LINKS-1:0][CHANNELS-1:0] enq_full;
  logic [QUEUES-1:0] queue_full;

  logic [LINKS-1:0] rd_valid;
  logic [LINKS-1:0][CELL_ADDR_W-1:0] rd_addr;
  logic [LINKS-1:0] rd_free;
  logic [LINKS-1:0] rd_ready;
  logic [LINKS-1:0] rd_rvalid;
  logic [LINKS-1:0][CELL_BITS-1:0] rd_rdata;
  logic [LINKS-1:0] fr_valid;
  logic [LINKS-1:0][CELL_ADDR_W-1:0] fr_addr;
  logic [LINKS-1:0] fr_ready;

  logic [LINKS-1:0] lk_valid;
  logic [LINKS-1:0][CELL_ADDR_W-1:0] lk_addr;
  logic [LINKS-1:0] lk_rvalid;
  logic [LINKS-1:0][CELL_ADDR_W-1:0] lk_rnext;
  logic [LINKS-1:0] lk_rend;
  logic [LINKS-1:0][4:0] lk_rbytes;
  logic [LINKS-1:0] lk_rerror;

  logic [LINKS-1:0] port_reg_valid;
  logic port_reg_write;
  logic [8:0] port_reg_addr;
  logic [31:0] port_reg_wdata;
  logic [LINKS-1:0] port_reg_rvalid;
  logic [LINKS-1:0][31:0] port_reg_rdata;

  // Full flags by queue number, invalid channels never full
  for (genvar link = 0; link < LINKS; link++) begin : g_full
    assign queue_full[64*link +: 64] = 64'(enq_full[link]);
  end

  // Partitions, one per link
  eqm_port u_port0 (
    .core_clk(core_clk),
    .ilk_tx_clk(ilk_tx_clk0),
    .ilk_rx_clk(ilk_rx_clk0),
    .core_rst_n(port_rst_n[0]),
    .ilk_tx_rst_n(ilk_tx_rst_n0),
    .ilk_rx_rst_n(ilk_rx_rst_n0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SCAN_TOP+SCAN_PORT*0 +: SCAN_PORT]),
    .scan_out(scan_out[SCAN_TOP+SCAN_PORT*0 +: SCAN_PORT]),
    .enq_valid(enq_valid[0]),
    .enq_channel(enq_channel[0]),
    .enq_first(enq_first[0]),
    .enq_cells(enq_cells[0]),
    .enq_bytes(enq_bytes[0]),
    .enq_error(enq_error[0]),
    .enq_full(enq_full[0]),
    .rd_valid(rd_valid[0]),
    .rd_addr(rd_addr[0]),
    .rd_free(rd_free[0]),
    .rd_ready(rd_ready[0]),
    .rd_rvalid(rd_rvalid[0]),
    .rd_rdata(rd_rdata[0]),
    .fr_valid(fr_valid[0]),
    .fr_addr(fr_addr[0]),
    .fr_ready(fr_ready[0]),
    .lk_valid(lk_valid[0]),
    .lk_addr(lk_addr[0]),
    .lk_rvalid(lk_rvalid[0]),
    .lk_rnext(lk_rnext[0]),
    .lk_rend(lk_rend[0]),
    .lk_rbytes(lk_rbytes[0]),
    .lk_rerror(lk_rerror[0]),
    .reg_valid(port_reg_valid[0]),
    .reg_write(port_reg_write),
    .reg_addr(port_reg_addr),
    .reg_wdata(port_reg_wdata),
    .reg_rvalid(port_reg_rvalid[0]),
    .reg_rdata(port_reg_rdata[0]),
    .tx_data(ilk0_tx_data),
    .tx_hdr(ilk0_tx_hdr),
    .xoff_calendar(ilk0_xoff),
    .xoff_valid(ilk0_xoff_valid)
  );

  eqm_port u_port1 (
    .core_clk(core_clk),
    .ilk_tx_clk(ilk_tx_clk1),
    .ilk_rx_clk(ilk_rx_clk1),
    .core_rst_n(port_rst_n[1]),
    .ilk_tx_rst_n(ilk_tx_rst_n1),
    .ilk_rx_rst_n(ilk_rx_rst_n1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SCAN_TOP+SCAN_PORT*1 +: SCAN_PORT]),
    .scan_out(scan_out[SCAN_TOP+SCAN_PORT*1 +: SCAN_PORT]),
    .enq_valid(enq_valid[1]),
    .enq_channel(enq_channel[1]),
    .enq_first(enq_first[1]),
    .enq_cells(enq_cells[1]),
    .enq_bytes(enq_bytes[1]),
    .enq_error(enq_error[1]),
    .enq_full(enq_full[1]),
    .rd_valid(rd_valid[1]),
    .rd_addr(rd_addr[1]),
    .rd_free(rd_free[1]),
    .rd_ready(rd_ready[1]),
    .rd_rvalid(rd_rvalid[1]),
    .rd_rdata(rd_rdata[1]),
    .fr_valid(fr_valid[1]),
    .fr_addr(fr_addr[1]),
    .fr_ready(fr_ready[1]),
    .lk_valid(lk_valid[1]),
    .lk_addr(lk_addr[1]),
    .lk_rvalid(lk_rvalid[1]),
    .lk_rnext(lk_rnext[1]),
    .lk_rend(lk_rend[1]),
    .lk_rbytes(lk_rbytes[1]),
    .lk_rerror(lk_rerror[1]),
    .reg_valid(port_reg_valid[1]),
    .reg_write(port_reg_write),
    .reg_addr(port_reg_addr),
    .reg_wdata(port_reg_wdata),
    .reg_rvalid(port_reg_rvalid[1]),
    .reg_rdata(port_reg_rdata[1]),
    .tx_data(ilk1_tx_data),
    .tx_hdr(ilk1_tx_hdr),
    .xoff_calendar(ilk1_xoff),
    .xoff_valid(ilk1_xoff_valid)
  );

  eqm_port u_port2 (
    .core_clk(core_clk),
    .ilk_tx_clk(ilk_tx_clk2),
    .ilk_rx_clk(ilk_rx_clk2),
    .core_rst_n(port_rst_n[2]),
    .ilk_tx_rst_n(ilk_tx_rst_n2),
    .ilk_rx_rst_n(ilk_rx_rst_n2),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SCAN_TOP+SCAN_PORT*2 +: SCAN_PORT]),
    .scan_out(scan_out[SCAN_TOP+SCAN_PORT*2 +: SCAN_PORT]),
    .enq_valid(enq_valid[2]),
    .enq_channel(enq_channel[2]),
    .enq_first(enq_first[2]),
    .enq_cells(enq_cells[2]),
    .enq_bytes(enq_bytes[2]),
    .enq_error(enq_error[2]),
    .enq_full(enq_full[2]),
    .rd_valid(rd_valid[2]),
    .rd_addr(rd_addr[2]),
    .rd_free(rd_free[2]),
    .rd_ready(rd_ready[2]),
    .rd_rvalid(rd_rvalid[2]),
    .rd_rdata(rd_rdata[2]),
    .fr_valid(fr_valid[2]),
    .fr_addr(fr_addr[2]),
    .fr_ready(fr_ready[2]),
    .lk_valid(lk_valid[2]),
    .lk_addr(lk_addr[2]),
    .lk_rvalid(lk_rvalid[2]),
    .lk_rnext(lk_rnext[2]),
    .lk_rend(lk_rend[2]),
    .lk_rbytes(lk_rbytes[2]),
    .lk_rerror(lk_rerror[2]),
    .reg_valid(port_reg_valid[2]),
    .reg_write(port_reg_write),
    .reg_addr(port_reg_addr),
    .reg_wdata(port_reg_wdata),
    .reg_rvalid(port_reg_rvalid[2]),
    .reg_rdata(port_reg_rdata[2]),
    .tx_data(ilk2_tx_data),
    .tx_hdr(ilk2_tx_hdr),
    .xoff_calendar(ilk2_xoff),
    .xoff_valid(ilk2_xoff_valid)
  );

  eqm_port u_port3 (
    .core_clk(core_clk),
    .ilk_tx_clk(ilk_tx_clk3),
    .ilk_rx_clk(ilk_rx_clk3),
    .core_rst_n(port_rst_n[3]),
    .ilk_tx_rst_n(ilk_tx_rst_n3),
    .ilk_rx_rst_n(ilk_rx_rst_n3),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SCAN_TOP+SCAN_PORT*3 +: SCAN_PORT]),
    .scan_out(scan_out[SCAN_TOP+SCAN_PORT*3 +: SCAN_PORT]),
    .enq_valid(enq_valid[3]),
    .enq_channel(enq_channel[3]),
    .enq_first(enq_first[3]),
    .enq_cells(enq_cells[3]),
    .enq_bytes(enq_bytes[3]),
    .enq_error(enq_error[3]),
    .enq_full(enq_full[3]),
    .rd_valid(rd_valid[3]),
    .rd_addr(rd_addr[3]),
    .rd_free(rd_free[3]),
    .rd_ready(rd_ready[3]),
    .rd_rvalid(rd_rvalid[3]),
    .rd_rdata(rd_rdata[3]),
    .fr_valid(fr_valid[3]),
    .fr_addr(fr_addr[3]),
    .fr_ready(fr_ready[3]),
    .lk_valid(lk_valid[3]),
    .lk_addr(lk_addr[3]),
    .lk_rvalid(lk_rvalid[3]),
    .lk_rnext(lk_rnext[3]),
    .lk_rend(lk_rend[3]),
    .lk_rbytes(lk_rbytes[3]),
    .lk_rerror(lk_rerror[3]),
    .reg_valid(port_reg_valid[3]),
    .reg_write(port_reg_write),
    .reg_addr(port_reg_addr),
    .reg_wdata(port_reg_wdata),
    .reg_rvalid(port_reg_rvalid[3]),
    .reg_rdata(port_reg_rdata[3]),
    .tx_data(ilk3_tx_data),
    .tx_hdr(ilk3_tx_hdr),
    .xoff_calendar(ilk3_xoff),
    .xoff_valid(ilk3_xoff_valid)
  );

  assign scan_out[SCAN_TOP-1:0] = '0;

  // Registers and AXI4-Lite slave
  logic [11:0] reserve;
  logic [11:0] free_count;
  logic drop_full;
  logic drop_pool;
  logic drop_invalid;
  logic drop_reset;
  logic cut;
  logic init_done;

  eqm_config #(
    .CHANNELS(CHANNELS)
  ) u_config (
    .cfg_clk(cfg_clk),
    .cfg_rst(!cfg_rst_n_sync),
    .cfg_rst_next(!cfg_rst_n_next),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .port_reg_valid(port_reg_valid),
    .port_reg_write(port_reg_write),
    .port_reg_addr(port_reg_addr),
    .port_reg_wdata(port_reg_wdata),
    .port_reg_rvalid(port_reg_rvalid),
    .port_reg_rdata(port_reg_rdata),
    .reserve(reserve),
    .free_count(free_count),
    .drop_full(drop_full),
    .drop_pool(drop_pool),
    .drop_invalid(drop_invalid),
    .drop_reset(drop_reset),
    .cut(cut),
    .init_done(init_done)
  );

  // Pass-through
  eqm_passthrough u_passthrough (
    .dn_clk(dn_clk),
    .dn_rst(!dn_rst_n_sync),
    .dn_in(dn_in),
    .dn_out(dn_out)
  );

  // Tail and length memories
  logic tail_ren;
  logic [6:0] tail_raddr;
  logic [63:0] tail_rdata;
  logic tail_wen;
  logic [6:0] tail_waddr;
  logic [63:0] tail_wdata;
  logic [63:0] tail_wmask;
  logic length_ren;
  logic [6:0] length_raddr;
  logic [63:0] length_rdata;
  logic length_wen;
  logic [6:0] length_waddr;
  logic [63:0] length_wdata;
  logic [63:0] length_wmask;

  eqm_queue_ram u_tail_ram (
    .clk(core_clk),
    .wen(tail_wen),
    .waddr(tail_waddr),
    .wdata(tail_wdata),
    .wmask(tail_wmask),
    .ren(tail_ren),
    .raddr(tail_raddr),
    .rdata(tail_rdata)
  );

  eqm_queue_ram u_length_ram (
    .clk(core_clk),
    .wen(length_wen),
    .waddr(length_waddr),
    .wdata(length_wdata),
    .wmask(length_wmask),
    .ren(length_ren),
    .raddr(length_raddr),
    .rdata(length_rdata)
  );

  // Ingress
  logic write_request;
  logic [CELL_BITS-1:0] write_data;
  logic [CELL_ADDR_W-1:0] write_cell;
  logic link_write;
  logic [CELL_ADDR_W-1:0] link_cell;
  logic [31:0] link_entry;

  eqm_ingress #(
    .CHANNELS(CHANNELS)
  ) u_ingress (
    .clk(core_clk),
    .rst(core_rst),
    .cell_valid(cell_valid),
    .cell_queue(cell_queue),
    .cell_sop(cell_sop),
    .cell_eop(cell_eop),
    .cell_bytes(cell_bytes),
    .cell_data(cell_data),
    .cell_ready(ingress_ready),
    .queue_full(queue_full),
    .free_count(free_count),
    .reserve(reserve),
    .write_request(write_request),
    .write_data(write_data),
    .write_cell(write_cell),
    .link_write(link_write),
    .link_cell(link_cell),
    .link_entry(link_entry),
    .tail_ren(tail_ren),
    .tail_raddr(tail_raddr),
    .tail_rdata(tail_rdata),
    .tail_wen(tail_wen),
    .tail_waddr(tail_waddr),
    .tail_wdata(tail_wdata),
    .tail_wmask(tail_wmask),
    .length_ren(length_ren),
    .length_raddr(length_raddr),
    .length_rdata(length_rdata),
    .length_wen(length_wen),
    .length_waddr(length_waddr),
    .length_wdata(length_wdata),
    .length_wmask(length_wmask),
    .enq_valid(enq_valid),
    .enq_channel(enq_channel),
    .enq_first(enq_first),
    .enq_cells(enq_cells),
    .enq_bytes(enq_bytes),
    .enq_error(enq_error),
    .drop_full(drop_full),
    .drop_pool(drop_pool),
    .drop_invalid(drop_invalid),
    .drop_reset(drop_reset),
    .cut(cut),
    .init_done(init_done)
  );

  // Request queues at the top's side of the read and free-only ports, with the bank one-hot
  logic [LINKS-1:0] read_valid;
  logic [LINKS-1:0][BANKS-1:0] read_bank;
  logic [LINKS-1:0][7:0] read_row;
  logic [LINKS-1:0] read_free;
  logic [LINKS-1:0] read_taken;
  logic [LINKS-1:0] release_valid;
  logic [LINKS-1:0][BANKS-1:0] release_bank;
  logic [LINKS-1:0][7:0] release_row;
  logic [LINKS-1:0] release_taken;

  for (genvar link = 0; link < LINKS; link++) begin : g_queue
    eqm_request_queue #(
      .WIDTH(BANKS + 9),
      .DEPTH(5)
    ) u_read_queue (
      .clk(core_clk),
      .rst(core_rst),
      .push(rd_valid[link]),
      .push_data({BANKS'(1) << rd_addr[link][10:8], rd_free[link], rd_addr[link][7:0]}),
      .ready(rd_ready[link]),
      .head_valid(read_valid[link]),
      .head_data({read_bank[link], read_free[link], read_row[link]}),
      .taken(read_taken[link])
    );

    eqm_request_queue #(
      .WIDTH(BANKS + 8),
      .DEPTH(5)
    ) u_release_queue (
      .clk(core_clk),
      .rst(core_rst),
      .push(fr_valid[link]),
      .push_data({BANKS'(1) << fr_addr[link][10:8], fr_addr[link][7:0]}),
      .ready(fr_ready[link]),
      .head_valid(release_valid[link]),
      .head_data({release_bank[link], release_row[link]}),
      .taken(release_taken[link])
    );
  end

  // Bank arbitration, allocation and free pool
  logic [BANKS-1:0] avail;
  logic [BANKS-1:0][7:0] avail_row;
  logic [BANKS-1:0] write_bank;
  logic [BANKS-1:0] free_valid;
  logic [BANKS-1:0][7:0] free_row;
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [BANKS-1:0][7:0] bank_addr;
  logic [BANKS-1:0][CELL_BITS-1:0] bank_rdata;

  eqm_bank_arbiter u_bank_arbiter (
    .clk(core_clk),
    .rst(core_rst),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_free(read_free),
    .read_taken(read_taken),
    .release_valid(release_valid),
    .release_bank(release_bank),
    .release_row(release_row),
    .release_taken(release_taken),
    .write_request(write_request),
    .avail(avail),
    .avail_row(avail_row),
    .write_bank(write_bank),
    .write_cell(write_cell),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .free_valid(free_valid),
    .free_row(free_row)
  );

  eqm_free_pool u_free_pool (
    .clk(core_clk),
    .rst(core_rst),
    .alloc_valid(write_request),
    .alloc_bank(write_bank),
    .free_valid(free_valid),
    .free_row(free_row),
    .avail(avail),
    .avail_row(avail_row),
    .free_count(free_count)
  );

  // Read return
  eqm_read_select u_read_select (
    .clk(core_clk),
    .rst(core_rst),
    .read_grant(read_taken),
    .read_bank(read_bank),
    .bank_rdata(bank_rdata),
    .rd_rvalid(rd_rvalid),
    .rd_rdata(rd_rdata)
  );

  // Link arbitration
  logic [BANKS-1:0] link_ce;
  logic [BANKS-1:0] link_we;
  logic [BANKS-1:0][7:0] link_addr;
  logic [31:0] link_wdata;
  logic [BANKS-1:0][31:0] link_rdata;

  eqm_link_arbiter u_link_arbiter (
    .clk(core_clk),
    .rst(core_rst),
    .link_write(link_write),
    .link_cell(link_cell),
    .link_entry(link_entry),
    .lk_valid(lk_valid),
    .lk_addr(lk_addr),
    .lk_rvalid(lk_rvalid),
    .lk_rnext(lk_rnext),
    .lk_rend(lk_rend),
    .lk_rbytes(lk_rbytes),
    .lk_rerror(lk_rerror),
    .link_ce(link_ce),
    .link_we(link_we),
    .link_addr(link_addr),
    .link_wdata(link_wdata),
    .link_rdata(link_rdata)
  );

  // A link read names a cell that its partition holds: committed and not yet freed. A cell whose
  // free was granted is free in the pool's map two cycles later and in its free register before
  // that; a free granted in the cycle of the read counts too.
  for (genvar link = 0; link < LINKS; link++) begin : g_link_read_check
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      a_link_read_not_free: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
          (lk_valid[link] && (lk_addr[link][10:8] == 3'(bank)))
          |-> !(u_free_pool.g_bank[bank].free_map[lk_addr[link][7:0]]
                || (u_free_pool.freed_valid[bank] && (u_free_pool.freed_row[bank] == lk_addr[link][7:0]))
                || (free_valid[bank] && (free_row[bank] == lk_addr[link][7:0]))));
    end
  end

  // Data and link banks, named one by one for the floorplan
  eqm_data_bank u_data_bank0 (.clk(core_clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(write_data), .rdata(bank_rdata[0]));
  eqm_data_bank u_data_bank1 (.clk(core_clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(write_data), .rdata(bank_rdata[1]));
  eqm_data_bank u_data_bank2 (.clk(core_clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata(write_data), .rdata(bank_rdata[2]));
  eqm_data_bank u_data_bank3 (.clk(core_clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(write_data), .rdata(bank_rdata[3]));
  eqm_data_bank u_data_bank4 (.clk(core_clk), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_addr[4]), .wdata(write_data), .rdata(bank_rdata[4]));
  eqm_data_bank u_data_bank5 (.clk(core_clk), .ce(bank_ce[5]), .we(bank_we[5]), .addr(bank_addr[5]), .wdata(write_data), .rdata(bank_rdata[5]));
  eqm_data_bank u_data_bank6 (.clk(core_clk), .ce(bank_ce[6]), .we(bank_we[6]), .addr(bank_addr[6]), .wdata(write_data), .rdata(bank_rdata[6]));
  eqm_data_bank u_data_bank7 (.clk(core_clk), .ce(bank_ce[7]), .we(bank_we[7]), .addr(bank_addr[7]), .wdata(write_data), .rdata(bank_rdata[7]));

  eqm_link_bank u_link_bank0 (.clk(core_clk), .ce(link_ce[0]), .we(link_we[0]), .addr(link_addr[0]), .wdata(link_wdata), .rdata(link_rdata[0]));
  eqm_link_bank u_link_bank1 (.clk(core_clk), .ce(link_ce[1]), .we(link_we[1]), .addr(link_addr[1]), .wdata(link_wdata), .rdata(link_rdata[1]));
  eqm_link_bank u_link_bank2 (.clk(core_clk), .ce(link_ce[2]), .we(link_we[2]), .addr(link_addr[2]), .wdata(link_wdata), .rdata(link_rdata[2]));
  eqm_link_bank u_link_bank3 (.clk(core_clk), .ce(link_ce[3]), .we(link_we[3]), .addr(link_addr[3]), .wdata(link_wdata), .rdata(link_rdata[3]));
  eqm_link_bank u_link_bank4 (.clk(core_clk), .ce(link_ce[4]), .we(link_we[4]), .addr(link_addr[4]), .wdata(link_wdata), .rdata(link_rdata[4]));
  eqm_link_bank u_link_bank5 (.clk(core_clk), .ce(link_ce[5]), .we(link_we[5]), .addr(link_addr[5]), .wdata(link_wdata), .rdata(link_rdata[5]));
  eqm_link_bank u_link_bank6 (.clk(core_clk), .ce(link_ce[6]), .we(link_we[6]), .addr(link_addr[6]), .wdata(link_wdata), .rdata(link_rdata[6]));
  eqm_link_bank u_link_bank7 (.clk(core_clk), .ce(link_ce[7]), .we(link_we[7]), .addr(link_addr[7]), .wdata(link_wdata), .rdata(link_rdata[7]));

endmodule
