// ==========================================================================
// hca_clu_occupancy.v  hit occupancy of the previous and current row
// ==========================================================================

module hca_clu_occupancy (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       step,
    input  wire       step_adjacent,
    input  wire       mark_valid,
    input  wire       mark_current,
    input  wire [8:0] mark_col,
    input  wire [8:0] col,
    output wire [2:0] previous_up,
    output wire [2:0] current_up
);

    // The two vectors swap roles at a step to the next row, and the one
    // that becomes current is cleared, so no row is ever copied.
    reg [511:0] row_a;
    reg [511:0] row_b;
    reg         a_current;

    // Marks of accepted hits
    wire [511:0] mark;

    hca_clu_decode #(.WIDTH(512), .INDEX(9)) u_mark (
        .valid  (mark_valid),
        .index  (mark_col),
        .onehot (mark)
    );

    wire mark_a  = mark_current == a_current;
    wire clear_a = !rst_n | (step & !(step_adjacent & a_current));
    wire clear_b = !rst_n | (step & !(step_adjacent & !a_current));

    always @(posedge clk) begin
        if (clear_a)
            row_a <= 512'd0;
        else if (mark_a)
            row_a <= row_a | mark;
    end

    always @(posedge clk) begin
        if (clear_b)
            row_b <= 512'd0;
        else if (!mark_a)
            row_b <= row_b | mark;
    end

    always @(posedge clk) begin
        if (!rst_n)
            a_current <= 1'b1;
        else if (step & step_adjacent)
            a_current <= !a_current;
    end

    // Lookup of columns col-1, col and col+1: the 18-bit window around the
    // 16-column group of col, then three bits of it
    wire [2:0] a_up;
    wire [2:0] b_up;

    hca_clu_occupancy_lookup u_lookup_a (
        .row   (row_a),
        .col   (col),
        .up    (a_up)
    );

    hca_clu_occupancy_lookup u_lookup_b (
        .row   (row_b),
        .col   (col),
        .up    (b_up)
    );

    assign current_up  = a_current ? a_up : b_up;
    assign previous_up = a_current ? b_up : a_up;

endmodule
