// Back-invalidate engine and reassignment walk

module bi_engine
    import psp_pkg::*;
#(
    parameter int WAYS = 8,
    parameter int POINTER_BITS = $clog2(WAYS)
) (
    input  logic                      clk,
    input  logic                      scan_en,
    input  logic                      reset,
    input  logic                      link_up,

    output logic [ENTRIES-1:0]        entry_live,
    output logic [ENTRIES-1:0][45:0]  entry_line,
    output logic [ENTRIES-1:0]        entry_tracked,
    output logic [ENTRIES-1:0][3:0]   entry_way,
    output logic [ENTRIES-1:0]        entry_complete,
    output logic                      first_free,
    output logic [3:0]                first_index,
    output logic                      second_free,
    output logic [3:0]                second_index,
    output logic                      retired,

    input  logic                      allocate,
    input  logic [3:0]                allocate_index,
    input  logic [45:0]               allocate_line,
    input  logic [15:0]               allocate_holders,
    input  logic                      tie,
    input  logic [3:0]                tie_entry,
    input  logic                      release_entry,
    input  logic [3:0]                release_index,
    input  logic [ENTRIES-1:0]        hold_compare,
    input  logic [ENTRIES-1:0]        hold_decision,
    input  logic                      track_clear,
    input  logic [6:0]                track_set_index,
    input  logic [3:0]                track_way,
    input  logic                      track_set,
    input  logic [3:0]                track_index,

    output logic                      bis_valid,
    output logic [57:0]               bis_hdr,
    input  logic                      bis_credit,

    input  logic                      bir_valid,
    input  logic [11:0]               bir_hdr,
    input  logic                      bir_open,
    output logic                      bir_ready,

    input  logic                      walk_start,
    input  logic                      scan_capture,
    input  track_t [WAYS-1:0]         scan_entry,
    input  logic                      walk_result,
    input  logic                      walk_retry,
    input  logic                      walk_grant,
    output logic                      walk_request,
    output slot_t                     walk_slot,
    output logic                      walking,
    output logic                      reassign_done
);

    typedef enum logic [2:0] {
        WALK_IDLE,
        WALK_SCAN,
        WALK_SCAN_WAIT,
        WALK_WAY,
        WALK_WAY_WAIT,
        WALK_SETTLE,
        WALK_FINISH
    } walk_state_t;

    logic [15:0]              pending [ENTRIES];
    logic [15:0]              outstanding [ENTRIES];
    logic [6:0]               count [ENTRIES];
    logic [ENTRIES-1:0]       retire;
    logic [ENTRIES-1:0]       live_next;
    logic [ENTRIES-1:0]       allocating;
    logic [ENTRIES-1:0]       free_next;
    logic [ENTRIES-1:0]       first_pick;
    logic [ENTRIES-1:0]       second_left;
    logic [ENTRIES-1:0]       sending;
    logic [ENTRIES-1:0]       waiting;
    logic [ENTRIES-1:0]       pick_select;
    logic [3:0]               pick_index;
    logic [15:0]              pick_hosts;
    logic [15:0]              pick_host;
    logic [3:0]               pick_host_index;
    logic                     pick;
    logic                     pick_last;
    logic                     picked;
    logic [3:0]               send_index;
    logic [3:0]               send_host_index;
    logic                     send;
    logic [3:0]               bis_count;
    logic                     bis_available;
    logic                     response_valid;
    logic [3:0]               response_host;
    logic [3:0]               response_entry;

    walk_state_t              walk_state;
    logic [6:0]               walk_set;
    logic [WAYS-1:0]          walk_held;
    logic [38:0]              walk_tag [WAYS];
    logic [WAYS-1:0]          walk_pick;
    logic [POINTER_BITS-1:0]  walk_way;
    logic [ENTRIES-1:0]       walk_snapshot;
    logic [WAYS-1:0]          held_now;
    logic [WAYS-1:0]          held_left;
    logic                     walk_clk;

    // Keep each entry
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        logic        allocated;
        logic        line_clk;
        logic [45:0] held_line;
        logic        answered;
        logic        sent;
        logic        tied;
        logic        released;
        logic        progress_change;
        logic        progress_clk;
        logic [15:0] held_pending;
        logic [15:0] held_outstanding;
        logic [6:0]  held_count;

        assign allocated = allocate & (allocate_index == 4'(entry));
        assign allocating[entry] = allocated;
        assign answered = response_valid & (response_entry == 4'(entry));
        assign sent = pick & (pick_index == 4'(entry));
        assign tied = tie & (tie_entry == 4'(entry));
        assign released = release_entry & (release_index == 4'(entry));
        assign entry_complete[entry] = entry_live[entry] & (outstanding[entry] == 16'd0);

        // Keep an entry whose tie has been decided but not yet counted
        assign retire[entry] = entry_complete[entry] & (count[entry] == 7'd0) & !hold_compare[entry] & !hold_decision[entry]
                             & !tied;
        assign live_next[entry] = allocated | (entry_live[entry] & !retire[entry]);

        clock_gate gate (
            .clk       (clk),
            .enable    (allocated),
            .scan_en   (scan_en),
            .gated_clk (line_clk)
        );

        always_ff @(posedge line_clk) begin
            held_line <= allocate_line;
        end

        assign entry_line[entry] = held_line;

        always_ff @(posedge clk) begin
            if (reset) begin
                entry_live[entry] <= 1'b0;
                entry_tracked[entry] <= 1'b0;
            end else begin
                entry_live[entry] <= live_next[entry];

                // Follow the way that holds the entry's line
                if (allocated) begin
                    entry_tracked[entry] <= 1'b0;
                end else if (track_set && track_index == 4'(entry)) begin
                    entry_tracked[entry] <= 1'b1;
                end else if (track_clear && entry_tracked[entry] && entry_line[entry][6:0] == track_set_index
                             && entry_way[entry] == track_way) begin
                    entry_tracked[entry] <= 1'b0;
                end
            end
        end

        // Clock the holder masks and the tie count only when one of them can change
        assign progress_change = reset | allocated | sent | answered | tied | released;

        clock_gate progress_gate (
            .clk       (clk),
            .enable    (progress_change),
            .scan_en   (scan_en),
            .gated_clk (progress_clk)
        );

        always_ff @(posedge progress_clk) begin
            if (reset) begin
                held_pending <= 16'd0;
                held_outstanding <= 16'd0;
                held_count <= 7'd0;
            end else if (allocated) begin
                held_pending <= allocate_holders;
                held_outstanding <= allocate_holders;
                held_count <= 7'd0;
            end else begin
                if (sent) begin
                    held_pending <= pending[entry] & ~pick_host;
                end
                if (answered) begin
                    held_outstanding <= outstanding[entry] & ~(16'd1 << response_host);
                end
                if (tied) begin
                    held_count <= count[entry] + 7'd1;
                end else if (released) begin
                    held_count <= count[entry] - 7'd1;
                end
            end
        end

        assign pending[entry] = held_pending;
        assign outstanding[entry] = held_outstanding;
        assign count[entry] = held_count;

        always_ff @(posedge clk) begin
            if (track_set && track_index == 4'(entry)) begin
                entry_way[entry] <= track_way;
            end
        end

        assign waiting[entry] = entry_live[entry] & (pending[entry] != 16'd0);
    end

    assign retired = |(entry_live & retire);

    // Offer the two lowest free entries in the next cycle
    // The decision takes the second when the first is the one that it allocated in the cycle before. An entry
    // that retires is offered a cycle later, which keeps the C2 hazard compare off this path.
    assign free_next = ~(entry_live | allocating);
    assign first_pick = lowest_one(free_next);
    assign second_left = free_next & ~first_pick;

    always_ff @(posedge clk) begin
        if (reset) begin
            first_free <= 1'b0;
            first_index <= 4'd0;
            second_free <= 1'b0;
            second_index <= 4'd0;
        end else begin
            first_free <= |free_next;
            second_free <= |second_left;
            first_index <= 4'd0;
            second_index <= 4'd0;
            for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
                if (free_next[entry]) begin
                    first_index <= 4'(entry);
                end
                if (second_left[entry]) begin
                    second_index <= 4'(entry);
                end
            end
        end
    end

    // Pick one BISnp a cycle, lowest entry and lowest holder first, and send it from a register in the next
    // A holder leaves the pending mask when it is picked. The entries with holders to snoop are registered,
    // less the entry whose last holder is picked now, so a new entry joins the choice a cycle later.
    assign pick_last = pick & ((pick_hosts & (pick_hosts - 16'd1)) == 16'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            sending <= '0;
        end else begin
            sending <= waiting & ~(pick_last ? pick_select : '0);
        end
    end

    assign pick_select = lowest_one(sending);

    always_comb begin
        pick_index = 4'd0;
        pick_hosts = 16'd0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (pick_select[entry] && entry_live[entry]) begin
                pick_index = pick_index | 4'(entry);
                pick_hosts = pick_hosts | pending[entry];
            end
        end
    end

    assign pick_host = lowest_one(pick_hosts);

    always_comb begin
        pick_host_index = 4'd0;
        for (int host = 0; host < 16; host++) begin
            if (pick_host[host]) begin
                pick_host_index = pick_host_index | 4'(host);
            end
        end
    end

    assign send = picked & bis_available & link_up;
    assign pick = (|pick_hosts) & (!picked | send);

    always_ff @(posedge clk) begin
        if (reset) begin
            picked <= 1'b0;
        end else begin
            picked <= pick | (picked & !send);
        end
    end

    always_ff @(posedge clk) begin
        if (pick) begin
            send_index <= pick_index;
            send_host_index <= pick_host_index;
        end
    end

    credit_counter #(.CREDITS(BIS_CREDITS)) bis_credits (
        .clk           (clk),
        .reload        (reset | !link_up),
        .credit_return (bis_credit),
        .credit_use    (send),
        .count         (bis_count)
    );

    assign bis_available = bis_count != 4'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            bis_valid <= 1'b0;
        end else begin
            bis_valid <= send;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            bis_hdr <= {entry_line[send_index], send_index, send_host_index, SNP_BI_INV};
        end
    end

    // Take BIRsps
    always_ff @(posedge clk) begin
        if (reset) begin
            bir_ready <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            bir_ready <= bir_open;
            response_valid <= bir_valid & bir_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (bir_valid && bir_ready) begin
            response_host <= bir_hdr[7:4];
            response_entry <= bir_hdr[11:8];
        end
    end

    // Walk the tracker for a reassignment
    always_comb begin
        for (int way = 0; way < WAYS; way++) begin
            held_now[way] = (scan_entry[way].state != STATE_INVALID) & (scan_entry[way].presence != 16'd0);
        end
    end

    assign walk_pick = walk_held & (~walk_held + 1'b1);
    assign held_left = walk_held & ~walk_pick;

    always_comb begin
        walk_way = '0;
        for (int way = 0; way < WAYS; way++) begin
            if (walk_pick[way]) begin
                walk_way = walk_way | POINTER_BITS'(way);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            walk_state <= WALK_IDLE;
            walk_set <= 7'd0;
            walk_held <= '0;
            walk_snapshot <= '0;
            reassign_done <= 1'b0;
        end else begin
            reassign_done <= 1'b0;
            case (walk_state)
                WALK_IDLE: begin
                    walk_set <= 7'd0;
                    if (walk_start) begin
                        walk_state <= WALK_SCAN;
                    end
                end
                WALK_SCAN: begin
                    if (walk_grant) begin
                        walk_state <= WALK_SCAN_WAIT;
                    end
                end
                WALK_SCAN_WAIT: begin
                    if (scan_capture) begin
                        walk_held <= held_now;
                        if (held_now != '0) begin
                            walk_state <= WALK_WAY;
                        end else if (walk_set == 7'd127) begin
                            walk_state <= WALK_SETTLE;
                        end else begin
                            walk_state <= WALK_SCAN;
                            walk_set <= walk_set + 7'd1;
                        end
                    end
                end
                WALK_WAY: begin
                    if (walk_grant) begin
                        walk_state <= WALK_WAY_WAIT;
                    end
                end
                WALK_WAY_WAIT: begin
                    if (walk_result) begin
                        if (walk_retry) begin
                            walk_state <= WALK_WAY;
                        end else begin
                            walk_held <= held_left;
                            if (held_left != '0) begin
                                walk_state <= WALK_WAY;
                            end else if (walk_set == 7'd127) begin
                                walk_state <= WALK_SETTLE;
                            end else begin
                                walk_state <= WALK_SCAN;
                                walk_set <= walk_set + 7'd1;
                            end
                        end
                    end
                end
                // Take the snapshot a cycle after the last step, since its entry is allocated from
                // the decision's record one cycle after the step is decided.
                WALK_SETTLE: begin
                    walk_state <= WALK_FINISH;
                    walk_snapshot <= entry_live | allocating;
                end
                WALK_FINISH: begin
                    // Wait for every entry that was live when the walk ended
                    walk_snapshot <= walk_snapshot & entry_live;
                    if ((walk_snapshot & entry_live) == '0) begin
                        walk_state <= WALK_IDLE;
                        reassign_done <= 1'b1;
                    end
                end
                default: begin
                    walk_state <= WALK_IDLE;
                end
            endcase
        end
    end

    clock_gate walk_gate (
        .clk       (clk),
        .enable    (scan_capture),
        .scan_en   (scan_en),
        .gated_clk (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
        for (int way = 0; way < WAYS; way++) begin
            walk_tag[way] <= scan_entry[way].tag;
        end
    end

    // Offer the next walk slot
    assign walking = walk_state != WALK_IDLE;
    assign walk_request = (walk_state == WALK_SCAN) | ((walk_state == WALK_WAY) & first_free);

    always_comb begin
        walk_slot = '0;
        walk_slot.kind = SLOT_SCAN;
        walk_slot.request.line[6:0] = walk_set;
        if (walk_state == WALK_WAY) begin
            walk_slot.kind = SLOT_WALK;
            walk_slot.request.line[45:7] = walk_tag[walk_way];
        end
    end

endmodule
