// ==========================================================================
// crevasse_hca_xprop.sv  unknown control outputs after reset
// ==========================================================================

`timescale 1ps / 1fs

module crevasse_hca_xprop;

    // ======================================================================
    // Settings
    // ======================================================================
    // A port is checked at an edge of its clock once every reset that it
    // depends on has been high for SETTLE_CYCLES edges of that reset's clock.
    localparam integer SETTLE_CYCLES = 4;
    localparam integer HOLD_CYCLES   = 32;
    localparam integer IDLE_CYCLES   = 2000;
    localparam integer PULSE_CYCLES  = 8;
    localparam integer GAP_CYCLES    = 120;

    localparam real CCLK_HALF  = 446.4285;
    localparam real LCLK_HALF  = 1562.5;
    localparam real TXCLK_HALF = 781.25;

    // Reset index: 0 cclk, 1 to 8 lclk0 to lclk7, 9 txclk
    localparam integer RESETS = 10;

    // ======================================================================
    // Block under test
    // ======================================================================
    reg         cclk;
    reg  [7:0]  lclk;
    reg         txclk;
    reg         cclk_rst_n;
    reg  [7:0]  lclk_rst_n;
    reg         txclk_rst_n;
    wire        cmd_ready;
    wire [63:0] out_data;
    wire        out_valid;
    wire [35:0] scan_out;

    crevasse_hca dut (
        .cclk        (cclk),
        .cclk_rst_n  (cclk_rst_n),
        .cmd_data    (32'd0),
        .cmd_valid   (1'b0),
        .cmd_ready   (cmd_ready),
        .link0_data  (32'd0),
        .link0_valid (1'b0),
        .lclk0       (lclk[0]),
        .lclk0_rst_n (lclk_rst_n[0]),
        .link1_data  (32'd0),
        .link1_valid (1'b0),
        .lclk1       (lclk[1]),
        .lclk1_rst_n (lclk_rst_n[1]),
        .link2_data  (32'd0),
        .link2_valid (1'b0),
        .lclk2       (lclk[2]),
        .lclk2_rst_n (lclk_rst_n[2]),
        .link3_data  (32'd0),
        .link3_valid (1'b0),
        .lclk3       (lclk[3]),
        .lclk3_rst_n (lclk_rst_n[3]),
        .link4_data  (32'd0),
        .link4_valid (1'b0),
        .lclk4       (lclk[4]),
        .lclk4_rst_n (lclk_rst_n[4]),
        .link5_data  (32'd0),
        .link5_valid (1'b0),
        .lclk5       (lclk[5]),
        .lclk5_rst_n (lclk_rst_n[5]),
        .link6_data  (32'd0),
        .link6_valid (1'b0),
        .lclk6       (lclk[6]),
        .lclk6_rst_n (lclk_rst_n[6]),
        .link7_data  (32'd0),
        .link7_valid (1'b0),
        .lclk7       (lclk[7]),
        .lclk7_rst_n (lclk_rst_n[7]),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .out_ready   (1'b0),
        .txclk       (txclk),
        .txclk_rst_n (txclk_rst_n),
        .sclk        (1'b0),
        .scan_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (36'd0),
        .scan_out    (scan_out)
    );

    // ======================================================================
    // Clocks
    // ======================================================================
    // Each lclk starts at its own phase, so the links are not in step.
    initial begin
        cclk = 1'b0;
        forever #(CCLK_HALF) cclk = ~cclk;
    end

    genvar link;
    generate
        for (link = 0; link < 8; link = link + 1) begin : g_lclk
            initial begin
                lclk[link] = 1'b0;
                #(97.0 + 389.0 * link);
                forever #(LCLK_HALF) lclk[link] = ~lclk[link];
            end
        end
    endgenerate

    initial begin
        txclk = 1'b0;
        #(211.0);
        forever #(TXCLK_HALF) txclk = ~txclk;
    end

    // ======================================================================
    // Reset ages
    // ======================================================================
    // Edges of its own clock since each reset was last released
    wire [RESETS-1:0] reset_n     = {txclk_rst_n, lclk_rst_n, cclk_rst_n};
    wire [RESETS-1:0] reset_clock = {txclk, lclk, cclk};
    integer           age [0:RESETS-1];

    genvar domain;

    generate
        for (domain = 0; domain < RESETS; domain = domain + 1) begin : g_age
            initial age[domain] = 0;

            always @(posedge reset_clock[domain]) begin
                if (!reset_n[domain])
                    age[domain] <= 0;
                else if (age[domain] < SETTLE_CYCLES)
                    age[domain] <= age[domain] + 1;
            end
        end
    endgenerate

    function automatic settled(input integer first, input integer last);
        integer index;
        begin
            settled = 1'b1;
            for (index = first; index <= last; index = index + 1)
                if (!reset_n[index] || age[index] < SETTLE_CYCLES)
                    settled = 1'b0;
        end
    endfunction

    // ======================================================================
    // Checks
    // ======================================================================
    // cmd_ready answers to the core reset alone and out_valid to the txclk
    // reset alone, so each is also checked while another domain is in reset.
    // scan_out may come from any domain once chains are stitched.
    integer checked_cmd_ready;
    integer checked_out_valid;
    integer checked_scan_out;
    integer unknown_count;

    initial begin
        checked_cmd_ready = 0;
        checked_out_valid = 0;
        checked_scan_out  = 0;
        unknown_count     = 0;
    end

    task automatic report_unknown(input [8*12-1:0] name);
        begin
            unknown_count = unknown_count + 1;
            if (unknown_count <= 10)
                $display("xprop: %0s unknown at %0.3f ns", name, $realtime / 1000.0);
        end
    endtask

    always @(posedge cclk) begin
        if (settled(0, 0)) begin
            checked_cmd_ready = checked_cmd_ready + 1;
            if ((^cmd_ready) === 1'bx)
                report_unknown("cmd_ready");
        end
        if (settled(0, RESETS - 1)) begin
            checked_scan_out = checked_scan_out + 1;
            if ((^scan_out) === 1'bx)
                report_unknown("scan_out");
        end
    end

    always @(posedge txclk) begin
        if (settled(RESETS - 1, RESETS - 1)) begin
            checked_out_valid = checked_out_valid + 1;
            if ((^out_valid) === 1'bx)
                report_unknown("out_valid");
        end
    end

    // ======================================================================
    // Reset sequence
    // ======================================================================
    task automatic wait_cclk(input integer cycles);
        repeat (cycles) @(posedge cclk);
    endtask

    task automatic pulse_reset(input integer index);
        begin
            case (index)
                0       : cclk_rst_n = 1'b0;
                9       : txclk_rst_n = 1'b0;
                default : lclk_rst_n[index - 1] = 1'b0;
            endcase
            repeat (PULSE_CYCLES) @(posedge reset_clock[index]);
            #(37.0);
            case (index)
                0       : cclk_rst_n = 1'b1;
                9       : txclk_rst_n = 1'b1;
                default : lclk_rst_n[index - 1] = 1'b1;
            endcase
        end
    endtask

    integer index;
    integer total;

    initial begin
        cclk_rst_n  = 1'b0;
        lclk_rst_n  = 8'h00;
        txclk_rst_n = 1'b0;

        // All domains in reset, released one at a time
        repeat (HOLD_CYCLES) @(posedge lclk[7]);
        #(53.0);
        cclk_rst_n = 1'b1;
        for (index = 0; index < 8; index = index + 1) begin
            wait_cclk(5);
            #(71.0);
            lclk_rst_n[index] = 1'b1;
        end
        wait_cclk(7);
        #(29.0);
        txclk_rst_n = 1'b1;

        // Idle
        wait_cclk(IDLE_CYCLES);

        // Each reset alone
        for (index = 0; index < RESETS; index = index + 1) begin
            pulse_reset(index);
            wait_cclk(GAP_CYCLES);
        end

        total = checked_cmd_ready + checked_out_valid + checked_scan_out;
        if (unknown_count == 0 && checked_cmd_ready > 0 && checked_out_valid > 0 && checked_scan_out > 0)
            $display("xprop PASS: %0d checked edges, none unknown (cmd_ready %0d, out_valid %0d, scan_out %0d, settle %0d cycles)",
                     total, checked_cmd_ready, checked_out_valid, checked_scan_out, SETTLE_CYCLES);
        else
            $display("xprop FAIL: %0d unknown of %0d checked edges (cmd_ready %0d, out_valid %0d, scan_out %0d, settle %0d cycles)",
                     unknown_count, total, checked_cmd_ready, checked_out_valid, checked_scan_out, SETTLE_CYCLES);
        $finish;
    end

endmodule
