// nemesia-mvr top: line writer, line reader, core control, view lanes and ring node

module mvr #(
    parameter int          NUM_LANES   = 4,
    parameter int          SCAN_CHAINS = 8,
    parameter logic [15:0] RING_BASE   = 16'h0400
) (
    input  logic                    core_clk,
    input  logic                    core_rst_n,
    input  logic                    vid_clk,
    input  logic                    vid_rst_n,
    input  logic                    ring_clk,
    input  logic                    ring_rst_n,
    input  logic                    layer_valid,
    input  logic                    layer_sof,
    input  logic                    layer_eol,
    input  logic [63:0]             layer_data,
    output logic [NUM_LANES-1:0]    view_valid,
    input  logic [NUM_LANES-1:0]    view_ready,
    output logic [24*NUM_LANES-1:0] view_data,
    output logic [NUM_LANES-1:0]    view_sof,
    output logic [NUM_LANES-1:0]    view_eol,
    output logic [NUM_LANES-1:0]    view_reverse,
    input  logic                    ring_in_valid,
    input  logic [33:0]             ring_in_data,
    output logic                    ring_out_valid,
    output logic [33:0]             ring_out_data,
    input  logic                    test_mode,
    input  logic                    scan_en,
    // Chains are stitched after placement, so scan_in has no load here yet.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [SCAN_CHAINS-1:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [SCAN_CHAINS-1:0]  scan_out
);

    assign scan_out = '0;

    // Reset synchronizers
    // Registers that drive SRAM pins take the core and video resets synchronously, all others asynchronously.
    /* verilator lint_off SYNCASYNCNET */
    logic core_reset_n;
    logic vid_reset_n;
    /* verilator lint_on SYNCASYNCNET */
    logic ring_reset_n;

    mvr_reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (core_reset_n)
    );

    mvr_reset_sync u_vid_reset (
        .clk        (vid_clk),
        .rst_n      (vid_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (vid_reset_n)
    );

    mvr_reset_sync u_ring_reset (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (ring_reset_n)
    );

    // Line writer
    logic        line_request;
    logic        line_first;
    logic        line_repeat;
    logic        video_idle;
    logic        frame_starting;
    logic        buffer_in_use;
    logic        write_even;
    logic        write_odd;
    logic [8:0]  write_address;
    logic [31:0] write_foreground;
    logic [31:0] write_background;

    mvr_line_writer u_writer (
        .clk              (vid_clk),
        .rst_n            (vid_reset_n),
        .layer_valid      (layer_valid),
        .layer_sof        (layer_sof),
        .layer_eol        (layer_eol),
        .layer_data       (layer_data),
        .buffer_in_use    (buffer_in_use),
        .line_request     (line_request),
        .line_first       (line_first),
        .line_repeat      (line_repeat),
        .video_idle       (video_idle),
        .frame_starting   (frame_starting),
        .write_even       (write_even),
        .write_odd        (write_odd),
        .write_address    (write_address),
        .write_foreground (write_foreground),
        .write_background (write_background)
    );

    // Line reader
    logic                   table_write_foreground;
    logic                   table_write_background;
    logic [7:0]             table_write_address;
    logic [15:0]            table_write_data;
    logic                   pass_request;
    logic                   pass_reading;
    logic                   reader_busy;
    logic                   pass_start;
    logic                   stream_valid;
    logic [79:0]            stream_forward;
    logic [79:0]            stream_backward;
    logic [NUM_LANES-1:0]   lane_room;
    logic [NUM_LANES-1:0]   lane_done;
    logic [NUM_LANES-1:0]   lane_enable;
    logic [8*NUM_LANES-1:0] lane_offset;
    logic [8*NUM_LANES-1:0] lane_shift;
    logic [23:0]            lane_border;
    logic                   frame_first;

    mvr_line_reader #(
        .NUM_LANES (NUM_LANES)
    ) u_reader (
        .clk                    (core_clk),
        .rst_n                  (core_reset_n),
        .scan_en                (scan_en),
        .vid_clk                (vid_clk),
        .write_even             (write_even),
        .write_odd              (write_odd),
        .write_address          (write_address),
        .write_foreground       (write_foreground),
        .write_background       (write_background),
        .table_write_foreground (table_write_foreground),
        .table_write_background (table_write_background),
        .table_write_address    (table_write_address),
        .table_write_data       (table_write_data),
        .pass_request           (pass_request),
        .lane_room              (lane_room),
        .lane_enable            (lane_enable),
        .pass_reading           (pass_reading),
        .reader_busy            (reader_busy),
        .pass_start             (pass_start),
        .stream_valid           (stream_valid),
        .stream_forward         (stream_forward),
        .stream_backward        (stream_backward)
    );

    // Core control
    logic                   settings_global_enable;
    logic [23:0]            settings_border;
    logic [9:0]             settings_frame_lines;
    logic [8*NUM_LANES-1:0] settings_offset;
    logic [8*NUM_LANES-1:0] settings_shift;
    logic [NUM_LANES-1:0]   settings_enable;
    logic                   settings_made;
    logic                   commit_pending;
    logic                   load_request;
    logic                   load_acknowledge;
    logic                   load_taken;
    logic                   table_request;
    logic                   table_layer;
    logic [7:0]             table_address;
    logic [15:0]            table_data;
    logic                   table_acknowledge;
    logic                   status_request;
    logic                   status_acknowledge;
    logic [15:0]            snapshot_overrun_count;
    logic [15:0]            snapshot_frame_count;

    mvr_core_control #(
        .NUM_LANES (NUM_LANES)
    ) u_control (
        .clk                    (core_clk),
        .rst_n                  (core_reset_n),
        .line_request           (line_request),
        .line_first             (line_first),
        .line_repeat            (line_repeat),
        .video_idle             (video_idle),
        .frame_starting         (frame_starting),
        .buffer_in_use          (buffer_in_use),
        .pass_request           (pass_request),
        .pass_reading           (pass_reading),
        .reader_busy            (reader_busy),
        .table_write_foreground (table_write_foreground),
        .table_write_background (table_write_background),
        .table_write_address    (table_write_address),
        .table_write_data       (table_write_data),
        .lane_done              (lane_done),
        .frame_first            (frame_first),
        .lane_enable            (lane_enable),
        .lane_offset            (lane_offset),
        .lane_shift             (lane_shift),
        .lane_border            (lane_border),
        .settings_global_enable (settings_global_enable),
        .settings_border        (settings_border),
        .settings_frame_lines   (settings_frame_lines),
        .settings_offset        (settings_offset),
        .settings_shift         (settings_shift),
        .settings_enable        (settings_enable),
        .settings_made          (settings_made),
        .commit_pending         (commit_pending),
        .load_acknowledge       (load_acknowledge),
        .load_request           (load_request),
        .load_taken             (load_taken),
        .table_request          (table_request),
        .table_layer            (table_layer),
        .table_address          (table_address),
        .table_data             (table_data),
        .table_acknowledge      (table_acknowledge),
        .status_request         (status_request),
        .status_acknowledge     (status_acknowledge),
        .snapshot_overrun_count (snapshot_overrun_count),
        .snapshot_frame_count   (snapshot_frame_count)
    );

    // View lanes
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
        mvr_lane u_lane (
            .clk             (core_clk),
            .rst_n           (core_reset_n),
            .scan_en         (scan_en),
            .stream_valid    (stream_valid),
            .stream_forward  (stream_forward),
            .stream_backward (stream_backward),
            .pass_start      (pass_start),
            .frame_first     (frame_first),
            .enable          (lane_enable[lane]),
            .offset          (lane_offset[8*lane +: 8]),
            .shift           (lane_shift[8*lane +: 8]),
            .border          (lane_border),
            .room            (lane_room[lane]),
            .done            (lane_done[lane]),
            .view_valid      (view_valid[lane]),
            .view_sof        (view_sof[lane]),
            .view_eol        (view_eol[lane]),
            .view_reverse    (view_reverse[lane]),
            .view_data       (view_data[24*lane +: 24]),
            .view_ready      (view_ready[lane])
        );
    end

    // Ring node
    mvr_ring_node #(
        .NUM_LANES (NUM_LANES),
        .RING_BASE (RING_BASE)
    ) u_ring (
        .ring_clk               (ring_clk),
        .ring_rst_n             (ring_reset_n),
        .scan_en                (scan_en),
        .ring_in_valid          (ring_in_valid),
        .ring_in_data           (ring_in_data),
        .ring_out_valid         (ring_out_valid),
        .ring_out_data          (ring_out_data),
        .video_idle             (video_idle),
        .settings_global_enable (settings_global_enable),
        .settings_border        (settings_border),
        .settings_frame_lines   (settings_frame_lines),
        .settings_offset        (settings_offset),
        .settings_shift         (settings_shift),
        .settings_enable        (settings_enable),
        .settings_made          (settings_made),
        .commit_pending         (commit_pending),
        .load_acknowledge       (load_acknowledge),
        .table_request          (table_request),
        .table_layer            (table_layer),
        .table_address          (table_address),
        .table_data             (table_data),
        .status_request         (status_request),
        .load_request           (load_request),
        .load_taken             (load_taken),
        .table_acknowledge      (table_acknowledge),
        .status_acknowledge     (status_acknowledge),
        .snapshot_overrun_count (snapshot_overrun_count),
        .snapshot_frame_count   (snapshot_frame_count)
    );

endmodule
