// Top reset synchronizers

module cfs_top_reset (
    input  wire clk,
    input  wire rst_n,
    input  wire ring_clk,
    input  wire ring_rst_n,
    output wire core_reset_partition,
    output wire core_reset,
    output wire ring_reset_partition,
    output wire ring_reset
);

    wire core_running;
    wire ring_running;
    reg  core_stage;
    reg  core_local;
    reg  ring_stage;
    reg  ring_local;

    // Synchronize the reset pins
    cfs_sync2 core_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (rst_n),
        .q     (core_running)
    );

    cfs_sync2 ring_sync (
        .clk   (ring_clk),
        .reset (1'b0),
        .d     (ring_rst_n),
        .q     (ring_running)
    );

    // Delay the top's own reset like a partition pin
    // The partitions register their reset once at the pin, so the top's own
    // logic takes the reset one stage later than the partition outputs and
    // every level leaves reset on the same edge.
    always @(posedge clk) begin
        core_stage <= !core_running;
        core_local <= core_stage;
    end

    always @(posedge ring_clk) begin
        ring_stage <= !ring_running;
        ring_local <= ring_stage;
    end

    assign core_reset_partition = core_stage;
    assign core_reset = core_local;
    assign ring_reset_partition = ring_stage;
    assign ring_reset = ring_local;

endmodule
