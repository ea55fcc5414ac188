// Bank slice partition

module cfs_slice #(
    parameter DECODERS = 5
) (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         core_reset,
    input  wire         ring_reset,

    input  wire         wl_valid,
    input  wire [1:0]   wl_kind,
    input  wire         wl_event,
    input  wire [1:0]   wl_group,
    input  wire [7:0]   wl_addr,
    input  wire [63:0]  wl_data,

    input  wire         rq_valid,
    input  wire         rq_setup,
    input  wire         rq_line_start,
    input  wire         rq_event,
    input  wire [3:0]   rq_group,
    input  wire [31:0]  rq_steps,
    output reg          rq_free,
    output reg          rd_ready,
    output reg          setup_done,

    input  wire         iss_pop,
    output reg          ga_valid,
    output reg  [223:0] ga_data,

    output reg          eoe_valid,
    output reg          eoe_event,
    output reg          eoe_dropped,

    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output reg          ring_out_valid,
    output reg  [7:0]   ring_out_data,
    input  wire [2:0]   ring_station,

    input  wire         scan_en,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out
);

    // Core pin registers
    reg         core_reset_pin;
    reg         wl_valid_pin;
    reg  [1:0]  wl_kind_pin;
    reg         wl_event_pin;
    reg  [1:0]  wl_group_pin;
    reg  [7:0]  wl_addr_pin;
    reg  [63:0] wl_data_pin;
    reg         rq_valid_pin;
    reg         rq_setup_pin;
    reg         rq_line_start_pin;
    reg         rq_event_pin;
    reg  [3:0]  rq_group_pin;
    reg  [31:0] rq_steps_pin;
    reg         iss_pop_pin;

    always @(posedge clk) begin
        core_reset_pin <= core_reset;
    end

    always @(posedge clk) begin
        if (core_reset_pin) begin
            wl_valid_pin <= 1'b0;
            rq_valid_pin <= 1'b0;
            iss_pop_pin <= 1'b0;
        end else begin
            wl_valid_pin <= wl_valid;
            rq_valid_pin <= rq_valid;
            iss_pop_pin <= iss_pop;
        end
    end

    always @(posedge clk) begin
        wl_kind_pin <= wl_kind;
        wl_event_pin <= wl_event;
        wl_group_pin <= wl_group;
        wl_addr_pin <= wl_addr;
        wl_data_pin <= wl_data;
        rq_setup_pin <= rq_setup;
        rq_line_start_pin <= rq_line_start;
        rq_event_pin <= rq_event;
        rq_group_pin <= rq_group;
        rq_steps_pin <= rq_steps;
    end

    // Ring pin registers
    reg         ring_reset_pin;
    reg         ring_in_valid_pin;
    reg  [7:0]  ring_in_data_pin;
    reg  [2:0]  ring_station_pin;
    wire        station_out_valid;
    wire [7:0]  station_out_data;

    always @(posedge ring_clk) begin
        ring_reset_pin <= ring_reset;
        ring_in_data_pin <= ring_in_data;
        ring_station_pin <= ring_station;
        ring_out_data <= station_out_data;
    end

    always @(posedge ring_clk) begin
        if (ring_reset_pin) begin
            ring_in_valid_pin <= 1'b0;
            ring_out_valid <= 1'b0;
        end else begin
            ring_in_valid_pin <= ring_in_valid;
            ring_out_valid <= station_out_valid;
        end
    end

    // Ring station
    wire [15:0] status;
    wire [15:0] status_clear;
    reg  [15:0] copied_count;
    wire        clock_force;

    cfs_ring_station ring_stop (
        .ring_clk     (ring_clk),
        .ring_reset   (ring_reset_pin),
        .station      (ring_station_pin),
        .in_valid     (ring_in_valid_pin),
        .in_data      (ring_in_data_pin),
        .out_valid    (station_out_valid),
        .out_data     (station_out_data),
        .clk          (clk),
        .core_reset   (core_reset_pin),
        .status       (status),
        .status_clear (status_clear),
        .count        (copied_count),
        .clock_force  (clock_force)
    );

    // Root clock gate
    // The gate sits at the top of the tree, so its enable must come straight from registers. The
    // busy terms are registered on the free clock together with the pin valids, which keeps the
    // clock running for one cycle after the last work, since an idle core with no input never
    // becomes busy on its own.
    wire fill_busy;
    wire read_busy;
    wire core_clk;
    reg  busy_hold;

    always @(posedge clk) begin
        if (core_reset_pin)
            busy_hold <= 1'b1;
        else
            busy_hold <= fill_busy | read_busy | wl_valid_pin | rq_valid_pin | iss_pop_pin;
    end

    // Register the port valids again beside the gate
    // The pin registers stand at their own edges and drive their logic too, and the root gate is
    // clocked about 500 ps ahead of them, so their fanout could not reach its enable in time. This
    // register sees every valid that the pin registers pass on, and a reset, one cycle later too.
    reg wake;

    always @(posedge clk) begin
        wake <= wl_valid | rq_valid | iss_pop | core_reset;
    end

    wire core_enable = wake | busy_hold | clock_force;

    cfs_clock_gate root_gate (
        .clk         (clk),
        .enable      (core_enable),
        .test_enable (scan_en),
        .gated_clk   (core_clk)
    );

    // Fill side
    wire          eoe_valid_next;
    wire          eoe_event_next;
    wire          eoe_dropped_next;
    wire          setup_valid;
    wire          setup_event;
    wire [3:0]    setup_group;
    wire          setup_done_fill;
    wire [27:0]   slot_limit;
    wire [27:0]   slot_limit_less;
    wire [35:0]   decoded_block;
    wire [7167:0] slot_data;
    wire          line_dropped;

    cfs_slice_fill #(
        .DECODERS (DECODERS)
    ) fill (
        .clk              (core_clk),
        .reset            (core_reset_pin),
        .scan_en          (scan_en),
        .clock_force      (clock_force),
        .wl_valid         (wl_valid_pin),
        .wl_kind          (wl_kind_pin),
        .wl_event         (wl_event_pin),
        .wl_group         (wl_group_pin),
        .wl_addr          (wl_addr_pin),
        .wl_data          (wl_data_pin),
        .eoe_valid        (eoe_valid_next),
        .eoe_event        (eoe_event_next),
        .eoe_dropped      (eoe_dropped_next),
        .setup_valid      (setup_valid),
        .setup_event      (setup_event),
        .setup_group      (setup_group),
        .setup_done       (setup_done_fill),
        .slot_limit       (slot_limit),
        .slot_limit_less  (slot_limit_less),
        .decoded_block    (decoded_block),
        .slot_data        (slot_data),
        .line_dropped     (line_dropped),
        .busy             (fill_busy)
    );

    // Read side
    wire         rq_free_next;
    wire         rd_ready_next;
    wire         setup_done_next;
    wire         ga_valid_next;
    wire [223:0] ga_data_next;
    wire         spread_error;
    wire         index_end;

    cfs_slice_read read (
        .clk              (core_clk),
        .reset            (core_reset_pin),
        .scan_en          (scan_en),
        .rq_valid         (rq_valid_pin),
        .rq_setup         (rq_setup_pin),
        .rq_line_start    (rq_line_start_pin),
        .rq_event         (rq_event_pin),
        .rq_group         (rq_group_pin),
        .rq_steps         (rq_steps_pin),
        .rq_free          (rq_free_next),
        .rd_ready         (rd_ready_next),
        .setup_done_out   (setup_done_next),
        .iss_pop          (iss_pop_pin),
        .ga_valid         (ga_valid_next),
        .ga_data          (ga_data_next),
        .setup_valid      (setup_valid),
        .setup_event      (setup_event),
        .setup_group      (setup_group),
        .setup_done       (setup_done_fill),
        .slot_limit       (slot_limit),
        .slot_limit_less  (slot_limit_less),
        .decoded_block    (decoded_block),
        .slot_data        (slot_data),
        .line_dropped     (line_dropped),
        .spread_error     (spread_error),
        .index_end        (index_end),
        .busy             (read_busy)
    );

    // Output pin registers
    always @(posedge clk) begin
        if (core_reset_pin) begin
            rq_free <= 1'b0;
            rd_ready <= 1'b0;
            setup_done <= 1'b0;
            ga_valid <= 1'b0;
            eoe_valid <= 1'b0;
        end else begin
            rq_free <= rq_free_next;
            rd_ready <= rd_ready_next;
            setup_done <= setup_done_next;
            ga_valid <= ga_valid_next;
            eoe_valid <= eoe_valid_next;
        end
    end

    always @(posedge clk) begin
        ga_data <= ga_data_next;
        eoe_event <= eoe_event_next;
        eoe_dropped <= eoe_dropped_next;
    end

    // Register the status events before the flags and the counter
    // A copied point is the ready pulse, so the rd_ready pin register gives its event.
    reg  spread_error_event;
    reg  index_end_event;
    wire copied_event;

    always @(posedge clk) begin
        if (core_reset_pin) begin
            spread_error_event <= 1'b0;
            index_end_event <= 1'b0;
        end else begin
            spread_error_event <= spread_error;
            index_end_event <= index_end;
        end
    end

    assign copied_event = rd_ready;

    // STATUS flags, set wins over clear
    reg spread_error_flag;
    reg index_end_flag;

    always @(posedge clk) begin
        if (core_reset_pin) begin
            spread_error_flag <= 1'b0;
            index_end_flag <= 1'b0;
        end else begin
            spread_error_flag <= spread_error_event | (spread_error_flag & ~status_clear[0]);
            index_end_flag <= index_end_event | (index_end_flag & ~status_clear[1]);
        end
    end

    assign status = {14'b0, index_end_flag, spread_error_flag};

    // COUNT of copied points
    always @(posedge clk) begin
        if (core_reset_pin) begin
            copied_count <= 16'd0;
        end else if (copied_event) begin
            copied_count <= copied_count + 16'd1;
        end
    end

    assign scan_out = 9'b0;

endmodule
