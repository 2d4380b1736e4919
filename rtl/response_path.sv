// Crossbar responses, local responses and fabric-manager packets

module response_path
    import psp_pkg::*;
(
    input  logic          clk,
    input  logic          scan_en,
    input  logic          reset,
    input  logic          link_up,

    input  logic          xrs_valid,
    input  logic [35:0]   xrs_hdr,
    input  logic [511:0]  xrs_data,
    output logic          xrs_credit,

    output logic          ltx_valid,
    output logic [31:0]   ltx_hdr,
    output logic [511:0]  ltx_data,
    input  logic          ltx_credit,

    input  logic          issue_valid,
    input  slot_t         issue_slot,
    input  outcome_t      issue_outcome,
    input  logic [9:0]    issued,
    output logic [3:0]    local_count,
    output logic          fence_hold,

    input  logic          fabric_hold,
    output logic          fabric_request,
    output slot_t         fabric_slot,
    input  logic          fabric_grant,
    input  logic          reassign_done,
    output logic          fabric_busy,
    output fabric_t       fabric,
    output logic [15:0]   fabric_tag,
    output logic [511:0]  fabric_data
);

    typedef enum logic [2:0] {
        FABRIC_IDLE,
        FABRIC_HELD,
        FABRIC_RUN,
        FABRIC_WALK,
        FABRIC_COMPLETE
    } fabric_state_t;

    typedef struct packed {
        logic        read;
        logic        conflict;
        logic [3:0]  host;
        logic [15:0] tag;
    } local_t;

    localparam int DATA_LANES = 16;
    localparam int LANE_BITS = 512 / DATA_LANES;

    logic [35:0]          buffer_header [RECEIVE_SLOTS];
    logic [511:0]         buffer_data [RECEIVE_SLOTS];
    logic [1:0]           write_pointer;
    logic [1:0]           read_pointer;
    logic [1:0]           header_pointer;
    logic [2:0]           buffer_count;
    logic [1:0]           write_pointer_next;
    logic [1:0]           read_pointer_next;
    logic [2:0]           buffer_count_next;
    logic [RECEIVE_SLOTS-1:0] slot_open;
    logic [RECEIVE_SLOTS-1:0] slot_load;
    logic [RECEIVE_SLOTS-1:0] slot_packet;
    logic [2:0]           buffer_left;
    logic                 arrival_packet;
    logic [35:0]          head_header;
    logic [511:0]         head_data;
    logic                 head_packet;
    logic                 head_response;
    logic                 head_packet_next;
    logic                 head_response_next;
    logic                 take_packet;
    logic                 pop;

    local_t               locals [LOCAL_SLOTS];
    logic [2:0]           local_write;
    logic [2:0]           local_read;
    local_t               local_head;
    local_t               local_head_next;
    local_t               local_new;
    local_t               keep_entry;
    local_t               pop_entry;
    logic                 local_push;
    logic                 local_ready;
    logic                 local_ready_next;
    logic                 keep_ready;
    logic                 keep_ready_sent;
    logic                 pop_ready;
    logic [9:0]           sent;
    logic [9:0]           outstanding;
    logic                 drained;
    logic                 drained_sent;
    logic [3:0]           waiting_acks;
    logic [3:0]           waiting_acks_next;

    logic [3:0]           ltx_count;
    logic                 ltx_open;
    logic                 ltx_open_next;
    logic                 ltx_open_credit;
    logic                 ltx_open_none;
    logic                 send_response;
    logic                 send_local;
    logic                 send;
    logic                 last_local;
    logic                 last_local_next;
    logic                 load_with_response;
    logic                 load_without_response;
    logic                 data_load;
    logic                 data_zero;
    logic [31:0]          local_header;
    logic                 stage_valid;
    logic [31:0]          stage_header;
    logic [511:0]         stage_data;
    logic                 stage_clk;
    logic                 output_load;
    logic                 data_clk;

    fabric_state_t        fabric_state;
    logic                 fabric_phase;
    logic                 fabric_settled;
    logic                 fabric_clk;
    logic                 fabric_done;

    // Fill the receive buffer straight from the pins
    // The slot under the write pointer loads in every cycle while the buffer has room, whether or not
    // xrs_valid is high, because a gate enable that waited for the pin would arrive after the gate's early
    // clock. A free slot holds nothing that is read, and a slot that holds a response never loads.
    for (genvar slot = 0; slot < RECEIVE_SLOTS; slot++) begin : g_buffer
        logic         slot_clk;
        logic [35:0]  held_header;
        logic [511:0] held_data;

        assign slot_load[slot] = slot_open[slot] & link_up;

        clock_gate gate (
            .clk       (clk),
            .enable    (slot_load[slot]),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            held_header <= xrs_hdr;
            held_data <= xrs_data;
        end

        assign buffer_header[slot] = held_header;
        assign buffer_data[slot] = held_data;
    end

    // Read the head slot through copies of the read pointer
    // A single pointer register drove the 1,024 data mux selects over long buffered nets and missed setup
    // by 380 ps on routed wires. Each copy loads with the pointer and serves the muxes of one lane, or the
    // header, so the placer can put it among them.
    always_ff @(posedge clk) begin
        header_pointer <= read_pointer_next;
    end

    assign head_header = buffer_header[header_pointer];

    for (genvar lane = 0; lane < DATA_LANES; lane++) begin : g_lane
        logic [1:0] lane_pointer;

        always_ff @(posedge clk) begin
            lane_pointer <= read_pointer_next;
        end

        assign head_data[lane*LANE_BITS +: LANE_BITS] = buffer_data[lane_pointer][lane*LANE_BITS +: LANE_BITS];
    end

    // A packet leaves the buffer at once, taken if none is outstanding, else dropped
    assign take_packet = head_packet & (fabric_state == FABRIC_IDLE);
    assign pop = head_packet | send_response;

    // Step the buffer pointers
    always_comb begin
        if (reset || !link_up) begin
            write_pointer_next = 2'd0;
            read_pointer_next = 2'd0;
            buffer_count_next = 3'd0;
        end else begin
            write_pointer_next = write_pointer + 2'(xrs_valid);
            read_pointer_next = read_pointer + 2'(pop);
            buffer_count_next = buffer_count + 3'(xrs_valid) - 3'(pop);
        end
    end

    always_ff @(posedge clk) begin
        write_pointer <= write_pointer_next;
        read_pointer <= read_pointer_next;
        buffer_count <= buffer_count_next;
        xrs_credit <= !reset & link_up & pop;
    end

    // Open the next write slot and classify the next head one cycle ahead
    // The slot gates and the ltx_ choice then start from these registers alone. The next head is a held
    // slot while any is left after this cycle's pop, else the response arriving on the pins.
    for (genvar slot = 0; slot < RECEIVE_SLOTS; slot++) begin : g_slot_packet
        assign slot_packet[slot] = buffer_header[slot][3:0] == OP_FABRIC;
    end

    assign buffer_left = buffer_count - 3'(pop);
    assign arrival_packet = xrs_hdr[3:0] == OP_FABRIC;

    always_comb begin
        if (reset || !link_up) begin
            head_packet_next = 1'b0;
            head_response_next = 1'b0;
        end else if (buffer_left != 3'd0) begin
            head_packet_next = slot_packet[read_pointer_next];
            head_response_next = !slot_packet[read_pointer_next];
        end else begin
            head_packet_next = xrs_valid & arrival_packet;
            head_response_next = xrs_valid & !arrival_packet;
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < RECEIVE_SLOTS; slot++) begin
            slot_open[slot] <= (write_pointer_next == 2'(slot)) & (buffer_count_next < 3'(RECEIVE_SLOTS));
        end
        head_packet <= head_packet_next;
        head_response <= head_response_next;
    end

    // Queue local responses in C4
    assign local_push = issue_valid & issue_outcome.local_response;

    assign local_new.read = issue_slot.request.opcode == OP_MEM_RD;
    assign local_new.conflict = !issue_outcome.poisoned;
    assign local_new.host = issue_slot.request.host;
    assign local_new.tag = issue_slot.request.tag;

    for (genvar slot = 0; slot < LOCAL_SLOTS; slot++) begin : g_local
        always_ff @(posedge clk) begin
            if (local_push && local_write == 3'(slot)) begin
                locals[slot] <= local_new;
            end
        end
    end

    // Keep the head of the local responses and its readiness in registers, so the ltx_ choice starts from flops
    // Every outcome of this cycle's send is prepared from registers and the send only picks one.
    assign keep_entry = (local_count == 4'd0) ? local_new : local_head;
    assign pop_entry = (local_count == 4'd1) ? local_new : locals[local_read + 3'd1];

    // Hold a BIConflictAck until no crossbar request is outstanding
    // The fence hold stops new issue while one waits, so the count comes level after every request issued
    // ahead of it has been answered, in any response order. A request issued in this cycle came after
    // every waiting acknowledgement.
    assign outstanding = issued - sent;
    assign drained = issued == sent;
    assign drained_sent = issued == sent + 10'd1;
    assign keep_ready = ((local_count != 4'd0) | local_push) & (!keep_entry.conflict | drained);
    assign keep_ready_sent = ((local_count != 4'd0) | local_push) & (!keep_entry.conflict | drained_sent);
    assign pop_ready = ((local_count > 4'd1) | local_push) & (!pop_entry.conflict | drained);

    assign local_head_next = send_local ? pop_entry : keep_entry;
    assign local_ready_next = !reset & (send_local ? pop_ready : (send_response ? keep_ready_sent : keep_ready));

    always_ff @(posedge clk) begin
        local_head <= local_head_next;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            local_write <= 3'd0;
            local_read <= 3'd0;
            local_count <= 4'd0;
            sent <= 10'd0;
        end else begin
            if (local_push) begin
                local_write <= local_write + 3'd1;
            end
            if (send_local) begin
                local_read <= local_read + 3'd1;
            end
            local_count <= local_count + 4'(local_push) - 4'(send_local);
            // A response with nothing outstanding is forwarded but not counted
            if (send_response && !drained) begin
                sent <= sent + 10'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        local_ready <= local_ready_next;
    end

    // Fence hold while an acknowledgement waits or the count nears its wrap
    assign waiting_acks_next = waiting_acks + 4'(local_push & local_new.conflict)
                             - 4'(send_local & local_head.conflict);

    always_ff @(posedge clk) begin
        if (reset) begin
            waiting_acks <= 4'd0;
            fence_hold <= 1'b0;
        end else begin
            waiting_acks <= waiting_acks_next;
            fence_hold <= (waiting_acks_next != 4'd0) | (outstanding >= 10'd1000);
        end
    end

    // Alternate between crossbar and local responses on ltx_
    assign send = ltx_open & link_up & (head_response | local_ready);
    assign send_local = send & local_ready & (last_local ? !head_response : 1'b1);
    assign send_response = send & !send_local;

    credit_counter #(.CREDITS(LTX_CREDITS)) ltx_credits (
        .clk           (clk),
        .reload        (reset | !link_up),
        .credit_return (ltx_credit),
        .credit_use    (send),
        .count         (ltx_count)
    );

    // Register the credit check, with ltx_credit chosen last
    assign ltx_open_credit = reset | !link_up | (ltx_count + 4'd1 - 4'(send) != 4'd0);
    assign ltx_open_none = reset | !link_up | (ltx_count - 4'(send) != 4'd0);
    assign ltx_open_next = ltx_credit ? ltx_open_credit : ltx_open_none;

    always_ff @(posedge clk) begin
        ltx_open <= ltx_open_next;
    end

    assign local_header = {local_head.read & !local_head.conflict, 2'b00, !local_head.conflict, local_head.host,
                           local_head.tag, 4'h0,
                           local_head.conflict ? RSP_BI_CONFLICT_ACK : (local_head.read ? RSP_MEM_DATA : RSP_CMP)};

    assign last_local_next = !reset & (send ? send_local : last_local);

    // Load the response stage at the end of the send cycle
    // The placer puts the stage beside the ltx_ registers, so the head select and the zero choice carry
    // the wire across the block in the send cycle. The credit is taken as the stage loads, and the stage
    // never holds a response for more than one cycle.
    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= send;
        end
        last_local <= last_local_next;
    end

    always_ff @(posedge clk) begin
        if (send) begin
            stage_header <= send_local ? local_header : head_header[31:0];
        end
    end

    // Decide the next cycle's data load from the next values of the send flags
    // This is the choice above without link_up, which the gate adds as it is. A held head response loads
    // unless a local response goes first and is no read, and without one only a local read loads. The
    // credit and head flags are taken last, since they wait for the pins.
    assign load_with_response = !local_ready_next | last_local_next | local_head_next.read;
    assign load_without_response = local_ready_next & local_head_next.read;

    always_ff @(posedge clk) begin
        data_load <= ltx_open_next & (head_response_next ? load_with_response : load_without_response);
    end

    // Register the data's zero choice the same way
    // It equals send_local in every cycle that the stage gate opens, where link_up is high, and spares the
    // 512 data muxes a select that waits for the send logic.
    always_ff @(posedge clk) begin
        data_zero <= ltx_open_next & local_ready_next & (!last_local_next | !head_response_next);
    end

    clock_gate stage_gate (
        .clk       (clk),
        .enable    (data_load & link_up),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_data <= data_zero ? 512'd0 : head_data;
    end

    // Move the stage to the ltx_ registers one cycle later
    // A core reset is the only way that link_up falls, and it clears both valid bits at once.
    always_ff @(posedge clk) begin
        if (reset) begin
            ltx_valid <= 1'b0;
        end else begin
            ltx_valid <= stage_valid;
        end
        ltx_hdr <= stage_header;
        output_load <= data_load & link_up;
    end

    // Open the data gate from the stage gate's registered enable
    clock_gate data_gate (
        .clk       (clk),
        .enable    (output_load),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
        ltx_data <= stage_data;
    end

    // Hold the fabric-manager packet until its acknowledgement leaves C4
    clock_gate fabric_gate (
        .clk       (clk),
        .enable    (take_packet),
        .scan_en   (scan_en),
        .gated_clk (fabric_clk)
    );

    always_ff @(posedge fabric_clk) begin
        fabric_tag <= head_header[23:8];
        fabric_data <= head_data;
    end

    assign fabric = fabric_fields(fabric_data[116:0]);
    assign fabric_done = issue_valid & (issue_slot.kind == SLOT_FABRIC) & issue_outcome.fabric_ack;

    always_ff @(posedge clk) begin
        if (reset) begin
            fabric_state <= FABRIC_IDLE;
            fabric_phase <= 1'b0;
            fabric_settled <= 1'b0;
        end else begin
            fabric_settled <= fabric_state == FABRIC_HELD;
            case (fabric_state)
                FABRIC_IDLE: begin
                    fabric_phase <= 1'b0;
                    if (take_packet) begin
                        fabric_state <= FABRIC_HELD;
                    end
                end
                FABRIC_HELD, FABRIC_COMPLETE: begin
                    if (fabric_grant) begin
                        fabric_state <= FABRIC_RUN;
                    end
                end
                FABRIC_RUN: begin
                    if (fabric_done) begin
                        fabric_state <= FABRIC_IDLE;
                    end else if (issue_valid && issue_outcome.walk_start) begin
                        fabric_state <= FABRIC_WALK;
                    end
                end
                FABRIC_WALK: begin
                    if (reassign_done) begin
                        fabric_state <= FABRIC_COMPLETE;
                        fabric_phase <= 1'b1;
                    end
                end
                default: begin
                    fabric_state <= FABRIC_IDLE;
                end
            endcase
        end
    end

    // A new packet waits out an MBIST start, a walk already under way does not
    // It is offered from its second cycle in the holding register, when the decoders' biases are formed.
    assign fabric_request = ((fabric_state == FABRIC_HELD) & fabric_settled & !fabric_hold)
                          | (fabric_state == FABRIC_COMPLETE);
    assign fabric_busy = (fabric_state == FABRIC_RUN) | (fabric_state == FABRIC_WALK) | (fabric_state == FABRIC_COMPLETE);

    always_comb begin
        fabric_slot = '0;
        fabric_slot.kind = SLOT_FABRIC;
        fabric_slot.phase = fabric_phase;
    end

endmodule
