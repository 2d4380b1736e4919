// JTAG TAP controller

module tap_controller (
    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        tdo_en,

    output logic        in_reset,
    output logic        mbist_start,
    output logic [11:0] mbist_select,
    input  logic        mbist_done_sync,
    input  logic [11:0] mbist_fail,
    input  logic [6:0]  mbist_first_fail_address
);

    // Controller states
    localparam logic [3:0] EXIT2_DR         = 4'h0;
    localparam logic [3:0] EXIT1_DR         = 4'h1;
    localparam logic [3:0] SHIFT_DR         = 4'h2;
    localparam logic [3:0] PAUSE_DR         = 4'h3;
    localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
    localparam logic [3:0] UPDATE_DR        = 4'h5;
    localparam logic [3:0] CAPTURE_DR       = 4'h6;
    localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
    localparam logic [3:0] EXIT2_IR         = 4'h8;
    localparam logic [3:0] EXIT1_IR         = 4'h9;
    localparam logic [3:0] SHIFT_IR         = 4'hA;
    localparam logic [3:0] PAUSE_IR         = 4'hB;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam logic [3:0] UPDATE_IR        = 4'hD;
    localparam logic [3:0] CAPTURE_IR       = 4'hE;
    localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

    // Instructions
    localparam logic [3:0]  IDCODE = 4'h1;
    localparam logic [3:0]  MBIST_CTRL = 4'h8;
    localparam logic [3:0]  MBIST_STATUS = 4'h9;
    localparam logic [31:0] IDCODE_VALUE = 32'h1C05_00A3;

    logic [3:0]  state;
    logic [3:0]  state_next;
    logic [3:0]  tms_history;
    logic [3:0]  instruction;
    logic [3:0]  ir_shift;
    logic [3:0]  ir_next;
    logic [31:0] dr_shift;
    logic [31:0] dr_next;
    logic [31:0] dr_capture;
    logic [12:0] control;
    logic        done_tck;

    logic        select_idcode;
    logic        select_control;
    logic        select_status;
    logic        select_bypass;

    // Follow TMS through the state diagram
    always_comb begin
        case (in_reset ? TEST_LOGIC_RESET : state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    // Keep the last four TMS samples
    always_ff @(posedge tck) begin
        tms_history <= {tms_history[2:0], tms};
    end

    // The controller has no reset pin. Five TCK cycles with TMS high force Test-Logic-Reset
    // from the TMS history alone, so an unknown power-up state also clears in four-state
    // simulation, where the next-state logic keeps X.
    // Test-Logic-Reset is held in a flop of its own, which overrides the state code. The core takes it
    // as proof that the TAP has left its power-up state, so it must never be set outside that state.
    always_ff @(posedge tck) begin
        if (tms && (&tms_history)) begin
            state <= TEST_LOGIC_RESET;
            in_reset <= 1'b1;
        end else begin
            state <= state_next;
            in_reset <= state_next == TEST_LOGIC_RESET;
        end
    end

    // Shift and update the instruction
    always_comb begin
        ir_next = ir_shift;
        if (state == CAPTURE_IR) begin
            ir_next = 4'b0101;
        end else if (state == SHIFT_IR) begin
            ir_next = {tdi, ir_shift[3:1]};
        end
    end

    always_ff @(posedge tck) begin
        ir_shift <= ir_next;
        if (in_reset) begin
            instruction <= IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end
    end

    // Decode the data register, with BYPASS for every unused code
    assign select_idcode = instruction == IDCODE;
    assign select_control = instruction == MBIST_CTRL;
    assign select_status = instruction == MBIST_STATUS;
    assign select_bypass = !select_idcode & !select_control & !select_status;

    // Synchronize the MBIST done level into TCK
    sync_2ff done_sync (
        .clk      (tck),
        .reset    (1'b0),
        .data_in  (mbist_done_sync),
        .data_out (done_tck)
    );

    // Capture the selected register, with the status only once it is stable
    always_comb begin
        dr_capture = 32'd0;
        if (select_idcode) begin
            dr_capture = IDCODE_VALUE;
        end else if (select_control) begin
            dr_capture[12:0] = control;
        end else if (select_status && done_tck) begin
            dr_capture[19:0] = {mbist_first_fail_address, mbist_fail, 1'b1};
        end
    end

    // Shift TDI in at the length of the selected register
    always_comb begin
        dr_next = dr_shift;
        if (state == CAPTURE_DR) begin
            dr_next = dr_capture;
        end else if (state == SHIFT_DR) begin
            dr_next = {1'b0, dr_shift[31:1]};
            if (select_idcode) begin
                dr_next[31] = tdi;
            end
            if (select_status) begin
                dr_next[19] = tdi;
            end
            if (select_control) begin
                dr_next[12] = tdi;
            end
            if (select_bypass) begin
                dr_next[0] = tdi;
            end
        end
    end

    always_ff @(posedge tck) begin
        dr_shift <= dr_next;
    end

    // Update the MBIST control register
    always_ff @(posedge tck) begin
        if (in_reset) begin
            control <= 13'd0;
        end else if (state == UPDATE_DR && select_control) begin
            control <= dr_shift[12:0];
        end
    end

    assign mbist_start = control[0];
    assign mbist_select = control[12:1];

    // Register TDO for the pad stage, which retimes it to the falling edge
    always_ff @(posedge tck) begin
        tdo <= ((state_next == SHIFT_IR) & ir_next[0]) | ((state_next == SHIFT_DR) & dr_next[0]);
        tdo_en <= (state_next == SHIFT_IR) | (state_next == SHIFT_DR);
    end

endmodule
