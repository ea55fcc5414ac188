// Bank arbiter

module cfs_fill_arbiter (
    input  wire        clk,
    input  wire        reset,
    input  wire        flush,
    input  wire        line_event,
    input  wire [7:0]  stream_write,
    input  wire [7:0]  stream_row,
    input  wire [31:0] first_request,
    input  wire [31:0] second_request,
    input  wire [15:0] window_fill,
    input  wire [31:0] request_word,
    output wire [3:0]  grant_first,
    output wire [3:0]  grant_second,
    output wire [7:0]  bank_access,
    output wire [7:0]  bank_request,
    output wire [7:0]  bank_write,
    output wire [63:0] bank_row,
    output reg  [7:0]  arrive_valid,
    output reg  [15:0] arrive_group,
    output reg  [7:0]  arrive_lap,
    output wire        busy
);

    reg  [1:0]  rotation;

    integer j;
    integer g;

    // Row of the second word each group asks for
    reg  [7:0]  second_word [0:3];

    always @(*) begin
        for (j = 0; j < 4; j = j + 1) begin
            second_word[j] = request_word[8*j+:8] + 8'd1;
        end
    end

    // Serve the groups in order of window fill, the emptiest window first, ties in rotating order
    // On wide blocks a group needs nearly two words a cycle, so a group that loses its grants to
    // its neighbours for a few cycles runs dry and decodes nothing. The order is registered, from
    // the fills of the cycle before, so that it adds nothing to the grant path.
    reg  [1:0]  place [0:3];
    reg  [1:0]  rank [0:3];
    reg  [1:0]  order_of [0:3];
    reg         served_first;
    integer r;

    always @(*) begin
        for (j = 0; j < 4; j = j + 1)
            place[j] = j[1:0] - rotation;
        for (j = 0; j < 4; j = j + 1) begin
            rank[j] = 2'd0;
            for (r = 0; r < 4; r = r + 1) begin
                served_first = (window_fill[4*r+:4] < window_fill[4*j+:4])
                             | ((window_fill[4*r+:4] == window_fill[4*j+:4]) & (place[r] < place[j]));
                if ((r != j) & served_first)
                    rank[j] = rank[j] + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        for (j = 0; j < 4; j = j + 1)
            order_of[rank[j]] <= j[1:0];
    end

    // Pick per bank: the encoder write, then first words, then second words, groups in that order
    reg  [3:0]  pick_first [0:7];
    reg  [3:0]  pick_second [0:7];
    reg  [3:0]  want_first;
    reg  [3:0]  want_second;
    reg         taken_first;
    reg         taken_second;
    reg  [1:0]  order;
    integer b;
    integer n;

    always @(*) begin
        for (b = 0; b < 8; b = b + 1) begin
            for (j = 0; j < 4; j = j + 1) begin
                want_first[j] = first_request[8*j+b];
                want_second[j] = second_request[8*j+b];
            end
            taken_first = stream_write[b];
            taken_second = stream_write[b] | (|want_first);
            pick_first[b] = 4'd0;
            pick_second[b] = 4'd0;
            for (n = 0; n < 4; n = n + 1) begin
                order = order_of[n];
                if (want_first[order] & ~taken_first) begin
                    pick_first[b][order] = 1'b1;
                    taken_first = 1'b1;
                end
                if (want_second[order] & ~taken_second) begin
                    pick_second[b][order] = 1'b1;
                    taken_second = 1'b1;
                end
            end
        end
    end

    // Grant a second word only with the first
    reg  [3:0]  granted_first;
    reg  [3:0]  granted_second;

    always @(*) begin
        granted_first = 4'd0;
        granted_second = 4'd0;
        for (b = 0; b < 8; b = b + 1) begin
            granted_first = granted_first | pick_first[b];
            granted_second = granted_second | pick_second[b];
        end
        granted_second = granted_second & granted_first;
    end

    assign grant_first = granted_first;
    assign grant_second = granted_second;

    // Drive the banks
    // A bank picks at most one requester, so the row, group and lap follow the pick alone. They are
    // taken only with the access, which also needs the first word granted.
    reg  [7:0]  access;
    reg  [63:0] row;
    reg  [15:0] group_of;
    reg  [7:0]  lap_of;

    always @(*) begin
        for (b = 0; b < 8; b = b + 1) begin
            access[b] = stream_write[b];
            row[8*b+:8] = stream_row;
            group_of[2*b+:2] = 2'd0;
            lap_of[b] = 1'b0;
            for (g = 0; g < 4; g = g + 1) begin
                if (pick_first[b][g] | (pick_second[b][g] & granted_first[g]))
                    access[b] = 1'b1;
                if (pick_first[b][g] | pick_second[b][g])
                    group_of[2*b+:2] = g[1:0];
                if (pick_first[b][g]) begin
                    row[8*b+:8] = {line_event, g[1:0], request_word[8*g+3+:5]};
                    lap_of[b] = request_word[8*g+3];
                end
                if (pick_second[b][g]) begin
                    row[8*b+:8] = {line_event, g[1:0], second_word[g][7:3]};
                    lap_of[b] = second_word[g][3];
                end
            end
        end
    end

    assign bank_access = access;

    // Requests per bank, for the bank clock gates
    // A bank with any request grants one of them, so its gate can open on the request alone,
    // which settles well before the grant does.
    reg  [7:0]  requested;

    always @(*) begin
        for (b = 0; b < 8; b = b + 1) begin
            requested[b] = stream_write[b];
            for (j = 0; j < 4; j = j + 1) begin
                requested[b] = requested[b] | first_request[8*j+b] | second_request[8*j+b];
            end
        end
    end

    assign bank_request = requested;
    assign bank_write = stream_write;
    assign bank_row = row;

    // Follow each read to the macro output
    always @(posedge clk) begin
        if (reset | flush)
            arrive_valid <= 8'd0;
        else
            arrive_valid <= access & ~stream_write;
    end

    always @(posedge clk) begin
        arrive_group <= group_of;
        arrive_lap <= lap_of;
    end

    assign busy = |arrive_valid;

    always @(posedge clk) begin
        if (reset)
            rotation <= 2'd0;
        else if (|first_request)
            rotation <= rotation + 2'd1;
    end

endmodule
