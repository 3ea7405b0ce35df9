// Link bank arbitration: the ingress link write takes its bank, the partitions' link reads share
// the rest round robin, and each read's entry goes back to its partition in the next cycle.
module eqm_link_arbiter
  import eqm_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // Ingress link write
  input  logic link_write,
  input  logic [CELL_ADDR_W-1:0] link_cell,
  input  logic [31:0] link_entry,

  // Partition link reads
  input  logic [LINKS-1:0] lk_valid,
  input  logic [LINKS-1:0][CELL_ADDR_W-1:0] lk_addr,
  output logic [LINKS-1:0] lk_rvalid,
  output logic [LINKS-1:0][CELL_ADDR_W-1:0] lk_rnext,
  output logic [LINKS-1:0] lk_rend,
  output logic [LINKS-1:0][4:0] lk_rbytes,
  output logic [LINKS-1:0] lk_rerror,

  // Link bank pins
  output logic [BANKS-1:0] link_ce,
  output logic [BANKS-1:0] link_we,
  output logic [BANKS-1:0][7:0] link_addr,
  output logic [31:0] link_wdata,
  input  logic [BANKS-1:0][31:0] link_rdata
);

  logic [BANKS-1:0][LINKS-1:0] grant;

  assign link_wdata = link_entry;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LINKS-1:0] request;
    logic [LINKS-1:0] rotate_grant;
    logic written;
    logic [7:0] read_row;

    assign written = link_write && (link_cell[10:8] == 3'(bank));

    for (genvar link = 0; link < LINKS; link++) begin : g_request
      assign request[link] = lk_valid[link] && (lk_addr[link][10:8] == 3'(bank));
    end

    eqm_round_robin #(
      .N(LINKS)
    ) u_rotate (
      .clk(clk),
      .rst(rst),
      .request(request),
      .take(!written),
      .grant(rotate_grant)
    );

    assign grant[bank] = written ? '0 : rotate_grant;

    always_comb begin
      read_row = '0;
      for (int link = 0; link < LINKS; link++) begin
        if (grant[bank][link]) begin
          read_row = lk_addr[link][7:0];
        end
      end
    end

    assign link_ce[bank] = written || (|grant[bank]);
    assign link_we[bank] = written;
    assign link_addr[bank] = written ? link_cell[7:0] : read_row;
  end

  // Return registers and entry fields
  for (genvar link = 0; link < LINKS; link++) begin : g_return
    logic granted;
    logic returning;
    logic [2:0] bank_taken;
    logic [31:0] entry;

    always_comb begin
      granted = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        granted = granted | grant[bank][link];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        returning <= 1'b0;
      end else begin
        returning <= granted;
      end
      bank_taken <= lk_addr[link][10:8];
    end

    assign entry = returning ? link_rdata[bank_taken] : '0;
    assign lk_rvalid[link] = returning;
    assign lk_rnext[link] = entry[10:0];
    assign lk_rend[link] = entry[11];
    assign lk_rbytes[link] = entry[16:12];
    assign lk_rerror[link] = entry[17];

    assert property (@(posedge clk) disable iff (rst !== 1'b0) returning |-> (entry[31:18] == '0));

    // A partition asks for a cell's link entry only after the commit of the packet that holds the
    // cell's successor, and the ingress sends that commit one cycle after the link write. A read that
    // names the cell of the link write now in the ingress register would take the old entry.
    a_read_after_link_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(lk_valid[link] && link_write && (lk_addr[link] == link_cell)));
  end

endmodule
