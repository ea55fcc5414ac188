// Block decoder

module cfs_fill_unpack (
    input  wire [120:0] block,
    input  wire [3:0]   width,
    output wire [111:0] samples
);

    // Bit 0 of block is the top header bit, sample t starts at bit t*width+1.
    // Each field is taken with the bit below it, which is the sign of the sample before.
    // The header bit is zero for width 0, so an empty block gives zero samples.
    wire [14:0]  field [0:7];
    wire [7:0]   sign;
    wire [13:0]  keep;

    assign field[0] = block[14:0];

    genvar t;
    genvar k;
    generate
        for (t = 1; t < 8; t = t + 1) begin : shift
            // Shift by t*width, largest step first so each stage keeps only the bits still needed
            localparam WIDE3 = 15 + 7 * t;
            localparam WIDE2 = 15 + 3 * t;
            localparam WIDE1 = 15 + t;
            wire [WIDE3-1:0] step3;
            wire [WIDE2-1:0] step2;
            wire [WIDE1-1:0] step1;

            assign step3 = width[3] ? block[8*t+WIDE3-1:8*t] : block[WIDE3-1:0];
            assign step2 = width[2] ? step3[4*t+WIDE2-1:4*t] : step3[WIDE2-1:0];
            assign step1 = width[1] ? step2[2*t+WIDE1-1:2*t] : step2[WIDE1-1:0];
            assign field[t] = width[0] ? step1[t+14:t] : step1[14:0];
            assign sign[t-1] = field[t][0];
        end

        for (k = 0; k < 14; k = k + 1) begin : mask
            assign keep[k] = width > k;
        end

        // Sign-extend each sample above its width
        for (t = 0; t < 8; t = t + 1) begin : extend
            for (k = 0; k < 14; k = k + 1) begin : bits
                assign samples[14*t+k] = keep[k] ? field[t][k+1] : sign[t];
            end
        end
    endgenerate

    assign sign[7] = block[{width, 3'b000}];

endmodule
