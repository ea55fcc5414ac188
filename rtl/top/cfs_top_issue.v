// Top issue control

module cfs_top_issue (
    input  wire       clk,
    input  wire       reset,
    input  wire [3:0] rd_ready,
    input  wire       accepted,
    input  wire       accepted_release,
    output wire       iss_pop,
    output wire       issued,
    output wire       release_buffer,
    output wire       release_pending
);

    reg  [3:0] ready_count [0:3];
    reg  [4:0] in_flight;
    reg        pending;
    reg        pop;
    reg  [3:0] arrived;

    wire [3:0] point_ready;
    wire       issue;

    // Register the slices' ready reports
    // The far slices' rd_ready pins are 400 um from the issue logic, so a ready
    // point is counted one cycle after it arrives, which adds one cycle of latency.
    always @(posedge clk) begin
        if (reset) begin
            arrived <= 4'd0;
        end else begin
            arrived <= rd_ready;
        end
    end

    // Issue once every slice holds a ready point
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : slice_ready
            assign point_ready[k] = ready_count[k] != 4'd0 || arrived[k];

            always @(posedge clk) begin
                if (reset) begin
                    ready_count[k] <= 4'd0;
                end else begin
                    ready_count[k] <= ready_count[k] + {3'd0, arrived[k]} - {3'd0, issue};
                end
            end
        end
    endgenerate

    assign issue = &point_ready;

    always @(posedge clk) begin
        if (reset) begin
            pop <= 1'b0;
        end else begin
            pop <= issue;
        end
    end

    // Release the buffer when its last point issues
    // No point is accepted after a release until the release has issued, so
    // the release point is the last one in flight.
    always @(posedge clk) begin
        if (reset) begin
            in_flight <= 5'd0;
        end else begin
            in_flight <= in_flight + {4'd0, accepted} - {4'd0, issue};
        end
    end

    assign release_buffer = issue && pending && in_flight == 5'd1;

    always @(posedge clk) begin
        if (reset || release_buffer) begin
            pending <= 1'b0;
        end else if (accepted_release) begin
            pending <= 1'b1;
        end
    end

    assign iss_pop = pop;
    assign issued = issue;
    assign release_pending = pending;

endmodule
