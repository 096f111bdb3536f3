// AXI4-Lite registers

module tbuf_regs (
    input  logic        clk,
    input  logic        rst,
    input  logic        port_block,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]  s_axi_awaddr,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]  s_axi_araddr,
    // verilator lint_on UNUSEDSIGNAL
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    input  logic [2:0]  state,
    input  logic        busy,
    input  logic        px_pending,
    input  logic [31:0] tile_count,
    output logic [31:0] clear_color,
    output logic [23:0] depth_tol
);

    localparam logic [5:0] CLEAR_COLOR_INDEX = 6'h00;
    localparam logic [5:0] DEPTH_TOL_INDEX = 6'h01;
    localparam logic [5:0] STATUS_INDEX = 6'h02;
    localparam logic [5:0] TILE_COUNT_INDEX = 6'h03;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] DECERR = 2'b11;

    logic write_ready_q;
    logic write_pending_q;
    logic [1:0] write_resp_q;
    logic read_pending_q;
    logic [31:0] read_data_q;
    logic [1:0] read_resp_q;
    logic [31:0] clear_color_q;
    logic [23:0] depth_tol_q;

    // Port handshakes
    // The port block is forced by the reset pin at once, so it masks the port outputs alone. Every
    // accept inside takes the synchronized reset instead, so that an assertion near a clock edge
    // cannot reach the load enables of the registers and leave part of one written.
    assign s_axi_awready = write_ready_q & ~port_block;
    assign s_axi_wready = write_ready_q & ~port_block;
    assign s_axi_bvalid = write_pending_q & ~port_block;
    assign s_axi_bresp = write_resp_q;
    assign s_axi_arready = ~read_pending_q & ~port_block;
    assign s_axi_rvalid = read_pending_q & ~port_block;
    assign s_axi_rdata = read_data_q;
    assign s_axi_rresp = read_resp_q;

    // Write channel
    // The readies are registered to keep the ports free of input-to-output
    // paths, so they rise for one cycle after both valids have been seen.
    logic write_accept;
    logic [5:0] write_index;

    assign write_accept = s_axi_awvalid & s_axi_wvalid & write_ready_q & ~rst;
    assign write_index = s_axi_awaddr[7:2];

    always_ff @(posedge clk) begin
        if (rst) begin
            write_ready_q <= 1'b0;
        end else begin
            write_ready_q <= s_axi_awvalid & s_axi_wvalid & ~write_ready_q & ~write_pending_q;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pending_q <= 1'b0;
        end else if (write_accept) begin
            write_pending_q <= 1'b1;
        end else if (s_axi_bready) begin
            write_pending_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (write_accept) begin
            case (write_index)
                CLEAR_COLOR_INDEX: write_resp_q <= OKAY;
                DEPTH_TOL_INDEX: write_resp_q <= OKAY;
                STATUS_INDEX: write_resp_q <= SLVERR;
                TILE_COUNT_INDEX: write_resp_q <= SLVERR;
                default: write_resp_q <= DECERR;
            endcase
        end
    end

    // Register file
    always_ff @(posedge clk) begin
        if (rst) begin
            clear_color_q <= 32'd0;
        end else if (write_accept && write_index == CLEAR_COLOR_INDEX) begin
            for (int i = 0; i < 4; i++) begin
                if (s_axi_wstrb[i]) begin
                    clear_color_q[8*i +: 8] <= s_axi_wdata[8*i +: 8];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            depth_tol_q <= 24'd0;
        end else if (write_accept && write_index == DEPTH_TOL_INDEX) begin
            for (int i = 0; i < 3; i++) begin
                if (s_axi_wstrb[i]) begin
                    depth_tol_q[8*i +: 8] <= s_axi_wdata[8*i +: 8];
                end
            end
        end
    end

    assign clear_color = clear_color_q;
    assign depth_tol = depth_tol_q;

    // Read channel
    // The read data register samples the registers before any write at the
    // same edge, so a read that collides with a write returns the old value.
    logic read_accept;

    assign read_accept = s_axi_arvalid & ~read_pending_q & ~rst;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pending_q <= 1'b0;
        end else if (read_accept) begin
            read_pending_q <= 1'b1;
        end else if (s_axi_rready) begin
            read_pending_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (read_accept) begin
            case (s_axi_araddr[7:2])
                CLEAR_COLOR_INDEX: begin
                    read_data_q <= clear_color_q;
                    read_resp_q <= OKAY;
                end
                DEPTH_TOL_INDEX: begin
                    read_data_q <= {8'd0, depth_tol_q};
                    read_resp_q <= OKAY;
                end
                STATUS_INDEX: begin
                    read_data_q <= {27'd0, px_pending, busy, state};
                    read_resp_q <= OKAY;
                end
                TILE_COUNT_INDEX: begin
                    read_data_q <= tile_count;
                    read_resp_q <= OKAY;
                end
                default: begin
                    read_data_q <= 32'd0;
                    read_resp_q <= DECERR;
                end
            endcase
        end
    end

endmodule
