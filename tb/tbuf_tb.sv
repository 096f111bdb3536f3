// Tomtit-TBUF top-level testbench
`timescale 1ns/1ps

module tbuf_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_TILES = 64;
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_STEPS = 1024;
  localparam int BEATS_PER_TILE = 256;
  localparam int FAIL_LIMIT = 20;
  localparam int STEP_TIMEOUT = 40000;
  localparam int RUN_TIMEOUT = 400000;
  localparam int AXI_TIMEOUT = 300;

  // script operations, as written by model/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_RELEASE = 8'h01;
  localparam logic [7:0] OP_SEND = 8'h02;
  localparam logic [7:0] OP_WAIT_SENT = 8'h03;
  localparam logic [7:0] OP_WAIT_PX = 8'h04;
  localparam logic [7:0] OP_IDLE = 8'h05;
  localparam logic [7:0] OP_PX_MODE = 8'h06;
  localparam logic [7:0] OP_AXI_WRITE = 8'h07;
  localparam logic [7:0] OP_AXI_READ = 8'h08;
  localparam logic [7:0] OP_AXI_WAIT = 8'h09;
  localparam logic [7:0] OP_CORE_RESET = 8'h0A;
  localparam logic [7:0] OP_AXI_RESET = 8'h0B;
  localparam logic [7:0] OP_RESET_WAIT = 8'h0C;
  localparam logic [7:0] OP_AXI_RW_SAME = 8'h0D;
  localparam logic [7:0] OP_TILE = 8'h0E;
  localparam logic [7:0] OP_INFO = 8'h0F;
  localparam logic [7:0] OP_FRAG_MODE = 8'h10;
  localparam logic [7:0] OP_FIGURES = 8'h11;

  localparam int PX_HIGH = 0;
  localparam int PX_RANDOM = 1;
  localparam int PX_LOW = 2;
  localparam int PX_COUNT = 3;

  localparam int AXI_NONE = 0;
  localparam int AXI_WR = 1;
  localparam int AXI_RD = 2;
  localparam int AXI_BOTH = 3;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         frag_valid = 1'b0;
  logic         frag_ready;
  logic [591:0] frag_data = '0;
  logic         frag_eot = 1'b0;
  logic         px_valid;
  logic         px_ready = 1'b0;
  logic [127:0] px_data;
  logic         px_last;
  logic         s_axi_aresetn = 1'b0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         axi_clk;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [11:0]  scan_in = '0;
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

  // vectors
  logic [599:0] frag_mem [MAX_BEATS];
  logic [131:0] px_mem [MAX_BLOCKS * BEATS_PER_TILE];
  logic [127:0] script_mem [MAX_STEPS];

  string test_name = "";
  int    seed = 1;
  real   period_ns = 1.111;
  real   high_ns = 0.555;
  real   low_ns = 0.556;

  int beat_count = 0;
  int tile_count = 0;
  int block_count = 0;
  int slot_count = 0;
  int tile_first [MAX_TILES + 1];
  int tile_variants [MAX_TILES];
  int tile_block [MAX_TILES][2];
  int beat_tile [MAX_BEATS + 1];

  // run state
  int  cycle = 0;
  int  axi_cycle = 0;
  int  failures = 0;
  int  pc = 0;
  bit  op_started = 1'b0;
  int  op_start_cycle = 0;
  int  idle_until = 0;
  bit  figures_on = 1'b0;

  // snapshot at each rising clk edge
  logic         s_rst_n = 1'b0;
  logic         s_frag_valid = 1'b0;
  logic         s_frag_ready = 1'b0;
  logic         s_px_valid = 1'b0;
  logic         s_px_ready = 1'b0;
  logic [127:0] s_px_data = '0;
  logic         s_px_last = 1'b0;
  logic         s_axi_clk = 1'b0;
  logic         s_aresetn = 1'b0;
  logic         s_awvalid = 1'b0;
  logic         s_awready = 1'b0;
  logic         s_wvalid = 1'b0;
  logic         s_wready = 1'b0;
  logic         s_bvalid = 1'b0;
  logic         s_bready = 1'b0;
  logic [1:0]   s_bresp = '0;
  logic         s_arvalid = 1'b0;
  logic         s_arready = 1'b0;
  logic         s_rvalid = 1'b0;
  logic         s_rready = 1'b0;
  logic [31:0]  s_rdata = '0;
  logic [1:0]   s_rresp = '0;

  // resets
  int core_low_edges = 0;
  int core_length = 0;
  int axi_low_edges = 0;
  int axi_length = 0;
  bit core_checks = 1'b0;
  bit axi_checks = 1'b0;
  bit core_abandoned = 1'b0;
  bit axi_running = 1'b0;
  int both_low_edges = 0;
  int restart_cycle = -1;

  // fragment link
  int tx_pos = 0;
  int send_limit = 0;
  bit tx_started = 1'b0;
  bit presenting = 1'b0;
  int frag_percent = 100;

  // px link
  int        rx_tile = 0;
  int        rx_beat = 0;
  bit [1:0]  rx_mask = 2'b11;
  bit        rx_reported = 1'b0;
  int        completed = 0;
  int        abandoned = 0;
  int        px_total = 0;
  int        px_mode = PX_HIGH;
  int        px_percent = 100;
  int        px_allow = 0;
  bit        stall_prev = 1'b0;
  logic [128:0] stall_beat = '0;

  // per-tile measurements
  int tile_fragments [MAX_TILES];
  int tile_first_accept [MAX_TILES];
  int tile_last_accept [MAX_TILES];
  int tile_holdoff [MAX_TILES];
  int tile_px_first [MAX_TILES];
  int tile_px_last [MAX_TILES];

  // AXI master
  int          axi_kind = AXI_NONE;
  bit          axi_pending_aw = 1'b0;
  bit          axi_pending_w = 1'b0;
  bit          axi_pending_ar = 1'b0;
  bit          axi_pending_b = 1'b0;
  bit          axi_pending_r = 1'b0;
  int          axi_aw_at = -1;
  int          axi_w_at = -1;
  int          axi_ar_at = -1;
  int          axi_start = 0;
  int          axi_w_from = 0;
  int          axi_aw_from = 0;
  int          axi_bready_delay = 0;
  int          axi_rready_delay = 0;
  int          axi_accepted_at = 0;
  bit          axi_may_abort = 1'b0;
  bit          axi_alternative = 1'b0;
  bit          axi_masked = 1'b0;
  logic [7:0]  axi_write_address = '0;
  logic [7:0]  axi_read_address = '0;
  logic [31:0] axi_write_data = '0;
  logic [3:0]  axi_strobe = '0;
  logic [1:0]  axi_bresp_expected = '0;
  logic [1:0]  axi_rresp_expected = '0;
  logic [31:0] axi_expected = '0;
  logic [31:0] axi_alternative_value = '0;
  logic [31:0] axi_old = '0;
  logic [31:0] axi_new = '0;
  bit          b_stall_prev = 1'b0;
  bit          r_stall_prev = 1'b0;
  logic [33:0] r_stall_value = '0;
  logic [1:0]  b_stall_value = '0;

  // PX_PENDING bounds after the last clk edge and the one before
  int pend_tiles = 0;
  int pend_sent = 0;
  int pend_open = 0;
  int pend_reset_until = 0;
  bit pend_may = 1'b0;
  bit pend_must = 1'b0;
  bit pend_older = 1'b0;
  bit pend_held = 1'b0;
  bit prior_may = 1'b0;
  bit prior_must = 1'b0;
  bit prior_older = 1'b0;
  bit prior_held = 1'b0;

  // STATUS read in flight
  int status_at = -1;
  bit status_may = 1'b0;
  bit status_must = 1'b0;
  bit status_older = 1'b0;
  bit status_held = 1'b0;
  bit status_quiet = 1'b0;
  int status_reads = 0;
  int status_high = 0;
  int status_edges = 0;

  // reporting
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= FAIL_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish(0);
    end
  endfunction

  function automatic void fatal(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $display("BENCH FAIL: run %s stopped", test_name);
    $finish(0);
  endfunction

  function automatic string beat_name(int beat);
    return $sformatf("beat %0d (row %0d, x %0d..%0d)", beat, beat / 8, 4 * (beat % 8), 4 * (beat % 8) + 3);
  endfunction

  function automatic int live_fragments(logic [591:0] data);
    int count = 0;
    for (int i = 0; i < 8; i++)
      if (data[74 * i +: 8] != 8'h00)
        count++;
    return count;
  endfunction

  // sample the ports just before each rising edge takes effect
  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      s_rst_n = rst_n;
      s_frag_valid = frag_valid;
      s_frag_ready = frag_ready;
      s_px_valid = px_valid;
      s_px_ready = px_ready;
      s_px_data = px_data;
      s_px_last = px_last;
      s_axi_clk = axi_clk;
      s_aresetn = s_axi_aresetn;
      s_awvalid = s_axi_awvalid;
      s_awready = s_axi_awready;
      s_wvalid = s_axi_wvalid;
      s_wready = s_axi_wready;
      s_bvalid = s_axi_bvalid;
      s_bready = s_axi_bready;
      s_bresp = s_axi_bresp;
      s_arvalid = s_axi_arvalid;
      s_arready = s_axi_arready;
      s_rvalid = s_axi_rvalid;
      s_rready = s_axi_rready;
      s_rdata = s_axi_rdata;
      s_rresp = s_axi_rresp;
    end
  end

  // bounds on PX_PENDING after the last clk edge
  // Beats are owed from the end-of-tile handshake, so the bit may be 1 while any are owed. It must be 1
  // while a beat waits at the port or a tile is partly sent. A core reset reaches STATUS by its fifth edge.
  task automatic pending_bounds();
    int owed = BEATS_PER_TILE * pend_tiles - pend_sent;
    bit settling = cycle < pend_reset_until;
    pend_may = owed > 0 || settling;
    pend_must = owed > 0 && (px_valid || pend_sent % BEATS_PER_TILE != 0);
    pend_older = owed > BEATS_PER_TILE || settling;
    pend_held = (owed > 0 || pend_open > 0) && !settling;
  endtask

  function automatic bit is_status(logic [7:0] address);
    return address[7:2] == 6'h02;
  endfunction

  // take the bounds at the edge that accepts a STATUS read, either side of it
  task automatic status_accepted();
    status_at = cycle;
    status_may = prior_may || pend_may;
    status_must = prior_must && pend_must;
    status_older = prior_older || pend_older;
    status_held = prior_held && pend_held;
    status_quiet = cycle - 1 >= pend_reset_until;
  endtask

  task automatic status_check(logic [31:0] value);
    string expected = status_must ? "1" : status_may ? "0 or 1" : "0";
    status_reads++;
    if (value[4])
      status_high++;
    if (status_may && !status_must)
      status_edges++;
    $display("tbuf_tb: STATUS %08h accepted at cycle %0d, PX_PENDING expected %s", value, status_at, expected);
    if (value[31:5] != 27'd0)
      fail($sformatf("STATUS %08h: bits [31:5] are not 0", value));
    if (value[4] && !status_may)
      fail($sformatf("STATUS %08h at cycle %0d: PX_PENDING is 1 after every px beat was transferred", value,
                     status_at));
    if (!value[4] && status_must)
      fail($sformatf("STATUS %08h at cycle %0d: PX_PENDING is 0 while px beats wait", value, status_at));
    if (status_quiet && value[2:0] == 3'd3 && !value[4])
      fail($sformatf("STATUS %08h at cycle %0d: RESOLVE without PX_PENDING", value, status_at));
    if (status_quiet && value[2:0] == 3'd2 && value[4] && !status_older)
      fail($sformatf("STATUS %08h at cycle %0d: PX_PENDING in DRAIN with no earlier tile pending", value,
                     status_at));
    if (value[4:3] == 2'b00 && status_held)
      fail($sformatf("STATUS %08h at cycle %0d: idle while the block holds link or px beats", value, status_at));
  endtask

  // load vectors
  // vector folder beside the bench source
  // Sign-off runs the patched bench from the project root, where tests/cases still holds the 1.0
  // vectors, so the folder is taken from the path under which this file was compiled.
  function automatic string cases_folder();
    string source = `__FILE__;
    for (int i = source.len() - 1; i >= 0; i--)
      if (source[i] == "/")
        return {source.substr(0, i), "../tests/cases/"};
    return "../tests/cases/";
  endfunction

  task automatic load();
    string prefix;
    logic [127:0] word;
    int tile;
    prefix = {cases_folder(), test_name};
    $display("tbuf_tb: vectors %s.*.hex", prefix);
    for (int i = 0; i < MAX_STEPS; i++)
      script_mem[i] = {OP_END, 120'h0};
    $readmemh({prefix, ".script.hex"}, script_mem);
    word = script_mem[0];
    if (word[127:120] != OP_INFO)
      fatal({"cannot read ", prefix, ".script.hex"});
    beat_count = int'(word[119:96]);
    tile_count = int'(word[95:64]);
    block_count = int'(word[63:32]);
    slot_count = int'(word[31:0]);
    if (beat_count > MAX_BEATS || tile_count > MAX_TILES || block_count > MAX_BLOCKS)
      fatal("vector files are larger than the bench arrays");
    $readmemh({prefix, ".frag.hex"}, frag_mem, 0, beat_count - 1);
    $readmemh({prefix, ".px.hex"}, px_mem, 0, block_count * BEATS_PER_TILE - 1);
    pc = 1;
    while (script_mem[pc][127:120] == OP_TILE) begin
      word = script_mem[pc];
      tile = int'(word[119:96]);
      tile_variants[tile] = int'(word[95:64]);
      tile_block[tile][0] = int'(word[63:32]);
      tile_block[tile][1] = int'(word[31:0]);
      pc++;
    end

    // map beats to tiles
    tile = 0;
    tile_first[0] = 0;
    for (int beat = 0; beat < beat_count; beat++) begin
      beat_tile[beat] = tile;
      if (frag_mem[beat][592]) begin
        tile++;
        if (tile <= MAX_TILES)
          tile_first[tile] = beat + 1;
      end
    end
    beat_tile[beat_count] = tile;
    if (tile != tile_count)
      fatal($sformatf("%0d end-of-tile beats in %s.frag.hex, expected %0d", tile, prefix, tile_count));
    for (int i = 0; i < block_count * BEATS_PER_TILE; i++)
      if (px_mem[i][128] != (i % BEATS_PER_TILE == BEATS_PER_TILE - 1))
        fatal($sformatf("%s.px.hex is damaged at line %0d", prefix, i));
    for (int t = 0; t < MAX_TILES; t++) begin
      tile_fragments[t] = 0;
      tile_first_accept[t] = -1;
      tile_last_accept[t] = -1;
      tile_holdoff[t] = 0;
      tile_px_first[t] = -1;
      tile_px_last[t] = -1;
    end
    $display("tbuf_tb: run %s, seed %0d, clk %0.3f ns, %0d beats in %0d tiles, vectors for SLOTS = %0d",
             test_name, seed, period_ns, beat_count, tile_count, slot_count);
  endtask

  // fragment link and px link
  task automatic beat_accepted();
    int tile = beat_tile[tx_pos];
    if (tile_first_accept[tile] < 0)
      tile_first_accept[tile] = cycle;
    tile_last_accept[tile] = cycle;
    tile_fragments[tile] += live_fragments(frag_mem[tx_pos][591:0]);
    if (frag_mem[tx_pos][592]) begin
      pend_tiles++;
      pend_open = 0;
    end else begin
      pend_open++;
    end
    tx_started = !frag_mem[tx_pos][592];
    tx_pos++;
    presenting = 1'b0;
  endtask

  task automatic px_beat();
    logic [131:0] expected;
    bit [1:0] mask;
    string detail;
    if (rx_tile >= tile_count) begin
      fail($sformatf("px beat %032h after the last tile", s_px_data));
      return;
    end
    mask = rx_mask & (tile_variants[rx_tile] > 1 ? 2'b11 : 2'b01);
    for (int v = 0; v < 2; v++) begin
      if (mask[v]) begin
        expected = px_mem[tile_block[rx_tile][v] * BEATS_PER_TILE + rx_beat];
        if ({s_px_last, s_px_data} != expected[128:0])
          mask[v] = 1'b0;
      end
    end
    if (mask == 2'b00 && !rx_reported) begin
      expected = px_mem[tile_block[rx_tile][0] * BEATS_PER_TILE + rx_beat];
      detail = "";
      for (int k = 0; k < 4; k++)
        if (s_px_data[32 * k +: 32] != expected[32 * k +: 32])
          detail = {detail, $sformatf(" pixel (%0d,%0d) got %08h expected %08h;", 4 * (rx_beat % 8) + k,
                                      rx_beat / 8, s_px_data[32 * k +: 32], expected[32 * k +: 32])};
      if (s_px_last != expected[128])
        detail = {detail, $sformatf(" px_last got %0d expected %0d", s_px_last, expected[128])};
      fail($sformatf("tile %0d %s:%s", rx_tile, beat_name(rx_beat), detail));
      rx_reported = 1'b1;
    end
    rx_mask = mask;
    pend_sent++;
    if (px_mode == PX_COUNT && px_allow > 0)
      px_allow--;
    if (rx_beat == 0)
      tile_px_first[rx_tile] = cycle;
    tile_px_last[rx_tile] = cycle;
    px_total++;
    rx_beat++;
    if (rx_beat == BEATS_PER_TILE) begin
      completed++;
      if (tile_variants[rx_tile] > 1 && rx_mask[0])
        $display("tbuf_tb: tile %0d resolved at cycle %0d with the registers from before the AXI reset", rx_tile, cycle);
      else if (tile_variants[rx_tile] > 1 && rx_mask[1])
        $display("tbuf_tb: tile %0d resolved at cycle %0d with the reset register values", rx_tile, cycle);
      else
        $display("tbuf_tb: tile %0d resolved at cycle %0d", rx_tile, cycle);
      rx_tile++;
      rx_beat = 0;
      rx_mask = 2'b11;
      rx_reported = 1'b0;
    end
  endtask

  task automatic abandon();
    int next;
    core_abandoned = 1'b1;
    presenting = 1'b0;
    stall_prev = 1'b0;
    if (tx_started) begin
      tx_pos = tile_first[beat_tile[tx_pos] + 1];
      tx_started = 1'b0;
    end
    next = beat_tile[tx_pos];
    if (rx_tile < next) begin
      $display("tbuf_tb: core reset at cycle %0d abandons tile %0d to %0d after %0d px beats of tile %0d",
               cycle, rx_tile, next - 1, rx_beat, rx_tile);
      abandoned += next - rx_tile;
      rx_tile = next;
      rx_beat = 0;
      rx_mask = 2'b11;
      rx_reported = 1'b0;
    end
  endtask

  task automatic core_side();
    prior_may = pend_may;
    prior_must = pend_must;
    prior_older = pend_older;
    prior_held = pend_held;
    if (!s_rst_n && core_checks) begin
      if (s_frag_ready)
        fail("frag_ready is high in core reset");
      if (s_px_valid)
        fail("px_valid is high in core reset");
    end
    if (s_rst_n && s_frag_valid) begin
      if (s_frag_ready)
        beat_accepted();
      else
        tile_holdoff[beat_tile[tx_pos]]++;
    end
    if (s_rst_n && stall_prev) begin
      if (!s_px_valid)
        fail("px_valid fell without a transfer");
      else if ({s_px_last, s_px_data} != stall_beat)
        fail("px_data or px_last changed while px_ready was low");
    end
    if (s_rst_n && s_px_valid && s_px_ready)
      px_beat();
    stall_prev = s_rst_n && s_px_valid && !s_px_ready;
    stall_beat = {s_px_last, s_px_data};
    if (!s_rst_n && !core_abandoned && core_checks)
      abandon();
    if (s_rst_n)
      core_abandoned = 1'b0;
    pending_bounds();
  endtask

  // axi_clk phase, known from the third edge after both resets were low for 4 cycles
  // A shorter overlap may or may not restart the divider, so the check pauses until the next full one.
  task automatic clock_side();
    if (!s_rst_n && !s_aresetn) begin
      both_low_edges++;
      return;
    end
    if (both_low_edges > 0) begin
      restart_cycle = both_low_edges >= 4 ? cycle + 2 : -1;
      if (restart_cycle >= 0)
        $display("tbuf_tb: both resets low for %0d cycles, axi_clk restarts at cycle %0d", both_low_edges,
                 restart_cycle);
      both_low_edges = 0;
    end
    if (restart_cycle >= 0 && cycle >= restart_cycle && axi_clk != ((cycle - restart_cycle) % 2 == 0)) begin
      fail($sformatf("axi_clk is %0d in cycle %0d after its restart at cycle %0d", axi_clk, cycle - restart_cycle,
                     restart_cycle));
      restart_cycle = -1;
    end
  endtask

  // AXI monitor, once for each rising edge of axi_clk
  task automatic axi_abort(string why);
    if (axi_kind == AXI_NONE)
      return;
    if (!axi_may_abort)
      fail($sformatf("AXI transfer to %02h lost: %s", axi_kind == AXI_RD ? axi_read_address : axi_write_address, why));
    axi_kind = AXI_NONE;
    axi_pending_aw = 1'b0;
    axi_pending_w = 1'b0;
    axi_pending_ar = 1'b0;
    axi_pending_b = 1'b0;
    axi_pending_r = 1'b0;
  endtask

  task automatic axi_side();
    bit write_done;
    logic [31:0] want;
    axi_cycle++;
    if (!s_aresetn) begin
      if (axi_checks && (s_awready || s_wready || s_arready || s_bvalid || s_rvalid))
        fail($sformatf("AXI port active in AXI reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                       s_awready, s_wready, s_arready, s_bvalid, s_rvalid));
      axi_running = 1'b0;
      b_stall_prev = 1'b0;
      r_stall_prev = 1'b0;
      axi_abort("AXI reset");
      return;
    end
    axi_running = 1'b1;

    // response stability
    if (b_stall_prev && (!s_bvalid || s_bresp != b_stall_value))
      fail("bvalid or bresp changed while bready was low");
    if (r_stall_prev && (!s_rvalid || {s_rresp, s_rdata} != r_stall_value))
      fail("rvalid, rresp or rdata changed while rready was low");
    b_stall_prev = s_bvalid && !s_bready;
    b_stall_value = s_bresp;
    r_stall_prev = s_rvalid && !s_rready;
    r_stall_value = {s_rresp, s_rdata};

    // requests
    if (s_awvalid && s_awready) begin
      axi_pending_aw = 1'b0;
      axi_aw_at = axi_cycle;
    end
    if (s_wvalid && s_wready) begin
      axi_pending_w = 1'b0;
      axi_w_at = axi_cycle;
    end
    if (s_arvalid && s_arready) begin
      axi_pending_ar = 1'b0;
      axi_ar_at = axi_cycle;
      if (is_status(axi_read_address))
        status_accepted();
    end
    if (axi_aw_at >= 0 && axi_w_at >= 0 && axi_pending_b && axi_accepted_at < 0) begin
      if (axi_aw_at != axi_w_at)
        fail($sformatf("write to %02h: address accepted in AXI cycle %0d, data in %0d", axi_write_address,
                       axi_aw_at, axi_w_at));
      axi_accepted_at = axi_cycle;
    end

    // responses
    if (s_bvalid && (!axi_pending_b || axi_accepted_at < 0 || axi_accepted_at == axi_cycle))
      fail("bvalid without an accepted write");
    if (s_rvalid && (!axi_pending_r || axi_ar_at < 0 || axi_ar_at == axi_cycle))
      fail("rvalid without an accepted read");
    if (s_bvalid && s_bready) begin
      if (axi_pending_b && axi_accepted_at >= 0 && axi_accepted_at != axi_cycle) begin
        if (s_bresp != axi_bresp_expected)
          fail($sformatf("write to %02h: bresp %0d, expected %0d", axi_write_address, s_bresp,
                         axi_bresp_expected));
        axi_pending_b = 1'b0;
      end
    end
    if (s_rvalid && s_rready) begin
      if (axi_pending_r && axi_ar_at >= 0 && axi_ar_at != axi_cycle) begin
        want = axi_expected;
        if (axi_kind == AXI_BOTH)
          want = axi_ar_at <= axi_w_at ? axi_old : axi_new;
        if (s_rresp != axi_rresp_expected)
          fail($sformatf("read of %02h: rresp %0d, expected %0d", axi_read_address, s_rresp, axi_rresp_expected));
        if (axi_masked ? ((s_rdata ^ want) & axi_alternative_value) != 0 :
            s_rdata != want && !(axi_alternative && s_rdata == axi_alternative_value))
          fail($sformatf("read of %02h: rdata %08h, expected %08h%s", axi_read_address, s_rdata, want,
                         axi_masked ? $sformatf(" in bits %08h", axi_alternative_value) :
                         axi_alternative ? $sformatf(" or %08h", axi_alternative_value) : ""));
        if (is_status(axi_read_address))
          status_check(s_rdata);
        axi_pending_r = 1'b0;
      end
    end

    write_done = !axi_pending_aw && !axi_pending_w && !axi_pending_b;
    if (axi_kind != AXI_NONE && write_done && !axi_pending_ar && !axi_pending_r)
      axi_kind = AXI_NONE;
    else if (axi_kind != AXI_NONE && axi_cycle - axi_start > AXI_TIMEOUT)
      fatal($sformatf("AXI transfer to %02h not finished after %0d AXI cycles", axi_write_address, AXI_TIMEOUT));
  endtask

  task automatic axi_start_transfer(logic [127:0] word, int kind);
    axi_kind = kind;
    axi_start = axi_cycle;
    axi_aw_at = -1;
    axi_w_at = -1;
    axi_ar_at = -1;
    axi_accepted_at = -1;
    axi_may_abort = word[113];
    axi_alternative = word[116];
    axi_masked = word[117];
    axi_aw_from = axi_cycle;
    axi_w_from = axi_cycle;
    axi_bready_delay = 0;
    axi_rready_delay = 0;
    if (kind == AXI_WR) begin
      axi_write_address = word[103:96];
      axi_strobe = word[107:104];
      axi_bresp_expected = word[109:108];
      axi_write_data = word[95:64];
      axi_bready_delay = int'(word[63:32]);
      if (word[114])
        axi_aw_from = axi_cycle + int'(word[31:0]);
      if (word[115])
        axi_w_from = axi_cycle + int'(word[31:0]);
      axi_pending_aw = 1'b1;
      axi_pending_w = 1'b1;
      axi_pending_b = 1'b1;
    end else if (kind == AXI_RD) begin
      axi_read_address = word[103:96];
      axi_rresp_expected = word[109:108];
      axi_expected = word[95:64];
      axi_alternative_value = word[63:32];
      axi_rready_delay = int'(word[31:0]);
      axi_pending_ar = 1'b1;
      axi_pending_r = 1'b1;
    end else begin
      axi_write_address = word[103:96];
      axi_read_address = word[111:104];
      axi_write_data = word[95:64];
      axi_old = word[63:32];
      axi_new = word[31:0];
      axi_strobe = 4'hF;
      axi_bresp_expected = 2'b00;
      axi_rresp_expected = 2'b00;
      axi_may_abort = 1'b0;
      axi_alternative = 1'b0;
      axi_masked = 1'b0;
      axi_pending_aw = 1'b1;
      axi_pending_w = 1'b1;
      axi_pending_b = 1'b1;
      axi_pending_ar = 1'b1;
      axi_pending_r = 1'b1;
    end
  endtask

  // script
  function automatic bit op_done(logic [127:0] word);
    logic [7:0] code = word[127:120];
    int a = int'(word[119:96]);
    int b = int'(word[95:64]);
    case (code)
      OP_SEND, OP_PX_MODE, OP_FRAG_MODE, OP_FIGURES, OP_RELEASE:
        return 1'b1;
      OP_WAIT_SENT:
        return tx_pos >= a;
      OP_WAIT_PX:
        return rx_tile * BEATS_PER_TILE + rx_beat >= a * BEATS_PER_TILE + b;
      OP_IDLE:
        return cycle >= idle_until && (!word[64] || axi_clk == word[65]);
      OP_AXI_WRITE, OP_AXI_READ:
        return word[112] || axi_kind == AXI_NONE;
      OP_AXI_RW_SAME, OP_AXI_WAIT:
        return axi_kind == AXI_NONE;
      OP_CORE_RESET:
        return word[64] || rst_n;
      OP_AXI_RESET:
        return word[64] || s_axi_aresetn;
      OP_RESET_WAIT:
        return rst_n && s_axi_aresetn;
      default:
        return 1'b0;
    endcase
  endfunction

  // started stays 0 while the step cannot start yet
  task automatic op_start(logic [127:0] word, output bit started);
    logic [7:0] code = word[127:120];
    int a = int'(word[119:96]);
    int b = int'(word[95:64]);
    started = 1'b0;
    case (code)
      OP_RELEASE: begin
        core_length = a;
        axi_length = b;
      end
      OP_SEND:
        send_limit = a;
      OP_IDLE:
        idle_until = cycle + a;
      OP_PX_MODE: begin
        px_mode = a;
        px_percent = b;
        px_allow = b;
      end
      OP_FRAG_MODE:
        frag_percent = a;
      OP_FIGURES:
        figures_on = 1'b1;
      OP_AXI_WRITE, OP_AXI_READ, OP_AXI_RW_SAME: begin
        if (axi_kind != AXI_NONE || !s_axi_aresetn || !axi_running)
          return;
        axi_start_transfer(word, code == OP_AXI_WRITE ? AXI_WR : code == OP_AXI_READ ? AXI_RD : AXI_BOTH);
      end
      OP_CORE_RESET: begin
        if (!rst_n)
          fatal("core reset requested while in core reset");
        rst_n = 1'b0;
        core_low_edges = 0;
        pend_reset_until = cycle + 5;
        pend_tiles = 0;
        pend_sent = 0;
        pend_open = 0;
        core_length = a;
        $display("tbuf_tb: core reset for %0d cycles from cycle %0d", a, cycle);
      end
      OP_AXI_RESET: begin
        if (!b[1] && axi_clk)
          return;
        if (!s_axi_aresetn)
          fatal("AXI reset requested while in AXI reset");
        s_axi_aresetn = 1'b0;
        axi_low_edges = 0;
        axi_length = a;
        axi_running = 1'b0;
        $display("tbuf_tb: AXI reset for %0d AXI cycles from cycle %0d", a, cycle);
      end
      OP_END:
        finish_run(word);
      default:
        ;
    endcase
    started = 1'b1;
  endtask

  task automatic script();
    logic [127:0] word;
    bit started;
    for (int guard = 0; guard < 64; guard++) begin
      word = script_mem[pc];
      if (!op_started) begin
        op_start(word, started);
        if (!started) begin
          if (cycle - op_start_cycle > STEP_TIMEOUT)
            fatal($sformatf("step %0d (op %02h) cannot start", pc, word[127:120]));
          return;
        end
        op_started = 1'b1;
        op_start_cycle = cycle;
      end
      if (!op_done(word)) begin
        if (cycle - op_start_cycle > STEP_TIMEOUT)
          fatal($sformatf("step %0d (op %02h) timed out: %0d beats sent, px at tile %0d beat %0d", pc,
                          word[127:120], tx_pos, rx_tile, rx_beat));
        return;
      end
      pc++;
      op_started = 1'b0;
      op_start_cycle = cycle;
    end
  endtask

  // resets
  task automatic reset_control();
    if (!rst_n) begin
      core_low_edges++;
      if (core_low_edges >= 2)
        core_checks = 1'b1;
      if (core_length > 0 && core_low_edges >= core_length) begin
        rst_n = 1'b1;
        core_length = 0;
      end
    end
    if (!s_axi_aresetn) begin
      if (axi_clk && !s_axi_clk)
        axi_low_edges++;
      if (axi_low_edges >= 2)
        axi_checks = 1'b1;
      if (axi_length > 0 && axi_low_edges >= axi_length && !axi_clk) begin
        s_axi_aresetn = 1'b1;
        axi_length = 0;
      end
    end
  endtask

  // drive inputs for the next rising edge
  task automatic drive();
    if (!presenting && tx_pos < send_limit && tx_pos < beat_count && core_checks)
      presenting = frag_percent >= 100 || $urandom_range(99) < frag_percent;
    frag_valid = presenting;
    if (presenting) begin
      frag_data = frag_mem[tx_pos][591:0];
      frag_eot = frag_mem[tx_pos][592];
    end else begin
      for (int i = 0; i < 592; i += 32)
        frag_data[i +: 32] = $urandom;
      frag_eot = 1'($urandom_range(1));
    end

    case (px_mode)
      PX_HIGH: px_ready = 1'b1;
      PX_LOW: px_ready = 1'b0;
      PX_RANDOM: px_ready = $urandom_range(99) < px_percent;
      PX_COUNT: px_ready = px_allow > 0;
      default: px_ready = 1'b1;
    endcase

    if (!s_axi_aresetn) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      axi_abort("AXI reset");
    end else begin
      s_axi_awvalid = axi_pending_aw && axi_cycle >= axi_aw_from;
      s_axi_awaddr = axi_write_address;
      s_axi_wvalid = axi_pending_w && axi_cycle >= axi_w_from;
      s_axi_wdata = axi_write_data;
      s_axi_wstrb = axi_strobe;
      s_axi_bready = axi_pending_b && axi_accepted_at >= 0 && axi_cycle >= axi_accepted_at + axi_bready_delay;
      s_axi_arvalid = axi_pending_ar;
      s_axi_araddr = axi_read_address;
      s_axi_rready = axi_pending_r && axi_ar_at >= 0 && axi_cycle >= axi_ar_at + axi_rready_delay;
    end
  endtask

  // end of run
  task automatic finish_run(logic [127:0] word);
    int tiles = int'(word[119:96]);
    int completed_min = int'(word[95:64]);
    int abandoned_min = int'(word[63:32]);
    int abandoned_max = int'(word[31:0]);
    real rate;
    int resolve_cycles;
    int holdoff_max;
    if (rx_tile != tiles || rx_beat != 0)
      fail($sformatf("px link ended at tile %0d beat %0d, expected all %0d tiles", rx_tile, rx_beat, tiles));
    if (completed < completed_min)
      fail($sformatf("%0d tiles resolved, expected %0d", completed, completed_min));
    if (abandoned < abandoned_min || abandoned > abandoned_max)
      fail($sformatf("%0d tiles abandoned, expected %0d to %0d", abandoned, abandoned_min, abandoned_max));
    if (abandoned == 0 && px_total != BEATS_PER_TILE * completed)
      fail($sformatf("%0d px beats for %0d tiles", px_total, completed));
    if (tx_pos != beat_count)
      fail($sformatf("%0d of %0d link beats sent", tx_pos, beat_count));
    for (int t = 0; t < tile_count; t++)
      if (tile_first_accept[t] >= 0)
        $display("tbuf_tb: tile %0d: %0d fragments accepted in cycles %0d to %0d, input held off %0d cycles",
                 t, tile_fragments[t], tile_first_accept[t], tile_last_accept[t], tile_holdoff[t]);
    if (figures_on) begin
      rate = real'(tile_fragments[0]) / real'(tile_last_accept[0] - tile_first_accept[0] + 1);
      resolve_cycles = 0;
      holdoff_max = 0;
      for (int t = 0; t < tile_count; t++) begin
        if (tile_px_first[t] >= 0 && tile_px_last[t] - tile_px_first[t] + 1 > resolve_cycles)
          resolve_cycles = tile_px_last[t] - tile_px_first[t] + 1;
        if (t > 0 && tile_holdoff[t] > holdoff_max)
          holdoff_max = tile_holdoff[t];
      end
      $display("FIGURE fragments_per_cycle %0.3f", rate);
      $display("FIGURE resolve_cycles %0d", resolve_cycles);
      $display("FIGURE holdoff_cycles %0d", holdoff_max);
    end
    $display("tbuf_tb: %0d STATUS reads checked, %0d with PX_PENDING, %0d where either value was allowed",
             status_reads, status_high, status_edges);
    $display("tbuf_tb: %0d cycles, %0d tiles resolved, %0d abandoned, %0d px beats, %0d failures", cycle,
             completed, abandoned, px_total, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in run %s", failures, test_name);
    $finish(0);
  endtask

  // main loop, on the falling edge of clk
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      fatal("no +test=NAME given");
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("tbuf_tb: no +period_ns given, using %0.3f ns", period_ns);
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    load();
    void'($urandom(seed));
    fork
      forever begin
        #(low_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
    join_none
    forever begin
      @(negedge clk);
      if (cycle > RUN_TIMEOUT)
        fatal($sformatf("watchdog: run not finished after %0d cycles", RUN_TIMEOUT));
      core_side();
      clock_side();
      if (axi_clk && !s_axi_clk)
        axi_side();
      reset_control();
      script();
      drive();
    end
  end

endmodule
