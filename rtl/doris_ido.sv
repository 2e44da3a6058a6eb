module doris_ido #(
    parameter int TRACKER_ENTRIES = 48
) (
    // core clock and reset
    input  logic         clk,
    input  logic         rst_n,

    // ingress from the PCIe controller
    input  logic         rx_valid,
    input  logic         rx_sop,
    input  logic         rx_eop,
    input  logic [511:0] rx_data,
    input  logic [127:0] rx_hdr,
    input  logic         rx_pasid_valid,
    input  logic [19:0]  rx_pasid,
    output logic         rx_ph_credit,
    output logic [4:0]   rx_pd_credit,

    // AXI4 write address
    output logic [5:0]   axi_awid,
    output logic [63:0]  axi_awaddr,
    output logic [7:0]   axi_awlen,
    output logic [2:0]   axi_awsize,
    output logic [1:0]   axi_awburst,
    output logic [3:0]   axi_awcache,
    output logic [2:0]   axi_awprot,
    output logic [3:0]   axi_awqos,
    output logic [36:0]  axi_awuser,
    output logic         axi_awvalid,
    input  logic         axi_awready,

    // AXI4 write data
    output logic [511:0] axi_wdata,
    output logic [63:0]  axi_wstrb,
    output logic         axi_wlast,
    output logic         axi_wvalid,
    input  logic         axi_wready,

    // AXI4 write response
    input  logic [5:0]   axi_bid,
    input  logic [1:0]   axi_bresp,
    input  logic         axi_bvalid,
    output logic         axi_bready,

    // APB4 completer
    input  logic         pclk,
    input  logic         presetn,
    input  logic [11:0]  apb_paddr,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    input  logic [2:0]   apb_pprot,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // test
    input  logic         scan_mode,
    input  logic         scan_enable,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

endmodule
