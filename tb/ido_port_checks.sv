module ido_port_checks
  import ido_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         rx_ph_credit,
  input logic [4:0]   rx_pd_credit,
  input logic [5:0]   awid,
  input logic [63:0]  awaddr,
  input logic [7:0]   awlen,
  input logic [2:0]   awsize,
  input logic [1:0]   awburst,
  input logic [3:0]   awcache,
  input logic [2:0]   awprot,
  input logic [3:0]   awqos,
  input logic [36:0]  awuser,
  input logic         awvalid,
  input logic         awready,
  input logic [511:0] wdata,
  input logic [63:0]  wstrb,
  input logic         wlast,
  input logic         wvalid,
  input logic         wready,
  input logic         bready
);

  localparam int FIRST_CREDIT_EDGE = 19;
  localparam int BREADY_EDGE = 4;

  int entries = 0;
  longint cyc = 0;
  bit seen_reset = 1'b0;
  int reset_edges = 0;
  int since_release = 0;
  int releases = 0;
  bit pattern_checked = 1'b1;
  logic [1:0] pattern [128];
  bit aw_waiting = 1'b0;
  bit w_waiting = 1'b0;
  logic [130:0] aw_held = '0;
  logic [576:0] w_held = '0;
  logic [130:0] aw_payload;
  logic [576:0] w_payload;

  assign aw_payload = {awid, awaddr, awlen, awsize, awburst, awcache, awprot, awqos, awuser};
  assign w_payload = {wdata, wstrb, wlast};

  initial
    for (int i = 0; i < 128; i++)
      pattern[i] = 2'd0;

  function automatic void check_initial_credits();
    for (int e = 1; e < FIRST_CREDIT_EDGE + entries; e++) begin
      if (e < FIRST_CREDIT_EDGE && pattern[e] != 2'd0) begin
        error($sformatf("credit returned at edge %0d after rst_n rose; the first initial credit belongs at edge %0d",
            e, FIRST_CREDIT_EDGE));
        return;
      end
      if (e >= FIRST_CREDIT_EDGE && pattern[e] != 2'd1) begin
        error($sformatf("edge %0d after rst_n rose: initial credit %0s, expected 1 header and 16 data credits (%0d entries)",
            e, pattern[e] == 2'd0 ? "missing" : "partial", entries));
        return;
      end
    end
  endfunction

  always @(posedge clk) begin
    cyc++;
    if (!rst_n) begin
      seen_reset = 1'b1;
      reset_edges++;
      since_release = 0;
      pattern_checked = 1'b0;
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
      if (awvalid || wvalid || bready)
        error($sformatf("rst_n low: awvalid %0d wvalid %0d bready %0d", awvalid, wvalid, bready));
      if (reset_edges > 1 && (rx_ph_credit || rx_pd_credit != 5'd0))
        error($sformatf("credit returned while rst_n is low (%0d, %0d)", rx_ph_credit, rx_pd_credit));
    end else if (seen_reset) begin
      since_release++;
      if (since_release == 1)
        releases++;
      reset_edges = 0;
      if (since_release < 128)
        pattern[since_release] = (rx_ph_credit && rx_pd_credit == 5'd16) ? 2'd1 :
            (rx_ph_credit || rx_pd_credit != 5'd0) ? 2'd2 : 2'd0;
      if (rx_pd_credit > 5'd16)
        error($sformatf("rx_pd_credit %0d is over 16", rx_pd_credit));
      if (since_release >= BREADY_EDGE && !bready)
        error("axi_bready low outside reset");

      // valids hold with their payload until ready
      if (aw_waiting && !awvalid)
        error("axi_awvalid fell without axi_awready");
      else if (aw_waiting && aw_payload != aw_held)
        error("AW payload changed while waiting for axi_awready");
      if (w_waiting && !wvalid)
        error("axi_wvalid fell without axi_wready");
      else if (w_waiting && w_payload != w_held)
        error("W payload changed while waiting for axi_wready");
      aw_waiting = awvalid && !awready;
      w_waiting = wvalid && !wready;
      aw_held = aw_payload;
      w_held = w_payload;

      if (!pattern_checked && entries > 0 && since_release >= FIRST_CREDIT_EDGE + entries) begin
        check_initial_credits();
        pattern_checked = 1'b1;
      end
    end
  end

endmodule
