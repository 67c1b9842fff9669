// ==========================================================================
// hca_cmd_unit_tb.sv  command unit with bunch counter and gates
// ==========================================================================

`timescale 1ns/1ps

module hca_cmd_unit_tb;

    localparam real    HALF_PERIOD = 0.446;
    localparam integer MASK_ENTRIES = 32;
    localparam integer WATCHDOG_CYCLES = 200000;

    // ----------------------------------------------------------------------
    // Clock, reset and errors
    // ----------------------------------------------------------------------

    reg clk = 1'b0;
    reg port_rst_n = 1'b0;

    always #(HALF_PERIOD) clk = ~clk;

    wire rst_n;

    hca_reset_sync u_reset (
        .clk       (clk),
        .scan_mode (1'b0),
        .rst_n_raw (port_rst_n),
        .rst_n     (rst_n)
    );

    integer errors = 0;
    integer checks = 0;
    integer cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    initial begin
        #(2.0 * HALF_PERIOD * WATCHDOG_CYCLES);
        $display("ERROR: watchdog after %0d cycles", WATCHDOG_CYCLES);
        $display("UNIT FAIL");
        $finish;
    end

    // ----------------------------------------------------------------------
    // Design under test
    // ----------------------------------------------------------------------

    reg  [31:0]  cmd_data = 32'd0;
    reg          cmd_valid = 1'b0;
    wire         cmd_ready;
    wire [7:0]   bunch;
    wire         bunch_write;
    wire [7:0]   bunch_wdata;
    wire [6:0]   close_latency;
    reg  [15:0]  lost_events = 16'h0000;
    wire [7:0]   lane_access;
    wire [7:0]   cfg_valid;
    wire         cfg_write;
    wire [7:0]   cfg_addr;
    wire [31:0]  cfg_wdata;
    wire [255:0] cfg_rdata;
    wire [7:0]   cfg_done;
    wire         buffer_open;
    wire         reply_pending;
    wire         reply_valid;
    reg          reply_ready = 1'b0;
    wire [3:0]   reply_status;
    wire [7:0]   reply_id;
    wire [3:0]   reply_unit;
    wire [7:0]   reply_addr;
    wire [31:0]  reply_data;
    wire [79:0]  close_tag;
    reg  [7:0]   region_req = 8'd0;
    reg          merge_busy = 1'b0;
    reg          event_busy = 1'b0;
    wire [7:0]   lane_clk;
    wire         merge_clk;
    wire         buffer_clk;

    hca_cmd_unit #(
        .MASK_ENTRIES (MASK_ENTRIES)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .port_rst_n    (port_rst_n),
        .cmd_data      (cmd_data),
        .cmd_valid     (cmd_valid),
        .cmd_ready     (cmd_ready),
        .bunch         (bunch),
        .bunch_write   (bunch_write),
        .bunch_wdata   (bunch_wdata),
        .close_latency (close_latency),
        .lost_events   (lost_events),
        .lane_access   (lane_access),
        .cfg_valid     (cfg_valid),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (cfg_rdata),
        .cfg_done      (cfg_done),
        .buffer_open   (buffer_open),
        .reply_pending (reply_pending),
        .reply_valid   (reply_valid),
        .reply_ready   (reply_ready),
        .reply_status  (reply_status),
        .reply_id      (reply_id),
        .reply_unit    (reply_unit),
        .reply_addr    (reply_addr),
        .reply_data    (reply_data)
    );

    hca_bunch_counter #(
        .COPIES (10)
    ) u_bunch (
        .clk           (clk),
        .rst_n         (rst_n),
        .close_latency (close_latency),
        .bunch_write   (bunch_write),
        .bunch_wdata   (bunch_wdata),
        .bunch         (bunch),
        .close_tag     (close_tag)
    );

    hca_region_ctrl u_region (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .region_req    (region_req),
        .lane_access   (lane_access),
        .merge_busy    (merge_busy),
        .event_busy    (event_busy),
        .reply_pending (reply_pending),
        .lane_clk      (lane_clk),
        .merge_clk     (merge_clk),
        .buffer_clk    (buffer_clk),
        .buffer_open   (buffer_open)
    );

    // ----------------------------------------------------------------------
    // Random background
    // ----------------------------------------------------------------------

    // region_req and busy change at random, so lane regions open and close
    // on their own as well as for accesses.
    reg background = 1'b1;

    always @(posedge clk) begin
        if (background && $urandom_range(0, 7) == 0)
            region_req <= region_req ^ (8'd1 << $urandom_range(0, 7));
        if (background && $urandom_range(0, 15) == 0)
            merge_busy <= ~merge_busy;
        if (background && $urandom_range(0, 15) == 0)
            event_busy <= ~event_busy;
        if (!background) begin
            region_req <= 8'd0;
            merge_busy <= 1'b0;
            event_busy <= 1'b0;
        end
    end

    // ----------------------------------------------------------------------
    // Lane models
    // ----------------------------------------------------------------------

    // Each model runs on its gated lane clock, so an access sent while the
    // region is stopped is lost and the test fails.
    integer reset_edges [0:7];

    function automatic [31:0] lane_counter(input integer lane, input [7:0] address);
        case (address)
            8'h03   : lane_counter = 32'h00000100 + lane;
            8'h04   : lane_counter = 32'h00000200 + lane;
            8'h05   : lane_counter = 32'h00300000 + lane;
            default : lane_counter = 32'd0;
        endcase
    endfunction

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            reg [31:0] ctrl;
            reg [31:0] cols;
            reg [31:0] rows;
            reg [31:0] mask [0:MASK_ENTRIES-1];
            reg        done = 1'b0;
            reg [31:0] rdata = 32'd0;
            reg        pending = 1'b0;
            reg [1:0]  delay = 2'd0;
            reg        write = 1'b0;
            reg [7:0]  address = 8'd0;
            reg [31:0] wdata = 32'd0;
            reg [31:0] value;
            reg [1:0]  access_history = 2'b00;
            reg        valid_last = 1'b0;
            reg        done_last = 1'b0;
            integer    entry;

            assign cfg_done[lane]            = done;
            assign cfg_rdata[32*lane +: 32] = rdata;

            always @(posedge lane_clk[lane]) begin
                done <= 1'b0;
                if (!rst_n) begin
                    reset_edges[lane] = reset_edges[lane] + 1;
                    ctrl = 32'h00000001;
                    cols = 32'h01ff0000;
                    rows = 32'h01ff0000;
                    for (entry = 0; entry < MASK_ENTRIES; entry = entry + 1)
                        mask[entry] = 32'd0;
                    pending <= 1'b0;
                end else if (cfg_valid[lane]) begin
                    if (pending)
                        fail($sformatf("lane %0d: cfg_valid during an access", lane));
                    pending <= 1'b1;
                    delay   <= 2'($urandom_range(0, 3));
                    write   <= cfg_write;
                    address <= cfg_addr;
                    wdata   <= cfg_wdata;
                end else if (pending && delay != 2'd0) begin
                    delay <= delay - 2'd1;
                end else if (pending) begin
                    if (address == 8'h00) begin
                        if (write)
                            ctrl = wdata & 32'h00000001;
                        value = ctrl;
                    end else if (address == 8'h01) begin
                        if (write)
                            cols = wdata & 32'h01ff01ff;
                        value = cols;
                    end else if (address == 8'h02) begin
                        if (write)
                            rows = wdata & 32'h01ff01ff;
                        value = rows;
                    end else if (address >= 8'h40 && address < 8'h40 + MASK_ENTRIES) begin
                        if (write)
                            mask[address - 8'h40] = wdata & 32'h81ff01ff;
                        value = mask[address - 8'h40];
                    end else begin
                        value = lane_counter(lane, address);
                    end
                    rdata   <= value;
                    done    <= 1'b1;
                    pending <= 1'b0;
                end
            end

            // access request rules, seen on the free-running clock
            always @(posedge clk) begin
                access_history <= {access_history[0], lane_access[lane]};
                valid_last     <= cfg_valid[lane];
                done_last      <= cfg_done[lane];
                if (rst_n && cfg_valid[lane]) begin
                    checks = checks + 1;
                    if (!(lane_access[lane] && access_history == 2'b11))
                        fail($sformatf("lane %0d: request not up two cycles before cfg_valid", lane));
                    if (valid_last)
                        fail($sformatf("lane %0d: cfg_valid longer than one cycle", lane));
                    if ((cfg_valid & ~(8'd1 << lane)) != 8'd0)
                        fail("cfg_valid to two lanes");
                end
                if (rst_n && cfg_done[lane] && !lane_access[lane])
                    fail($sformatf("lane %0d: request dropped before cfg_done", lane));
                if (rst_n && done_last && lane_access[lane])
                    fail($sformatf("lane %0d: request still up after cfg_done", lane));
            end
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Expected replies
    // ----------------------------------------------------------------------

    typedef struct {
        logic [3:0]  status;
        logic [7:0]  id;
        logic [3:0]  unit;
        logic [7:0]  address;
        logic [31:0] data;
        logic        bunch_read;
    } reply_t;

    reply_t expected [$];

    reg [6:0]  model_latency = 7'd8;
    reg [31:0] model_scratch = 32'd0;
    reg [31:0] model_lane_ctrl [0:7];
    reg [31:0] model_lane_cols [0:7];
    reg [31:0] model_lane_rows [0:7];
    reg [31:0] model_lane_mask [0:7][0:MASK_ENTRIES-1];

    task automatic model_reset();
        integer unit;
        integer entry;
        model_latency = 7'd8;
        model_scratch = 32'd0;
        for (unit = 0; unit < 8; unit = unit + 1) begin
            model_lane_ctrl[unit] = 32'h00000001;
            model_lane_cols[unit] = 32'h01ff0000;
            model_lane_rows[unit] = 32'h01ff0000;
            for (entry = 0; entry < MASK_ENTRIES; entry = entry + 1)
                model_lane_mask[unit][entry] = 32'd0;
        end
        expected.delete();
    endtask

    function automatic reply_t model_command(input [3:0] opcode, input [3:0] unit, input [7:0] id,
                                             input [7:0] address, input [31:0] data);
        reply_t reply;
        logic   is_write;
        reply.id         = id;
        reply.unit       = unit;
        reply.address    = address;
        reply.data       = 32'd0;
        reply.bunch_read = 1'b0;
        is_write         = (opcode == 4'd1);
        if (opcode != 4'd1 && opcode != 4'd2) begin
            reply.status = 4'd1;
        end else if (unit > 4'd8) begin
            reply.status = 4'd2;
        end else if (unit == 4'd8) begin
            reply.status = (address <= 8'h04) ? 4'd0 : 4'd3;
            case (address)
                8'h00 : reply.data = 32'h48434131;
                8'h01 : begin
                    if (is_write)
                        model_latency = (data[6:0] == 7'd0) ? 7'd1 : data[6:0];
                    reply.data = {25'd0, model_latency};
                end
                8'h02 : begin
                    if (is_write)
                        reply.data = {24'd0, data[7:0]};
                    else
                        reply.bunch_read = 1'b1;
                end
                8'h03 : reply.data = {16'd0, lost_events};
                8'h04 : begin
                    if (is_write)
                        model_scratch = data;
                    reply.data = model_scratch;
                end
                default : reply.data = 32'd0;
            endcase
        end else begin
            reply.status = 4'd0;
            if (address == 8'h00) begin
                if (is_write)
                    model_lane_ctrl[unit] = data & 32'h00000001;
                reply.data = model_lane_ctrl[unit];
            end else if (address == 8'h01) begin
                if (is_write)
                    model_lane_cols[unit] = data & 32'h01ff01ff;
                reply.data = model_lane_cols[unit];
            end else if (address == 8'h02) begin
                if (is_write)
                    model_lane_rows[unit] = data & 32'h01ff01ff;
                reply.data = model_lane_rows[unit];
            end else if (address <= 8'h05) begin
                reply.data = lane_counter(unit, address);
            end else if (address >= 8'h40 && address < 8'h40 + MASK_ENTRIES) begin
                if (is_write)
                    model_lane_mask[unit][address - 8'h40] = data & 32'h81ff01ff;
                reply.data = model_lane_mask[unit][address - 8'h40];
            end else begin
                reply.status = 4'd3;
            end
        end
        return reply;
    endfunction

    // ----------------------------------------------------------------------
    // Reply sink
    // ----------------------------------------------------------------------

    // The sink runs on the packet buffer clock like the event path, and its
    // ready is a flop that keeps its value while that clock is stopped.
    integer ready_percent = 100;
    integer received = 0;
    integer replies_total = 0;
    reg     ready_hold = 1'b0;

    always @(posedge buffer_clk) begin
        reply_ready <= !ready_hold && ($urandom_range(0, 99) < ready_percent);
        if (rst_n && reply_valid && reply_ready) begin
            received = received + 1;
            replies_total = replies_total + 1;
            checks = checks + 1;
            if (expected.size() == 0) begin
                fail($sformatf("unexpected reply id %02x", reply_id));
            end else begin
                reply_t want;
                want = expected.pop_front();
                if (reply_status !== want.status || reply_id !== want.id || reply_unit !== want.unit
                    || reply_addr !== want.address)
                    fail($sformatf("reply header %0x %02x %0x %02x, expected %0x %02x %0x %02x",
                                   reply_status, reply_id, reply_unit, reply_addr,
                                   want.status, want.id, want.unit, want.address));
                else if (want.bunch_read && !(reply_data == {24'd0, want.data[7:0]}
                                              || reply_data == {24'd0, want.data[7:0] + 8'd1}))
                    fail($sformatf("BUNCH read %08x, expected %02x or one more", reply_data, want.data[7:0]));
                else if (!want.bunch_read && reply_data !== want.data)
                    fail($sformatf("reply %02x data %08x, expected %08x", reply_id, reply_data, want.data));
            end
        end
    end

    // ----------------------------------------------------------------------
    // cmd_ready rules
    // ----------------------------------------------------------------------

    integer last_words = 0;

    // Checked between edges, after the driver and the sink have counted.
    always @(negedge clk) begin
        if (!port_rst_n && cmd_ready)
            fail("cmd_ready high during reset");
        if (rst_n && cmd_ready) begin
            checks = checks + 1;
            if (last_words != received + dut.count)
                fail($sformatf("cmd_ready high before the reply was queued (%0d words, %0d received, %0d queued)", last_words, received, dut.count));
            if (dut.count == 3'd4)
                fail("cmd_ready high with the reply queue full");
        end
    end

    // ----------------------------------------------------------------------
    // Bunch counter and close_tag
    // ----------------------------------------------------------------------

    reg [4:0] model_period = 5'd0;
    reg [7:0] model_bunch = 8'd0;
    reg [7:0] source_history [0:1];
    integer   copy;

    always @(posedge clk) begin
        if (!rst_n) begin
            model_period <= 5'd0;
            model_bunch  <= 8'd0;
        end else if (bunch_write) begin
            model_period <= 5'd0;
            model_bunch  <= bunch_wdata;
        end else if (model_period == 5'd27) begin
            model_period <= 5'd0;
            model_bunch  <= model_bunch + 8'd1;
        end else begin
            model_period <= model_period + 5'd1;
        end
        source_history[0] <= bunch - {1'b0, close_latency};
        source_history[1] <= source_history[0];
        if (rst_n && cycle > 8) begin
            checks = checks + 1;
            if (bunch !== model_bunch)
                fail($sformatf("bunch %02x, expected %02x", bunch, model_bunch));
            for (copy = 1; copy < 10; copy = copy + 1)
                if (close_tag[8*copy +: 8] !== close_tag[7:0])
                    fail($sformatf("close_tag copy %0d differs", copy));
            if (close_tag[7:0] !== source_history[1])
                fail($sformatf("close_tag %02x, expected %02x", close_tag[7:0], source_history[1]));
        end
    end

    // ----------------------------------------------------------------------
    // Command driver
    // ----------------------------------------------------------------------

    integer gap_percent = 0;
    reg [7:0] next_id = 8'd0;

    // Words are driven at the falling edge and dropped just after the rising
    // edge that takes them, which keeps the driver clear of the sampling edge.
    task automatic send_word(input [31:0] word, input bit last);
        bit accepted;
        @(negedge clk);
        while ($urandom_range(0, 99) < gap_percent)
            @(negedge clk);
        cmd_data  = word;
        cmd_valid = 1'b1;
        do begin
            accepted = cmd_ready;
            @(posedge clk);
            if (!accepted)
                @(negedge clk);
        end while (!accepted);
        #0.1;
        cmd_valid = 1'b0;
        cmd_data  = 32'd0;
        if (last)
            last_words = last_words + 1;
    endtask

    task automatic command(input [3:0] opcode, input [3:0] unit, input [7:0] address, input [31:0] data);
        reply_t reply;
        send_word({opcode, unit, next_id, 8'd0, address}, opcode != 4'd1);
        if (opcode == 4'd1)
            send_word(data, 1'b1);
        reply = model_command(opcode, unit, next_id, address, data);
        if (reply.bunch_read)
            reply.data = {24'd0, bunch};
        expected.push_back(reply);
        next_id = next_id + 8'd1;
    endtask

    task automatic drain();
        integer wait_cycles;
        wait_cycles = 0;
        while (expected.size() != 0 && wait_cycles < 2000) begin
            @(posedge clk);
            wait_cycles = wait_cycles + 1;
        end
        if (expected.size() != 0)
            fail($sformatf("%0d replies missing", expected.size()));
        repeat (4) @(posedge clk);
    endtask

    // ----------------------------------------------------------------------
    // Tests
    // ----------------------------------------------------------------------

    integer step;
    integer entry;
    integer unit;
    integer start_cycle;
    integer turnaround;

    initial begin
        for (unit = 0; unit < 8; unit = unit + 1)
            reset_edges[unit] = 0;
        model_reset();
        repeat (5) @(posedge clk);
        for (unit = 0; unit < 8; unit = unit + 1)
            if (reset_edges[unit] == 0)
                fail($sformatf("lane %0d clock stopped during reset", unit));
        #0.2 port_rst_n = 1'b1;
        repeat (4) @(posedge clk);

        // top registers
        $display("test: top registers");
        command(4'd2, 4'd8, 8'h00, 32'd0);
        command(4'd2, 4'd8, 8'h01, 32'd0);
        command(4'd2, 4'd8, 8'h04, 32'd0);
        command(4'd1, 4'd8, 8'h04, 32'hdeadbeef);
        command(4'd2, 4'd8, 8'h04, 32'd0);
        command(4'd1, 4'd8, 8'h01, 32'h00000000);
        command(4'd1, 4'd8, 8'h01, 32'hffffff85);
        command(4'd2, 4'd8, 8'h01, 32'd0);
        command(4'd1, 4'd8, 8'h01, 32'h00000010);
        lost_events = 16'h1234;
        command(4'd2, 4'd8, 8'h03, 32'd0);
        command(4'd1, 4'd8, 8'h03, 32'h0000ffff);
        command(4'd1, 4'd8, 8'h00, 32'h00000000);
        command(4'd1, 4'd8, 8'h02, 32'h000001a7);
        command(4'd2, 4'd8, 8'h02, 32'd0);
        repeat (100) @(posedge clk);
        command(4'd2, 4'd8, 8'h02, 32'd0);
        drain();

        // status codes
        $display("test: status codes");
        for (step = 0; step < 16; step = step + 1)
            if (step != 1 && step != 2)
                command(4'(step), 4'(step), 8'h00, 32'd0);
        for (step = 9; step < 16; step = step + 1) begin
            command(4'd2, 4'(step), 8'h00, 32'd0);
            command(4'd1, 4'(step), 8'h04, 32'h55555555);
        end
        command(4'd1, 4'd8, 8'h05, 32'h12345678);
        command(4'd2, 4'd8, 8'hff, 32'd0);
        command(4'd2, 4'd8, 8'h04, 32'd0);
        command(4'd2, 4'd3, 8'h06, 32'd0);
        command(4'd1, 4'd3, 8'h3f, 32'hffffffff);
        command(4'd2, 4'd3, 8'h40 + MASK_ENTRIES, 32'd0);
        command(4'd1, 4'd3, 8'h40 + MASK_ENTRIES - 1, 32'hffffffff);
        command(4'd2, 4'd3, 8'h40 + MASK_ENTRIES - 1, 32'd0);
        command(4'd2, 4'd5, 8'hff, 32'd0);
        drain();

        // every lane register
        $display("test: lane registers");
        for (unit = 0; unit < 8; unit = unit + 1) begin
            for (step = 0; step < 6; step = step + 1)
                command(4'd2, 4'(unit), 8'(step), 32'd0);
            command(4'd1, 4'(unit), 8'h00, 32'h00000000);
            command(4'd1, 4'(unit), 8'h01, 32'h0123_4567 + unit);
            command(4'd1, 4'(unit), 8'h02, 32'h89ab_cdef - unit);
            command(4'd1, 4'(unit), 8'h05, 32'hffffffff);
            for (step = 0; step < 3; step = step + 1)
                command(4'd2, 4'(unit), 8'(step), 32'd0);
        end
        drain();

        // back-to-back mask writes with readback, no gaps on cmd_valid
        $display("test: back-to-back mask writes");
        background = 1'b0;
        repeat (8) @(posedge clk);
        for (entry = 0; entry < MASK_ENTRIES; entry = entry + 1)
            command(4'd1, 4'd6, 8'h40 + entry, {1'b1, 6'd0, 9'(entry * 7), 7'd0, 9'(entry * 13)});
        for (entry = 0; entry < MASK_ENTRIES; entry = entry + 1)
            command(4'd2, 4'd6, 8'h40 + entry, 32'd0);
        for (entry = 0; entry < 8; entry = entry + 1) begin
            command(4'd1, 4'd1, 8'h40 + entry, 32'hffffffff - entry);
            command(4'd2, 4'd1, 8'h40 + entry, 32'd0);
        end
        drain();

        // turnaround with an idle sink
        start_cycle = cycle;
        command(4'd2, 4'd8, 8'h04, 32'd0);
        command(4'd2, 4'd8, 8'h04, 32'd0);
        turnaround = cycle - start_cycle;
        start_cycle = cycle;
        command(4'd2, 4'd2, 8'h01, 32'd0);
        command(4'd2, 4'd2, 8'h01, 32'd0);
        $display("turnaround: two top reads %0d cycles, two lane reads %0d cycles", turnaround, cycle - start_cycle);
        drain();
        background = 1'b1;

        // full reply queue
        $display("test: full reply queue");
        ready_hold = 1'b1;
        repeat (3) @(posedge clk);
        fork
            begin
                for (step = 0; step < 6; step = step + 1)
                    command(4'd2, 4'd8, 8'h00, 32'd0);
            end
            begin
                repeat (300) @(posedge clk);
                checks = checks + 1;
                if (last_words - received != 4)
                    fail($sformatf("%0d commands taken with the queue stalled", last_words - received));
                ready_hold = 1'b0;
            end
        join
        drain();

        // random traffic
        $display("test: random traffic");
        ready_percent = 40;
        gap_percent = 30;
        for (step = 0; step < 3000; step = step + 1) begin
            case ($urandom_range(0, 9))
                0       : command(4'($urandom_range(0, 15)), 4'($urandom_range(0, 15)), 8'($urandom), $urandom);
                1, 2    : command(4'd1, 4'd8, 8'($urandom_range(0, 5)), $urandom);
                3       : command(4'd2, 4'd8, 8'($urandom_range(0, 5)), 32'd0);
                4, 5, 6 : command(4'd1, 4'($urandom_range(0, 7)), 8'h40 + 8'($urandom_range(0, MASK_ENTRIES)), $urandom);
                default : command(4'd2, 4'($urandom_range(0, 7)), 8'h40 + 8'($urandom_range(0, MASK_ENTRIES)), 32'd0);
            endcase
        end
        drain();
        ready_percent = 100;
        gap_percent = 0;

        // reset during a lane access and with replies queued
        $display("test: reset in mid-command");
        ready_hold = 1'b1;
        command(4'd2, 4'd8, 8'h00, 32'd0);
        command(4'd1, 4'd4, 8'h00, 32'h00000000);
        command(4'd1, 4'd8, 8'h04, 32'h0badf00d);
        command(4'd1, 4'd7, 8'h41, 32'h81230456);
        repeat (2) @(posedge clk);
        #0.3 port_rst_n = 1'b0;
        for (unit = 0; unit < 8; unit = unit + 1)
            reset_edges[unit] = 0;
        repeat (12) @(posedge clk);
        for (unit = 0; unit < 8; unit = unit + 1)
            if (reset_edges[unit] == 0)
                fail($sformatf("lane %0d clock stopped during reset", unit));
        model_reset();
        last_words = 0;
        received = 0;
        ready_hold = 1'b0;
        #0.1 port_rst_n = 1'b1;
        command(4'd2, 4'd7, 8'h41, 32'd0);
        command(4'd2, 4'd4, 8'h00, 32'd0);
        command(4'd2, 4'd8, 8'h04, 32'd0);
        drain();

        // short reset while idle, with a command waiting at its end
        $display("test: reset while idle");
        #0.3 port_rst_n = 1'b0;
        repeat (5) @(posedge clk);
        model_reset();
        last_words = 0;
        received = 0;
        #0.1 port_rst_n = 1'b1;
        command(4'd2, 4'd8, 8'h04, 32'd0);
        command(4'd2, 4'd2, 8'h00, 32'd0);
        drain();

        repeat (20) @(posedge clk);
        $display("checks: %0d, replies: %0d, errors: %0d", checks, replies_total, errors);
        if (errors == 0 && checks > 1000)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL");
        $finish;
    end

endmodule
