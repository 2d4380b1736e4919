// Ordering queue

module order_queue
    import psp_pkg::*;
(
    input  logic          clk,
    input  logic          scan_en,
    input  logic          reset,

    input  logic          decide_valid,
    input  slot_t         decide_slot,
    input  logic [511:0]  decide_data,
    input  decode_t       decide_decode,
    input  logic          enqueue,
    input  logic          enqueue_undecided,
    input  logic          head_leave,
    input  logic          head_decide,
    input  logic          head_was_undecided,
    input  logic [3:0]    decide_entry,

    input  logic          issue_valid,
    input  slot_t         issue_slot,
    input  outcome_t      issue_outcome,
    input  logic [3:0]    issue_decoder_index,
    input  logic [3:0]    issue_decoder_count,
    output logic [511:0]  head_data,
    output logic [63:0]   head_mask,

    input  logic [ENTRIES-1:0] entry_complete,
    input  logic          retired,
    output logic          head_request,
    output slot_t         head_slot,
    input  logic          head_grant,

    output logic          undecided_waiting,
    output logic [5:0]    tail,
    output logic [6:0]    head_position,
    output logic [6:0]    tail_next,
    output logic [6:0]    count,
    output logic [2:0]    mask_free,
    output logic [3:0]    mask_count,
    output logic          empty,

    input  logic          mbist_active,
    input  logic [3:0]    mbist_select,
    input  logic          mbist_clear,
    input  logic          mbist_valid,
    input  logic          mbist_write,
    input  logic [6:0]    mbist_address,
    input  logic          mbist_value,
    output logic [3:0]    mbist_fail,
    output logic [27:0]   mbist_fail_address
);

    logic [5:0]            head;
    logic [6:0]            tail_position;
    logic [6:0]            undecided;
    logic [6:0]            stored;
    logic                  read_pending;
    logic                  staging_valid;
    queue_entry_t          staging;
    logic [3:0]            staging_entry;
    logic [3:0]            staging_decoder_index;
    logic [3:0]            staging_decoder_count;
    queue_entry_t          read_entry;
    queue_entry_t          write_entry;
    logic                  head_inflight;
    logic                  replay_armed;
    logic                  head_decided;
    logic                  head_settled;
    logic [ENTRIES-1:0]    complete;
    logic                  drain;
    logic                  replay;
    logic                  prefetch;
    logic                  staging_clk;

    logic                  data_access;
    logic                  data_write;
    logic [5:0]            data_address;
    logic [511:0]          data_in;
    logic                  is_request;
    logic                  request_read;
    logic                  request_partial;

    logic [63:0]           masks [MASK_SLOTS];
    logic [MASK_SLOTS-1:0] mask_used;
    logic [MASK_SLOTS-1:0] mask_open;
    logic                  issue_partial;

    // Advance the pointers
    assign is_request = decide_slot.kind == SLOT_REQUEST;
    assign request_read = decide_slot.request.opcode == OP_MEM_RD;
    assign request_partial = decide_slot.request.opcode == OP_MEM_WR_PTL;

    // Positions count to 128, so a position stays distinct across a full queue
    always_ff @(posedge clk) begin
        if (reset) begin
            head_position <= 7'd0;
            tail_position <= 7'd0;
            count <= 7'd0;
            undecided <= 7'd0;
            stored <= 7'd0;
        end else begin
            tail_position <= tail_next;
            if (head_leave) begin
                head_position <= head_position + 7'd1;
            end
            count <= count + 7'(enqueue) - 7'(head_leave);
            undecided <= undecided + 7'(enqueue_undecided) - 7'(head_settled);
            stored <= stored + 7'(issue_valid & issue_outcome.enqueue) - 7'(head_leave);
        end
    end

    assign tail_next = tail_position + 7'(enqueue);
    assign head = head_position[5:0];
    assign tail = tail_position[5:0];
    assign head_settled = head_decide | (head_leave & head_was_undecided);
    assign undecided_waiting = undecided != 7'd0;
    assign empty = count == 7'd0;
    assign head_decided = count != undecided;

    // Write the header in C4, one cycle after the slot was taken in C3
    assign write_entry.spare = '0;
    assign write_entry.entry = issue_outcome.entry;
    assign write_entry.mask_index = issue_outcome.mask_index;
    assign write_entry.decoder_count = issue_decoder_count;
    assign write_entry.decoder_index = issue_decoder_index;
    assign write_entry.request = issue_slot.request[91:0];

    // Fetch the head header ahead of its slot
    assign prefetch = !staging_valid & !read_pending & (stored != 7'd0);

    for (genvar half = 0; half < 2; half++) begin : g_header
        queue_header_ram ram (
            .clk                (clk),
            .scan_en            (scan_en),
            .read_enable        (prefetch),
            .read_address       (head),
            .read_data          (read_entry[half*64 +: 64]),
            .write_enable       (issue_valid & issue_outcome.enqueue),
            .write_address      (issue_outcome.queue_index),
            .write_data         (write_entry[half*64 +: 64]),
            .mbist_active       (mbist_active),
            .mbist_select       (mbist_select[half]),
            .mbist_clear        (mbist_clear),
            .mbist_valid        (mbist_valid),
            .mbist_write        (mbist_write),
            .mbist_address      (mbist_address),
            .mbist_value        (mbist_value),
            .mbist_fail         (mbist_fail[half]),
            .mbist_fail_address (mbist_fail_address[half*7 +: 7])
        );
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
            staging_valid <= 1'b0;
            head_inflight <= 1'b0;
            replay_armed <= 1'b1;
        end else begin
            read_pending <= prefetch;
            if (read_pending) begin
                staging_valid <= 1'b1;
            end else if (head_leave) begin
                staging_valid <= 1'b0;
            end
            if (head_grant) begin
                head_inflight <= 1'b1;
            end else if (decide_valid && decide_slot.kind == SLOT_HEAD) begin
                head_inflight <= 1'b0;
            end
            if (retired || head_leave) begin
                replay_armed <= 1'b1;
            end else if (head_grant && !head_decided) begin
                replay_armed <= 1'b0;
            end
        end
    end

    // Load the staging register
    clock_gate staging_gate (
        .clk       (clk),
        .enable    (read_pending),
        .scan_en   (scan_en),
        .gated_clk (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
        staging <= read_entry;
    end

    // Note the entry of a head that became decided
    // These fields load on head_decide, which comes late in C3, so they sit on the free clock behind a mux
    // rather than behind the gate, whose enable must settle ahead of the tree's early gate clock.
    always_ff @(posedge clk) begin
        if (read_pending) begin
            staging_entry <= read_entry.entry;
            staging_decoder_index <= read_entry.decoder_index;
            staging_decoder_count <= read_entry.decoder_count;
        end else if (head_decide) begin
            staging_entry <= decide_entry;
            staging_decoder_index <= decide_decode.index;
            staging_decoder_count <= decide_decode.count;
        end
    end

    // Offer a drain once the entry completes, or a replay once something has retired
    // The completions are registered to shorten the slot choice. The entry of a decided head is held by its
    // count until the head leaves, so a completion seen a cycle late is still true.
    always_ff @(posedge clk) begin
        if (reset) begin
            complete <= '0;
        end else begin
            complete <= entry_complete;
        end
    end

    assign drain = staging_valid & !head_inflight & head_decided & complete[staging_entry];
    assign replay = staging_valid & !head_inflight & !head_decided & replay_armed;
    assign head_request = drain | replay;

    always_comb begin
        head_slot = '0;
        head_slot.kind = SLOT_HEAD;
        head_slot.decided = head_decided;
        head_slot.entry = staging_entry;
        head_slot.queue_index = head;
        head_slot.decoder_index = staging_decoder_index;
        head_slot.decoder_count = staging_decoder_count;
        head_slot.mask_index = staging.mask_index;
        head_slot.request[91:0] = staging.request;
    end

    // Write a queued request's data in C3 whether or not it stays, and read the head in C3.
    // A queued read keeps its byte mask in the data word.
    assign data_access = decide_valid & ((is_request & (request_read | request_partial)) | (decide_slot.kind == SLOT_HEAD));
    assign data_write = is_request;
    assign data_address = is_request ? tail : decide_slot.queue_index;
    assign data_in = request_read ? {decide_data[511:64], decide_slot.request.mask} : decide_data;

    for (genvar half = 0; half < 2; half++) begin : g_data
        queue_data_ram ram (
            .clk                (clk),
            .scan_en            (scan_en),
            .access_enable      (data_access),
            .write_enable       (data_write),
            .address            (data_address),
            .write_data         (data_in[half*256 +: 256]),
            .read_data          (head_data[half*256 +: 256]),
            .mbist_active       (mbist_active),
            .mbist_select       (mbist_select[2 + half]),
            .mbist_clear        (mbist_clear),
            .mbist_valid        (mbist_valid),
            .mbist_write        (mbist_write),
            .mbist_address      (mbist_address),
            .mbist_value        (mbist_value),
            .mbist_fail         (mbist_fail[2 + half]),
            .mbist_fail_address (mbist_fail_address[(2 + half)*7 +: 7])
        );
    end

    // Keep the byte masks of queued partial writes
    assign mask_open = MASK_SLOTS'(lowest_one(16'(~mask_used)));

    always_comb begin
        mask_free = 3'd0;
        for (int slot = 0; slot < MASK_SLOTS; slot++) begin
            if (mask_open[slot]) begin
                mask_free = mask_free | 3'(slot);
            end
        end
    end

    always_comb begin
        mask_count = 4'd0;
        for (int slot = 0; slot < MASK_SLOTS; slot++) begin
            mask_count = mask_count + 4'(mask_used[slot]);
        end
    end

    for (genvar slot = 0; slot < MASK_SLOTS; slot++) begin : g_mask
        logic        mask_clk;
        logic [63:0] held_mask;

        clock_gate gate (
            .clk       (clk),
            .enable    (decide_valid & is_request & request_partial & (mask_free == 3'(slot))),
            .scan_en   (scan_en),
            .gated_clk (mask_clk)
        );

        always_ff @(posedge mask_clk) begin
            held_mask <= decide_slot.request.mask;
        end

        assign masks[slot] = held_mask;

        always_ff @(posedge clk) begin
            if (reset) begin
                mask_used[slot] <= 1'b0;
            end else if (enqueue && request_partial && mask_free == 3'(slot)) begin
                mask_used[slot] <= 1'b1;
            end else if (head_leave && request_partial && decide_slot.mask_index == 3'(slot)) begin
                mask_used[slot] <= 1'b0;
            end
        end
    end

    // Give the head's byte mask in C4
    assign issue_partial = issue_slot.request.opcode == OP_MEM_WR_PTL;
    assign head_mask = issue_partial ? masks[issue_slot.mask_index] : head_data[63:0];

endmodule
