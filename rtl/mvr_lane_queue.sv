// Output queue of one lane. The view outputs are the head register, which a five-entry
// buffer refills when the receiver stalls. The compositor issues a pixel only when it
// holds a place for it here, so the buffer cannot overflow.

module mvr_lane_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pixel_valid,
    input  logic [23:0] pixel_color,
    input  logic        pixel_sof,
    input  logic        pixel_eol,
    output logic        view_valid,
    output logic        view_sof,
    output logic        view_eol,
    output logic [23:0] view_data,
    input  logic        view_ready
);

    localparam int ENTRIES = 5;

    logic [25:0]        entry [ENTRIES];
    logic [ENTRIES-1:0] head;
    logic [ENTRIES-1:0] tail;
    logic [2:0]         count;
    logic [25:0]        oldest;
    logic               head_free;
    logic               refill;
    logic               push;

    assign head_free = !view_valid || view_ready;
    assign refill    = head_free && (count != 3'd0);
    assign push      = pixel_valid && !(head_free && (count == 3'd0));

    always_comb begin
        oldest = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            oldest = oldest | (entry[i] & {26{head[i]}});
        end
    end

    // Head register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            view_valid <= 1'b0;
            view_sof   <= 1'b0;
            view_eol   <= 1'b0;
            view_data  <= '0;
        end else if (refill) begin
            view_valid <= 1'b1;
            {view_sof, view_eol, view_data} <= oldest;
        end else if (head_free) begin
            view_valid <= pixel_valid;
            if (pixel_valid) begin
                {view_sof, view_eol, view_data} <= {pixel_sof, pixel_eol, pixel_color};
            end
        end
    end

    // Buffer. Every pixel is written at the tail, also one that goes straight to the
    // head, which keeps the late view_ready off the buffer's write enables.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < ENTRIES; i++) begin
                entry[i] <= '0;
            end
        end else begin
            for (int i = 0; i < ENTRIES; i++) begin
                if (pixel_valid && tail[i]) begin
                    entry[i] <= {pixel_sof, pixel_eol, pixel_color};
                end
            end
        end
    end

    // One-hot pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head  <= ENTRIES'(1);
            tail  <= ENTRIES'(1);
            count <= '0;
        end else begin
            if (refill) begin
                head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
            end
            if (push) begin
                tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
            end
            if (push && !refill) begin
                count <= count + 3'd1;
            end else if (refill && !push) begin
                count <= count - 3'd1;
            end
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) push |-> count != 3'(ENTRIES));

endmodule
