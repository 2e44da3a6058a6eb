`timescale 1ns/1ps

module xcheck_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         rx_valid = 1'b0;
  logic         rx_sop = 1'b0;
  logic         rx_eop = 1'b0;
  logic [511:0] rx_data = '0;
  logic [127:0] rx_hdr = '0;
  logic         rx_pasid_valid = 1'b0;
  logic [19:0]  rx_pasid = '0;
  logic         rx_ph_credit;
  logic [4:0]   rx_pd_credit;
  logic [5:0]   axi_awid;
  logic [63:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic [36:0]  axi_awuser;
  logic         axi_awvalid;
  logic         axi_awready = 1'b1;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 1'b1;
  logic [5:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  doris_ido dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_valid       (rx_valid),
    .rx_sop         (rx_sop),
    .rx_eop         (rx_eop),
    .rx_data        (rx_data),
    .rx_hdr         (rx_hdr),
    .rx_pasid_valid (rx_pasid_valid),
    .rx_pasid       (rx_pasid),
    .rx_ph_credit   (rx_ph_credit),
    .rx_pd_credit   (rx_pd_credit),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_awqos      (axi_awqos),
    .axi_awuser     (axi_awuser),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_mode      (1'b0),
    .scan_enable    (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #0.625 clk = ~clk;

  initial begin
    #1.37;
    forever #5.0 pclk = ~pclk;
  end

  integer errors = 0;
  integer core_checks = 0;
  integer apb_checks = 0;
  integer core_edges_in_reset = 0;
  integer apb_edges_in_reset = 0;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;

  // control outputs, once each reset has acted
  localparam int SIGNALS = 9;
  integer unknown_count [0:SIGNALS-1];
  real first_unknown [0:SIGNALS-1];
  real last_unknown [0:SIGNALS-1];
  string signal_name [0:SIGNALS-1];

  initial begin
    signal_name[0] = "rx_ph_credit";
    signal_name[1] = "rx_pd_credit";
    signal_name[2] = "axi_awvalid";
    signal_name[3] = "axi_wvalid";
    signal_name[4] = "axi_wlast";
    signal_name[5] = "axi_bready";
    signal_name[6] = "scan_out";
    signal_name[7] = "apb_pready";
    signal_name[8] = "apb_pslverr";
    for (integer i = 0; i < SIGNALS; i = i + 1) begin
      unknown_count[i] = 0;
      first_unknown[i] = 0.0;
      last_unknown[i] = 0.0;
    end
  end

  task automatic note_unknown(input integer index, input bit unknown);
    if (unknown) begin
      if (unknown_count[index] == 0)
        first_unknown[index] = $realtime;
      last_unknown[index] = $realtime;
      unknown_count[index] = unknown_count[index] + 1;
      errors = errors + 1;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n)
      core_edges_in_reset = core_edges_in_reset + 1;
    if (core_edges_in_reset >= 2)
      core_checking = 1'b1;
    if (core_checking) begin
      core_checks = core_checks + 1;
      note_unknown(0, $isunknown(rx_ph_credit));
      note_unknown(1, $isunknown(rx_pd_credit));
      note_unknown(2, $isunknown(axi_awvalid));
      note_unknown(3, $isunknown(axi_wvalid));
      note_unknown(4, $isunknown(axi_wlast));
      note_unknown(5, $isunknown(axi_bready));
      note_unknown(6, $isunknown(scan_out));
    end
  end

  always @(posedge pclk) begin
    if (!presetn)
      apb_edges_in_reset = apb_edges_in_reset + 1;
    if (apb_edges_in_reset >= 2)
      apb_checking = 1'b1;
    if (apb_checking) begin
      apb_checks = apb_checks + 1;
      note_unknown(7, $isunknown(apb_pready));
      note_unknown(8, $isunknown(apb_pslverr));
    end
  end

  // fabric: a response 20 cycles after each request
  reg [5:0] response_id [0:255];
  integer response_due [0:255];
  integer requests = 0;
  integer responses = 0;
  integer cycle = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (axi_awvalid && axi_awready && rst_n) begin
      response_id[requests % 256] = axi_awid;
      response_due[requests % 256] = cycle + 20;
      requests = requests + 1;
    end
    if (axi_bvalid && axi_bready)
      responses = responses + 1;
    if (responses < requests && response_due[responses % 256] <= cycle) begin
      axi_bvalid <= 1'b1;
      axi_bid <= response_id[responses % 256];
    end else begin
      axi_bvalid <= 1'b0;
    end
  end

  // ingress: one-beat writes of a few streams
  task automatic send_write(input integer index);
    logic [63:0] address;
    address = 64'h0000_0001_0000_0000 | (index << 12) | ((index % 4) << 2);
    @(posedge clk);
    #0.1;
    rx_valid = 1'b1;
    rx_sop = 1'b1;
    rx_eop = 1'b1;
    rx_hdr = '0;
    rx_hdr[31:29] = 3'b011;
    rx_hdr[18] = index % 2;
    rx_hdr[9:0] = 10'd8;
    rx_hdr[63:48] = 16'h0100 + index % 5;
    rx_hdr[39:36] = 4'hF;
    rx_hdr[35:32] = 4'hF;
    rx_hdr[95:64] = address[63:32];
    rx_hdr[127:98] = address[31:2];
    rx_pasid_valid = index % 3 == 0;
    rx_pasid = index;
    rx_data = {16{32'h1234_0000 + index}};
    @(posedge clk);
    #0.1;
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    rx_eop = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address);
    integer wait_cycles;
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    wait_cycles = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && wait_cycles < 40) begin
      wait_cycles = wait_cycles + 1;
      @(posedge pclk);
    end
    if (wait_cycles >= 40) begin
      errors = errors + 1;
      $display("error: APB read of %03h: no pready", address);
    end else if (apb_pslverr === 1'b0 && $isunknown(apb_prdata)) begin
      errors = errors + 1;
      $display("error: APB read of %03h returned %h", address, apb_prdata);
    end
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    #0.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    #60.0;
    @(posedge pclk);
    #0.1;
    presetn = 1'b1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (120) @(posedge clk);
    for (integer i = 0; i < 24; i = i + 1)
      send_write(i);
    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h00C);
    apb_read(12'h100);

    // the error status and the event counters, whose inputs come from registers of the core
    for (integer a = 12'h010; a <= 12'h02C; a = a + 4)
      apb_read(a[11:0]);
    repeat (200) @(posedge clk);

    // a core reset in the middle of traffic
    fork
      for (integer i = 24; i < 40; i = i + 1)
        send_write(i);
      begin
        repeat (9) @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        #45.0;
        @(posedge clk);
        #0.1;
        rst_n = 1'b1;
      end
    join
    repeat (150) @(posedge clk);
    apb_read(12'h030);
    for (integer a = 12'h010; a <= 12'h02C; a = a + 4)
      apb_read(a[11:0]);
    repeat (100) @(posedge clk);
    if (responses != requests || requests == 0) begin
      errors = errors + 1;
      $display("error: %0d writes and %0d responses", requests, responses);
    end
    for (integer i = 0; i < SIGNALS; i = i + 1)
      if (unknown_count[i] > 0)
        $display("error: %s unknown at %0d edges, from %0.3f ns to %0.3f ns", signal_name[i], unknown_count[i],
            first_unknown[i], last_unknown[i]);
    $display("xcheck: %0d core and %0d APB edges checked, %0d writes, %0d errors", core_checks, apb_checks,
        requests, errors);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
