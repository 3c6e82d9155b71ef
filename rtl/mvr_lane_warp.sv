// Scaler and warp writer of one layer. The base disparity is multiplied by the offset
// magnitude through radix-4 Booth digits that are fixed for the pass (four signed ones,
// and a fifth that is 1 only for a magnitude of 128), and the rounded disparity is
// registered at E4. The window write pins are driven from the E4 registers so that the
// window captures the write at E5. The same write is registered once more and sets the
// position's valid bit one cycle after the window write.

module mvr_lane_warp (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  digit_one,
    input  logic [3:0]  digit_two,
    input  logic [3:0]  digit_negative,
    input  logic        digit_top,
    input  logic        source_empty,
    input  logic [14:0] source_base,
    input  logic [23:0] source_color,
    input  logic        stage_valid,
    input  logic [7:0]  stage_index,
    input  logic [10:0] stage_relative,
    output logic        window_write,
    output logic [7:0]  window_address,
    output logic [31:0] window_data,
    output logic        map_set,
    output logic [7:0]  map_address
);

    logic [15:0] selected [4];
    logic [22:0] row [5];
    logic [22:0] correction;
    logic [7:0]  rounded;
    logic [7:0]  scaled;
    logic [23:0] color;
    logic        empty;
    logic [6:0]  disparity;
    logic [10:0] displayed;
    logic        in_range;

    // Booth rows, negative ones completed by the correction row
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            selected[i] = ({16{digit_one[i]}} & {1'b0, source_base}) | ({16{digit_two[i]}} & {source_base, 1'b0});
            row[i]      = {{7{digit_negative[i]}}, selected[i] ^ {16{digit_negative[i]}}} << (2 * i);
        end
        row[4] = {({15{digit_top}} & source_base), 8'd0};
    end

    // Two's complement ones and the rounding half
    assign correction = {8'd0, 1'b1, 7'd0, digit_negative[3], 1'b0, digit_negative[2], 1'b0, digit_negative[1], 1'b0, digit_negative[0]};
    assign rounded    = 8'((row[0] + row[1] + row[2] + row[3] + row[4] + correction) >> 15);

    // E4, drives the window pins
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scaled <= '0;
            color  <= '0;
            empty  <= 1'b1;
        end else begin
            scaled <= rounded;
            color  <= source_color;
            empty  <= source_empty;
        end
    end

    // Clamp to 127
    assign disparity = scaled[6:0] | {7{scaled[7]}};

    // Drop positions outside the displayed range
    assign displayed = stage_relative - {4'd0, disparity};
    assign in_range  = !displayed[10] && (displayed <= 11'd959);

    // Window write at E5
    assign window_write   = stage_valid && !empty && in_range;
    assign window_address = stage_index - {1'b0, disparity};
    assign window_data    = {1'b1, disparity, color};

    // Valid map update one cycle later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_set     <= 1'b0;
            map_address <= '0;
        end else begin
            map_set     <= window_write;
            map_address <= window_address;
        end
    end

endmodule
