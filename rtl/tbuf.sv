// Tile buffer top level

module tbuf (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         frag_valid,
    output logic         frag_ready,
    input  logic [591:0] frag_data,
    input  logic         frag_eot,
    output logic         px_valid,
    input  logic         px_ready,
    output logic [127:0] px_data,
    output logic         px_last,
    input  logic         s_axi_aresetn,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [7:0]   s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [7:0]   s_axi_araddr,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         axi_clk,
    input  logic         scan_en,
    input  logic         test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [11:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [11:0]  scan_out
);

    // Slots per pixel, the partitions' own default, which the top never overrides
    localparam int SLOTS = 5;
    localparam int LINE_WIDTH = SLOTS * 40;

    // Clocks
    logic clk_axi;

    tbuf_clkgen u_clkgen (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axi_aresetn (s_axi_aresetn),
        .test_mode     (test_mode),
        .clk_axi       (clk_axi),
        .axi_clk       (axi_clk)
    );

    // Resets
    logic core_rst;
    logic core_block;
    logic axi_rst;
    logic axi_block;

    tbuf_reset_sync u_reset_core (
        .clk        (clk),
        .reset_n    (rst_n),
        .rst_sync   (core_rst),
        .port_block (core_block)
    );

    tbuf_reset_sync u_reset_axi (
        .clk        (clk_axi),
        .reset_n    (s_axi_aresetn),
        .rst_sync   (axi_rst),
        .port_block (axi_block)
    );

    // Register the partitions' reset
    logic partition_rst_q;

    always_ff @(posedge clk) begin
        partition_rst_q <= core_rst;
    end

    // Fragment ingress
    logic accepting;
    logic tile_start;
    logic tile_end;
    logic tile_open;
    logic [7:0] lane_valid;
    logic [55:0] lane_addr;
    logic [255:0] lane_color;
    logic [191:0] lane_depth;
    logic [63:0] lane_cover;

    tbuf_ingress u_ingress (
        .clk        (clk),
        .rst        (core_rst),
        .port_block (core_block),
        .scan_en    (scan_en),
        .frag_valid (frag_valid),
        .frag_ready (frag_ready),
        .frag_data  (frag_data),
        .frag_eot   (frag_eot),
        .accepting  (accepting),
        .tile_start (tile_start),
        .tile_end   (tile_end),
        .tile_open  (tile_open),
        .lane_valid (lane_valid),
        .lane_addr  (lane_addr),
        .lane_color (lane_color),
        .lane_depth (lane_depth),
        .lane_cover (lane_cover)
    );

    // Sequencer
    logic [2:0] state;
    logic busy;
    logic px_pending;
    logic credit_return;
    logic rsv_valid;
    logic rsv_lane;
    logic rsv_init;
    logic [6:0] rsv_addr;
    logic [31:0] clear_color;
    logic [23:0] depth_tol;
    logic [23:0] cfg_depth_tol;
    logic [31:0] cfg_clear_color;
    logic cfg_clear_load;

    tbuf_sequencer u_sequencer (
        .clk             (clk),
        .rst             (core_rst),
        .tile_start      (tile_start),
        .tile_end        (tile_end),
        .tile_open       (tile_open),
        .credit_return   (credit_return),
        .clear_color     (clear_color),
        .depth_tol       (depth_tol),
        .accepting       (accepting),
        .state           (state),
        .busy            (busy),
        .px_pending      (px_pending),
        .rsv_valid       (rsv_valid),
        .rsv_lane        (rsv_lane),
        .rsv_init        (rsv_init),
        .rsv_addr        (rsv_addr),
        .cfg_depth_tol   (cfg_depth_tol),
        .cfg_clear_color (cfg_clear_color),
        .cfg_clear_load  (cfg_clear_load)
    );

    // Registers
    logic [31:0] tile_count;

    tbuf_regs u_regs (
        .clk           (clk_axi),
        .rst           (axi_rst),
        .port_block    (axi_block),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .state         (state),
        .busy          (busy),
        .px_pending    (px_pending),
        .tile_count    (tile_count),
        .clear_color   (clear_color),
        .depth_tol     (depth_tol)
    );

    // Banks
    logic [3:0] line_valid;
    logic [4*LINE_WIDTH-1:0] line_data;

    tbuf_bank u_bank0 (
        .clk           (clk),
        .rst           (partition_rst_q),
        .frag_valid    (lane_valid[1:0]),
        .frag_addr     (lane_addr[13:0]),
        .frag_color    (lane_color[63:0]),
        .frag_depth    (lane_depth[47:0]),
        .frag_cover    (lane_cover[15:0]),
        .cfg_depth_tol (cfg_depth_tol),
        .rsv_valid     (rsv_valid),
        .rsv_lane      (rsv_lane),
        .rsv_init      (rsv_init),
        .rsv_addr      (rsv_addr),
        .line_valid    (line_valid[0]),
        .line_data     (line_data[0 +: LINE_WIDTH]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[1:0]),
        .scan_out      (scan_out[1:0])
    );

    tbuf_bank u_bank1 (
        .clk           (clk),
        .rst           (partition_rst_q),
        .frag_valid    (lane_valid[3:2]),
        .frag_addr     (lane_addr[27:14]),
        .frag_color    (lane_color[127:64]),
        .frag_depth    (lane_depth[95:48]),
        .frag_cover    (lane_cover[31:16]),
        .cfg_depth_tol (cfg_depth_tol),
        .rsv_valid     (rsv_valid),
        .rsv_lane      (rsv_lane),
        .rsv_init      (rsv_init),
        .rsv_addr      (rsv_addr),
        .line_valid    (line_valid[1]),
        .line_data     (line_data[LINE_WIDTH +: LINE_WIDTH]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[3:2]),
        .scan_out      (scan_out[3:2])
    );

    tbuf_bank u_bank2 (
        .clk           (clk),
        .rst           (partition_rst_q),
        .frag_valid    (lane_valid[5:4]),
        .frag_addr     (lane_addr[41:28]),
        .frag_color    (lane_color[191:128]),
        .frag_depth    (lane_depth[143:96]),
        .frag_cover    (lane_cover[47:32]),
        .cfg_depth_tol (cfg_depth_tol),
        .rsv_valid     (rsv_valid),
        .rsv_lane      (rsv_lane),
        .rsv_init      (rsv_init),
        .rsv_addr      (rsv_addr),
        .line_valid    (line_valid[2]),
        .line_data     (line_data[2*LINE_WIDTH +: LINE_WIDTH]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[5:4]),
        .scan_out      (scan_out[5:4])
    );

    tbuf_bank u_bank3 (
        .clk           (clk),
        .rst           (partition_rst_q),
        .frag_valid    (lane_valid[7:6]),
        .frag_addr     (lane_addr[55:42]),
        .frag_color    (lane_color[255:192]),
        .frag_depth    (lane_depth[191:144]),
        .frag_cover    (lane_cover[63:48]),
        .cfg_depth_tol (cfg_depth_tol),
        .rsv_valid     (rsv_valid),
        .rsv_lane      (rsv_lane),
        .rsv_init      (rsv_init),
        .rsv_addr      (rsv_addr),
        .line_valid    (line_valid[3]),
        .line_data     (line_data[3*LINE_WIDTH +: LINE_WIDTH]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[7:6]),
        .scan_out      (scan_out[7:6])
    );

    // Resolve
    logic pix_valid;
    logic [127:0] pix_data;

    tbuf_resolve u_resolve (
        .clk             (clk),
        .rst             (partition_rst_q),
        .line_valid      (line_valid),
        .line_data       (line_data),
        .cfg_clear_color (cfg_clear_color),
        .cfg_clear_load  (cfg_clear_load),
        .pix_valid       (pix_valid),
        .pix_data        (pix_data),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[9:8]),
        .scan_out        (scan_out[9:8])
    );

    // Pixel egress
    tbuf_egress u_egress (
        .clk           (clk),
        .rst           (core_rst),
        .port_block    (core_block),
        .scan_en       (scan_en),
        .pix_valid     (pix_valid),
        .pix_data      (pix_data),
        .px_valid      (px_valid),
        .px_ready      (px_ready),
        .px_data       (px_data),
        .px_last       (px_last),
        .credit_return (credit_return),
        .tile_count    (tile_count)
    );

    // Top logic chains are stitched by the flow
    assign scan_out[11:10] = 2'b00;

endmodule
