// Stream word merge

module cfs_enc_merge (
    input  wire         clk,
    input  wire         reset,
    input  wire         in_valid,
    input  wire [1:0]   in_kind,
    input  wire [1:0]   in_group,
    input  wire         in_event,
    input  wire         in_fresh,
    input  wire [1:0]   in_words,
    input  wire [7:0]   in_address,
    input  wire [187:0] in_bits,
    output wire         advance,
    output wire         link_valid,
    output wire [76:0]  link_word
);

    localparam KIND_BLOCK = 2'd0;
    localparam KIND_FLUSH = 2'd3;

    reg [63:0] partial [0:3];
    reg        second;

    // A block that fills two words sends one a cycle and holds the pipeline once
    wire is_block = (in_kind == KIND_BLOCK);
    wire is_flush = (in_kind == KIND_FLUSH);
    wire double = in_valid & is_block & (in_words == 2'd2);

    assign advance = ~(double & ~second);

    always @(posedge clk) begin
        if (reset)
            second <= 1'b0;
        else
            second <= double & ~second;
    end

    // Merge with the group's partial word
    wire [63:0] held = in_fresh ? 64'd0 : partial[in_group];
    wire [63:0] first_word = held | in_bits[63:0];

    always @(posedge clk) begin
        if (in_valid & is_block) begin
            case (in_words)
                2'd0: partial[in_group] <= first_word;
                2'd1: partial[in_group] <= in_bits[127:64];
                default: begin
                    if (second)
                        partial[in_group] <= {4'd0, in_bits[187:128]};
                end
            endcase
        end
    end

    // Word to the link
    wire [63:0] data = is_block ? (second ? in_bits[127:64] : first_word) :
                       is_flush ? partial[in_group] : in_bits[63:0];
    wire [1:0]  link_kind = is_flush ? 2'd0 : in_kind;
    wire [7:0]  address = in_address + {7'd0, second};

    assign link_valid = in_valid & (~is_block | (in_words != 2'd0));
    assign link_word = {link_kind, in_group, address, in_event, data};

endmodule
