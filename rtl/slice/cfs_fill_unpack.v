// Block decoder

module cfs_fill_unpack (
    input  wire         clk,
    input  wire         load,
    input  wire [119:0] block,
    input  wire [3:0]   width,
    output reg  [111:0] samples
);

    // Split into four pairs of samples
    wire [119:0] upper_half;
    wire [59:0]  lower_pair;
    wire [59:0]  upper_pair;
    reg  [119:0] quarter_bits;
    reg  [3:0]   quarter_width;
    reg          quarter_load;

    assign upper_half = block >> {width, 2'b00};
    assign lower_pair = block[59:0] >> {width, 1'b0};
    assign upper_pair = upper_half[59:0] >> {width, 1'b0};

    always @(posedge clk) begin
        quarter_load <= load;
        if (load) begin
            quarter_bits <= {upper_pair[29:0], upper_half[29:0], lower_pair[29:0], block[29:0]};
            quarter_width <= width;
        end
    end

    // Separate the samples and sign-extend them to 14 bits
    wire [111:0] extended;
    wire [13:0]  keep;
    wire [13:0]  top;

    genvar q;
    genvar t;
    generate
        for (t = 0; t < 14; t = t + 1) begin : keep_bit
            assign keep[t] = t < quarter_width;
            assign top[t] = quarter_width == t + 1;
        end
        for (q = 0; q < 4; q = q + 1) begin : pair
            wire [29:0] bits = quarter_bits[30*q+29:30*q];
            wire [29:0] shifted = bits >> quarter_width;
            for (t = 0; t < 2; t = t + 1) begin : sample
                wire [13:0] field = (t == 0) ? bits[13:0] : shifted[13:0];
                wire        sign = |(field & top);
                assign extended[14*(2*q+t)+13:14*(2*q+t)] = (keep & field) | (~keep & {14{sign}});
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (quarter_load)
            samples <= extended;
    end

endmodule
