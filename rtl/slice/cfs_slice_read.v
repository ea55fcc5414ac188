// Slice read side

module cfs_slice_read (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,

    input  wire          rq_valid,
    input  wire          rq_setup,
    input  wire          rq_line_start,
    input  wire          rq_event,
    input  wire [3:0]    rq_group,
    input  wire [31:0]   rq_steps,
    output wire          rq_free,
    output wire          rd_ready,
    output wire          setup_done_out,

    input  wire          iss_pop,
    output wire          ga_valid,
    output wire [223:0]  ga_data,

    output reg           setup_valid,
    output reg           setup_event,
    output reg  [3:0]    setup_group,
    input  wire          setup_done,
    output reg  [27:0]   slot_limit,
    output reg  [27:0]   slot_limit_less,
    input  wire [35:0]   decoded_block,
    input  wire [7167:0] slot_data,
    input  wire          line_dropped,

    output wire          spread_error,
    output wire          index_end,
    output wire          busy
);

    genvar b;
    genvar c;
    genvar k;
    genvar s;
    genvar t;

    // Pipeline control: request queue, index stage, check stage
    // Eleven entries: eight requests are in flight, because the top counts a freed entry one
    // cycle late, and three more cover a slice that falls three cycles behind in a line on bank
    // conflicts.
    localparam DEPTH = 11;

    reg  [3:0]       queue_count;
    reg  [DEPTH-1:0] queue_write;
    reg  [DEPTH-1:0] queue_read;
    reg  [DEPTH:0]   head_select;
    reg              index_valid;
    reg              check_valid;
    reg              setup_active;
    wire             head_setup;
    wire             copy;

    wire queue_empty = head_select[DEPTH];
    wire head_valid = rq_valid | ~queue_empty;
    wire check_free = ~check_valid | copy;
    wire index_advance = index_valid & check_free;
    wire index_free = ~index_valid | index_advance;
    wire take_point = head_valid & ~head_setup & ~setup_active & index_free;
    wire start_setup = head_valid & head_setup & ~setup_active & ~index_valid & ~check_valid;
    wire setup_complete = setup_active & setup_done;
    wire pop = take_point | start_setup;

    // Select the head for the next cycle ahead, the top bit for the pin register
    wire [3:0]       next_count = queue_count + {3'd0, rq_valid} - {3'd0, pop};
    wire [DEPTH-1:0] next_read = pop ? {queue_read[DEPTH-2:0], queue_read[DEPTH-1]} : queue_read;
    wire             next_empty = next_count == 4'd0;

    always @(posedge clk) begin
        if (reset) begin
            queue_count <= 4'd0;
            queue_write <= {{(DEPTH-1){1'b0}}, 1'b1};
            queue_read <= {{(DEPTH-1){1'b0}}, 1'b1};
            head_select <= {1'b1, {DEPTH{1'b0}}};
            index_valid <= 1'b0;
            check_valid <= 1'b0;
        end else begin
            queue_count <= next_count;
            if (rq_valid) begin
                queue_write <= {queue_write[DEPTH-2:0], queue_write[DEPTH-1]};
            end
            queue_read <= next_read;
            head_select <= {next_empty, next_read & {DEPTH{~next_empty}}};
            index_valid <= take_point | (index_valid & ~index_advance);
            check_valid <= index_advance | (check_valid & ~copy);
        end
    end

    // Request queue entries, each on its own clock gate
    // Queue and stage registers load through clock gates rather than load
    // muxes, which saves a mux on every bit. Their data needs no reset,
    // since the valid flags above qualify it.
    wire [38:0] arriving = {rq_setup, rq_line_start, rq_event, rq_group, rq_steps};
    wire [38:0] queue_entry [0:DEPTH-1];
    reg  [38:0] head_entries;

    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : request
            wire       entry_clk;
            reg [38:0] entry;

            cfs_clock_gate gate (
                .clk         (clk),
                .enable      (reset | (rq_valid & queue_write[k])),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= arriving;
            end

            assign queue_entry[k] = {39{head_select[k]}} & entry;
        end
    endgenerate

    // Take an entry straight from the pin register when the queue is empty
    integer q;

    always @(*) begin
        head_entries = {39{head_select[DEPTH]}} & arriving;
        for (q = 0; q < DEPTH; q = q + 1)
            head_entries = head_entries | queue_entry[q];
    end

    wire [38:0] head = head_entries;
    wire        head_line_start = head[37];
    wire        head_event = head[36];
    wire [3:0]  head_group = head[35:32];
    wire [31:0] head_steps = head[31:0];

    assign head_setup = head[38];

    // Line setup
    always @(posedge clk) begin
        if (reset) begin
            setup_valid <= 1'b0;
            setup_active <= 1'b0;
        end else begin
            setup_valid <= start_setup;
            setup_active <= start_setup | (setup_active & ~setup_done);
        end
    end

    always @(posedge clk) begin
        if (start_setup) begin
            setup_event <= head_event;
            setup_group <= head_group;
        end
    end

    // Index update, saturating at 512
    // The index and check stages load through enables, not clock gates. Their enables settle late
    // in the cycle, and a gate's enable must arrive before the gate's own early clock edge.
    wire         index_load = reset | take_point;
    reg  [159:0] index;
    reg          index_passed;
    wire [159:0] next_index;
    wire [15:0]  passed;

    generate
        for (c = 0; c < 16; c = c + 1) begin : update
            wire [1:0] step = head_steps[2 * c + 1:2 * c];
            wire [9:0] sum = index[10 * c + 9:10 * c] + {8'd0, step};
            wire [9:0] line_index = {1'b0, head_group, 3'b000, step};

            assign next_index[10 * c + 9:10 * c] = head_line_start ? line_index : (sum[9] ? 10'd512 : sum);
            assign passed[c] = ~head_line_start & ~index[10 * c + 9] & sum[9];
        end
    endgenerate

    always @(posedge clk) begin
        if (index_load) begin
            index <= next_index;
            index_passed <= |passed;
        end
    end

    // Window of each group
    wire [27:0] limit;
    wire [27:0] limit_less;
    wire [15:0] in_window;
    wire [3:0]  group_spread;

    generate
        for (k = 0; k < 4; k = k + 1) begin : group
            cfs_read_group window (
                .index        (index[40 * k + 39:40 * k]),
                .limit        (limit[7 * k + 6:7 * k]),
                .limit_less   (limit_less[7 * k + 6:7 * k]),
                .in_window    (in_window[4 * k + 3:4 * k]),
                .spread       (group_spread[k])
            );
        end
    endgenerate

    // Slot and sample select, one-hot, slot = block mod 4
    wire [63:0]  next_slot;
    wire [127:0] next_sample;

    generate
        for (c = 0; c < 16; c = c + 1) begin : select
            for (s = 0; s < 4; s = s + 1) begin : slot_bit
                assign next_slot[4 * c + s] = index[10 * c + 4:10 * c + 3] == s;
            end

            for (t = 0; t < 8; t = t + 1) begin : sample_bit
                assign next_sample[8 * c + t] = index[10 * c + 2:10 * c] == t;
            end
        end
    endgenerate

    // Check stage, loaded as the point leaves the index stage
    wire         check_load = reset | index_advance | start_setup;
    reg  [63:0]  check_slot;
    reg  [127:0] check_sample;
    reg  [95:0]  check_block;
    reg  [15:0]  check_need;
    reg          check_spread;
    reg          check_passed;

    generate
        for (c = 0; c < 16; c = c + 1) begin : check_block_bits
            always @(posedge clk) begin
                if (check_load)
                    check_block[6 * c + 5:6 * c] <= index[10 * c + 8:10 * c + 3];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (check_load) begin
            check_slot <= next_slot;
            check_sample <= next_sample;
            check_need <= in_window;
            check_spread <= |group_spread;
            check_passed <= index_passed;
        end
    end

    // Slot limits follow the point at the check stage
    // Position q may be decoded into slot q mod 4 while q is below the limit, four positions above
    // the point's lowest block.
    wire [6:0] setup_limit = {1'b0, head_group, 2'b00} + 7'd4;

    always @(posedge clk) begin
        if (check_load) begin
            if (reset) begin
                slot_limit <= {4{7'd4}};
                slot_limit_less <= {4{7'd3}};
            end else if (start_setup) begin
                slot_limit <= {4{setup_limit}};
                slot_limit_less <= {4{setup_limit - 7'd1}};
            end else begin
                slot_limit <= limit;
                slot_limit_less <= limit_less;
            end
        end
    end

    // Ready check against the blocks decoded in each group
    reg  [3:0]  out_count;
    wire        out_room = ~out_count[3] | iss_pop;
    wire [15:0] decoded;

    generate
        for (c = 0; c < 16; c = c + 1) begin : ready
            wire [8:0] written = decoded_block[9 * (c / 4) + 8:9 * (c / 4)];
            wire [1:0] channel = c % 4;

            assign decoded[c] = ~check_need[c] | ({1'b0, check_block[6 * c + 5:6 * c], channel} < written);
        end
    endgenerate

    assign copy = check_valid & (&decoded) & out_room;

    // Copy the samples, zero for ended and out-of-window channels
    wire [223:0] copy_data;

    generate
        for (c = 0; c < 16; c = c + 1) begin : sample
            wire         keep = check_need[c] & ~line_dropped;
            wire [447:0] window_data;

            for (s = 0; s < 4; s = s + 1) begin : slot_data_bits
                assign window_data[112 * s + 111:112 * s] = slot_data[112 * (((c / 4) * 4 + s) * 4 + c % 4) + 111:112 * (((c / 4) * 4 + s) * 4 + c % 4)];
            end

            for (b = 0; b < 14; b = b + 1) begin : bit_select
                wire [3:0] slot_bit;

                for (s = 0; s < 4; s = s + 1) begin : slot_pick
                    wire [7:0] bit_column;

                    for (t = 0; t < 8; t = t + 1) begin : term
                        assign bit_column[t] = window_data[112 * s + 14 * t + b];
                    end

                    assign slot_bit[s] = |(bit_column & check_sample[8 * c + 7:8 * c]);
                end

                assign copy_data[14 * c + b] = keep & (|(slot_bit & check_slot[4 * c + 3:4 * c]));
            end
        end
    endgenerate

    // Output queue entries
    reg  [7:0]   out_write;
    reg  [7:0]   out_read;
    wire [223:0] out_entry [0:7];

    generate
        for (k = 0; k < 8; k = k + 1) begin : output_entry
            reg [223:0] entry;

            always @(posedge clk) begin
                if (reset | (copy & out_write[k]))
                    entry <= copy_data;
            end

            assign out_entry[k] = {224{out_read[k]}} & entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            out_write <= 8'd1;
            out_read <= 8'd1;
            out_count <= 4'd0;
        end else begin
            if (copy) begin
                out_write <= {out_write[6:0], out_write[7]};
            end
            if (iss_pop) begin
                out_read <= {out_read[6:0], out_read[7]};
            end
            out_count <= out_count + {3'd0, copy} - {3'd0, iss_pop};
        end
    end

    assign ga_valid = iss_pop;
    assign ga_data = out_entry[0] | out_entry[1] | out_entry[2] | out_entry[3]
                   | out_entry[4] | out_entry[5] | out_entry[6] | out_entry[7];

    // Pulses
    assign rd_ready = copy;
    assign rq_free = copy | setup_complete;
    assign setup_done_out = setup_complete;
    assign spread_error = copy & check_spread;
    assign index_end = copy & check_passed;

    assign busy = ~queue_empty | index_valid | check_valid | setup_active;

endmodule
