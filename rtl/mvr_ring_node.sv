// Control ring node
//
// Every beat is registered on its way through, so it leaves one ring cycle
// after it entered. A beat addressed to this block is served in that cycle: a
// read takes the register value into its data field, a write changes the
// working settings, queues a table word or commits, and the acknowledge bit
// tells the host whether the beat was taken. The committed settings, the table
// queue and the status counters reach the core domain through four-phase
// handshakes.
module mvr_ring_node #(
    parameter int NUM_LANES = 4,
    parameter logic [15:0] RING_BASE = 16'h0400
) (
    input  logic                   ring_clk,
    input  logic                   ring_rst_n,
    input  logic                   scan_en,

    input  logic                   ring_in_valid,
    input  logic [33:0]            ring_in_data,
    output logic                   ring_out_valid,
    output logic [33:0]            ring_out_data,

    input  logic                   video_idle,

    output logic                   settings_global_enable,
    output logic [23:0]            settings_border,
    output logic [9:0]             settings_frame_lines,
    output logic [8*NUM_LANES-1:0] settings_offset,
    output logic [8*NUM_LANES-1:0] settings_shift,
    output logic [NUM_LANES-1:0]   settings_enable,
    output logic                   settings_made,
    output logic                   commit_pending,
    input  logic                   load_request,
    input  logic                   load_taken,
    output logic                   load_acknowledge,

    output logic                   table_request,
    output logic                   table_layer,
    output logic [7:0]             table_address,
    output logic [15:0]            table_data,
    input  logic                   table_acknowledge,

    output logic                   status_request,
    input  logic                   status_acknowledge,
    input  logic [15:0]            snapshot_overrun_count,
    input  logic [15:0]            snapshot_frame_count
);
    localparam int SETTINGS_WIDTH = 1 + 24 + 10 + 17 * NUM_LANES;
    localparam logic [15:0] IDENT = {8'h4D, 4'd0, 4'(NUM_LANES)};

    // Register offsets
    localparam logic [9:0] CONTROL = 10'h200;
    localparam logic [9:0] COMMIT = 10'h201;
    localparam logic [9:0] BORDER_GREEN_BLUE = 10'h202;
    localparam logic [9:0] BORDER_RED = 10'h203;
    localparam logic [9:0] FRAME_LINES = 10'h204;
    localparam logic [9:0] STATUS = 10'h208;
    localparam logic [9:0] OVERRUN_COUNT = 10'h209;
    localparam logic [9:0] FRAME_COUNT = 10'h20A;
    localparam logic [9:0] IDENTIFIER = 10'h20F;
    localparam logic [7:0] LANE_BASE = 8'h84;

    logic                   beat_valid;
    logic                   beat_write;
    logic                   beat_acknowledge;
    logic [15:0]            beat_address;
    logic [15:0]            beat_data;
    logic                   beat_hit;
    logic                   beat_served;
    logic                   register_write;
    logic [9:0]             register_offset;

    logic                   table_selected;
    logic                   control_selected;
    logic                   commit_selected;
    logic                   border_green_blue_selected;
    logic                   border_red_selected;
    logic                   frame_lines_selected;
    logic                   status_selected;
    logic                   overrun_count_selected;
    logic                   frame_count_selected;
    logic                   ident_selected;
    logic [NUM_LANES-1:0]   offset_selected;
    logic [NUM_LANES-1:0]   shift_selected;
    logic [NUM_LANES-1:0]   enable_selected;
    logic                   lane_selected;
    logic                   write_taken;
    logic                   read_taken;
    logic [15:0]            read_data;

    logic                   control;
    logic [15:0]            border_green_blue;
    logic [7:0]             border_red;
    logic [9:0]             frame_lines;
    logic [NUM_LANES-1:0][7:0] lane_offset;
    logic [NUM_LANES-1:0][7:0] lane_shift;
    logic [NUM_LANES-1:0]   lane_enable;
    logic [7:0]             saturated_shift;
    logic [SETTINGS_WIDTH-1:0] working_settings;
    logic [SETTINGS_WIDTH-1:0] committed_settings;

    logic                   load_request_sync;
    logic                   load_taken_sync;
    logic [1:0]             release_count;
    logic                   loading;
    logic                   commit_taken;

    logic                   queue_push;
    logic                   queue_full;
    logic [2:0]             queue_entries;

    logic                   status_acknowledge_sync;
    logic [1:0]             status_settle_count;
    logic                   status_acknowledge_low;
    logic                   video_idle_sync;
    logic                   counters_capture;
    logic                   counters_captured;
    logic                   counters_reference;
    logic [15:0]            overrun_count;
    logic [15:0]            overrun_previous;
    logic [15:0]            frame_count;
    logic                   overrun_seen;
    logic                   overrun_clear;
    logic                   overrun_changed;

    // Beat fields
    // A beat present while ring_rst_n is low must not load the registers that have no reset.
    assign beat_valid = ring_in_valid & ring_rst_n;
    assign beat_write = ring_in_data[33];
    assign beat_acknowledge = ring_in_data[32];
    assign beat_address = ring_in_data[31:16];
    assign beat_data = ring_in_data[15:0];
    assign beat_hit = beat_valid & (beat_address[15:10] == RING_BASE[15:10]);
    assign register_offset = beat_address[9:0];
    assign register_write = beat_hit & beat_write;

    // Address decode
    assign table_selected = ~register_offset[9];
    assign control_selected = register_offset == CONTROL;
    assign commit_selected = register_offset == COMMIT;
    assign border_green_blue_selected = register_offset == BORDER_GREEN_BLUE;
    assign border_red_selected = register_offset == BORDER_RED;
    assign frame_lines_selected = register_offset == FRAME_LINES;
    assign status_selected = register_offset == STATUS;
    assign overrun_count_selected = register_offset == OVERRUN_COUNT;
    assign frame_count_selected = register_offset == FRAME_COUNT;
    assign ident_selected = register_offset == IDENTIFIER;

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : lane_decode
        logic lane_words;

        assign lane_words = register_offset[9:2] == LANE_BASE + 8'(lane);
        assign offset_selected[lane] = lane_words & (register_offset[1:0] == 2'd0);
        assign shift_selected[lane] = lane_words & (register_offset[1:0] == 2'd1);
        assign enable_selected[lane] = lane_words & (register_offset[1:0] == 2'd2);
    end

    assign lane_selected = |{offset_selected, shift_selected, enable_selected};

    // Served or refused
    assign loading = load_request_sync | load_acknowledge;
    assign write_taken = (table_selected & ~queue_full)
                       | control_selected
                       | (commit_selected & ~(beat_data[0] & loading))
                       | border_green_blue_selected
                       | border_red_selected
                       | frame_lines_selected
                       | status_selected
                       | lane_selected;
    assign read_taken = control_selected
                      | commit_selected
                      | border_green_blue_selected
                      | border_red_selected
                      | frame_lines_selected
                      | status_selected
                      | overrun_count_selected
                      | frame_count_selected
                      | ident_selected
                      | lane_selected;
    assign beat_served = beat_hit & (beat_write ? write_taken : read_taken);

    // Read data
    always_comb begin
        read_data = 16'd0;
        read_data = read_data | ({16{control_selected}} & {15'd0, control});
        read_data = read_data | ({16{commit_selected}} & {14'd0, settings_made, commit_pending});
        read_data = read_data | ({16{border_green_blue_selected}} & border_green_blue);
        read_data = read_data | ({16{border_red_selected}} & {8'd0, border_red});
        read_data = read_data | ({16{frame_lines_selected}} & {6'd0, frame_lines});
        read_data = read_data | ({16{status_selected}} & {9'd0, queue_entries, 1'b0, video_idle_sync, commit_pending, overrun_seen});
        read_data = read_data | ({16{overrun_count_selected}} & overrun_count);
        read_data = read_data | ({16{frame_count_selected}} & frame_count);
        read_data = read_data | ({16{ident_selected}} & IDENT);
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            read_data = read_data | ({16{offset_selected[lane]}} & {8'd0, lane_offset[lane]});
            read_data = read_data | ({16{shift_selected[lane]}} & {8'd0, lane_shift[lane]});
            read_data = read_data | ({16{enable_selected[lane]}} & {15'd0, lane_enable[lane]});
        end
    end

    // Outgoing beat
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 34'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            ring_out_data[33] <= beat_write;
            ring_out_data[32] <= beat_hit ? beat_served : beat_acknowledge;
            ring_out_data[31:16] <= beat_address;
            ring_out_data[15:0] <= (beat_served & ~beat_write) ? read_data : beat_data;
        end
    end

    // Working settings
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            control <= 1'b0;
            lane_enable <= '0;
        end else begin
            if (register_write & control_selected) begin
                control <= beat_data[0];
            end
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                if (register_write & enable_selected[lane]) begin
                    lane_enable[lane] <= beat_data[0];
                end
            end
        end
    end

    mvr_ring_register #(
        .WIDTH(16),
        .RESET_VALUE(16'd0)
    ) u_border_green_blue (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .scan_en(scan_en),
        .load(register_write & border_green_blue_selected),
        .d(beat_data),
        .q(border_green_blue)
    );

    mvr_ring_register #(
        .WIDTH(8),
        .RESET_VALUE(8'd0)
    ) u_border_red (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .scan_en(scan_en),
        .load(register_write & border_red_selected),
        .d(beat_data[7:0]),
        .q(border_red)
    );

    mvr_ring_register #(
        .WIDTH(10),
        .RESET_VALUE(10'd540)
    ) u_frame_lines (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .scan_en(scan_en),
        .load(register_write & frame_lines_selected),
        .d(beat_data[9:0]),
        .q(frame_lines)
    );

    // Shift limited to -64..64 as it is written
    always_comb begin
        saturated_shift = beat_data[7:0];
        if (~beat_data[7] & beat_data[6] & (|beat_data[5:0])) begin
            saturated_shift = 8'h40;
        end
        if (beat_data[7] & ~beat_data[6]) begin
            saturated_shift = 8'hC0;
        end
    end

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : lane_register
        mvr_ring_register #(
            .WIDTH(8),
            .RESET_VALUE(8'd0)
        ) u_offset (
            .clk(ring_clk),
            .rst_n(ring_rst_n),
            .scan_en(scan_en),
            .load(register_write & offset_selected[lane]),
            .d(beat_data[7:0]),
            .q(lane_offset[lane])
        );

        mvr_ring_register #(
            .WIDTH(8),
            .RESET_VALUE(8'd0)
        ) u_shift (
            .clk(ring_clk),
            .rst_n(ring_rst_n),
            .scan_en(scan_en),
            .load(register_write & shift_selected[lane]),
            .d(saturated_shift),
            .q(lane_shift[lane])
        );
    end

    // Commit and load handshake
    mvr_sync u_load_request_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(load_request),
        .q(load_request_sync)
    );

    mvr_sync u_load_taken_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(load_taken),
        .q(load_taken_sync)
    );

    assign commit_taken = register_write & commit_selected & beat_data[0] & ~loading;
    assign working_settings = {control, border_red, border_green_blue, frame_lines, lane_offset, lane_shift, lane_enable};

    mvr_ring_hold_register #(
        .WIDTH(SETTINGS_WIDTH)
    ) u_committed (
        .clk(ring_clk),
        .scan_en(scan_en),
        .load(commit_taken),
        .d(working_settings),
        .q(committed_settings)
    );

    assign {settings_global_enable, settings_border, settings_frame_lines, settings_offset, settings_shift, settings_enable} = committed_settings;

    // The committed copy is frozen from the cycle the request is seen until the
    // acknowledge falls. The core's taken level changed with its request, so the
    // acknowledge is held two more cycles and the level is read as it falls:
    // commit_pending clears only for a copy that the core applied.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            load_acknowledge <= 1'b0;
            release_count <= 2'd0;
            commit_pending <= 1'b0;
            settings_made <= 1'b0;
        end else begin
            if (load_request_sync) begin
                load_acknowledge <= 1'b1;
                release_count <= 2'd2;
            end else if (release_count != 2'd0) begin
                release_count <= release_count - 2'd1;
            end else begin
                load_acknowledge <= 1'b0;
            end
            if (commit_taken) begin
                commit_pending <= 1'b1;
                settings_made <= 1'b1;
            end else if (load_acknowledge & ~load_request_sync & (release_count == 2'd0) & load_taken_sync) begin
                commit_pending <= 1'b0;
            end
        end
    end

    // Table queue
    assign queue_push = register_write & table_selected & ~queue_full;

    mvr_ring_queue u_queue (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .scan_en(scan_en),
        .push(queue_push),
        .push_layer(register_offset[8]),
        .push_address(register_offset[7:0]),
        .push_data(beat_data),
        .full(queue_full),
        .entries(queue_entries),
        .table_request(table_request),
        .table_layer(table_layer),
        .table_address(table_address),
        .table_data(table_data),
        .table_acknowledge(table_acknowledge)
    );

    // Status handshake
    // As in the table queue, the acknowledge is taken as high until it is seen low after a reset.
    mvr_sync #(
        .RESET_VALUE(1'b1)
    ) u_status_acknowledge_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(status_acknowledge),
        .q(status_acknowledge_sync)
    );

    mvr_sync u_video_idle_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(video_idle),
        .q(video_idle_sync)
    );

    // A late answer to the previous request after a core reset is waited out
    // as in the table queue, so that it never passes for a new snapshot.
    assign counters_capture = status_request & status_acknowledge_sync;
    assign status_acknowledge_low = ~status_acknowledge_sync & (status_settle_count == 2'd0);

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_request <= 1'b0;
            status_settle_count <= 2'd3;
            counters_captured <= 1'b0;
            counters_reference <= 1'b0;
        end else begin
            if (status_request) begin
                status_request <= ~status_acknowledge_sync;
            end else begin
                status_request <= status_acknowledge_low;
            end
            if (counters_capture) begin
                status_settle_count <= 2'd3;
            end else if (status_settle_count != 2'd0) begin
                status_settle_count <= status_settle_count - 2'd1;
            end
            counters_captured <= counters_capture;
            counters_reference <= counters_reference | counters_captured;
        end
    end

    // The snapshot goes straight into flip-flops under the handshake, and the
    // change is found one cycle later against the previous copy.
    mvr_ring_register #(
        .WIDTH(48),
        .RESET_VALUE(48'd0)
    ) u_counters (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .scan_en(scan_en),
        .load(counters_capture),
        .d({overrun_count, snapshot_overrun_count, snapshot_frame_count}),
        .q({overrun_previous, overrun_count, frame_count})
    );

    // Overrun seen
    // The first snapshot after a ring reset is only the reference, since the
    // core's count may have moved on while the ring was in reset.
    assign overrun_changed = counters_captured & counters_reference & (overrun_count != overrun_previous)
                             & (overrun_count != 16'd0);
    assign overrun_clear = register_write & status_selected & beat_data[0];

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            overrun_seen <= 1'b0;
        end else if (overrun_changed) begin
            overrun_seen <= 1'b1;
        end else if (overrun_clear) begin
            overrun_seen <= 1'b0;
        end
    end
endmodule
