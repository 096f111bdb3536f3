// Tile sequencer

module tbuf_sequencer (
    input  logic        clk,
    input  logic        rst,
    input  logic        tile_start,
    input  logic        tile_end,
    input  logic        tile_open,
    input  logic        credit_return,
    input  logic [31:0] clear_color,
    input  logic [23:0] depth_tol,
    output logic        accepting,
    output logic [2:0]  state,
    output logic        busy,
    output logic        px_pending,
    output logic        rsv_valid,
    output logic        rsv_lane,
    output logic        rsv_init,
    output logic [6:0]  rsv_addr,
    output logic [23:0] cfg_depth_tol,
    output logic [31:0] cfg_clear_color,
    output logic        cfg_clear_load
);

    localparam logic [2:0] INIT = 3'd0;
    localparam logic [2:0] ACCEPT = 3'd1;
    localparam logic [2:0] DRAIN = 3'd2;
    localparam logic [2:0] RESOLVE = 3'd3;
    localparam logic [2:0] FLUSH = 3'd4;

    // Fixed waits
    // DRAIN is entered at the edge e that loads the end-of-tile beat's last
    // fragment into the dispatch register. RESOLVE follows DRAIN_CYCLES edges
    // later and its first read loads the rsv register one edge after that, at
    // r = e + DRAIN_CYCLES + 1. The read reaches the SRAM at r + 2 and the
    // fragment's write lands at e + 5, so r >= e + 4 and DRAIN_CYCLES = 3.
    // FLUSH is entered at the edge r_last of the last clear or read, and
    // ACCEPT FLUSH_CYCLES edges later, so the first fragment loads its
    // dispatch register at f = r_last + FLUSH_CYCLES + 1. Its read at f + 2
    // must follow the clear's write at r_last + 3, so f >= r_last + 2 and
    // FLUSH_CYCLES = 1.
    localparam int DRAIN_CYCLES = 3;
    localparam int FLUSH_CYCLES = 1;

    // The clears start four cycles after reset because the partitions
    // register their reset again before it reaches their input stage.
    localparam logic [8:0] INIT_START = -9'd4;
    localparam logic [3:0] CREDITS = 4'd10;

    logic [2:0] state_q;
    logic [8:0] step_q;
    logic [3:0] credits_q;
    logic issue_init;
    logic issue_read;
    logic credit_ready;

    // Issue conditions
    // A credit returned in this cycle can be spent at once, which lets a
    // credit taken at edge r be used again at r + 10.
    assign credit_ready = (credits_q != 4'd0) | credit_return;
    assign issue_init = (state_q == INIT) & ~step_q[8];
    assign issue_read = (state_q == RESOLVE) & credit_ready;

    // State and step counter
    always_ff @(posedge clk) begin
        if (rst) begin
            state_q <= INIT;
            step_q <= INIT_START;
        end else begin
            case (state_q)
                INIT: begin
                    if (step_q == 9'd127) begin
                        state_q <= FLUSH;
                        step_q <= 9'(FLUSH_CYCLES - 1);
                    end else begin
                        step_q <= step_q + 9'd1;
                    end
                end
                ACCEPT: begin
                    if (tile_end) begin
                        state_q <= DRAIN;
                        step_q <= 9'(DRAIN_CYCLES - 1);
                    end
                end
                DRAIN: begin
                    if (step_q == 9'd0) begin
                        state_q <= RESOLVE;
                    end else begin
                        step_q <= step_q - 9'd1;
                    end
                end
                RESOLVE: begin
                    if (issue_read && step_q == 9'd255) begin
                        state_q <= FLUSH;
                        step_q <= 9'(FLUSH_CYCLES - 1);
                    end else if (issue_read) begin
                        step_q <= step_q + 9'd1;
                    end
                end
                FLUSH: begin
                    if (step_q == 9'd0) begin
                        state_q <= ACCEPT;
                    end else begin
                        step_q <= step_q - 9'd1;
                    end
                end
                default: begin
                    state_q <= INIT;
                    step_q <= INIT_START;
                end
            endcase
        end
    end

    assign state = state_q;
    assign accepting = (state_q == ACCEPT);
    assign busy = (state_q != ACCEPT) | tile_open;

    // Resolve credits
    always_ff @(posedge clk) begin
        if (rst) begin
            credits_q <= CREDITS;
        end else begin
            credits_q <= credits_q - 4'(issue_read) + 4'(credit_return);
        end
    end

    // Pixels not yet sent
    // credits_q plus a credit on its way back is ten less the beats that have been read from the
    // banks and not yet handshaken on the pixel link, wherever they are. A tile's beats count from
    // the edge that enters RESOLVE, before its first read, and the bit falls at the edge that
    // handshakes the last beat, whose credit is then on its way back.
    assign px_pending = (state_q == RESOLVE) | ~((credits_q == CREDITS)
                                                 | ((credits_q == CREDITS - 4'd1) & credit_return));

    // Clear and read register
    logic rsv_valid_q;
    logic rsv_init_q;
    logic rsv_lane_q;
    logic [6:0] rsv_addr_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            rsv_valid_q <= 1'b0;
            rsv_init_q <= 1'b0;
        end else begin
            rsv_valid_q <= issue_read;
            rsv_init_q <= issue_init;
        end
    end

    // Map resolve beat t to lane t[3] and word {t[7:4], t[2:0]}
    always_ff @(posedge clk) begin
        if (state_q == INIT) begin
            rsv_lane_q <= 1'b0;
            rsv_addr_q <= step_q[6:0];
        end else begin
            rsv_lane_q <= step_q[3];
            rsv_addr_q <= {step_q[7:4], step_q[2:0]};
        end
    end

    assign rsv_valid = rsv_valid_q;
    assign rsv_init = rsv_init_q;
    assign rsv_lane = rsv_lane_q;
    assign rsv_addr = rsv_addr_q;

    // Tile registers
    // Both load at the edge that dispatches a tile's first beat, and resolve
    // takes its own copy of the clear color when RESOLVE is entered.
    logic [23:0] tile_depth_tol_q;
    logic [31:0] tile_clear_color_q;
    logic clear_load_q;

    always_ff @(posedge clk) begin
        if (tile_start) begin
            tile_depth_tol_q <= depth_tol;
            tile_clear_color_q <= clear_color;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            clear_load_q <= 1'b0;
        end else begin
            clear_load_q <= (state_q == DRAIN) & (step_q == 9'd0);
        end
    end

    assign cfg_depth_tol = tile_depth_tol_q;
    assign cfg_clear_color = tile_clear_color_q;
    assign cfg_clear_load = clear_load_q;

endmodule
