// Top event buffer states

module cfs_top_buffers (
    input  wire       clk,
    input  wire       reset,
    input  wire       ev_start,
    input  wire       ev_done,
    input  wire       ev_buffer,
    input  wire [3:0] eoe_valid,
    input  wire [3:0] eoe_event,
    input  wire       release_buffer,
    output wire [3:0] buffer_states,
    output wire       read_buffer,
    output wire       read_readable,
    output wire [1:0] buf_free
);

    localparam [1:0] FREE     = 2'd0;
    localparam [1:0] FILLING  = 2'd1;
    localparam [1:0] FULL     = 2'd2;
    localparam [1:0] READABLE = 2'd3;

    reg  [1:0] state [0:1];
    reg  [3:0] ended [0:1];
    reg        oldest;

    // Step each buffer through its states
    // Every slice's end of event is kept until release, since a dropped
    // event ends in the slices before the encoder reports it done.
    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : buffer
            always @(posedge clk) begin
                if (reset || (release_buffer && oldest == b)) begin
                    ended[b] <= 4'd0;
                end else begin
                    ended[b] <= ended[b] | (eoe_valid & (b ? eoe_event : ~eoe_event));
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    state[b] <= FREE;
                end else if (release_buffer && oldest == b) begin
                    state[b] <= FREE;
                end else if (ev_start && ev_buffer == b) begin
                    state[b] <= FILLING;
                end else if (ev_done && ev_buffer == b) begin
                    state[b] <= FULL;
                end else if (state[b] == FULL && ended[b] == 4'hF) begin
                    state[b] <= READABLE;
                end
            end

            assign buf_free[b] = state[b] == FREE;
        end
    endgenerate

    // Move the read pointer at each release
    always @(posedge clk) begin
        if (reset) begin
            oldest <= 1'b0;
        end else if (release_buffer) begin
            oldest <= !oldest;
        end
    end

    assign buffer_states = {state[1], state[0]};
    assign read_buffer = oldest;
    assign read_readable = state[oldest] == READABLE;

endmodule
