// Table write queue of the ring node
//
// Four entries wait in a shift register whose first slot drives the table bus
// to the core. The head is offered with table_request and leaves the queue
// only when the four-phase handshake has returned to idle, so the bus stays
// stable until the core has dropped its acknowledge. The next request is
// raised in the same cycle as the shift.
module mvr_ring_queue (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        scan_en,

    input  logic        push,
    input  logic        push_layer,
    input  logic [7:0]  push_address,
    input  logic [15:0] push_data,
    output logic        full,
    output logic [2:0]  entries,

    output logic        table_request,
    output logic        table_layer,
    output logic [7:0]  table_address,
    output logic [15:0] table_data,
    input  logic        table_acknowledge
);
    localparam int DEPTH = 4;
    localparam int ENTRY_WIDTH = 25;

    logic                             acknowledge_sync;
    logic                             finishing;
    logic [1:0]                       settle_count;
    logic                             acknowledge_low;
    logic                             retire;
    logic [2:0]                       push_index;
    logic [2:0]                       next_entries;
    logic [ENTRY_WIDTH-1:0]           push_entry;
    logic [DEPTH-1:0]                 entry_push;
    logic [DEPTH-1:0]                 entry_load;
    logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry_next;
    logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry_value;

    // After a ring reset the core may still hold its acknowledge, so the
    // synchronized copy starts high and no request is raised until it is seen low.
    mvr_sync #(
        .RESET_VALUE(1'b1)
    ) u_acknowledge_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(table_acknowledge),
        .q(acknowledge_sync)
    );

    // A core reset can cut an acknowledge short and then answer the old request
    // once more. The acknowledge is therefore taken as low only from the fourth
    // cycle after the request fell, when such a late answer has been seen.
    assign acknowledge_low = ~acknowledge_sync & (settle_count == 2'd0);

    // Occupancy
    assign retire = finishing & acknowledge_low;
    assign full = entries[2];
    assign push_index = entries - {2'd0, retire};
    assign next_entries = push_index + {2'd0, push};
    assign push_entry = {push_layer, push_address, push_data};

    // Entry slots
    for (genvar slot = 0; slot < DEPTH; slot++) begin : entry
        assign entry_push[slot] = push & (push_index == 3'(slot));

        if (slot < DEPTH - 1) begin : shifted
            assign entry_load[slot] = entry_push[slot] | (retire & (entries > 3'(slot + 1)));
            assign entry_next[slot] = entry_push[slot] ? push_entry : entry_value[slot + 1];
        end else begin : last
            assign entry_load[slot] = entry_push[slot];
            assign entry_next[slot] = push_entry;
        end

        mvr_ring_hold_register #(
            .WIDTH(ENTRY_WIDTH)
        ) u_entry (
            .clk(ring_clk),
            .scan_en(scan_en),
            .load(entry_load[slot]),
            .d(entry_next[slot]),
            .q(entry_value[slot])
        );
    end

    assign {table_layer, table_address, table_data} = entry_value[0];

    // Request to the core
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            entries <= 3'd0;
            table_request <= 1'b0;
            finishing <= 1'b0;
            settle_count <= 2'd3;
        end else begin
            entries <= next_entries;
            if (table_request) begin
                table_request <= ~acknowledge_sync;
                finishing <= acknowledge_sync;
            end else begin
                table_request <= acknowledge_low & (next_entries != 3'd0);
                finishing <= finishing & ~acknowledge_low;
            end
            if (table_request & acknowledge_sync) begin
                settle_count <= 2'd3;
            end else if (settle_count != 2'd0) begin
                settle_count <= settle_count - 2'd1;
            end
        end
    end

    // Queue checks
    push_when_full: assert property (@(posedge ring_clk) !(push & full));
    request_with_entry: assert property (@(posedge ring_clk) !table_request | (entries != 3'd0));
endmodule
