// Line reader. A pass issues the 960 sources of the stored line, reading pixel x = t for the forward stream and
// x = 959 - t for the backward stream in pass cycle t. The two have opposite parity, so the even and odd macros
// swap streams every cycle. Each stream's depth addresses its own port of the layer's table straight from the
// line-buffer outputs (E1), and the table words are registered with the colors into the stream words (E2).

module mvr_line_reader #(
    parameter int NUM_LANES = 4
) (
    input  logic                 clk,
    // SRAM pin registers take this reset synchronously, all others asynchronously.
    /* verilator lint_off SYNCASYNCNET */
    input  logic                 rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic                 scan_en,

    // Line-buffer write port, video clock
    input  logic                 vid_clk,
    input  logic                 write_even,
    input  logic                 write_odd,
    input  logic [8:0]           write_address,
    input  logic [31:0]          write_foreground,
    input  logic [31:0]          write_background,

    // Table write port
    input  logic                 table_write_foreground,
    input  logic                 table_write_background,
    input  logic [7:0]           table_write_address,
    input  logic [15:0]          table_write_data,

    // Pass control
    input  logic                 pass_request,
    input  logic [NUM_LANES-1:0] lane_room,
    input  logic [NUM_LANES-1:0] lane_enable,
    output logic                 pass_reading,
    output logic                 reader_busy,

    // Streams
    output logic                 pass_start,
    output logic                 stream_valid,
    output logic [79:0]          stream_forward,
    output logic [79:0]          stream_backward
);

    localparam logic [9:0] LAST_SOURCE = 10'd959;
    localparam logic [8:0] LAST_HALF   = 9'd479;

    // Source issue
    logic       pass_active;
    logic [9:0] source;
    logic       room;
    logic       issue;
    logic [8:0] half;
    logic [8:0] mirror;

    assign room   = &(lane_room | ~lane_enable);
    assign issue  = (pass_request || pass_active) && room;
    assign half   = source[9:1];
    assign mirror = LAST_HALF - half;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_active <= 1'b0;
            source      <= 10'd0;
        end else begin
            if (issue) begin
                source <= (source == LAST_SOURCE) ? 10'd0 : source + 10'd1;
            end
            if (pass_request) begin
                pass_active <= 1'b1;
            end else if (issue && source == LAST_SOURCE) begin
                pass_active <= 1'b0;
            end
        end
    end

    // Line-buffer read port
    // Even sources read forward from the even macro, odd sources from the odd macro.
    logic       read_enable;
    logic [8:0] even_address;
    logic [8:0] odd_address;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_enable  <= 1'b0;
            even_address <= 9'd0;
            odd_address  <= 9'd0;
        end else begin
            read_enable <= issue;
            if (issue) begin
                even_address <= source[0] ? mirror : half;
                odd_address  <= source[0] ? half : mirror;
            end
        end
    end

    logic read_parity;
    logic read_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_parity <= 1'b0;
            read_first  <= 1'b0;
        end else begin
            if (issue) begin
                read_parity <= source[0];
            end
            read_first <= issue && source == 10'd0;
        end
    end

    // Line buffers
    logic [31:0] foreground_even;
    logic [31:0] foreground_odd;
    logic [31:0] background_even;
    logic [31:0] background_odd;

    mvr_sram_2p_512x32 u_lb_fg_even (
        .a_clk          (vid_clk),
        .a_write_enable (write_even),
        .a_address      (write_address),
        .a_write_data   (write_foreground),
        .b_clk          (clk),
        .b_read_enable  (read_enable),
        .b_address      (even_address),
        .b_read_data    (foreground_even)
    );

    mvr_sram_2p_512x32 u_lb_fg_odd (
        .a_clk          (vid_clk),
        .a_write_enable (write_odd),
        .a_address      (write_address),
        .a_write_data   (write_foreground),
        .b_clk          (clk),
        .b_read_enable  (read_enable),
        .b_address      (odd_address),
        .b_read_data    (foreground_odd)
    );

    mvr_sram_2p_512x32 u_lb_bg_even (
        .a_clk          (vid_clk),
        .a_write_enable (write_even),
        .a_address      (write_address),
        .a_write_data   (write_background),
        .b_clk          (clk),
        .b_read_enable  (read_enable),
        .b_address      (even_address),
        .b_read_data    (background_even)
    );

    mvr_sram_2p_512x32 u_lb_bg_odd (
        .a_clk          (vid_clk),
        .a_write_enable (write_odd),
        .a_address      (write_address),
        .a_write_data   (write_background),
        .b_clk          (clk),
        .b_read_enable  (read_enable),
        .b_address      (odd_address),
        .b_read_data    (background_odd)
    );

    // E0 stage, line-buffer data valid
    // These drive the table pins through the parity swap, so they reset synchronously.
    logic e0_valid;
    logic e0_parity;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            e0_valid  <= 1'b0;
            e0_parity <= 1'b0;
        end else begin
            e0_valid  <= read_enable;
            e0_parity <= read_parity;
        end
    end

    logic e0_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e0_first <= 1'b0;
        end else begin
            e0_first <= read_first;
        end
    end

    // Parity swap to the tables
    logic [7:0] foreground_forward_depth;
    logic [7:0] foreground_backward_depth;
    logic [7:0] background_forward_depth;
    logic [7:0] background_backward_depth;

    assign foreground_forward_depth  = e0_parity ? foreground_odd[31:24] : foreground_even[31:24];
    assign foreground_backward_depth = e0_parity ? foreground_even[31:24] : foreground_odd[31:24];
    assign background_forward_depth  = e0_parity ? background_odd[31:24] : background_even[31:24];
    assign background_backward_depth = e0_parity ? background_even[31:24] : background_odd[31:24];

    // Tables
    // Port A serves the forward stream, and the table writes between frames.
    logic [15:0] foreground_forward_word;
    logic [15:0] foreground_backward_word;
    logic [15:0] background_forward_word;
    logic [15:0] background_backward_word;

    mvr_sram_2p_256x16 u_table_fg (
        .a_clk          (clk),
        .a_write_enable (table_write_foreground),
        .a_read_enable  (e0_valid),
        .a_address      (table_write_foreground ? table_write_address : foreground_forward_depth),
        .a_write_data   (table_write_data),
        .a_read_data    (foreground_forward_word),
        .b_clk          (clk),
        .b_read_enable  (e0_valid),
        .b_address      (foreground_backward_depth),
        .b_read_data    (foreground_backward_word)
    );

    mvr_sram_2p_256x16 u_table_bg (
        .a_clk          (clk),
        .a_write_enable (table_write_background),
        .a_read_enable  (e0_valid),
        .a_address      (table_write_background ? table_write_address : background_forward_depth),
        .a_write_data   (table_write_data),
        .a_read_data    (background_forward_word),
        .b_clk          (clk),
        .b_read_enable  (e0_valid),
        .b_address      (background_backward_depth),
        .b_read_data    (background_backward_word)
    );

    // Pass pipeline clock
    // The color and stream registers are clocked only while a read is in E0 or E1.
    logic e1_valid;
    logic pipeline_clk;

    mvr_clock_gate u_pipeline_gate (
        .enable    (e0_valid || e1_valid),
        .scan_en   (scan_en),
        .clk       (clk),
        .gated_clk (pipeline_clk)
    );

    // E1 stage, colors beside the line buffers
    logic        e1_parity;
    logic [23:0] foreground_even_color;
    logic [23:0] foreground_odd_color;
    logic [23:0] background_even_color;
    logic [23:0] background_odd_color;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e1_valid   <= 1'b0;
            e1_parity  <= 1'b0;
            pass_start <= 1'b0;
        end else begin
            e1_valid   <= e0_valid;
            e1_parity  <= e0_parity;
            pass_start <= e0_valid && e0_first;
        end
    end

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            foreground_even_color <= 24'd0;
            foreground_odd_color  <= 24'd0;
            background_even_color <= 24'd0;
            background_odd_color  <= 24'd0;
        end else begin
            foreground_even_color <= foreground_even[23:0];
            foreground_odd_color  <= foreground_odd[23:0];
            background_even_color <= background_even[23:0];
            background_odd_color  <= background_odd[23:0];
        end
    end

    // E2 stage, stream words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_valid <= 1'b0;
        end else begin
            stream_valid <= e1_valid;
        end
    end

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_forward  <= 80'd0;
            stream_backward <= 80'd0;
        end else begin
            stream_forward <= {
                foreground_forward_word,
                e1_parity ? foreground_odd_color : foreground_even_color,
                background_forward_word,
                e1_parity ? background_odd_color : background_even_color
            };
            stream_backward <= {
                foreground_backward_word,
                e1_parity ? foreground_even_color : foreground_odd_color,
                background_backward_word,
                e1_parity ? background_even_color : background_odd_color
            };
        end
    end

    // Status to the core control
    assign pass_reading = pass_active;
    assign reader_busy  = pass_active || read_enable || e0_valid || e1_valid;

    // Read to stream timing
    // The stream registers capture at E2 the read that the line buffers captured at E0. Assertions sample one edge
    // after capture, so that distance appears as three sampled edges here. The read enable and E0 reset
    // synchronously, so the check waits for three samples out of reset. A short reset pulse would otherwise
    // compare a read that the reset cancelled.
    a_stream_after_read : assert property (
        @(posedge clk) disable iff (!rst_n)
        ($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)) |-> stream_valid == $past(read_enable, 3)
    );

    a_stream_color : assert property (
        @(posedge clk) disable iff (!rst_n)
        !stream_valid || stream_forward[63:40] ==
            ($past(e0_parity, 2) ? $past(foreground_odd[23:0], 2) : $past(foreground_even[23:0], 2))
    );

endmodule
