// ==========================================================================
// hca_cmd_unit.v  command packets, top registers and lane access
// ==========================================================================

module hca_cmd_unit #(
    parameter MASK_ENTRIES = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,

    input  wire [31:0]  cmd_data,
    input  wire         cmd_valid,
    output wire         cmd_ready,

    input  wire [7:0]   bunch,
    output wire         bunch_write,
    output wire [7:0]   bunch_wdata,
    output wire [6:0]   close_latency,
    input  wire [15:0]  lost_events,

    output wire [7:0]   lane_access,
    output wire [7:0]   cfg_valid,
    output wire         cfg_write,
    output wire [7:0]   cfg_addr,
    output wire [31:0]  cfg_wdata,
    input  wire [255:0] cfg_rdata,
    input  wire [7:0]   cfg_done,

    input  wire         buffer_open,
    output wire         reply_pending,
    output wire         reply_valid,
    input  wire         reply_ready,
    output wire [3:0]   reply_status,
    output wire [7:0]   reply_id,
    output wire [3:0]   reply_unit,
    output wire [7:0]   reply_addr,
    output wire [31:0]  reply_data
);

    localparam [2:0] HEADER      = 3'd0;
    localparam [2:0] DATA        = 3'd1;
    localparam [2:0] EXECUTE     = 3'd2;
    localparam [2:0] TOP_READ    = 3'd3;
    localparam [2:0] LANE_OPEN   = 3'd4;
    localparam [2:0] LANE_STROBE = 3'd5;
    localparam [2:0] LANE_WAIT   = 3'd6;
    localparam [2:0] REPLY       = 3'd7;

    localparam [3:0] OPCODE_WRITE = 4'd1;
    localparam [3:0] OPCODE_READ  = 4'd2;
    localparam [3:0] UNIT_TOP     = 4'd8;

    localparam [3:0] STATUS_OK      = 4'd0;
    localparam [3:0] STATUS_OPCODE  = 4'd1;
    localparam [3:0] STATUS_UNIT    = 4'd2;
    localparam [3:0] STATUS_ADDRESS = 4'd3;

    localparam [7:0]  ADDR_ID            = 8'h00;
    localparam [7:0]  ADDR_CLOSE_LATENCY = 8'h01;
    localparam [7:0]  ADDR_BUNCH         = 8'h02;
    localparam [7:0]  ADDR_LOST_EVENTS   = 8'h03;
    localparam [7:0]  ADDR_SCRATCH       = 8'h04;
    localparam [7:0]  LANE_LAST_COUNTER  = 8'h05;
    localparam [7:0]  LANE_MASK_BASE     = 8'h40;
    localparam [31:0] BLOCK_ID           = 32'h48434131;

    localparam REPLY_BITS  = 56;
    localparam QUEUE_DEPTH = 4;

    reg [2:0] state;
    reg [2:0] state_next;
    reg       ready;

    // ----------------------------------------------------------------------
    // Command words
    // ----------------------------------------------------------------------

    wire accept = cmd_valid & ready;

    reg [3:0]  opcode;
    reg [3:0]  unit;
    reg [7:0]  command_id;
    reg [7:0]  address;
    reg [31:0] write_data;

    always @(posedge clk) begin
        if (accept && state == HEADER) begin
            opcode     <= cmd_data[31:28];
            unit       <= cmd_data[27:24];
            command_id <= cmd_data[23:16];
            address    <= cmd_data[7:0];
        end
        if (accept && state == DATA)
            write_data <= cmd_data;
    end

    // ----------------------------------------------------------------------
    // Decode
    // ----------------------------------------------------------------------

    wire is_write     = (opcode == OPCODE_WRITE);
    wire opcode_known = is_write | (opcode == OPCODE_READ);
    wire unit_top     = (unit == UNIT_TOP);
    wire unit_lane    = ~unit[3];

    wire top_address_known  = (address <= ADDR_SCRATCH);
    wire lane_address_known = (address <= LANE_LAST_COUNTER)
                            | ((address >= LANE_MASK_BASE) && (address < LANE_MASK_BASE + MASK_ENTRIES));
    wire address_known      = unit_top ? top_address_known : lane_address_known;

    reg [3:0] status;

    always @(*) begin
        if (!opcode_known)
            status = STATUS_OPCODE;
        else if (!(unit_lane | unit_top))
            status = STATUS_UNIT;
        else if (!address_known)
            status = STATUS_ADDRESS;
        else
            status = STATUS_OK;
    end

    // An access to a lane address that the lane does not know still goes to
    // the lane, which ignores it and answers with zero.
    wire lane_start = (state == EXECUTE) && opcode_known && unit_lane;
    wire top_write  = (state == EXECUTE) && is_write && unit_top;

    // ----------------------------------------------------------------------
    // Top registers
    // ----------------------------------------------------------------------

    reg [6:0]  latency;
    reg [31:0] scratch;

    always @(posedge clk) begin
        if (!rst_n) begin
            latency <= 7'd8;
            scratch <= 32'd0;
        end else if (top_write) begin
            if (address == ADDR_CLOSE_LATENCY)
                latency <= (write_data[6:0] == 7'd0) ? 7'd1 : write_data[6:0];
            if (address == ADDR_SCRATCH)
                scratch <= write_data;
        end
    end

    assign close_latency = latency;
    assign bunch_write   = top_write && (address == ADDR_BUNCH);
    assign bunch_wdata   = write_data[7:0];

    reg [31:0] top_value;

    always @(*) begin
        case (address)
            ADDR_ID            : top_value = BLOCK_ID;
            ADDR_CLOSE_LATENCY : top_value = {25'd0, latency};
            ADDR_BUNCH         : top_value = {24'd0, bunch};
            ADDR_LOST_EVENTS   : top_value = {16'd0, lost_events};
            ADDR_SCRATCH       : top_value = scratch;
            default            : top_value = 32'd0;
        endcase
    end

    // ----------------------------------------------------------------------
    // Lane access
    // ----------------------------------------------------------------------

    // The access request opens the lane's region two cycles before the
    // cfg_valid pulse and stays up until cfg_done. The cfg bus is shared by
    // all lanes and registered here, and only cfg_valid is per lane.
    reg [7:0]  access;
    reg [7:0]  strobe;
    reg        bus_write;
    reg [7:0]  bus_addr;
    reg [31:0] bus_wdata;

    wire [7:0] unit_select = 8'd1 << unit[2:0];
    wire       lane_done   = |(cfg_done & access);

    reg [31:0] lane_rdata;
    integer    lane;

    always @(*) begin
        lane_rdata = 32'd0;
        for (lane = 0; lane < 8; lane = lane + 1)
            lane_rdata = lane_rdata | (cfg_rdata[32*lane +: 32] & {32{access[lane]}});
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            access <= 8'd0;
            strobe <= 8'd0;
        end else begin
            if (lane_start)
                access <= unit_select;
            else if (state == LANE_WAIT && lane_done)
                access <= 8'd0;
            strobe <= (state == LANE_STROBE) ? access : 8'd0;
        end
    end

    always @(posedge clk) begin
        if (lane_start) begin
            bus_write <= is_write;
            bus_addr  <= address;
            bus_wdata <= write_data;
        end
    end

    assign lane_access = access;
    assign cfg_valid   = strobe;
    assign cfg_write   = bus_write;
    assign cfg_addr    = bus_addr;
    assign cfg_wdata   = bus_wdata;

    // ----------------------------------------------------------------------
    // Read data
    // ----------------------------------------------------------------------

    reg [31:0] read_data;

    always @(posedge clk) begin
        if (state == TOP_READ)
            read_data <= (opcode_known && unit_top) ? top_value : 32'd0;
        else if (state == LANE_WAIT && lane_done)
            read_data <= lane_rdata;
    end

    // ----------------------------------------------------------------------
    // Reply queue
    // ----------------------------------------------------------------------

    // A shift queue, so the head entry drives the long wires to the packet
    // builder straight from flops. A reply is offered only while the packet
    // buffer region is clocked at the next edge.
    reg [REPLY_BITS*QUEUE_DEPTH-1:0] queue;
    reg [2:0]                        count;
    reg                              in_flight;

    wire                  push        = (state == REPLY);
    wire                  head_valid  = (count != 3'd0);
    wire                  pop         = head_valid & buffer_open & reply_ready;
    wire [2:0]            count_next  = count + {2'd0, push} - {2'd0, pop};
    wire [2:0]            write_slot  = pop ? count - 3'd1 : count;
    wire [REPLY_BITS-1:0] reply_entry = {status, command_id, unit, address, read_data};

    genvar slot;
    generate
        for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : g_slot
            wire [REPLY_BITS-1:0] shifted;

            if (slot == QUEUE_DEPTH - 1) begin : g_last
                assign shifted = queue[REPLY_BITS*slot +: REPLY_BITS];
            end else begin : g_inner
                assign shifted = queue[REPLY_BITS*(slot+1) +: REPLY_BITS];
            end

            always @(posedge clk) begin
                if (push && write_slot == slot)
                    queue[REPLY_BITS*slot +: REPLY_BITS] <= reply_entry;
                else if (pop)
                    queue[REPLY_BITS*slot +: REPLY_BITS] <= shifted;
            end
        end
    endgenerate

    // reply_ready is a registered ready on the packet builder's side of the
    // spine, low while its one-entry hop register holds a reply. A reply in
    // that register still counts against the queue's four places, and keeps
    // the packet buffer's clock running until the builder has taken it.
    wire in_flight_next = pop | (in_flight & ~reply_ready);

    always @(posedge clk) begin
        if (!rst_n) begin
            count     <= 3'd0;
            in_flight <= 1'b0;
        end else begin
            count     <= count_next;
            in_flight <= in_flight_next;
        end
    end

    assign reply_pending = head_valid | in_flight;
    assign reply_valid   = head_valid & buffer_open;
    assign reply_status  = queue[55:52];
    assign reply_id      = queue[51:44];
    assign reply_unit    = queue[43:40];
    assign reply_addr    = queue[39:32];
    assign reply_data    = queue[31:0];

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    always @(*) begin
        state_next = state;
        case (state)
            HEADER : begin
                if (accept)
                    state_next = (cmd_data[31:28] == OPCODE_WRITE) ? DATA : EXECUTE;
            end
            DATA : begin
                if (accept)
                    state_next = EXECUTE;
            end
            EXECUTE     : state_next = lane_start ? LANE_OPEN : TOP_READ;
            TOP_READ    : state_next = REPLY;
            LANE_OPEN   : state_next = LANE_STROBE;
            LANE_STROBE : state_next = LANE_WAIT;
            LANE_WAIT : begin
                if (lane_done)
                    state_next = REPLY;
            end
            default : state_next = HEADER;
        endcase
    end

    // cmd_ready is a flop, because the port leaves little of the cycle. The
    // queue has room for the reply of every command it lets in, because
    // only this unit fills the queue.
    wire [2:0] held_next  = count_next + {2'd0, in_flight_next};
    wire       ready_next = ((state_next == HEADER) || (state_next == DATA)) && (held_next < QUEUE_DEPTH);

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= HEADER;
            ready <= 1'b0;
        end else begin
            state <= state_next;
            ready <= ready_next;
        end
    end

    // The port reset also clears cmd_ready at once, before the synchronized
    // reset arrives, so no word is taken while cclk_rst_n is low.
    assign cmd_ready = ready & port_rst_n;

endmodule
