// Slice fill side

module cfs_slice_fill #(
    parameter DECODERS = 5
) (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire          clock_force,
    input  wire          wl_valid,
    input  wire [1:0]    wl_kind,
    input  wire          wl_event,
    input  wire [1:0]    wl_group,
    input  wire [7:0]    wl_addr,
    input  wire [63:0]   wl_data,
    output wire          eoe_valid,
    output wire          eoe_event,
    output wire          eoe_dropped,
    input  wire          setup_valid,
    input  wire          setup_event,
    input  wire [3:0]    setup_group,
    output wire          setup_done,
    input  wire [27:0]   slot_limit,
    input  wire [27:0]   slot_limit_less,
    output wire [35:0]   decoded_block,
    output wire [7167:0] slot_data,
    output wire          line_dropped,
    output wire          busy
);

    genvar j;
    genvar b;
    genvar d;

    // Write link
    wire [7:0]   stream_write;
    wire [7:0]   stream_row;
    wire         table_write;
    wire [5:0]   table_row;
    wire [255:0] table_data;
    wire [1:0]   dropped;

    cfs_fill_write write_link (
        .clk          (clk),
        .reset        (reset),
        .wl_valid     (wl_valid),
        .wl_kind      (wl_kind),
        .wl_event     (wl_event),
        .wl_group     (wl_group),
        .wl_addr      (wl_addr),
        .wl_data      (wl_data),
        .stream_write (stream_write),
        .stream_row   (stream_row),
        .table_write  (table_write),
        .table_row    (table_row),
        .table_data   (table_data),
        .eoe_valid    (eoe_valid),
        .eoe_event    (eoe_event),
        .eoe_dropped  (eoe_dropped),
        .dropped      (dropped)
    );

    // Line setup
    // The group engines share line_started, since every engine starts on the same setup.
    reg          line_event;
    reg  [3:0]   line_group;
    reg          line_drop;
    reg          line_started;
    reg          setup_pending;
    reg          setup_finish;
    wire         setup_dropped;
    wire [3:0]   reached;

    assign setup_dropped = setup_event ? dropped[1] : dropped[0];

    always @(posedge clk) begin
        if (reset) begin
            line_event <= 1'b0;
            line_group <= 4'd0;
            line_drop <= 1'b0;
            line_started <= 1'b0;
            setup_pending <= 1'b0;
            setup_finish <= 1'b0;
        end else if (setup_valid) begin
            line_event <= setup_event;
            line_group <= setup_group;
            line_drop <= setup_dropped;
            line_started <= ~setup_dropped;
            setup_pending <= ~setup_dropped;
            setup_finish <= setup_dropped;
        end else begin
            setup_finish <= setup_pending & (&reached);
            if (&reached)
                setup_pending <= 1'b0;
        end
    end

    assign setup_done = setup_finish;
    assign line_dropped = line_drop;

    // Setup ends once every group has decoded the start group's positions
    generate
        for (j = 0; j < 4; j = j + 1) begin : setup_reach
            assign reached[j] = decoded_block[9*j+8:9*j+2] >= {1'b0, line_group, 2'b11};
        end
    endgenerate

    // Table port
    wire         table_access;
    wire [5:0]   table_address;
    wire [255:0] table_read_data;
    wire [3:0]   row_request;
    wire [15:0]  row_wanted;
    wire         row_issue;
    wire [3:0]   row_issue_group;
    wire         row_issue_half;
    wire         row_valid;
    wire [3:0]   row_group;
    wire         row_half;
    wire         rows_busy;

    cfs_fill_rows rows (
        .clk             (clk),
        .reset           (reset),
        .flush           (setup_valid),
        .line_event      (line_event),
        .table_write     (table_write),
        .table_row       (table_row),
        .row_request     (row_request),
        .row_wanted      (row_wanted),
        .table_access    (table_access),
        .table_address   (table_address),
        .row_issue       (row_issue),
        .row_issue_group (row_issue_group),
        .row_issue_half  (row_issue_half),
        .row_valid       (row_valid),
        .row_group       (row_group),
        .row_half        (row_half),
        .busy            (rows_busy)
    );

    cfs_fill_table offsets (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .clock_force (clock_force),
        .access      (table_access),
        .write       (table_write),
        .address     (table_address),
        .write_data  (table_data),
        .read_data   (table_read_data)
    );

    // Banks and arbiter
    wire [31:0]  fetch_first;
    wire [31:0]  fetch_second;
    wire [31:0]  fetch_word;
    wire [3:0]   grant_first;
    wire [3:0]   grant_second;
    wire [7:0]   bank_access;
    wire [7:0]   bank_request;
    wire [7:0]   bank_write;
    wire [63:0]  bank_row;
    wire [511:0] bank_data;
    wire [7:0]   arrive_valid;
    wire [15:0]  arrive_group;
    wire [7:0]   arrive_lap;
    wire         arbiter_busy;
    wire [15:0]  window_fill;

    cfs_fill_arbiter arbiter (
        .clk            (clk),
        .reset          (reset),
        .flush          (setup_valid),
        .line_event     (line_event),
        .stream_write   (stream_write),
        .stream_row     (stream_row),
        .first_request  (fetch_first),
        .second_request (fetch_second),
        .window_fill    (window_fill),
        .request_word   (fetch_word),
        .grant_first    (grant_first),
        .grant_second   (grant_second),
        .bank_access    (bank_access),
        .bank_request   (bank_request),
        .bank_write     (bank_write),
        .bank_row       (bank_row),
        .arrive_valid   (arrive_valid),
        .arrive_group   (arrive_group),
        .arrive_lap     (arrive_lap),
        .busy           (arbiter_busy)
    );

    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            cfs_fill_bank storage (
                .clk         (clk),
                .reset       (reset),
                .scan_en     (scan_en),
                .clock_force (clock_force),
                .access      (bank_access[b]),
                .request     (bank_request[b]),
                .write       (bank_write[b]),
                .address     (bank_row[8*b+7:8*b]),
                .write_data  (wl_data),
                .read_data   (bank_data[64*b+63:64*b])
            );
        end
    endgenerate

    // Group fetch engines
    // With three pairs or more, a pair starts only at an even channel
    localparam EVEN_PAIRS = (DECODERS >= 7) ? 1 : 0;

    wire [3:0]   want_one;
    wire [3:0]   want_two;
    wire [7:0]   grant_count;
    wire [767:0] view;
    wire [23:0]  view_offset;
    wire [15:0]  view_width_first;
    wire [15:0]  view_width_second;
    wire [47:0]  view_tag_first;
    wire [47:0]  view_tag_second;
    wire [3:0]   group_busy;

    generate
        for (j = 0; j < 4; j = j + 1) begin : group
            wire [7:0]   arrive;
            wire [7:0]   lap;
            wire [511:0] data;

            // Window entry i takes bank (i + 2j) mod 8
            for (b = 0; b < 8; b = b + 1) begin : entry
                localparam SOURCE = (b + 2 * j) % 8;
                assign arrive[b] = arrive_valid[SOURCE] & (arrive_group[2*SOURCE+1:2*SOURCE] == j);
                assign lap[b] = arrive_lap[SOURCE];
                assign data[64*b+63:64*b] = bank_data[64*SOURCE+63:64*SOURCE];
            end

            cfs_fill_group #(
                .GROUP      (j),
                .EVEN_PAIRS (EVEN_PAIRS)
            ) engine (
                .clk               (clk),
                .reset             (reset),
                .setup             (setup_valid),
                .setup_group       (setup_group),
                .started           (line_started),
                .limit             (slot_limit[7*j+6:7*j]),
                .limit_less        (slot_limit_less[7*j+6:7*j]),
                .row_request       (row_request[j]),
                .row_wanted        (row_wanted[4*j+3:4*j]),
                .row_issue         (row_issue),
                .row_issue_group   (row_issue_group),
                .row_issue_half    (row_issue_half),
                .row_valid         (row_valid),
                .row_group         (row_group),
                .row_half          (row_half),
                .row_data          (table_read_data[128*(j%2)+127:128*(j%2)]),
                .fetch_first       (fetch_first[8*j+7:8*j]),
                .fetch_second      (fetch_second[8*j+7:8*j]),
                .fetch_word        (fetch_word[8*j+7:8*j]),
                .grant_first       (grant_first[j]),
                .grant_second      (grant_second[j]),
                .arrive            (arrive),
                .arrive_lap        (lap),
                .arrive_data       (data),
                .want_one          (want_one[j]),
                .want_two          (want_two[j]),
                .grant_count       (grant_count[2*j+1:2*j]),
                .view              (view[192*j+191:192*j]),
                .view_offset       (view_offset[6*j+5:6*j]),
                .view_width_first  (view_width_first[4*j+3:4*j]),
                .view_width_second (view_width_second[4*j+3:4*j]),
                .view_tag_first    (view_tag_first[12*j+11:12*j]),
                .view_tag_second   (view_tag_second[12*j+11:12*j]),
                .window_fill       (window_fill[4*j+3:4*j]),
                .busy              (group_busy[j])
            );
        end
    endgenerate

    // Decoders, DECODERS - 4 pairs that share a view and then single decoders
    // A pair gives its even-channel block as result 2d and its odd one as 2d + 1, and single
    // decoder d gives result PAIRS + d.
    localparam PAIRS = DECODERS - 4;

    wire [15:0]             unit_group;
    wire [3:0]              two_granted;
    wire [4*DECODERS-1:0]   result_group;
    wire [4*DECODERS-1:0]   result_slot;
    wire [DECODERS-1:0]     result_pass;
    wire [12*DECODERS-1:0]  result_tag;
    wire [112*DECODERS-1:0] result;
    wire [3:0]              decoder_busy;

    cfs_fill_allocate #(
        .DECODERS (DECODERS)
    ) allocate (
        .clk         (clk),
        .reset       (reset),
        .want_one    (want_one),
        .want_two    (want_two),
        .grant_count (grant_count),
        .unit_group  (unit_group),
        .two_granted (two_granted)
    );

    generate
        for (d = 0; d < 4; d = d + 1) begin : decoder
            localparam SIZE = (d < PAIRS) ? 2 : 1;
            localparam LANE = (d < PAIRS) ? 2 * d : PAIRS + d;

            cfs_fill_decoder #(
                .SIZE       (SIZE),
                .EVEN_PAIRS (EVEN_PAIRS)
            ) unit (
                .clk          (clk),
                .reset        (reset),
                .flush        (setup_valid),
                .group_select (unit_group[4*d+3:4*d]),
                .two_granted  (two_granted),
                .view         (view),
                .offset       (view_offset),
                .width_first  (view_width_first),
                .width_second (view_width_second),
                .tag_first    (view_tag_first),
                .tag_second   (view_tag_second),
                .result_group (result_group[4*LANE+4*SIZE-1:4*LANE]),
                .result_slot  (result_slot[4*LANE+4*SIZE-1:4*LANE]),
                .result_pass  (result_pass[LANE+SIZE-1:LANE]),
                .result_tag   (result_tag[12*LANE+12*SIZE-1:12*LANE]),
                .result       (result[112*LANE+112*SIZE-1:112*LANE]),
                .busy         (decoder_busy[d])
            );
        end
    endgenerate

    // Slots
    wire [6:0] setup_position;

    assign setup_position = setup_dropped ? 7'd64 : {1'b0, setup_group, 2'b00};

    generate
        for (j = 0; j < 4; j = j + 1) begin : store
            cfs_fill_slots #(
                .GROUP    (j),
                .DECODERS (DECODERS)
            ) slots (
                .clk              (clk),
                .reset            (reset),
                .setup            (setup_valid),
                .setup_position   (setup_position),
                .result_group     (result_group),
                .result_slot      (result_slot),
                .result_pass      (result_pass),
                .result_tag       (result_tag),
                .result           (result),
                .decoded_block    (decoded_block[9*j+8:9*j]),
                .slot_data        (slot_data[1792*j+1791:1792*j])
            );
        end
    endgenerate

    assign busy = setup_pending | rows_busy | arbiter_busy | (|group_busy) | (|decoder_busy);

endmodule
