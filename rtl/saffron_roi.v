// Region-of-interest generator for one phi sector, flat top level.
module saffron_roi #(
    parameter LANES       = 5,
    parameter SCAN_CHAINS = 20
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

    // RESETS AND TEST
    wire core_rst_n;
    wire control_rst_n;
    wire core_in_reset;
    wire ctrl_in_reset;
    wire test_en;
    wire core_gate_open;
    wire ctrl_gate_open;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_ctrl_reset (
        .clk       (ctrl_clk),
        .rst_in_n  (ctrl_rst_n),
        .test_mode (test_mode),
        .rst_out_n (control_rst_n)
    );

    assign core_in_reset = ~core_rst_n;
    assign ctrl_in_reset = ~control_rst_n;
    assign test_en       = test_mode | scan_en;

    // Clock gates stay open while their domain is in reset, so that every
    // flop behind them sees a clock edge with its reset asserted.
    assign core_gate_open = test_en | core_in_reset;
    assign ctrl_gate_open = test_en | ctrl_in_reset;
    assign scan_out      = {SCAN_CHAINS{1'b0}};

    // UNIT BOUNDARIES
    wire                  rx_valid;
    wire [127:0]          rx_data;
    wire                  rx_ready;
    wire                  ib_valid;
    wire [127:0]          ib_data;
    wire                  ib_pop;
    wire                  cov_valid;
    wire [255:0]          cov_words;
    wire                  fit_valid;
    wire [10:0]           fit_tag;
    wire [15:0]           fit_c;
    wire [15:0]           fit_phi0;
    wire [15:0]           fit_d0;
    wire [15:0]           fit_z0;
    wire [15:0]           fit_cot;
    wire                  fit_chi_flag;
    wire [9:0]            ob_free;
    wire                  seg_done;
    wire                  roi_wr_valid;
    wire [63:0]           roi_wr_data;
    wire                  geo_we;
    wire [4:0]            geo_addr;
    wire [15:0]           geo_wdata;
    wire [15:0]           geo_rdata;
    wire [31:0]           geo_radius;
    wire [31:0]           geo_rinv;
    wire [223:0]          geo_ladder;
    wire [223:0]          geo_module;
    wire                  geo_loaded;
    wire                  bist_mode;

    // BETWEEN THE DOMAINS
    wire                  mreq_toggle;
    wire                  mreq_write;
    wire [15:0]           mreq_addr;
    wire [63:0]           mreq_wdata;
    wire                  mack_toggle;
    wire                  mack_err;
    wire [63:0]           mack_rdata;
    wire                  ctrl_run;
    wire                  ctrl_const_valid;
    wire                  core_drained;
    wire [15:0]           seg_count;
    wire [15:0]           roi_count;

    // MEMORY BIST BUSES
    wire                  bist_en;
    wire                  bist_ib_wr_en;
    wire [7:0]            bist_ib_wr_addr;
    wire [31:0]           bist_ib_wr_data;
    wire                  bist_ib_rd_en;
    wire [7:0]            bist_ib_rd_addr;
    wire [127:0]          ib_bist_rdata;
    wire                  bist_cs_mem_en;
    wire                  bist_cs_we;
    wire [8:0]            bist_cs_addr;
    wire [63:0]           bist_cs_wdata;
    wire [64*LANES+63:0]  cs_bist_rdata;
    wire                  bist_ob_wr_en;
    wire [8:0]            bist_ob_wr_addr;
    wire [31:0]           bist_ob_wr_data;
    wire                  bist_ob_rd_en;
    wire [8:0]            bist_ob_rd_addr;
    wire [63:0]           ob_bist_rdata;
    wire [LANES+6:0]      mbist_map;

    // INPUT
    seg_rx u_seg_rx (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_en   (core_gate_open),
        .bist_mode (bist_mode),
        .seg_valid (seg_valid),
        .seg_ready (seg_ready),
        .seg_data  (seg_data),
        .rx_valid  (rx_valid),
        .rx_data   (rx_data),
        .rx_ready  (rx_ready),
        .seg_count (seg_count)
    );

    in_buffer u_in_buffer (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_en         (core_gate_open),
        .test_mode       (test_mode),
        .bist_mode       (bist_mode),
        .rx_valid        (rx_valid),
        .rx_data         (rx_data),
        .rx_ready        (rx_ready),
        .ib_valid        (ib_valid),
        .ib_data         (ib_data),
        .ib_pop          (ib_pop),
        .bist_en         (bist_en),
        .bist_ib_wr_en   (bist_ib_wr_en),
        .bist_ib_wr_addr (bist_ib_wr_addr),
        .bist_ib_wr_data (bist_ib_wr_data),
        .bist_ib_rd_en   (bist_ib_rd_en),
        .bist_ib_rd_addr (bist_ib_rd_addr),
        .ib_bist_rdata   (ib_bist_rdata)
    );

    // FIT ENGINE NETS

    wire [1:0]              fit_issue_round;
    wire [1:0]              fit_issue_phase;
    wire                    fit_issue_current;
    wire                    fit_issue_deferred;
    wire [95:0]             fit_term_x;
    wire [63:0]             fit_term_z;
    wire [15:0]             fit_term_z3_deferred;
    wire [15:0]             fit_term_c;
    wire [15:0]             fit_term_csq;
    wire [36*LANES-1:0]     fit_lane_sums;
    wire [64*LANES-1:0]     fit_lane_words;

    wire                    fit_read_go;
    wire [1:0]              fit_read_round;
    wire                    fit_read_current;
    wire                    fit_read_deferred;
    wire [6:0]              fit_read_ss;
    wire [6:0]              fit_read_deferred_ss;
    wire                    fit_cov_go;
    wire [1:0]              fit_cov_word;
    wire [6:0]              fit_cov_ss;
    wire                    fit_mem_go;
    wire                    fit_mem_write;
    wire [3:0]              fit_mem_bank;
    wire [8:0]              fit_mem_addr;
    wire [63:0]             fit_mem_wdata;
    wire [63:0]             fit_mem_rdata;

    wire                    fit_half_valid;
    wire [1:0]              fit_half_round;
    wire                    fit_half_current;
    wire                    fit_half_deferred;
    wire [36*LANES-1:0]     fit_half_data;
    wire [10:0]             fit_post_tag;

    // FIT SEQUENCER
    fit_seq #(
        .LANES (LANES)
    ) u_fit_seq (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_en          (core_gate_open),
        .ib_valid         (ib_valid),
        .ib_data          (ib_data),
        .ib_pop           (ib_pop),
        .ob_free          (ob_free),
        .seg_done         (seg_done),
        .bist_mode        (bist_mode),
        .mreq_toggle      (mreq_toggle),
        .mreq_write       (mreq_write),
        .mreq_addr        (mreq_addr),
        .mreq_wdata       (mreq_wdata),
        .mack_toggle      (mack_toggle),
        .mack_err         (mack_err),
        .mack_rdata       (mack_rdata),
        .ctrl_run         (ctrl_run),
        .ctrl_const_valid (ctrl_const_valid),
        .ctrl_in_reset    (ctrl_in_reset),
        .core_drained     (core_drained),
        .geo_we           (geo_we),
        .geo_addr         (geo_addr),
        .geo_wdata        (geo_wdata),
        .geo_rdata        (geo_rdata),
        .issue_round      (fit_issue_round),
        .issue_phase      (fit_issue_phase),
        .issue_current    (fit_issue_current),
        .issue_deferred   (fit_issue_deferred),
        .term_x           (fit_term_x),
        .term_z           (fit_term_z),
        .term_z3_deferred (fit_term_z3_deferred),
        .term_c           (fit_term_c),
        .term_csq         (fit_term_csq),
        .lane_sums        (fit_lane_sums),
        .read_go          (fit_read_go),
        .read_round       (fit_read_round),
        .read_current     (fit_read_current),
        .read_deferred    (fit_read_deferred),
        .read_ss          (fit_read_ss),
        .read_deferred_ss (fit_read_deferred_ss),
        .cov_go           (fit_cov_go),
        .cov_word         (fit_cov_word),
        .cov_ss           (fit_cov_ss),
        .mem_go           (fit_mem_go),
        .mem_write        (fit_mem_write),
        .mem_bank         (fit_mem_bank),
        .mem_addr         (fit_mem_addr),
        .mem_wdata        (fit_mem_wdata),
        .mem_rdata        (fit_mem_rdata),
        .half_valid       (fit_half_valid),
        .half_round       (fit_half_round),
        .half_current     (fit_half_current),
        .half_deferred    (fit_half_deferred),
        .half_data        (fit_half_data),
        .post_tag         (fit_post_tag)
    );

    // FIT LANES
    genvar fit_lane_index;
    generate
        for (fit_lane_index = 0; fit_lane_index < LANES; fit_lane_index = fit_lane_index + 1) begin : g_fit_lane
            fit_lane #(
                .LANES (LANES),
                .LANE  (fit_lane_index)
            ) u_fit_lane (
                .clk              (clk),
                .rst_n            (core_rst_n),
                .test_en          (core_gate_open),
                .issue_round      (fit_issue_round),
                .issue_phase      (fit_issue_phase),
                .issue_current    (fit_issue_current),
                .issue_deferred   (fit_issue_deferred),
                .term_x           (fit_term_x),
                .term_z           (fit_term_z),
                .term_z3_deferred (fit_term_z3_deferred),
                .term_c           (fit_term_c),
                .term_csq         (fit_term_csq),
                .coef_word        (fit_lane_words[64*fit_lane_index+63:64*fit_lane_index]),
                .half_sum         (fit_lane_sums[36*fit_lane_index+35:36*fit_lane_index])
            );
        end
    endgenerate

    // CONSTANT STORE
    const_store #(
        .LANES (LANES)
    ) u_const_store (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_en          (core_gate_open),
        .test_mode        (test_mode),
        .bist_mode        (bist_mode),
        .read_go          (fit_read_go),
        .read_round       (fit_read_round),
        .read_current     (fit_read_current),
        .read_deferred    (fit_read_deferred),
        .read_ss          (fit_read_ss),
        .read_deferred_ss (fit_read_deferred_ss),
        .cov_go           (fit_cov_go),
        .cov_word         (fit_cov_word),
        .cov_ss           (fit_cov_ss),
        .mem_go           (fit_mem_go),
        .mem_write        (fit_mem_write),
        .mem_bank         (fit_mem_bank),
        .mem_addr         (fit_mem_addr),
        .mem_wdata        (fit_mem_wdata),
        .mem_rdata        (fit_mem_rdata),
        .lane_words       (fit_lane_words),
        .cov_valid        (cov_valid),
        .cov_words        (cov_words),
        .bist_en          (bist_en),
        .bist_cs_mem_en   (bist_cs_mem_en),
        .bist_cs_we       (bist_cs_we),
        .bist_cs_addr     (bist_cs_addr),
        .bist_cs_wdata    (bist_cs_wdata),
        .cs_bist_rdata    (cs_bist_rdata)
    );

    // FIT POST-PROCESSING
    fit_post #(
        .LANES (LANES)
    ) u_fit_post (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_en       (core_gate_open),
        .half_valid    (fit_half_valid),
        .half_round    (fit_half_round),
        .half_current  (fit_half_current),
        .half_deferred (fit_half_deferred),
        .half_data     (fit_half_data),
        .post_tag      (fit_post_tag),
        .chi_cut       (cov_words[255:240]),
        .fit_valid     (fit_valid),
        .fit_tag       (fit_tag),
        .fit_c         (fit_c),
        .fit_phi0      (fit_phi0),
        .fit_d0        (fit_d0),
        .fit_z0        (fit_z0),
        .fit_cot       (fit_cot),
        .fit_chi_flag  (fit_chi_flag)
    );

    // ROI PATH
    // The boundary signals (cov_*, fit_*, geo_*, roi_wr_*, ob_free, seg_done,
    // roi_count, bist_*, ob_bist_rdata) are declared with the other units.
    wire         hw_valid;
    wire [43:0]  hw_data;
    wire         hw_pop;
    wire         lookup_valid;
    wire [10:0]  lookup_tag;
    wire         lookup_chi_flag;
    wire [19:0]  lookup_phi;
    wire [21:0]  lookup_z;
    wire [11:0]  lookup_ranks;
    wire [19:0]  lookup_phi_outer;
    wire [21:0]  lookup_z_outer;
    wire [11:0]  lookup_ranks_outer;

    geom_table u_geom_table (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_en    (core_gate_open),
        .geo_we     (geo_we),
        .geo_addr   (geo_addr),
        .geo_wdata  (geo_wdata),
        .geo_rdata  (geo_rdata),
        .geo_radius (geo_radius),
        .geo_rinv   (geo_rinv),
        .geo_ladder (geo_ladder),
        .geo_module (geo_module),
        .geo_loaded (geo_loaded)
    );

    roi_sizer u_roi_sizer (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_en    (core_gate_open),
        .cov_valid  (cov_valid),
        .cov_words  (cov_words),
        .geo_radius (geo_radius),
        .hw_valid   (hw_valid),
        .hw_data    (hw_data),
        .hw_pop     (hw_pop)
    );

    extrap u_extrap (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_en            (core_gate_open),
        .fit_valid          (fit_valid),
        .fit_tag            (fit_tag),
        .fit_c              (fit_c),
        .fit_phi0           (fit_phi0),
        .fit_d0             (fit_d0),
        .fit_z0             (fit_z0),
        .fit_cot            (fit_cot),
        .fit_chi_flag       (fit_chi_flag),
        .geo_radius         (geo_radius),
        .geo_rinv           (geo_rinv),
        .geo_ladder         (geo_ladder),
        .geo_module         (geo_module),
        .hw_valid           (hw_valid),
        .hw_data            (hw_data),
        .hw_pop             (hw_pop),
        .lookup_valid       (lookup_valid),
        .lookup_tag         (lookup_tag),
        .lookup_chi_flag    (lookup_chi_flag),
        .lookup_phi         (lookup_phi),
        .lookup_z           (lookup_z),
        .lookup_ranks       (lookup_ranks),
        .lookup_phi_outer   (lookup_phi_outer),
        .lookup_z_outer     (lookup_z_outer),
        .lookup_ranks_outer (lookup_ranks_outer)
    );

    roi_format u_roi_format (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_en            (core_gate_open),
        .lookup_valid       (lookup_valid),
        .lookup_tag         (lookup_tag),
        .lookup_chi_flag    (lookup_chi_flag),
        .lookup_phi         (lookup_phi),
        .lookup_z           (lookup_z),
        .lookup_ranks       (lookup_ranks),
        .lookup_phi_outer   (lookup_phi_outer),
        .lookup_z_outer     (lookup_z_outer),
        .lookup_ranks_outer (lookup_ranks_outer),
        .roi_wr_valid       (roi_wr_valid),
        .roi_wr_data        (roi_wr_data),
        .seg_done           (seg_done)
    );

    out_buffer u_out_buffer (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_en         (core_gate_open),
        .test_mode       (test_mode),
        .bist_mode       (bist_mode),
        .roi_wr_valid    (roi_wr_valid),
        .roi_wr_data     (roi_wr_data),
        .ob_free         (ob_free),
        .roi_valid       (roi_valid),
        .roi_ready       (roi_ready),
        .roi_data        (roi_data),
        .roi_count       (roi_count),
        .bist_en         (bist_en),
        .bist_ob_wr_en   (bist_ob_wr_en),
        .bist_ob_wr_addr (bist_ob_wr_addr),
        .bist_ob_wr_data (bist_ob_wr_data),
        .bist_ob_rd_en   (bist_ob_rd_en),
        .bist_ob_rd_addr (bist_ob_rd_addr),
        .ob_bist_rdata   (ob_bist_rdata)
    );

    // PIXEL PASS-THROUGH
    pix_pass u_pix_pass (
        .clk           (clk),
        .pix_in_valid  (pix_in_valid),
        .pix_in_data   (pix_in_data),
        .pix_out_valid (pix_out_valid),
        .pix_out_data  (pix_out_data)
    );

    // CONTROL PORT
    ctrl_regs #(
        .LANES (LANES)
    ) u_ctrl_regs (
        .clk              (ctrl_clk),
        .rst_n            (control_rst_n),
        .test_en          (ctrl_gate_open),
        .axi_awvalid      (axi_awvalid),
        .axi_awready      (axi_awready),
        .axi_awaddr       (axi_awaddr),
        .axi_awprot       (axi_awprot),
        .axi_wvalid       (axi_wvalid),
        .axi_wready       (axi_wready),
        .axi_wdata        (axi_wdata),
        .axi_wstrb        (axi_wstrb),
        .axi_bvalid       (axi_bvalid),
        .axi_bready       (axi_bready),
        .axi_bresp        (axi_bresp),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (axi_arready),
        .axi_araddr       (axi_araddr),
        .axi_arprot       (axi_arprot),
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .axi_rdata        (axi_rdata),
        .axi_rresp        (axi_rresp),
        .mreq_toggle      (mreq_toggle),
        .mreq_write       (mreq_write),
        .mreq_addr        (mreq_addr),
        .mreq_wdata       (mreq_wdata),
        .mack_toggle      (mack_toggle),
        .mack_err         (mack_err),
        .mack_rdata       (mack_rdata),
        .ctrl_run         (ctrl_run),
        .ctrl_const_valid (ctrl_const_valid),
        .core_in_reset    (core_in_reset),
        .geo_loaded       (geo_loaded),
        .core_drained     (core_drained),
        .seg_count        (seg_count),
        .roi_count        (roi_count),
        .mbist_done       (mbist_done),
        .mbist_fail       (mbist_fail),
        .mbist_map        (mbist_map)
    );

    // MEMORY BIST
    mbist #(
        .LANES (LANES)
    ) u_mbist (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_en         (core_gate_open),
        .mbist_en        (mbist_en),
        .bist_mode       (bist_mode),
        .bist_en         (bist_en),
        .bist_ib_wr_en   (bist_ib_wr_en),
        .bist_ib_wr_addr (bist_ib_wr_addr),
        .bist_ib_wr_data (bist_ib_wr_data),
        .bist_ib_rd_en   (bist_ib_rd_en),
        .bist_ib_rd_addr (bist_ib_rd_addr),
        .bist_cs_mem_en  (bist_cs_mem_en),
        .bist_cs_we      (bist_cs_we),
        .bist_cs_addr    (bist_cs_addr),
        .bist_cs_wdata   (bist_cs_wdata),
        .bist_ob_wr_en   (bist_ob_wr_en),
        .bist_ob_wr_addr (bist_ob_wr_addr),
        .bist_ob_wr_data (bist_ob_wr_data),
        .bist_ob_rd_en   (bist_ob_rd_en),
        .bist_ob_rd_addr (bist_ob_rd_addr),
        .ib_bist_rdata   (ib_bist_rdata),
        .cs_bist_rdata   (cs_bist_rdata),
        .ob_bist_rdata   (ob_bist_rdata),
        .mbist_done      (mbist_done),
        .mbist_fail      (mbist_fail),
        .mbist_map       (mbist_map)
    );

endmodule
