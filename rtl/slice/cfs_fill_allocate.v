// Decoder allocation

module cfs_fill_allocate #(
    parameter DECODERS = 6
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire [3:0]           want_one,
    input  wire [3:0]           want_two,
    output wire [7:0]           grant_count,
    output wire [4*((DECODERS+1)/2)-1:0] unit_group,
    output reg  [3:0]           two_granted
);

    // Decoders work in pairs; an odd count leaves one single decoder as the last unit
    localparam UNITS = (DECODERS + 1) / 2;
    localparam PAIRS = DECODERS / 2;
    localparam SINGLE = DECODERS % 2;

    // Pairs and groups: four pairs give each group its own pair. Three pairs form a chain
    // (pair 0 serves groups 0 and 1, pair 2 groups 1 and 2, pair 1 groups 2 and 3), which
    // serves every set of three groups, so each pair selects from two groups only.
    // Fewer pairs serve every group in rank order.
    localparam OWN = (PAIRS >= 4) ? 1 : 0;
    localparam CHAIN = (PAIRS == 3) ? 1 : 0;
    localparam [2:0] UNIT_COUNT = UNITS[2:0];
    localparam [2:0] UNIT_LAST = UNIT_COUNT - 3'd1;

    reg  [1:0]  rotation;
    reg  [1:0]  place [0:3];
    reg  [2:0]  rank [0:3];
    reg  [2:0]  unit [0:3];
    reg  [3:0]  last;
    reg  [3:0]  served;
    reg  [3:0]  got;
    reg  [3:0]  two;
    reg  [7:0]  count;

    integer j;
    integer g;
    integer u;

    // Hand the units to the wanting groups in rotating order, one unit to a group
    always @(*) begin
        for (j = 0; j < 4; j = j + 1) begin
            place[j] = j[1:0] - rotation;
            last[j] = (&want_one) & (place[j] == 2'd3);
            served[j] = want_one[j] & ~last[j];
        end
        for (j = 0; j < 4; j = j + 1) begin
            rank[j] = 3'd0;
            for (g = 0; g < 4; g = g + 1) begin
                if ((g != j) & want_one[g] & (place[g] < place[j]))
                    rank[j] = rank[j] + 3'd1;
            end
            if (OWN == 1) begin
                unit[j] = j[2:0];
                got[j] = want_one[j];
            end else if (CHAIN == 1) begin
                // With every group wanting, the last one in order waits or takes the single decoder
                if (last[j])
                    unit[j] = 3'd3;
                else if (j == 0)
                    unit[j] = 3'd0;
                else if (j == 3)
                    unit[j] = 3'd1;
                else if (j == 1)
                    unit[j] = served[0] ? 3'd2 : 3'd0;
                else
                    unit[j] = served[3] ? 3'd2 : 3'd1;
                got[j] = served[j] | ((SINGLE == 1) & last[j]);
            end else begin
                unit[j] = rank[j];
                got[j] = want_one[j] & (rank[j] < UNIT_COUNT);
            end
            two[j] = got[j] & want_two[j] & ~((SINGLE == 1) & (unit[j] == UNIT_LAST));
            count[2*j+:2] = {two[j], got[j] & ~two[j]};
        end
    end

    assign grant_count = count;

    reg  [4*UNITS-1:0] select;

    always @(*) begin
        for (u = 0; u < UNITS; u = u + 1) begin
            for (j = 0; j < 4; j = j + 1)
                select[4*u+j] = got[j] & (unit[j] == u[2:0]);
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
