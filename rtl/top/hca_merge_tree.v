// ==========================================================================
// hca_merge_tree.v  seven merge nodes joining eight lanes
// ==========================================================================

module hca_merge_tree (
    input  wire          clk,
    input  wire          clk_aon,
    input  wire          rst_n,
    input  wire [7:0]    close_tag,
    input  wire [511:0]  lane_data,
    input  wire [7:0]    lane_valid,
    output wire [7:0]    lane_ready,
    input  wire [63:0]   lane_done,
    output wire [63:0]   root_data,
    output wire [2:0]    root_lane,
    output wire          root_valid,
    input  wire          root_ready,
    output wire [7:0]    root_done,
    output wire          busy
);

    // ------------------------------------------------------------------
    // Lane done tags
    // ------------------------------------------------------------------

    // Registered once at the tree's edge. A late copy of a done tag is an
    // older promise and therefore still true.
    reg [63:0] lane_done_q;

    always @(posedge clk_aon) begin
        if (!rst_n)
            lane_done_q <= {8{close_tag}};
        else
            lane_done_q <= lane_done;
    end

    // ------------------------------------------------------------------
    // Level 1: lane pairs
    // ------------------------------------------------------------------

    wire [259:0] pair_data;
    wire [3:0]   pair_valid;
    wire [3:0]   pair_ready;
    wire [31:0]  pair_next_tag;
    wire [3:0]   pair_next_valid;
    wire [31:0]  pair_done;
    wire [3:0]   pair_busy;

    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
            hca_merge_node #(
                .WIDTH          (64)
            ) u_node (
                .clk            (clk),
                .clk_aon        (clk_aon),
                .rst_n          (rst_n),
                .close_tag      (close_tag),
                .a_data         (lane_data[128*pair +: 64]),
                .a_valid        (lane_valid[2*pair]),
                .a_ready        (lane_ready[2*pair]),
                .a_next_tag     (8'd0),
                .a_next_valid   (1'b0),
                .a_done         (lane_done_q[16*pair +: 8]),
                .b_data         (lane_data[128*pair+64 +: 64]),
                .b_valid        (lane_valid[2*pair+1]),
                .b_ready        (lane_ready[2*pair+1]),
                .b_next_tag     (8'd0),
                .b_next_valid   (1'b0),
                .b_done         (lane_done_q[16*pair+8 +: 8]),
                .out_data       (pair_data[65*pair +: 65]),
                .out_valid      (pair_valid[pair]),
                .out_ready      (pair_ready[pair]),
                .out_next_tag   (pair_next_tag[8*pair +: 8]),
                .out_next_valid (pair_next_valid[pair]),
                .out_done       (pair_done[8*pair +: 8]),
                .busy           (pair_busy[pair])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Level 2: north and south rows
    // ------------------------------------------------------------------

    wire [131:0] half_data;
    wire [1:0]   half_valid;
    wire [1:0]   half_ready;
    wire [15:0]  half_next_tag;
    wire [1:0]   half_next_valid;
    wire [15:0]  half_done;
    wire [1:0]   half_busy;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_half
            hca_merge_node #(
                .WIDTH          (65)
            ) u_node (
                .clk            (clk),
                .clk_aon        (clk_aon),
                .rst_n          (rst_n),
                .close_tag      (close_tag),
                .a_data         (pair_data[130*half +: 65]),
                .a_valid        (pair_valid[2*half]),
                .a_ready        (pair_ready[2*half]),
                .a_next_tag     (pair_next_tag[16*half +: 8]),
                .a_next_valid   (pair_next_valid[2*half]),
                .a_done         (pair_done[16*half +: 8]),
                .b_data         (pair_data[130*half+65 +: 65]),
                .b_valid        (pair_valid[2*half+1]),
                .b_ready        (pair_ready[2*half+1]),
                .b_next_tag     (pair_next_tag[16*half+8 +: 8]),
                .b_next_valid   (pair_next_valid[2*half+1]),
                .b_done         (pair_done[16*half+8 +: 8]),
                .out_data       (half_data[66*half +: 66]),
                .out_valid      (half_valid[half]),
                .out_ready      (half_ready[half]),
                .out_next_tag   (half_next_tag[8*half +: 8]),
                .out_next_valid (half_next_valid[half]),
                .out_done       (half_done[8*half +: 8]),
                .busy           (half_busy[half])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Root
    // ------------------------------------------------------------------

    wire [66:0] root_record;
    wire        root_busy;

    hca_merge_node #(
        .WIDTH          (66)
    ) u_root (
        .clk            (clk),
        .clk_aon        (clk_aon),
        .rst_n          (rst_n),
        .close_tag      (close_tag),
        .a_data         (half_data[65:0]),
        .a_valid        (half_valid[0]),
        .a_ready        (half_ready[0]),
        .a_next_tag     (half_next_tag[7:0]),
        .a_next_valid   (half_next_valid[0]),
        .a_done         (half_done[7:0]),
        .b_data         (half_data[131:66]),
        .b_valid        (half_valid[1]),
        .b_ready        (half_ready[1]),
        .b_next_tag     (half_next_tag[15:8]),
        .b_next_valid   (half_next_valid[1]),
        .b_done         (half_done[15:8]),
        .out_data       (root_record),
        .out_valid      (root_valid),
        .out_ready      (root_ready),
        .out_next_tag   (),
        .out_next_valid (),
        .out_done       (root_done),
        .busy           (root_busy)
    );

    assign root_data = root_record[63:0];
    assign root_lane = root_record[66:64];
    assign busy      = |pair_busy | |half_busy | root_busy;

endmodule
