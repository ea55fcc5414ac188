// Lane set collector

module cfs_enc_collect (
    input  wire         clk,
    input  wire         reset,
    input  wire         row_valid,
    input  wire [58:0]  row_data,
    input  wire [2:0]   row_sample,
    input  wire         row_event,
    input  wire [5:0]   row_position,
    input  wire [1:0]   row_group,
    input  wire [1:0]   release_set,
    output reg  [1:0]   full,
    output wire [943:0] set_data,
    output wire [31:0]  set_width,
    output wire [17:0]  set_label
);

    reg [58:0] row [0:15];
    reg [15:0] width [0:1];
    reg [8:0]  label [0:1];
    reg [12:0] spread_0;
    reg [13:0] spread_1;
    reg [13:0] spread_2;
    reg [13:0] spread_3;
    reg [3:0]  nonzero;

    // Sets alternate between the two halves
    wire half = row_group[0];
    wire last = row_valid & (row_sample == 3'd7);

    always @(posedge clk) begin
        if (row_valid)
            row[{half, row_sample}] <= row_data;
    end

    // Magnitude bits of each residual, sign folded in
    wire [14:0] value_0 = {row_data[13], row_data[13:0]};
    wire [14:0] value_1 = row_data[28:14];
    wire [14:0] value_2 = row_data[43:29];
    wire [14:0] value_3 = row_data[58:44];
    wire [12:0] fold_0 = value_0[12:0] ^ {13{value_0[13]}};
    wire [13:0] fold_1 = value_1[13:0] ^ {14{value_1[14]}};
    wire [13:0] fold_2 = value_2[13:0] ^ {14{value_2[14]}};
    wire [13:0] fold_3 = value_3[13:0] ^ {14{value_3[14]}};
    wire [3:0]  any = {|value_3, |value_2, |value_1, |value_0};

    wire        first = (row_sample == 3'd0);
    wire [12:0] total_0 = first ? fold_0 : (spread_0 | fold_0);
    wire [13:0] total_1 = first ? fold_1 : (spread_1 | fold_1);
    wire [13:0] total_2 = first ? fold_2 : (spread_2 | fold_2);
    wire [13:0] total_3 = first ? fold_3 : (spread_3 | fold_3);
    wire [3:0]  total_any = first ? any : (nonzero | any);

    always @(posedge clk) begin
        if (row_valid) begin
            spread_0 <= total_0;
            spread_1 <= total_1;
            spread_2 <= total_2;
            spread_3 <= total_3;
            nonzero <= total_any;
        end
    end

    // Width is the bit length of the folded magnitudes with the nonzero flag below
    function [3:0] bit_length;
        input [14:0] bits;
        integer i;
        begin
            bit_length = 4'd0;
            for (i = 0; i < 15; i = i + 1)
                if (bits[i])
                    bit_length = i[3:0] + 4'd1;
        end
    endfunction

    always @(posedge clk) begin
        if (last) begin
            width[half] <= {bit_length({total_3, total_any[3]}),
                            bit_length({total_2, total_any[2]}),
                            bit_length({total_1, total_any[1]}),
                            bit_length({1'b0, total_0, total_any[0]})};
            label[half] <= {row_event, row_position, row_group};
        end
    end

    always @(posedge clk) begin
        if (reset)
            full <= 2'd0;
        else
            full <= (full & ~release_set) | ({last & half, last & ~half});
    end

    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : slot
            assign set_data[59*s +: 59] = row[s];
        end
    endgenerate

    assign set_width = {width[1], width[0]};
    assign set_label = {label[1], label[0]};

endmodule
