// Line writer. Each line's pixels are counted and stored, even pixels in one macro pair and odd pixels in the
// other at address x/2, and a complete line is handed to the core by a four-phase handshake against its
// "buffer in use" level. A line whose layer_eol is not its 960th pixel is dropped, and its first-of-frame flag
// passes to the next line that ends correctly. A line that starts while the buffer is busy is not stored, and at
// its end a repeat is handed over in its place once the buffer is free. Every layer_sof taken is reported to the
// core, which closes any frame still open.

module mvr_line_writer (
    input  logic        clk,
    // SRAM pin registers take this reset synchronously, all others asynchronously.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        layer_valid,
    input  logic        layer_sof,
    input  logic        layer_eol,
    input  logic [63:0] layer_data,
    input  logic        buffer_in_use,
    output logic        line_request,
    output logic        line_first,
    output logic        line_repeat,
    output logic        video_idle,
    output logic        frame_starting,
    output logic        write_even,
    output logic        write_odd,
    output logic [8:0]  write_address,
    output logic [31:0] write_foreground,
    output logic [31:0] write_background
);

    localparam logic [9:0] LAST_PIXEL = 10'd959;

    // Settling after reset
    // Nothing is taken for four cycles, while the core's "buffer in use" level settles through its synchronizer.
    logic [2:0] settle_count;
    logic       settled;

    assign settled = settle_count[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= 3'd0;
        end else if (!settled) begin
            settle_count <= settle_count + 3'd1;
        end
    end

    // Buffer in use
    // The copy comes out of reset set, so no line is stored over a pass that is still reading.
    logic in_use;

    mvr_sync #(
        .RESET_VALUE (1'b1)
    ) u_in_use_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (buffer_in_use),
        .q     (in_use)
    );

    // Pixel position
    logic [9:0] pixel_count;
    logic [9:0] position;
    logic       take;
    logic       line_start;
    logic       line_end;

    // Line state
    logic storing;
    logic skipping;
    logic overlong;
    logic line_sof;
    logic carry_first;
    logic sof_taken;
    logic repeat_pending;
    logic repeat_first;
    logic line_complete;
    logic complete_first;
    logic busy;
    logic store_pixel;
    logic pixel_overlong;
    logic line_good;
    logic current_first;
    logic write_pixel;
    logic skipped_end;
    logic raise_repeat;

    assign busy           = line_complete || line_request || in_use || repeat_pending;
    // After a reset nothing has been stored, so a frame that starts while the core still reads the old line is
    // skipped whole. A repeat would hand over a line from before the reset.
    assign take           = settled && layer_valid && (!video_idle || (layer_sof && !busy));
    assign line_start     = take && (layer_sof || pixel_count == 10'd0);
    assign line_end       = take && layer_eol;
    assign position       = layer_sof ? 10'd0 : pixel_count;
    assign store_pixel    = line_start ? !busy : storing;
    assign pixel_overlong = overlong && !line_start;
    assign line_good      = position == LAST_PIXEL && !pixel_overlong;
    assign current_first  = (line_start ? layer_sof : line_sof) || carry_first;
    assign write_pixel    = take && store_pixel && !pixel_overlong;
    assign skipped_end    = line_end && line_good && !store_pixel;
    assign raise_repeat   = repeat_pending && !line_request && !in_use && !skipping;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            video_idle     <= 1'b1;
            pixel_count    <= 10'd0;
            storing        <= 1'b0;
            skipping       <= 1'b0;
            overlong       <= 1'b0;
            line_sof       <= 1'b0;
            carry_first    <= 1'b0;
            sof_taken      <= 1'b0;
            frame_starting <= 1'b0;
            repeat_pending <= 1'b0;
            repeat_first   <= 1'b0;
            line_complete  <= 1'b0;
            complete_first <= 1'b0;
            line_request   <= 1'b0;
            line_first     <= 1'b0;
            line_repeat    <= 1'b0;
        end else begin
            // Line start
            if (take && layer_sof) begin
                video_idle <= 1'b0;
            end

            // Frame start, held two cycles so that the core clock samples it
            sof_taken      <= take && layer_sof;
            frame_starting <= (take && layer_sof) || sof_taken;
            if (line_start) begin
                storing  <= !busy;
                line_sof <= layer_sof;
            end
            if (line_end) begin
                skipping <= 1'b0;
            end else if (line_start) begin
                skipping <= busy;
            end

            // Count, stopped at the last pixel of an overlong line
            if (line_end) begin
                pixel_count <= 10'd0;
                overlong    <= 1'b0;
            end else if (take) begin
                if (position == LAST_PIXEL) begin
                    pixel_count <= position;
                    overlong    <= 1'b1;
                end else begin
                    pixel_count <= position + 10'd1;
                    overlong    <= 1'b0;
                end
            end

            // Line end
            line_complete <= line_end && line_good && store_pixel;
            if (line_end) begin
                complete_first <= current_first;
                carry_first    <= current_first && !line_good;
            end

            // Hand-off
            // A stored line is requested one cycle after its last write, when that write has reached the macro.
            if (line_complete) begin
                line_request <= 1'b1;
                line_first   <= complete_first;
                line_repeat  <= 1'b0;
            end else if (raise_repeat) begin
                line_request <= 1'b1;
                line_first   <= repeat_first;
                line_repeat  <= 1'b1;
            end else if (line_request && in_use) begin
                line_request <= 1'b0;
            end

            // Repeat of the stored line
            // A pending repeat waits for the end of a skipped line in progress, so that the two merge into one.
            if (skipped_end) begin
                repeat_pending <= 1'b1;
                repeat_first   <= repeat_first || current_first;
            end else if (raise_repeat) begin
                repeat_pending <= 1'b0;
                repeat_first   <= 1'b0;
            end
        end
    end

    // Line-buffer write port
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_even       <= 1'b0;
            write_odd        <= 1'b0;
            write_address    <= 9'd0;
            write_foreground <= 32'd0;
            write_background <= 32'd0;
        end else begin
            write_even <= write_pixel && !position[0];
            write_odd  <= write_pixel && position[0];
            if (write_pixel) begin
                write_address    <= position[9:1];
                write_foreground <= layer_data[63:32];
                write_background <= layer_data[31:0];
            end
        end
    end

endmodule
