// Register ring station

module cfs_ring_station (
    input  wire        ring_clk,
    input  wire        ring_reset,
    input  wire [2:0]  station,
    input  wire        in_valid,
    input  wire [7:0]  in_data,
    output wire        out_valid,
    output wire [7:0]  out_data,
    input  wire        clk,
    input  wire        core_reset,
    input  wire [15:0] status,
    output wire [15:0] status_clear,
    input  wire [15:0] count,
    output wire        clock_force
);

    localparam [1:0] WRITE_NONE    = 2'd0;
    localparam [1:0] WRITE_SCRATCH = 2'd1;
    localparam [1:0] WRITE_STATUS  = 2'd2;
    localparam [1:0] WRITE_CONTROL = 2'd3;

    // Ring side
    reg  [1:0]  position;
    reg         read_active;
    reg  [1:0]  write_target;
    reg  [7:0]  write_low;
    reg  [15:0] read_value;
    reg         byte_valid;
    reg  [7:0]  byte_data;

    reg         read_request;
    wire        read_acknowledge;
    reg  [48:0] mirror;

    reg         write_request;
    wire        write_acknowledge;
    reg  [1:0]  write_code;
    reg  [15:0] write_value;

    // Core side
    wire        read_request_core;
    reg         read_acknowledge_core;
    reg  [48:0] hold;

    wire        write_request_core;
    reg         write_acknowledge_core;
    reg  [15:0] scratch;
    reg         control;

    wire        header;
    wire        hit;
    wire        copy;
    wire [48:0] mirror_next;
    wire [15:0] selected;
    wire        write_idle;
    wire        write_apply;

    // Copy core values into the ring domain
    // The core answers every edge of read_request, so the mirror is
    // refreshed every three ring_clk cycles. A read takes the hold register
    // directly in the cycle it is copied, because the first fresh copy after
    // a ring reset lands on the third edge, the earliest at which a header
    // can reach a station through the pin registers in front of it.
    cfs_sync2 read_acknowledge_sync (
        .clk   (ring_clk),
        .reset (ring_reset),
        .d     (read_acknowledge_core),
        .q     (read_acknowledge)
    );

    assign copy = !ring_reset && read_request == read_acknowledge;
    assign mirror_next = copy ? hold : mirror;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            read_request <= 1'b0;
        end else if (copy) begin
            read_request <= ~read_request;
        end
    end

    always @(posedge ring_clk) begin
        if (copy) begin
            mirror <= hold;
        end
    end

    // Select the register to read
    assign selected = (in_data[3:0] == 4'd0) ? {8'hC5, 5'd0, station} :
                      (in_data[3:0] == 4'd1) ? mirror_next[48:33] :
                      (in_data[3:0] == 4'd2) ? mirror_next[32:17] :
                      (in_data[3:0] == 4'd3) ? mirror_next[16:1] :
                      (in_data[3:0] == 4'd4) ? {15'd0, mirror_next[0]} :
                      16'd0;

    // Count frame bytes
    assign header = in_valid && position == 2'd0;
    assign hit = in_data[7:5] == station;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            position <= 2'd0;
        end else if (in_valid) begin
            position <= (position == 2'd2) ? 2'd0 : position + 2'd1;
        end
    end

    // Decode the header
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            read_active <= 1'b0;
            write_target <= WRITE_NONE;
        end else if (header) begin
            read_active <= hit && !in_data[4];
            if (hit && in_data[4] && in_data[3:0] == 4'd1) begin
                write_target <= WRITE_SCRATCH;
            end else if (hit && in_data[4] && in_data[3:0] == 4'd2) begin
                write_target <= WRITE_STATUS;
            end else if (hit && in_data[4] && in_data[3:0] == 4'd4) begin
                write_target <= WRITE_CONTROL;
            end else begin
                write_target <= WRITE_NONE;
            end
        end
    end

    always @(posedge ring_clk) begin
        if (header) begin
            read_value <= selected;
        end
        if (in_valid && position == 2'd1) begin
            write_low <= in_data;
        end
    end

    // Forward the byte, replacing read data
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            byte_valid <= 1'b0;
        end else begin
            byte_valid <= in_valid;
        end
    end

    always @(posedge ring_clk) begin
        if (read_active && position == 2'd1) begin
            byte_data <= read_value[7:0];
        end else if (read_active && position == 2'd2) begin
            byte_data <= read_value[15:8];
        end else begin
            byte_data <= in_data;
        end
    end

    assign out_valid = byte_valid;
    assign out_data = byte_data;

    // Send a write to the core
    // A write that finds the previous one still in flight is dropped. With
    // the core clock running this cannot happen, since a frame takes three
    // ring_clk cycles and the handshake completes in three.
    cfs_sync2 write_acknowledge_sync (
        .clk   (ring_clk),
        .reset (ring_reset),
        .d     (write_acknowledge_core),
        .q     (write_acknowledge)
    );

    assign write_idle = write_request == write_acknowledge;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            write_request <= 1'b0;
            write_code <= WRITE_NONE;
        end else if (in_valid && position == 2'd2 && write_target != WRITE_NONE && write_idle) begin
            write_request <= ~write_request;
            write_code <= write_target;
        end
    end

    always @(posedge ring_clk) begin
        if (in_valid && position == 2'd2 && write_target != WRITE_NONE && write_idle) begin
            write_value <= {in_data, write_low};
        end
    end

    // Answer read requests in the core domain
    // The core side of both crossings has no reset, so that reads return
    // the core's reset values while a core reset is held, and a core reset
    // never leaves a crossing half done.
    cfs_sync2 read_request_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (read_request),
        .q     (read_request_core)
    );

    always @(posedge clk) begin
        read_acknowledge_core <= read_request_core;
        if (read_request_core != read_acknowledge_core) begin
            hold <= {scratch, status, count, control};
        end
    end

    // Apply writes in the core domain
    cfs_sync2 write_request_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (write_request),
        .q     (write_request_core)
    );

    assign write_apply = write_request_core != write_acknowledge_core;

    always @(posedge clk) begin
        write_acknowledge_core <= write_request_core;
    end

    always @(posedge clk) begin
        if (core_reset) begin
            scratch <= 16'd0;
            control <= 1'b0;
        end else if (write_apply) begin
            if (write_code == WRITE_SCRATCH) begin
                scratch <= write_value;
            end
            if (write_code == WRITE_CONTROL) begin
                control <= write_value[0];
            end
        end
    end

    assign status_clear = (write_apply && write_code == WRITE_STATUS) ? write_value : 16'd0;
    assign clock_force = control;

endmodule
