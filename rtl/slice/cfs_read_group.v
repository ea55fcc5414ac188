// Read window of one group

module cfs_read_group (
    input  wire [39:0] index,
    output wire [6:0]  lowest_block,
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

    // Select the lowest block, 64 once every channel has ended
    assign lowest_block = ({7{chosen[0]}} & channel_index[0][9:3])
                        | ({7{chosen[1]}} & channel_index[1][9:3])
                        | ({7{chosen[2]}} & channel_index[2][9:3])
                        | ({7{chosen[3]}} & channel_index[3][9:3]);

endmodule
