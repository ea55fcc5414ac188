// Frame store reference model

`timescale 1ns/1ps

package cfs_model_pkg;

    localparam int CHANNELS = 64;
    localparam int SAMPLES = 512;
    localparam int SLICES = 4;
    localparam int GROUPS_PER_SLICE = 4;
    localparam int POSITIONS = 64;
    localparam int STREAM_WORDS = 256;
    localparam int STREAM_BITS = 16384;
    localparam int MAX_SPREAD = 16;
    localparam int INDEX_END = 512;
    localparam int EVENT_SLOTS = 24;

    // Event samples by slot, 14-bit signed values
    int event_sample [EVENT_SLOTS][CHANNELS][SAMPLES];

    // Read state of one line
    typedef struct {
        int index [CHANNELS];
        bit in_line;
    } read_state_t;

    // Outcome of one point
    typedef struct {
        logic [895:0] data;
        bit [3:0] spread_error;
        bit [3:0] index_end;
        bit protocol_error;
        bit line_start;
        bit line_done;
        bit release_event;
        int group_spread;
    } point_result_t;

    // Fold a value into 14-bit two's complement
    function automatic int to_sample(int value);
        int folded;
        folded = value & 16'h3fff;
        if (folded >= 8192)
            folded = folded - 16384;
        return folded;
    endfunction

    // Find the width of one value
    function automatic int value_width(int value);
        int width;
        if (value == 0)
            return 0;
        width = 1;
        while (value < -(1 <<< (width - 1)) || value > (1 <<< (width - 1)) - 1)
            width++;
        return width;
    endfunction

    // Form the residual of one sample
    function automatic int residual(int slot, int channel, int index);
        int base;
        base = channel & ~3;
        if (channel == base)
            return event_sample[slot][channel][index];
        return event_sample[slot][channel][index] - event_sample[slot][base][index];
    endfunction

    // Find the width of one block
    function automatic int block_width(int slot, int channel, int position);
        int width;
        int candidate;
        width = 0;
        for (int i = 8 * position; i < 8 * position + 8; i++) begin
            candidate = value_width(residual(slot, channel, i));
            if (candidate > width)
                width = candidate;
        end
        return width;
    endfunction

    // Size one group stream
    function automatic int stream_bits(int slot, int slice, int group);
        int bits;
        int first_channel;
        bits = 0;
        first_channel = 16 * slice + 4 * group;
        for (int b = 0; b < 4 * POSITIONS; b++)
            bits += 4 + 8 * block_width(slot, first_channel + b % 4, b / 4);
        return bits;
    endfunction

    // Find the largest stream of an event
    function automatic int largest_stream_bits(int slot);
        int largest;
        int bits [16];
        int stream;
        largest = 0;
        for (int s = 0; s < 16; s++)
            bits[s] = 0;

        // Walk every block of every stream in one loop
        for (int b = 0; b < 16 * 4 * POSITIONS; b++) begin
            stream = b / (4 * POSITIONS);
            bits[stream] += 4 + 8 * block_width(slot, 4 * stream + b % 4, (b / 4) % POSITIONS);
        end
        for (int s = 0; s < 16; s++)
            if (bits[s] > largest)
                largest = bits[s];
        return largest;
    endfunction

    // Decide overflow
    function automatic bit event_overflows(int slot);
        return largest_stream_bits(slot) > STREAM_BITS;
    endfunction

    // Place a bank word
    function automatic int bank_of(int address, int group);
        return (address % 8 + 2 * group) % 8;
    endfunction

    function automatic int bank_row(int buffer, int group, int address);
        return (buffer << 7) | ((group & 3) << 5) | (address >> 3);
    endfunction

    function automatic int table_row(int buffer, int sample_group, int half);
        return (buffer << 5) | ((sample_group & 15) << 1) | (half & 1);
    endfunction

    // Pack one group stream into words
    function automatic void pack_stream(input int slot, input int slice, input int group,
                                        output logic [63:0] words [STREAM_WORDS],
                                        output int bits);
        int first_channel;
        int width;
        int value;
        bits = 0;
        first_channel = 16 * slice + 4 * group;
        for (int a = 0; a < STREAM_WORDS; a++)
            words[a] = 64'd0;
        for (int b = 0; b < 4 * POSITIONS; b++) begin
            width = block_width(slot, first_channel + b % 4, b / 4);
            put_field(words, bits, width, 4);
            for (int i = 0; i < 8; i++) begin
                value = residual(slot, first_channel + b % 4, 8 * (b / 4) + i);
                put_field(words, bits, value, width);
            end
        end
    endfunction

    // Append a field, dropping bits past the stream end
    function automatic void put_field(ref logic [63:0] words [STREAM_WORDS], ref int bits,
                                      input int value, input int width);
        for (int b = 0; b < width; b++) begin
            if (bits < STREAM_BITS)
                words[bits / 64][bits % 64] = value[b];
            bits++;
        end
    endfunction

    // Read a signed field back
    function automatic int get_field(ref logic [63:0] words [STREAM_WORDS], ref int bits,
                                     input int width, input bit signed_field);
        int value;
        value = 0;
        for (int b = 0; b < width; b++) begin
            value[b] = words[bits / 64][bits % 64];
            bits++;
        end
        if (signed_field && width > 0 && value[width - 1])
            value = value - (1 <<< width);
        return value;
    endfunction

    // Build one line-offset entry
    function automatic logic [31:0] line_offset_entry(int slot, int slice, int sample_group,
                                                      int slice_channel);
        int group;
        int channel;
        int address;
        logic [31:0] entry;
        group = slice_channel / 4;
        channel = 16 * slice + slice_channel;
        address = 0;
        for (int p = 0; p < 4 * sample_group; p++)
            for (int ch = 0; ch < 4; ch++)
                address += 4 + 8 * block_width(slot, 16 * slice + 4 * group + ch, p);
        for (int ch = 0; ch < slice_channel % 4; ch++)
            address += 4 + 8 * block_width(slot, 16 * slice + 4 * group + ch, 4 * sample_group);
        entry = 32'd0;
        entry[13:0] = address[13:0];
        for (int q = 0; q < 4; q++)
            entry[14 + 4 * q +: 4] = block_width(slot, channel, 4 * sample_group + q);
        return entry;
    endfunction

    // Decode a stream and compare it with the samples
    function automatic int check_stream(int slot, int slice, int group);
        logic [63:0] words [STREAM_WORDS];
        int bits;
        int cursor;
        int width;
        int first_channel;
        int value;
        int mismatches;
        int rebuilt [4][8];
        pack_stream(slot, slice, group, words, bits);
        if (bits > STREAM_BITS)
            return -1;
        first_channel = 16 * slice + 4 * group;
        cursor = 0;
        mismatches = 0;
        for (int b = 0; b < 4 * POSITIONS; b++) begin
            width = get_field(words, cursor, 4, 1'b0);
            for (int i = 0; i < 8; i++) begin
                value = get_field(words, cursor, width, 1'b1);
                rebuilt[b % 4][i] = (b % 4 == 0) ? value : value + rebuilt[0][i];
                if (rebuilt[b % 4][i] != event_sample[slot][first_channel + b % 4][8 * (b / 4) + i])
                    mismatches++;
            end
        end
        if (cursor != bits)
            mismatches++;
        return mismatches;
    endfunction

    // Clear the read state
    function automatic void reset_read(ref read_state_t state);
        for (int c = 0; c < CHANNELS; c++)
            state.index[c] = 0;
        state.in_line = 1'b0;
    endfunction

    // Compute the output of one accepted point
    function automatic point_result_t next_point(ref read_state_t state, input int slot,
                                                 input bit dropped, input logic [143:0] request);
        point_result_t result;
        int step;
        int lowest;
        int highest;
        int group_first;
        int start_group;
        int index;

        result.data = '0;
        result.spread_error = '0;
        result.index_end = '0;
        result.line_start = !state.in_line;
        result.protocol_error = state.in_line ? request[128] : !request[128];
        result.release_event = request[134];
        result.line_done = request[133] | request[134];
        result.group_spread = 0;
        start_group = request[132:129];

        // Move the indices
        for (int c = 0; c < CHANNELS; c++) begin
            step = request[2 * c +: 2];
            if (!state.in_line)
                state.index[c] = 32 * start_group + step;
            else if (state.index[c] != INDEX_END)
                state.index[c] = state.index[c] + step;
            if (state.index[c] > SAMPLES - 1)
                state.index[c] = INDEX_END;
            if (state.index[c] == INDEX_END)
                result.index_end[c / 16] = 1'b1;
        end

        // Apply the window of each group
        for (int g = 0; g < CHANNELS / 4; g++) begin
            group_first = 4 * g;
            lowest = INDEX_END;
            highest = -1;
            for (int i = 0; i < 4; i++) begin
                index = state.index[group_first + i];
                if (index != INDEX_END) begin
                    if (index < lowest)
                        lowest = index;
                    if (index > highest)
                        highest = index;
                end
            end
            if (highest >= 0 && highest - lowest > result.group_spread)
                result.group_spread = highest - lowest;
            for (int i = 0; i < 4; i++) begin
                index = state.index[group_first + i];
                if (index == INDEX_END)
                    continue;
                if (index > lowest + MAX_SPREAD) begin
                    result.spread_error[g / 4] = 1'b1;
                    continue;
                end
                if (!dropped)
                    result.data[14 * (group_first + i) +: 14] = event_sample[slot][group_first + i][index][13:0];
            end
        end

        state.in_line = !result.line_done;
        return result;
    endfunction

    // Find the delay of channel c at focal point n in samples
    function automatic real focal_delay(real origin_x_mm, real origin_z_mm, real angle_degrees,
                                        int n, int channel);
        real focal_step_mm;
        real angle;
        real focal_x;
        real focal_z;
        real element_x;
        real distance;
        focal_step_mm = 1540.0 / 40.0e6 * 1.0e3;
        angle = angle_degrees * 3.14159265358979 / 180.0;
        focal_x = origin_x_mm + n * focal_step_mm * $sin(angle);
        focal_z = origin_z_mm + n * focal_step_mm * $cos(angle);
        element_x = (channel - 31.5) * 0.15;
        distance = $sqrt((focal_x - element_x) * (focal_x - element_x) + focal_z * focal_z);
        return n + distance / focal_step_mm;
    endfunction

    function automatic int round_delay(real delay);
        return int'($floor(delay + 0.5));
    endfunction

endpackage
