// Decoder pair sharing one view and one alignment

module cfs_fill_decoder #(
    parameter SIZE = 2
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                flush,
    input  wire                load,
    input  wire                load_two,
    input  wire [3:0]          group_select,
    input  wire [767:0]        view,
    input  wire [23:0]         offset,
    input  wire [15:0]         width_first,
    input  wire [15:0]         width_second,
    input  wire [47:0]         tag_first,
    input  wire [47:0]         tag_second,
    output wire [SIZE-1:0]     result_valid,
    output wire [12*SIZE-1:0]  result_tag,
    output wire [112*SIZE-1:0] result,
    output wire                busy
);

    integer j;

    // Take the view and the two blocks of the chosen group
    reg  [191:0] pick_view;
    reg  [5:0]   pick_offset;
    reg  [3:0]   pick_first;
    reg  [3:0]   pick_second;
    reg  [11:0]  pick_tag_first;
    reg  [11:0]  pick_tag_second;

    always @(*) begin
        pick_view = 192'd0;
        pick_offset = 6'd0;
        pick_first = 4'd0;
        pick_second = 4'd0;
        pick_tag_first = 12'd0;
        pick_tag_second = 12'd0;
        for (j = 0; j < 4; j = j + 1) begin
            if (group_select[j]) begin
                pick_view = pick_view | view[192*j+:192];
                pick_offset = pick_offset | offset[6*j+:6];
                pick_first = pick_first | width_first[4*j+:4];
                pick_second = pick_second | width_second[4*j+:4];
                pick_tag_first = pick_tag_first | tag_first[12*j+:12];
                pick_tag_second = pick_tag_second | tag_second[12*j+:12];
            end
        end
    end

    reg  [191:0] view_bits;
    reg  [5:0]   view_offset;
    reg  [3:0]   view_first;
    reg  [3:0]   view_second;
    reg  [11:0]  view_tag_first;
    reg  [11:0]  view_tag_second;
    reg          view_valid;
    reg          view_two;

    always @(posedge clk) begin
        if (load) begin
            view_bits <= pick_view;
            view_offset <= pick_offset;
            view_first <= pick_first;
            view_second <= pick_second;
            view_tag_first <= pick_tag_first;
            view_tag_second <= pick_tag_second;
        end
    end

    // Shift the first block to bit 0, and the second one past the first
    wire [191:0] aligned_first;
    wire [191:0] aligned_second;
    reg  [119:0] block_first;
    reg  [119:0] block_second;
    reg  [3:0]   block_width_first;
    reg  [3:0]   block_width_second;
    reg  [11:0]  block_tag_first;
    reg  [11:0]  block_tag_second;
    reg          block_valid;
    reg          block_two;

    assign aligned_first = view_bits >> view_offset;
    assign aligned_second = aligned_first >> {view_first, 3'b100};

    always @(posedge clk) begin
        if (view_valid) begin
            block_first <= aligned_first[123:4];
            block_width_first <= view_first;
            block_tag_first <= view_tag_first;
        end
        if (view_valid & view_two) begin
            block_second <= aligned_second[123:4];
            block_width_second <= view_second;
            block_tag_second <= view_tag_second;
        end
    end

    // Carry the tags along the block decoders
    reg  [11:0]  quarter_tag_first;
    reg  [11:0]  quarter_tag_second;
    reg  [11:0]  sample_tag_first;
    reg  [11:0]  sample_tag_second;
    reg          quarter_valid;
    reg          quarter_two;
    reg          sample_valid;
    reg          sample_two;

    always @(posedge clk) begin
        if (reset | flush) begin
            view_valid <= 1'b0;
            view_two <= 1'b0;
            block_valid <= 1'b0;
            block_two <= 1'b0;
            quarter_valid <= 1'b0;
            quarter_two <= 1'b0;
            sample_valid <= 1'b0;
            sample_two <= 1'b0;
        end else begin
            view_valid <= load;
            view_two <= load & load_two;
            block_valid <= view_valid;
            block_two <= view_two;
            quarter_valid <= block_valid;
            quarter_two <= block_two;
            sample_valid <= quarter_valid;
            sample_two <= quarter_two;
        end
    end

    always @(posedge clk) begin
        if (block_valid) begin
            quarter_tag_first <= block_tag_first;
            quarter_tag_second <= block_tag_second;
        end
        if (quarter_valid) begin
            sample_tag_first <= quarter_tag_first;
            sample_tag_second <= quarter_tag_second;
        end
    end

    wire [111:0] samples_first;

    cfs_fill_unpack first (
        .clk     (clk),
        .load    (block_valid),
        .block   (block_first),
        .width   (block_width_first),
        .samples (samples_first)
    );

    assign busy = view_valid | block_valid | quarter_valid | sample_valid;

    generate
        if (SIZE == 2) begin : two_blocks
            // Put the even-channel block on result 0 and the odd-channel block on result 1
            wire         swap = sample_tag_first[2];
            wire [111:0] samples_second;

            cfs_fill_unpack second (
                .clk     (clk),
                .load    (block_two),
                .block   (block_second),
                .width   (block_width_second),
                .samples (samples_second)
            );

            assign result_valid = swap ? {sample_valid, sample_two} : {sample_two, sample_valid};
            assign result_tag = swap ? {sample_tag_first, sample_tag_second} : {sample_tag_second, sample_tag_first};
            assign result = swap ? {samples_first, samples_second} : {samples_second, samples_first};
        end else begin : one_block
            assign result_valid = sample_valid;
            assign result_tag = sample_tag_first;
            assign result = samples_first;
        end
    endgenerate

endmodule
