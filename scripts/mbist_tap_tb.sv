// MBIST through the TAP on a netlist
`timescale 1ns/1ps

// The top bench's TAP driver reports through the reference package, which Icarus cannot compile, so
// this bench supplies the one function that the driver calls.
package psp_ref_pkg;

    function automatic void check_fail(string rule, string message);
        $display("MBIST_TAP FAIL: %s: %s", rule, message);
        $finish;
    endfunction

endpackage

module mbist_tap_tb;

    localparam real CORE_HALF_NS = 0.4444;
    localparam int RESET_CYCLES = 8;
    localparam int PORTS_UP_LIMIT = 400;
    localparam int RUN_LIMIT = 20000;
    localparam logic [3:0] MBIST_CTRL = 4'h8;
    localparam logic [3:0] MBIST_STATUS = 4'h9;
    localparam logic [11:0] ALL_MACROS = 12'hFFF;

    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    wire          tck;
    wire          tms;
    wire          tdi;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [31:0]  scan_in = '0;
    wire  [31:0]  scan_out;

    logic         lrx_valid = 1'b0;
    logic [155:0] lrx_hdr = '0;
    logic [511:0] lrx_data = '0;
    logic         ltx_credit = 1'b0;
    logic         bis_credit = 1'b0;
    logic         bir_valid = 1'b0;
    logic [11:0]  bir_hdr = '0;
    logic         xrq_credit = 1'b0;
    logic         xrs_valid = 1'b0;
    logic [35:0]  xrs_hdr = '0;
    logic [511:0] xrs_data = '0;

    wire          lrx_ready;
    wire          lrx_wb_ready;
    wire          ltx_valid;
    wire  [31:0]  ltx_hdr;
    wire  [511:0] ltx_data;
    wire          ltx_up;
    wire          bis_valid;
    wire  [57:0]  bis_hdr;
    wire          bir_ready;
    wire          xrq_valid;
    wire  [159:0] xrq_hdr;
    wire  [511:0] xrq_data;
    wire          xrq_up;
    wire          xrs_credit;
    wire          tdo;
    wire          tdo_en;

    greywacke_psp_pins dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .lrx_valid(lrx_valid),
        .lrx_ready(lrx_ready),
        .lrx_wb_ready(lrx_wb_ready),
        .lrx_hdr(lrx_hdr),
        .lrx_data(lrx_data),
        .ltx_valid(ltx_valid),
        .ltx_hdr(ltx_hdr),
        .ltx_data(ltx_data),
        .ltx_credit(ltx_credit),
        .ltx_up(ltx_up),
        .bis_valid(bis_valid),
        .bis_hdr(bis_hdr),
        .bis_credit(bis_credit),
        .bir_valid(bir_valid),
        .bir_ready(bir_ready),
        .bir_hdr(bir_hdr),
        .xrq_valid(xrq_valid),
        .xrq_hdr(xrq_hdr),
        .xrq_data(xrq_data),
        .xrq_credit(xrq_credit),
        .xrq_up(xrq_up),
        .xrs_valid(xrs_valid),
        .xrs_hdr(xrs_hdr),
        .xrs_data(xrs_data),
        .xrs_credit(xrs_credit),
        .tck(tck),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .tdo_en(tdo_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    psp_tap_driver tap (
        .core_clk(core_clk),
        .tck(tck),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .tdo_en(tdo_en)
    );

    always #(CORE_HALF_NS) core_clk = ~core_clk;

    int core_cycle = 0;
    always @(posedge core_clk) core_cycle <= core_cycle + 1;

    // Time the ingress hold of the run at the port
    bit measuring = 1'b0;
    int ready_fall = -1;
    int ready_rise = -1;

    always @(posedge core_clk) begin
        if (measuring && ready_fall < 0 && lrx_ready === 1'b0) begin
            ready_fall <= core_cycle;
        end
        if (measuring && ready_fall >= 0 && ready_rise < 0 && lrx_ready === 1'b1) begin
            ready_rise <= core_cycle;
        end
    end

    function automatic string macro_name(int index);
        case (index)
            8: return "queue header low";
            9: return "queue header high";
            10: return "queue data low";
            11: return "queue data high";
            default: return $sformatf("tracker way %0d", index);
        endcase
    endfunction

    logic [31:0] idcode;
    logic [3:0]  captured;
    logic [63:0] status;
    logic [11:0] fail_mask;
    int          start_cycle;
    int          done_cycle;
    int          scans;
    string       failed;

    initial begin
        // Reset the TAP inside the core reset
        // This clears the TAP's unknown power-up state in four-state simulation before the core leaves reset.
        $display("mbist_tap: core reset and TAP reset, scan_en and test_mode low");
        tap.reset();
        repeat (RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("mbist_tap: core_rst_n released at core cycle %0d", core_cycle);

        // Wait for the tracker clear
        for (int cycle = 0; ltx_up !== 1'b1; cycle++) begin
            if (cycle == PORTS_UP_LIMIT) begin
                $display("MBIST_TAP FAIL: ports not up %0d cycles after the core reset (ltx_up %b)",
                         PORTS_UP_LIMIT, ltx_up);
                $finish;
            end
            @(negedge core_clk);
        end
        $display("mbist_tap: ports up at core cycle %0d", core_cycle);

        // Reset the TAP again, which arms the MBIST start after the core reset
        tap.reset();
        $display("mbist_tap: TAP reset at core cycle %0d", core_cycle);

        // Read IDCODE to prove the TAP path
        tap.read_idcode(idcode);
        $display("mbist_tap: IDCODE %h", idcode);

        // Start March C- on every macro
        tap.instruction(MBIST_CTRL, captured);
        if (captured !== 4'b0101) begin
            $display("MBIST_TAP FAIL: instruction register captured %b, expected 0101", captured);
            $finish;
        end
        measuring = 1'b1;
        tap.data(13, {51'd0, ALL_MACROS, 1'b1}, status);
        start_cycle = core_cycle;
        $display("mbist_tap: MBIST_CTRL loaded with select %h and start at core cycle %0d", ALL_MACROS, start_cycle);

        // Poll MBIST_STATUS until done is set
        tap.instruction(MBIST_STATUS, captured);
        scans = 0;
        do begin
            if (core_cycle - start_cycle > RUN_LIMIT) begin
                $display("MBIST_TAP FAIL: MBIST not done %0d core cycles after the start", RUN_LIMIT);
                $finish;
            end
            tap.data(20, 64'd0, status);
            scans++;
            $display("mbist_tap: status scan %0d at core cycle %0d: done %b, fail mask %h, first failing address %0d",
                     scans, core_cycle, status[0], status[12:1], status[19:13]);
        end while (status[0] === 1'b0);
        done_cycle = core_cycle;

        // Judge the status
        if ($isunknown(status[19:0])) begin
            $display("MBIST_TAP FAIL: MBIST_STATUS holds unknown bits %b", status[19:0]);
            $finish;
        end
        $display("mbist_tap: done read %0d core cycles after the start", done_cycle - start_cycle);
        if (ready_rise >= 0) begin
            $display("mbist_tap: lrx_ready low for %0d core cycles (wait, March C- and tracker clear)",
                     ready_rise - ready_fall);
        end
        fail_mask = status[12:1];
        if (fail_mask != 12'd0) begin
            failed = "";
            for (int index = 0; index < 12; index++) begin
                if (fail_mask[index]) begin
                    failed = {failed, (failed.len() > 0) ? ", " : "", macro_name(index)};
                end
            end
            $display("MBIST_TAP FAIL: MBIST reported a failure in %s (fail mask %h, first failing address %0d)",
                     failed, fail_mask, status[19:13]);
            $finish;
        end
        $display("MBIST_TAP PASS: all 12 macros clean");
        $finish;
    end

endmodule
