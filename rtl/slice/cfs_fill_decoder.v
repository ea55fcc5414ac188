// Decoder pair sharing one view and one alignment

module cfs_fill_decoder #(
    parameter SIZE = 2,
    parameter EVEN_PAIRS = 0
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                flush,
    input  wire [3:0]          group_select,
    input  wire [3:0]          two_granted,
    input  wire [767:0]        view,
    input  wire [23:0]         offset,
    input  wire [15:0]         width_first,
    input  wire [15:0]         width_second,
    input  wire [47:0]         tag_first,
    input  wire [47:0]         tag_second,
    output wire [4*SIZE-1:0]   result_group,
    output wire [4*SIZE-1:0]   result_slot,
    output wire [SIZE-1:0]     result_pass,
    output wire [12*SIZE-1:0]  result_tag,
    output wire [112*SIZE-1:0] result,
    output wire                busy
);

    integer j;

    // Register the chosen group
    // The group holds its view and block fields of the grant cycle through the next cycle,
    // so the allocation ends at these few flops.
    reg  [3:0]   view_group;
    wire         view_valid;
    wire         view_two;

    always @(posedge clk) begin
        if (reset | flush)
            view_group <= 4'd0;
        else
            view_group <= group_select;
    end

    assign view_valid = |view_group;
    assign view_two = |(view_group & two_granted);

    // Take the view and the two blocks of that group
    reg  [191:0] view_bits;
    reg  [5:0]   view_offset;
    reg  [3:0]   view_first;
    reg  [3:0]   view_second;
    reg  [11:0]  view_tag_first;
    reg  [11:0]  view_tag_second;

    always @(*) begin
        view_bits = 192'd0;
        view_offset = 6'd0;
        view_first = 4'd0;
        view_second = 4'd0;
        view_tag_first = 12'd0;
        view_tag_second = 12'd0;
        for (j = 0; j < 4; j = j + 1) begin
            if (view_group[j]) begin
                view_bits = view_bits | view[192*j+:192];
                view_offset = view_offset | offset[6*j+:6];
                view_first = view_first | width_first[4*j+:4];
                view_second = view_second | width_second[4*j+:4];
                view_tag_first = view_tag_first | tag_first[12*j+:12];
                view_tag_second = view_tag_second | tag_second[12*j+:12];
            end
        end
    end

    // Shift the first block to bit 0 and keep it from the top bit of its width field
    wire [191:0] aligned_first;
    reg  [188:0] block_bits;
    reg  [3:0]   block_first;
    reg  [3:0]   block_second;
    reg  [5:0]   block_position_first;
    reg  [1:0]   block_channel_first;
    reg  [5:0]   block_position_second;
    reg          block_channel_second;
    reg  [1:0]   block_group;
    wire [11:0]  block_tag_first;
    wire [11:0]  block_tag_second;
    reg          block_valid;
    reg          block_two;

    assign aligned_first = view_bits >> view_offset;

    always @(posedge clk) begin
        if (view_valid) begin
            block_bits <= aligned_first[191:3];
            block_first <= view_first;
            block_second <= view_second;
            block_position_first <= view_tag_first[11:6];
            block_channel_first <= view_tag_first[3:2];
            block_position_second <= view_tag_second[11:6];
            block_channel_second <= view_tag_second[3];
            block_group <= view_tag_first[1:0];
        end
    end

    // Rebuild the tags of both blocks
    // The slot repeats the low position bits, and the second block comes from the same group
    // with the other channel parity.
    assign block_tag_first = {block_position_first, block_position_first[1:0], block_channel_first, block_group};
    assign block_tag_second = {block_position_second, block_position_second[1:0], block_channel_second, ~block_channel_first[0], block_group};

    // Unpack the first block
    wire [111:0] samples_first;

    cfs_fill_unpack first (
        .block   (block_bits[120:0]),
        .width   (block_first),
        .samples (samples_first)
    );

    // Pipeline valid bits, and the group of each result as one bit for each group
    reg  [3:0]   even_group;
    reg  [3:0]   odd_group;
    wire [3:0]   first_group;
    wire         first_even;
    wire         even_load;
    wire         odd_load;

    assign first_group = 4'd1 << block_tag_first[1:0];
    assign first_even = ~block_tag_first[2] | (SIZE == 1);
    assign even_load = first_even ? block_valid : block_two;
    assign odd_load = first_even ? block_two : block_valid;

    always @(posedge clk) begin
        if (reset | flush) begin
            block_valid <= 1'b0;
            block_two <= 1'b0;
            even_group <= 4'd0;
            odd_group <= 4'd0;
        end else begin
            block_valid <= view_valid;
            block_two <= view_two;
            even_group <= even_load ? first_group : 4'd0;
            odd_group <= odd_load ? first_group : 4'd0;
        end
    end

    assign busy = view_valid | block_valid | (|even_group) | (|odd_group);

    // Number the group of the even result for its tag
    wire [1:0]   even_group_number;

    assign even_group_number = {even_group[3] | even_group[2], even_group[3] | even_group[1]};

    generate
        if (SIZE == 2) begin : two_blocks
            // Shift the second block past the first, largest step first
            wire [184:0] start;
            wire [176:0] step3;
            wire [144:0] step2;
            wire [128:0] step1;
            wire [120:0] block_second_bits;

            assign start = block_bits[188:4];
            assign step3 = block_first[3] ? {56'd0, start[184:64]} : start[176:0];
            assign step2 = block_first[2] ? step3[176:32] : step3[144:0];
            assign step1 = block_first[1] ? step2[144:16] : step2[128:0];
            assign block_second_bits = block_first[0] ? step1[128:8] : step1[120:0];

            wire [111:0] samples_second;

            cfs_fill_unpack second (
                .block   (block_second_bits),
                .width   (block_second),
                .samples (samples_second)
            );

            // Register the even-channel block as result 0 and the odd-channel block as result 1,
            // with the slot of each as one bit for each slot
            // With even pairs only a lone first block can be odd.
            wire [11:0]  even_next;
            wire [11:0]  odd_next;
            wire [111:0] even_next_samples;
            reg  [111:0] even_samples;
            reg  [5:0]   even_position;
            reg          even_channel;
            reg  [3:0]   even_slot;
            reg  [111:0] odd_samples;
            reg  [5:0]   odd_position;
            reg          odd_channel;
            reg  [3:0]   odd_slot;
            reg          odd_pass;
            wire [1:0]   odd_group_number;
            wire [11:0]  even_tag;
            wire [11:0]  odd_tag;

            assign even_next = ((EVEN_PAIRS == 1) | first_even) ? block_tag_first : block_tag_second;
            assign even_next_samples = ((EVEN_PAIRS == 1) | first_even) ? samples_first : samples_second;
            assign odd_next = first_even ? block_tag_second : block_tag_first;

            always @(posedge clk) begin
                if (even_load) begin
                    even_samples <= even_next_samples;
                    even_position <= even_next[11:6];
                    even_channel <= even_next[3];
                    even_slot <= 4'd1 << even_next[5:4];
                end
                if (odd_load) begin
                    odd_samples <= first_even ? samples_second : samples_first;
                    odd_position <= odd_next[11:6];
                    odd_channel <= odd_next[3];
                    odd_slot <= 4'd1 << odd_next[5:4];
                    odd_pass <= block_two & (block_tag_first[3:2] == 2'd0);
                end
            end

            // Rebuild the result tags, whose channel parity follows from the result
            assign odd_group_number = {odd_group[3] | odd_group[2], odd_group[3] | odd_group[1]};
            assign even_tag = {even_position, even_position[1:0], even_channel, 1'b0, even_group_number};
            assign odd_tag = {odd_position, odd_position[1:0], odd_channel, 1'b1, odd_group_number};

            assign result_group = {odd_group, even_group};
            assign result_slot = {odd_slot, even_slot};
            assign result_pass = {odd_pass, 1'b0};
            assign result_tag = {odd_tag, even_tag};
            assign result = {odd_samples, even_samples};
        end else begin : one_block
            reg  [111:0] samples;
            reg  [5:0]   position;
            reg  [1:0]   channel;
            reg  [3:0]   slot;

            always @(posedge clk) begin
                if (block_valid) begin
                    samples <= samples_first;
                    position <= block_tag_first[11:6];
                    channel <= block_tag_first[3:2];
                    slot <= 4'd1 << block_tag_first[5:4];
                end
            end

            assign result_group = even_group;
            assign result_slot = slot;
            assign result_pass = 1'b0;
            assign result_tag = {position, position[1:0], channel, even_group_number};
            assign result = samples;
        end
    endgenerate

endmodule
