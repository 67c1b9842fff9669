// ==========================================================================
// hca_clu_labels.v  row label memories with tail forwarding
// ==========================================================================

module hca_clu_labels (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        read_valid,
    input  wire        read_seen,
    input  wire [7:0]  read_word,
    input  wire [3:0]  read_epoch,
    input  wire        write_valid,
    input  wire [7:0]  write_word,
    input  wire [3:0]  write_epoch,
    input  wire [31:0] write_data,
    output wire [31:0] read_data
);

    // A word holds two 32-bit column slots, of which only the low 16 bits
    // (left label and own label) are used, so the tail and the forwarding
    // keep those 32 bits of a word.
    //
    // A row of epoch e is written to bank e[0] and read by the hits of
    // epoch e+1. A write that meets a read of its bank is held in the tail
    // instead. The read is in stage 3 and the write in stage 9, so at most
    // six row-end writes can meet the next row's reads.
    localparam TAIL = 6;

    wire [3:0] source_epoch = read_epoch - 4'd1;
    wire       read_bank    = source_epoch[0];
    wire       write_bank   = write_epoch[0];

    // Port arbitration
    wire conflict = read_valid & write_valid & (read_bank == write_bank);
    wire push     = conflict & (write_epoch == source_epoch);
    wire write_ok = write_valid & !conflict;

    // Memories
    wire        bank0_read  = read_valid & !read_bank;
    wire        bank1_read  = read_valid & read_bank;
    wire        bank0_write = write_ok & !write_bank;
    wire        bank1_write = write_ok & write_bank;
    wire [63:0] bank0_data;
    wire [63:0] bank1_data;
    wire [63:0] memory_data = {16'd0, write_data[31:16], 16'd0, write_data[15:0]};

    hca_ram_256x64 u_bank0 (
        .clk    (clk),
        .enable (bank0_read | bank0_write),
        .write  (bank0_write),
        .addr   (bank0_write ? write_word : read_word),
        .wdata  (memory_data),
        .rdata  (bank0_data)
    );

    hca_ram_256x64 u_bank1 (
        .clk    (clk),
        .enable (bank1_read | bank1_write),
        .write  (bank1_write),
        .addr   (bank1_write ? write_word : read_word),
        .wdata  (memory_data),
        .rdata  (bank1_data)
    );

    // Tail of held words, newest first. Any hit of a later row, read or
    // not, drops the entries of older rows, before the 4-bit epoch wraps.
    reg [TAIL-1:0]    tail_valid;
    reg [TAIL*8-1:0]  tail_word;
    reg [TAIL*4-1:0]  tail_epoch;
    reg [TAIL*32-1:0] tail_data;

    wire [TAIL-1:0] tail_match;
    wire [TAIL-1:0] tail_keep;

    genvar i;
    generate
        for (i = 0; i < TAIL; i = i + 1) begin : tail_compare
            wire same_epoch = tail_epoch[i*4 +: 4] == source_epoch;
            wire written    = write_ok & (tail_epoch[i*4 +: 4] == write_epoch) & (tail_word[i*8 +: 8] == write_word);
            assign tail_match[i] = tail_valid[i] & same_epoch & (tail_word[i*8 +: 8] == read_word);
            assign tail_keep[i]  = tail_valid[i] & !written & !(read_seen & !same_epoch);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            tail_valid <= {TAIL{1'b0}};
        end else if (push) begin
            tail_valid <= {tail_keep[TAIL-2:0], 1'b1};
        end else begin
            tail_valid <= tail_keep;
        end
    end

    always @(posedge clk) begin
        if (push) begin
            tail_word  <= {tail_word[(TAIL-1)*8-1:0], write_word};
            tail_epoch <= {tail_epoch[(TAIL-1)*4-1:0], write_epoch};
            tail_data  <= {tail_data[(TAIL-1)*32-1:0], write_data};
        end
    end

    // Forwarding from the label write and the tail
    reg        forward;
    reg [31:0] forward_data;
    integer    k;

    always @(*) begin
        forward      = 1'b0;
        forward_data = write_data;
        for (k = TAIL - 1; k >= 0; k = k - 1) begin
            if (tail_match[k]) begin
                forward      = 1'b1;
                forward_data = tail_data[k*32 +: 32];
            end
        end
        if (write_valid & (write_epoch == source_epoch) & (write_word == read_word)) begin
            forward      = 1'b1;
            forward_data = write_data;
        end
    end

    reg        forward_q;
    reg [31:0] forward_data_q;
    reg        bank_q;

    always @(posedge clk) begin
        forward_q      <= read_valid & forward;
        forward_data_q <= forward_data;
        bank_q         <= read_bank;
    end

    wire [63:0] bank_data = bank_q ? bank1_data : bank0_data;

    assign read_data = forward_q ? forward_data_q : {bank_data[47:32], bank_data[15:0]};

endmodule
