// Write-link receiver

module cfs_fill_write (
    input  wire         clk,
    input  wire         reset,
    input  wire         wl_valid,
    input  wire [1:0]   wl_kind,
    input  wire         wl_event,
    input  wire [1:0]   wl_group,
    input  wire [7:0]   wl_addr,
    input  wire [63:0]  wl_data,
    output wire [7:0]   stream_write,
    output wire [7:0]   stream_row,
    output wire         table_write,
    output wire [5:0]   table_row,
    output wire [255:0] table_data,
    output reg          eoe_valid,
    output reg          eoe_event,
    output reg          eoe_dropped,
    output reg  [1:0]   dropped
);

    reg  [191:0] row_words;
    wire [2:0]   bank;
    wire         stream_word;
    wire         table_word;
    wire         end_word;

    assign stream_word = wl_valid & (wl_kind == 2'd0);
    assign table_word = wl_valid & (wl_kind == 2'd1);
    assign end_word = wl_valid & (wl_kind == 2'd2);

    // Select the bank of a stream word
    assign bank = wl_addr[2:0] + {wl_group, 1'b0};
    assign stream_write = {8{stream_word}} & (8'd1 << bank);
    assign stream_row = {wl_event, wl_group, wl_addr[7:3]};

    // Collect table words 0 to 2 of a row, write the row with word 3
    always @(posedge clk) begin
        if (table_word & (wl_addr[1:0] == 2'd0))
            row_words[63:0] <= wl_data;
        if (table_word & (wl_addr[1:0] == 2'd1))
            row_words[127:64] <= wl_data;
        if (table_word & (wl_addr[1:0] == 2'd2))
            row_words[191:128] <= wl_data;
    end

    assign table_write = table_word & (wl_addr[1:0] == 2'd3);
    assign table_row = {wl_event, wl_addr[6:3], wl_addr[2]};
    assign table_data = {wl_data, row_words};

    // Report the end of an event after every earlier write has reached its macro
    always @(posedge clk) begin
        if (reset) begin
            eoe_valid <= 1'b0;
            eoe_event <= 1'b0;
            eoe_dropped <= 1'b0;
            dropped <= 2'b00;
        end else begin
            eoe_valid <= end_word;
            if (end_word) begin
                eoe_event <= wl_event;
                eoe_dropped <= wl_data[0];
            end
            if (end_word & ~wl_event)
                dropped[0] <= wl_data[0];
            if (end_word & wl_event)
                dropped[1] <= wl_data[0];
        end
    end

endmodule
