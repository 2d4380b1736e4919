// Greywacke-PSP definitions

package psp_pkg;

    // Request opcodes
    localparam logic [3:0] OP_MEM_RD = 4'h1;
    localparam logic [3:0] OP_MEM_WR = 4'h9;
    localparam logic [3:0] OP_MEM_WR_PTL = 4'hA;
    localparam logic [3:0] OP_BI_CONFLICT = 4'hC;
    localparam logic [3:0] OP_FABRIC = 4'hF;

    // Response and snoop opcodes
    localparam logic [3:0] RSP_CMP = 4'h0;
    localparam logic [3:0] RSP_MEM_DATA = 4'h1;
    localparam logic [3:0] RSP_BI_CONFLICT_ACK = 4'h4;
    localparam logic [3:0] SNP_BI_INV = 4'h1;

    // Meta field and value
    localparam logic [1:0] META_STATE = 2'b00;
    localparam logic [1:0] VALUE_A = 2'b10;
    localparam logic [1:0] VALUE_S = 2'b11;

    // Tracker states
    localparam logic [1:0] STATE_INVALID = 2'b00;
    localparam logic [1:0] STATE_SHARED = 2'b01;
    localparam logic [1:0] STATE_ANY = 2'b10;

    // Fabric-manager packet kinds
    localparam logic [1:0] FABRIC_DECODER = 2'd0;
    localparam logic [1:0] FABRIC_OWNER = 2'd1;

    // Sizes
    localparam int SETS = 128;
    localparam int ENTRIES = 16;
    localparam int DECODERS = 16;
    localparam int GRANULES = 256;
    localparam int QUEUE_DEPTH = 64;
    localparam int MASK_SLOTS = 8;
    localparam int LOCAL_SLOTS = 8;
    localparam int RECEIVE_SLOTS = 4;
    localparam int LTX_CREDITS = 8;
    localparam int BIS_CREDITS = 8;
    localparam int XRQ_CREDITS = 16;

    // Request header as on lrx_hdr
    typedef struct packed {
        logic [63:0] mask;
        logic [12:0] key;
        logic [1:0]  traffic;
        logic [3:0]  host;
        logic [45:0] line;
        logic [15:0] tag;
        logic [1:0]  meta_value;
        logic [1:0]  meta_field;
        logic [2:0]  snoop;
        logic [3:0]  opcode;
    } request_t;

    // Work carried by a pipeline slot
    typedef enum logic [2:0] {
        SLOT_REQUEST = 3'd0,
        SLOT_HEAD = 3'd1,
        SLOT_FABRIC = 3'd2,
        SLOT_SCAN = 3'd3,
        SLOT_WALK = 3'd4
    } slot_kind_t;

    typedef struct packed {
        slot_kind_t  kind;
        logic        phase;
        logic        decided;
        logic [3:0]  entry;
        logic [5:0]  queue_index;
        logic [3:0]  decoder_index;
        logic [3:0]  decoder_count;
        logic [2:0]  mask_index;
        request_t    request;
    } slot_t;

    // Tracker entry without its zero bits
    typedef struct packed {
        logic [1:0]  state;
        logic [15:0] presence;
        logic [38:0] tag;
    } track_t;

    // Queue header word, split over two 64-bit memories
    typedef struct packed {
        logic [20:0] spare;
        logic [3:0]  entry;
        logic [2:0]  mask_index;
        logic [3:0]  decoder_count;
        logic [3:0]  decoder_index;
        logic [91:0] request;
    } queue_entry_t;

    // Decoder selected in C1, with its fields read in C2
    typedef struct packed {
        logic        hit;
        logic [3:0]  index;
        logic [3:0]  count;
        logic [23:0] device_bias;
        logic [7:0]  granule;
        logic [3:0]  target;
    } decode_t;

    // Granule index as its two addends and the carry into them, selected in C1 and added in C2
    typedef struct packed {
        logic        carry;
        logic [7:0]  bias;
        logic [7:0]  window;
    } granule_sum_t;

    // Fabric-manager packet fields
    typedef struct packed {
        logic        owner_valid;
        logic [3:0]  owner;
        logic [7:0]  granule;
        logic [3:0]  granule_size;
        logic [7:0]  granule_base;
        logic [23:0] device_base;
        logic [3:0]  target;
        logic [23:0] limit;
        logic [23:0] base;
        logic        decoder_valid;
        logic [3:0]  decoder_index;
        logic [1:0]  kind;
    } fabric_t;

    // Outcome of C3, held for C4
    typedef struct packed {
        logic        crossbar;
        logic        local_response;
        logic        poisoned;
        logic        enqueue;
        logic [5:0]  queue_index;
        logic [2:0]  mask_index;
        logic [3:0]  entry;
        logic        fabric_ack;
        logic        walk_start;
    } outcome_t;

    // Keep the lowest set bit
    // A running OR, unlike x & -x, leaves no carry chain for synthesis to keep.
    function automatic logic [15:0] lowest_one(input logic [15:0] bits);
        logic [15:0] seen;
        seen[0] = 1'b0;
        for (int index = 1; index < 16; index++) begin
            seen[index] = seen[index-1] | bits[index-1];
        end
        return bits & ~seen;
    endfunction

    // Pick the fabric fields out of the packet data
    function automatic fabric_t fabric_fields(input logic [116:0] data);
        fabric_t fields;
        fields.kind = data[1:0];
        fields.decoder_index = data[7:4];
        fields.decoder_valid = data[8];
        fields.base = data[32:9];
        fields.limit = data[56:33];
        fields.target = data[60:57];
        fields.device_base = data[84:61];
        fields.granule_base = data[92:85];
        fields.granule_size = data[96:93];
        fields.granule = data[111:104];
        fields.owner = data[115:112];
        fields.owner_valid = data[116];
        return fields;
    endfunction

endpackage
