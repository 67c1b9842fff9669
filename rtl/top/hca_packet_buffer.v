// ==========================================================================
// hca_packet_buffer.v  1,024 x 128 packet buffer in four banks
// ==========================================================================

module hca_packet_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         write_valid,
    input  wire [9:0]   write_addr,
    input  wire [127:0] write_data,
    input  wire         read_valid,
    input  wire [9:0]   read_addr,
    output wire         read_accept,
    output wire [127:0] read_data,
    output wire         read_data_valid
);

    // The write wins a bank conflict, and the read waits for a later cycle.
    assign read_accept = read_valid & ~(write_valid & (write_addr[1:0] == read_addr[1:0]));

    // ------------------------------------------------------------------
    // Banks by the low address bits
    // ------------------------------------------------------------------

    wire [511:0] bank_rdata;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire write_here = write_valid & (write_addr[1:0] == bank);
            wire read_here  = read_accept & (read_addr[1:0] == bank);

            hca_ram_256x128 u_ram (
                .clk    (clk),
                .enable (write_here | read_here),
                .write  (write_here),
                .addr   (write_here ? write_addr[9:2] : read_addr[9:2]),
                .wdata  (write_data),
                .rdata  (bank_rdata[128*bank +: 128])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------

    reg [1:0] read_bank_q;
    reg       read_done_q;

    always @(posedge clk) begin
        if (!rst_n)
            read_done_q <= 1'b0;
        else
            read_done_q <= read_accept;
    end

    always @(posedge clk) begin
        read_bank_q <= read_addr[1:0];
    end

    assign read_data       = bank_rdata[128*read_bank_q +: 128];
    assign read_data_valid = read_done_q;

endmodule
