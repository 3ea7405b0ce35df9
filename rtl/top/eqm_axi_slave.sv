// AXI4-Lite slave on cfg_clk. It holds at most one write (address and data in either order) and one read,
// answers an unmapped address at once with SLVERR, and issues a mapped access to the register bridge, the
// write first when both wait. The core reset reaches this domain up to two core cycles late, so an access
// taken in that gap waits and is issued after the reset, while one already issued ends with SLVERR.
// The five handshake outputs come straight from registers: each is cleared on the edge at which cfg_rst
// rises (from cfg_rst_next, the synchronizer's value for the next edge), so no gate on the reset follows
// them and the reset synchronizer's test-mode bypass has no path to an output port.
module eqm_axi_slave (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_rst_next,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  // Byte lanes [1:0] are ignored, since every access is a full word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        cmd_issue,
  output logic        cmd_write,
  output logic [15:2] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        rsp_done,
  input  logic [31:0] rsp_rdata
);

  // Mapped words: top registers 0x0000 to 0x0024, and for each partition the four per-channel
  // arrays and its three link registers
  function automatic logic is_mapped(input logic [15:2] word);
    logic top_hit;
    logic port_hit;
    top_hit = (word[15:6] == 10'd0) && (word[5:2] <= 4'd9);
    port_hit = (word[15:11] >= 5'd2) && (word[15:11] <= 5'd5) &&
               ((word[10] == 1'b0) || ((word[10:8] == 3'd4) && (word[7:2] <= 6'd2)));
    return top_hit || port_hit;
  endfunction

  logic        blocked;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        b_error;
  logic        r_error;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic        write_issued;
  logic        read_issued;
  logic [15:2] aw_addr;
  logic [31:0] w_data;
  logic [15:2] ar_addr;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_take;
  logic        r_take;
  logic        write_held;
  logic        read_held;
  logic        write_error;
  logic        read_error;
  logic        issue_write;
  logic        issue_read;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        rdata_load;
  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;
  logic        rdata_clk;

  assign blocked = cfg_rst | core_rst;

  // Port handshakes, all low from the edge at which cfg reset asserts until after it ends
  assign axi_awready = awready_q;
  assign axi_wready = wready_q;
  assign axi_arready = arready_q;
  assign axi_bvalid = bvalid_q;
  assign axi_rvalid = rvalid_q;

  // Responses are OKAY (2'b00) or SLVERR (2'b10)
  assign axi_bresp = {b_error, 1'b0};
  assign axi_rresp = {r_error, 1'b0};

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign ar_take = axi_arvalid & axi_arready;
  assign b_take = axi_bvalid & axi_bready;
  assign r_take = axi_rvalid & axi_rready;

  // Issue to the bridge
  assign write_held = aw_full & w_full & ~write_issued & ~bvalid_q;
  assign read_held = ar_full & ~read_issued & ~rvalid_q;
  assign write_error = write_held & ~is_mapped(aw_addr);
  assign read_error = read_held & ~is_mapped(ar_addr);
  assign issue_write = write_held & ~write_error & ~read_issued & ~blocked;
  assign issue_read = read_held & ~read_error & ~write_issued & ~blocked & ~issue_write;

  assign cmd_issue = issue_write | issue_read;
  assign cmd_addr = cmd_write ? aw_addr : ar_addr;
  assign cmd_wdata = w_data;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cmd_write <= 1'b0;
    end else if (cmd_issue) begin
      cmd_write <= issue_write;
    end
  end

  // Held address and data
  eqm_clock_gate u_aw_gate (
    .clk     (cfg_clk),
    .enable  (aw_take),
    .scan_en (scan_en),
    .gclk    (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr <= axi_awaddr[15:2];
  end

  eqm_clock_gate u_w_gate (
    .clk     (cfg_clk),
    .enable  (w_take),
    .scan_en (scan_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= axi_wdata;
  end

  eqm_clock_gate u_ar_gate (
    .clk     (cfg_clk),
    .enable  (ar_take),
    .scan_en (scan_en),
    .gclk    (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_addr <= axi_araddr[15:2];
  end

  // Write channel state
  assign aw_full_next = (aw_full | aw_take) & ~b_take;
  assign w_full_next = (w_full | w_take) & ~b_take;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      write_issued <= 1'b0;
      bvalid_q <= 1'b0;
      b_error <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      awready_q <= ~aw_full_next & ~blocked;
      wready_q <= ~w_full_next & ~blocked;

      if (issue_write) begin
        write_issued <= 1'b1;
      end else if (write_issued && (rsp_done || core_rst)) begin
        write_issued <= 1'b0;
      end

      if (write_error) begin
        bvalid_q <= 1'b1;
        b_error <= 1'b1;
      end else if (write_issued && rsp_done) begin
        bvalid_q <= 1'b1;
        b_error <= 1'b0;
      end else if (write_issued && core_rst) begin
        bvalid_q <= 1'b1;
        b_error <= 1'b1;
      end else if (b_take) begin
        bvalid_q <= 1'b0;
      end
    end

    // Cleared on the edge at which cfg_rst asserts
    if (cfg_rst_next) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end
  end

  // Read channel state
  assign ar_full_next = (ar_full | ar_take) & ~r_take;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ar_full <= 1'b0;
      read_issued <= 1'b0;
      rvalid_q <= 1'b0;
      r_error <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      ar_full <= ar_full_next;
      arready_q <= ~ar_full_next & ~blocked;

      if (issue_read) begin
        read_issued <= 1'b1;
      end else if (read_issued && (rsp_done || core_rst)) begin
        read_issued <= 1'b0;
      end

      if (read_error) begin
        rvalid_q <= 1'b1;
        r_error <= 1'b1;
      end else if (read_issued && rsp_done) begin
        rvalid_q <= 1'b1;
        r_error <= 1'b0;
      end else if (read_issued && core_rst) begin
        rvalid_q <= 1'b1;
        r_error <= 1'b1;
      end else if (r_take) begin
        rvalid_q <= 1'b0;
      end
    end

    // Cleared on the edge at which cfg_rst asserts
    if (cfg_rst_next) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end
  end

  // Read data, zero unless the core answered
  assign rdata_load = cfg_rst | read_error | (read_issued & (rsp_done | core_rst));

  eqm_clock_gate u_rdata_gate (
    .clk     (cfg_clk),
    .enable  (rdata_load),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!cfg_rst && read_issued && rsp_done) begin
      axi_rdata <= rsp_rdata;
    end else begin
      axi_rdata <= '0;
    end
  end

endmodule
