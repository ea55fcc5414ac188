// Block placement and alignment

module cfs_enc_place (
    input  wire         clk,
    input  wire         reset,
    input  wire         advance,
    input  wire         in_valid,
    input  wire [1:0]   in_kind,
    input  wire [1:0]   in_group,
    input  wire         in_event,
    input  wire         in_fresh,
    input  wire [3:0]   in_width,
    input  wire [5:0]   in_offset,
    input  wire [1:0]   in_words,
    input  wire [7:0]   in_address,
    input  wire [119:0] in_values,
    output reg          out_valid,
    output reg  [1:0]   out_kind,
    output reg  [1:0]   out_group,
    output reg          out_event,
    output reg          out_fresh,
    output reg  [1:0]   out_words,
    output reg  [7:0]   out_address,
    output reg  [187:0] out_bits,
    output wire         busy
);

    // Stage 1: mask the values to W bits and join them in pairs and fours
    wire [14:0] mask = ~(15'h7fff << in_width);
    wire [59:0] four [0:1];

    genvar j;
    generate
        for (j = 0; j < 2; j = j + 1) begin : quarter
            wire [14:0] value_0 = in_values[60*j +: 15] & mask;
            wire [14:0] value_1 = in_values[60*j + 15 +: 15] & mask;
            wire [14:0] value_2 = in_values[60*j + 30 +: 15] & mask;
            wire [14:0] value_3 = in_values[60*j + 45 +: 15] & mask;
            wire [29:0] pair_0 = {15'd0, value_0} | ({15'd0, value_1} << in_width);
            wire [29:0] pair_1 = {15'd0, value_2} | ({15'd0, value_3} << in_width);
            assign four[j] = {30'd0, pair_0} | ({30'd0, pair_1} << {in_width, 1'b0});
        end
    endgenerate

    // The upper four values start 4W + 4 bits above the block
    wire [6:0] high_start = {1'b0, in_width, 2'b00} + {1'b0, in_offset} + 7'd4;

    reg         middle_valid;
    reg  [1:0]  middle_kind;
    reg  [1:0]  middle_group;
    reg         middle_event;
    reg         middle_fresh;
    reg  [3:0]  middle_width;
    reg  [5:0]  middle_offset;
    reg  [6:0]  middle_high_start;
    reg  [1:0]  middle_words;
    reg  [7:0]  middle_address;
    reg  [59:0] middle_low;
    reg  [59:0] middle_high;

    always @(posedge clk) begin
        if (reset)
            middle_valid <= 1'b0;
        else if (advance)
            middle_valid <= in_valid;
        if (advance & in_valid) begin
            middle_kind <= in_kind;
            middle_group <= in_group;
            middle_event <= in_event;
            middle_fresh <= in_fresh;
            middle_width <= in_width;
            middle_offset <= in_offset;
            middle_high_start <= high_start;
            middle_words <= in_words;
            middle_address <= in_address;
            middle_low <= four[0];
            middle_high <= four[1];
        end
    end

    // Stage 2: width and lower four at the stream's bit position, upper four above them
    wire [187:0] low_part = {124'd0, middle_low, middle_width} << middle_offset;
    wire [187:0] high_part = {128'd0, middle_high} << middle_high_start;
    wire         is_block = (middle_kind == 2'd0);

    always @(posedge clk) begin
        if (reset)
            out_valid <= 1'b0;
        else if (advance)
            out_valid <= middle_valid;
        if (advance & middle_valid) begin
            out_kind <= middle_kind;
            out_group <= middle_group;
            out_event <= middle_event;
            out_fresh <= middle_fresh;
            out_words <= middle_words;
            out_address <= middle_address;
            out_bits <= is_block ? (low_part | high_part) : {124'd0, middle_high[3:0], middle_low};
        end
    end

    assign busy = middle_valid | out_valid;

endmodule
