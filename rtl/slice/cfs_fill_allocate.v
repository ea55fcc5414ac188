// Decoder allocation

module cfs_fill_allocate #(
    parameter DECODERS = 5
) (
    input  wire        clk,
    input  wire        reset,
    input  wire [3:0]  want_one,
    input  wire [3:0]  want_two,
    output wire [7:0]  grant_count,
    output wire [15:0] unit_group,
    output reg  [3:0]  two_granted
);

    // Four units, DECODERS - 4 pairs first and then single decoders, so that every group can be
    // served in every cycle. A pair takes two blocks only when both fit the group's view, which
    // wide blocks never do, so a unit for each group matters more than a second block.
    localparam PAIRS = DECODERS - 4;

    reg  [1:0]  rotation;
    reg  [1:0]  place [0:3];
    reg  [2:0]  rank [0:3];
    reg  [3:0]  two;
    reg  [7:0]  count;
    reg         ahead;

    integer j;
    integer g;
    integer u;

    // Rank the wanting groups, those that can take two blocks first, then in rotating order
    always @(*) begin
        for (j = 0; j < 4; j = j + 1)
            place[j] = j[1:0] - rotation;
        for (j = 0; j < 4; j = j + 1) begin
            rank[j] = 3'd0;
            for (g = 0; g < 4; g = g + 1) begin
                ahead = (want_two[g] & ~want_two[j]) | ((want_two[g] == want_two[j]) & (place[g] < place[j]));
                if ((g != j) & want_one[g] & ahead)
                    rank[j] = rank[j] + 3'd1;
            end
            two[j] = want_two[j] & (rank[j] < PAIRS);
            count[2*j+:2] = {two[j], want_one[j] & ~two[j]};
        end
    end

    assign grant_count = count;

    // Give unit u to the group of rank u
    reg  [15:0] select;

    always @(*) begin
        for (u = 0; u < 4; u = u + 1) begin
            for (j = 0; j < 4; j = j + 1)
                select[4*u+j] = want_one[j] & (rank[j] == u[2:0]);
        end
    end

    assign unit_group = select;

    // Keep the groups given two blocks, for the decoders in the next cycle
    // A decoder registers only its group select, so the unit compare stays off this path.
    always @(posedge clk)
        two_granted <= two;

    always @(posedge clk) begin
        if (reset)
            rotation <= 2'd0;
        else if (|want_one)
            rotation <= rotation + 2'd1;
    end

endmodule
