// Rosinweed-CFS top level

module cfs_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire [3:0]   smp_valid,
    output wire [3:0]   smp_ready,
    input  wire [255:0] smp_data,
    input  wire [3:0]   smp_first,
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [143:0] req_data,
    output wire         out_valid,
    output wire [895:0] out_data,
    input  wire         out_credit,
    output wire         out_active,
    input  wire         ring_in_valid,
    output wire         ring_in_ready,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data,
    input  wire         scan_en,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out
);

    wire         core_reset_partition;
    wire         core_reset;
    wire         ring_reset_partition;
    wire         ring_reset;
    wire         clock_force;

    wire [3:0]   wl_valid;
    wire [7:0]   wl_kind;
    wire [3:0]   wl_event;
    wire [7:0]   wl_group;
    wire [31:0]  wl_addr;
    wire [255:0] wl_data;
    wire         ev_start;
    wire         ev_done;
    wire         ev_buffer;
    wire [1:0]   buf_free;

    wire         rq_valid;
    wire         rq_setup;
    wire         rq_line_start;
    wire         rq_event;
    wire [3:0]   rq_group;
    wire [127:0] rq_steps;
    wire [3:0]   rq_free;
    wire [3:0]   rd_ready;
    wire [3:0]   setup_done;
    wire         iss_pop;
    wire [3:0]   ga_valid;
    wire [895:0] ga_data;
    wire [3:0]   eoe_valid;
    wire [3:0]   eoe_event;

    wire         accepted;
    wire         accepted_release;
    wire         protocol_error;
    wire         credit_error;
    wire         issued;
    wire         release_buffer;
    wire         release_pending;
    wire [3:0]   buffer_states;
    wire         read_buffer;
    wire         read_readable;

    wire [5:0]   chain_valid;
    wire [47:0]  chain_data;
    wire [8:0]   scan_chain [0:3];

    // Synchronize and distribute the resets
    cfs_top_reset u_reset (
        .clk                  (clk),
        .rst_n                (rst_n),
        .ring_clk             (ring_clk),
        .ring_rst_n           (ring_rst_n),
        .core_reset_partition (core_reset_partition),
        .core_reset           (core_reset),
        .ring_reset_partition (ring_reset_partition),
        .ring_reset           (ring_reset)
    );

    // Encoder
    cfs_encoder u_encoder (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .core_reset     (core_reset_partition),
        .ring_reset     (ring_reset_partition),
        .smp_valid      (smp_valid),
        .smp_ready      (smp_ready),
        .smp_data       (smp_data),
        .smp_first      (smp_first),
        .wl_valid       (wl_valid),
        .wl_kind        (wl_kind),
        .wl_event       (wl_event),
        .wl_group       (wl_group),
        .wl_addr        (wl_addr),
        .wl_data        (wl_data),
        .ev_start       (ev_start),
        .ev_done        (ev_done),
        .ev_dropped     (),
        .ev_buffer      (ev_buffer),
        .buf_free       (buf_free),
        .ring_in_valid  (chain_valid[0]),
        .ring_in_data   (chain_data[7:0]),
        .ring_out_valid (chain_valid[1]),
        .ring_out_data  (chain_data[15:8]),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_chain[0])
    );

    // Slice 0
    cfs_slice u_slice0 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .core_reset     (core_reset_partition),
        .ring_reset     (ring_reset_partition),
        .wl_valid       (wl_valid[0]),
        .wl_kind        (wl_kind[1:0]),
        .wl_event       (wl_event[0]),
        .wl_group       (wl_group[1:0]),
        .wl_addr        (wl_addr[7:0]),
        .wl_data        (wl_data[63:0]),
        .rq_valid       (rq_valid),
        .rq_setup       (rq_setup),
        .rq_line_start  (rq_line_start),
        .rq_event       (rq_event),
        .rq_group       (rq_group),
        .rq_steps       (rq_steps[31:0]),
        .rq_free        (rq_free[0]),
        .rd_ready       (rd_ready[0]),
        .setup_done     (setup_done[0]),
        .iss_pop        (iss_pop),
        .ga_valid       (ga_valid[0]),
        .ga_data        (ga_data[223:0]),
        .eoe_valid      (eoe_valid[0]),
        .eoe_event      (eoe_event[0]),
        .eoe_dropped    (),
        .ring_in_valid  (chain_valid[1]),
        .ring_in_data   (chain_data[15:8]),
        .ring_out_valid (chain_valid[2]),
        .ring_out_data  (chain_data[23:16]),
        .ring_station   (3'd1),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[0]),
        .scan_out       (scan_chain[1])
    );

    // Slice 1
    cfs_slice u_slice1 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .core_reset     (core_reset_partition),
        .ring_reset     (ring_reset_partition),
        .wl_valid       (wl_valid[1]),
        .wl_kind        (wl_kind[3:2]),
        .wl_event       (wl_event[1]),
        .wl_group       (wl_group[3:2]),
        .wl_addr        (wl_addr[15:8]),
        .wl_data        (wl_data[127:64]),
        .rq_valid       (rq_valid),
        .rq_setup       (rq_setup),
        .rq_line_start  (rq_line_start),
        .rq_event       (rq_event),
        .rq_group       (rq_group),
        .rq_steps       (rq_steps[63:32]),
        .rq_free        (rq_free[1]),
        .rd_ready       (rd_ready[1]),
        .setup_done     (setup_done[1]),
        .iss_pop        (iss_pop),
        .ga_valid       (ga_valid[1]),
        .ga_data        (ga_data[447:224]),
        .eoe_valid      (eoe_valid[1]),
        .eoe_event      (eoe_event[1]),
        .eoe_dropped    (),
        .ring_in_valid  (chain_valid[2]),
        .ring_in_data   (chain_data[23:16]),
        .ring_out_valid (chain_valid[3]),
        .ring_out_data  (chain_data[31:24]),
        .ring_station   (3'd2),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[1]),
        .scan_out       (scan_chain[2])
    );

    // Slice 2
    cfs_slice u_slice2 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .core_reset     (core_reset_partition),
        .ring_reset     (ring_reset_partition),
        .wl_valid       (wl_valid[2]),
        .wl_kind        (wl_kind[5:4]),
        .wl_event       (wl_event[2]),
        .wl_group       (wl_group[5:4]),
        .wl_addr        (wl_addr[23:16]),
        .wl_data        (wl_data[191:128]),
        .rq_valid       (rq_valid),
        .rq_setup       (rq_setup),
        .rq_line_start  (rq_line_start),
        .rq_event       (rq_event),
        .rq_group       (rq_group),
        .rq_steps       (rq_steps[95:64]),
        .rq_free        (rq_free[2]),
        .rd_ready       (rd_ready[2]),
        .setup_done     (setup_done[2]),
        .iss_pop        (iss_pop),
        .ga_valid       (ga_valid[2]),
        .ga_data        (ga_data[671:448]),
        .eoe_valid      (eoe_valid[2]),
        .eoe_event      (eoe_event[2]),
        .eoe_dropped    (),
        .ring_in_valid  (chain_valid[3]),
        .ring_in_data   (chain_data[31:24]),
        .ring_out_valid (chain_valid[4]),
        .ring_out_data  (chain_data[39:32]),
        .ring_station   (3'd3),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[2]),
        .scan_out       (scan_chain[3])
    );

    // Slice 3
    cfs_slice u_slice3 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .core_reset     (core_reset_partition),
        .ring_reset     (ring_reset_partition),
        .wl_valid       (wl_valid[3]),
        .wl_kind        (wl_kind[7:6]),
        .wl_event       (wl_event[3]),
        .wl_group       (wl_group[7:6]),
        .wl_addr        (wl_addr[31:24]),
        .wl_data        (wl_data[255:192]),
        .rq_valid       (rq_valid),
        .rq_setup       (rq_setup),
        .rq_line_start  (rq_line_start),
        .rq_event       (rq_event),
        .rq_group       (rq_group),
        .rq_steps       (rq_steps[127:96]),
        .rq_free        (rq_free[3]),
        .rd_ready       (rd_ready[3]),
        .setup_done     (setup_done[3]),
        .iss_pop        (iss_pop),
        .ga_valid       (ga_valid[3]),
        .ga_data        (ga_data[895:672]),
        .eoe_valid      (eoe_valid[3]),
        .eoe_event      (eoe_event[3]),
        .eoe_dropped    (),
        .ring_in_valid  (chain_valid[4]),
        .ring_in_data   (chain_data[39:32]),
        .ring_out_valid (chain_valid[5]),
        .ring_out_data  (chain_data[47:40]),
        .ring_station   (3'd4),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[3]),
        .scan_out       (scan_out)
    );

    // Requests and line control
    cfs_top_request u_request (
        .clk              (clk),
        .reset            (core_reset),
        .clock_force      (clock_force),
        .scan_en          (scan_en),
        .req_valid        (req_valid),
        .req_ready        (req_ready),
        .req_data         (req_data),
        .out_credit       (out_credit),
        .out_active       (out_active),
        .rq_valid         (rq_valid),
        .rq_setup         (rq_setup),
        .rq_line_start    (rq_line_start),
        .rq_event         (rq_event),
        .rq_group         (rq_group),
        .rq_steps         (rq_steps),
        .rq_free          (rq_free),
        .setup_done       (setup_done),
        .read_buffer      (read_buffer),
        .read_readable    (read_readable),
        .release_pending  (release_pending),
        .accepted         (accepted),
        .accepted_release (accepted_release),
        .protocol_error   (protocol_error),
        .credit_error     (credit_error)
    );

    // Event buffers
    cfs_top_buffers u_buffers (
        .clk            (clk),
        .reset          (core_reset),
        .ev_start       (ev_start),
        .ev_done        (ev_done),
        .ev_buffer      (ev_buffer),
        .eoe_valid      (eoe_valid),
        .eoe_event      (eoe_event),
        .release_buffer (release_buffer),
        .buffer_states  (buffer_states),
        .read_buffer    (read_buffer),
        .read_readable  (read_readable),
        .buf_free       (buf_free)
    );

    // Issue
    cfs_top_issue u_issue (
        .clk              (clk),
        .reset            (core_reset),
        .rd_ready         (rd_ready),
        .accepted         (accepted),
        .accepted_release (accepted_release),
        .iss_pop          (iss_pop),
        .issued           (issued),
        .release_buffer   (release_buffer),
        .release_pending  (release_pending)
    );

    // Gather and output
    cfs_top_gather u_gather (
        .clk         (clk),
        .reset       (core_reset),
        .clock_force (clock_force),
        .scan_en     (scan_en),
        .ga_valid    (ga_valid),
        .ga_data     (ga_data),
        .out_valid   (out_valid),
        .out_data    (out_data)
    );

    // Ring pins and the top's registers
    cfs_top_registers u_registers (
        .ring_clk           (ring_clk),
        .ring_reset         (ring_reset),
        .clk                (clk),
        .reset              (core_reset),
        .ring_in_valid      (ring_in_valid),
        .ring_in_ready      (ring_in_ready),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .chain_valid        (chain_valid[0]),
        .chain_data         (chain_data[7:0]),
        .chain_return_valid (chain_valid[5]),
        .chain_return_data  (chain_data[47:40]),
        .protocol_error     (protocol_error),
        .credit_error       (credit_error),
        .buffer_states      (buffer_states),
        .issued             (issued),
        .clock_force        (clock_force)
    );

endmodule
