// Lane token issue

module cfs_enc_issue (
    input  wire         clk,
    input  wire         reset,
    input  wire [1:0]   full,
    input  wire [943:0] set_data,
    input  wire [31:0]  set_width,
    input  wire [17:0]  set_label,
    output wire [1:0]   release_set,
    input  wire [1:0]   dropped,
    input  wire         finish_go,
    input  wire         advance,
    output wire         overflow,
    output wire         overflow_event,
    output wire         at_end,
    output wire         token_valid,
    output reg  [1:0]   token_kind,
    output reg  [1:0]   token_group,
    output reg          token_event,
    output reg          token_fresh,
    output reg  [3:0]   token_width,
    output reg  [5:0]   token_offset,
    output reg  [1:0]   token_words,
    output reg  [7:0]   token_address,
    output reg  [119:0] token_values,
    output wire         busy
);

    localparam BLOCKS = 2'd0;
    localparam FLUSH = 2'd1;
    localparam TABLE = 2'd2;
    localparam FINISH = 2'd3;

    localparam KIND_BLOCK = 2'd0;
    localparam KIND_TABLE = 2'd1;
    localparam KIND_END = 2'd2;
    localparam KIND_FLUSH = 2'd3;

    reg [1:0]  phase;
    reg        half;
    reg [1:0]  channel;
    reg [2:0]  step;
    reg        event_id;
    reg [3:0]  line_group;
    reg [14:0] position [0:3];
    reg [29:0] entry [0:15];

    // Set at the head of the lane
    wire [8:0]  label = half ? set_label[17:9] : set_label[8:0];
    wire        set_event = label[8];
    wire [5:0]  set_position = label[7:2];
    wire [1:0]  set_group = label[1:0];
    wire [15:0] widths = half ? set_width[31:16] : set_width[15:0];
    wire [3:0]  width = widths[4*channel +: 4];

    // Place the block in its group's stream
    wire        fresh = (set_position == 6'd0) & (channel == 2'd0);
    wire [14:0] base = fresh ? 15'd0 : position[set_group];
    wire [6:0]  length = {width, 3'b100};
    wire [14:0] next = base + {8'd0, length};
    wire        over = next[14] & (|next[13:0]);
    wire [7:0]  span = {2'b00, base[5:0]} + {1'b0, length};

    wire set_ready = (phase == BLOCKS) & full[half];
    wire set_dropped = dropped[set_event];
    wire block = set_ready & ~set_dropped & advance;
    wire set_end = set_ready & (set_dropped | (block & (channel == 2'd3)));
    wire line_end = set_end & (set_group == 2'd3) & (set_position[1:0] == 2'd3);
    wire event_end = (set_position == 6'd63);

    // A block past the end of its stream is dropped one stage later, and every
    // later block of that stream is past the end too
    reg token_over;
    reg token_ready;

    assign overflow = token_ready & token_over & advance;
    assign overflow_event = token_event;
    assign release_set = {set_end & half, set_end & ~half};

    // Closing tokens: last partial words, line-offset words, end of event
    wire        current_dropped = dropped[event_id];
    wire [14:0] flush_position = position[step[1:0]];
    wire        flush_needed = (flush_position[5:0] != 6'd0);
    wire        flush_step = (phase == FLUSH) & ~current_dropped & (~flush_needed | advance);
    wire        flush = flush_step & flush_needed;
    wire        table_word = (phase == TABLE) & ~current_dropped & advance;
    wire        finish = (phase == FINISH) & finish_go & advance;
    wire        last_line = (line_group == 4'd15);

    assign at_end = (phase == FINISH);

    always @(posedge clk) begin
        if (reset) begin
            phase <= BLOCKS;
            half <= 1'b0;
            channel <= 2'd0;
            step <= 3'd0;
            event_id <= 1'b0;
            line_group <= 4'd0;
        end else begin
            case (phase)
                BLOCKS: begin
                    if (set_end) begin
                        half <= ~half;
                        channel <= 2'd0;
                        event_id <= set_event;
                        line_group <= set_position[5:2];
                        step <= 3'd0;
                        if (line_end) begin
                            if (set_dropped)
                                phase <= event_end ? FINISH : BLOCKS;
                            else
                                phase <= event_end ? FLUSH : TABLE;
                        end
                    end else if (block) begin
                        channel <= channel + 2'd1;
                    end
                end
                FLUSH: begin
                    if (current_dropped) begin
                        phase <= FINISH;
                    end else if (flush_step) begin
                        step <= step + 3'd1;
                        if (step == 3'd3) begin
                            step <= 3'd0;
                            phase <= TABLE;
                        end
                    end
                end
                TABLE: begin
                    if (current_dropped) begin
                        phase <= last_line ? FINISH : BLOCKS;
                    end else if (table_word) begin
                        step <= step + 3'd1;
                        if (step == 3'd7)
                            phase <= last_line ? FINISH : BLOCKS;
                    end
                end
                default: begin
                    if (finish)
                        phase <= BLOCKS;
                end
            endcase
        end
    end

    // Stream positions and line-offset entries, written without waiting for the
    // overflow check because a block that is not sent leaves its event dropped
    wire [3:0] entry_index = {set_group, channel};
    wire       block_step = set_ready & advance;

    always @(posedge clk) begin
        if (block_step) begin
            position[set_group] <= next;
            if (set_position[1:0] == 2'd0)
                entry[entry_index][13:0] <= base[13:0];
            case (set_position[1:0])
                2'd0: entry[entry_index][17:14] <= width;
                2'd1: entry[entry_index][21:18] <= width;
                2'd2: entry[entry_index][25:22] <= width;
                default: entry[entry_index][29:26] <= width;
            endcase
        end
    end

    // Values of the block's channel, sample 0 first
    wire [119:0] values;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : sample
            wire [58:0] row = half ? set_data[59*(s + 8) +: 59] : set_data[59*s +: 59];
            assign values[15*s +: 15] = (channel == 2'd0) ? {row[13], row[13:0]} :
                                        (channel == 2'd1) ? row[28:14] :
                                        (channel == 2'd2) ? row[43:29] : row[58:44];
        end
    endgenerate

    wire [63:0] table_data = {2'b00, entry[{step, 1'b1}], 2'b00, entry[{step, 1'b0}]};

    // Token register

    always @(posedge clk) begin
        if (reset)
            token_ready <= 1'b0;
        else if (advance)
            token_ready <= block | flush | table_word | finish;
        if (block_step) begin
            token_kind <= KIND_BLOCK;
            token_over <= over;
            token_fresh <= fresh;
            token_words <= span[7:6];
            token_group <= set_group;
            token_event <= set_event;
            token_width <= width;
            token_offset <= base[5:0];
            token_address <= base[13:6];
            token_values <= values;
        end else if (advance & (phase != BLOCKS)) begin
            token_over <= 1'b0;
            token_kind <= flush ? KIND_FLUSH : (table_word ? KIND_TABLE : KIND_END);
            token_group <= step[1:0];
            token_event <= event_id;
            token_width <= 4'd15;
            token_offset <= 6'd0;
            token_address <= flush ? flush_position[13:6] : {1'b0, line_group, step};
            token_values <= {56'd0, finish ? {63'd0, current_dropped} : table_data};
        end
    end

    assign token_valid = token_ready & ~token_over;
    assign busy = (phase != BLOCKS) | token_ready;

endmodule
