// ==========================================================================
// hca_skid_buffer.v  two-entry skid buffer with registered ready
// ==========================================================================

module hca_skid_buffer #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] in_data,
    input  wire             in_valid,
    output wire             in_ready,
    output wire [WIDTH-1:0] out_data,
    output wire             out_valid,
    input  wire             out_ready
);

    reg [WIDTH-1:0] head;
    reg [WIDTH-1:0] spare;
    reg             head_valid;
    reg             spare_valid;
    reg             ready_q;

    wire in_fire = in_valid & ready_q;
    wire pop     = head_valid & out_ready;

    // ------------------------------------------------------------------
    // Entry flags
    // ------------------------------------------------------------------

    wire [1:0] count      = {1'b0, head_valid} + {1'b0, spare_valid};
    wire [1:0] count_next = count - {1'b0, pop} + {1'b0, in_fire};

    // Ready is low during reset, so no word is taken before the buffer runs.
    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
            ready_q     <= 1'b0;
        end else begin
            head_valid  <= |count_next;
            spare_valid <= count_next[1];
            ready_q     <= ~count_next[1];
        end
    end

    // ------------------------------------------------------------------
    // Entry data
    // ------------------------------------------------------------------

    // The oldest word is always in head, so the output leaves straight
    // from a flop. The spare loads the input whenever it is free.
    always @(posedge clk) begin
        if (pop & spare_valid)
            head <= spare;
        else if (pop | ~head_valid)
            head <= in_data;
        if (pop | ~spare_valid)
            spare <= in_data;
    end

    assign in_ready  = ready_q;
    assign out_data  = head;
    assign out_valid = head_valid;

endmodule
