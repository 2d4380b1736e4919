// Greywacke-PSP port

module greywacke_psp
    import psp_pkg::*;
#(
    parameter int TRACKER_WAYS = 8
) (
    input  logic          core_clk,
    input  logic          core_rst_n,

    input  logic          lrx_valid,
    output logic          lrx_ready,
    output logic          lrx_wb_ready,
    input  logic [155:0]  lrx_hdr,
    input  logic [511:0]  lrx_data,

    output logic          ltx_valid,
    output logic [31:0]   ltx_hdr,
    output logic [511:0]  ltx_data,
    input  logic          ltx_credit,
    output logic          ltx_up,

    output logic          bis_valid,
    output logic [57:0]   bis_hdr,
    input  logic          bis_credit,

    input  logic          bir_valid,
    output logic          bir_ready,
    input  logic [11:0]   bir_hdr,

    output logic          xrq_valid,
    output logic [159:0]  xrq_hdr,
    output logic [511:0]  xrq_data,
    input  logic          xrq_credit,
    output logic          xrq_up,

    input  logic          xrs_valid,
    input  logic [35:0]   xrs_hdr,
    input  logic [511:0]  xrs_data,
    output logic          xrs_credit,

    input  logic          tck,
    input  logic          tms,
    input  logic          tdi,
    output logic          tdo,
    output logic          tdo_en,

    input  logic [31:0]   scan_in,
    output logic [31:0]   scan_out,
    input  logic          scan_en,
    input  logic          test_mode
);

    localparam int WAYS = TRACKER_WAYS;
    localparam int POINTER_BITS = $clog2(WAYS);

    // Resets, clear and port status
    logic                      core_reset;
    logic                      clear_active;
    logic [6:0]                clear_set;
    logic                      clear_last;
    logic                      clear_next;
    logic                      link_up;
    logic                      open_any;
    logic                      open_write_back;
    logic                      core_idle;
    logic                      quiesce;
    logic                      blocked;

    // TAP and MBIST
    logic                      tap_clk;
    logic                      start_tck;
    logic [11:0]               select_tck;
    logic                      start_core;
    logic                      tap_reset_tck;
    logic                      tap_reset_core;
    logic                      hold_ingress;
    logic                      run_done_pulse;
    logic                      mbist_done;
    logic [11:0]               mbist_fail_mask;
    logic [6:0]                mbist_first_fail;
    logic                      mbist_active;
    logic [11:0]               mbist_select;
    logic                      mbist_clear;
    logic                      mbist_valid;
    logic                      mbist_write;
    logic [6:0]                mbist_address;
    logic                      mbist_value;
    logic [11:0]               macro_fail;
    logic [83:0]               macro_fail_address;
    logic [7:0]                way_fail;
    logic [55:0]               way_fail_address;
    logic [3:0]                queue_fail;
    logic [27:0]               queue_fail_address;
    logic [WAYS-1:0]           tracker_select;
    logic [WAYS-1:0]           tracker_fail;
    logic [WAYS*7-1:0]         tracker_fail_address;

    // C0 and slot insertion
    logic                      room;
    logic                      bubble_now;
    logic                      bubble;
    logic                      r0_valid;
    request_t                  r0_request;
    logic [3:0][23:0]          r0_windows;
    logic [511:0]              r0_data;
    logic                      inserted_valid;
    slot_t                     inserted_slot;
    logic [3:0][23:0]          inserted_windows;
    logic                      no_transfer;
    logic                      head_grant;
    logic                      fabric_grant;
    logic                      walk_grant;
    logic                      c1_valid;
    slot_t                     c1_slot;
    slot_t                     r0_slot;

    // C1 to C3 registers
    logic                      s1_valid;
    slot_t                     s1_slot;
    logic [511:0]              s1_data;
    decode_t                   s1_decode;
    granule_sum_t [3:0]        s1_granule;
    logic                      s2_valid;
    slot_t                     s2_slot;
    logic [511:0]              s2_data;
    decode_t                   s2_decode;
    logic                      s1_partial;
    logic                      s2_partial;
    logic                      stage3_valid;
    slot_t                     s3_slot;
    logic [511:0]              s3_data;
    logic [45:0]               s3_device_line;
    logic [3:0]                s3_target;
    logic [3:0]                s3_decoder_index;
    logic [3:0]                s3_decoder_count;
    outcome_t                  outcome;
    logic                      stage4_valid;

    // Decode and ownership
    logic                      decoder_write;
    logic [12:0]               c2_device_low;
    logic [12:0]               s2_device_low;
    logic [45:0]               c3_device_line;
    logic                      s1_fabric;
    logic                      owner_write;
    logic                      allowed;
    logic                      leaving;
    logic                      had_owner;

    // Tracker and hazards
    track_t [WAYS-1:0]         way_entry;
    logic [WAYS-1:0]           way_hit;
    logic [POINTER_BITS-1:0]   victim_pointer;
    logic                      last_write;
    logic [6:0]                last_set;
    logic [WAYS-1:0]           last_way;
    logic [3:0]                last_way_index;
    track_t                    last_entry;
    logic                      last_live;
    logic                      last_pointer;
    logic [POINTER_BITS-1:0]   last_pointer_value;
    logic [ENTRIES-1:0]        match_now;
    logic [ENTRIES-1:0]        match;
    logic [WAYS-1:0]           way_live;
    logic                      same_line;
    logic                      same_set;

    // Back-invalidate entries
    logic [ENTRIES-1:0]        entry_live;
    logic [ENTRIES-1:0][45:0]  entry_line;
    logic [ENTRIES-1:0]        entry_tracked;
    logic [ENTRIES-1:0][3:0]   entry_way;
    logic [ENTRIES-1:0]        entry_complete;
    logic                      first_free;
    logic [3:0]                first_index;
    logic                      second_free;
    logic [3:0]                second_index;
    logic                      retired;
    logic                      last_allocate;
    logic [3:0]                last_allocate_index;
    logic [45:0]               last_allocate_line;
    logic [15:0]               last_allocate_holders;
    logic                      last_tie;
    logic [3:0]                last_tie_index;
    logic                      last_release;
    logic [3:0]                last_release_index;
    logic [3:0]                tie_entry;
    logic [ENTRIES-1:0]        hold;
    logic                      scan_capture;
    track_t [WAYS-1:0]         scan_entry;
    logic                      walk_result;
    logic                      walk_retry;
    logic                      walk_request;
    slot_t                     walk_slot;
    logic                      walking;
    logic                      reassign_done;

    // Queue
    logic                      enqueue;
    logic                      enqueue_undecided;
    logic                      head_leave;
    logic                      head_decide;
    logic                      head_was_undecided;
    logic [511:0]              head_data;
    logic [63:0]               head_mask;
    logic                      head_request;
    slot_t                     head_slot;
    logic                      undecided_waiting;
    logic [5:0]                queue_tail;
    logic [6:0]                queue_head_position;
    logic [6:0]                queue_tail_next;
    logic [6:0]                queue_count;
    logic [2:0]                mask_free;
    logic [3:0]                mask_count;
    logic                      queue_empty;

    // Egress and responses
    logic [9:0]                issued;
    logic                      fence_hold;
    logic [4:0]                crossbar_credits;
    logic [3:0]                local_count;
    logic                      fabric_request;
    slot_t                     fabric_slot;
    logic                      fabric_busy;
    fabric_t                   fabric;
    logic [15:0]               fabric_tag;
    logic [511:0]              fabric_data;

    assign scan_out = 32'd0;

    // Synchronize the core reset
    reset_sync core_reset_sync (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .reset     (core_reset)
    );

    // Clear the tracker after a core reset and after MBIST
    assign clear_last = clear_set == 7'd127;
    assign clear_next = run_done_pulse | (clear_active & !clear_last);

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            clear_active <= 1'b1;
            clear_set <= 7'd0;
            link_up <= 1'b0;
        end else begin
            clear_active <= clear_next;
            clear_set <= clear_active ? clear_set + 7'd1 : 7'd0;
            if (clear_active && clear_last) begin
                link_up <= 1'b1;
            end
        end
    end

    assign ltx_up = link_up;
    assign xrq_up = link_up;

    // Close the ports for MBIST and the clear; write-backs and BIRsps run until the block is idle
    assign core_idle = queue_empty & !(|entry_live) & !r0_valid & !inserted_valid & !s1_valid & !s2_valid
                     & !stage3_valid & !stage4_valid & !fabric_busy & !walking;
    assign quiesce = hold_ingress & core_idle;
    assign open_any = !clear_next & !hold_ingress & !mbist_active & !run_done_pulse;
    assign open_write_back = !clear_next & !quiesce & !mbist_active & !run_done_pulse;
    assign blocked = core_reset | clear_active | mbist_active | run_done_pulse;

    // TAP and MBIST
    test_clock_mux tap_clock_mux (
        .tck       (tck),
        .core_clk  (core_clk),
        .test_mode (test_mode),
        .clk_out   (tap_clk)
    );

    tap_controller tap (
        .tck                      (tap_clk),
        .tms                      (tms),
        .tdi                      (tdi),
        .tdo                      (tdo),
        .tdo_en                   (tdo_en),
        .in_reset                 (tap_reset_tck),
        .mbist_start              (start_tck),
        .mbist_select             (select_tck),
        .mbist_done_sync          (mbist_done),
        .mbist_fail               (mbist_fail_mask),
        .mbist_first_fail_address (mbist_first_fail)
    );

    // Keep the synchronizer running through a core reset so a start left high is no edge
    sync_2ff start_sync (
        .clk      (core_clk),
        .reset    (1'b0),
        .data_in  (start_tck),
        .data_out (start_core)
    );

    sync_2ff tap_reset_sync (
        .clk      (core_clk),
        .reset    (1'b0),
        .data_in  (tap_reset_tck),
        .data_out (tap_reset_core)
    );

    mbist_controller mbist (
        .clk                (core_clk),
        .reset              (core_reset),
        .start_level        (start_core),
        .tap_reset          (tap_reset_core),
        .select             (select_tck),
        .queues_idle        (core_idle),
        .hold_ingress       (hold_ingress),
        .run_done_pulse     (run_done_pulse),
        .done               (mbist_done),
        .fail               (mbist_fail_mask),
        .first_fail_address (mbist_first_fail),
        .mbist_active       (mbist_active),
        .mbist_select       (mbist_select),
        .mbist_clear        (mbist_clear),
        .mbist_valid        (mbist_valid),
        .mbist_write        (mbist_write),
        .mbist_address      (mbist_address),
        .mbist_value        (mbist_value),
        .macro_fail         (macro_fail),
        .macro_fail_address (macro_fail_address)
    );

    // Map the tracker ways onto select bits 0 to 7; ways past 8 share bit 7
    always_comb begin
        way_fail = 8'd0;
        way_fail_address = 56'd0;
        for (int way = WAYS - 1; way >= 0; way--) begin
            tracker_select[way] = mbist_select[(way < 8) ? way : 7];
            if (tracker_fail[way]) begin
                way_fail[(way < 8) ? way : 7] = 1'b1;
                way_fail_address[((way < 8) ? way : 7)*7 +: 7] = tracker_fail_address[way*7 +: 7];
            end
        end
    end

    assign macro_fail = {queue_fail, way_fail};
    assign macro_fail_address = {queue_fail_address, way_fail_address};

    // C0: ingress register
    assign s1_partial = s1_valid & (s1_slot.kind == SLOT_REQUEST) & (s1_slot.request.opcode == OP_MEM_WR_PTL);
    assign s2_partial = s2_valid & (s2_slot.kind == SLOT_REQUEST) & (s2_slot.request.opcode == OP_MEM_WR_PTL);

    ingress ingress (
        .clk              (core_clk),
        .scan_en          (scan_en),
        .reset            (core_reset),
        .lrx_valid        (lrx_valid),
        .lrx_hdr          (lrx_hdr),
        .lrx_data         (lrx_data),
        .lrx_ready        (lrx_ready),
        .lrx_wb_ready     (lrx_wb_ready),
        .open_any         (open_any & !fence_hold),
        .open_write_back  (open_write_back & !fence_hold),
        .bubble           (bubble),
        .inserted_valid   (inserted_valid),
        .stage1_valid     (s1_valid),
        .stage2_valid     (s2_valid),
        .stage3_valid     (stage3_valid),
        .stage4_valid     (stage4_valid),
        .stage1_partial   (s1_partial),
        .stage2_partial   (s2_partial),
        .crossbar_credits (crossbar_credits),
        .queue_count      (queue_count),
        .local_count      (local_count),
        .mask_count       (mask_count),
        .room             (room),
        .bubble_now       (bubble_now),
        .r0_valid         (r0_valid),
        .r0_request       (r0_request),
        .r0_windows       (r0_windows),
        .r0_data          (r0_data)
    );

    // Present C0 as a request slot, whose kind is zero
    always_comb begin
        r0_slot = '0;
        r0_slot.request = r0_request;
    end

    assign no_transfer = !lrx_valid | (!lrx_ready & !lrx_wb_ready);
    assign c1_valid = r0_valid | inserted_valid;
    assign c1_slot = inserted_valid ? inserted_slot : r0_slot;

    // C1: decode, tracker read and decoder write
    assign decoder_write = c1_valid & (c1_slot.kind == SLOT_FABRIC) & !c1_slot.phase & (fabric.kind == FABRIC_DECODER);

    address_decoder address_decoder (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .reset           (core_reset),
        .lookup          (c1_valid),
        .inserted        (inserted_valid),
        .request_windows  (r0_windows),
        .inserted_windows (inserted_windows),
        .use_stored      (inserted_slot.kind == SLOT_HEAD),
        .stored_index    (inserted_slot.decoder_index),
        .stored_count    (inserted_slot.decoder_count),
        .queue_head      (queue_head_position),
        .queue_tail_next (queue_tail_next),
        .fabric_slot     (inserted_slot.kind == SLOT_FABRIC),
        .decode          (s1_decode),
        .granule_copies  (s1_granule),
        .write           (decoder_write),
        .fabric          (fabric)
    );

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
        end else begin
            s1_valid <= c1_valid;
            s2_valid <= s1_valid;
        end
    end

    pipeline_stage #(.WIDTH($bits(slot_t))) slot_stage1 (
        .clk      (core_clk),
        .scan_en  (scan_en),
        .enable   (c1_valid),
        .data_in  (c1_slot),
        .data_out (s1_slot)
    );

    pipeline_stage #(.WIDTH(512)) data_stage1 (
        .clk      (core_clk),
        .scan_en  (scan_en),
        .enable   (r0_valid),
        .data_in  (r0_data),
        .data_out (s1_data)
    );

    // C2: ownership, tag compare and hazard compare
    assign s1_fabric = s1_slot.kind == SLOT_FABRIC;
    assign owner_write = s1_valid & s1_fabric & (fabric.kind == FABRIC_OWNER);

    ownership_table ownership_table (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .reset         (core_reset),
        .check         (s1_valid),
        .granule       (s1_granule),
        .load          (c1_valid),
        .next_host     (c1_slot.request.host),
        .next_write_back (c1_slot.request.opcode == OP_MEM_WR),
        .allowed       (allowed),
        .leaving_now   (leaving),
        .had_owner     (had_owner),
        .write         (owner_write),
        .complete      (s1_slot.phase),
        .write_granule (fabric.granule),
        .new_owner     (fabric.owner),
        .new_valid     (fabric.owner_valid)
    );

    snoop_tracker #(.WAYS(WAYS)) snoop_tracker (
        .clk                (core_clk),
        .scan_en            (scan_en),
        .read               (c1_valid),
        .read_set           (c1_slot.request.line[6:0]),
        .lookup             (s1_valid),
        .lookup_set         (s1_slot.request.line[6:0]),
        .lookup_tag         (s1_slot.request.line[45:7]),
        .way_entry          (way_entry),
        .way_hit            (way_hit),
        .pointer            (victim_pointer),
        .reset              (core_reset),
        .write              (last_write),
        .write_set          (last_set),
        .write_way          (last_way),
        .write_entry        (last_entry),
        .pointer_write      (last_pointer),
        .pointer_value      (last_pointer_value),
        .clear              (clear_active),
        .clear_set          (clear_set),
        .mbist_active       (mbist_active),
        .mbist_select       (tracker_select),
        .mbist_clear        (mbist_clear),
        .mbist_valid        (mbist_valid),
        .mbist_write        (mbist_write),
        .mbist_address      (mbist_address),
        .mbist_value        (mbist_value),
        .mbist_fail         (tracker_fail),
        .mbist_fail_address (tracker_fail_address)
    );

    hazard_check #(.WAYS(WAYS)) hazard_check (
        .clk            (core_clk),
        .scan_en        (scan_en),
        .lookup         (s1_valid),
        .line           (s1_slot.request.line),
        .ahead_valid    (s2_valid),
        .ahead_line     (s2_slot.request.line),
        .entry_live     (entry_live),
        .entry_line     (entry_line),
        .entry_tracked  (entry_tracked),
        .entry_way      (entry_way),
        .allocate       (last_allocate),
        .allocate_index (last_allocate_index),
        .allocate_line  (last_allocate_line),
        .write          (last_write),
        .write_set      (last_set),
        .write_way      (last_way),
        .write_live     (last_live),
        .match_now      (match_now),
        .match          (match),
        .way_live       (way_live),
        .same_line      (same_line),
        .same_set       (same_set)
    );

    // Add the low half of the device address in C2 and the high half in C3
    assign c2_device_low = {1'b0, s1_slot.request.line[33:22]} + {1'b0, s1_decode.device_bias[11:0]};

    pipeline_stage #(.WIDTH($bits(slot_t) + $bits(decode_t) + 13)) slot_stage2 (
        .clk      (core_clk),
        .scan_en  (scan_en),
        .enable   (s1_valid),
        .data_in  ({s1_slot, s1_decode, c2_device_low}),
        .data_out ({s2_slot, s2_decode, s2_device_low})
    );

    pipeline_stage #(.WIDTH(512)) data_stage2 (
        .clk      (core_clk),
        .scan_en  (scan_en),
        .enable   (s1_valid),
        .data_in  (s1_data),
        .data_out (s2_data)
    );

    // C3: decision and tracker write
    decision #(.WAYS(WAYS)) decision (
        .clk                   (core_clk),
        .reset                 (core_reset),
        .valid                 (s2_valid),
        .slot                  (s2_slot),
        .decode                (s2_decode),
        .allowed               (allowed),
        .leaving               (leaving),
        .had_owner             (had_owner),
        .fabric                (fabric),
        .way_entry             (way_entry),
        .way_hit               (way_hit),
        .pointer               (victim_pointer),
        .match                 (match),
        .way_live              (way_live),
        .same_line             (same_line),
        .same_set              (same_set),
        .undecided_waiting     (undecided_waiting),
        .queue_tail            (queue_tail),
        .mask_free             (mask_free),
        .first_free            (first_free),
        .first_index           (first_index),
        .second_free           (second_free),
        .second_index          (second_index),
        .last_write            (last_write),
        .last_set              (last_set),
        .last_way              (last_way),
        .last_way_index        (last_way_index),
        .last_entry            (last_entry),
        .last_live             (last_live),
        .last_pointer          (last_pointer),
        .last_pointer_value    (last_pointer_value),
        .last_allocate         (last_allocate),
        .last_allocate_index   (last_allocate_index),
        .last_allocate_line    (last_allocate_line),
        .last_allocate_holders (last_allocate_holders),
        .last_tie              (last_tie),
        .last_tie_index        (last_tie_index),
        .last_release          (last_release),
        .last_release_index    (last_release_index),
        .tie_entry             (tie_entry),
        .hold                  (hold),
        .enqueue               (enqueue),
        .enqueue_undecided     (enqueue_undecided),
        .head_leave            (head_leave),
        .head_decide           (head_decide),
        .head_was_undecided    (head_was_undecided),
        .scan_capture          (scan_capture),
        .scan_entry            (scan_entry),
        .walk_result           (walk_result),
        .walk_retry            (walk_retry),
        .stage3_valid          (stage3_valid),
        .outcome               (outcome)
    );

    assign c3_device_line = {s2_slot.request.line[45:34] + s2_decode.device_bias[23:12] + 12'(s2_device_low[12]),
                             s2_device_low[11:0], s2_slot.request.line[21:0]};

    pipeline_stage #(.WIDTH($bits(slot_t) + 46 + 4 + 4 + 4)) slot_stage3 (
        .clk      (core_clk),
        .scan_en  (scan_en),
        .enable   (s2_valid),
        .data_in  ({s2_slot, c3_device_line, s2_decode.target, s2_decode.index, s2_decode.count}),
        .data_out ({s3_slot, s3_device_line, s3_target, s3_decoder_index, s3_decoder_count})
    );

    pipeline_stage #(.WIDTH(512)) data_stage3 (
        .clk      (core_clk),
        .scan_en  (scan_en),
        .enable   (s2_valid),
        .data_in  (s2_data),
        .data_out (s3_data)
    );

    bi_engine #(.WAYS(WAYS)) bi_engine (
        .clk              (core_clk),
        .scan_en          (scan_en),
        .reset            (core_reset),
        .link_up          (link_up),
        .entry_live       (entry_live),
        .entry_line       (entry_line),
        .entry_tracked    (entry_tracked),
        .entry_way        (entry_way),
        .entry_complete   (entry_complete),
        .first_free       (first_free),
        .first_index      (first_index),
        .second_free      (second_free),
        .second_index     (second_index),
        .retired          (retired),
        .allocate         (last_allocate),
        .allocate_index   (last_allocate_index),
        .allocate_line    (last_allocate_line),
        .allocate_holders (last_allocate_holders),
        .tie              (last_tie),
        .tie_entry        (last_tie_index),
        .release_entry    (last_release),
        .release_index    (last_release_index),
        .hold_compare     (match_now),
        .hold_decision    (hold),
        .track_clear      (last_write),
        .track_set_index  (last_set),
        .track_way        (last_way_index),
        .track_set        (last_live),
        .track_index      (last_tie_index),
        .bis_valid        (bis_valid),
        .bis_hdr          (bis_hdr),
        .bis_credit       (bis_credit),
        .bir_valid        (bir_valid),
        .bir_hdr          (bir_hdr),
        .bir_open         (open_write_back),
        .bir_ready        (bir_ready),
        .walk_start       (stage3_valid & outcome.walk_start),
        .scan_capture     (scan_capture),
        .scan_entry       (scan_entry),
        .walk_result      (walk_result),
        .walk_retry       (walk_retry),
        .walk_grant       (walk_grant),
        .walk_request     (walk_request),
        .walk_slot        (walk_slot),
        .walking          (walking),
        .reassign_done    (reassign_done)
    );

    order_queue order_queue (
        .clk                 (core_clk),
        .scan_en             (scan_en),
        .reset               (core_reset),
        .decide_valid        (s2_valid),
        .decide_slot         (s2_slot),
        .decide_data         (s2_data),
        .decide_decode       (s2_decode),
        .enqueue             (enqueue),
        .enqueue_undecided   (enqueue_undecided),
        .head_leave          (head_leave),
        .head_decide         (head_decide),
        .head_was_undecided  (head_was_undecided),
        .decide_entry        (tie_entry),
        .issue_valid         (stage3_valid),
        .issue_slot          (s3_slot),
        .issue_outcome       (outcome),
        .issue_decoder_index (s3_decoder_index),
        .issue_decoder_count (s3_decoder_count),
        .head_data           (head_data),
        .head_mask           (head_mask),
        .entry_complete      (entry_complete),
        .retired             (retired),
        .head_request        (head_request),
        .head_slot           (head_slot),
        .head_grant          (head_grant),
        .undecided_waiting   (undecided_waiting),
        .tail                (queue_tail),
        .head_position       (queue_head_position),
        .tail_next           (queue_tail_next),
        .count               (queue_count),
        .mask_free           (mask_free),
        .mask_count          (mask_count),
        .empty               (queue_empty),
        .mbist_active        (mbist_active),
        .mbist_select        (mbist_select[11:8]),
        .mbist_clear         (mbist_clear),
        .mbist_valid         (mbist_valid),
        .mbist_write         (mbist_write),
        .mbist_address       (mbist_address),
        .mbist_value         (mbist_value),
        .mbist_fail          (queue_fail),
        .mbist_fail_address  (queue_fail_address)
    );

    // C4 and C5: issue and crossbar egress
    egress egress (
        .clk               (core_clk),
        .scan_en           (scan_en),
        .reset             (core_reset),
        .link_up           (link_up),
        .issue_valid       (stage3_valid),
        .issue_slot        (s3_slot),
        .issue_outcome     (outcome),
        .issue_data        (s3_data),
        .issue_device_line (s3_device_line),
        .issue_target      (s3_target),
        .head_data         (head_data),
        .head_mask         (head_mask),
        .fabric_tag        (fabric_tag),
        .fabric_data       (fabric_data),
        .stage4_valid      (stage4_valid),
        .issued            (issued),
        .xrq_valid         (xrq_valid),
        .xrq_hdr           (xrq_hdr),
        .xrq_data          (xrq_data),
        .xrq_credit        (xrq_credit),
        .credits           (crossbar_credits),
        .no_transfer       (no_transfer),
        .room              (room),
        .bubble_now        (bubble_now),
        .blocked           (blocked),
        .head_request      (head_request & !fence_hold),
        .head_slot         (head_slot),
        .fabric_request    (fabric_request),
        .fabric_slot       (fabric_slot),
        .walk_request      (walk_request),
        .walk_slot         (walk_slot),
        .inserted_valid    (inserted_valid),
        .inserted_slot     (inserted_slot),
        .inserted_windows  (inserted_windows),
        .head_grant        (head_grant),
        .fabric_grant      (fabric_grant),
        .walk_grant        (walk_grant),
        .bubble            (bubble)
    );

    response_path response_path (
        .clk            (core_clk),
        .scan_en        (scan_en),
        .reset          (core_reset),
        .link_up        (link_up),
        .xrs_valid      (xrs_valid),
        .xrs_hdr        (xrs_hdr),
        .xrs_data       (xrs_data),
        .xrs_credit     (xrs_credit),
        .ltx_valid      (ltx_valid),
        .ltx_hdr        (ltx_hdr),
        .ltx_data       (ltx_data),
        .ltx_credit     (ltx_credit),
        .issue_valid    (stage3_valid),
        .issue_slot     (s3_slot),
        .issue_outcome  (outcome),
        .issued         (issued),
        .local_count    (local_count),
        .fence_hold     (fence_hold),
        .fabric_hold    (hold_ingress),
        .fabric_request (fabric_request),
        .fabric_slot    (fabric_slot),
        .fabric_grant   (fabric_grant),
        .reassign_done  (reassign_done),
        .fabric_busy    (fabric_busy),
        .fabric         (fabric),
        .fabric_tag     (fabric_tag),
        .fabric_data    (fabric_data)
    );

endmodule
