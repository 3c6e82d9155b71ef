// Written flags of one window, one bit per slot

module mvr_lane_valid_map (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       set_enable,
    input  logic [7:0] set_address,
    input  logic       clear_enable,
    input  logic [7:0] clear_address,
    input  logic [7:0] sample_address,
    output logic       sample,
    output logic       occupied
);

    logic [255:0] valid;
    logic [15:0]  set_row;
    logic [15:0]  set_column;
    logic [15:0]  clear_row;
    logic [15:0]  clear_column;
    logic [15:0]  sample_row;
    logic [15:0]  sample_column;
    logic [255:0] set_mask;
    logic [255:0] clear_mask;
    logic [255:0] sample_mask;

    // Row and column decode
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            set_row[i]       = set_enable && (set_address[7:4] == 4'(i));
            set_column[i]    = set_address[3:0] == 4'(i);
            clear_row[i]     = clear_enable && (clear_address[7:4] == 4'(i));
            clear_column[i]  = clear_address[3:0] == 4'(i);
            sample_row[i]    = sample_address[7:4] == 4'(i);
            sample_column[i] = sample_address[3:0] == 4'(i);
        end
    end

    always_comb begin
        for (int i = 0; i < 256; i++) begin
            set_mask[i]    = set_row[i / 16] && set_column[i % 16];
            clear_mask[i]  = clear_row[i / 16] && clear_column[i % 16];
            sample_mask[i] = sample_row[i / 16] && sample_column[i % 16];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= (valid & ~clear_mask) | set_mask;
        end
    end

    assign sample = |(valid & sample_mask);

    // Any slot written, for the end-of-line check
    assign occupied = |valid;

    // A slot is never written and read out in one cycle
    assert property (@(posedge clk) disable iff (!rst_n) !(set_enable && clear_enable && set_address == clear_address));

endmodule
