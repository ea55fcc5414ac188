// Stream join and residuals

module cfs_enc_join (
    input  wire         clk,
    input  wire         reset,
    input  wire [3:0]   head_valid,
    input  wire [223:0] head_data,
    input  wire [3:0]   head_first,
    output wire         pop,
    input  wire [1:0]   buffer_free,
    input  wire [1:0]   transpose_busy,
    output wire         allocate,
    output wire         allocate_sram,
    output wire         allocate_event,
    output reg          write_valid,
    output reg          write_sram,
    output reg  [4:0]   write_row,
    output reg  [255:0] write_data,
    output reg          start,
    output reg          start_buffer,
    output reg          first_error
);

    reg        active;
    reg        event_buffer;
    reg [10:0] beat;

    wire all_valid = &head_valid;
    wire all_first = &head_first;
    wire any_first = |head_first;

    // A new block position needs the other transpose buffer to be read out
    wire row_zero = (beat[4:0] == 5'd0);
    wire sram_ok = ~row_zero | ~transpose_busy[beat[5]];

    wire begin_event = ~active & all_first & buffer_free[event_buffer] & sram_ok;
    wire discard = ~active & ~all_first;
    wire take = all_valid & ((active & sram_ok) | begin_event);

    assign pop = take | (all_valid & discard);
    assign allocate = take & row_zero;
    assign allocate_sram = beat[5];
    assign allocate_event = event_buffer;

    // Event state
    always @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            event_buffer <= 1'b0;
            beat <= 11'd0;
            start <= 1'b0;
            start_buffer <= 1'b0;
            first_error <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            start <= all_valid & begin_event;
            start_buffer <= event_buffer;
            first_error <= all_valid & (discard | (active & any_first));
            write_valid <= take;
            if (take) begin
                beat <= beat + 11'd1;
                if (beat == 11'd2047) begin
                    active <= 1'b0;
                    event_buffer <= ~event_buffer;
                end else begin
                    active <= 1'b1;
                end
            end
        end
    end

    // Residuals: channel 0 kept, channels 1 to 3 as differences from it
    always @(posedge clk) begin
        write_sram <= beat[5];
        write_row <= beat[4:0];
    end

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : stream
            wire [14:0] channel_0 = {head_data[56*k + 13], head_data[56*k +: 14]};
            wire [14:0] channel_1 = {head_data[56*k + 27], head_data[56*k + 14 +: 14]};
            wire [14:0] channel_2 = {head_data[56*k + 41], head_data[56*k + 28 +: 14]};
            wire [14:0] channel_3 = {head_data[56*k + 55], head_data[56*k + 42 +: 14]};

            always @(posedge clk) begin
                write_data[64*k +: 14] <= channel_0[13:0];
                write_data[64*k + 14 +: 15] <= channel_1 - channel_0;
                write_data[64*k + 29 +: 15] <= channel_2 - channel_0;
                write_data[64*k + 44 +: 15] <= channel_3 - channel_0;
                write_data[64*k + 59 +: 5] <= 5'd0;
            end
        end
    endgenerate

endmodule
