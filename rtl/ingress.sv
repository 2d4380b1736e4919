// Request ingress and admission

module ingress
    import psp_pkg::*;
(
    input  logic           clk,
    input  logic           scan_en,
    input  logic           reset,

    input  logic           lrx_valid,
    input  logic [155:0]   lrx_hdr,
    input  logic [511:0]   lrx_data,
    output logic           lrx_ready,
    output logic           lrx_wb_ready,

    input  logic           open_any,
    input  logic           open_write_back,
    input  logic           bubble,
    input  logic           inserted_valid,
    input  logic           stage1_valid,
    input  logic           stage2_valid,
    input  logic           stage3_valid,
    input  logic           stage4_valid,
    input  logic           stage1_partial,
    input  logic           stage2_partial,
    input  logic [4:0]     crossbar_credits,
    input  logic [6:0]     queue_count,
    input  logic [3:0]     local_count,
    input  logic [3:0]     mask_count,

    output logic           room,
    output logic           bubble_now,
    output logic           r0_valid,
    output request_t       r0_request,
    output logic [3:0][23:0] r0_windows,
    output logic [511:0]   r0_data
);

    request_t     presented;
    logic         transfer;
    logic         write_back;
    logic [3:0]   queue_need;
    logic [3:0]   pending;
    logic [3:0]   credit_need;
    logic [3:0]   mask_need;
    logic         room_write_back;
    logic         room_any;
    logic         r0_partial;
    logic         data_capture;

    assign presented = request_t'(lrx_hdr);
    assign write_back = (presented.opcode == OP_MEM_WR) | (presented.opcode == OP_BI_CONFLICT);
    assign transfer = lrx_valid & (lrx_ready | (lrx_wb_ready & write_back));

    // Capture the transfer
    always_ff @(posedge clk) begin
        if (reset) begin
            r0_valid <= 1'b0;
        end else begin
            r0_valid <= transfer;
        end
    end

    pipeline_stage #(.WIDTH(156)) header_stage (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (transfer),
        .data_in  (lrx_hdr),
        .data_out (r0_request)
    );

    // Keep four copies of the window, one for each group of four decoders
    // The link pins leave time for the extra loads, and the copies cut the spread of each window bit in C1.
    pipeline_stage #(.WIDTH(96)) window_stage (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (transfer),
        .data_in  ({4{lrx_hdr[72:49]}}),
        .data_out (r0_windows)
    );

    // Capture data whenever a transfer can happen
    // C1 reads the data only in the cycle after a transfer, so a capture without one is harmless. The
    // gate's enable then skips the opcode decode, which left it 3.3 ps short at SS (run signoff_11).
    assign data_capture = lrx_valid & (lrx_ready | lrx_wb_ready);

    pipeline_stage #(.WIDTH(512)) data_stage (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (data_capture),
        .data_in  (lrx_data),
        .data_out (r0_data)
    );

    // Reserve for every slot in C0 to C3, the current transfer and the next one
    // The current transfer is bounded by the registered readies and the current insert by room, since the
    // transfer itself comes from the pins too late. Only requests take a queue slot, so the queue counts
    // C0 alone where the others count the inserted slot as well.
    assign r0_partial = r0_valid & (r0_request.opcode == OP_MEM_WR_PTL);
    assign queue_need = 4'd1 + 4'(lrx_ready) + 4'(r0_valid) + 4'(stage1_valid) + 4'(stage2_valid) + 4'(stage3_valid);
    assign pending = 4'd1 + 4'(room) + 4'(r0_valid | inserted_valid) + 4'(stage1_valid) + 4'(stage2_valid)
                   + 4'(stage3_valid);
    assign credit_need = pending + 4'(stage4_valid);
    assign mask_need = 4'd2 + 4'(r0_partial) + 4'(stage1_partial) + 4'(stage2_partial);

    assign room_write_back = (crossbar_credits >= 5'(credit_need))
                           & ((4'(LOCAL_SLOTS) - local_count) >= pending);
    assign room_any = room_write_back
                    & ((7'(QUEUE_DEPTH) - queue_count) >= 7'(queue_need))
                    & ((4'(MASK_SLOTS) - mask_count) >= mask_need);

    // Register both readies
    always_ff @(posedge clk) begin
        if (reset) begin
            lrx_ready <= 1'b0;
            lrx_wb_ready <= 1'b0;
            room <= 1'b0;
            bubble_now <= 1'b0;
        end else begin
            lrx_ready <= open_any & !bubble & room_any;
            lrx_wb_ready <= open_write_back & !bubble & room_write_back;
            room <= room_write_back;
            bubble_now <= bubble;
        end
    end

endmodule
