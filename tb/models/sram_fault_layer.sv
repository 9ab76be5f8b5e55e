// Fault layer of the SRAM models: one fault a BIST session on one instance.
module sram_fault_layer #(
    parameter        WIDTH      = 32,
    parameter        ADDR_BITS  = 8,
    parameter string KIND       = "ib",           // the +fault value that arms this master
    parameter string SITE       = "g_slice[0]",   // part of the name of the first instance armed
    parameter string LATER_SITES = "",            // further instances, one a session after the fourth
    parameter        FAULT_BIT  = 5,
    parameter        AGGRESSOR  = 3,
    parameter        VICTIM     = 4
) (
    input                  clk,
    input                  bist_en,
    input                  write,
    input  [ADDR_BITS-1:0] write_addr,
    input  [WIDTH-1:0]     write_data,
    input  [WIDTH-1:0]     core_dout,
    output [WIDTH-1:0]     dout,
    output reg             deposit
);

    localparam NONE        = 0;
    localparam STUCK_LOW   = 1;
    localparam STUCK_HIGH  = 2;
    localparam COUPLING    = 3;
    localparam ARM_EDGES   = 16;

    // SESSIONS
    // The armed instance plants no fault in its first BIST session, then a
    // read bit stuck at 0, a read bit stuck at 1, and an idempotent coupling
    // fault in which a rising write of FAULT_BIT in AGGRESSOR sets that bit
    // of VICTIM. Outside a session the read data pass unchanged.
    // A session counts once BIST_EN has been high for ARM_EDGES edges, so
    // that a flop that powers up high before reset starts no session.
    // The instances of LATER_SITES (parts of names, separated by spaces) each
    // plant one fault, in session 4 for the first, 5 for the second and so
    // on, taking stuck at 0, stuck at 1 and coupling in turn. Every session
    // then has at most one faulty macro, so BIST can be checked per macro.
    string  name;
    string  requested;
    reg     selected;
    integer position;          // 0 for SITE, from 1 for LATER_SITES
    integer sessions;
    integer high_edges;
    integer fault;
    reg     aggressor_bit;

    function automatic bit holds(input string text, input string part);
        integer i;
        holds = 1'b0;
        for (i = 0; i + part.len() <= text.len(); i = i + 1) begin
            if (text.substr(i, i + part.len() - 1) == part)
                holds = 1'b1;
        end
    endfunction

    // Position in sites of the first part that text holds, from 1, or 0
    function automatic integer site_position(input string text, input string sites);
        integer i;
        integer start;
        integer count;
        site_position = 0;
        start = 0;
        count = 0;
        for (i = 0; i <= sites.len(); i = i + 1) begin
            if (i == sites.len() || sites.getc(i) == " ") begin
                if (i > start) begin
                    count = count + 1;
                    if (site_position == 0 && holds(text, sites.substr(start, i - 1)))
                        site_position = count;
                end
                start = i + 1;
            end
        end
    endfunction

    initial begin
        name = $sformatf("%m");
        selected = 1'b0;
        position = 0;
        if ($value$plusargs("fault=%s", requested))
            selected = (requested == KIND) && holds(name, SITE);
        if (!selected && requested == KIND) begin
            position = site_position(name, LATER_SITES);
            selected = (position != 0);
        end
        sessions = 0;
        high_edges = 0;
        fault = NONE;
        aggressor_bit = 1'b0;
        deposit = 1'b0;
        if (selected)
            $display("SRAM FAULT layer armed in %0s", name);
    end

    always @(posedge clk) begin
        deposit <= 1'b0;
        if (!selected) begin
        end
        else if (bist_en !== 1'b1) begin
            high_edges = 0;
            fault = NONE;
        end
        else if (high_edges < ARM_EDGES) begin
            high_edges = high_edges + 1;
            if (high_edges == ARM_EDGES) begin
                fault = (sessions <= COUPLING) ? sessions : NONE;
                if (position != 0)
                    fault = (sessions == COUPLING + position) ? STUCK_LOW + (position - 1) % 3 : NONE;
                if (position == 0 || fault != NONE)
                    $display("SRAM FAULT session %0d in %0s: %0s", sessions, name,
                             fault == STUCK_LOW  ? $sformatf("bit %0d read as 0", FAULT_BIT) :
                             fault == STUCK_HIGH ? $sformatf("bit %0d read as 1", FAULT_BIT) :
                             fault == COUPLING   ? $sformatf("rising bit %0d of word %0d sets word %0d", FAULT_BIT, AGGRESSOR, VICTIM) :
                                                   "no fault");
                sessions = sessions + 1;
            end
        end

        // Aggressor bit, followed through every BIST write
        if (selected && write === 1'b1 && write_addr == AGGRESSOR) begin
            if (fault == COUPLING && write_data[FAULT_BIT] === 1'b1 && !aggressor_bit)
                deposit <= 1'b1;
            aggressor_bit = (write_data[FAULT_BIT] === 1'b1);
        end
    end

    wire [WIDTH-1:0] fault_mask = {{(WIDTH-1){1'b0}}, 1'b1} << FAULT_BIT;

    assign dout = (fault == STUCK_LOW)  ? (core_dout & ~fault_mask) :
                  (fault == STUCK_HIGH) ? (core_dout | fault_mask) :
                                          core_dout;

endmodule
