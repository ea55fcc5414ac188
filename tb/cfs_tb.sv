// Frame store top-level testbench

`timescale 1ns/1ps

module cfs_tb;

    import cfs_model_pkg::*;

    localparam int CONSUMER_ENTRIES = 16;
    localparam int LATENCY_BOUND = 14;
    localparam int SETUP_BOUND = 64;
    localparam int UNSTEERED_RATE = 1024;
    localparam int STEERED_RATE = 960;
    // Steps of 3 on narrow blocks with the default five decoders: four units and one pair's
    // second block give five of the six blocks that a point needs each cycle (853 per 1,024)
    localparam int PAIRED_RATE = 800;
    localparam int HANG_CYCLES = 4000;

    // Run settings
    string test_name;
    int seed;
    real period_ns;
    real clk_high_ns;
    real clk_low_ns;
    real watchdog_ns;

    // Ports
    logic clk;
    logic rst_n;
    logic ring_clk;
    logic ring_rst_n;
    logic [3:0] smp_valid;
    wire [3:0] smp_ready;
    logic [255:0] smp_data;
    logic [3:0] smp_first;
    logic req_valid;
    wire req_ready;
    logic [143:0] req_data;
    wire out_valid;
    wire [895:0] out_data;
    logic out_credit;
    wire out_active;
    logic ring_in_valid;
    wire ring_in_ready;
    logic [7:0] ring_in_data;
    wire ring_out_valid;
    wire [7:0] ring_out_data;
    logic scan_en;
    logic [8:0] scan_in;
    wire [8:0] scan_out;

    cfs_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .smp_valid      (smp_valid),
        .smp_ready      (smp_ready),
        .smp_data       (smp_data),
        .smp_first      (smp_first),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_data       (req_data),
        .out_valid      (out_valid),
        .out_data       (out_data),
        .out_credit     (out_credit),
        .out_active     (out_active),
        .ring_in_valid  (ring_in_valid),
        .ring_in_ready  (ring_in_ready),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------
    // Random numbers, reporting

    int unsigned random_state;
    // The bursty events draw from a state of their own, which no concurrent process touches, so
    // that a seed gives the same events whatever else the bench draws before or alongside them.
    int unsigned bursty_state;
    int errors;
    longint cycle;
    longint ring_cycle;

    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        int unsigned span;
        span = high - low + 1;
        return low + int'(random_word() % span);
    endfunction

    function automatic bit chance(int percent);
        return random_range(0, 99) < percent;
    endfunction

    function automatic void fail(string message);
        $display("[%0d] ERROR %s", cycle, message);
        errors++;
        if (errors >= 10) begin
            $display("[%0d] stopping after %0d errors", cycle, errors);
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    task automatic finish_run();
        if (errors == 0) begin
            $display("[%0d] %s: all checks passed", cycle, test_name);
            $display("BENCH PASS");
        end else begin
            $display("[%0d] %s: %0d errors", cycle, test_name, errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic stop_on_error();
        if (errors != 0)
            finish_run();
    endtask

    function automatic void phase(string name);
        $display("[%0d] phase %s", cycle, name);
    endfunction

    function automatic void figure(string name, longint value);
        $display("FIGURE %s %0d", name, value);
    endfunction

    // ------------------------------------------------------------------
    // Clocks

    initial begin
        clk = 1'b0;
        ring_clk = 1'b0;
        errors = 0;
        cycle = 0;
        ring_cycle = 0;
        period_ns = 0.943;
        if ($value$plusargs("period_ns=%f", period_ns))
            $display("clk period %0.3f ns", period_ns);
        clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        clk_low_ns = period_ns - clk_high_ns;
        fork
            forever begin
                #(clk_low_ns);
                clk = 1'b1;
                #(clk_high_ns);
                clk = 1'b0;
            end
            begin
                // Start the ring clock off any clk edge
                #3.7;
                forever begin
                    #10.0;
                    ring_clk = ~ring_clk;
                end
            end
        join_none
    end

    // ------------------------------------------------------------------
    // Scan inputs in the functional mode
    // With scan_en low every scan flop takes its functional input, so no output may depend on
    // scan_in: it takes a new random word at each falling edge of its chain's clock, and every
    // check below still holds, on the RTL and, through sign-off's gatesim, on the netlists.
    // The top's func.sdc times scan_in[7:0] with one extra cycle of setup on this ground.

    always @(negedge clk)
        if (!scan_en)
            scan_in[7:0] <= 8'($urandom);

    always @(negedge ring_clk)
        if (!scan_en)
            scan_in[8] <= 1'($urandom);

    task automatic tick(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic ring_tick(int count);
        repeat (count) @(negedge ring_clk);
    endtask

    // ------------------------------------------------------------------
    // Event bookkeeping

    int slot_buffer [EVENT_SLOTS];
    bit slot_dropped [EVENT_SLOTS];
    bit slot_complete [EVENT_SLOTS];
    int slot_streams_done [EVENT_SLOTS];
    int read_order [$];
    int next_fill_buffer;

    // ------------------------------------------------------------------
    // Sample streams

    typedef struct {
        int slot;
        int beats;
        int first_beat_high;
    } stream_item_t;

    stream_item_t stream_items [4][$];
    int stream_beat [4];
    bit stream_taken [4];
    int smp_gap_percent;
    bit smp_hold;
    bit smp_flush;
    bit smp_ready_fell;
    longint smp_first_ready_cycle;
    longint smp_first_transfer_cycle;

    function automatic logic [63:0] beat_data(int slot, int stream, int beat);
        logic [63:0] data;
        int index;
        int group;
        index = beat / 4;
        group = beat % 4;
        for (int lane = 0; lane < 4; lane++) begin
            data[16 * lane +: 14] = event_sample[slot][16 * stream + 4 * group + lane][index][13:0];
            data[16 * lane + 14 +: 2] = random_word();
        end
        return data;
    endfunction

    // Drive the streams
    always @(negedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (smp_valid[k] && !stream_taken[k] && !smp_flush) begin
                // hold the beat until it is taken
            end else if (stream_items[k].size() == 0 || smp_hold || smp_flush || chance(smp_gap_percent)) begin
                smp_valid[k] <= 1'b0;
            end else begin
                smp_valid[k] <= 1'b1;
                if (stream_items[k][0].slot < 0) begin
                    smp_data[64 * k +: 64] <= {random_word(), random_word()};
                    smp_first[k] <= 1'b0;
                end else begin
                    smp_data[64 * k +: 64] <= beat_data(stream_items[k][0].slot, k, stream_beat[k]);
                    smp_first[k] <= (stream_beat[k] == 0) || (stream_beat[k] == stream_items[k][0].first_beat_high);
                end
            end
            stream_taken[k] = 1'b0;
        end
        smp_flush = 1'b0;
    end

    function automatic void flush_streams();
        for (int k = 0; k < 4; k++) begin
            stream_items[k].delete();
            stream_beat[k] = 0;
        end
    endfunction

    // ------------------------------------------------------------------
    // Requests

    typedef struct {
        logic [143:0] data;
        int line;
        bit first;
        bit last;
    } request_t;

    typedef struct {
        logic [895:0] data;
        int index [CHANNELS];
        longint accept_cycle;
        int line;
        int point;
        bit last;
    } expected_t;

    request_t request_queue [$];
    expected_t expected_queue [$];
    bit request_taken;
    int req_gap_percent;
    bit req_hold;
    bit req_flush;

    // Line records
    int line_count;
    int line_kind [int];
    int line_points [int];
    longint line_valid_cycle [int];
    longint line_first_accept [int];
    longint line_last_accept [int];
    longint line_last_out [int];
    int line_previous [int];
    bit line_setup_known [int];
    int line_start_group [int];
    int line_first_latency [int];
    int line_max_latency [int];
    int last_accepted_line;
    int current_line_point;

    localparam int KIND_OTHER = 0;
    localparam int KIND_UNSTEERED = 1;
    localparam int KIND_STEERED = 2;

    // Drive the request port
    always @(negedge clk) begin
        if (req_valid && !request_taken && !req_flush) begin
            // hold the request until it is taken
        end else if (request_queue.size() == 0 || req_hold || req_flush || chance(req_gap_percent)) begin
            req_valid <= 1'b0;
        end else begin
            req_valid <= 1'b1;
            req_data <= request_queue[0].data;
            if (request_queue[0].first && !line_valid_cycle.exists(request_queue[0].line))
                line_valid_cycle[request_queue[0].line] = cycle + 1;
        end
        request_taken = 1'b0;
        req_flush = 1'b0;
    end

    function automatic void flush_requests();
        request_queue.delete();
        expected_queue.delete();
    endfunction

    // ------------------------------------------------------------------
    // Model state

    read_state_t read_state;
    bit [3:0] spread_must;
    bit [3:0] spread_may;
    bit [3:0] end_must;
    bit [3:0] end_may;
    bit protocol_must;
    bit credit_must;
    bit overflow_must;
    bit first_error_must;
    int dropped_count;
    int points_accepted;
    int points_out;
    int max_spread_seen;

    function automatic void reset_model();
        reset_read(read_state);
        read_order.delete();
        spread_must = '0;
        spread_may = '0;
        end_must = '0;
        end_may = '0;
        protocol_must = 1'b0;
        credit_must = 1'b0;
        overflow_must = 1'b0;
        first_error_must = 1'b0;
        dropped_count = 0;
        points_accepted = 0;
        points_out = 0;
        next_fill_buffer = 0;
        last_accepted_line = -1;
        current_line_point = 0;
    endfunction

    // Take one accepted request into the model
    function automatic void accept_request(request_t request);
        point_result_t result;
        expected_t entry;
        int slot;
        bit dropped;
        bit starting;

        starting = !read_state.in_line;
        slot = 0;
        dropped = 1'b0;
        if (starting) begin
            if (read_order.size() == 0)
                fail($sformatf("line %0d accepted with no event in the store", request.line));
            else if (!slot_complete[read_order[0]])
                fail($sformatf("line %0d accepted before the last beat of its event", request.line));
            current_line_point = 0;
        end
        if (read_order.size() != 0) begin
            slot = read_order[0];
            dropped = slot_dropped[slot];
        end
        if (request.first && !starting)
            fail($sformatf("line %0d: first request taken inside a line by the model", request.line));
        if (!request.first && starting)
            fail($sformatf("line %0d: request taken as a line start by the model", request.line));

        result = next_point(read_state, slot, dropped, request.data);
        if (dropped) begin
            spread_may |= result.spread_error;
            end_may |= result.index_end;
        end else begin
            spread_must |= result.spread_error;
            spread_may |= result.spread_error;
            end_must |= result.index_end;
            end_may |= result.index_end;
            if (result.group_spread > max_spread_seen && result.spread_error == 0)
                max_spread_seen = result.group_spread;
        end
        protocol_must |= result.protocol_error;
        if (result.release_event && read_order.size() != 0)
            void'(read_order.pop_front());

        entry.data = result.data;
        entry.index = read_state.index;
        entry.accept_cycle = cycle;
        entry.line = request.line;
        entry.point = current_line_point;
        entry.last = result.line_done;
        expected_queue.push_back(entry);
        current_line_point++;
        points_accepted++;

        if (starting) begin
            line_first_accept[request.line] = cycle;
            line_previous[request.line] = last_accepted_line;
        end
        line_last_accept[request.line] = cycle;
        line_points[request.line] = line_points[request.line] + 1;
        last_accepted_line = request.line;
    endfunction

    // ------------------------------------------------------------------
    // Consumer and scoreboard

    bit monitor_enable;
    bit consumer_auto;
    int consumer_fill;
    int drain_period;
    int drain_count;
    int credits_owed;
    int manual_credits;
    int consumer_extra;
    bit active_seen;
    longint active_rise_cycle;
    longint first_credit_cycle;
    longint last_out_cycle;
    longint last_accept_cycle;
    int unsteered_max_latency;
    int credit_estimate;
    bit line_just_ended;
    longint stalls_without_credit [3];
    longint stalls_with_credit [3];
    longint req_first_ready_cycle;
    longint req_first_accept_cycle;

    function automatic void compare_point(expected_t entry);
        int shown;
        int latency;
        logic [13:0] got;
        logic [13:0] want;
        shown = 0;
        latency = int'(cycle - entry.accept_cycle);
        if (out_data !== entry.data) begin
            for (int c = 0; c < CHANNELS; c++) begin
                got = out_data[14 * c +: 14];
                want = entry.data[14 * c +: 14];
                if (got !== want) begin
                    if (shown < 12)
                        $display("[%0d] MISMATCH line %0d point %0d channel %0d index %0d: got %0d expected %0d",
                                 cycle, entry.line, entry.point, c, entry.index[c],
                                 $signed(got), $signed(want));
                    shown++;
                end
            end
            fail($sformatf("line %0d point %0d: %0d channels differ", entry.line, entry.point, shown));
        end
        if (entry.point == 0) begin
            line_first_latency[entry.line] = latency;
            line_max_latency[entry.line] = latency;
        end else if (latency > line_max_latency[entry.line]) begin
            line_max_latency[entry.line] = latency;
        end
        if (entry.last)
            line_last_out[entry.line] = cycle;
        last_out_cycle = cycle;
    endfunction

    // Sample the ports at each edge
    always @(posedge clk) begin
        cycle = cycle + 1;

        // Sample streams
        for (int k = 0; k < 4; k++) begin
            if (smp_valid[k] && smp_ready[k]) begin
                stream_taken[k] = 1'b1;
                if (smp_first_transfer_cycle < 0)
                    smp_first_transfer_cycle = cycle;
                if (stream_items[k].size() != 0) begin
                    stream_beat[k]++;
                    if (stream_beat[k] == stream_items[k][0].beats) begin
                        if (stream_items[k][0].slot >= 0) begin
                            slot_streams_done[stream_items[k][0].slot]++;
                            if (slot_streams_done[stream_items[k][0].slot] == 4) begin
                                slot_complete[stream_items[k][0].slot] = 1'b1;
                            end
                        end
                        void'(stream_items[k].pop_front());
                        stream_beat[k] = 0;
                    end
                end
            end
            if (smp_valid[k] && !smp_ready[k] && monitor_enable)
                smp_ready_fell = 1'b1;
        end
        if (smp_ready != 0 && smp_first_ready_cycle < 0)
            smp_first_ready_cycle = cycle;

        // Count stalls inside lines
        if (monitor_enable && req_valid && !req_ready && read_state.in_line && request_queue.size() != 0) begin
            if (credit_estimate == 0)
                stalls_without_credit[line_kind[request_queue[0].line]]++;
            else
                stalls_with_credit[line_kind[request_queue[0].line]]++;
        end
        if (!out_active)
            credit_estimate = 0;
        else
            credit_estimate = credit_estimate - (req_valid && req_ready ? 1 : 0)
                              + (out_credit && credit_estimate < 63 ? 1 : 0);
        if (req_ready && req_first_ready_cycle < 0)
            req_first_ready_cycle = cycle;

        // Expect req_ready low right after a line ends
        if (monitor_enable && line_just_ended && req_ready)
            fail("req_ready high in the cycle after a line's last point was accepted");
        line_just_ended = 1'b0;

        // Requests
        if (req_valid && req_ready) begin
            request_taken = 1'b1;
            if (monitor_enable) begin
                if (request_queue.size() == 0) begin
                    fail("request accepted with none offered");
                end else begin
                    accept_request(request_queue[0]);
                    line_just_ended = !read_state.in_line;
                    void'(request_queue.pop_front());
                end
                last_accept_cycle = cycle;
                if (req_first_accept_cycle < 0)
                    req_first_accept_cycle = cycle;
            end
        end

        // Outputs
        if (monitor_enable) begin
            if (out_valid && !out_active)
                fail("out_valid while out_active is low");
            if (req_ready && !out_active)
                fail("req_ready while out_active is low");
            if (smp_ready != 0 && !out_active)
                fail("smp_ready while out_active is low");
            if (out_valid) begin
                if (expected_queue.size() == 0) begin
                    fail("out_valid with no point outstanding");
                end else begin
                    compare_point(expected_queue[0]);
                    void'(expected_queue.pop_front());
                end
                points_out++;
                consumer_fill++;
                if (consumer_auto && consumer_fill > CONSUMER_ENTRIES + consumer_extra)
                    fail("more points than the consumer gave credits for");
            end
        end

        // Consumer buffer
        drain_count++;
        if (consumer_fill > 0 && drain_count >= drain_period) begin
            drain_count = 0;
            consumer_fill--;
            if (consumer_auto && out_active && active_seen)
                credits_owed++;
        end
        if (out_active && !active_seen) begin
            active_seen = 1'b1;
            active_rise_cycle = cycle;
            credits_owed = consumer_auto ? CONSUMER_ENTRIES - consumer_fill : 0;
        end else if (!out_active && active_seen) begin
            active_seen = 1'b0;
            credits_owed = 0;
        end
    end

    // Return credits
    bit credit_with_accept;
    longint last_credit_cycle;

    always @(negedge clk) begin
        out_credit <= 1'b0;
        if (credit_with_accept && req_ready && req_valid) begin
            out_credit <= 1'b1;
            credit_with_accept = 1'b0;
            last_credit_cycle = cycle + 1;
        end else if (manual_credits > 0) begin
            last_credit_cycle = cycle + 1;
            out_credit <= 1'b1;
            manual_credits--;
        end else if (consumer_auto && out_active && credits_owed > 0) begin
            out_credit <= 1'b1;
            credits_owed--;
            if (first_credit_cycle < 0)
                first_credit_cycle = cycle + 1;
        end
    end

    // ------------------------------------------------------------------
    // Register ring

    logic [7:0] ring_tx_queue [$];
    bit ring_taken;
    int ring_gap_percent;
    bit ring_flush;
    int ring_frames_issued;
    int ring_frames_received;
    int ring_epoch;
    bit ring_discard;
    logic [23:0] ring_rx_frames [int];
    logic [7:0] ring_rx_bytes [3];
    int ring_rx_count;
    longint ring_first_transfer;
    longint ring_first_ready;
    bit ring_ready_seen;

    always @(negedge ring_clk) begin
        if (ring_in_valid && !ring_taken && !ring_flush) begin
            // hold the byte until it is taken
        end else if (ring_tx_queue.size() == 0 || ring_flush || chance(ring_gap_percent)) begin
            ring_in_valid <= 1'b0;
        end else begin
            ring_in_valid <= 1'b1;
            ring_in_data <= ring_tx_queue[0];
        end
        ring_taken = 1'b0;
        ring_flush = 1'b0;
    end

    always @(posedge ring_clk) begin
        ring_cycle = ring_cycle + 1;
        if (ring_in_ready && ring_first_ready < 0)
            ring_first_ready = ring_cycle;

        // Expect no ring byte while the ring reset holds the stations
        // The check is armed once the first ring reset has ended, because the pin registers
        // hold any value before that reset has acted.
        if (ring_ready_seen && ring_in_ready === 1'b0 && ring_out_valid !== 1'b0)
            fail("ring_out_valid high while the ring reset holds ring_in_ready low");
        if (ring_in_valid && ring_in_ready) begin
            ring_taken = 1'b1;
            if (ring_tx_queue.size() != 0)
                void'(ring_tx_queue.pop_front());
            if (ring_first_transfer < 0)
                ring_first_transfer = ring_cycle;
        end
        if (ring_out_valid && !ring_discard) begin
            ring_rx_bytes[ring_rx_count] = ring_out_data;
            ring_rx_count++;
            if (ring_rx_count == 3) begin
                ring_rx_frames[ring_frames_received] = {ring_rx_bytes[2], ring_rx_bytes[1], ring_rx_bytes[0]};
                ring_frames_received++;
                ring_rx_count = 0;
            end
        end
    end

    function automatic void flush_ring();
        ring_flush = 1'b1;
        ring_tx_queue.delete();
        ring_rx_frames.delete();
        ring_frames_issued = 0;
        ring_frames_received = 0;
        ring_rx_count = 0;
        ring_epoch++;
    endfunction

    // ------------------------------------------------------------------
    // Resets

    function automatic void flush_core();
        monitor_enable = 1'b0;
        smp_flush = 1'b1;
        req_flush = 1'b1;
        flush_streams();
        flush_requests();
        reset_model();
        for (int s = 0; s < EVENT_SLOTS; s++) begin
            slot_complete[s] = 1'b0;
            slot_streams_done[s] = 0;
        end
    endfunction

    // ------------------------------------------------------------------
    // Run records

    int setup_worst;
    int setup_worst_group0;

    int req_ready_cycles;

    always @(posedge clk)
        if (req_ready)
            req_ready_cycles++;

    longint ring_bytes_taken;

    always @(posedge ring_clk)
        if (ring_in_valid && ring_in_ready)
            ring_bytes_taken++;

    // ------------------------------------------------------------------
    // Test steps

    // Keep the steps in a class. Verilator inlines every module task at each call,
    // and the runs then grow to tens of megabytes of C++.
    class steps;

        // Send one frame and wait for it to leave the ring
        static task automatic ring_frame(input logic [7:0] header, input logic [15:0] data,
                                  output logic [15:0] response, output bit lost);
            int number;
            int epoch;
            int waited;
            logic [23:0] frame;
            number = ring_frames_issued;
            epoch = ring_epoch;
            ring_frames_issued++;
            ring_tx_queue.push_back(header);
            ring_tx_queue.push_back(data[7:0]);
            ring_tx_queue.push_back(data[15:8]);
            waited = 0;
            lost = 1'b0;
            response = 16'h0;
            while (ring_frames_received <= number && ring_epoch == epoch && waited < 200) begin
                @(negedge ring_clk);
                waited++;
            end
            if (ring_epoch != epoch) begin
                lost = 1'b1;
            end else if (waited >= 200) begin
                fail($sformatf("ring frame %02h did not come back", header));
                lost = 1'b1;
            end else begin
                frame = ring_rx_frames[number];
                if (frame[7:0] !== header)
                    fail($sformatf("ring header %02h came back as %02h", header, frame[7:0]));
                response = frame[23:8];
            end
        endtask

        static task automatic ring_read(input int station, input int address, output logic [15:0] value);
            bit lost;
            logic [15:0] filler;
            filler = random_word();
            ring_frame({station[2:0], 1'b0, address[3:0]}, filler, value, lost);
            if (lost)
                fail($sformatf("ring read of station %0d register %0d lost", station, address));
        endtask

        static task automatic ring_write(input int station, input int address, input logic [15:0] value);
            bit lost;
            logic [15:0] response;
            ring_frame({station[2:0], 1'b1, address[3:0]}, value, response, lost);
            if (lost)
                fail($sformatf("ring write of station %0d register %0d lost", station, address));
            else if (response !== value)
                fail($sformatf("ring write of station %0d register %0d came back changed (%04h, %04h)",
                               station, address, value, response));
        endtask

        static task automatic ring_expect(input int station, input int address, input logic [15:0] expected,
                                   input logic [15:0] mask, input string what);
            logic [15:0] value;
            ring_read(station, address, value);
            if ((value & mask) !== (expected & mask))
                fail($sformatf("%s: station %0d register %0d reads %04h, expected %04h (mask %04h)",
                               what, station, address, value, expected, mask));
        endtask

        // Let ring writes reach the core before reading what follows from them
        static task automatic ring_settle();
            ring_tick(12);
        endtask

        // Assert rst_n for a number of cycles and check that out_active follows
        static task automatic core_reset_hold(int length);
            int low_at;
            low_at = -1;
            @(negedge clk);
            rst_n = 1'b0;
            flush_core();
            for (int i = 0; i < length || (low_at < 0 && i < 10); i++) begin
                if (i == length)
                    rst_n = 1'b1;
                @(negedge clk);
                if (!out_active && low_at < 0)
                    low_at = i + 1;
            end
            rst_n = 1'b1;
            if (low_at < 0 || low_at > 7)
                fail($sformatf("out_active did not fall within 7 cycles of rst_n (%0d)", low_at));
        endtask

        // Wait for out_active after rst_n has risen
        static task automatic core_wait_active();
            int waited;
            waited = 0;
            while (!out_active && waited < 40) begin
                @(negedge clk);
                waited++;
            end
            if (!out_active) begin
                fail("out_active did not rise after the core reset");
                finish_run();
            end else if (waited > 8) begin
                fail($sformatf("out_active rose %0d cycles after rst_n", waited));
            end
            monitor_enable = 1'b1;
        endtask

        static task automatic core_reset(int length);
            core_reset_hold(length);
            core_wait_active();
        endtask

        // Assert ring_rst_n for a number of ring cycles and check ring_in_ready
        static task automatic ring_reset_hold(int length);
            int low_at;
            low_at = -1;
            @(negedge ring_clk);
            ring_rst_n = 1'b0;
            ring_discard = 1'b1;
            flush_ring();
            for (int i = 0; i < length || (low_at < 0 && i < 10); i++) begin
                if (i == length)
                    ring_rst_n = 1'b1;
                @(negedge ring_clk);
                if (!ring_in_ready && low_at < 0)
                    low_at = i + 1;
            end
            ring_rst_n = 1'b1;
            if (low_at < 0 || low_at > 7)
                fail($sformatf("ring_in_ready did not fall within 7 ring cycles of ring_rst_n (%0d)", low_at));
        endtask

        static task automatic ring_wait_ready();
            int waited;
            waited = 0;
            while (!ring_in_ready && waited < 40) begin
                @(negedge ring_clk);
                waited++;
            end
            if (!ring_in_ready) begin
                fail("ring_in_ready did not rise after the ring reset");
                finish_run();
            end else if (waited > 8) begin
                fail($sformatf("ring_in_ready rose %0d ring cycles after ring_rst_n", waited));
            end
            ring_discard = 1'b0;
            ring_rx_count = 0;
            ring_ready_seen = 1'b1;
        endtask

        static task automatic ring_reset(int length);
            ring_reset_hold(length);
            ring_wait_ready();
        endtask

        // Reset both domains at the start of a run
        static task automatic reset_all();
            phase("reset");
            // Hold both resets together for over 8 ring_clk cycles, as power-up needs
            fork
                core_reset(220);
                ring_reset(10);
            join
            tick(CONSUMER_ENTRIES + 4);
        endtask

        // ------------------------------------------------------------------
        // Event data

        // Fill a slot with correlated noise
        static function automatic void make_noise_event(int slot, int amplitude, int difference);
            int base;
            int value;
            int channel;
            int index;
            for (int b = 0; b < CHANNELS * SAMPLES; b++) begin
                channel = b / SAMPLES;
                index = b % SAMPLES;
                if (channel % 4 == 0) begin
                    base = random_range(-amplitude, amplitude);
                    value = base;
                end else begin
                    base = event_sample[slot][channel & ~3][index];
                    value = base + random_range(-difference, difference);
                end
                if (value > 8191)
                    value = 8191;
                if (value < -8192)
                    value = -8192;
                event_sample[slot][channel][index] = value;
            end
        endfunction

        static function automatic int abs_value(int value);
            return value < 0 ? -value : value;
        endfunction

        // Pick a residual that needs exactly width bits and keeps the sample in range
        static function automatic int exact_residual(int base, int width);
            int low;
            int high;
            int first_low;
            int first_high;
            int second_low;
            int second_high;
            bit negative_first;
            if (width == 0)
                return 0;
            if (width == 1)
                return -1;
            negative_first = chance(50);
            first_low = negative_first ? -(1 <<< (width - 1)) : (1 <<< (width - 2));
            first_high = negative_first ? -(1 <<< (width - 2)) - 1 : (1 <<< (width - 1)) - 1;
            second_low = negative_first ? (1 <<< (width - 2)) : -(1 <<< (width - 1));
            second_high = negative_first ? (1 <<< (width - 1)) - 1 : -(1 <<< (width - 2)) - 1;
            low = (first_low > -8192 - base) ? first_low : -8192 - base;
            high = (first_high < 8191 - base) ? first_high : 8191 - base;
            if (low <= high)
                return random_range(low, high);
            low = (second_low > -8192 - base) ? second_low : -8192 - base;
            high = (second_high < 8191 - base) ? second_high : 8191 - base;
            if (low <= high)
                return random_range(low, high);
            return 0;
        endfunction

        // Give one block an exact width
        static function automatic void set_block(int slot, int channel, int position, int width);
            int base;
            int value;
            int index;
            int forced;
            // Force the width where channel 0 is largest, so that wide residuals still fit
            forced = 8 * position + random_range(0, 7);
            if (channel % 4 != 0)
                for (int i = 8 * position; i < 8 * position + 8; i++)
                    if (abs_value(event_sample[slot][channel & ~3][i])
                        > abs_value(event_sample[slot][channel & ~3][forced]))
                        forced = i;
            for (index = 8 * position; index < 8 * position + 8; index++) begin
                base = (channel % 4 == 0) ? 0 : event_sample[slot][channel & ~3][index];
                if (width == 0)
                    value = base;
                else if (index == forced)
                    value = base + exact_residual(base, width);
                else
                    value = base + random_range(-(1 <<< (width - 1)), (1 <<< (width - 1)) - 1);
                if (value > 8191)
                    value = 8191;
                if (value < -8192)
                    value = -8192;
                event_sample[slot][channel][index] = value;
            end
            if (block_width(slot, channel, position) != width)
                fail($sformatf("test data: block of channel %0d at position %0d has width %0d, wanted %0d",
                               channel, position, block_width(slot, channel, position), width));
        endfunction

        // Fill one group block by block with the given widths
        static function automatic void set_group_widths(int slot, int slice, int group, int position_first,
                                                 int position_last, int width0, int width1, int width2,
                                                 int width3);
            int first;
            int widths [4];
            first = 16 * slice + 4 * group;
            widths = '{width0, width1, width2, width3};
            for (int b = 4 * position_first; b < 4 * position_last + 4; b++)
                set_block(slot, first + b % 4, b / 4, widths[b % 4]);
        endfunction

        // Give one block an exact width carried by one sample alone
        // The other seven samples stay at least one bit narrower, so the width is lost if the
        // encoder misses that sample's top bit.
        static function automatic void set_peak_block(int slot, int channel, int position, int width, int peak);
            int base;
            int value;
            int index;
            int place;
            // Move a 15-bit peak off a zero of channel 0, because a 15-bit residual from zero is out of range
            place = peak;
            for (int tries = 0; tries < 8 && width == 15
                 && event_sample[slot][channel & ~3][8 * position + place] == 0; tries++)
                place = (place + 1) % 8;
            for (int i = 0; i < 8; i++) begin
                index = 8 * position + i;
                base = (channel % 4 == 0) ? 0 : event_sample[slot][channel & ~3][index];
                if (width == 0)
                    value = base;
                else if (i == place)
                    value = base + exact_residual(base, width);
                else if (width == 1)
                    value = base;
                else
                    value = base + random_range(-(1 <<< (width - 2)), (1 <<< (width - 2)) - 1);
                if (value > 8191)
                    value = 8191;
                if (value < -8192)
                    value = -8192;
                event_sample[slot][channel][index] = value;
            end
            if (block_width(slot, channel, position) != width)
                fail($sformatf("test data: peak block of channel %0d at position %0d has width %0d, wanted %0d",
                               channel, position, block_width(slot, channel, position), width));
        endfunction

        // Fill a slot with random block widths from low to high
        static function automatic void make_width_event(int slot, int low, int high);
            for (int channel = 0; channel < CHANNELS; channel++)
                for (int position = 0; position < SAMPLES / 8; position++)
                    set_block(slot, channel, position, random_range(low, high));
        endfunction

        static function automatic void copy_event(int from_slot, int to_slot);
            for (int i = 0; i < CHANNELS * SAMPLES; i++)
                event_sample[to_slot][i / SAMPLES][i % SAMPLES] = event_sample[from_slot][i / SAMPLES][i % SAMPLES];
        endfunction

        static function automatic void report_event(int slot, string name);
            if (event_overflows(slot))
                $display("[%0d] event %s in slot %0d: largest stream %0d bits, overflows", cycle, name, slot,
                         largest_stream_bits(slot));
            else
                $display("[%0d] event %s in slot %0d: largest stream %0d bits, fits", cycle, name, slot,
                         largest_stream_bits(slot));
        endfunction

        // Queue an event on the four streams
        static function automatic void queue_event(int slot, int first_beat_high = -1, int stream_with_error = 0);
            stream_item_t item;
            slot_dropped[slot] = event_overflows(slot);
            slot_complete[slot] = 1'b0;
            slot_streams_done[slot] = 0;
            slot_buffer[slot] = next_fill_buffer;
            next_fill_buffer = 1 - next_fill_buffer;
            read_order.push_back(slot);
            for (int k = 0; k < 4; k++) begin
                item.slot = slot;
                item.beats = 2048;
                item.first_beat_high = (k == stream_with_error) ? first_beat_high : -1;
                stream_items[k].push_back(item);
            end
            if (slot_dropped[slot]) begin
                overflow_must = 1'b1;
                dropped_count++;
            end
            if (first_beat_high > 0)
                first_error_must = 1'b1;
        endfunction

        // Queue beats with smp_first low on every stream
        static function automatic void queue_stray_beats(int beats);
            stream_item_t item;
            for (int k = 0; k < 4; k++) begin
                item.slot = -1;
                item.beats = beats;
                item.first_beat_high = -1;
                stream_items[k].push_back(item);
            end
            first_error_must = 1'b1;
        endfunction

        static task automatic wait_event_complete(int slot);
            int waited;
            waited = 0;
            while (!slot_complete[slot] && waited < 3 * HANG_CYCLES) begin
                tick(1);
                waited++;
            end
            if (!slot_complete[slot]) begin
                fail($sformatf("event in slot %0d was not taken", slot));
                finish_run();
            end
        endtask

        // ------------------------------------------------------------------
        // Lines

        static function automatic int new_line(int kind, int start_group);
            int line;
            line = line_count;
            line_count++;
            line_kind[line] = kind;
            line_points[line] = 0;
            line_setup_known[line] = 1'b0;
            line_start_group[line] = start_group;
            return line;
        endfunction

        static function automatic void push_request(int line, logic [143:0] data, bit first, bit last);
            request_t request;
            request.data = data;
            request.line = line;
            request.first = first;
            request.last = last;
            request_queue.push_back(request);
        endfunction

        static function automatic logic [143:0] control_bits(logic [143:0] data, bit start, int start_group,
                                                       bit line_end, bit release_event);
            data[128] = start;
            data[132:129] = start_group;
            data[133] = line_end;
            data[134] = release_event;
            data[143:135] = '0;
            return data;
        endfunction

        // Queue one line from the workload geometry
        static function automatic int queue_geometry_line(int kind, real origin_x_mm, real origin_z_mm,
                                                   real angle_degrees, int start_group,
                                                   bit release_event, int point_limit = 100000);
            int line;
            int points;
            int point;
            int channel;
            int start_delay [CHANNELS];
            int delay [];
            logic [143:0] data;
            bit stop;
            line = new_line(kind, start_group);

            // Round every delay, up to the point that would leave the event
            delay = new[1024 * CHANNELS];
            points = 0;
            stop = 1'b0;
            for (int i = 0; i < 1024 * CHANNELS; i++) begin
                point = i / CHANNELS;
                channel = i % CHANNELS;
                if (stop || point >= point_limit)
                    break;
                delay[i] = round_delay(focal_delay(origin_x_mm, origin_z_mm, angle_degrees, point, channel));
                if (point == 0)
                    start_delay[channel] = delay[i];
                else if (32 * start_group + delay[i] - start_delay[channel] > SAMPLES - 1)
                    stop = 1'b1;
                if (channel == CHANNELS - 1 && !stop)
                    points = point + 1;
            end

            // Queue the steps point by point
            data = '0;
            for (int i = 0; i < points * CHANNELS; i++) begin
                point = i / CHANNELS;
                channel = i % CHANNELS;
                data[2 * channel +: 2] = (point == 0) ? 0 : delay[i] - delay[i - CHANNELS];
                if (channel == CHANNELS - 1) begin
                    data = control_bits(data, point == 0, start_group, point == points - 1 && !release_event,
                                        point == points - 1 && release_event);
                    push_request(line, data, point == 0, point == points - 1);
                    data = '0;
                end
            end
            return line;
        endfunction

        // Queue a line with the same step on every channel
        static function automatic int queue_uniform_line(int start_group, int step, int points, bit release_event);
            int line;
            logic [143:0] data;
            line = new_line(KIND_OTHER, start_group);
            for (int n = 0; n < points; n++) begin
                data = '0;
                data[127:0] = (n == 0) ? 128'd0 : {64{step[1:0]}};
                data = control_bits(data, n == 0, start_group, n == points - 1 && !release_event,
                                    n == points - 1 && release_event);
                push_request(line, data, n == 0, n == points - 1);
            end
            return line;
        endfunction

        // Queue a line with random steps that keep every group within the window
        static function automatic int queue_random_line(int start_group, int points, bit release_event,
                                                 int wild_percent);
            int line;
            int offset [CHANNELS];
            int lowest;
            int step;
            int point;
            int channel;
            logic [143:0] data;
            line = new_line(KIND_OTHER, start_group);
            data = '0;
            for (int i = 0; i < points * CHANNELS; i++) begin
                point = i / CHANNELS;
                channel = i % CHANNELS;
                if (point == 0)
                    offset[channel] = 0;
                lowest = offset[channel & ~3];
                for (int j = 1; j < 4; j++)
                    if (offset[(channel & ~3) + j] < lowest)
                        lowest = offset[(channel & ~3) + j];
                step = random_range(0, 3);
                if (point != 0 && !chance(wild_percent) && offset[channel] + step > lowest + 12)
                    step = 0;
                data[2 * channel +: 2] = step;
                offset[channel] += step;
                if (channel == CHANNELS - 1) begin
                    data = control_bits(data, point == 0, start_group, point == points - 1 && !release_event,
                                        point == points - 1 && release_event);
                    push_request(line, data, point == 0, point == points - 1);
                    data = '0;
                end
            end
            return line;
        endfunction

        // Wait until every queued request has left as a point
        static task automatic wait_drained(int limit = HANG_CYCLES);
            longint last_progress;
            last_progress = cycle;
            while (request_queue.size() != 0 || expected_queue.size() != 0) begin
                tick(1);
                if (last_accept_cycle > last_progress)
                    last_progress = last_accept_cycle;
                if (last_out_cycle > last_progress)
                    last_progress = last_out_cycle;
                if (cycle - last_progress > limit) begin
                    fail($sformatf("no progress for %0d cycles: %0d requests waiting, %0d points outstanding",
                                   limit, request_queue.size(), expected_queue.size()));
                    finish_run();
                end
            end
            tick(4);
        endtask

        static task automatic wait_streams_idle(int limit = 4 * HANG_CYCLES);
            int waited;
            waited = 0;
            while ((stream_items[0].size() | stream_items[1].size() | stream_items[2].size()
                    | stream_items[3].size()) != 0 && waited < limit) begin
                tick(1);
                waited++;
            end
            if (waited >= limit) begin
                fail("sample streams stalled");
                finish_run();
            end
        endtask

        // Poll the top's STATUS until a buffer reads READABLE
        static task automatic wait_readable(int slot);
            logic [15:0] value;
            int tries;
            tries = 0;
            wait_event_complete(slot);
            do begin
                ring_read(5, 2, value);
                tries++;
            end while (value[2 + 2 * slot_buffer[slot] +: 2] != 2'd3 && tries < 40);
            if (value[2 + 2 * slot_buffer[slot] +: 2] != 2'd3)
                fail($sformatf("buffer %0d never became READABLE", slot_buffer[slot]));
        endtask

        // Release held requests once an event is known to be readable
        static task automatic release_lines_readable(int slot, int first_line);
            wait_readable(slot);
            line_setup_known[first_line] = 1'b1;
            req_hold = 1'b0;
            req_flush = 1'b0;
        endtask

        // ------------------------------------------------------------------
        // Status registers

        // Check every STATUS against the model, then clear them
        static task automatic check_status(string what, bit check_counts = 1'b1);
            logic [15:0] value;
            ring_tick(12);

            ring_read(0, 2, value);
            if (value[0] !== overflow_must)
                fail($sformatf("%s: encoder overflow reads %0d, expected %0d", what, value[0], overflow_must));
            if (value[1] !== first_error_must)
                fail($sformatf("%s: encoder first_error reads %0d, expected %0d", what, value[1], first_error_must));
            if (value[15:2] !== 0)
                fail($sformatf("%s: encoder STATUS %04h has unused bits set", what, value));

            for (int k = 0; k < SLICES; k++) begin
                ring_read(k + 1, 2, value);
                if (spread_must[k] && !value[0])
                    fail($sformatf("%s: slice %0d spread_error clear, expected set", what, k));
                if (!spread_may[k] && value[0])
                    fail($sformatf("%s: slice %0d spread_error set, expected clear", what, k));
                if (end_must[k] && !value[1])
                    fail($sformatf("%s: slice %0d index_end clear, expected set", what, k));
                if (!end_may[k] && value[1])
                    fail($sformatf("%s: slice %0d index_end set, expected clear", what, k));
                if (value[15:2] !== 0)
                    fail($sformatf("%s: slice %0d STATUS %04h has unused bits set", what, k, value));
            end

            ring_read(5, 2, value);
            if (value[0] !== protocol_must)
                fail($sformatf("%s: top protocol_error reads %0d, expected %0d", what, value[0], protocol_must));
            if (value[1] !== credit_must)
                fail($sformatf("%s: top credit_error reads %0d, expected %0d", what, value[1], credit_must));
            if (value[15:6] !== 0)
                fail($sformatf("%s: top STATUS %04h has unused bits set", what, value));

            if (check_counts) begin
                ring_expect(0, 3, dropped_count, 16'hffff, {what, ": encoder COUNT"});
                for (int k = 0; k < SLICES; k++)
                    ring_expect(k + 1, 3, points_accepted, 16'hffff, {what, ": slice COUNT"});
                ring_expect(5, 3, points_out, 16'hffff, {what, ": top COUNT"});
            end

            // Clear the sticky flags
            for (int s = 0; s < 6; s++)
                ring_write(s, 2, 16'hffff);
            spread_must = '0;
            spread_may = '0;
            end_must = '0;
            end_may = '0;
            protocol_must = 1'b0;
            credit_must = 1'b0;
            overflow_must = 1'b0;
            first_error_must = 1'b0;
            ring_settle();
            for (int s = 0; s < 5; s++)
                ring_expect(s, 2, 16'h0, 16'hffff, {what, ": STATUS after clearing"});
            ring_expect(5, 2, 16'h0, 16'h0003, {what, ": STATUS after clearing"});
        endtask

        static task automatic check_buffer_states(int state0, int state1, string what);
            ring_tick(12);
            ring_expect(5, 2, {state1[1:0], state0[1:0], 2'b00}, 16'h003c, {what, ": buffer states"});
        endtask

        // ------------------------------------------------------------------
        // Figures


        static function automatic int line_setup(int line);
            longint reference;
            longint setup;
            int previous;
            reference = line_valid_cycle[line];
            previous = line_previous[line];
            if (previous >= 0 && line_last_out.exists(previous) && line_last_out[previous] > reference)
                reference = line_last_out[previous];
            setup = line_first_accept[line] - reference;
            if (setup < 0)
                setup = 0;
            return int'(setup);
        endfunction

        // Check first-point latency and setup of every finished line
        static function automatic void check_lines(int first_line, int last_line);
            int setup;
            for (int line = first_line; line <= last_line; line++) begin
                if (!line_first_latency.exists(line))
                    continue;
                if (line_first_latency[line] > LATENCY_BOUND)
                    fail($sformatf("line %0d: first point latency %0d cycles", line, line_first_latency[line]));
                if (line_setup_known[line] && line_valid_cycle.exists(line)) begin
                    setup = line_setup(line);
                    if (setup > setup_worst)
                        setup_worst = setup;
                    if (line_start_group[line] == 0 && setup > setup_worst_group0)
                        setup_worst_group0 = setup;
                    if (setup > SETUP_BOUND)
                        fail($sformatf("line %0d: setup took %0d cycles", line, setup));
                end
            end
        endfunction

        // ------------------------------------------------------------------
        // Run: workload

        static task automatic run_workload();
            real idle_start_ns;
            real idle_end_ns;
            real load_start_ns;
            real load_end_ns;
            longint points [3];
            longint spans [3];
            longint span;
            int first_line;
            int line;

            reset_all();

            phase("idle");
            idle_start_ns = $realtime;
            tick(int'(2200.0 / period_ns));
            idle_end_ns = $realtime;

            phase("load");
            load_start_ns = $realtime;
            make_noise_event(0, 1000, 24);
            make_noise_event(1, 1000, 24);
            report_event(0, "first");
            report_event(1, "second");
            queue_event(0);
            queue_event(1);

            for (int e = 0; e < 2; e++) begin
                phase($sformatf("lines on event %0d", e));
                req_hold = 1'b1;
                first_line = queue_geometry_line(KIND_UNSTEERED, 0.0, 5.0, 0.0, 0, 1'b0);
                line = queue_geometry_line(KIND_STEERED, 0.0, 5.0, 40.0, 0, 1'b0);
                line = queue_geometry_line(KIND_UNSTEERED, -1.5, 5.0, 0.0, 1, 1'b0);
                line = queue_geometry_line(KIND_STEERED, 0.0, 5.0, -40.0, 1, 1'b0);
                line = queue_geometry_line(KIND_UNSTEERED, 1.5, 5.0, 0.0, 0, 1'b1);
                release_lines_readable(e, first_line);
                for (int l = first_line + 1; l < line_count; l++)
                    line_setup_known[l] = 1'b1;
                wait_drained();
            end
            load_end_ns = $realtime;
            wait_streams_idle();

            phase("figures");
            check_lines(0, line_count - 1);
            for (int kind = 0; kind < 3; kind++) begin
                points[kind] = 0;
                spans[kind] = 0;
            end
            for (int l = 0; l < line_count; l++) begin
                points[line_kind[l]] += line_points[l];
                spans[line_kind[l]] += line_last_accept[l] - line_first_accept[l] + 1;
                $display("line %0d kind %0d: %0d points in %0d cycles, setup %0d, first latency %0d, worst latency %0d",
                         l, line_kind[l], line_points[l], line_last_accept[l] - line_first_accept[l] + 1,
                         line_setup(l), line_first_latency[l], line_max_latency[l]);
                if (line_kind[l] == KIND_UNSTEERED && line_max_latency[l] > unsteered_max_latency)
                    unsteered_max_latency = line_max_latency[l];
            end

            // Hold every workload line to the throughput and latency bounds
            for (int l = 0; l < line_count; l++) begin
                span = line_last_accept[l] - line_first_accept[l] + 1;
                if (line_kind[l] == KIND_UNSTEERED && line_points[l] * 1024 < UNSTEERED_RATE * span)
                    fail($sformatf("line %0d: %0d points in %0d cycles, below one point a cycle", l, line_points[l], span));
                if (line_kind[l] == KIND_STEERED && line_points[l] * 1024 < STEERED_RATE * span)
                    fail($sformatf("line %0d: %0d points in %0d cycles, below %0d per 1,024", l, line_points[l], span,
                                   STEERED_RATE));
                if (line_max_latency[l] > LATENCY_BOUND)
                    fail($sformatf("line %0d: latency %0d cycles", l, line_max_latency[l]));
            end
            if (spans[KIND_UNSTEERED] == 0 || spans[KIND_STEERED] == 0) begin
                fail("no workload line finished");
                finish_run();
            end
            $display("stall cycles inside unsteered lines: %0d with no credit held, %0d with a credit held",
                     stalls_without_credit[KIND_UNSTEERED], stalls_with_credit[KIND_UNSTEERED]);
            $display("stall cycles inside steered lines: %0d with no credit held, %0d with a credit held",
                     stalls_without_credit[KIND_STEERED], stalls_with_credit[KIND_STEERED]);
            figure("unsteered_points_per_1024", points[KIND_UNSTEERED] * 1024 / spans[KIND_UNSTEERED]);
            figure("steered40_points_per_1024", points[KIND_STEERED] * 1024 / spans[KIND_STEERED]);
            figure("latency_cycles", unsteered_max_latency);
            figure("line_setup_cycles", setup_worst);
            figure("max_group_spread", max_spread_seen);
            figure("load_start_ns", longint'(load_start_ns));
            figure("load_end_ns", longint'(load_end_ns));
            figure("idle_start_ns", longint'(idle_start_ns));
            figure("idle_end_ns", longint'(idle_end_ns));
            figure("cycles", cycle);
            if (max_spread_seen > MAX_SPREAD)
                fail($sformatf("workload geometry gives a spread of %0d", max_spread_seen));

            phase("status");
            check_status("workload");
            check_buffer_states(0, 0, "workload");
        endtask

        // ------------------------------------------------------------------
        // Run: request queue margin

        // Read three unsteered lines from each of many events, the next event filling alongside,
        // with every credit held, and fail on any cycle inside them in which req_ready is low
        // while a credit is held.
        static task automatic run_queue_margin();
            int rounds;
            int slot;
            int first_line;
            int line;
            longint stalls;

            if (!$value$plusargs("rounds=%d", rounds))
                rounds = 24;
            reset_all();

            // Hold 63 credits, 47 of them beyond the consumer's own entries
            consumer_extra = 63 - CONSUMER_ENTRIES;
            manual_credits = consumer_extra;
            tick(consumer_extra + 4);

            make_noise_event(0, 1000, 24);
            queue_event(0);
            for (int round = 0; round < rounds; round++) begin
                slot = round % 2;
                phase($sformatf("round %0d", round));
                if (round + 1 < rounds) begin
                    make_noise_event(1 - slot, 1000, 24);
                    queue_event(1 - slot);
                end
                req_hold = 1'b1;
                first_line = queue_geometry_line(KIND_UNSTEERED, 0.0, 5.0, 0.0, 0, 1'b0);
                line = queue_geometry_line(KIND_UNSTEERED, -1.5, 5.0, 0.0, 0, 1'b0);
                line = queue_geometry_line(KIND_UNSTEERED, 1.5, 5.0, 0.0, 0, 1'b1);
                release_lines_readable(slot, first_line);
                for (int l = first_line + 1; l < line_count; l++)
                    line_setup_known[l] = 1'b1;
                wait_drained();
            end
            wait_streams_idle();

            phase("figures");
            check_lines(0, line_count - 1);
            for (int l = 0; l < line_count; l++)
                if (line_points[l] != line_last_accept[l] - line_first_accept[l] + 1)
                    $display("line %0d: %0d points in %0d cycles", l, line_points[l],
                             line_last_accept[l] - line_first_accept[l] + 1);
            stalls = stalls_with_credit[KIND_UNSTEERED];
            $display("stall cycles inside unsteered lines: %0d with no credit held, %0d with a credit held",
                     stalls_without_credit[KIND_UNSTEERED], stalls);
            if (stalls != 0)
                fail($sformatf("req_ready low in %0d cycles of unsteered lines with a credit held", stalls));

            phase("status");
            check_status("queue margin");
            check_buffer_states(0, 0, "queue margin");
        endtask


        // ------------------------------------------------------------------
        // Run: bursty widths

        // Give every channel runs of wide and narrow block positions, with each group stream kept
        // to a width sum of 1,900 so that it fits its 16,384 bits. The first run is wide, or narrow
        // with narrow_first, so that the decoders enter every wide run with the lead that they
        // built on narrow blocks.
        static function automatic void make_bursty_event(int slot, int run_length, bit narrow_first);
            int unsigned bench_state;
            bench_state = random_state;
            random_state = bursty_state;
            make_bursty_widths(slot, run_length, narrow_first);
            bursty_state = random_state;
            random_state = bench_state;
        endfunction

        static function automatic void make_bursty_widths(int slot, int run_length, bit narrow_first);
            int widths [4 * POSITIONS];
            int total;
            int pick;
            for (int stream = 0; stream < 16; stream++) begin
                total = 0;
                for (int b = 0; b < 4 * POSITIONS; b++) begin
                    if ((b / 4 / run_length) % 2 == int'(narrow_first))
                        widths[b] = random_range(12, 14);
                    else
                        widths[b] = random_range(0, 2);
                    total += widths[b];
                end

                // Narrow random blocks until the sum fits
                while (total > 1900) begin
                    pick = random_range(0, 4 * POSITIONS - 1);
                    if (widths[pick] > 12 || (widths[pick] > 0 && widths[pick] <= 2)) begin
                        widths[pick]--;
                        total--;
                    end
                end

                for (int b = 0; b < 4 * POSITIONS; b++)
                    set_block(slot, 4 * stream + b % 4, b / 4, widths[b]);
            end
        endfunction

        // Read the five workload lines at start group 0 from bursty events, each event alone in
        // the store and with 63 credits held, and hold every line to the throughput targets.
        // One event per run length starts wide; then narrow_events events with runs of 8 start
        // narrow (+narrow_events=N, default narrow_default), where a group's fetch falls behind
        // most often. With fresh = 0 the lowest rates and latencies go on from the previous call,
        // and with report = 0 the call writes no figures.
        static longint bursty_worst [3][3];
        static int bursty_latency [3];
        static task automatic run_bursty(int narrow_default = 8, bit fresh = 1'b1, bit report = 1'b1);
            int run_lengths [3];
            int first_line;
            int line;
            int slot;
            int events;
            int narrow_events;
            int run_length;
            int r;
            bit narrow_first;
            longint span;
            longint rate;
            int data_errors;
            int only;

            // Take one run length alone with +runs=N
            run_lengths = '{2, 4, 8};
            if (!$value$plusargs("runs=%d", only))
                only = 0;
            if (!$value$plusargs("narrow_events=%d", narrow_events))
                narrow_events = narrow_default;
            reset_all();

            // Hold 63 credits, 47 of them beyond the consumer's own entries
            consumer_extra = 63 - CONSUMER_ENTRIES;
            manual_credits = consumer_extra;
            tick(consumer_extra + 4);

            for (int k = 0; k < 3 && fresh; k++) begin
                bursty_worst[k][KIND_UNSTEERED] = 1024;
                bursty_worst[k][KIND_STEERED] = 1024;
                bursty_latency[k] = 0;
            end

            events = 3 + narrow_events;
            for (int e = 0; e < events; e++) begin
                r = (e < 3) ? e : 2;
                run_length = run_lengths[r];
                narrow_first = e >= 3;
                if (only != 0 && only != run_length)
                    continue;
                slot = e % 3;
                phase($sformatf("event %0d, runs of %0d positions, %s first", e, run_length,
                                narrow_first ? "narrow" : "wide"));
                data_errors = errors;
                make_bursty_event(slot, run_length, narrow_first);
                report_event(slot, $sformatf("bursty %0d", run_length));
                if (errors != data_errors || event_overflows(slot)) begin
                    fail("bursty test data does not fit");
                    finish_run();
                end
                queue_event(slot);

                // Queue the lines only once the event is readable, so that no event fills alongside
                req_hold = 1'b1;
                first_line = queue_geometry_line(KIND_UNSTEERED, 0.0, 5.0, 0.0, 0, 1'b0);
                line = queue_geometry_line(KIND_STEERED, 0.0, 5.0, 40.0, 0, 1'b0);
                line = queue_geometry_line(KIND_UNSTEERED, -1.5, 5.0, 0.0, 0, 1'b0);
                line = queue_geometry_line(KIND_STEERED, 0.0, 5.0, -40.0, 0, 1'b0);
                line = queue_geometry_line(KIND_UNSTEERED, 1.5, 5.0, 0.0, 0, 1'b1);
                release_lines_readable(slot, first_line);
                for (int l = first_line + 1; l < line_count; l++)
                    line_setup_known[l] = 1'b1;
                wait_drained();

                // Report every line that misses its target, and keep the lowest rate of each kind
                for (int l = first_line; l < line_count; l++) begin
                    span = line_last_accept[l] - line_first_accept[l] + 1;
                    rate = line_points[l] * 1024 / span;
                    if (!narrow_first || rate < 1024)
                        $display("line %0d kind %0d, event %0d, runs of %0d: %0d points in %0d cycles (%0d per 1,024), worst latency %0d",
                                 l, line_kind[l], e, run_length, line_points[l], span, rate, line_max_latency[l]);
                    if (line_kind[l] == KIND_UNSTEERED && rate < UNSTEERED_RATE)
                        fail($sformatf("event %0d, runs of %0d: unsteered line %0d at %0d points per 1,024 cycles, below %0d",
                                       e, run_length, l, rate, UNSTEERED_RATE));
                    if (line_kind[l] == KIND_STEERED && rate < STEERED_RATE)
                        fail($sformatf("event %0d, runs of %0d: steered line %0d at %0d points per 1,024 cycles, below %0d",
                                       e, run_length, l, rate, STEERED_RATE));
                    if (line_kind[l] != KIND_OTHER && rate < bursty_worst[r][line_kind[l]])
                        bursty_worst[r][line_kind[l]] = rate;
                    if (line_kind[l] == KIND_UNSTEERED && line_max_latency[l] > bursty_latency[r])
                        bursty_latency[r] = line_max_latency[l];
                end
                if (bursty_latency[r] > LATENCY_BOUND)
                    fail($sformatf("event %0d, runs of %0d: unsteered latency %0d cycles", e, run_length, bursty_latency[r]));
            end
            wait_streams_idle();

            phase("figures");
            check_lines(0, line_count - 1);
            for (int k = 0; k < 3 && report; k++) begin
                if (only != 0 && only != run_lengths[k])
                    continue;
                figure($sformatf("bursty%0d_unsteered_points_per_1024", run_lengths[k]), bursty_worst[k][KIND_UNSTEERED]);
                figure($sformatf("bursty%0d_steered40_points_per_1024", run_lengths[k]), bursty_worst[k][KIND_STEERED]);
                figure($sformatf("bursty%0d_latency_cycles", run_lengths[k]), bursty_latency[k]);
            end
            $display("stall cycles inside unsteered lines: %0d with no credit held, %0d with a credit held",
                     stalls_without_credit[KIND_UNSTEERED], stalls_with_credit[KIND_UNSTEERED]);
            $display("stall cycles inside steered lines: %0d with no credit held, %0d with a credit held",
                     stalls_without_credit[KIND_STEERED], stalls_with_credit[KIND_STEERED]);
            if (stalls_with_credit[KIND_UNSTEERED] != 0)
                fail($sformatf("req_ready low in %0d cycles of unsteered lines with a credit held",
                               stalls_with_credit[KIND_UNSTEERED]));

            phase("status");
            check_status("bursty");
            check_buffer_states(0, 0, "bursty");
        endtask
        // ------------------------------------------------------------------
        // Run: both throughput stress runs, one after the other

        // The bursty events take their data from two seeds of their own, 50 (+bursty_seed=N) and
        // 47 (+bursty_seed2=N), eight narrow-first events each. Event 5 of seed 50 fails the former
        // rotating bank order, and event 5 of seed 47 puts one slice two cycles behind in an
        // unsteered line, which a request queue of nine entries turned into a stall
        // (runs/bench-5.rst). The figures cover both seeds.
        static task automatic run_throughput();
            int bursty_seed;
            run_queue_margin();
            if (!$value$plusargs("bursty_seed=%d", bursty_seed))
                bursty_seed = 50;
            bursty_state = 32'h9e37_79b9 ^ (bursty_seed * 32'h85eb_ca6b);
            run_bursty(8, 1'b1, 1'b0);
            if (!$value$plusargs("bursty_seed2=%d", bursty_seed))
                bursty_seed = 47;
            bursty_state = 32'h9e37_79b9 ^ (bursty_seed * 32'h85eb_ca6b);
            run_bursty(8, 1'b0, 1'b1);
            run_paired_decode();
        endtask

        // Read steps of 3 from narrow blocks, which need six blocks a cycle, so that every pair
        // must decode two blocks a cycle to hold the rate
        static task automatic run_paired_decode();
            int line;
            longint span;
            longint rate;

            phase("steps of 3 on narrow blocks");
            make_width_event(0, 0, 2);
            report_event(0, "narrow");
            queue_event(0);
            req_hold = 1'b1;
            line = queue_uniform_line(0, 3, 160, 1'b1);
            release_lines_readable(0, line);
            wait_drained();
            wait_streams_idle();
            span = line_last_accept[line] - line_first_accept[line] + 1;
            rate = line_points[line] * 1024 / span;
            $display("steps of 3 on narrow blocks: %0d points in %0d cycles (%0d per 1,024)",
                     line_points[line], span, rate);
            figure("paired_points_per_1024", rate);
            if (rate < PAIRED_RATE)
                fail($sformatf("steps of 3 on narrow blocks at %0d points per 1,024 cycles, below %0d",
                               rate, PAIRED_RATE));
            check_status("paired decode");
            check_buffer_states(0, 0, "paired decode");
        endtask

        // ------------------------------------------------------------------
        // Run: line starts, setup and protocol

        static task automatic run_lines();
            int first_line;
            int line;
            int points;
            logic [143:0] data;

            reset_all();

            phase("line start at the end of a fill");
            make_noise_event(0, 1000, 24);
            queue_event(0);
            req_hold = 1'b1;
            first_line = queue_geometry_line(KIND_UNSTEERED, 0.0, 5.0, 0.0, 0, 1'b0, 40);
            while (stream_beat[0] < 2046 && !slot_complete[0])
                tick(1);
            req_hold = 1'b0;
            wait_drained();

            phase("line starts at every group");
            for (int g = 0; g < 16; g++) begin
                points = (SAMPLES - 1 - 32 * g) / 2 + 1;
                if (points > 20)
                    points = 20;
                line = queue_uniform_line(g, 2, points, 1'b0);
                line_setup_known[line] = 1'b1;
            end
            line = queue_geometry_line(KIND_STEERED, 0.0, 5.0, 40.0, 0, 1'b0, 30);
            line_setup_known[line] = 1'b1;
            line = queue_geometry_line(KIND_UNSTEERED, 0.0, 5.0, 0.0, 4, 1'b1, 30);
            line_setup_known[line] = 1'b1;
            wait_drained();
            check_lines(0, line_count - 1);
            figure("line_setup_cycles", setup_worst);
            figure("line_setup_group0_cycles", setup_worst_group0);
            check_status("line starts");
            check_buffer_states(0, 0, "after the release");

            phase("stray beats and smp_first inside an event");
            queue_stray_beats(3);
            make_noise_event(1, 2000, 100);
            queue_event(1, 100, 2);
            wait_event_complete(1);
            check_buffer_states(0, 3, "second event readable");

            phase("protocol errors");
            // Begin a line with line_start low
            line = new_line(KIND_OTHER, 1);
            for (int n = 0; n < 20; n++) begin
                data = '0;
                for (int c = 0; c < CHANNELS; c++)
                    data[2 * c +: 2] = (n == 0) ? c % 4 : 1 + (c + n) % 2;
                data = control_bits(data, 1'b0, 1, n == 19, 1'b0);
                // Offer a line start inside the line
                if (n == 5)
                    data = control_bits(data, 1'b1, 7, 1'b0, 1'b0);
                push_request(line, data, n == 0, n == 19);
            end
            // End the event with release alone
            line = new_line(KIND_OTHER, 2);
            for (int n = 0; n < 20; n++) begin
                data = '0;
                for (int c = 0; c < CHANNELS; c++)
                    data[2 * c +: 2] = (n == 0) ? 0 : 2;
                data = control_bits(data, n == 0, 2, 1'b0, n == 19);
                push_request(line, data, n == 0, n == 19);
            end
            make_noise_event(2, 500, 50);
            queue_event(2);
            line = queue_uniform_line(3, 1, 30, 1'b1);
            wait_drained();
            wait_streams_idle();
            check_status("protocol");
            check_buffer_states(0, 0, "end of run");
        endtask

        // ------------------------------------------------------------------
        // Run: overflow limit

        static task automatic run_overflow();
            int line;
            int mismatches;
            int bits;
            int slot;
            int slice;
            int group;
            int position;
            int channel;
            int width;
            int peak;

            reset_all();

            phase("model self-check");
            make_noise_event(0, 1000, 24);
            /*verilator unroll_disable*/
            for (int stream = 0; stream < SLICES * GROUPS_PER_SLICE; stream++) begin
                mismatches = check_stream(0, stream / 4, stream % 4);
                if (mismatches != 0)
                    fail($sformatf("model: stream of slice %0d group %0d decodes with %0d errors",
                                   stream / 4, stream % 4, mismatches));
            end

            phase("events at the limit");
            // Fill one stream exactly, with full-scale channel 0
            make_noise_event(1, 60, 6);
            set_group_widths(1, 2, 1, 0, 63, 14, 5, 5, 6);
            // Place the widest blocks at one position of another group
            for (int i = 0; i < 8; i++) begin
                event_sample[1][12][160 + i] = (i % 2) ? 8191 : -8192;
                for (int ch = 13; ch < 16; ch++)
                    event_sample[1][ch][160 + i] = (i % 2) ? -8192 : 8191;
            end
            bits = stream_bits(1, 2, 1);
            if (bits != STREAM_BITS)
                fail($sformatf("test data: full stream has %0d bits", bits));
            if (block_width(1, 12, 20) != 14 || block_width(1, 13, 20) != 15)
                fail("test data: widest blocks not formed");
            report_event(1, "just under the limit");
            copy_event(1, 2);
            set_block(2, 2 * 16 + 4 + 3, 63, 7);
            report_event(2, "just over the limit");
            if (stream_bits(2, 2, 1) != STREAM_BITS + 8)
                fail("test data: overflowing stream is not one block bit over");

            queue_event(1);
            queue_event(2);
            line = queue_uniform_line(0, 2, 256, 1'b0);
            line = queue_geometry_line(KIND_UNSTEERED, 0.0, 5.0, 0.0, 2, 1'b1);
            wait_drained();
            phase("dropped event reads zeros");
            line = queue_uniform_line(0, 2, 100, 1'b0);
            line = queue_uniform_line(5, 1, 40, 1'b1);
            wait_drained();
            check_status("limit");

            phase("overflow part-way through an event");
            make_noise_event(3, 1000, 24);
            set_group_widths(3, 1, 0, 0, 63, 14, 15, 15, 15);
            report_event(3, "wide in one group");
            make_noise_event(4, 1000, 24);
            report_event(4, "after the dropped one");
            queue_event(3);
            queue_event(4);
            line = queue_uniform_line(1, 3, 60, 1'b1);
            wait_drained();
            phase("next event reads normally");
            line = queue_geometry_line(KIND_STEERED, 0.0, 5.0, 40.0, 0, 1'b0);
            line = queue_uniform_line(0, 1, 300, 1'b1);
            wait_drained();
            wait_streams_idle();
            check_status("part-way");

            phase("overflow on the last block of a line group");
            // Slice 3 group 3 passes the limit with its last block at position 35
            make_noise_event(5, 60, 6);
            set_group_widths(5, 3, 3, 0, 31, 14, 14, 14, 13);
            set_group_widths(5, 3, 3, 32, 35, 14, 14, 13, 13);
            set_block(5, 3 * 16 + 12 + 3, 35, 14);
            if (stream_bits(5, 3, 3) < STREAM_BITS + 8)
                fail("test data: stream does not pass the limit at position 35");
            report_event(5, "over at position 35");

            // Slice 3 group 3 passes the limit with the last block of the event
            make_noise_event(6, 60, 6);
            set_group_widths(6, 3, 3, 0, 63, 14, 5, 5, 6);
            set_block(6, 3 * 16 + 12 + 3, 63, 7);
            if (stream_bits(6, 3, 3) != STREAM_BITS + 8)
                fail("test data: stream is not one block bit over at position 63");
            report_event(6, "over at the last block");
            make_noise_event(7, 1000, 24);
            queue_event(5);
            queue_event(6);
            queue_event(7);
            line = queue_uniform_line(0, 2, 120, 1'b1);
            line = queue_uniform_line(8, 1, 100, 1'b1);
            line = queue_geometry_line(KIND_UNSTEERED, 0.0, 5.0, 0.0, 0, 1'b1);
            wait_drained();
            wait_streams_idle();
            check_status("last blocks");

            phase("every width with its peak at each sample");
            // Group 0 of each slice carries the peak on sample 0, groups 1 to 3 on samples 1 to 7
            make_noise_event(8, 20, 2);
            for (int b = 0; b < SLICES * GROUPS_PER_SLICE * 16 * 4; b++) begin
                slice = b / 256;
                group = (b / 64) % 4;
                position = (b / 4) % 16;
                channel = 16 * slice + 4 * group + b % 4;
                if (b % 4 == 0)
                    width = (position + 4 * group + slice) % 14 + 1;
                else
                    width = (position + 5 * (b % 4) + 4 * group + slice) % 16;
                peak = (group == 0) ? 0 : (position + b % 4 + group) % 7 + 1;
                set_peak_block(8, channel, position, width, peak);
            end
            if (event_overflows(8))
                fail("test data: width sweep overflows");
            report_event(8, "width sweep");
            queue_event(8);
            line = queue_uniform_line(0, 1, 128, 1'b0);
            line = queue_uniform_line(4, 3, 128, 1'b1);
            wait_drained();
            wait_streams_idle();
            check_status("width sweep");

            phase("overflow in each lane and each buffer");
            // Two events in a row per lane, so that each lane drops one event in each buffer
            for (int e = 0; e < 8; e++) begin
                slot = 9 + e;
                slice = e / 2;
                make_noise_event(slot, 1000, 24);
                set_group_widths(slot, slice, e % 4, 0, 63, 14, 15, 15, 15);
                for (int stream = 0; stream < SLICES * GROUPS_PER_SLICE; stream++)
                    if (stream / 4 != slice && stream_bits(slot, stream / 4, stream % 4) > STREAM_BITS)
                        fail($sformatf("test data: slice %0d overflows besides slice %0d", stream / 4, slice));
                report_event(slot, $sformatf("wide in slice %0d for buffer %0d", slice, next_fill_buffer));
                queue_event(slot);
                line = queue_uniform_line((3 * e) % 12, 2, 30, 1'b1);
            end
            wait_drained();
            wait_streams_idle();
            check_status("each lane");
        endtask

        // ------------------------------------------------------------------
        // Run: index spread and the end of the event

        static function automatic int queue_step_line(int start_group, int points, bit release_event,
                                               int first_channel, int channel_count,
                                               int step_table [][]);
            int line;
            logic [143:0] data;
            line = new_line(KIND_OTHER, start_group);
            for (int n = 0; n < points; n++) begin
                data = '0;
                for (int c = 0; c < CHANNELS; c++)
                    data[2 * c +: 2] = (n == 0) ? 0 : 1;
                for (int i = 0; i < channel_count; i++)
                    data[2 * (first_channel + i) +: 2] = step_table[n][i];
                data = control_bits(data, n == 0, start_group, n == points - 1 && !release_event,
                                    n == points - 1 && release_event);
                push_request(line, data, n == 0, n == points - 1);
            end
            return line;
        endfunction

        static task automatic run_spread();
            int line;
            int step_table [][];

            reset_all();
            make_noise_event(0, 1000, 24);
            queue_event(0);

            phase("spread of 16 then 17");
            // Channels 24 to 27 of slice 1: channel 25 runs ahead of channel 24
            step_table = new[40];
            for (int n = 0; n < 40; n++) begin
                step_table[n] = new[4];
                step_table[n][0] = (n >= 1 && n <= 9) ? 0 : (n >= 10 && n <= 14) ? 3 : 1;
                step_table[n][1] = (n >= 1 && n <= 8) ? 2 : (n == 9) ? 1 : 1;
                step_table[n][2] = (n == 0) ? 0 : 1;
                step_table[n][3] = (n == 0) ? 0 : 1;
            end
            line = queue_step_line(1, 40, 1'b0, 24, 4, step_table);
            wait_drained();
            check_status("spread 17");

            // Each channel of a group in turn runs 17 above the next one, in every group at once
            for (int ahead = 0; ahead < 4; ahead++) begin
                phase($sformatf("spread of 17 in every group, channel %0d ahead", ahead));
                step_table = new[40];
                for (int n = 0; n < 40; n++) begin
                    step_table[n] = new[CHANNELS];
                    for (int c = 0; c < CHANNELS; c++)
                        if (c % 4 == (ahead + 1) % 4)
                            step_table[n][c] = (n >= 1 && n <= 9) ? 0 : (n >= 10 && n <= 14) ? 3 : 1;
                        else if (c % 4 == ahead)
                            step_table[n][c] = (n >= 1 && n <= 8) ? 2 : 1;
                        else
                            step_table[n][c] = (n == 0) ? 0 : 1;
                end
                line = queue_step_line(1, 40, 1'b0, 0, CHANNELS, step_table);
                wait_drained();
                check_status($sformatf("spread 17 everywhere, channel %0d ahead", ahead));
            end

            // Each channel of a group in turn runs 16 ahead of the others, then every channel takes
            // steps of 3, so that the decoders fall behind while the leading channel crosses into
            // positions that the others have not reached.
            for (int ahead = 0; ahead < 4; ahead++) begin
                phase($sformatf("steps of 3 with channel %0d of every group 16 ahead", ahead));
                step_table = new[140];
                for (int n = 0; n < 140; n++) begin
                    step_table[n] = new[CHANNELS];
                    for (int c = 0; c < CHANNELS; c++)
                        if (n == 0)
                            step_table[n][c] = 0;
                        else if (n <= 8)
                            step_table[n][c] = (c % 4 == ahead) ? 3 : 1;
                        else
                            step_table[n][c] = 3;
                end
                line = queue_step_line(1, 140, 1'b0, 0, CHANNELS, step_table);
                wait_drained();
            end

            phase("channel 0 held while the others run");
            step_table = new[200];
            for (int n = 0; n < 200; n++) begin
                step_table[n] = new[4];
                step_table[n][0] = 0;
                step_table[n][1] = (n == 0) ? 0 : 3;
                step_table[n][2] = (n == 0) ? 0 : 3;
                step_table[n][3] = (n == 0) ? 0 : 3;
            end
            line = queue_step_line(0, 200, 1'b0, 48, 4, step_table);
            wait_drained();
            check_status("held channel 0");

            phase("one group past the end while another is far behind");
            step_table = new[220];
            for (int n = 0; n < 220; n++) begin
                step_table[n] = new[16];
                for (int i = 0; i < 16; i++)
                    step_table[n][i] = (n == 0) ? 0 : (i < 4) ? 3 : (i >= 12 && n < 150) ? 0 : 1;
            end
            line = queue_step_line(0, 220, 1'b1, 32, 16, step_table);
            make_noise_event(1, 1000, 24);
            queue_event(1);
            line = queue_uniform_line(2, 2, 100, 1'b1);
            wait_drained();
            check_status("index end");
        endtask

        // ------------------------------------------------------------------
        // Run: wide data and a slow slice

        static task automatic run_slow_slice();
            int line;
            int step_table [][];

            reset_all();

            phase("half-wide event at full input rate");
            make_noise_event(0, 1000, 24);
            for (int k = 0; k < SLICES; k++)
                for (int j = 0; j < GROUPS_PER_SLICE; j++) begin
                    set_group_widths(0, k, j, 0, 31, 14, 15, 15, 15);
                    set_group_widths(0, k, j, 32, 63, 0, 0, 0, 0);
                end
            report_event(0, "half-wide");
            smp_ready_fell = 1'b0;
            queue_event(0);
            line = queue_uniform_line(0, 2, 140, 1'b0);
            line = queue_geometry_line(KIND_STEERED, 0.0, 5.0, 40.0, 0, 1'b0, 120);
            line = queue_geometry_line(KIND_UNSTEERED, 0.0, 5.0, 0.0, 4, 1'b1);
            wait_drained();
            if (smp_ready_fell)
                $display("[%0d] smp_ready fell during the wide event", cycle);
            else
                $display("[%0d] smp_ready stayed high during the wide event", cycle);

            phase("one slice slowed");
            make_noise_event(1, 1000, 24);
            for (int j = 0; j < GROUPS_PER_SLICE; j++) begin
                set_group_widths(1, 1, j, 0, 31, 14, 15, 15, 15);
                set_group_widths(1, 1, j, 32, 63, 0, 0, 0, 0);
            end
            report_event(1, "wide in slice 1");
            queue_event(1);
            line = queue_uniform_line(0, 2, 128, 1'b0);
            line = queue_uniform_line(0, 3, 85, 1'b0);
            line = queue_random_line(0, 150, 1'b0, 0);
            // Steps of 2 and 3 in turn keep slice 1 behind with requests that differ from their
            // neighbours waiting in its queue
            step_table = new[100];
            for (int n = 0; n < 100; n++) begin
                step_table[n] = new[CHANNELS];
                for (int c = 0; c < CHANNELS; c++)
                    step_table[n][c] = (n == 0) ? 0 : 2 + n % 2;
            end
            line = queue_step_line(0, 100, 1'b0, 0, CHANNELS, step_table);
            line = queue_geometry_line(KIND_UNSTEERED, 0.0, 5.0, 0.0, 0, 1'b1);
            wait_drained();
            wait_streams_idle();
            check_status("slow slice");
        endtask

        // ------------------------------------------------------------------
        // Run: credits



        static task automatic expect_accepted(int count, int allowed, string what);
            int count_before;
            count_before = points_accepted;
            tick(allowed);
            if (points_accepted - count_before != count)
                fail($sformatf("%s: %0d points accepted, expected %0d", what, points_accepted - count_before, count));
        endtask

        static task automatic run_credits();
            int line;
            int accepted;

            consumer_auto = 1'b0;
            reset_all();

            phase("credits while out_active is low");
            fork
                core_reset(24);
                begin
                    while (out_active)
                        tick(1);
                    manual_credits = 6;
                end
            join
            make_noise_event(0, 1000, 24);
            queue_event(0);
            line = queue_uniform_line(0, 1, 4, 1'b0);
            wait_event_complete(0);

            phase("credits at zero");
            req_ready_cycles = 0;
            expect_accepted(0, 400, "no credits");
            if (req_ready_cycles != 0)
                fail("req_ready high with no credits");

            phase("one credit");
            accepted = points_accepted;
            last_credit_cycle = -1;
            manual_credits = 1;
            while (last_credit_cycle < 0 || cycle < last_credit_cycle + 1)
                tick(1);
            if (req_ready_cycles != 0)
                fail("req_ready high in the cycle after the first credit");
            tick(100);
            if (points_accepted - accepted != 1)
                fail($sformatf("one credit: %0d points accepted", points_accepted - accepted));
            req_ready_cycles = 0;
            tick(50);
            if (req_ready_cycles != 0)
                fail("req_ready high after the only credit was taken");

            phase("credit in the cycle of an acceptance");
            credit_with_accept = 1'b1;
            manual_credits = 1;
            expect_accepted(2, 150, "credit beside an acceptance");

            phase("credit count limit");
            manual_credits = 1;
            expect_accepted(1, 100, "line end");
            wait_drained();
            req_hold = 1'b1;
            line = queue_uniform_line(0, 1, 100, 1'b1);
            manual_credits = 64;
            credit_must = 1'b1;
            tick(100);
            req_hold = 1'b0;
            expect_accepted(63, 400, "full credit count");
            check_status("credit limit", 1'b0);

            phase("slow consumer");
            consumer_fill = 0;
            credits_owed = CONSUMER_ENTRIES;
            consumer_auto = 1'b1;
            wait_drained();
            drain_period = 5;
            make_noise_event(1, 1000, 24);
            queue_event(1);
            line = queue_geometry_line(KIND_UNSTEERED, 0.0, 5.0, 0.0, 0, 1'b1, 150);
            wait_drained();
            drain_period = 1;
            check_status("credits");
        endtask

        // ------------------------------------------------------------------
        // Run: register ring

        static task automatic check_reset_registers(string what);
            for (int s = 0; s < 6; s++) begin
                ring_expect(s, 0, 16'hc500 + s, 16'hffff, what);
                ring_expect(s, 1, 16'h0, 16'hffff, what);
                ring_expect(s, 2, 16'h0, 16'hffff, what);
                ring_expect(s, 3, 16'h0, 16'hffff, what);
                ring_expect(s, 4, 16'h0, 16'hffff, what);
            end
        endtask

        static task automatic run_ring();
            logic [15:0] scratch [6];
            logic [15:0] value;
            logic [15:0] response;
            bit lost;
            int line;

            reset_all();

            phase("reset values");
            check_reset_registers("after reset");

            phase("unused registers");
            for (int s = 0; s < 6; s++)
                for (int r = 5; r < 16; r += (s == 5) ? 1 : 5) begin
                    ring_write(s, r, random_word());
                    ring_settle();
                    ring_expect(s, r, 16'h0, 16'hffff, "unused register");
                end

            phase("scratch");
            for (int s = 0; s < 6; s++) begin
                scratch[s] = random_word();
                ring_write(s, 1, scratch[s]);
            end
            ring_settle();
            for (int s = 0; s < 6; s++)
                ring_expect(s, 1, scratch[s], 16'hffff, "scratch");

            phase("read-only registers");
            for (int s = 0; s < 6; s++) begin
                ring_write(s, 0, 16'h1234);
                ring_write(s, 3, 16'hbeef);
            end
            ring_settle();
            for (int s = 0; s < 6; s++) begin
                ring_expect(s, 0, 16'hc500 + s, 16'hffff, "ID after a write");
                ring_expect(s, 3, 16'h0, 16'hffff, "COUNT after a write");
            end

            phase("stations 6 and 7");
            for (int s = 6; s < 8; s++) begin
                value = random_word();
                ring_frame({s[2:0], 1'b0, 4'd1}, value, response, lost);
                if (response !== value)
                    fail($sformatf("read of station %0d changed the frame (%04h, %04h)", s, value, response));
                ring_write(s, 1, 16'h5a5a);
            end
            ring_settle();
            for (int s = 0; s < 6; s++)
                ring_expect(s, 1, scratch[s], 16'hffff, "scratch after writes to stations 6 and 7");

            phase("clock_force with traffic");
            for (int s = 0; s < 6; s++)
                ring_write(s, 4, 16'hffff);
            ring_settle();
            for (int s = 0; s < 6; s++)
                ring_expect(s, 4, 16'h0001, 16'hffff, "CONTROL");
            make_noise_event(0, 1000, 24);
            queue_event(0);
            while (stream_beat[0] < 200)
                tick(1);
            ring_expect(5, 2, 16'h0004, 16'h003c, "buffer 0 FILLING");
            line = queue_geometry_line(KIND_UNSTEERED, 0.0, 5.0, 0.0, 0, 1'b0, 60);
            line = queue_uniform_line(3, 2, 40, 1'b1);
            wait_drained();
            for (int s = 0; s < 6; s++)
                ring_write(s, 4, 16'h0000);
            ring_settle();
            for (int s = 0; s < 6; s++)
                ring_expect(s, 4, 16'h0000, 16'hffff, "CONTROL cleared");

            phase("write 1 to clear");
            queue_stray_beats(2);
            wait_streams_idle();
            ring_settle();
            ring_expect(0, 2, 16'h0002, 16'hffff, "first_error");
            ring_write(0, 2, 16'h0001);
            ring_settle();
            ring_expect(0, 2, 16'h0002, 16'hffff, "first_error after writing 0 to it");
            ring_write(5, 2, 16'hfffc);
            check_status("clearing");

            phase("frames with gaps");
            ring_gap_percent = 60;
            for (int s = 0; s < 6; s++)
                ring_expect(s, 0, 16'hc500 + s, 16'hffff, "ID with gaps");
            ring_gap_percent = 0;

            phase("ring reset alone");
            ring_reset(6);
            for (int s = 0; s < 6; s++)
                ring_expect(s, 1, scratch[s], 16'hffff, "scratch after a ring reset");

            phase("core reset alone");
            for (int s = 0; s < 6; s++)
                ring_write(s, 4, 16'h0001);
            fork
                core_reset(40);
                begin
                    ring_expect(3, 0, 16'hc503, 16'hffff, "ID during a core reset");
                    ring_expect(5, 0, 16'hc505, 16'hffff, "ID during a core reset");
                end
            join
            ring_tick(10);
            check_reset_registers("after a core reset");
        endtask

        // ------------------------------------------------------------------
        // Run: resets in traffic

        static task automatic start_background_traffic(int slot);
            int line;
            make_noise_event(slot, 1000, 24);
            make_noise_event(slot + 1, 1000, 24);
            queue_event(slot);
            queue_event(slot + 1);
            line = queue_geometry_line(KIND_UNSTEERED, 0.0, 5.0, 0.0, 0, 1'b0);
            line = queue_geometry_line(KIND_STEERED, 0.0, 5.0, 40.0, 0, 1'b1);
            line = queue_uniform_line(0, 2, 200, 1'b1);
        endtask

        static task automatic check_first_transfers(string what);
            if (smp_first_transfer_cycle != smp_first_ready_cycle)
                fail($sformatf("%s: first beat taken at %0d, smp_ready first high at %0d", what,
                               smp_first_transfer_cycle, smp_first_ready_cycle));
            if (req_first_accept_cycle != req_first_ready_cycle)
                fail($sformatf("%s: first request taken at %0d, req_ready first high at %0d", what,
                               req_first_accept_cycle, req_first_ready_cycle));
            if (first_credit_cycle != active_rise_cycle + 1)
                fail($sformatf("%s: first credit at %0d, out_active rose at %0d", what,
                               first_credit_cycle, active_rise_cycle));
        endtask

        static task automatic run_resets();
            int line;
            logic [15:0] value;
            bit lost;

            reset_all();

            phase("core reset in traffic");
            start_background_traffic(0);
            while (points_accepted < 300)
                tick(1);
            fork
                begin
                    core_reset_hold(10);
                    smp_first_ready_cycle = -1;
                    smp_first_transfer_cycle = -1;
                    first_credit_cycle = -1;
                    req_first_ready_cycle = -1;
                    req_first_accept_cycle = -1;
                    make_noise_event(2, 1000, 24);
                    queue_event(2);
                    line = queue_uniform_line(0, 2, 100, 1'b1);
                    core_wait_active();
                end
                ring_expect(4, 0, 16'hc504, 16'hffff, "ID during a core reset");
            join
            wait_drained();
            check_first_transfers("core reset");
            check_status("core reset in traffic");

            phase("ring reset in traffic");
            start_background_traffic(3);
            while (points_accepted < 200)
                tick(1);
            fork
                ring_frame({3'd2, 1'b0, 4'd0}, 16'h0, value, lost);
                begin
                    ring_tick(1);
                    ring_reset_hold(5);
                    ring_first_transfer = -1;
                    ring_first_ready = -1;
                    fork
                        ring_expect(2, 0, 16'hc502, 16'hffff, "first frame after a ring reset");
                        ring_wait_ready();
                    join
                end
            join
            if (ring_first_transfer < 0 || ring_first_transfer != ring_first_ready)
                fail($sformatf("first ring byte after the reset taken at %0d, ring_in_ready high at %0d",
                               ring_first_transfer, ring_first_ready));
            wait_drained();
            wait_streams_idle();
            check_status("ring reset in traffic");

            phase("both resets in traffic");
            start_background_traffic(6);
            while (points_accepted < 300)
                tick(1);
            fork
                begin
                    core_reset_hold(9);
                    smp_first_ready_cycle = -1;
                    smp_first_transfer_cycle = -1;
                    first_credit_cycle = -1;
                    req_first_ready_cycle = -1;
                    req_first_accept_cycle = -1;
                    make_noise_event(8, 1000, 24);
                    queue_event(8);
                    line = queue_uniform_line(1, 2, 100, 1'b1);
                    core_wait_active();
                end
                begin
                    ring_reset_hold(4);
                    fork
                        ring_expect(5, 1, 16'h0, 16'hffff, "first frame after both resets");
                        ring_wait_ready();
                    join
                end
            join
            wait_drained();
            check_first_transfers("both resets");
            check_status("both resets");
        endtask

        // ------------------------------------------------------------------
        // Run: minimum resets from a random state


        static task automatic random_traffic(int slot);
            int line;
            make_noise_event(slot, random_range(100, 1500), random_range(4, 40));
            queue_event(slot);
            line = queue_random_line(random_range(0, 3), random_range(20, 120), 1'b1, 0);
            for (int s = 0; s < 6; s++)
                ring_write(s, 1, random_word());
        endtask

        static task automatic run_reset_min();
            bit lost;
            logic [15:0] value;
            logic [15:0] written;
            logic [15:0] old_value;
            int station;
            int line;
            longint target;

            reset_all();
            smp_gap_percent = 10;
            req_gap_percent = 10;

            for (int round = 0; round < 3; round++) begin
                phase($sformatf("random state %0d", round));
                random_traffic(round % 2);
                tick(random_range(100, 2500));
                case (round)
                    0: core_reset(8);
                    1: begin
                        ring_reset(4);
                        wait_drained();
                        wait_streams_idle();
                        tick(200);
                        core_reset(8);
                    end
                    default: fork
                        core_reset(8);
                        begin
                            #(random_range(0, 200) * 0.1);
                            ring_reset(4);
                        end
                    join
                endcase
                check_reset_registers("after minimum resets");
                check_buffer_states(0, 0, "after minimum resets");
                make_noise_event(2, 800, 20);
                queue_event(2);
                line = queue_uniform_line(random_range(0, 8), 2, 40, 1'b1);
                wait_drained();
                check_status("after minimum resets");
            end
            smp_gap_percent = 0;
            req_gap_percent = 0;

            phase("core reset in each cycle of a ring write");
            for (int offset = 0; offset < 360; offset += 6) begin
                station = (offset / 6) % 6;
                written = random_word() | 16'h0001;
                target = ring_bytes_taken + 3;
                fork
                    ring_write(station, 1, written);
                    begin
                        while (ring_bytes_taken < target)
                            tick(1);
                        tick(offset);
                        core_reset(8);
                    end
                join
                ring_settle();
                ring_read(station, 1, value);
                if (value !== written && value !== 16'h0)
                    fail($sformatf("scratch %0d reads %04h after a reset at offset %0d (wrote %04h)",
                                   station, value, offset, written));
                ring_write(station, 1, ~written);
                ring_settle();
                ring_expect(station, 1, ~written, 16'hffff, "scratch written after a reset");
            end

            phase("ring reset in each cycle of a ring write");
            for (int offset = 0; offset < 16; offset++) begin
                station = offset % 6;
                ring_read(station, 1, old_value);
                written = random_word();
                target = ring_bytes_taken + 3;
                fork
                    begin
                        ring_frame({station[2:0], 1'b1, 4'd1}, written, value, lost);
                    end
                    begin
                        while (ring_bytes_taken < target)
                            ring_tick(1);
                        ring_tick(offset);
                        ring_reset(4);
                    end
                join
                ring_settle();
                ring_read(station, 1, value);
                if (value !== written && value !== old_value)
                    fail($sformatf("scratch %0d reads %04h after a ring reset at offset %0d (%04h or %04h)",
                                   station, value, offset, old_value, written));
                ring_write(station, 1, ~written);
                ring_settle();
                ring_expect(station, 1, ~written, 16'hffff, "scratch written after a ring reset");
            end

            phase("core reset during a ring read");
            for (int offset = 0; offset < 200; offset += 10) begin
                ring_write(5, 1, 16'h7e57);
                ring_settle();
                target = ring_bytes_taken + 1;
                fork
                    ring_read(5, 1, value);
                    begin
                        while (ring_bytes_taken < target)
                            tick(1);
                        tick(offset);
                        core_reset(8);
                    end
                join
                if (value !== 16'h7e57 && value !== 16'h0)
                    fail($sformatf("scratch read %04h with a core reset at offset %0d", value, offset));
            end
            check_reset_registers("end of run");
        endtask

        // ------------------------------------------------------------------
        // Run: random mix

        static task automatic run_random();
            int line;
            int events;
            int lines;
            int kind;
            int start_group;
            logic [15:0] scratch;

            reset_all();
            smp_gap_percent = random_range(0, 30);
            req_gap_percent = random_range(0, 30);
            drain_period = random_range(1, 3);
            ring_gap_percent = random_range(0, 50);
            $display("gaps: samples %0d%%, requests %0d%%, consumer every %0d cycles, ring %0d%%",
                     smp_gap_percent, req_gap_percent, drain_period, ring_gap_percent);

            events = 5;
            for (int e = 0; e < events; e++) begin
                phase($sformatf("event %0d", e));
                case (random_range(0, 5))
                    0: make_noise_event(e, random_range(0, 20), random_range(0, 4));
                    1: begin
                        make_noise_event(e, 1000, 24);
                        set_group_widths(e, random_range(0, 3), random_range(0, 3), 0, 63, 14, 15, 15, 15);
                    end
                    default: make_noise_event(e, random_range(50, 3000), random_range(2, 60));
                endcase
                report_event(e, "random");
                queue_event(e);
                lines = random_range(1, 3);
                for (int l = 0; l < lines; l++) begin
                    start_group = random_range(0, 10);
                    kind = random_range(0, 3);
                    case (kind)
                        0: line = queue_geometry_line(KIND_UNSTEERED, random_range(-20, 20) * 0.1, 5.0, 0.0,
                                                      start_group, l == lines - 1, random_range(20, 300));
                        1: line = queue_geometry_line(KIND_STEERED, 0.0, random_range(50, 100) * 0.1,
                                                      random_range(-40, 40), start_group, l == lines - 1,
                                                      random_range(20, 300));
                        2: line = queue_uniform_line(start_group, random_range(0, 3), random_range(1, 100),
                                                     l == lines - 1);
                        default: line = queue_random_line(start_group, random_range(10, 150), l == lines - 1,
                                                          random_range(0, 5));
                    endcase
                    // Put junk in the reserved bits of one line
                    if (e == 2 && l == 0)
                        for (int q = request_queue.size() - 1; q >= 0 && request_queue[q].line == line; q--)
                            request_queue[q].data[143:135] = random_word();
                end
                scratch = random_word();
                ring_write(e % 6, 1, scratch);
                ring_settle();
                ring_expect(e % 6, 1, scratch, 16'hffff, "scratch in traffic");
            end
            wait_drained(2 * HANG_CYCLES);
            wait_streams_idle();
            check_status("random");
            check_buffer_states(0, 0, "end of run");
        endtask

        static task automatic run_test();
            case (test_name)
                "workload": run_workload();
                "queue_margin": run_queue_margin();
                "bursty": run_bursty();
                "throughput": run_throughput();
                "lines": run_lines();
                "overflow": run_overflow();
                "spread": run_spread();
                "slow_slice": run_slow_slice();
                "credits": run_credits();
                "ring": run_ring();
                "resets": run_resets();
                "reset_min": run_reset_min();
                "random": run_random();
                default: fail($sformatf("unknown test %s", test_name));
            endcase
        endtask

    endclass

    initial begin
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        smp_valid = '0;
        smp_data = '0;
        smp_first = '0;
        req_valid = 1'b0;
        req_data = '0;
        out_credit = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        scan_en = 1'b0;
        scan_in = '0;
        for (int k = 0; k < 4; k++) begin
            stream_beat[k] = 0;
            stream_taken[k] = 1'b0;
        end
        smp_gap_percent = 0;
        smp_hold = 1'b0;
        smp_flush = 1'b0;
        smp_ready_fell = 1'b0;
        smp_first_ready_cycle = -1;
        smp_first_transfer_cycle = -1;
        request_taken = 1'b0;
        req_gap_percent = 0;
        req_hold = 1'b0;
        line_count = 0;
        max_spread_seen = 0;
        monitor_enable = 1'b0;
        consumer_auto = 1'b1;
        consumer_fill = 0;
        drain_period = 1;
        drain_count = 0;
        credits_owed = 0;
        manual_credits = 0;
        consumer_extra = 0;
        active_seen = 1'b0;
        active_rise_cycle = -1;
        first_credit_cycle = -1;
        last_out_cycle = 0;
        last_accept_cycle = 0;
        unsteered_max_latency = 0;
        credit_estimate = 0;
        line_just_ended = 1'b0;
        for (int kind = 0; kind < 3; kind++) begin
            stalls_without_credit[kind] = 0;
            stalls_with_credit[kind] = 0;
        end
        req_first_ready_cycle = -1;
        req_first_accept_cycle = -1;
        ring_taken = 1'b0;
        ring_gap_percent = 0;
        ring_epoch = 0;
        ring_discard = 1'b1;
        ring_first_transfer = -1;
        ring_first_ready = -1;
        ring_bytes_taken = 0;
        req_ready_cycles = 0;
        credit_with_accept = 1'b0;
        last_credit_cycle = -1;
        setup_worst = 0;
        setup_worst_group0 = 0;
        for (int s = 0; s < EVENT_SLOTS; s++) begin
            slot_buffer[s] = 0;
            slot_dropped[s] = 1'b0;
            slot_complete[s] = 1'b0;
            slot_streams_done[s] = 0;
        end
        reset_model();
        flush_ring();

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
        if (random_state == 0)
            random_state = 1;
        bursty_state = random_state;
        $display("run %s, seed %0d", test_name, seed);
        steps::run_test();
        finish_run();
    end

    // Watchdog
    initial begin
        watchdog_ns = 400000.0;
        if ($value$plusargs("watchdog_ns=%f", watchdog_ns))
            $display("watchdog %0.0f ns", watchdog_ns);
        #(watchdog_ns);
        $display("[%0d] ERROR watchdog expired after %0.0f ns", cycle, watchdog_ns);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
