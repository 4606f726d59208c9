// ==================================================================
// fulnek_lane_pkg.sv
// Lane types shared between units
// ==================================================================

package fulnek_lane_pkg;

    // One coefficient position, as the neighbour store hands it to
    // debinarization
    typedef struct packed {
        logic       last;
        logic       first;
        logic       row_end;
        logic       flag;
        logic       segment;
        logic       skipped;
        logic       parent;
        logic [1:0] above;
        logic [1:0] above_left;
        logic [3:0] band;
        logic       chroma;
        logic       component_start;
        logic [5:0] codeblock;
    } position_t;

    // Debinarization steps
    typedef logic [2:0] step_t;

    localparam step_t STEP_INIT   = 3'd0;
    localparam step_t STEP_FLAG   = 3'd1;
    localparam step_t STEP_FOLLOW = 3'd2;
    localparam step_t STEP_DATA   = 3'd3;
    localparam step_t STEP_SIGN   = 3'd4;
    localparam step_t STEP_ZERO   = 3'd5;
    localparam step_t STEP_END    = 3'd6;
    localparam step_t STEP_START  = 3'd7;

    // Output queue depth per stream
    localparam int QUEUE_DEPTH = 4;

endpackage
