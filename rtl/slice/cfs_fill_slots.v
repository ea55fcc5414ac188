// Slot store of one group

module cfs_fill_slots #(
    parameter GROUP = 0,
    parameter DECODERS = 5
) (
    input  wire                    clk,
    input  wire                    reset,
    input  wire                    setup,
    input  wire [6:0]              setup_position,
    input  wire [4*DECODERS-1:0]   result_group,
    input  wire [4*DECODERS-1:0]   result_slot,
    input  wire [DECODERS-1:0]     result_pass,
    input  wire [12*DECODERS-1:0]  result_tag,
    input  wire [112*DECODERS-1:0] result,
    output reg  [8:0]              decoded_block,
    output wire [1791:0]           slot_data
);

    localparam PAIRS = DECODERS - 4;

    integer d;

    // Gather the even-channel and odd-channel blocks of this group
    // A group is served by one unit in a cycle, so both come from the same unit.
    reg  [11:0]  even_tag;
    reg  [3:0]   even_slot;
    reg  [111:0] even_samples;
    reg          even_valid;
    reg          odd_valid;
    reg  [11:0]  odd_tag;
    reg  [3:0]   odd_slot;
    reg          odd_pass;
    reg  [111:0] odd_samples;
    reg          mine;
    reg          lone;

    always @(*) begin
        even_tag = 12'd0;
        even_slot = 4'd0;
        even_samples = 112'd0;
        even_valid = 1'b0;
        odd_valid = 1'b0;
        odd_tag = 12'd0;
        odd_slot = 4'd0;
        odd_pass = 1'b0;
        odd_samples = 112'd0;
        for (d = 0; d < DECODERS; d = d + 1) begin
            mine = result_group[4*d+GROUP];
            lone = d >= 2 * PAIRS;
            if (mine & ((d % 2 == 0) & ~lone | lone & ~result_tag[12*d+2])) begin
                even_valid = 1'b1;
                even_tag = even_tag | result_tag[12*d+:12];
                even_slot = even_slot | result_slot[4*d+:4];
                even_samples = even_samples | result[112*d+:112];
            end
            if (mine & ((d % 2 == 1) & ~lone | lone & result_tag[12*d+2])) begin
                odd_valid = 1'b1;
                odd_tag = odd_tag | result_tag[12*d+:12];
                odd_slot = odd_slot | result_slot[4*d+:4];
                odd_pass = odd_pass | result_pass[d];
                odd_samples = odd_samples | result[112*d+:112];
            end
        end
    end

    // Rebuild channels 1 to 3 from channel 0 of the same position
    reg  [1791:0] store;
    wire [3:0]   base_slot;
    wire [111:0] base_stored;
    wire [111:0] odd_base;
    wire [111:0] even_value;
    wire [111:0] odd_value;
    wire         even_rebuild;

    assign base_slot = odd_valid ? odd_slot : even_slot;
    assign base_stored = ({112{base_slot[0]}} & store[111:0]) | ({112{base_slot[1]}} & store[559:448]) | ({112{base_slot[2]}} & store[1007:896]) | ({112{base_slot[3]}} & store[1455:1344]);
    assign even_rebuild = even_tag[3];
    assign odd_base = odd_pass ? even_samples : base_stored;

    // Add in two halves with the upper half ready for either carry, to keep the adder short
    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : lane
            wire [13:0] even_residual = even_samples[14*t+13:14*t];
            wire [13:0] even_channel0 = even_rebuild ? base_stored[14*t+13:14*t] : 14'd0;
            wire [13:0] odd_residual = odd_samples[14*t+13:14*t];
            wire [13:0] odd_channel0 = odd_base[14*t+13:14*t];
            wire [7:0]  even_low = {1'b0, even_residual[6:0]} + {1'b0, even_channel0[6:0]};
            wire [6:0]  even_high = even_residual[13:7] + even_channel0[13:7];
            wire [6:0]  even_high_carry = even_residual[13:7] + even_channel0[13:7] + 7'd1;
            wire [7:0]  odd_low = {1'b0, odd_residual[6:0]} + {1'b0, odd_channel0[6:0]};
            wire [6:0]  odd_high = odd_residual[13:7] + odd_channel0[13:7];
            wire [6:0]  odd_high_carry = odd_residual[13:7] + odd_channel0[13:7] + 7'd1;

            assign even_value[14*t+13:14*t] = {even_low[7] ? even_high_carry : even_high, even_low[6:0]};
            assign odd_value[14*t+13:14*t] = {odd_low[7] ? odd_high_carry : odd_high, odd_low[6:0]};
        end
    endgenerate

    // Write the slots
    wire [15:0]  write;
    integer      n;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slot
            assign write[4*s] = even_slot[s] & ~even_tag[3];
            assign write[4*s+1] = odd_slot[s] & ~odd_tag[3];
            assign write[4*s+2] = even_slot[s] & even_tag[3];
            assign write[4*s+3] = odd_slot[s] & odd_tag[3];
        end
    endgenerate

    always @(posedge clk) begin
        for (n = 0; n < 16; n = n + 1) begin
            if (write[n])
                store[112*n+:112] <= (n % 2 == 0) ? even_value : odd_value;
        end
    end

    assign slot_data = store;

    // Count the blocks written, four to a position
    // A group's blocks leave the decoders in stream order, so the count tells the read side
    // each channel's decoded positions, not only the positions whose channel 3 is written.
    always @(posedge clk) begin
        if (reset)
            decoded_block <= 9'd0;
        else if (setup)
            decoded_block <= {setup_position, 2'b00};
        else
            decoded_block <= decoded_block + {8'd0, even_valid} + {8'd0, odd_valid};
    end

endmodule
