// Top ring pins, station and registers

module cfs_top_registers (
    input  wire       ring_clk,
    input  wire       ring_reset,
    input  wire       clk,
    input  wire       reset,
    input  wire       ring_in_valid,
    output wire       ring_in_ready,
    input  wire [7:0] ring_in_data,
    output wire       ring_out_valid,
    output wire [7:0] ring_out_data,
    output wire       chain_valid,
    output wire [7:0] chain_data,
    input  wire       chain_return_valid,
    input  wire [7:0] chain_return_data,
    input  wire       protocol_error,
    input  wire       credit_error,
    input  wire [3:0] buffer_states,
    input  wire       issued,
    output wire       clock_force
);

    reg         in_ready;
    reg         in_valid;
    reg  [7:0]  in_data;
    reg         out_valid;
    reg  [7:0]  out_data;
    reg         protocol_flag;
    reg         credit_flag;
    reg  [15:0] issue_count;

    wire        station_valid;
    wire [7:0]  station_data;
    wire [15:0] status_clear;

    // Register the ring pins
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            in_ready <= 1'b0;
            in_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            in_ready <= 1'b1;
            in_valid <= ring_in_valid & in_ready;
            out_valid <= station_valid;
        end
    end

    always @(posedge ring_clk) begin
        in_data <= ring_in_data;
        out_data <= station_data;
    end

    // Place the top's station last on the ring
    cfs_ring_station top_station (
        .ring_clk     (ring_clk),
        .ring_reset   (ring_reset),
        .station      (3'd5),
        .in_valid     (chain_return_valid),
        .in_data      (chain_return_data),
        .out_valid    (station_valid),
        .out_data     (station_data),
        .clk          (clk),
        .core_reset   (reset),
        .status       ({10'd0, buffer_states, credit_flag, protocol_flag}),
        .status_clear (status_clear),
        .count        (issue_count),
        .clock_force  (clock_force)
    );

    // Keep STATUS flags and COUNT
    always @(posedge clk) begin
        if (reset) begin
            protocol_flag <= 1'b0;
            credit_flag <= 1'b0;
            issue_count <= 16'd0;
        end else begin
            protocol_flag <= (protocol_flag & !status_clear[0]) | protocol_error;
            credit_flag <= (credit_flag & !status_clear[1]) | credit_error;
            issue_count <= issue_count + {15'd0, issued};
        end
    end

    assign ring_in_ready = in_ready;
    assign chain_valid = in_valid;
    assign chain_data = in_data;
    assign ring_out_valid = out_valid;
    assign ring_out_data = out_data;

endmodule
