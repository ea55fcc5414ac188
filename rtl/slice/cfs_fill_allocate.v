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
    output wire [(DECODERS+1)/2-1:0]     unit_load,
    output wire [(DECODERS+1)/2-1:0]     unit_two
);

    // Decoders work in pairs; an odd count leaves one single decoder as the last unit
    localparam UNITS = (DECODERS + 1) / 2;
    localparam SINGLE = DECODERS % 2;

    reg  [1:0]  rotation;
    reg  [2:0]  rank [0:3];
    reg  [3:0]  got;
    reg  [3:0]  two;
    reg  [7:0]  count;
    reg  [1:0]  ahead;
    reg  [1:0]  place;

    integer j;
    integer g;
    integer u;

    // Hand the units to the wanting groups in rotating order, one unit to a group
    always @(*) begin
        for (j = 0; j < 4; j = j + 1) begin
            rank[j] = 3'd0;
            place = j[1:0] - rotation;
            for (g = 0; g < 4; g = g + 1) begin
                ahead = g[1:0] - rotation;
                if ((g != j) & want_one[g] & (ahead < place))
                    rank[j] = rank[j] + 3'd1;
            end
            got[j] = want_one[j] & (rank[j] < UNITS);
            two[j] = got[j] & want_two[j] & ~((SINGLE == 1) & (rank[j] == UNITS - 1));
            count[2*j+:2] = {two[j], got[j] & ~two[j]};
        end
    end

    assign grant_count = count;

    reg  [4*UNITS-1:0] select;
    reg  [UNITS-1:0]   load;
    reg  [UNITS-1:0]   second;

    always @(*) begin
        for (u = 0; u < UNITS; u = u + 1) begin
            load[u] = 1'b0;
            second[u] = 1'b0;
            for (j = 0; j < 4; j = j + 1) begin
                select[4*u+j] = got[j] & (rank[j] == u[2:0]);
                load[u] = load[u] | select[4*u+j];
                second[u] = second[u] | (select[4*u+j] & two[j]);
            end
        end
    end

    assign unit_group = select;
    assign unit_load = load;
    assign unit_two = second;

    always @(posedge clk) begin
        if (reset)
            rotation <= 2'd0;
        else if (|want_one)
            rotation <= rotation + 2'd1;
    end

endmodule
