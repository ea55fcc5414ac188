// Top gather and output registers

module cfs_top_gather (
    input  wire         clk,
    input  wire         reset,
    input  wire         clock_force,
    input  wire         scan_en,
    input  wire [3:0]   ga_valid,
    input  wire [895:0] ga_data,
    output wire         out_valid,
    output wire [895:0] out_data
);

    reg          gather_valid;
    reg          output_valid;
    wire [3:0]   gather_clock;
    wire [3:0]   output_clock;

    always @(posedge clk) begin
        if (reset) begin
            gather_valid <= 1'b0;
            output_valid <= 1'b0;
        end else begin
            gather_valid <= &ga_valid;
            output_valid <= gather_valid;
        end
    end

    // Gate each slice's part of both stages by its valid
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : slice_part
            reg [223:0] gather_data;
            reg [223:0] output_data;

            cfs_clock_gate gather_gate (
                .clk         (clk),
                .enable      (ga_valid[k] | reset | clock_force),
                .test_enable (scan_en),
                .gated_clk   (gather_clock[k])
            );

            always @(posedge gather_clock[k]) begin
                gather_data <= ga_data[224 * k + 223:224 * k];
            end

            cfs_clock_gate output_gate (
                .clk         (clk),
                .enable      (gather_valid | reset | clock_force),
                .test_enable (scan_en),
                .gated_clk   (output_clock[k])
            );

            // Drive the pins straight from these flops
            // The output delay budget leaves room for buffers only.
            always @(posedge output_clock[k]) begin
                output_data <= gather_data;
            end

            assign out_data[224 * k + 223:224 * k] = output_data;
        end
    endgenerate

    assign out_valid = output_valid;

endmodule
