// Read window of one group

module cfs_read_group (
    input  wire [39:0] index,
    output wire [6:0]  limit,
    output wire [6:0]  limit_less,
    output wire [3:0]  in_window,
    output wire        spread
);

    wire [9:0] channel_index [0:3];
    wire [3:0] live;

    genvar a;
    genvar b;

    generate
        for (a = 0; a < 4; a = a + 1) begin : channel
            assign channel_index[a] = index[10 * a + 9:10 * a];
            assign live[a] = ~channel_index[a][9];
        end
    endgenerate

    // Compare each pair once, with one subtractor
    wire [3:0] above [0:3];
    wire [3:0] lower [0:3];

    generate
        for (a = 0; a < 4; a = a + 1) begin : row
            assign above[a][a] = 1'b0;
            assign lower[a][a] = 1'b1;

            for (b = a + 1; b < 4; b = b + 1) begin : pair
                wire [10:0] difference = {1'b0, channel_index[a]} - {1'b0, channel_index[b]};
                wire        negative = difference[10];

                assign above[a][b] = ~negative & (difference[9:0] > 10'd16);
                assign above[b][a] = negative & (difference[9:0] < 10'd1008);

                // Ties go to the lower channel, so exactly one channel is chosen
                assign lower[a][b] = negative | (difference[9:0] == 10'd0);
                assign lower[b][a] = ~lower[a][b];
            end
        end
    endgenerate

    // Drop channels more than 16 above the lowest live index
    wire [3:0] outside;
    wire [3:0] chosen;

    generate
        for (a = 0; a < 4; a = a + 1) begin : window
            assign outside[a] = live[a] & (|above[a]);
            assign in_window[a] = live[a] & ~(|above[a]);
            assign chosen[a] = &lower[a];
        end
    endgenerate

    assign spread = |outside;

    // Select the slot limits above the lowest block, four and three positions up
    // Each channel forms its own limits beside the compares, so the select stays the last step.
    // Once every channel has ended the limit is 64.
    wire [6:0] limit_of [0:3];
    wire [6:0] limit_less_of [0:3];

    generate
        for (a = 0; a < 4; a = a + 1) begin : slot_limit
            wire [6:0] block = channel_index[a][9:3];

            assign limit_of[a] = (block > 7'd60) ? 7'd64 : block + 7'd4;
            assign limit_less_of[a] = (block > 7'd60) ? 7'd63 : block + 7'd3;
        end
    endgenerate

    assign limit = ({7{chosen[0]}} & limit_of[0]) | ({7{chosen[1]}} & limit_of[1])
                 | ({7{chosen[2]}} & limit_of[2]) | ({7{chosen[3]}} & limit_of[3]);
    assign limit_less = ({7{chosen[0]}} & limit_less_of[0]) | ({7{chosen[1]}} & limit_less_of[1])
                      | ({7{chosen[2]}} & limit_less_of[2]) | ({7{chosen[3]}} & limit_less_of[3]);

endmodule
