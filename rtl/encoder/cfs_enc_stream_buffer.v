// Stream input buffer

module cfs_enc_stream_buffer (
    input  wire        clk,
    input  wire        reset,
    input  wire        beat_valid,
    input  wire [55:0] beat_data,
    input  wire        beat_first,
    input  wire        ready,
    output wire        ready_next,
    output wire        head_valid,
    output wire [55:0] head_data,
    output wire        head_first,
    input  wire        pop,
    output wire        busy
);

    reg  [56:0] entry [0:1];
    reg  [1:0]  count;
    reg         read_index;
    reg         write_index;

    wire stored = (count != 2'd0);

    // Take the head from the buffer, or straight from the pin register when empty
    assign head_valid = stored | beat_valid;
    assign head_data = stored ? entry[read_index][55:0] : beat_data;
    assign head_first = stored ? entry[read_index][56] : beat_first;

    wire bypass = pop & ~stored;
    wire write = beat_valid & ~bypass;
    wire [1:0] count_next = count + {1'b0, beat_valid} - {1'b0, pop};

    always @(posedge clk) begin
        if (reset) begin
            count <= 2'd0;
            read_index <= 1'b0;
            write_index <= 1'b0;
        end else begin
            count <= count_next;
            if (write)
                write_index <= ~write_index;
            if (pop & stored)
                read_index <= ~read_index;
        end
        // Writing a bypassed beat is harmless, since the buffer is empty then
        if (beat_valid)
            entry[write_index] <= {beat_first, beat_data};
    end

    // Leave room for the beat that may be accepted while ready is high
    assign ready_next = (count_next == 2'd0) | ((count_next == 2'd1) & ~ready);

    assign busy = stored;

endmodule
