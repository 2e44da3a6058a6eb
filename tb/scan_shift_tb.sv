`timescale 1ns/1ps

module scan_shift_tb;

  localparam int DEPTH = 65536;

  // both domains shift on one tester clock, because no chain crosses from one to the other
  logic         clock = 1'b0;
  logic         scan_enable = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  logic [16:0]  stimulus [0:DEPTH-1];
  string        stimulus_file;
  string        response_file;
  int           cycles;
  int           response;

  doris_ido dut (
    .clk            (clock),
    .rst_n          (1'b1),
    .rx_valid       (1'b0),
    .rx_sop         (1'b0),
    .rx_eop         (1'b0),
    .rx_data        (512'b0),
    .rx_hdr         (128'b0),
    .rx_pasid_valid (1'b0),
    .rx_pasid       (20'b0),
    .rx_ph_credit   (),
    .rx_pd_credit   (),
    .axi_awid       (),
    .axi_awaddr     (),
    .axi_awlen      (),
    .axi_awsize     (),
    .axi_awburst    (),
    .axi_awcache    (),
    .axi_awprot     (),
    .axi_awqos      (),
    .axi_awuser     (),
    .axi_awvalid    (),
    .axi_awready    (1'b1),
    .axi_wdata      (),
    .axi_wstrb      (),
    .axi_wlast      (),
    .axi_wvalid     (),
    .axi_wready     (1'b1),
    .axi_bid        (6'b0),
    .axi_bresp      (2'b0),
    .axi_bvalid     (1'b0),
    .axi_bready     (),
    .pclk           (clock),
    .presetn        (1'b1),
    .apb_paddr      (12'b0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_pwdata     (32'b0),
    .apb_pstrb      (4'b0),
    .apb_pprot      (3'b0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_mode      (1'b1),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "usage: +stimulus=FILE +response=FILE +cycles=N");
    if (cycles < 1 || cycles > DEPTH)
      $fatal(1, "cycles must be 1 to %0d", DEPTH);
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "cannot write %s", response_file);

    // scan_out is sampled just before each rising edge, so a bit applied in cycle k is seen in
    // cycle k + n behind n flip-flops
    for (int cycle = 0; cycle < cycles; cycle++) begin
      {scan_enable, scan_in} = stimulus[cycle];
      #4 $fdisplay(response, "%h", scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end

    $fclose(response);
    $display("SCAN SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
