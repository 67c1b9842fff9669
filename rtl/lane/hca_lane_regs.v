// ==========================================================================
// hca_lane_regs.v  lane registers and counters over cfg
// ==========================================================================

module hca_lane_regs #(
    parameter MASK_ENTRIES = 16
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      cfg_valid,
    input  wire                      cfg_write,
    input  wire [7:0]                cfg_addr,
    input  wire [31:0]               cfg_wdata,
    output reg  [31:0]               cfg_rdata,
    output reg                       cfg_done,
    output wire                      busy,

    input  wire                      fifo_waiting,
    input  wire                      fifo_take,
    input  wire                      loss_word,
    input  wire                      lost_hit,

    output reg                       lane_enable,
    output reg  [8:0]                col_low,
    output reg  [8:0]                col_high,
    output reg  [8:0]                row_low,
    output reg  [8:0]                row_high,
    output reg  [MASK_ENTRIES-1:0]   mask_valid,
    output reg  [MASK_ENTRIES*9-1:0] mask_col,
    output reg  [MASK_ENTRIES*9-1:0] mask_row
);

    // ----------------------------------------------------------------------
    // Access register
    // ----------------------------------------------------------------------
    reg         access_valid;
    reg         access_write;
    reg  [7:0]  access_addr;
    reg  [31:0] access_wdata;

    always @(posedge clk) begin
        if (!rst_n)
            access_valid <= 1'b0;
        else
            access_valid <= cfg_valid;
    end

    always @(posedge clk) begin
        if (cfg_valid) begin
            access_write <= cfg_write;
            access_addr  <= cfg_addr;
            access_wdata <= cfg_wdata;
        end
    end

    assign busy = access_valid;

    // Address decode
    wire        select_ctrl  = access_addr == 8'h00;
    wire        select_cols  = access_addr == 8'h01;
    wire        select_rows  = access_addr == 8'h02;
    wire        select_loss  = access_addr == 8'h03;
    wire        select_lost  = access_addr == 8'h04;
    wire        select_rate  = access_addr == 8'h05;
    wire [5:0]  mask_index   = access_addr[5:0];
    wire [31:0] mask_number  = {26'd0, mask_index};
    wire        select_mask  = (access_addr[7:6] == 2'b01) & (mask_number < MASK_ENTRIES);
    wire        write_access = access_valid & access_write;

    // ----------------------------------------------------------------------
    // Configuration registers
    // ----------------------------------------------------------------------
    // A write lands at the edge that raises cfg_done, so every word taken
    // from that edge on is decoded with the new value.
    always @(posedge clk) begin
        if (!rst_n) begin
            lane_enable <= 1'b1;
            col_low     <= 9'd0;
            col_high    <= 9'd511;
            row_low     <= 9'd0;
            row_high    <= 9'd511;
        end else if (write_access) begin
            if (select_ctrl)
                lane_enable <= access_wdata[0];
            if (select_cols) begin
                col_low  <= access_wdata[8:0];
                col_high <= access_wdata[24:16];
            end
            if (select_rows) begin
                row_low  <= access_wdata[8:0];
                row_high <= access_wdata[24:16];
            end
        end
    end

    // Mask entries
    genvar i;
    generate
        for (i = 0; i < MASK_ENTRIES; i = i + 1) begin : g_mask
            always @(posedge clk) begin
                if (!rst_n) begin
                    mask_valid[i]      <= 1'b0;
                    mask_col[i*9 +: 9] <= 9'd0;
                    mask_row[i*9 +: 9] <= 9'd0;
                end else if (write_access & select_mask & (mask_index == i)) begin
                    mask_valid[i]      <= access_wdata[31];
                    mask_col[i*9 +: 9] <= access_wdata[8:0];
                    mask_row[i*9 +: 9] <= access_wdata[24:16];
                end
            end
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Counters
    // ----------------------------------------------------------------------
    reg  [15:0] loss_count;
    reg  [15:0] lost_count;
    reg  [15:0] wait_count;
    reg  [15:0] take_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            loss_count <= 16'd0;
            lost_count <= 16'd0;
            wait_count <= 16'd0;
            take_count <= 16'd0;
        end else begin
            if (loss_word & !(&loss_count))
                loss_count <= loss_count + 16'd1;
            if (lost_hit & !(&lost_count))
                lost_count <= lost_count + 16'd1;
            if (fifo_waiting)
                wait_count <= wait_count + 16'd1;
            if (fifo_take)
                take_count <= take_count + 16'd1;
        end
    end

    // ----------------------------------------------------------------------
    // Read data
    // ----------------------------------------------------------------------
    // A write answers with the value now in the register.
    reg  [31:0] read_value;
    reg  [31:0] write_value;
    wire [31:0] mask_word [0:63];

    generate
        for (i = 0; i < 64; i = i + 1) begin : g_mask_word
            if (i < MASK_ENTRIES) begin : g_used
                assign mask_word[i] = {mask_valid[i], 6'd0, mask_row[i*9 +: 9], 7'd0, mask_col[i*9 +: 9]};
            end else begin : g_unused
                assign mask_word[i] = 32'd0;
            end
        end
    endgenerate

    always @(*) begin
        read_value = 32'd0;
        if (select_ctrl)
            read_value = {31'd0, lane_enable};
        if (select_cols)
            read_value = {7'd0, col_high, 7'd0, col_low};
        if (select_rows)
            read_value = {7'd0, row_high, 7'd0, row_low};
        if (select_loss)
            read_value = {16'd0, loss_count};
        if (select_lost)
            read_value = {16'd0, lost_count};
        if (select_rate)
            read_value = {wait_count, take_count};
        if (select_mask)
            read_value = mask_word[mask_index];
    end

    always @(*) begin
        write_value = read_value;
        if (select_ctrl)
            write_value = {31'd0, access_wdata[0]};
        if (select_cols | select_rows)
            write_value = access_wdata & 32'h01ff01ff;
        if (select_mask)
            write_value = access_wdata & 32'h81ff01ff;
    end

    always @(posedge clk) begin
        if (!rst_n)
            cfg_done <= 1'b0;
        else
            cfg_done <= access_valid;
    end

    always @(posedge clk) begin
        if (access_valid)
            cfg_rdata <= access_write ? write_value : read_value;
    end

endmodule
