// Region-of-interest generator for one phi sector, flat top level.
module saffron_roi #(
    parameter LANES       = 6,
    parameter SCAN_CHAINS = 24
) (
    // CLOCKS AND RESETS
    input                    clk,
    input                    rst_n,
    input                    ctrl_clk,
    input                    ctrl_rst_n,

    // SEGMENT LINK
    input                    seg_valid,
    output                   seg_ready,
    input  [127:0]           seg_data,

    // ROI LINK
    output                   roi_valid,
    input                    roi_ready,
    output [63:0]            roi_data,

    // PIXEL PASS-THROUGH
    input                    pix_in_valid,
    input  [127:0]           pix_in_data,
    output                   pix_out_valid,
    output [127:0]           pix_out_data,

    // CONTROL PORT
    input                    axi_awvalid,
    output                   axi_awready,
    input  [15:0]            axi_awaddr,
    input  [2:0]             axi_awprot,
    input                    axi_wvalid,
    output                   axi_wready,
    input  [31:0]            axi_wdata,
    input  [3:0]             axi_wstrb,
    output                   axi_bvalid,
    input                    axi_bready,
    output [1:0]             axi_bresp,
    input                    axi_arvalid,
    output                   axi_arready,
    input  [15:0]            axi_araddr,
    input  [2:0]             axi_arprot,
    output                   axi_rvalid,
    input                    axi_rready,
    output [31:0]            axi_rdata,
    output [1:0]             axi_rresp,

    // TEST
    input                    test_mode,
    input                    scan_en,
    input  [SCAN_CHAINS-1:0] scan_in,
    output [SCAN_CHAINS-1:0] scan_out,
    input                    mbist_en,
    output                   mbist_done,
    output                   mbist_fail
);
