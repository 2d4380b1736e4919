// Snoop tracker

module snoop_tracker
    import psp_pkg::*;
#(
    parameter int WAYS = 8,
    parameter int POINTER_BITS = $clog2(WAYS)
) (
    input  logic                       clk,
    input  logic                       scan_en,

    input  logic                       read,
    input  logic [6:0]                 read_set,

    input  logic                       lookup,
    input  logic [6:0]                 lookup_set,
    input  logic [38:0]                lookup_tag,
    output track_t [WAYS-1:0]          way_entry,
    output logic [WAYS-1:0]            way_hit,
    output logic [POINTER_BITS-1:0]    pointer,

    input  logic                       reset,
    input  logic                       write,
    input  logic [6:0]                 write_set,
    input  logic [WAYS-1:0]            write_way,
    input  track_t                     write_entry,
    input  logic                       pointer_write,
    input  logic [POINTER_BITS-1:0]    pointer_value,

    input  logic                       clear,
    input  logic [6:0]                 clear_set,

    input  logic                       mbist_active,
    input  logic [WAYS-1:0]            mbist_select,
    input  logic                       mbist_clear,
    input  logic                       mbist_valid,
    input  logic                       mbist_write,
    input  logic [6:0]                 mbist_address,
    input  logic                       mbist_value,
    output logic [WAYS-1:0]            mbist_fail,
    output logic [WAYS*7-1:0]          mbist_fail_address
);

    localparam int GROUP_SETS = 8;
    localparam int GROUP_SHIFT = $clog2(GROUP_SETS);

    logic [POINTER_BITS-1:0] pointers [SETS];
    logic                    older_write;
    logic [6:0]              older_set;
    logic [WAYS-1:0]         older_way;
    track_t                  older_entry;
    logic                    forward_set;
    logic                    forward_older_set;
    logic                    forward_pointer;
    logic [6:0]              ram_write_set;
    logic [63:0]             ram_write_data;
    logic                    pointer_clk;

    // Write the decision's record of the slot one ahead, a cycle after its decision
    // A lookup forwards that write (two slots ahead) and the one before it (three slots ahead), whose word
    // was written in the cycle it was read and came back unknown.
    always_ff @(posedge clk) begin
        if (reset) begin
            older_write <= 1'b0;
        end else begin
            older_write <= write;
        end
    end

    always_ff @(posedge clk) begin
        older_set <= write_set;
        older_way <= write_way;
        older_entry <= write_entry;
    end

    assign forward_set = write & (write_set == lookup_set);
    assign forward_older_set = older_write & (older_set == lookup_set);

    assign ram_write_set = clear ? clear_set : write_set;
    assign ram_write_data = clear ? 64'd0 : {7'd0, write_entry};

    for (genvar way = 0; way < WAYS; way++) begin : g_way
        logic [63:0] read_data;

        tracker_way_ram ram (
            .clk                (clk),
            .scan_en            (scan_en),
            .read_enable        (read),
            .read_address       (read_set),
            .read_data          (read_data),
            .write_enable       (clear | (write & write_way[way])),
            .write_address      (ram_write_set),
            .write_data         (ram_write_data),
            .mbist_active       (mbist_active),
            .mbist_select       (mbist_select[way]),
            .mbist_clear        (mbist_clear),
            .mbist_valid        (mbist_valid),
            .mbist_write        (mbist_write),
            .mbist_address      (mbist_address),
            .mbist_value        (mbist_value),
            .mbist_fail         (mbist_fail[way]),
            .mbist_fail_address (mbist_fail_address[way*7 +: 7])
        );

        tracker_compare compare (
            .clk           (clk),
            .scan_en       (scan_en),
            .lookup        (lookup),
            .read_data     (read_data),
            .forward       (forward_set & write_way[way]),
            .forward_entry (write_entry),
            .forward_older (forward_older_set & older_way[way]),
            .older_entry   (older_entry),
            .tag           (lookup_tag),
            .entry         (way_entry[way]),
            .hit           (way_hit[way])
        );
    end

    // Keep the round-robin victim pointer of each set, cleared with the tracker
    // A gate serves a group of sets and opens only for a clear or a pointer write into that group.
    for (genvar group = 0; group < SETS / GROUP_SETS; group++) begin : g_pointer_group
        logic group_change;
        logic group_clk;

        assign group_change = (clear & ((clear_set >> GROUP_SHIFT) == 7'(group)))
                            | (pointer_write & ((write_set >> GROUP_SHIFT) == 7'(group)));

        clock_gate gate (
            .clk       (clk),
            .enable    (group_change),
            .scan_en   (scan_en),
            .gated_clk (group_clk)
        );

        for (genvar set = group * GROUP_SETS; set < (group + 1) * GROUP_SETS; set++) begin : g_pointer
            logic [POINTER_BITS-1:0] held_pointer;

            always_ff @(posedge group_clk) begin
                if (clear && clear_set == 7'(set)) begin
                    held_pointer <= '0;
                end else if (pointer_write && write_set == 7'(set)) begin
                    held_pointer <= pointer_value;
                end
            end

            assign pointers[set] = held_pointer;
        end
    end

    clock_gate pointer_gate (
        .clk       (clk),
        .enable    (lookup),
        .scan_en   (scan_en),
        .gated_clk (pointer_clk)
    );

    // Forward a pointer that is written in this cycle
    assign forward_pointer = pointer_write & (write_set == lookup_set);

    always_ff @(posedge pointer_clk) begin
        pointer <= forward_pointer ? pointer_value : pointers[lookup_set];
    end

endmodule
