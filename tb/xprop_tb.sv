// Four-state reset testbench
`timescale 1ns/1ps

module xprop_tb;

  localparam real LOW_NS = 0.556;
  localparam real HIGH_NS = 0.555;
  localparam int RESET_CYCLES = 8;
  localparam int QUIET_CYCLES = 2;
  localparam int CHECK_FROM = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 40;
  localparam int AXI_TIMEOUT = 50;
  localparam int LINK_TIMEOUT = 400;
  localparam int PX_TIMEOUT = 1000;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int BEATS_PER_TILE = 256;

  localparam logic [7:0] CLEAR_COLOR_ADDRESS = 8'h00;
  localparam logic [7:0] TILE_COUNT_ADDRESS = 8'h0c;
  localparam logic [1:0] OKAY = 2'b00;

  localparam logic [31:0] CLEAR_COLOR = 32'h4433_2211;
  localparam logic [31:0] BLEND_COLOR = 32'h8040_2010;
  localparam logic [7:0] BLEND_COVER = 8'h0f;
  localparam int BLEND_X = 5;
  localparam int BLEND_Y = 2;

  // Ports
  // Every input except the clock and the two resets starts unknown.
  logic         clk = 1'b0;
  logic         rst_n;
  logic         s_axi_aresetn;
  logic         frag_valid;
  logic         frag_ready;
  logic [591:0] frag_data;
  logic         frag_eot;
  logic         px_valid;
  logic         px_ready;
  logic [127:0] px_data;
  logic         px_last;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         axi_clk;
  logic         scan_en;
  logic         test_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  tbuf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_data     (frag_data),
    .frag_eot      (frag_eot),
    .px_valid      (px_valid),
    .px_ready      (px_ready),
    .px_data       (px_data),
    .px_last       (px_last),
    .s_axi_aresetn (s_axi_aresetn),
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
    .axi_clk       (axi_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clock
  always begin
    #(LOW_NS) clk = 1'b1;
    #(HIGH_NS) clk = 1'b0;
  end

  int cycle = 0;
  int release_cycle = -1;

  always @(posedge clk) begin
    cycle++;
  end

  // Verdict
  // A failure stops with $stop(0) rather than $finish, because vvp -N then
  // exits with 1 and prints nothing after the verdict line.
  task automatic fail(input string reason);
    $display("XSIM FAIL: %s", reason);
    $stop(0);
  endtask

  initial begin
    #(WATCHDOG_CYCLES * (LOW_NS + HIGH_NS));
    fail($sformatf("watchdog, run not finished after %0d cycles", WATCHDOG_CYCLES));
  end

  // Output checks
  bit reset_checks = 1'b0;
  bit run_checks = 1'b0;
  int checked_edges = 0;

  // Test each signal on its own, because this Icarus release reports a
  // concatenation as unknown even when every bit of it is known.
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(frag_ready)) names = {names, " frag_ready"};
    if ($isunknown(px_valid)) names = {names, " px_valid"};
    if ($isunknown(px_last)) names = {names, " px_last"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
    if ($isunknown(axi_clk)) names = {names, " axi_clk"};
    if (px_valid === 1'b1 && $isunknown(px_data)) names = {names, " px_data"};
    if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) names = {names, " s_axi_bresp"};
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) names = {names, " s_axi_rdata"};
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) names = {names, " s_axi_rresp"};
    return names;
  endfunction

  // Sample on both clk edges, each of which sees the values settled since the edge before
  always @(clk) begin
    if (reset_checks && {frag_ready, px_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                         s_axi_rvalid} !== 7'b0) begin
      fail($sformatf("a handshake output is not low in reset at cycle %0d: frag_ready %b px_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
                     cycle, frag_ready, px_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    end
    if (run_checks) begin
      string names;
      names = unknown_outputs();
      if (names != "") begin
        fail($sformatf("unknown output at the %s clk edge of cycle %0d, %0d cycles after the release:%s",
                       clk ? "rising" : "falling", cycle, cycle - release_cycle, names));
      end
      checked_edges++;
    end
  end

  // Fragments
  function automatic logic [73:0] fragment(input int x, input int y, input logic [31:0] color, input logic [23:0] depth,
                                         input logic [7:0] coverage);
    return {5'(y), 5'(x), color, depth, coverage};
  endfunction

  // A fragment without coverage may carry anything, so its other fields are left unknown
  localparam logic [73:0] EMPTY = {{66{1'bx}}, 8'h00};

  function automatic logic [31:0] solid_color(input int index);
    return 32'hc080_4008 + index * 32'h0101_0101;
  endfunction

  function automatic logic [31:0] blend(input logic [31:0] color, input logic [31:0] clear, input int samples);
    logic [31:0] result;
    for (int channel = 0; channel < 4; channel++) begin
      result[8*channel +: 8] = 8'((samples * color[8*channel +: 8] + (8 - samples) * clear[8*channel +: 8] + 4) >> 3);
    end
    return result;
  endfunction

  // Beat 0 covers rows 0 and 1 of columns 0 to 3 fully, one fragment on every lane
  function automatic logic [591:0] first_beat();
    logic [591:0] data;
    for (int i = 0; i < 8; i++) begin
      data[74*i +: 74] = fragment(i % 4, i / 4, solid_color(i), 24'(1000 * (i + 1)), 8'hff);
    end
    return data;
  endfunction

  // Beat 1 ends the tile with one half-covered pixel and seven empty fragments
  function automatic logic [591:0] last_beat();
    logic [591:0] data;
    data[73:0] = fragment(BLEND_X, BLEND_Y, BLEND_COLOR, 24'h000800, BLEND_COVER);
    for (int i = 1; i < 8; i++) begin
      data[74*i +: 74] = EMPTY;
    end
    return data;
  endfunction

  function automatic logic [31:0] expected_pixel(input int x, input int y);
    if (x < 4 && y < 2) begin
      return solid_color(4 * y + x);
    end
    if (x == BLEND_X && y == BLEND_Y) begin
      return blend(BLEND_COLOR, CLEAR_COLOR, $countones(BLEND_COVER));
    end
    return CLEAR_COLOR;
  endfunction

  task automatic send_beat(input logic [591:0] data, input logic eot);
    int waited = 0;
    frag_valid = 1'b1;
    frag_data = data;
    frag_eot = eot;
    do begin
      @(posedge clk);
      waited++;
      if (waited > LINK_TIMEOUT) begin
        fail($sformatf("fragment beat not accepted within %0d cycles", LINK_TIMEOUT));
      end
    end while (frag_ready !== 1'b1);
    @(negedge clk);
    frag_valid = 1'b0;
    frag_data = 'x;
    frag_eot = 1'bx;
    $display("xprop_tb: cycle %0d, fragment beat accepted, eot %b", cycle, eot);
  endtask

  // Pixel link
  bit px_enable = 1'b0;
  int px_beats = 0;

  // Stall one cycle in seven to pass beats through the egress queue
  always @(negedge clk) begin
    if (px_enable) begin
      px_ready = (cycle % 7 != 3);
    end
  end

  always @(posedge clk) begin
    if (px_valid === 1'b1 && px_ready === 1'b1) begin
      logic [127:0] expected;
      for (int k = 0; k < 4; k++) begin
        expected[32*k +: 32] = expected_pixel(4 * (px_beats % 8) + k, px_beats / 8);
      end
      if (px_beats >= BEATS_PER_TILE) begin
        fail($sformatf("pixel beat %0d after the end of the tile", px_beats));
      end
      if (px_data !== expected) begin
        fail($sformatf("pixel beat %0d is %h, expected %h", px_beats, px_data, expected));
      end
      if (px_last !== (px_beats == BEATS_PER_TILE - 1)) begin
        fail($sformatf("px_last is %b on pixel beat %0d", px_last, px_beats));
      end
      px_beats++;
      if (px_beats % 64 == 0) begin
        $display("xprop_tb: cycle %0d, %0d pixel beats received", cycle, px_beats);
      end
    end
  end

  // AXI4-Lite master
  // It is clocked by axi_clk, samples at its rising edge and drives at the
  // next falling edge of clk.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    int waited = 0;
    logic [1:0] response;
    @(posedge axi_clk);
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%02h not accepted within %0d axi_clk cycles", address, AXI_TIMEOUT));
      end
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no write response for 0x%02h within %0d axi_clk cycles", address, AXI_TIMEOUT));
      end
    end while (s_axi_bvalid !== 1'b1);
    response = s_axi_bresp;
    @(negedge clk);
    s_axi_bready = 1'b0;
    if (response !== OKAY) begin
      fail($sformatf("write to 0x%02h answered %b", address, response));
    end
    $display("xprop_tb: cycle %0d, wrote 0x%08h to 0x%02h", cycle, data, address);
  endtask

  task automatic axi_read(input logic [7:0] address, input logic [31:0] expected);
    int waited = 0;
    logic [31:0] data;
    logic [1:0] response;
    @(posedge axi_clk);
    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%02h not accepted within %0d axi_clk cycles", address, AXI_TIMEOUT));
      end
    end while (s_axi_arready !== 1'b1);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no read data for 0x%02h within %0d axi_clk cycles", address, AXI_TIMEOUT));
      end
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge clk);
    s_axi_rready = 1'b0;
    if (response !== OKAY || data !== expected) begin
      fail($sformatf("read of 0x%02h returned 0x%08h, %b, expected 0x%08h, OKAY", address, data, response, expected));
    end
    $display("xprop_tb: cycle %0d, read 0x%08h from 0x%02h", cycle, data, address);
  endtask

  // Run
  int ready_cycle = -1;
  int px_wait = 0;

  initial begin
    // Assert both resets at time 0
    // The assignment is nonblocking so that the edge from x to 0 comes after
    // every process has started. The AXI reset synchronizer gets no clock
    // before the divider restart and is cleared by that edge alone.
    rst_n <= 1'b0;
    s_axi_aresetn <= 1'b0;
    $display("xprop_tb: clk %0.3f ns, both resets low, every other input unknown", LOW_NS + HIGH_NS);

    // Hold both resets with the inputs unknown
    @(posedge clk);
    @(negedge clk);
    reset_checks = 1'b1;
    repeat (RESET_CYCLES - 1) @(negedge clk);

    // Drive the handshake and test inputs inactive
    frag_valid = 1'b0;
    px_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    $display("xprop_tb: cycle %0d, handshake, scan enable and test mode inputs driven inactive", cycle);
    repeat (QUIET_CYCLES) @(negedge clk);

    // Release both resets together
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    release_cycle = cycle;
    $display("xprop_tb: cycle %0d, both resets released", cycle);

    // Start the checks once the divider restart has set axi_clk
    repeat (CHECK_FROM) @(posedge clk);
    @(negedge clk);
    reset_checks = 1'b0;
    run_checks = 1'b1;
    $display("xprop_tb: cycle %0d, checking the control outputs at every clk edge from here, %0d rising edges after the release",
             cycle, CHECK_FROM);

    // Idle until INIT has finished
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if (ready_cycle < 0 && frag_ready === 1'b1) begin
        ready_cycle = cycle;
        $display("xprop_tb: cycle %0d, frag_ready rose %0d cycles after the release", cycle, cycle - release_cycle);
      end
    end
    if (ready_cycle < 0) begin
      fail($sformatf("frag_ready still low %0d cycles after the release", IDLE_CYCLES + CHECK_FROM));
    end
    $display("xprop_tb: cycle %0d, %0d idle cycles passed, %0d edges checked", cycle, IDLE_CYCLES, checked_edges);

    // Set the clear color and read it back
    axi_write(CLEAR_COLOR_ADDRESS, CLEAR_COLOR);
    axi_read(CLEAR_COLOR_ADDRESS, CLEAR_COLOR);

    // Send one tile of two beats
    px_enable = 1'b1;
    @(negedge clk);
    send_beat(first_beat(), 1'b0);
    send_beat(last_beat(), 1'b1);

    // Wait for the whole resolve
    while (px_beats < BEATS_PER_TILE) begin
      @(negedge clk);
      px_wait++;
      if (px_wait > PX_TIMEOUT) begin
        fail($sformatf("only %0d of %0d pixel beats within %0d cycles", px_beats, BEATS_PER_TILE, PX_TIMEOUT));
      end
    end
    px_enable = 1'b0;
    px_ready = 1'b0;

    // Read the tile count
    repeat (4) @(negedge clk);
    axi_read(TILE_COUNT_ADDRESS, 32'd1);

    // Stay idle with the checks running
    repeat (TAIL_CYCLES) @(negedge clk);
    $display("xprop_tb: cycle %0d, %0d clk edges checked, no unknown control output", cycle, checked_edges);
    $display("XSIM PASS");
    $finish(0);
  end

endmodule
