// Core control. A line handed over by the writer is accepted with "buffer in use", its flags are registered,
// and in the next cycle it is counted into the frame and either ignored or started as a pass once every lane is
// done. A frame closes after its last line or when the writer reports the next layer_sof. Between frames, while
// no pass runs, the committed settings are loaded from the ring node and queued table words are written through
// the tables' port A. The lane settings are this one loaded copy, so they change only between frames.

module mvr_core_control #(
    parameter int NUM_LANES = 4
) (
    input  logic                   clk,
    // SRAM pin registers take this reset synchronously, all others asynchronously.
    /* verilator lint_off SYNCASYNCNET */
    input  logic                   rst_n,
    /* verilator lint_on SYNCASYNCNET */

    // Line hand-off, video domain
    input  logic                   line_request,
    input  logic                   line_first,
    input  logic                   line_repeat,
    input  logic                   video_idle,
    input  logic                   frame_starting,
    output logic                   buffer_in_use,

    // Line reader
    output logic                   pass_request,
    input  logic                   pass_reading,
    input  logic                   reader_busy,
    output logic                   table_write_foreground,
    output logic                   table_write_background,
    output logic [7:0]             table_write_address,
    output logic [15:0]            table_write_data,

    // Lanes
    input  logic [NUM_LANES-1:0]   lane_done,
    output logic                   frame_first,
    output logic [NUM_LANES-1:0]   lane_enable,
    output logic [8*NUM_LANES-1:0] lane_offset,
    output logic [8*NUM_LANES-1:0] lane_shift,
    output logic [23:0]            lane_border,

    // Ring node, ring domain
    input  logic                   settings_global_enable,
    input  logic [23:0]            settings_border,
    input  logic [9:0]             settings_frame_lines,
    input  logic [8*NUM_LANES-1:0] settings_offset,
    input  logic [8*NUM_LANES-1:0] settings_shift,
    input  logic [NUM_LANES-1:0]   settings_enable,
    input  logic                   settings_made,
    input  logic                   commit_pending,
    input  logic                   load_acknowledge,
    output logic                   load_request,
    output logic                   load_taken,
    input  logic                   table_request,
    input  logic                   table_layer,
    input  logic [7:0]             table_address,
    input  logic [15:0]            table_data,
    output logic                   table_acknowledge,
    input  logic                   status_request,
    output logic                   status_acknowledge,
    output logic [15:0]            snapshot_overrun_count,
    output logic [15:0]            snapshot_frame_count
);

    // Synchronizers
    logic request_seen;
    logic idle_seen;
    logic start_seen;
    logic load_acknowledge_seen;
    logic commit_pending_seen;
    logic settings_made_seen;
    logic table_request_seen;
    logic status_request_seen;

    mvr_sync u_line_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (line_request),
        .q     (request_seen)
    );

    mvr_sync u_video_idle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (video_idle),
        .q     (idle_seen)
    );

    mvr_sync u_frame_starting_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (frame_starting),
        .q     (start_seen)
    );

    // The acknowledge copy comes out of reset high, so that a load is requested only after the ring node's
    // acknowledge of any earlier load has been seen low.
    mvr_sync #(
        .RESET_VALUE (1'b1)
    ) u_load_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (load_acknowledge),
        .q     (load_acknowledge_seen)
    );

    mvr_sync u_commit_pending_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (commit_pending),
        .q     (commit_pending_seen)
    );

    // settings_made is synchronized like a level. It changes only at a commit or a ring reset, and no commit is
    // taken while a load is in progress.
    mvr_sync u_settings_made_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (settings_made),
        .q     (settings_made_seen)
    );

    mvr_sync u_table_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (table_request),
        .q     (table_request_seen)
    );

    mvr_sync u_status_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_request),
        .q     (status_request_seen)
    );

    // Settings copy
    logic       global_enable;
    logic [9:0] frame_lines;

    // Between-frame windows
    logic frame_open;
    logic line_accepted;
    logic line_pending;
    logic all_done;
    logic table_window;
    logic load_window;

    assign all_done     = &lane_done;
    assign table_window = !frame_open && !line_accepted && !line_pending && !reader_busy;
    assign load_window  = table_window && all_done;

    // Table write
    // The write is clocked into the macro one cycle after the pins are set, and only then acknowledged.
    logic table_writing;
    logic table_fire;

    assign table_writing = table_write_foreground || table_write_background;
    assign table_fire    = table_request_seen && !table_acknowledge && !table_writing && table_window;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_write_foreground <= 1'b0;
            table_write_background <= 1'b0;
            table_write_address    <= 8'd0;
            table_write_data       <= 16'd0;
        end else begin
            table_write_foreground <= table_fire && !table_layer;
            table_write_background <= table_fire && table_layer;
            if (table_fire) begin
                table_write_address <= table_address;
                table_write_data    <= table_data;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_acknowledge <= 1'b0;
        end else if (table_writing) begin
            table_acknowledge <= 1'b1;
        end else if (!table_request_seen) begin
            table_acknowledge <= 1'b0;
        end
    end

    // Settings load
    // A load acknowledged after a line has closed the window is discarded and asked for again at the next one.
    // load_taken tells the ring node whether the copy was applied. It changes with the request's fall and holds
    // until the next acknowledge, and the ring node reads it only after the fall has settled.
    logic need_load;
    logic load_again;
    logic load_sample;
    logic load_start;

    assign load_sample = load_request && load_acknowledge_seen;
    assign load_start  = !load_request && !load_acknowledge_seen && load_window
                         && (need_load || load_again || commit_pending_seen);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_request <= 1'b0;
            load_taken   <= 1'b0;
            need_load    <= 1'b1;
            load_again   <= 1'b0;
        end else if (load_sample) begin
            load_request <= 1'b0;
            load_taken   <= load_window;
            need_load    <= need_load && !load_window;
            load_again   <= !load_window;
        end else if (load_start) begin
            load_request <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            global_enable <= 1'b0;
            frame_lines   <= 10'd0;
            lane_border   <= 24'd0;
            lane_offset   <= '0;
            lane_shift    <= '0;
            lane_enable   <= '0;
        end else if (load_sample && load_window && settings_made_seen) begin
            global_enable <= settings_global_enable;
            frame_lines   <= settings_frame_lines;
            lane_border   <= settings_border;
            lane_offset   <= settings_offset;
            lane_shift    <= settings_shift;
            lane_enable   <= settings_enable;
        end
    end

    // Line acceptance
    // A table write or a settings load in progress takes that cycle, and the line is accepted in the next.
    logic accept;
    logic accepted_first;
    logic accepted_repeat;

    assign accept = request_seen && !buffer_in_use && !table_fire && !load_sample;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_accepted   <= 1'b0;
            accepted_first  <= 1'b0;
            accepted_repeat <= 1'b0;
        end else begin
            line_accepted <= accept;
            if (accept) begin
                accepted_first  <= line_first;
                accepted_repeat <= line_repeat;
            end
        end
    end

    // Frame state and pass start
    logic        render;
    logic        new_frame;
    logic [9:0]  line_count;
    logic [9:0]  next_line_count;
    logic [9:0]  frame_limit;
    logic        pending_first;
    logic [15:0] overrun_count;
    logic [15:0] frame_count;

    assign render          = line_accepted && global_enable && (accepted_first || frame_open);
    assign new_frame       = render && accepted_first;
    assign next_line_count = accepted_first ? 10'd1 : line_count + 10'd1;
    assign frame_limit     = (frame_lines == 10'd0) ? 10'd1 : frame_lines;
    assign pass_request    = line_pending && all_done && !reader_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_in_use <= 1'b0;
            line_pending  <= 1'b0;
            pending_first <= 1'b0;
            frame_first   <= 1'b0;
            frame_open    <= 1'b0;
            line_count    <= 10'd0;
            overrun_count <= 16'd0;
            frame_count   <= 16'd0;
        end else begin
            // Hand-off
            if (accept) begin
                buffer_in_use <= 1'b1;
            end else if (!request_seen && !line_accepted && !line_pending && !pass_reading) begin
                buffer_in_use <= 1'b0;
            end

            // Pass
            if (render) begin
                line_pending  <= 1'b1;
                pending_first <= accepted_first;
            end else if (pass_request) begin
                line_pending <= 1'b0;
                frame_first  <= pending_first;
            end

            // Frame
            if (idle_seen || start_seen) begin
                frame_open <= 1'b0;
            end else if (render) begin
                frame_open <= next_line_count < frame_limit;
            end
            if (render) begin
                line_count <= next_line_count;
            end

            // Counters
            if (new_frame) begin
                frame_count <= frame_count + 16'd1;
            end
            if (render && accepted_repeat) begin
                overrun_count <= overrun_count + 16'd1;
            end
        end
    end

    // Counter snapshot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_acknowledge <= 1'b0;
        end else if (status_request_seen && !status_acknowledge) begin
            status_acknowledge <= 1'b1;
        end else if (!status_request_seen && status_acknowledge) begin
            status_acknowledge <= 1'b0;
        end
    end

    // The snapshot has no reset. A core reset while the ring samples it must
    // not change the value under the ring's feet.
    always_ff @(posedge clk) begin
        if (status_request_seen && !status_acknowledge) begin
            snapshot_overrun_count <= overrun_count;
            snapshot_frame_count   <= frame_count;
        end
    end

endmodule
