// Encoder partition

module cfs_encoder (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         core_reset,
    input  wire         ring_reset,
    input  wire [3:0]   smp_valid,
    output wire [3:0]   smp_ready,
    input  wire [255:0] smp_data,
    input  wire [3:0]   smp_first,
    output wire [3:0]   wl_valid,
    output wire [7:0]   wl_kind,
    output wire [3:0]   wl_event,
    output wire [7:0]   wl_group,
    output wire [31:0]  wl_addr,
    output wire [255:0] wl_data,
    output wire         ev_start,
    output wire         ev_done,
    output wire         ev_dropped,
    output wire         ev_buffer,
    input  wire [1:0]   buf_free,
    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data,
    input  wire         scan_en,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out
);

    genvar k;

    // Input pin registers, sample bits 15:14 of every lane are not used
    reg         reset_pin;
    reg [3:0]   valid_pin;
    reg [223:0] data_pin;
    reg [3:0]   first_pin;
    reg [1:0]   free_pin;
    reg [3:0]   ready_pin;
    reg [3:0]   ready_last;

    always @(posedge clk) begin
        reset_pin <= core_reset;
        valid_pin <= smp_valid;
        first_pin <= smp_first;
        free_pin <= buf_free;
        ready_last <= ready_pin;
    end

    generate
        for (k = 0; k < 16; k = k + 1) begin : sample_pin
            always @(posedge clk)
                data_pin[14*k +: 14] <= smp_data[16*k +: 14];
        end
    endgenerate

    reg       ring_reset_pin;
    reg       ring_valid_pin;
    reg [7:0] ring_data_pin;

    always @(posedge ring_clk) begin
        ring_reset_pin <= ring_reset;
        ring_valid_pin <= ring_in_valid;
        ring_data_pin <= ring_in_data;
    end

    // Root clock gate, open while anything is in flight
    wire gated_clk;
    wire clock_force;
    wire [1:0] status_clear_used;
    wire [3:0] stream_busy;
    wire [3:0] lane_busy;
    wire       join_busy;
    wire       transpose_busy;
    wire       control_busy;

    wire clock_enable = reset_pin | clock_force | (|valid_pin) | (|stream_busy) | join_busy |
                        transpose_busy | (|lane_busy) | control_busy | (|status_clear_used);

    cfs_clock_gate root_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Stream input buffers
    wire [3:0]   ready_next;
    wire [3:0]   head_valid;
    wire [223:0] head_data;
    wire [3:0]   head_first;
    wire         pop;

    generate
        for (k = 0; k < 4; k = k + 1) begin : stream
            cfs_enc_stream_buffer buffer (
                .clk        (gated_clk),
                .reset      (reset_pin),
                .beat_valid (valid_pin[k] & ready_last[k]),
                .beat_data  (data_pin[56*k +: 56]),
                .beat_first (first_pin[k]),
                .ready      (ready_pin[k]),
                .ready_next (ready_next[k]),
                .head_valid (head_valid[k]),
                .head_data  (head_data[56*k +: 56]),
                .head_first (head_first[k]),
                .pop        (pop),
                .busy       (stream_busy[k])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (reset_pin)
            ready_pin <= 4'd0;
        else
            ready_pin <= ready_next;
    end

    assign smp_ready = ready_pin;

    // Join, event start and residuals
    wire [1:0]   sram_busy;
    wire         allocate;
    wire         allocate_sram;
    wire         allocate_event;
    wire         write_valid;
    wire         write_sram;
    wire [4:0]   write_row;
    wire [255:0] write_data;
    wire         start;
    wire         start_buffer;
    wire         first_error;

    cfs_enc_join joiner (
        .clk            (gated_clk),
        .reset          (reset_pin),
        .head_valid     (head_valid),
        .head_data      (head_data),
        .head_first     (head_first),
        .pop            (pop),
        .buffer_free    (free_pin),
        .transpose_busy (sram_busy),
        .allocate       (allocate),
        .allocate_sram  (allocate_sram),
        .allocate_event (allocate_event),
        .write_valid    (write_valid),
        .write_sram     (write_sram),
        .write_row      (write_row),
        .write_data     (write_data),
        .start          (start),
        .start_buffer   (start_buffer),
        .first_error    (first_error)
    );

    assign join_busy = write_valid | start | first_error;

    // Transpose buffers
    wire [3:0]   lane_full [0:1];
    wire [1:0]   sram_enable;
    wire [1:0]   sram_write;
    wire [5:0]   sram_address_0;
    wire [5:0]   sram_address_1;
    wire [255:0] sram_read_0;
    wire [255:0] sram_read_1;
    wire         row_valid;
    wire [235:0] row_data;
    wire [2:0]   row_sample;
    wire         row_event;
    wire [5:0]   row_position;
    wire [1:0]   row_group;

    cfs_enc_transpose transpose (
        .clk            (gated_clk),
        .reset          (reset_pin),
        .allocate       (allocate),
        .allocate_sram  (allocate_sram),
        .allocate_event (allocate_event),
        .busy           (sram_busy),
        .write_valid    (write_valid),
        .write_sram     (write_sram),
        .write_row      (write_row),
        .lanes_free     ({~(|lane_full[1]), ~(|lane_full[0])}),
        .sram_enable    (sram_enable),
        .sram_write     (sram_write),
        .sram_address_0 (sram_address_0),
        .sram_address_1 (sram_address_1),
        .sram_read_0    (sram_read_0),
        .sram_read_1    (sram_read_1),
        .row_valid      (row_valid),
        .row_data       (row_data),
        .row_sample     (row_sample),
        .row_event      (row_event),
        .row_position   (row_position),
        .row_group      (row_group),
        .active         (transpose_busy)
    );

    cfs_sram_64x256 transpose_0 (
        .clk        (gated_clk),
        .enable     (sram_enable[0]),
        .write      (sram_write[0]),
        .address    (sram_address_0),
        .write_data (write_data),
        .read_data  (sram_read_0)
    );

    cfs_sram_64x256 transpose_1 (
        .clk        (gated_clk),
        .enable     (sram_enable[1]),
        .write      (sram_write[1]),
        .address    (sram_address_1),
        .write_data (write_data),
        .read_data  (sram_read_1)
    );

    // Lane packers, lane k to slice k
    wire [1:0]  dropped;
    wire        finish_go;
    wire [3:0]  overflow;
    wire [3:0]  overflow_event;
    wire [3:0]  at_end;
    wire [3:0]  link_valid;
    wire [76:0] link_word [0:3];

    generate
        for (k = 0; k < 4; k = k + 1) begin : lane
            wire [1:0] full;

            cfs_enc_lane packer (
                .clk            (gated_clk),
                .reset          (reset_pin),
                .row_valid      (row_valid),
                .row_data       (row_data[59*k +: 59]),
                .row_sample     (row_sample),
                .row_event      (row_event),
                .row_position   (row_position),
                .row_group      (row_group),
                .full           (full),
                .dropped        (dropped),
                .finish_go      (finish_go),
                .overflow       (overflow[k]),
                .overflow_event (overflow_event[k]),
                .at_end         (at_end[k]),
                .link_valid     (link_valid[k]),
                .link_word      (link_word[k]),
                .busy           (lane_busy[k])
            );

            assign lane_full[0][k] = full[0];
            assign lane_full[1][k] = full[1];
        end
    endgenerate

    // Event control and status
    wire        event_start;
    wire        event_done;
    wire        event_dropped;
    wire        event_buffer;
    wire [1:0]  status;
    wire [15:0] count;

    cfs_enc_control control (
        .clk            (gated_clk),
        .reset          (reset_pin),
        .start          (start),
        .start_buffer   (start_buffer),
        .first_error    (first_error),
        .overflow       (overflow),
        .overflow_event (overflow_event),
        .at_end         (at_end),
        .dropped        (dropped),
        .finish_go      (finish_go),
        .event_start    (event_start),
        .event_done     (event_done),
        .event_dropped  (event_dropped),
        .event_buffer   (event_buffer),
        .status_clear   (status_clear_used),
        .status         (status),
        .count          (count),
        .busy           (control_busy)
    );

    // Output pin registers
    reg [3:0]   link_valid_pin;
    reg [7:0]   link_kind_pin;
    reg [3:0]   link_event_pin;
    reg [7:0]   link_group_pin;
    reg [31:0]  link_addr_pin;
    reg [255:0] link_data_pin;
    reg         start_pin;
    reg         done_pin;
    reg         dropped_pin;
    reg         buffer_pin;

    generate
        for (k = 0; k < 4; k = k + 1) begin : link_pin
            always @(posedge clk) begin
                if (reset_pin)
                    link_valid_pin[k] <= 1'b0;
                else
                    link_valid_pin[k] <= link_valid[k];
                link_kind_pin[2*k +: 2] <= link_word[k][76:75];
                link_group_pin[2*k +: 2] <= link_word[k][74:73];
                link_addr_pin[8*k +: 8] <= link_word[k][72:65];
                link_event_pin[k] <= link_word[k][64];
                link_data_pin[64*k +: 64] <= link_word[k][63:0];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset_pin) begin
            start_pin <= 1'b0;
            done_pin <= 1'b0;
        end else begin
            start_pin <= event_start;
            done_pin <= event_done;
        end
        dropped_pin <= event_dropped;
        buffer_pin <= event_buffer;
    end

    assign wl_valid = link_valid_pin;
    assign wl_kind = link_kind_pin;
    assign wl_event = link_event_pin;
    assign wl_group = link_group_pin;
    assign wl_addr = link_addr_pin;
    assign wl_data = link_data_pin;
    assign ev_start = start_pin;
    assign ev_done = done_pin;
    assign ev_dropped = dropped_pin;
    assign ev_buffer = buffer_pin;

    // Ring station
    wire        station_valid;
    wire [7:0]  station_data;
    wire [15:0] status_clear;

    cfs_ring_station station (
        .ring_clk     (ring_clk),
        .ring_reset   (ring_reset_pin),
        .station      (3'd0),
        .in_valid     (ring_valid_pin),
        .in_data      (ring_data_pin),
        .out_valid    (station_valid),
        .out_data     (station_data),
        .clk          (clk),
        .core_reset   (reset_pin),
        .status       ({14'd0, status}),
        .status_clear (status_clear),
        .count        (count),
        .clock_force  (clock_force)
    );

    assign status_clear_used = status_clear[1:0];

    reg       ring_out_valid_pin;
    reg [7:0] ring_out_data_pin;

    always @(posedge ring_clk) begin
        if (ring_reset_pin)
            ring_out_valid_pin <= 1'b0;
        else
            ring_out_valid_pin <= station_valid;
        ring_out_data_pin <= station_data;
    end

    assign ring_out_valid = ring_out_valid_pin;
    assign ring_out_data = ring_out_data_pin;

    assign scan_out = 9'd0;

endmodule
