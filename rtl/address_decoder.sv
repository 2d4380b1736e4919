// Address decoders

module address_decoder
    import psp_pkg::*;
(
    input  logic                 clk,
    input  logic                 scan_en,
    input  logic                 reset,

    input  logic                 lookup,
    input  logic                 inserted,
    input  logic [3:0][23:0]     request_windows,
    input  logic [3:0][23:0]     inserted_windows,
    input  logic                 use_stored,
    input  logic [3:0]           stored_index,
    input  logic [3:0]           stored_count,
    input  logic [6:0]           queue_head,
    input  logic [6:0]           queue_tail_next,
    input  logic                 fabric_slot,
    output decode_t              decode,
    output granule_sum_t [3:0]   granule_copies,

    input  logic                 write,
    input  fabric_t              fabric
);

    localparam int BANKS = 2;
    localparam int LEVELS = $clog2(DECODERS);
    localparam int SUM_BITS = $bits(granule_sum_t);

    logic [DECODERS-1:0] valid;
    logic [23:0]         base [DECODERS];
    logic [23:0]         limit [DECODERS];
    logic [3:0]          target [DECODERS];
    logic [3:0]          granule_size [DECODERS];
    logic [7:0]          bias_high [DECODERS];
    logic [14:0]         low_fill [DECODERS];
    logic [14:0]         low_limit [DECODERS];
    logic [23:0]         device_bias [DECODERS];
    logic [3:0]          count [DECODERS];
    logic [DECODERS-1:0] rewritten;

    logic [23:0]         shifted_base;
    logic [12:0]         granule_low;
    logic [11:0]         granule_high;
    logic [12:0]         device_low;
    logic [23:0]         write_granule_bias;
    logic [23:0]         write_device_bias;
    logic [7:0]          write_bias_high;
    logic [14:0]         write_low_fill;
    logic [14:0]         write_low_limit;

    logic [3:0][23:0]    windows [BANKS];
    logic                chosen_hit [BANKS];
    granule_sum_t        chosen_granule [BANKS];
    logic [DECODERS-1:0] chosen_select [BANKS];
    logic                stored_hit;
    logic                decode_clk;
    logic                take_request;
    logic                take_slot;
    logic                take_fabric;
    logic                next_hit;
    logic [DECODERS-1:0] next_select;
    granule_sum_t        next_granule;
    granule_sum_t        fabric_granule;
    logic                hit;
    granule_sum_t        granule;
    logic [DECODERS-1:0] select;

    // Form the biases of a decoder write in two registered steps, low half first
    // The granule is bits size + 7 to size of window + (granule base << size) - base, and the device window
    // is window + device base - base. A packet's fields are held two cycles before its slot may be granted,
    // so both steps are done when the slot writes the decoder.
    assign shifted_base = 24'(fabric.granule_base) << fabric.granule_size;

    always_ff @(posedge clk) begin
        granule_low <= {1'b0, shifted_base[11:0]} - {1'b0, fabric.base[11:0]};
        granule_high <= shifted_base[23:12];
        device_low <= {1'b0, fabric.device_base[11:0]} - {1'b0, fabric.base[11:0]};
    end

    always_ff @(posedge clk) begin
        write_granule_bias <= {granule_high - fabric.base[23:12] - 12'(granule_low[12]), granule_low[11:0]};
        write_device_bias <= {fabric.device_base[23:12] - fabric.base[23:12] - 12'(device_low[12]), device_low[11:0]};
    end

    // Shift the granule bias as the decoder is written
    // A lookup then adds the high bias bits as they are, and finds the carry out of the low size bits by a
    // plain compare: the fill sets every bit at or above the size in both operands, so only the low bits
    // decide it.
    assign write_low_fill = 15'(16'hffff << fabric.granule_size);
    assign write_bias_high = 8'(write_granule_bias >> fabric.granule_size);
    assign write_low_limit = ~write_granule_bias[14:0] | write_low_fill;

    // Hold the decoder fields
    for (genvar index = 0; index < DECODERS; index++) begin : g_decoder
        logic        decoder_clk;
        logic        written;
        logic        held_valid;
        logic [3:0]  held_count;
        logic [7:0]  held_bias_high;
        logic [14:0] held_low_fill;
        logic [14:0] held_low_limit;
        logic [23:0] held_device_bias;
        fabric_t     held;

        assign written = write & (fabric.decoder_index == 4'(index));

        clock_gate gate (
            .clk       (clk),
            .enable    (written | reset),
            .scan_en   (scan_en),
            .gated_clk (decoder_clk)
        );

        always_ff @(posedge decoder_clk) begin
            if (reset) begin
                held_valid <= 1'b0;
                held_count <= 4'd0;
            end else begin
                held_valid <= fabric.decoder_valid;
                held_count <= held_count + 4'd1;
            end
        end

        always_ff @(posedge decoder_clk) begin
            held <= fabric;
            held_bias_high <= write_bias_high;
            held_low_fill <= write_low_fill;
            held_low_limit <= write_low_limit;
            held_device_bias <= write_device_bias;
        end

        // Mark the queue positions taken before the write
        // The count alone misses a multiple of 16 writes, so every request that was queued ahead of the
        // write stays stale until the head passes the mark, however many writes follow.
        logic        mark_valid;
        logic [6:0]  mark_position;
        logic        mark_reached;

        assign mark_reached = mark_position == queue_head;

        always_ff @(posedge clk) begin
            if (reset) begin
                mark_valid <= 1'b0;
            end else if (written) begin
                mark_valid <= 1'b1;
                mark_position <= queue_tail_next;
            end else if (mark_reached) begin
                mark_valid <= 1'b0;
            end
        end

        assign rewritten[index] = mark_valid & !mark_reached;
        assign valid[index] = held_valid;
        assign count[index] = held_count;
        assign base[index] = held.base;
        assign limit[index] = held.limit;
        assign target[index] = held.target;
        assign granule_size[index] = held.granule_size;
        assign bias_high[index] = held_bias_high;
        assign low_fill[index] = held_low_fill;
        assign low_limit[index] = held_low_limit;
        assign device_bias[index] = held_device_bias;
    end

    // Decode the ingress request and the inserted slot side by side
    // Each bank starts from its own C0 register, so the choice between them is made after the compares. C1
    // keeps only the hit, the granule and the one-hot decoder select, and C2 reads the other fields.
    assign windows[0] = request_windows;
    assign windows[1] = inserted_windows;
    assign stored_hit = valid[stored_index] & (count[stored_index] == stored_count) & !rewritten[stored_index];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        granule_sum_t        granule_of [DECODERS];
        logic [DECODERS-1:0] match;
        logic [DECODERS-1:0] lower;
        logic [DECODERS-1:0] taken;
        logic                stored;
        granule_sum_t        tree_granule [LEVELS+1][DECODERS];
        logic                tree_taken [LEVELS+1][DECODERS];

        // Compare against both window ends, with the granule addends beside the compare
        // The granule is split at the shift into the window's high byte, the bias's high byte and the carry
        // out of the low size bits. C1 only selects the three, and the sum is left to C2.
        for (genvar index = 0; index < DECODERS; index++) begin : g_compare
            logic [23:0] window;

            assign window = windows[bank][index / 4];
            assign match[index] = valid[index] & (window >= base[index]) & (window <= limit[index]);
            assign granule_of[index].window = 8'(window >> granule_size[index]);
            assign granule_of[index].bias = bias_high[index];
            assign granule_of[index].carry = (window[14:0] | low_fill[index]) > low_limit[index];
        end

        // Take the lowest-numbered match, or the decoder that a queued request was decoded with
        always_comb begin
            lower = '0;
            for (int index = 1; index < DECODERS; index++) begin
                lower[index] = lower[index-1] | match[index-1];
            end
        end

        assign stored = (bank == 1) & use_stored;

        for (genvar index = 0; index < DECODERS; index++) begin : g_select
            assign taken[index] = stored ? (stored_index == 4'(index)) : match[index];
            assign chosen_select[bank][index] = taken[index] & !(lower[index] & !stored);
        end

        assign chosen_hit[bank] = (stored & stored_hit) | (!stored & (|match));

        // Pick the granule through a tree of pairs that keeps the lower half when it has a match
        // The tree starts from the match bits, not from the one-hot select, so it runs beside the priority
        // chain. It masks rather than multiplexes, since behind a multiplexer synthesis would share one
        // shifter among the decoders.
        always_comb begin
            for (int level = 0; level <= LEVELS; level++) begin
                for (int index = 0; index < DECODERS; index++) begin
                    tree_granule[level][index] = '0;
                    tree_taken[level][index] = 1'b0;
                end
            end
            for (int index = 0; index < DECODERS; index++) begin
                tree_granule[0][index] = granule_of[index];
                tree_taken[0][index] = taken[index];
            end
            for (int level = 1; level <= LEVELS; level++) begin
                for (int index = 0; index < (DECODERS >> level); index++) begin
                    tree_taken[level][index] = tree_taken[level-1][2*index] | tree_taken[level-1][2*index+1];
                    tree_granule[level][index] =
                        (tree_granule[level-1][2*index] & {SUM_BITS{tree_taken[level-1][2*index]}})
                        | (tree_granule[level-1][2*index+1] & {SUM_BITS{!tree_taken[level-1][2*index]}});
                end
            end
        end

        assign chosen_granule[bank] = tree_granule[LEVELS][0];
    end

    // Combine the banks by masking as well
    assign take_request = !inserted;
    assign take_slot = inserted & !fabric_slot;
    assign take_fabric = inserted & fabric_slot;
    assign next_hit = (chosen_hit[0] & take_request) | (chosen_hit[1] & inserted);
    assign next_select = (chosen_select[0] & {DECODERS{take_request}}) | (chosen_select[1] & {DECODERS{inserted}});
    assign fabric_granule = '{carry: 1'b0, bias: 8'd0, window: fabric.granule};
    assign next_granule = (chosen_granule[0] & {SUM_BITS{take_request}}) | (chosen_granule[1] & {SUM_BITS{take_slot}})
                        | (fabric_granule & {SUM_BITS{take_fabric}});

    // Register the C1 result
    // A fabric-manager slot takes its packet's granule, so C2 reads the table from a register alone. The
    // granule is kept in four copies, one for each quarter of the table.
    clock_gate decode_gate (
        .clk       (clk),
        .enable    (lookup),
        .scan_en   (scan_en),
        .gated_clk (decode_clk)
    );

    always_ff @(posedge decode_clk) begin
        hit <= next_hit;
        select <= next_select;
        granule <= next_granule;
        for (int copy = 0; copy < 4; copy++) begin
            granule_copies[copy] <= next_granule;
        end
    end

    // Read the fields of the selected decoder in C2
    always_comb begin
        decode = '0;
        decode.hit = hit;
        decode.granule = granule.window + granule.bias + 8'(granule.carry);
        for (int index = 0; index < DECODERS; index++) begin
            if (select[index]) begin
                decode.index = decode.index | 4'(index);
                decode.count = decode.count | count[index];
                decode.device_bias = decode.device_bias | device_bias[index];
                decode.target = decode.target | target[index];
            end
        end
    end

endmodule
