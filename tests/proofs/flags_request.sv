// ==========================================================================
// flags_request.sv  clock request covers every pending flag
// ==========================================================================

module flags_request_check (
    input wire        clk,
    input wire        rst_n,
    input wire [7:0]  trunc_valid,
    input wire [63:0] trunc_tag,
    input wire [7:0]  cursor,
    input wire [7:0]  close_tag,
    input wire        finish
);

    wire flag_at_cursor;
    wire pending;
    wire clock_request;

    hca_trunc_flags dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .trunc_valid    (trunc_valid),
        .trunc_tag      (trunc_tag),
        .cursor         (cursor),
        .close_tag      (close_tag),
        .finish         (finish),
        .flag_at_cursor (flag_at_cursor),
        .pending        (pending),
        .clock_request  (clock_request)
    );

    // Start in reset
    reg initialized = 1'b0;

    always @(posedge clk)
        initialized <= 1'b1;

    always @(*)
        if (!initialized)
            assume (!rst_n);

    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            reset_seen <= 1'b1;

    // Property
    always @(*)
        if (reset_seen && rst_n)
            assert (!pending || clock_request);

endmodule
