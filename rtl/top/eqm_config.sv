// AXI4-Lite configuration path: slave, cfg/core bridge and top registers
module eqm_config #(
  parameter int CHANNELS = 64
) (
  input  logic             cfg_clk,
  input  logic             cfg_rst,
  input  logic             cfg_rst_next,
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             scan_en,

  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [15:0]      axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [15:0]      axi_araddr,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,

  output logic [3:0]       port_reg_valid,
  output logic             port_reg_write,
  output logic [8:0]       port_reg_addr,
  output logic [31:0]      port_reg_wdata,
  input  logic [3:0]       port_reg_rvalid,
  input  logic [3:0][31:0] port_reg_rdata,

  output logic [11:0]      reserve,
  input  logic [11:0]      free_count,
  input  logic             drop_full,
  input  logic             drop_pool,
  input  logic             drop_invalid,
  input  logic             drop_reset,
  input  logic             cut,
  input  logic             init_done
);

  logic        cmd_issue;
  logic        cmd_write;
  logic [15:2] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        rsp_done;
  logic [31:0] rsp_rdata;
  logic        req_valid;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic        regs_busy;
  logic        regs_rsp_valid;
  logic [31:0] regs_rsp_rdata;

  eqm_axi_slave u_axi_slave (
    .cfg_clk     (cfg_clk),
    .cfg_rst     (cfg_rst),
    .cfg_rst_next(cfg_rst_next),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .cmd_issue   (cmd_issue),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .rsp_done    (rsp_done),
    .rsp_rdata   (rsp_rdata)
  );

  eqm_reg_bridge u_bridge (
    .cfg_clk        (cfg_clk),
    .cfg_rst        (cfg_rst),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .cmd_issue      (cmd_issue),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .rsp_done       (rsp_done),
    .rsp_rdata      (rsp_rdata),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .regs_busy      (regs_busy),
    .regs_rsp_valid (regs_rsp_valid),
    .regs_rsp_rdata (regs_rsp_rdata)
  );

  eqm_regs #(
    .CHANNELS (CHANNELS)
  ) u_regs (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .busy            (regs_busy),
    .rsp_valid       (regs_rsp_valid),
    .rsp_rdata       (regs_rsp_rdata),
    .port_reg_valid  (port_reg_valid),
    .port_reg_write  (port_reg_write),
    .port_reg_addr   (port_reg_addr),
    .port_reg_wdata  (port_reg_wdata),
    .port_reg_rvalid (port_reg_rvalid),
    .port_reg_rdata  (port_reg_rdata),
    .reserve         (reserve),
    .free_count      (free_count),
    .drop_full       (drop_full),
    .drop_pool       (drop_pool),
    .drop_invalid    (drop_invalid),
    .drop_reset      (drop_reset),
    .cut             (cut),
    .init_done       (init_done)
  );

endmodule
