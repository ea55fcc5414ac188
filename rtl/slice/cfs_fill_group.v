// Group fetch engine and word window

module cfs_fill_group #(
    parameter GROUP = 0,
    parameter EVEN_PAIRS = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         setup,
    input  wire [3:0]   setup_group,
    input  wire         started,
    input  wire [6:0]   limit,
    input  wire [6:0]   limit_less,
    output wire         row_request,
    output wire [3:0]   row_wanted,
    input  wire         row_issue,
    input  wire [3:0]   row_issue_group,
    input  wire         row_issue_half,
    input  wire         row_valid,
    input  wire [3:0]   row_group,
    input  wire         row_half,
    input  wire [127:0] row_data,
    output reg  [7:0]   fetch_first,
    output reg  [7:0]   fetch_second,
    output wire [7:0]   fetch_word,
    input  wire         grant_first,
    input  wire         grant_second,
    input  wire [7:0]   arrive,
    input  wire [7:0]   arrive_lap,
    input  wire [511:0] arrive_data,
    output wire         want_one,
    output wire         want_two,
    input  wire [1:0]   grant_count,
    output reg  [191:0] view,
    output reg  [5:0]   view_offset,
    output reg  [3:0]   view_width_first,
    output reg  [3:0]   view_width_second,
    output wire [11:0]  view_tag_first,
    output wire [11:0]  view_tag_second,
    output reg  [3:0]   window_fill,
    output wire         busy
);

    localparam [0:0] HALF = GROUP >= 2;

    // Line state
    reg         need_init;
    reg         init_go;
    reg         ready;

    // Table rows: two slots of 16 widths, slot = G mod 2
    reg  [4:0]  next_row;
    reg  [1:0]  row_loaded;
    reg         row_wait;
    reg  [63:0] widths_even;
    reg  [63:0] widths_odd;

    // Cursor: block counter, word, bit offset, block ends in view bits
    reg  [8:0]  block;
    reg  [7:0]  word;
    reg  [5:0]  offset;
    reg  [7:0]  end_first;
    reg  [8:0]  end_second;
    reg  [3:0]  width_first;
    reg  [3:0]  width_second;

    // Fetch pointer and window
    reg  [8:0]  fetch;
    reg  [511:0] window;
    reg  [7:0]  window_valid;
    reg  [7:0]  window_lap;

    integer i;

    // Capture a table row for this group
    wire        row_take;
    wire [63:0] row_widths;
    wire [13:0] row_address;

    assign row_take = started & row_valid & (row_half == HALF) & (row_group == next_row[3:0]) & ~next_row[4] & ~row_loaded[next_row[0]];
    assign row_address = row_data[13:0];

    genvar k;
    genvar c;
    generate
        for (k = 0; k < 4; k = k + 1) begin : row_position
            for (c = 0; c < 4; c = c + 1) begin : row_channel
                assign row_widths[16*k+4*c+3:16*k+4*c] = row_data[32*c+14+4*k+3:32*c+14+4*k];
            end
        end
    endgenerate

    // Request the next row once its slot is free
    wire        row_match;

    assign row_request = started & ~next_row[4] & ~row_loaded[next_row[0]] & ~row_wait;
    assign row_wanted = next_row[3:0];
    assign row_match = row_issue & (row_issue_half == HALF) & (row_issue_group == next_row[3:0]) & ~next_row[4] & ~row_loaded[next_row[0]];

    // Register the widths two and three blocks ahead
    // They are looked up a cycle early for every cursor step, so a row counts as loaded only from the
    // cycle after it arrived.
    wire [8:0]  block_two;
    wire [8:0]  block_three;
    wire [8:0]  block_four;
    wire [8:0]  block_five;
    wire [3:0]  width_at_two;
    wire [3:0]  width_at_three;
    wire [3:0]  width_at_four;
    wire [3:0]  width_at_five;
    reg  [3:0]  width_two;
    reg  [3:0]  width_three;
    reg  [1:0]  row_settled;
    wire        row_ok_two;
    wire        row_ok_three;

    assign block_two = block + 9'd2;
    assign block_three = block + 9'd3;
    assign block_four = block + 9'd4;
    assign block_five = block + 9'd5;
    assign width_at_two = block_two[4] ? widths_odd[4*block_two[3:0]+:4] : widths_even[4*block_two[3:0]+:4];
    assign width_at_three = block_three[4] ? widths_odd[4*block_three[3:0]+:4] : widths_even[4*block_three[3:0]+:4];
    assign width_at_four = block_four[4] ? widths_odd[4*block_four[3:0]+:4] : widths_even[4*block_four[3:0]+:4];
    assign width_at_five = block_five[4] ? widths_odd[4*block_five[3:0]+:4] : widths_even[4*block_five[3:0]+:4];
    assign row_ok_two = (row_loaded[block_two[4]] & row_settled[block_two[4]]) | block_two[8];
    assign row_ok_three = (row_loaded[block_three[4]] & row_settled[block_three[4]]) | block_three[8];

    // Check the window words that the next two blocks touch
    // An entry counts only while its lap bit (word bit 3) matches the word the cursor expects there,
    // so entries are never cleared when the cursor passes them.
    wire [7:0]  entry_ok;
    wire [2:0]  view_ok;
    wire [1:0]  need_first;
    wire [2:0]  need_second;
    wire        fits_first;
    wire        fits_second;

    generate
        for (k = 0; k < 8; k = k + 1) begin : entry
            assign entry_ok[k] = window_valid[k] & (window_lap[k] == (word[3] ^ (k < word[2:0])));
        end
    endgenerate

    // Check the entries from the cursor word on
    wire [15:0]  entry_twice;
    wire [15:0]  entry_turned;

    assign entry_twice = {entry_ok, entry_ok};
    assign entry_turned = entry_twice >> word[2:0];
    assign view_ok = entry_turned[2:0];

    // Rotate the window so that the cursor word comes first, largest step first
    wire [383:0] turn_four;
    wire [255:0] turn_two;
    wire [191:0] turn_one;

    generate
        for (k = 0; k < 6; k = k + 1) begin : rotate_four
            assign turn_four[64*k+63:64*k] = word[2] ? window[64*((k+4)%8)+63:64*((k+4)%8)] : window[64*k+63:64*k];
        end
    endgenerate

    assign turn_two = word[1] ? turn_four[383:128] : turn_four[255:0];
    assign turn_one = word[0] ? turn_two[255:64] : turn_two[191:0];

    assign need_first = end_first[7:6] + {1'b0, |end_first[5:0]};
    assign need_second = end_second[8:6] + {2'b00, |end_second[5:0]};
    assign fits_first = view_ok[0] & ((need_first < 2'd2) | view_ok[1]) & ((need_first < 2'd3) | view_ok[2]);
    assign fits_second = (end_second <= 9'd192) & view_ok[0] & ((need_second < 3'd2) | view_ok[1]) & ((need_second < 3'd3) | view_ok[2]);

    // Keep decode inside the slots that the read side has released
    wire [6:0]  position;
    wire        room_first;
    wire        room_second;

    assign position = block[8:2];
    assign room_first = position < limit;
    assign room_second = (block[1:0] == 2'd3) ? (position < limit_less) : room_first;

    assign want_one = ready & fits_first & room_first & row_ok_two;
    // With three pairs or more, two blocks start at an even channel, so a pair never swaps them.
    // Fewer pairs take two blocks from any channel, since a single decoder often leaves the cursor odd.
    assign want_two = want_one & ~((EVEN_PAIRS == 1) & block[0]) & fits_second & room_second & row_ok_three;

    // Hold the view of the cursor for a decoder granted now
    // The decoder reads it in the next cycle through its registered group select, which keeps
    // the allocation off the view bits and the wide rotation off the alignment shift.
    wire [8:0]  block_one;
    reg  [7:0]  view_block_first;
    reg  [7:1]  view_block_second;

    assign block_one = block + 9'd1;

    always @(posedge clk) begin
        if (want_one) begin
            view <= turn_one;
            view_offset <= offset;
            view_width_first <= width_first;
            view_width_second <= width_second;
            view_block_first <= block[7:0];
            view_block_second <= block_one[7:1];
        end
    end

    // Describe the two blocks for the decoders, slot = position mod 4
    // Only the block numbers are registered. The slot repeats the low position bits, the group is
    // fixed, and the second block has the other channel parity.
    assign view_tag_first = {view_block_first[7:2], view_block_first[3:2], view_block_first[1:0], GROUP[1:0]};
    assign view_tag_second = {view_block_second[7:2], view_block_second[3:2], view_block_second[1], ~view_block_first[0], GROUP[1:0]};

    // Advance by one block
    wire [7:0]  one_end_first;
    wire [8:0]  one_end_second;

    assign one_end_first = {2'b00, end_first[5:0]} + {1'b0, width_second, 3'b100};
    assign one_end_second = {1'b0, one_end_first} + {2'b00, width_two, 3'b100};

    // Advance by two blocks, also used once to start the cursor
    wire [4:0]  pair_widths;
    wire [7:0]  two_end_first;
    wire [8:0]  two_end_second;

    assign pair_widths = {1'b0, width_two} + {1'b0, width_three} + 5'd1;
    assign two_end_first = {2'b00, end_second[5:0]} + {1'b0, width_two, 3'b100};
    assign two_end_second = {3'b000, end_second[5:0]} + {1'b0, pair_widths, 3'b000};

    wire        step_one;
    wire        step_two;
    wire [8:0]  block_next;

    assign step_one = ready & (grant_count == 2'd1);
    assign step_two = init_go | (ready & (grant_count == 2'd2));
    assign block_next = step_two ? block_two : block_one;

    // Look up the widths for the next cursor, or take them from the first row
    always @(posedge clk) begin
        if (row_take & need_init) begin
            width_two <= row_widths[3:0];
            width_three <= row_widths[7:4];
        end else if (step_two) begin
            width_two <= width_at_four;
            width_three <= width_at_five;
        end else if (step_one) begin
            width_two <= width_at_three;
            width_three <= width_at_four;
        end else begin
            width_two <= width_at_two;
            width_three <= width_at_three;
        end
    end

    // Fetch words in order while the window has room
    // The requests are registered and follow the fetch pointer and cursor word of the next cycle.
    // Both depend on late grants, so the room is checked for every outcome and the grants pick one.
    wire [8:0]  word_step_one;
    wire [8:0]  word_step_two;
    wire [8:0]  ahead [0:2];
    wire        fetch_allowed;
    reg  [8:0]  first_room;
    reg  [8:0]  second_room;
    reg  [1:0]  cursor_step;
    reg  [1:0]  fetch_step;
    reg         first_next;
    reg         second_next;
    reg  [2:0]  bank_next;
    integer     a;
    integer     f;

    assign word_step_one = {1'b0, word} + {7'd0, end_first[7:6]};
    assign word_step_two = {1'b0, word} + {6'd0, end_second[8:6]};
    assign ahead[0] = fetch - {1'b0, word};
    assign ahead[1] = fetch - word_step_one;
    assign ahead[2] = fetch - word_step_two;
    assign fetch_allowed = started & ~need_init & ~(ready & block[8]);
    assign fetch_word = fetch[7:0];

    always @(*) begin
        for (a = 0; a < 3; a = a + 1) begin
            for (f = 0; f < 3; f = f + 1) begin
                first_room[3*a+f] = (fetch < 9'd256 - f[8:0]) & (ahead[a] < 9'd8 - f[8:0]);
                second_room[3*a+f] = (fetch < 9'd255 - f[8:0]) & (ahead[a] < 9'd7 - f[8:0]);
            end
        end
        cursor_step = step_two ? 2'd2 : step_one ? 2'd1 : 2'd0;
        fetch_step = (grant_first & grant_second) ? 2'd2 : grant_first ? 2'd1 : 2'd0;
        if (row_take & need_init) begin
            first_next = 1'b1;
            second_next = row_address[13:6] != 8'd255;
            bank_next = row_address[8:6] + {GROUP[1:0], 1'b0};
        end else begin
            first_next = fetch_allowed & first_room[3*cursor_step+fetch_step];
            second_next = fetch_allowed & second_room[3*cursor_step+fetch_step];
            bank_next = fetch[2:0] + {GROUP[1:0], 1'b0} + {1'b0, fetch_step};
        end
    end

    // Request by bank, so that the arbiter needs no address compare
    always @(posedge clk) begin
        if (reset | setup) begin
            fetch_first <= 8'd0;
            fetch_second <= 8'd0;
        end else begin
            fetch_first <= {8{first_next}} & (8'd1 << bank_next);
            fetch_second <= {8{second_next}} & (8'd1 << (bank_next + 3'd1));
        end
    end

    // Words fetched or asked for from the cursor word on, for the bank arbiter's order
    always @(posedge clk) begin
        if (reset | setup)
            window_fill <= 4'd0;
        else
            window_fill <= (ahead[0][8:4] != 5'd0) ? 4'd15 : ahead[0][3:0];
    end

    assign busy = started & (need_init | init_go | row_request | row_wait | (|fetch_first) | want_one);

    // Line and row state
    always @(posedge clk) begin
        if (reset) begin
            need_init <= 1'b0;
            init_go <= 1'b0;
            ready <= 1'b0;
            next_row <= 5'd0;
            row_loaded <= 2'b00;
            row_settled <= 2'b00;
            row_wait <= 1'b0;
        end else if (setup) begin
            need_init <= 1'b1;
            init_go <= 1'b0;
            ready <= 1'b0;
            next_row <= {1'b0, setup_group};
            row_loaded <= 2'b00;
            row_settled <= 2'b00;
            row_wait <= 1'b0;
        end else begin
            init_go <= row_take & need_init;
            row_settled <= row_loaded;
            if (row_take)
                need_init <= 1'b0;
            if (init_go)
                ready <= 1'b1;
            if (row_take)
                next_row <= next_row + 5'd1;
            if (row_take)
                row_wait <= 1'b0;
            else if (row_match)
                row_wait <= 1'b1;
            if (row_take)
                row_loaded[next_row[0]] <= 1'b1;
            if ((step_one | (ready & step_two)) & (block_next[8:4] != block[8:4]))
                row_loaded[block[4]] <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (row_take & ~next_row[0])
            widths_even <= row_widths;
        if (row_take & next_row[0])
            widths_odd <= row_widths;
    end

    // Cursor
    always @(posedge clk) begin
        if (row_take & need_init) begin
            block <= {next_row[3:0], 4'd0} - 9'd2;
            word <= row_address[13:6];
            end_second <= {3'b000, row_address[5:0]};
        end else if (step_one) begin
            block <= block_one;
            word <= word + {6'd0, end_first[7:6]};
            offset <= end_first[5:0];
            end_first <= one_end_first;
            end_second <= one_end_second;
            width_first <= width_second;
            width_second <= width_two;
        end else if (step_two) begin
            block <= block_two;
            word <= word + {5'd0, end_second[8:6]};
            offset <= end_second[5:0];
            end_first <= two_end_first;
            end_second <= two_end_second;
            width_first <= width_two;
            width_second <= width_three;
        end
    end

    // Fetch pointer
    always @(posedge clk) begin
        if (row_take & need_init)
            fetch <= {1'b0, row_address[13:6]};
        else if (grant_first)
            fetch <= fetch + {7'd0, grant_second, ~grant_second};
    end

    // Window
    always @(posedge clk) begin
        if (reset | setup)
            window_valid <= 8'd0;
        else
            window_valid <= window_valid | arrive;
    end

    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            if (arrive[i]) begin
                window[64*i+:64] <= arrive_data[64*i+:64];
                window_lap[i] <= arrive_lap[i];
            end
        end
    end

endmodule
