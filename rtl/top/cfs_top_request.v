// Top request port and line control

module cfs_top_request (
    input  wire         clk,
    input  wire         reset,
    input  wire         clock_force,
    input  wire         scan_en,
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [143:0] req_data,
    input  wire         out_credit,
    output wire         out_active,
    output wire         rq_valid,
    output wire         rq_setup,
    output wire         rq_line_start,
    output wire         rq_event,
    output wire [3:0]   rq_group,
    output wire [127:0] rq_steps,
    input  wire [3:0]   rq_free,
    input  wire [3:0]   setup_done,
    input  wire         read_buffer,
    input  wire         read_readable,
    input  wire         release_pending,
    output wire         accepted,
    output wire         accepted_release,
    output wire         protocol_error,
    output wire         credit_error
);

    localparam [1:0] BETWEEN = 2'd0;
    localparam [1:0] SETUP   = 2'd1;
    localparam [1:0] LINE    = 2'd2;

    reg  [134:0] request;
    reg          request_valid;
    reg          request_taken;
    reg          credit_pulse;
    reg          active;
    reg          ready;
    reg  [1:0]   state;
    reg          line_first;
    reg  [3:0]   line_group;
    reg  [3:0]   setup_seen;
    reg  [5:0]   credit;
    reg  [3:0]   room [0:3];
    reg  [3:0]   freed;
    reg  [3:0]   setup_arrived;

    reg          entry_valid;
    reg          entry_setup;
    reg          entry_line_start;
    reg          entry_event;
    reg  [3:0]   entry_group;
    reg  [127:0] entry_steps;

    wire         request_clock;
    wire         request_end;
    wire         send_setup;
    wire         send;
    wire         setup_complete;
    wire         line_next;
    wire         credit_overflow;
    wire [5:0]   credit_next;
    wire [3:0]   room_next [0:3];
    wire [3:0]   room_taken [0:3];
    wire [3:0]   room_available;
    wire [3:0]   room_hold;
    wire [3:0]   room_accept;
    // Kept as nets, so that synthesis leaves the request pins two gates from ready
    (* keep *) wire hold_ready;
    (* keep *) wire accept_ready;
    (* keep *) wire accept_value;
    (* keep *) wire accept_now;

    // Register the request pins
    cfs_clock_gate request_gate (
        .clk         (clk),
        .enable      (req_valid | reset | clock_force),
        .test_enable (scan_en),
        .gated_clk   (request_clock)
    );

    always @(posedge request_clock) begin
        request <= req_data[134:0];
    end

    assign accept_now = req_valid & ready;

    always @(posedge clk) begin
        if (reset) begin
            request_valid <= 1'b0;
            request_taken <= 1'b0;
            credit_pulse <= 1'b0;
            active <= 1'b0;
        end else begin
            request_valid <= req_valid;
            request_taken <= accept_now;
            credit_pulse <= out_credit & active;
            active <= 1'b1;
        end
    end

    assign request_end = request[133] | request[134];

    // Decide the setup entry of the next line
    assign send_setup = state == BETWEEN && request_valid && read_readable && !release_pending && &room_available;
    assign send = request_taken | send_setup;
    assign setup_complete = &(setup_seen | setup_arrived);

    // Step the line state
    always @(posedge clk) begin
        if (reset) begin
            state <= BETWEEN;
            line_first <= 1'b0;
            setup_seen <= 4'd0;
        end else begin
            case (state)
                BETWEEN: begin
                    if (send_setup) begin
                        state <= SETUP;
                    end
                end
                SETUP: begin
                    if (setup_complete) begin
                        state <= LINE;
                        line_first <= 1'b1;
                        setup_seen <= 4'd0;
                    end else begin
                        setup_seen <= setup_seen | setup_arrived;
                    end
                end
                default: begin
                    if (request_taken) begin
                        line_first <= 1'b0;
                    end
                    if (request_taken && request_end) begin
                        state <= BETWEEN;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (send_setup) begin
            line_group <= request[132:129];
        end
    end

    // Count credits
    assign credit_overflow = credit == 6'd63 && credit_pulse && !request_taken;
    assign credit_next = credit_overflow ? credit : credit + {5'd0, credit_pulse} - {5'd0, request_taken};

    always @(posedge clk) begin
        if (reset) begin
            credit <= 6'd0;
        end else begin
            credit <= credit_next;
        end
    end

    // Register the slices' entry releases and setup reports
    // The far slices' pins are up to 800 um from the request logic at the north-east corner,
    // so a release or a setup report is counted one cycle after it arrives. The slice's request
    // queue holds eleven entries, eight for the room loop and three of margin.
    always @(posedge clk) begin
        if (reset) begin
            freed <= 4'd0;
            setup_arrived <= 4'd0;
        end else begin
            freed <= rq_free;
            setup_arrived <= setup_done;
        end
    end

    // Count free request queue entries of each slice
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : slice_room
            assign room_available[k] = room[k] != 4'd0;
            assign room_next[k] = room[k] - {3'd0, send} + {3'd0, freed[k]};
            // ready looks at the room left after an accepted point only: a setup
            // entry is sent only between lines, where ready is low whatever the room.
            assign room_taken[k] = room[k] - {3'd0, request_taken} + {3'd0, freed[k]};
            assign room_hold[k] = room_taken[k] != 4'd0;
            assign room_accept[k] = room_taken[k] > 4'd1;

            always @(posedge clk) begin
                if (reset) begin
                    room[k] <= 4'd11;
                end else begin
                    room[k] <= room_next[k];
                end
            end
        end
    endgenerate

    // Register req_ready
    // Both outcomes are prepared from registered state, and only the choice
    // between them depends on the pins, so the request pins see two gates.
    // A point that ends a line drops req_ready at once, because the next
    // request must wait to be set up as a line start.
    assign line_next = (state == LINE && !(request_taken && request_end)) || (state == SETUP && setup_complete);
    assign hold_ready = line_next && credit_next != 6'd0 && &room_hold;
    assign accept_ready = line_next && credit_next > 6'd1 && &room_accept;
    assign accept_value = accept_ready && !req_data[133] && !req_data[134];

    always @(posedge clk) begin
        if (reset) begin
            ready <= 1'b0;
        end else if (accept_now) begin
            ready <= accept_value;
        end else begin
            ready <= hold_ready;
        end
    end

    // Broadcast entries to the slices
    // The entry registers load on send rather than behind a clock gate. A gate sits near
    // the root of the top's tree, some 400 ps ahead of the registers that decide send,
    // which left its enable 295 ps short at the slow corner (runs/top-route-1.rst).
    always @(posedge clk) begin
        if (send | reset) begin
            entry_setup <= send_setup;
            entry_line_start <= line_first;
            entry_event <= read_buffer;
            entry_group <= send_setup ? request[132:129] : line_group;
            entry_steps <= request[127:0];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= send;
        end
    end

    assign req_ready = ready;
    assign out_active = active;
    assign rq_valid = entry_valid;
    assign rq_setup = entry_setup;
    assign rq_line_start = entry_line_start;
    assign rq_event = entry_event;
    assign rq_group = entry_group;
    assign rq_steps = entry_steps;
    assign accepted = request_taken;
    assign accepted_release = request_taken & request[134];
    assign protocol_error = (send_setup & !request[128]) | (request_taken & !line_first & request[128]);
    assign credit_error = credit_overflow;

endmodule
