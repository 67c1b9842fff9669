// ==========================================================================
// hca_crc32.v  CRC-32 update over one 64-bit word
// ==========================================================================

// Reflected CRC-32 (IEEE 802.3), the word taken least significant bit
// first, which is least significant byte first as zlib reads it. The update
// is linear, so each output bit is written as the parity of a constant
// mask over the old CRC and the word, which synthesizes to a balanced tree
// of about seven XOR levels.
module hca_crc32 (
    input  wire [31:0] crc_in,
    input  wire [63:0] data,
    output wire [31:0] crc_out
);

    function [31:0] crc_update;
        input [31:0] crc;
        input [63:0] word;
        integer bit_index;
        reg [31:0] state;
        begin
            state = crc;
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
                if (state[0] ^ word[bit_index])
                    state = (state >> 1) ^ 32'hEDB88320;
                else
                    state = state >> 1;
            end
            crc_update = state;
        end
    endfunction

    // Row of the update matrix for one output bit, over {word, crc}
    function [95:0] row_mask;
        input integer out_bit;
        integer column;
        reg [95:0] unit;
        reg [31:0] image;
        begin
            row_mask = 96'd0;
            for (column = 0; column < 96; column = column + 1) begin
                unit = 96'd1 << column;
                image = crc_update(unit[31:0], unit[95:32]);
                row_mask[column] = image[out_bit];
            end
        end
    endfunction

    wire [95:0] update_in = {data, crc_in};

    genvar out_bit;
    generate
        for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1) begin : g_bit
            localparam [95:0] ROW = row_mask(out_bit);
            assign crc_out[out_bit] = ^(update_in & ROW);
        end
    endgenerate

endmodule
