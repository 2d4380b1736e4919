// Granule ownership table

module ownership_table
    import psp_pkg::*;
(
    input  logic        clk,
    input  logic        scan_en,
    input  logic        reset,

    input  logic        check,
    input  granule_sum_t [3:0] granule,
    input  logic        load,
    input  logic [3:0]  next_host,
    input  logic        next_write_back,
    output logic        allowed,
    output logic        leaving_now,
    output logic        had_owner,

    input  logic        write,
    input  logic        complete,
    input  logic [7:0]  write_granule,
    input  logic [3:0]  new_owner,
    input  logic        new_valid
);

    logic [3:0]          owner [GRANULES];
    logic [GRANULES-1:0] valid;
    logic [GRANULES-1:0] leaving;

    logic [GRANULES-1:0] row;
    logic [GRANULES-1:0] row_allowed;
    logic                read_valid;
    logic                read_leaving;
    logic                check_clk;
    logic                load_clk;
    logic [3:0]          host [4];
    logic [3:0]          write_back;

    // Hold each granule behind its own gate
    for (genvar index = 0; index < GRANULES; index++) begin : g_granule
        logic       granule_clk;
        logic       written;
        logic       replace;
        logic [3:0] held_owner;
        logic       held_valid;
        logic       held_leaving;

        assign written = write & (write_granule == 8'(index));

        // Replace the owner at once unless a valid one must first be walked out
        assign replace = complete | !held_valid;

        clock_gate gate (
            .clk       (clk),
            .enable    (written | reset),
            .scan_en   (scan_en),
            .gated_clk (granule_clk)
        );

        always_ff @(posedge granule_clk) begin
            if (reset) begin
                held_valid <= 1'b0;
                held_leaving <= 1'b0;
            end else begin
                held_valid <= replace ? new_valid : 1'b1;
                held_leaving <= !replace;
            end
        end

        always_ff @(posedge granule_clk) begin
            if (replace) begin
                held_owner <= new_owner;
            end
        end

        assign owner[index] = held_owner;
        assign valid[index] = held_valid;
        assign leaving[index] = held_leaving;
    end

    // Register the slot's host and write-back term in C1
    // Each quarter of the table reads its own copy, loaded with the slot register, so that neither
    // fans out to all 256 rows behind a compare in C2.
    clock_gate load_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (load_clk)
    );

    always_ff @(posedge load_clk) begin
        for (int copy = 0; copy < 4; copy++) begin
            host[copy] <= next_host;
            write_back[copy] <= next_write_back;
        end
    end

    // Read the granule of the slot in C2, each quarter of the table from its own copy of the addends
    // A row is read when window + bias + carry equals its index. Each bit of that test needs only the
    // carry that the row's own index implies, so the rows are matched without waiting for the sum.
    for (genvar index = 0; index < GRANULES; index++) begin : g_row
        granule_sum_t sum;
        logic [6:0]   generate_bits;
        logic [6:0]   propagate_bits;
        logic [7:0]   carry;

        assign sum = granule[index / 64];
        assign generate_bits = sum.window[6:0] & sum.bias[6:0];
        assign propagate_bits = sum.window[6:0] | sum.bias[6:0];
        assign carry = {generate_bits | (propagate_bits & ~7'(index)), sum.carry};
        assign row[index] = (sum.window ^ sum.bias ^ 8'(index)) == carry;

        // Judge the row's owner beside the match
        assign row_allowed[index] = valid[index] & (owner[index] == host[index / 64])
                                  & (!leaving[index] | write_back[index / 64]);
    end

    assign read_valid = |(row & valid);
    assign read_leaving = |(row & leaving);

    clock_gate check_gate (
        .clk       (clk),
        .enable    (check),
        .scan_en   (scan_en),
        .gated_clk (check_clk)
    );

    // Register the verdicts
    // The OR of the row verdicts equals the verdict of the row read, because exactly one row matches at a
    // check. The decoder loads its four addend copies together, in the cycle before the check.
    always_ff @(posedge check_clk) begin
        allowed <= |(row & row_allowed);
        leaving_now <= read_valid & read_leaving;
        had_owner <= read_valid;
    end

endmodule
