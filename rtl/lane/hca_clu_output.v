// ==========================================================================
// hca_clu_output.v  closed cluster readout with folds
// ==========================================================================

module hca_clu_output (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [127:0] closed,
    input  wire [127:0] members,
    input  wire         members_valid,
    output wire [6:0]   member_of,
    output wire         read_request,
    output wire [6:0]   read_id,
    input  wire         read_grant,
    input  wire [63:0]  read_data,
    output wire         free_valid,
    output wire [6:0]   free_id,
    output reg  [63:0]  clu_data,
    output reg          clu_valid,
    input  wire         clu_ready,
    output wire         active
);

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] FETCH  = 2'd1;
    localparam [1:0] GATHER = 2'd2;
    localparam [1:0] SEND   = 2'd3;

    reg  [1:0]   state;
    reg  [6:0]   survivor;
    reg  [127:0] folds;
    reg          arriving;
    reg          first_word;
    reg  [63:0]  record;

    // Next closed entry, other than the one being sent
    wire [127:0] survivor_mask;

    hca_clu_decode #(.WIDTH(128), .INDEX(7)) u_survivor (
        .valid  (1'b1),
        .index  (survivor),
        .onehot (survivor_mask)
    );

    wire [127:0] choice        = (state == IDLE) ? closed : (closed & ~survivor_mask);
    wire         choice_found;
    wire [6:0]   choice_id;
    wire         fold_found;
    wire [6:0]   fold_id;

    hca_clu_first #(.WIDTH(128), .INDEX(7)) u_pick_closed (
        .request (choice),
        .found   (choice_found),
        .index   (choice_id)
    );

    hca_clu_first #(.WIDTH(128), .INDEX(7)) u_pick_fold (
        .request (folds),
        .found   (fold_found),
        .index   (fold_id)
    );

    // Fold of an absorbed entry into the record
    wire [8:0]  col_min = (read_data[63:55] < record[63:55]) ? read_data[63:55] : record[63:55];
    wire [8:0]  col_max = (read_data[54:46] > record[54:46]) ? read_data[54:46] : record[54:46];
    wire [8:0]  row_min = (read_data[45:37] < record[45:37]) ? read_data[45:37] : record[45:37];
    wire [8:0]  row_max = (read_data[36:28] > record[36:28]) ? read_data[36:28] : record[36:28];
    wire [12:0] charge  = {1'b0, read_data[27:16]} + {1'b0, record[27:16]};
    wire [8:0]  count   = {1'b0, read_data[15:8]} + {1'b0, record[15:8]};
    wire [63:0] folded  = {col_min, col_max, row_min, row_max,
                           charge[12] ? 12'hfff : charge[11:0],
                           count[8] ? 8'hff : count[7:0],
                           record[7:0]};

    wire [63:0] record_now = arriving ? (first_word ? read_data : folded) : record;

    // Reads: the survivor, then its absorbed members one a cycle. The
    // survivor waits for a cycle in which the member search is free.
    wire gather_done = (state == GATHER) & !fold_found;
    wire send_free   = !clu_valid | clu_ready;
    wire send        = ((state == SEND) | gather_done) & send_free;

    assign member_of    = survivor;
    assign read_request = ((state == FETCH) & members_valid) | ((state == GATHER) & fold_found);
    assign read_id      = (state == FETCH) ? survivor : fold_id;
    assign active       = (state != IDLE) | clu_valid;

    // Members are freed as they are read and the survivor last, so its id
    // cannot come back while a member still names it
    assign free_valid = ((state == GATHER) & fold_found & read_grant) | send;
    assign free_id    = send ? survivor : fold_id;

    always @(posedge clk) begin
        if (!rst_n) begin
            state     <= IDLE;
            clu_valid <= 1'b0;
            arriving  <= 1'b0;
        end else begin
            arriving <= read_request & read_grant;
            if (send)
                clu_valid <= 1'b1;
            else if (clu_ready)
                clu_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (choice_found)
                        state <= FETCH;
                end
                FETCH: begin
                    if (members_valid & read_grant)
                        state <= GATHER;
                end
                default: begin
                    if (send)
                        state <= choice_found ? FETCH : IDLE;
                    else if (gather_done)
                        state <= SEND;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (((state == IDLE) | send) & choice_found)
            survivor <= choice_id;
        if ((state == FETCH) & members_valid & read_grant) begin
            folds      <= members;
            first_word <= 1'b1;
        end
        if ((state == GATHER) & fold_found & read_grant)
            folds[fold_id] <= 1'b0;
        if (arriving) begin
            record     <= record_now;
            first_word <= 1'b0;
        end
        if (send)
            clu_data <= record_now;
    end

endmodule
