// View lane. The lane takes the stream that runs against its shift direction, scales
// each layer's base disparity by the offset and writes both layers into their windows,
// then reads the windows back in scan order behind the write front, composites them and
// sends the view stream. The datapath runs on a gated clock that is open from the start
// of a pass until the last pixel has left.

module mvr_lane #(
    parameter int LOOKAHEAD = 64
) (
    input  logic        clk,
    // Window pin registers take this reset synchronously, all others asynchronously.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        scan_en,
    input  logic        stream_valid,
    input  logic [79:0] stream_forward,
    input  logic [79:0] stream_backward,
    input  logic        pass_start,
    input  logic        frame_first,
    input  logic        enable,
    input  logic [7:0]  offset,
    input  logic [7:0]  shift,
    input  logic [23:0] border,
    output logic        room,
    output logic        done,
    output logic        view_valid,
    output logic        view_sof,
    output logic        view_eol,
    output logic        view_reverse,
    output logic [23:0] view_data,
    input  logic        view_ready
);

    // Gate control on the free clock
    logic        offset_positive;
    logic        line_begin;
    logic        line_end;
    logic        line_busy;
    logic        reset_flush;
    logic        gate_enable;
    logic        gated_clk;

    // Line settings
    logic [7:0]  magnitude;
    logic [8:0]  booth_bits;
    logic [3:0]  digit_one;
    logic [3:0]  digit_two;
    logic [3:0]  digit_negative;
    logic        digit_top;
    logic [7:0]  scan_shift;
    logic [7:0]  line_shift;

    // E3 to E5
    logic [79:0] stream_word;
    logic        source_valid;
    logic [9:0]  source_count;
    logic [9:0]  source_index;
    logic [79:0] source_word;
    logic        stage_valid;
    logic [7:0]  stage_index;
    logic [10:0] stage_relative;
    logic        stage_landed;

    // Windows
    logic        foreground_write;
    logic [7:0]  foreground_write_address;
    logic [31:0] foreground_write_data;
    logic        foreground_set;
    logic [7:0]  foreground_set_address;
    logic        foreground_read;
    logic [7:0]  foreground_read_address;
    // The compositor takes only the color and the written flag of a window word.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] foreground_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        background_write;
    logic [7:0]  background_write_address;
    logic [31:0] background_write_data;
    logic        background_set;
    logic [7:0]  background_set_address;
    logic        background_read;
    logic [7:0]  background_read_address;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] background_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // Composited pixels
    logic        pixel_valid;
    logic [23:0] pixel_color;
    logic        pixel_sof;
    logic        pixel_eol;
    logic        pixel_taken;

    assign offset_positive = !offset[7] && (offset[6:0] != 7'd0);
    assign line_begin      = pass_start && enable;
    assign pixel_taken     = view_valid && view_ready;
    assign line_end        = pixel_taken && view_eol;

    // The gate is held open during reset so that the window pin registers see their
    // synchronous reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_flush  <= 1'b1;
            line_busy    <= 1'b0;
            done         <= 1'b1;
            view_reverse <= 1'b0;
        end else begin
            reset_flush  <= 1'b0;
            line_busy    <= line_begin || (line_busy && !line_end);
            done         <= !enable || !(line_begin || (line_busy && !line_end));
            view_reverse <= offset_positive;
        end
    end

    assign gate_enable = reset_flush || line_busy || line_begin;

    mvr_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Line settings, taken at the start of the pass
    assign line_shift = offset_positive ? shift : 8'd0 - shift;
    assign magnitude  = offset[7] ? 8'd0 - offset : offset;
    assign booth_bits = {magnitude, 1'b0};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            digit_one      <= '0;
            digit_two      <= '0;
            digit_negative <= '0;
            digit_top      <= 1'b0;
            scan_shift     <= '0;
        end else if (pass_start) begin
            for (int i = 0; i < 4; i++) begin
                digit_one[i]      <= booth_bits[2 * i + 1] ^ booth_bits[2 * i];
                digit_two[i]      <= (booth_bits[2 * i + 2] != booth_bits[2 * i + 1]) && (booth_bits[2 * i + 1] == booth_bits[2 * i]);
                digit_negative[i] <= booth_bits[2 * i + 2];
            end
            digit_top  <= magnitude[7];
            scan_shift <= line_shift;
        end
    end

    // E3, the stream against the shift direction
    assign stream_word = view_reverse ? stream_backward : stream_forward;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            source_valid <= 1'b0;
            source_count <= '0;
            source_index <= '0;
            source_word  <= '0;
        end else begin
            source_valid <= stream_valid;
            source_index <= source_count;
            source_word  <= stream_word;
            if (pass_start) begin
                source_count <= '0;
            end else if (stream_valid) begin
                source_count <= source_count + 10'd1;
            end
        end
    end

    // E4, common to both layers. Registers behind the window pins take the reset
    // synchronously, so that a reset moves the pins only at a clock edge.
    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            stage_valid    <= 1'b0;
            stage_index    <= '0;
            stage_relative <= '0;
        end else begin
            stage_valid    <= source_valid;
            stage_index    <= source_index[7:0];
            stage_relative <= {1'b0, source_index} - {{3{scan_shift[7]}}, scan_shift};
        end
    end

    // E5
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_landed <= 1'b0;
        end else begin
            stage_landed <= stage_valid;
        end
    end

    mvr_lane_warp u_foreground_warp (
        .clk            (gated_clk),
        .rst_n          (rst_n),
        .digit_one      (digit_one),
        .digit_two      (digit_two),
        .digit_negative (digit_negative),
        .digit_top      (digit_top),
        .source_empty   (source_word[79]),
        .source_base    (source_word[78:64]),
        .source_color   (source_word[63:40]),
        .stage_valid    (stage_valid),
        .stage_index    (stage_index),
        .stage_relative (stage_relative),
        .window_write   (foreground_write),
        .window_address (foreground_write_address),
        .window_data    (foreground_write_data),
        .map_set        (foreground_set),
        .map_address    (foreground_set_address)
    );

    mvr_lane_warp u_background_warp (
        .clk            (gated_clk),
        .rst_n          (rst_n),
        .digit_one      (digit_one),
        .digit_two      (digit_two),
        .digit_negative (digit_negative),
        .digit_top      (digit_top),
        .source_empty   (source_word[39]),
        .source_base    (source_word[38:24]),
        .source_color   (source_word[23:0]),
        .stage_valid    (stage_valid),
        .stage_index    (stage_index),
        .stage_relative (stage_relative),
        .window_write   (background_write),
        .window_address (background_write_address),
        .window_data    (background_write_data),
        .map_set        (background_set),
        .map_address    (background_set_address)
    );

    mvr_sram_2p_256x32 u_foreground_window (
        .clk           (gated_clk),
        .write_enable  (foreground_write),
        .write_address (foreground_write_address),
        .write_data    (foreground_write_data),
        .read_enable   (foreground_read),
        .read_address  (foreground_read_address),
        .read_data     (foreground_read_data)
    );

    mvr_sram_2p_256x32 u_background_window (
        .clk           (gated_clk),
        .write_enable  (background_write),
        .write_address (background_write_address),
        .write_data    (background_write_data),
        .read_enable   (background_read),
        .read_address  (background_read_address),
        .read_data     (background_read_data)
    );

    mvr_lane_compositor #(
        .LOOKAHEAD (LOOKAHEAD)
    ) u_compositor (
        .clk                     (gated_clk),
        .rst_n                   (rst_n),
        .line_start              (pass_start),
        .line_shift              (line_shift),
        .line_first              (frame_first),
        .source_landed           (stage_landed),
        .source_count            (source_count),
        .foreground_set          (foreground_set),
        .foreground_set_address  (foreground_set_address),
        .background_set          (background_set),
        .background_set_address  (background_set_address),
        .foreground_color        (foreground_read_data[23:0]),
        .background_color        (background_read_data[23:0]),
        .border                  (border),
        .pixel_taken             (pixel_taken),
        .foreground_read         (foreground_read),
        .foreground_read_address (foreground_read_address),
        .background_read         (background_read),
        .background_read_address (background_read_address),
        .pixel_valid             (pixel_valid),
        .pixel_color             (pixel_color),
        .pixel_sof               (pixel_sof),
        .pixel_eol               (pixel_eol),
        .room                    (room)
    );

    mvr_lane_queue u_queue (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .pixel_valid (pixel_valid),
        .pixel_color (pixel_color),
        .pixel_sof   (pixel_sof),
        .pixel_eol   (pixel_eol),
        .view_valid  (view_valid),
        .view_sof    (view_sof),
        .view_eol    (view_eol),
        .view_data   (view_data),
        .view_ready  (view_ready)
    );

    // A window write comes exactly two cycles after its source at the lane input
    assert property (@(posedge gated_clk) disable iff (!rst_n)
        foreground_write |-> $past(stream_valid, 2) && (foreground_write_data[23:0] == $past(stream_word[63:40], 2)));
    assert property (@(posedge gated_clk) disable iff (!rst_n)
        background_write |-> $past(stream_valid, 2) && (background_write_data[23:0] == $past(stream_word[23:0], 2)));

    // Window read and write never meet on one address
    assert property (@(posedge gated_clk) disable iff (!rst_n)
        !(foreground_write && foreground_read && foreground_write_address == foreground_read_address));
    assert property (@(posedge gated_clk) disable iff (!rst_n)
        !(background_write && background_read && background_write_address == background_read_address));

    // Reads hit written words
    assert property (@(posedge gated_clk) disable iff (!rst_n) $past(foreground_read) |-> foreground_read_data[31]);
    assert property (@(posedge gated_clk) disable iff (!rst_n) $past(background_read) |-> background_read_data[31]);

endmodule
