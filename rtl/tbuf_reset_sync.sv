// Reset synchronizer

module tbuf_reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic rst_sync,
    output logic port_block
);

    logic released;
    logic rst_async;
    logic rst_hold_q;
    logic rst_sync_q;

    // Assert at once, release on the second edge
    tbuf_sync_cell u_sync (
        .clk     (clk),
        .clear_n (reset_n),
        .d       (1'b1),
        .q       (released)
    );

    assign rst_async = ~released;

    // Delay two edges for the synchronous reset
    always_ff @(posedge clk) begin
        rst_hold_q <= rst_async;
        rst_sync_q <= rst_hold_q;
    end

    assign rst_sync = rst_sync_q;

    // Block the port handshakes until the flops have been reset
    // The block follows the reset pin without a clock, so it may drive port outputs only. Accepts
    // and load enables inside take rst_sync.
    assign port_block = rst_async | rst_sync_q;

endmodule
