// Compositor of one lane. A fill pointer walks the line's positions in scan order,
// LOOKAHEAD positions ahead of the read position, and moves only when the position
// it reaches is final; the background bits it picks up form the look-ahead. Each read
// position takes its foreground, its background, the nearer background pixel around a
// hole or the border color, with the colors read from the windows two cycles later.

module mvr_lane_compositor #(
    parameter int LOOKAHEAD = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        line_start,
    input  logic [7:0]  line_shift,
    input  logic        line_first,
    input  logic        source_landed,
    input  logic [9:0]  source_count,
    input  logic        foreground_set,
    input  logic [7:0]  foreground_set_address,
    input  logic        background_set,
    input  logic [7:0]  background_set_address,
    input  logic [23:0] foreground_color,
    input  logic [23:0] background_color,
    input  logic [23:0] border,
    input  logic        pixel_taken,
    output logic        foreground_read,
    output logic [7:0]  foreground_read_address,
    output logic        background_read,
    output logic [7:0]  background_read_address,
    output logic        pixel_valid,
    output logic [23:0] pixel_color,
    output logic        pixel_sof,
    output logic        pixel_eol,
    output logic        room
);

    localparam int STEPS       = 960 + LOOKAHEAD;
    localparam int GROUPS      = LOOKAHEAD / 8;
    localparam int QUEUE_DEPTH = 6;

    // Fill pointer
    logic                 stepping;
    logic [9:0]           step;
    logic [10:0]          fill_needed;
    logic [9:0]           landed;
    logic                 frame_start;
    logic [LOOKAHEAD-1:0] look;
    logic [2:0]           reserved;
    logic [7:0]           fill_address;
    logic [7:0]           read_address;
    logic                 final_position;
    logic                 priming;
    logic                 advance;
    logic                 issue;
    logic                 foreground_sample;
    logic                 background_sample;
    logic                 foreground_occupied;
    logic                 background_occupied;

    // Look-ahead search
    logic [LOOKAHEAD-1:0] ahead;
    logic [GROUPS-1:0]    group_any;
    logic [2:0]           group_first [GROUPS];
    logic [2:0]           nearest_group;
    logic                 ahead_any;
    logic [5:0]           ahead_index;

    // Issue stage
    logic                 issue_valid;
    logic                 issue_foreground;
    logic                 issue_background;
    logic                 issue_after;
    logic [5:0]           issue_after_index;
    logic [7:0]           issue_position;
    logic                 issue_sof;
    logic                 issue_eol;
    logic                 have_background;
    logic [6:0]           before_index;
    logic                 take_after;

    // Read, access and data stages
    logic                 read_valid;
    logic                 read_foreground;
    logic                 read_window;
    logic                 read_before;
    logic                 read_background;
    logic                 read_sof;
    logic                 read_eol;
    logic                 access_valid;
    logic                 access_foreground;
    logic                 access_window;
    logic                 access_before;
    logic                 access_background;
    logic                 access_sof;
    logic                 access_eol;
    logic                 data_valid;
    logic                 data_foreground;
    logic                 data_window;
    logic                 data_before;
    logic                 data_background;
    logic                 data_sof;
    logic                 data_eol;
    logic [23:0]          data_foreground_color;
    logic [23:0]          data_background_color;
    logic [23:0]          last_background;

    // Window slots of the fill and read positions. fill_needed counts the sources that
    // must have landed before the fill position is final.
    assign fill_address = {~fill_needed[7], fill_needed[6:0]};
    assign read_address = fill_address - 8'(LOOKAHEAD);

    // A position is final once source position + 127 has landed
    assign final_position = (landed == 10'd960) || ({1'b0, landed} >= fill_needed);
    assign priming        = step < 10'(LOOKAHEAD);
    assign advance        = stepping && final_position && (priming || (reserved < 3'(QUEUE_DEPTH)));
    assign issue          = advance && !priming;

    mvr_lane_valid_map u_foreground_map (
        .clk            (clk),
        .rst_n          (rst_n),
        .set_enable     (foreground_set),
        .set_address    (foreground_set_address),
        .clear_enable   (issue),
        .clear_address  (read_address),
        .sample_address (read_address),
        .sample         (foreground_sample),
        .occupied       (foreground_occupied)
    );

    mvr_lane_valid_map u_background_map (
        .clk            (clk),
        .rst_n          (rst_n),
        .set_enable     (background_set),
        .set_address    (background_set_address),
        .clear_enable   (issue),
        .clear_address  (read_address),
        .sample_address (fill_address),
        .sample         (background_sample),
        .occupied       (background_occupied)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stepping    <= 1'b0;
            step        <= '0;
            fill_needed <= '0;
            frame_start <= 1'b0;
            look        <= '0;
        end else if (line_start) begin
            stepping    <= 1'b1;
            step        <= '0;
            fill_needed <= {{3{line_shift[7]}}, line_shift} + 11'd128;
            frame_start <= line_first;
        end else if (advance) begin
            stepping    <= step != 10'(STEPS - 1);
            step        <= step + 10'd1;
            fill_needed <= fill_needed + 11'd1;
            look        <= {background_sample, look[LOOKAHEAD-1:1]};
        end
    end

    // Sources landed in the valid maps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            landed <= '0;
        end else if (line_start) begin
            landed <= '0;
        end else if (source_landed) begin
            landed <= landed + 10'd1;
        end
    end

    // Pixels issued and not yet taken
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= '0;
        end else if (issue && !pixel_taken) begin
            reserved <= reserved + 3'd1;
        end else if (!issue && pixel_taken) begin
            reserved <= reserved - 3'd1;
        end
    end

    // Stop the sources 16 slots before the write front wraps onto the read position
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            room <= 1'b1;
        end else begin
            room <= line_start || (({2'b0, source_count} + 12'(128 + LOOKAHEAD)) < ({1'b0, fill_needed} + 12'd240));
        end
    end

    // Nearest background bit after the read position, new sample aside
    assign ahead = {1'b0, look[LOOKAHEAD-1:1]};

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            group_any[g]   = |ahead[8 * g +: 8];
            group_first[g] = 3'd0;
            for (int b = 7; b >= 0; b--) begin
                if (ahead[8 * g + b]) begin
                    group_first[g] = 3'(b);
                end
            end
        end
    end

    always_comb begin
        nearest_group = 3'd0;
        for (int g = GROUPS - 1; g >= 0; g--) begin
            if (group_any[g]) begin
                nearest_group = 3'(g);
            end
        end
    end

    assign ahead_any   = |group_any;
    assign ahead_index = {nearest_group, group_first[nearest_group]};

    // Issue stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid       <= 1'b0;
            issue_foreground  <= 1'b0;
            issue_background  <= 1'b0;
            issue_after       <= 1'b0;
            issue_after_index <= '0;
            issue_position    <= '0;
            issue_sof         <= 1'b0;
            issue_eol         <= 1'b0;
        end else begin
            issue_valid <= issue;
            if (issue) begin
                issue_foreground  <= foreground_sample;
                issue_background  <= look[0];
                issue_after       <= ahead_any || background_sample;
                issue_after_index <= ahead_any ? ahead_index : 6'(LOOKAHEAD - 1);
                issue_position    <= read_address;
                issue_sof         <= frame_start && (step == 10'(LOOKAHEAD));
                issue_eol         <= step == 10'(STEPS - 1);
            end
        end
    end

    // Hole fill choice, the pixel before wins a tie. before_index is the distance to the
    // last background pixel less one, held at 127 beyond the look-ahead.
    assign take_after = issue_after && (!have_background || ({1'b0, issue_after_index} < before_index));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            have_background <= 1'b0;
            before_index    <= '0;
        end else if (line_start) begin
            have_background <= 1'b0;
        end else if (issue_valid) begin
            if (issue_background) begin
                have_background <= 1'b1;
                before_index    <= '0;
            end else if (before_index != 7'd127) begin
                before_index <= before_index + 7'd1;
            end
        end
    end

    // Read stage, drives the window read pins
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            foreground_read         <= 1'b0;
            foreground_read_address <= '0;
            background_read         <= 1'b0;
            background_read_address <= '0;
        end else begin
            foreground_read         <= issue_valid && issue_foreground;
            foreground_read_address <= issue_position;
            background_read         <= issue_valid && (issue_background || (!issue_foreground && take_after));
            if (issue_background) begin
                background_read_address <= issue_position;
            end else begin
                background_read_address <= issue_position + {2'd0, issue_after_index} + 8'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid      <= 1'b0;
            read_foreground <= 1'b0;
            read_window     <= 1'b0;
            read_before     <= 1'b0;
            read_background <= 1'b0;
            read_sof        <= 1'b0;
            read_eol        <= 1'b0;
        end else begin
            read_valid      <= issue_valid;
            read_foreground <= issue_foreground;
            read_window     <= issue_background || take_after;
            read_before     <= have_background;
            read_background <= issue_background;
            read_sof        <= issue_sof;
            read_eol        <= issue_eol;
        end
    end

    // Access stage, the windows capture the read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid      <= 1'b0;
            access_foreground <= 1'b0;
            access_window     <= 1'b0;
            access_before     <= 1'b0;
            access_background <= 1'b0;
            access_sof        <= 1'b0;
            access_eol        <= 1'b0;
        end else begin
            access_valid      <= read_valid;
            access_foreground <= read_foreground;
            access_window     <= read_window;
            access_before     <= read_before;
            access_background <= read_background;
            access_sof        <= read_sof;
            access_eol        <= read_eol;
        end
    end

    // Data stage, window outputs straight into flip-flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_valid            <= 1'b0;
            data_foreground       <= 1'b0;
            data_window           <= 1'b0;
            data_before           <= 1'b0;
            data_background       <= 1'b0;
            data_sof              <= 1'b0;
            data_eol              <= 1'b0;
            data_foreground_color <= '0;
            data_background_color <= '0;
        end else begin
            data_valid            <= access_valid;
            data_foreground       <= access_foreground;
            data_window           <= access_window;
            data_before           <= access_before;
            data_background       <= access_background;
            data_sof              <= access_sof;
            data_eol              <= access_eol;
            data_foreground_color <= foreground_color;
            data_background_color <= background_color;
        end
    end

    // Compose
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_background <= '0;
        end else if (data_valid && data_background) begin
            last_background <= data_background_color;
        end
    end

    always_comb begin
        if (data_foreground) begin
            pixel_color = data_foreground_color;
        end else if (data_window) begin
            pixel_color = data_background_color;
        end else if (data_before) begin
            pixel_color = last_background;
        end else begin
            pixel_color = border;
        end
    end

    assign pixel_valid = data_valid;
    assign pixel_sof   = data_sof;
    assign pixel_eol   = data_eol;

    // A window write never reaches the slot of a position whose read is still to come
    assert property (@(posedge clk) disable iff (!rst_n)
        source_landed |-> ({2'b0, landed} + 12'(128 + LOOKAHEAD)) < ({1'b0, fill_needed} + 12'd253));

    // Both maps are empty once the last position of a line is read
    assert property (@(posedge clk) disable iff (!rst_n) !stepping |-> !foreground_occupied && !background_occupied);

endmodule
