// Lane packer

module cfs_enc_lane (
    input  wire        clk,
    input  wire        reset,
    input  wire        row_valid,
    input  wire [58:0] row_data,
    input  wire [2:0]  row_sample,
    input  wire        row_event,
    input  wire [5:0]  row_position,
    input  wire [1:0]  row_group,
    output wire [1:0]  full,
    input  wire [1:0]  dropped,
    input  wire        finish_go,
    output wire        overflow,
    output wire        overflow_event,
    output wire        at_end,
    output wire        link_valid,
    output wire [76:0] link_word,
    output wire        busy
);

    // Collect eight rows of a group
    wire [1:0]   release_set;
    wire [943:0] set_data;
    wire [31:0]  set_width;
    wire [17:0]  set_label;

    cfs_enc_collect collect (
        .clk          (clk),
        .reset        (reset),
        .row_valid    (row_valid),
        .row_data     (row_data),
        .row_sample   (row_sample),
        .row_event    (row_event),
        .row_position (row_position),
        .row_group    (row_group),
        .release_set  (release_set),
        .full         (full),
        .set_data     (set_data),
        .set_width    (set_width),
        .set_label    (set_label)
    );

    // Issue blocks and closing words
    wire         advance;
    wire         token_valid;
    wire [1:0]   token_kind;
    wire [1:0]   token_group;
    wire         token_event;
    wire         token_fresh;
    wire [3:0]   token_width;
    wire [5:0]   token_offset;
    wire [1:0]   token_words;
    wire [7:0]   token_address;
    wire [119:0] token_values;
    wire         issue_busy;

    cfs_enc_issue issue (
        .clk            (clk),
        .reset          (reset),
        .full           (full),
        .set_data       (set_data),
        .set_width      (set_width),
        .set_label      (set_label),
        .release_set    (release_set),
        .dropped        (dropped),
        .finish_go      (finish_go),
        .advance        (advance),
        .overflow       (overflow),
        .overflow_event (overflow_event),
        .at_end         (at_end),
        .token_valid    (token_valid),
        .token_kind     (token_kind),
        .token_group    (token_group),
        .token_event    (token_event),
        .token_fresh    (token_fresh),
        .token_width    (token_width),
        .token_offset   (token_offset),
        .token_words    (token_words),
        .token_address  (token_address),
        .token_values   (token_values),
        .busy           (issue_busy)
    );

    // Place the fields of the block at the stream's bit position
    wire         placed_valid;
    wire [1:0]   placed_kind;
    wire [1:0]   placed_group;
    wire         placed_event;
    wire         placed_fresh;
    wire [1:0]   placed_words;
    wire [7:0]   placed_address;
    wire [187:0] placed_bits;
    wire         place_busy;

    cfs_enc_place place (
        .clk         (clk),
        .reset       (reset),
        .advance     (advance),
        .in_valid    (token_valid),
        .in_kind     (token_kind),
        .in_group    (token_group),
        .in_event    (token_event),
        .in_fresh    (token_fresh),
        .in_width    (token_width),
        .in_offset   (token_offset),
        .in_words    (token_words),
        .in_address  (token_address),
        .in_values   (token_values),
        .out_valid   (placed_valid),
        .out_kind    (placed_kind),
        .out_group   (placed_group),
        .out_event   (placed_event),
        .out_fresh   (placed_fresh),
        .out_words   (placed_words),
        .out_address (placed_address),
        .out_bits    (placed_bits),
        .busy        (place_busy)
    );

    // Merge into the group's words, one word a cycle to the link
    cfs_enc_merge merge (
        .clk        (clk),
        .reset      (reset),
        .in_valid   (placed_valid),
        .in_kind    (placed_kind),
        .in_group   (placed_group),
        .in_event   (placed_event),
        .in_fresh   (placed_fresh),
        .in_words   (placed_words),
        .in_address (placed_address),
        .in_bits    (placed_bits),
        .advance    (advance),
        .link_valid (link_valid),
        .link_word  (link_word)
    );

    assign busy = (|full) | issue_busy | place_busy;

endmodule
