// Fragment ingress

module tbuf_ingress (
    input  logic         clk,
    input  logic         rst,
    input  logic         port_block,
    input  logic         scan_en,
    input  logic         frag_valid,
    output logic         frag_ready,
    input  logic [591:0] frag_data,
    input  logic         frag_eot,
    input  logic         accepting,
    output logic         tile_start,
    output logic         tile_end,
    output logic         tile_open,
    output logic [7:0]   lane_valid,
    output logic [55:0]  lane_addr,
    output logic [255:0] lane_color,
    output logic [191:0] lane_depth,
    output logic [63:0]  lane_cover
);

    localparam int FRAGMENTS = 8;
    localparam int LANES = 8;
    localparam int WIDTH = 74;

    logic valid0_q;
    logic valid1_q;
    logic push;
    logic pop;

    // Link handshake
    // The second entry is free exactly when its valid bit is low, so the
    // ready is that register inverted and is held low outside ACCEPT. The
    // push takes the synchronized reset rather than the port block, which
    // the reset pin forces at once.
    assign frag_ready = ~valid1_q & accepting & ~port_block;
    assign push = frag_valid & ~valid1_q & accepting & ~rst;

    // Mark fragments that carry coverage
    logic [FRAGMENTS-1:0] frag_live;

    for (genvar i = 0; i < FRAGMENTS; i++) begin : g_live
        assign frag_live[i] = |frag_data[WIDTH*i +: 8];
    end

    // Skid buffer valid bits
    always_ff @(posedge clk) begin
        if (rst) begin
            valid0_q <= 1'b0;
            valid1_q <= 1'b0;
        end else begin
            valid0_q <= valid1_q | push | (valid0_q & ~pop);
            valid1_q <= ~pop & (valid1_q | (valid0_q & push));
        end
    end

    // Second entry
    logic load1;
    logic entry1_clk;
    logic [591:0] entry1_data_q;
    logic entry1_eot_q;
    logic [FRAGMENTS-1:0] entry1_live_q;

    assign load1 = push & valid0_q & ~pop;

    tbuf_clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (load1),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
    );

    always_ff @(posedge entry1_clk) begin
        entry1_data_q <= frag_data;
        entry1_eot_q <= frag_eot;
        entry1_live_q <= frag_live;
    end

    // Head entry
    // The head always sits in the first entry, so dispatch starts from
    // flops and the second entry shifts down when the head leaves.
    logic load0;
    logic entry0_clk;
    logic [591:0] entry0_data_q;
    logic entry0_eot_q;
    logic [FRAGMENTS-1:0] entry0_live_q;

    assign load0 = (push & (~valid0_q | pop)) | (pop & valid1_q);

    tbuf_clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (load0),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    always_ff @(posedge entry0_clk) begin
        if (valid1_q) begin
            entry0_data_q <= entry1_data_q;
            entry0_eot_q <= entry1_eot_q;
            entry0_live_q <= entry1_live_q;
        end else begin
            entry0_data_q <= frag_data;
            entry0_eot_q <= frag_eot;
            entry0_live_q <= frag_live;
        end
    end

    // Head fields
    logic [FRAGMENTS-1:0][2:0] head_lane;
    logic [FRAGMENTS-1:0][6:0] head_addr;
    logic [FRAGMENTS-1:0][31:0] head_color;
    logic [FRAGMENTS-1:0][23:0] head_depth;
    logic [FRAGMENTS-1:0][7:0] head_cover;

    for (genvar i = 0; i < FRAGMENTS; i++) begin : g_field
        logic [WIDTH-1:0] fragment;
        logic [4:0] x;
        logic [4:0] y;

        assign fragment = entry0_data_q[WIDTH*i +: WIDTH];
        assign x = fragment[68:64];
        assign y = fragment[73:69];
        assign head_lane[i] = {x[1:0], y[0]};
        assign head_addr[i] = {y[4:1], x[4:2]};
        assign head_color[i] = fragment[63:32];
        assign head_depth[i] = fragment[31:8];
        assign head_cover[i] = fragment[7:0];
    end

    // Pick the lowest pending fragment of each lane
    logic dispatching;
    logic [FRAGMENTS-1:0] issued_q;
    logic [FRAGMENTS-1:0] pending;
    logic [FRAGMENTS-1:0] issue;
    logic finish;

    assign dispatching = accepting & valid0_q;
    assign pending = entry0_live_q & ~issued_q;

    for (genvar i = 0; i < FRAGMENTS; i++) begin : g_issue
        logic [FRAGMENTS-1:0] earlier;

        for (genvar j = 0; j < FRAGMENTS; j++) begin : g_earlier
            if (j < i) begin : g_check
                assign earlier[j] = pending[j] & (head_lane[j] == head_lane[i]);
            end else begin : g_skip
                assign earlier[j] = 1'b0;
            end
        end

        assign issue[i] = pending[i] & ~|earlier;
    end

    // Finish the beat when nothing is left
    assign finish = dispatching & ((pending & ~issue) == '0);
    assign pop = finish;

    always_ff @(posedge clk) begin
        if (rst) begin
            issued_q <= '0;
        end else if (finish) begin
            issued_q <= '0;
        end else if (dispatching) begin
            issued_q <= issued_q | issue;
        end
    end

    // Tile boundaries
    logic new_tile_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            new_tile_q <= 1'b1;
        end else if (dispatching) begin
            new_tile_q <= tile_end;
        end
    end

    assign tile_start = dispatching & new_tile_q;
    assign tile_end = finish & entry0_eot_q;
    assign tile_open = valid0_q | ~new_tile_q;

    // Dispatch registers
    logic [LANES-1:0] lane_valid_q;
    logic [LANES-1:0][6:0] lane_addr_q;
    logic [LANES-1:0][31:0] lane_color_q;
    logic [LANES-1:0][23:0] lane_depth_q;
    logic [LANES-1:0][7:0] lane_cover_q;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [FRAGMENTS-1:0] select;
        logic [6:0] addr;
        logic [31:0] color;
        logic [23:0] depth;
        logic [7:0] coverage;

        for (genvar i = 0; i < FRAGMENTS; i++) begin : g_select
            assign select[i] = issue[i] & (head_lane[i] == 3'(lane));
        end

        always_comb begin
            addr = '0;
            color = '0;
            depth = '0;
            coverage = '0;
            for (int i = 0; i < FRAGMENTS; i++) begin
                addr = addr | ({7{select[i]}} & head_addr[i]);
                color = color | ({32{select[i]}} & head_color[i]);
                depth = depth | ({24{select[i]}} & head_depth[i]);
                coverage = coverage | ({8{select[i]}} & head_cover[i]);
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                lane_valid_q[lane] <= 1'b0;
            end else begin
                lane_valid_q[lane] <= dispatching & (|select);
            end
        end

        always_ff @(posedge clk) begin
            lane_addr_q[lane] <= addr;
            lane_color_q[lane] <= color;
            lane_depth_q[lane] <= depth;
            lane_cover_q[lane] <= coverage;
        end
    end

    assign lane_valid = lane_valid_q;
    assign lane_addr = lane_addr_q;
    assign lane_color = lane_color_q;
    assign lane_depth = lane_depth_q;
    assign lane_cover = lane_cover_q;

endmodule
