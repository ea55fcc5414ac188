// Event end, overflow and status

module cfs_enc_control (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,
    input  wire        start_buffer,
    input  wire        first_error,
    input  wire [3:0]  overflow,
    input  wire [3:0]  overflow_event,
    input  wire [3:0]  at_end,
    output reg  [1:0]  dropped,
    output reg         finish_go,
    output reg         event_start,
    output reg         event_done,
    output reg         event_dropped,
    output reg         event_buffer,
    input  wire [1:0]  status_clear,
    output reg  [1:0]  status,
    output reg  [15:0] count,
    output wire        busy
);

    reg done_pending;
    reg done_buffer;

    // An overflow in any lane drops the event in every lane
    wire [1:0] hit;

    assign hit[0] = |(overflow & ~overflow_event);
    assign hit[1] = |(overflow & overflow_event);

    wire [1:0] new_drop = hit & ~dropped;

    // End of event once every lane has reached it
    wire all_ended = &at_end;
    wire none_ended = ~(|at_end);
    wire done = finish_go & none_ended;

    always @(posedge clk) begin
        if (reset) begin
            dropped <= 2'd0;
            finish_go <= 1'b0;
            done_pending <= 1'b0;
            done_buffer <= 1'b0;
            event_start <= 1'b0;
            event_done <= 1'b0;
            event_dropped <= 1'b0;
            event_buffer <= 1'b0;
            status <= 2'd0;
            count <= 16'd0;
        end else begin
            dropped <= (dropped | hit) & ~({start & start_buffer, start & ~start_buffer});
            if (all_ended)
                finish_go <= 1'b1;
            else if (done)
                finish_go <= 1'b0;

            // A start and a done share the buffer output, so the done waits a cycle
            event_start <= start;
            event_done <= ~start & (done_pending | done);
            event_dropped <= dropped[done_buffer];
            event_buffer <= start ? start_buffer : done_buffer;
            if (start)
                done_pending <= done_pending | done;
            else
                done_pending <= 1'b0;
            if (~start & (done_pending | done))
                done_buffer <= ~done_buffer;

            status <= (status & ~status_clear) | {first_error, |new_drop};
            if (|new_drop)
                count <= count + 16'd1;
        end
    end

    assign busy = finish_go | done_pending | event_start | event_done | (|status_clear);

endmodule
