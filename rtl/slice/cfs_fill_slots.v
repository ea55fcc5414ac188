// Slot store of one group

module cfs_fill_slots #(
    parameter GROUP = 0,
    parameter DECODERS = 6
) (
    input  wire                    clk,
    input  wire                    reset,
    input  wire                    setup,
    input  wire [6:0]              setup_position,
    input  wire [DECODERS-1:0]     result_valid,
    input  wire [12*DECODERS-1:0]  result_tag,
    input  wire [112*DECODERS-1:0] result,
    output reg  [6:0]              decoded_position,
    output wire [1791:0]           slot_data
);

    localparam SINGLE = DECODERS % 2;

    integer d;

    // Gather the even-channel and odd-channel blocks of this group
    reg          even_valid;
    reg  [11:0]  even_tag;
    reg  [111:0] even_samples;
    reg          odd_valid;
    reg  [11:0]  odd_tag;
    reg  [111:0] odd_samples;
    reg          mine;

    always @(*) begin
        even_valid = 1'b0;
        even_tag = 12'd0;
        even_samples = 112'd0;
        odd_valid = 1'b0;
        odd_tag = 12'd0;
        odd_samples = 112'd0;
        for (d = 0; d < DECODERS; d = d + 1) begin
            mine = result_valid[d] & (result_tag[12*d+:2] == GROUP);
            if (mine & ~result_tag[12*d+2] & ((d % 2 == 0) | ((SINGLE == 1) & (d == DECODERS - 1)))) begin
                even_valid = 1'b1;
                even_tag = even_tag | result_tag[12*d+:12];
                even_samples = even_samples | result[112*d+:112];
            end
            if (mine & result_tag[12*d+2] & ((d % 2 == 1) | ((SINGLE == 1) & (d == DECODERS - 1)))) begin
                odd_valid = 1'b1;
                odd_tag = odd_tag | result_tag[12*d+:12];
                odd_samples = odd_samples | result[112*d+:112];
            end
        end
    end

    // Rebuild channels 1 to 3 from channel 0 of the same position
    reg  [1791:0] store;
    wire [1:0]   base_slot;
    wire [111:0] base_stored;
    wire [111:0] odd_base;
    wire [111:0] even_value;
    wire [111:0] odd_value;
    wire         even_rebuild;
    wire         pass_channel0;

    assign base_slot = odd_valid ? odd_tag[5:4] : even_tag[5:4];
    assign base_stored = store[448*base_slot+:112];
    assign even_rebuild = even_tag[3];
    assign pass_channel0 = even_valid & (even_tag[3:2] == 2'd0) & (odd_tag[3:2] == 2'd1);
    assign odd_base = pass_channel0 ? even_samples : base_stored;

    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : lane
            assign even_value[14*t+13:14*t] = even_samples[14*t+13:14*t] + (even_rebuild ? base_stored[14*t+13:14*t] : 14'd0);
            assign odd_value[14*t+13:14*t] = odd_samples[14*t+13:14*t] + odd_base[14*t+13:14*t];
        end
    endgenerate

    // Write the slots
    wire [15:0]  write;
    integer      n;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slot
            assign write[4*s] = even_valid & (even_tag[5:4] == s) & (even_tag[3:2] == 2'd0);
            assign write[4*s+1] = odd_valid & (odd_tag[5:4] == s) & (odd_tag[3:2] == 2'd1);
            assign write[4*s+2] = even_valid & (even_tag[5:4] == s) & (even_tag[3:2] == 2'd2);
            assign write[4*s+3] = odd_valid & (odd_tag[5:4] == s) & (odd_tag[3:2] == 2'd3);
        end
    endgenerate

    always @(posedge clk) begin
        for (n = 0; n < 16; n = n + 1) begin
            if (write[n])
                store[112*n+:112] <= (n % 2 == 0) ? even_value : odd_value;
        end
    end

    assign slot_data = store;

    // A position is decoded with its channel 3
    always @(posedge clk) begin
        if (reset)
            decoded_position <= 7'd0;
        else if (setup)
            decoded_position <= setup_position;
        else if (odd_valid & (odd_tag[3:2] == 2'd3))
            decoded_position <= {1'b0, odd_tag[11:6]} + 7'd1;
    end

endmodule
