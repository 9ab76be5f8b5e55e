// AXI4-Lite control port, registers and staging of 64-bit bank words.
module ctrl_regs #(
    parameter LANES = 6
) (
    input             clk,
    input             rst_n,
    input             test_en,
    input             axi_awvalid,
    output reg        axi_awready,
    input      [15:0] axi_awaddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [2:0]  axi_awprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input             axi_wvalid,
    output reg        axi_wready,
    input      [31:0] axi_wdata,
    input      [3:0]  axi_wstrb,
    output reg        axi_bvalid,
    input             axi_bready,
    output reg [1:0]  axi_bresp,
    input             axi_arvalid,
    output reg        axi_arready,
    input      [15:0] axi_araddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [2:0]  axi_arprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg        axi_rvalid,
    input             axi_rready,
    output reg [31:0] axi_rdata,
    output reg [1:0]  axi_rresp,
    output reg        mreq_toggle,
    output reg        mreq_write,
    output reg [15:0] mreq_addr,
    output reg [63:0] mreq_wdata,
    input             mack_toggle,
    input             mack_err,
    input      [63:0] mack_rdata,
    output reg        ctrl_run,
    output reg        ctrl_const_valid,
    input             core_in_reset,
    input             geo_loaded,
    input             core_drained,
    input      [15:0] seg_count,
    input      [15:0] roi_count,
    input             mbist_done,
    input             mbist_fail,
    input  [LANES+6:0] mbist_map
);

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] ACCEPT = 2'd1;
    localparam [1:0] DECODE = 2'd2;
    localparam [1:0] WAIT   = 2'd3;

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    localparam [31:0] BLOCK_ID = 32'h53524F49;
    localparam [3:0]  ROUNDS   = (LANES > 6) ? 4'd3 : 4'd4;
    localparam [3:0]  LANE_COUNT = LANES[3:0];

    reg  [1:0]  state;
    reg         req_write;
    reg  [15:0] req_addr;
    reg  [31:0] req_wdata;
    reg         req_strobe_ok;
    reg  [31:0] staging;

    wire        port_clk;
    wire        take_write;
    wire        take_read;
    wire        activity;

    // ADDRESS DECODE
    wire        aligned     = (req_addr[1:0] == 2'b00);
    wire        is_register = (req_addr[15:5] == 11'd0) & (req_addr[4:2] < 3'd6);
    wire [3:0]  region      = req_addr[15:12];
    wire [3:0]  lane_bank   = region - 4'd1;
    wire        is_lane     = (region >= 4'd1) & (region <= 4'd8) & (lane_bank < LANE_COUNT);
    wire        is_cov      = (region == 4'd9);
    wire        is_geometry = (req_addr[15:7] == 9'h140);
    wire        is_bank     = is_lane | is_cov;
    wire        mapped      = aligned & (is_register | is_bank | is_geometry);
    wire        read_only   = is_register & (req_addr[4:2] != 3'd2) & (req_addr[4:2] != 3'd3);
    wire        refused     = ~mapped | (req_write & ~req_strobe_ok) | (req_write & read_only);
    wire        is_staging  = req_write & is_bank & ~req_addr[2];
    wire        is_memory   = (is_bank | is_geometry) & ~is_staging;

    // REGISTER READ
    reg  [31:0] register_data;
    // MBIST_MAP (release 1.2) needs no mask: the core reset, whose
    // inverse is core_in_reset, holds its registers clear.
    wire [31:0] status_word = {{(9-LANES){1'b0}},
                               mbist_map,
                               11'd0,
                               mbist_fail & ~core_in_reset,
                               mbist_done & ~core_in_reset,
                               core_in_reset,
                               core_drained & ~core_in_reset,
                               ctrl_const_valid};

    always @(*) begin
        case (req_addr[4:2])
            3'd0:    register_data = BLOCK_ID;
            3'd1:    register_data = {24'd0, ROUNDS, LANE_COUNT};
            3'd2:    register_data = {31'd0, ctrl_run};
            3'd3:    register_data = status_word;
            3'd4:    register_data = core_in_reset ? 32'd0 : {16'd0, seg_count};
            3'd5:    register_data = core_in_reset ? 32'd0 : {16'd0, roi_count};
            default: register_data = 32'd0;
        endcase
    end

    // MEMORY ANSWER
    wire [31:0] answer_data = is_geometry ? {16'd0, mack_rdata[15:0]}
                            : (req_addr[2] ? mack_rdata[63:32] : mack_rdata[31:0]);
    wire        answered    = (mack_toggle == mreq_toggle);

    // CLOCK GATE
    assign activity = axi_awvalid | axi_wvalid | axi_arvalid | axi_bvalid | axi_rvalid
                    | (state != IDLE)
                    | (core_in_reset & (ctrl_run | ctrl_const_valid | mreq_toggle));

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (activity),
        .test_enable (test_en),
        .gated_clk   (port_clk)
    );

    // ARBITRATION
    // The write channel wins when both wait, so a RUN write and a memory
    // access arriving together reach the core in that order.
    assign take_write = axi_awvalid & axi_wvalid & ~axi_bvalid;
    assign take_read  = axi_arvalid & ~axi_rvalid;

    // TRANSACTION
    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= IDLE;
            axi_awready      <= 1'b0;
            axi_wready       <= 1'b0;
            axi_arready      <= 1'b0;
            axi_bvalid       <= 1'b0;
            axi_bresp        <= OKAY;
            axi_rvalid       <= 1'b0;
            axi_rdata        <= 32'd0;
            axi_rresp        <= OKAY;
            req_write        <= 1'b0;
            req_addr         <= 16'd0;
            req_wdata        <= 32'd0;
            req_strobe_ok    <= 1'b0;
            staging          <= 32'd0;
            ctrl_run         <= 1'b0;
            ctrl_const_valid <= 1'b0;
        end else begin
            if (axi_bvalid & axi_bready) begin
                axi_bvalid <= 1'b0;
            end
            if (axi_rvalid & axi_rready) begin
                axi_rvalid <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (take_write) begin
                        axi_awready <= 1'b1;
                        axi_wready  <= 1'b1;
                        req_write   <= 1'b1;
                        state       <= ACCEPT;
                    end else if (take_read) begin
                        axi_arready <= 1'b1;
                        req_write   <= 1'b0;
                        state       <= ACCEPT;
                    end
                end

                ACCEPT: begin
                    axi_awready   <= 1'b0;
                    axi_wready    <= 1'b0;
                    axi_arready   <= 1'b0;
                    req_addr      <= req_write ? axi_awaddr : axi_araddr;
                    req_wdata     <= axi_wdata;
                    req_strobe_ok <= (axi_wstrb == 4'b1111);
                    state         <= DECODE;
                end

                DECODE: begin
                    if (refused | (is_memory & core_in_reset)) begin
                        state <= IDLE;
                        if (req_write) begin
                            axi_bvalid <= 1'b1;
                            axi_bresp  <= SLVERR;
                        end else begin
                            axi_rvalid <= 1'b1;
                            axi_rresp  <= SLVERR;
                            axi_rdata  <= 32'd0;
                        end
                    end else if (is_memory) begin
                        state       <= WAIT;
                    end else if (req_write) begin
                        state      <= IDLE;
                        axi_bvalid <= 1'b1;
                        axi_bresp  <= OKAY;
                        if (is_staging) begin
                            staging <= req_wdata;
                        end
                        if (is_register & (req_addr[4:2] == 3'd2)) begin
                            ctrl_run <= req_wdata[0];
                        end
                        // CONST_VALID takes a 1 only while the core holds
                        // a geometry table written since its last reset.
                        if (is_register & (req_addr[4:2] == 3'd3)) begin
                            ctrl_const_valid <= req_wdata[0] & geo_loaded;
                        end
                    end else begin
                        state      <= IDLE;
                        axi_rvalid <= 1'b1;
                        axi_rresp  <= OKAY;
                        axi_rdata  <= register_data;
                    end
                end

                WAIT: begin
                    if (core_in_reset | answered) begin
                        state <= IDLE;
                        if (req_write) begin
                            axi_bvalid <= 1'b1;
                            axi_bresp  <= (core_in_reset | mack_err) ? SLVERR : OKAY;
                        end else begin
                            axi_rvalid <= 1'b1;
                            axi_rresp  <= (core_in_reset | mack_err) ? SLVERR : OKAY;
                            axi_rdata  <= (core_in_reset | mack_err) ? 32'd0 : answer_data;
                        end
                    end
                end
            endcase

            // CORE IN RESET
            // The geometry table is lost with the core, so RUN and
            // CONST_VALID are held clear and the request toggle returns to 0.
            if (core_in_reset) begin
                ctrl_run         <= 1'b0;
                ctrl_const_valid <= 1'b0;
            end
        end
    end

    // REQUEST TO THE CORE
    // The core decodes these in its own clock domain. A control reset
    // clears the toggle on the clock edge, not from the end of the reset
    // tree, and leaves the request data alone, so that it never changes
    // the core's request decode late in a clk cycle.
    wire request_go = (state == DECODE) & is_memory & ~refused & ~core_in_reset;

    always @(posedge port_clk) begin
        if (!rst_n | core_in_reset) begin
            mreq_toggle <= 1'b0;
        end else if (request_go) begin
            mreq_toggle <= ~mreq_toggle;
        end
    end

    always @(posedge port_clk) begin
        if (request_go) begin
            mreq_write <= req_write;
            mreq_addr  <= req_addr;
            mreq_wdata <= is_geometry ? {48'd0, req_wdata[15:0]} : {req_wdata, staging};
        end
    end

endmodule
