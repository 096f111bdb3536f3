// Slot SRAM read count
`timescale 1ns/1ps

module tbuf_reads_tb;

  localparam int LANES = 8;
  localparam int SLOTS = 5;

  tbuf_tb bench ();

  // read enables, lane L = {bank, lane in bank}
  logic [LANES-1:0][SLOTS-1:0] read_enable;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign read_enable[0][s] = bench.dut.u_bank0.u_lane0.g_slot[s].u_ram.read_enable;
    assign read_enable[1][s] = bench.dut.u_bank0.u_lane1.g_slot[s].u_ram.read_enable;
    assign read_enable[2][s] = bench.dut.u_bank1.u_lane0.g_slot[s].u_ram.read_enable;
    assign read_enable[3][s] = bench.dut.u_bank1.u_lane1.g_slot[s].u_ram.read_enable;
    assign read_enable[4][s] = bench.dut.u_bank2.u_lane0.g_slot[s].u_ram.read_enable;
    assign read_enable[5][s] = bench.dut.u_bank2.u_lane1.g_slot[s].u_ram.read_enable;
    assign read_enable[6][s] = bench.dut.u_bank3.u_lane0.g_slot[s].u_ram.read_enable;
    assign read_enable[7][s] = bench.dut.u_bank3.u_lane1.g_slot[s].u_ram.read_enable;
  end

  string       reads_file;
  logic [31:0] expected [LANES];
  int          reads [LANES][SLOTS];

  // load the model's counts
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    reads_file = {"tests/cases/", test_name, ".reads.hex"};
    for (int lane = 0; lane < LANES; lane++) begin
      expected[lane] = '1;
      for (int s = 0; s < SLOTS; s++)
        reads[lane][s] = 0;
    end
    $readmemh(reads_file, expected);
    $display("tbuf_reads_tb: counting the read cycles of %0d slot SRAMs against %s", LANES * SLOTS, reads_file);
  end

  // count on the falling edge, where the enable is stable for the next read edge
  always @(negedge bench.clk) begin
    for (int lane = 0; lane < LANES; lane++)
      for (int s = 0; s < SLOTS; s++)
        if (read_enable[lane][s])
          reads[lane][s]++;
  end

  // compare once the bench has finished
  final begin
    int mismatches = 0;
    int total = 0;
    bit loaded = expected[0] != '1;
    if (!loaded) begin
      $display("BENCH FAIL: no read counts in %s", reads_file);
      mismatches++;
    end
    for (int lane = 0; lane < LANES && loaded; lane++)
      for (int s = 0; s < SLOTS; s++) begin
        total += reads[lane][s];
        if (reads[lane][s] != int'(expected[lane])) begin
          $display("BENCH FAIL: lane %0d slot %0d SRAM read in %0d cycles, the model expects %0d", lane, s,
                   reads[lane][s], expected[lane]);
          mismatches++;
        end
      end
    if (mismatches == 0) begin
      $display("tbuf_reads_tb: %0d read cycles over %0d slot SRAMs, as the model expects", total, LANES * SLOTS);
      if (bench.failures == 0)
        $display("BENCH PASS");
    end
  end

endmodule
