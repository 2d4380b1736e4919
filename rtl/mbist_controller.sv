// MBIST controller

module mbist_controller (
    input  logic        clk,
    input  logic        reset,

    input  logic        start_level,
    input  logic        tap_reset,
    input  logic [11:0] select,
    input  logic        queues_idle,
    output logic        hold_ingress,
    output logic        run_done_pulse,
    output logic        done,
    output logic [11:0] fail,
    output logic [6:0]  first_fail_address,

    output logic        mbist_active,
    output logic [11:0] mbist_select,
    output logic        mbist_clear,
    output logic        mbist_valid,
    output logic        mbist_write,
    output logic [6:0]  mbist_address,
    output logic        mbist_value,
    input  logic [11:0] macro_fail,
    input  logic [83:0] macro_fail_address
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT,
        RUN,
        FLUSH
    } state_t;

    // Require sixteen idle cycles so that requests already past the ingress
    // have made their tracker write before the macros change hands.
    localparam logic [3:0] IDLE_CYCLES = 4'd15;

    // Return the macros two cycles into the flush and restart the core nine
    // cycles later, after the last compare has reached the fail registers.
    localparam logic [3:0] ACTIVE_END = 4'd2;
    localparam logic [3:0] FLUSH_END = 4'd11;

    state_t      state;
    logic        armed;
    logic        start_previous;
    logic        start_edge;
    logic        abort;
    logic        run_begin;
    logic        finish;
    logic        aborted;
    logic        queues_idle_reg;
    logic [3:0]  wait_count;

    logic [2:0]  element;
    logic [6:0]  address;
    logic        phase;
    logic        two_operations;
    logic        descending;
    logic        last_operation;
    logic        last_address;
    logic        last_element;
    logic        step;

    logic [11:0] macro_fail_reg;
    logic        first_seen;
    logic        first_capture;
    logic [11:0] first_select;
    logic [11:0] lowest_fail;
    logic [6:0]  selected_address;

    // Detect a new start and a withdrawn one
    always_ff @(posedge clk) begin
        start_previous <= start_level;
        queues_idle_reg <= queues_idle;
    end

    // Take a start only once the TAP has been in Test-Logic-Reset since the core reset ended
    // The TAP has no reset pin, and on its way out of a power-up state it can load a start bit that
    // Test-Logic-Reset clears a few tck cycles later. A TAP still in Test-Logic-Reset at the release counts.
    always_ff @(posedge clk) begin
        if (tap_reset) begin
            armed <= 1'b1;
        end else if (reset) begin
            armed <= 1'b0;
        end
    end

    assign start_edge = (state == IDLE) & armed & start_level & !start_previous;
    assign abort = (state != IDLE) & !start_level;
    assign run_begin = (state == WAIT) & start_level & queues_idle_reg & (wait_count == IDLE_CYCLES);
    assign finish = (state == FLUSH) & (wait_count == FLUSH_END);

    // Sequence the run
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            wait_count <= 4'd0;
            aborted <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    wait_count <= 4'd0;
                    if (start_edge) begin
                        state <= WAIT;
                        aborted <= 1'b0;
                    end
                end
                WAIT: begin
                    if (abort) begin
                        state <= IDLE;
                    end else if (!queues_idle_reg) begin
                        wait_count <= 4'd0;
                    end else if (run_begin) begin
                        state <= RUN;
                        wait_count <= 4'd0;
                    end else begin
                        wait_count <= wait_count + 4'd1;
                    end
                end
                RUN: begin
                    if (abort) begin
                        state <= FLUSH;
                        aborted <= 1'b1;
                    end else if (last_element & last_address & last_operation) begin
                        state <= FLUSH;
                    end
                end
                FLUSH: begin
                    if (abort) begin
                        aborted <= 1'b1;
                    end
                    if (finish) begin
                        state <= IDLE;
                    end
                    wait_count <= wait_count + 4'd1;
                end
            endcase
        end
    end

    // Walk the March C- elements
    assign two_operations = (element != 3'd0) & (element != 3'd5);
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign last_operation = !two_operations | phase;
    assign last_address = descending ? (address == 7'd0) : (address == 7'd127);
    assign last_element = element == 3'd5;
    assign step = (state == RUN) & start_level;

    always_ff @(posedge clk) begin
        if (reset || start_edge) begin
            element <= 3'd0;
            address <= 7'd0;
            phase <= 1'b0;
        end else if (step) begin
            if (!last_operation) begin
                phase <= 1'b1;
            end else begin
                phase <= 1'b0;
                if (!last_address) begin
                    address <= descending ? address - 7'd1 : address + 7'd1;
                end else begin
                    element <= element + 3'd1;
                    address <= ((element == 3'd2) | (element == 3'd3)) ? 7'd127 : 7'd0;
                end
            end
        end
    end

    // Register the command for the macro row
    always_ff @(posedge clk) begin
        if (reset) begin
            mbist_valid <= 1'b0;
        end else begin
            mbist_valid <= step;
        end
    end

    always_ff @(posedge clk) begin
        mbist_write <= (element == 3'd0) | (two_operations & phase);
        mbist_value <= two_operations & (phase ^ ((element == 3'd2) | (element == 3'd4)));
        mbist_address <= address;
    end

    // Hand the macros to the test and back
    always_ff @(posedge clk) begin
        if (reset) begin
            mbist_active <= 1'b0;
            mbist_select <= 12'd0;
            mbist_clear <= 1'b1;
        end else begin
            mbist_clear <= start_edge;
            if (start_edge) begin
                mbist_select <= select;
            end
            if (run_begin) begin
                mbist_active <= 1'b1;
            end else if (state == FLUSH && wait_count == ACTIVE_END) begin
                mbist_active <= 1'b0;
            end
        end
    end

    // Hold the ingress and restart the core after the run
    always_ff @(posedge clk) begin
        if (reset) begin
            hold_ingress <= 1'b0;
            run_done_pulse <= 1'b0;
        end else begin
            run_done_pulse <= finish;
            if (start_edge) begin
                hold_ingress <= 1'b1;
            end else if ((state == WAIT && abort) || finish) begin
                hold_ingress <= 1'b0;
            end
        end
    end

    // Collect the macro results
    always_ff @(posedge clk) begin
        macro_fail_reg <= macro_fail;
    end

    always_comb begin
        lowest_fail = 12'd0;
        for (int index = 11; index >= 0; index--) begin
            if (macro_fail_reg[index]) begin
                lowest_fail = 12'd1 << index;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset || start_edge) begin
            first_seen <= 1'b0;
            first_capture <= 1'b0;
            first_select <= 12'd0;
        end else begin
            first_capture <= 1'b0;
            if (!first_seen && (state == RUN || state == FLUSH) && |macro_fail_reg) begin
                first_seen <= 1'b1;
                first_capture <= 1'b1;
                first_select <= lowest_fail;
            end
        end
    end

    // Take the first failing address from the macro that failed first
    always_comb begin
        selected_address = 7'd0;
        for (int index = 0; index < 12; index++) begin
            selected_address = selected_address | ({7{first_select[index]}} & macro_fail_address[index*7 +: 7]);
        end
    end

    // Keep the fail mask and address through a core reset
    // The TAP may still see done for two tck cycles after a reset clears it, so the values it captures must
    // not change until the next start.
    always_ff @(posedge clk) begin
        if (reset || start_edge) begin
            done <= 1'b0;
        end else if (finish) begin
            done <= !aborted & !abort;
        end
    end

    always_ff @(posedge clk) begin
        if (start_edge) begin
            fail <= 12'd0;
            first_fail_address <= 7'd0;
        end else begin
            if (first_capture) begin
                first_fail_address <= selected_address;
            end
            if (finish) begin
                fail <= macro_fail_reg;
            end
        end
    end

endmodule
