// Pixel egress

module tbuf_egress (
    input  logic          clk,
    input  logic          rst,
    input  logic          port_block,
    input  logic          scan_en,
    input  logic          pix_valid,
    input  logic [127:0]  pix_data,
    output logic          px_valid,
    input  logic          px_ready,
    output logic [127:0]  px_data,
    output logic          px_last,
    output logic          credit_return,
    output logic [31:0]   tile_count
);

    // Nine entries and the output register hold the ten credits
    localparam int DEPTH = 9;

    logic out_valid_q;
    logic px_fire;
    logic out_free;
    logic fifo_empty;
    logic out_load;
    logic push;
    logic pop;
    logic [3:0] fifo_count;
    logic [3:0] write_index;
    logic [3:0] read_index;

    // Block the port during reset
    // The handshake inside takes the synchronized reset rather than the port
    // block, which the reset pin forces at once.
    assign px_valid = out_valid_q & ~port_block;
    assign px_fire = out_valid_q & px_ready & ~rst;

    // Steer beats past or into the queue
    assign out_free = ~out_valid_q | px_fire;
    assign fifo_empty = (fifo_count == 4'd0);
    assign out_load = out_free & (pix_valid | ~fifo_empty);
    assign pop = out_free & ~fifo_empty;
    assign push = pix_valid & ~(out_free & fifo_empty);

    always_ff @(posedge clk) begin
        if (rst) begin
            fifo_count <= 4'd0;
        end else if (push & ~pop) begin
            fifo_count <= fifo_count + 4'd1;
        end else if (pop & ~push) begin
            fifo_count <= fifo_count - 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_index <= 4'd0;
        end else if (push) begin
            write_index <= (write_index == 4'(DEPTH - 1)) ? 4'd0 : write_index + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_index <= 4'd0;
        end else if (pop) begin
            read_index <= (read_index == 4'(DEPTH - 1)) ? 4'd0 : read_index + 4'd1;
        end
    end

    // Store queued beats
    // Write the free entry on every input beat, even one that bypasses the
    // queue, so that the gate enables do not depend on px_ready.
    logic [DEPTH-1:0][127:0] entry;

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic entry_clk;
        logic [127:0] entry_q;

        tbuf_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (pix_valid & (write_index == 4'(index))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= pix_data;
        end

        assign entry[index] = entry_q;
    end

    // Load the output register
    logic data_clk;
    logic [127:0] px_data_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid_q <= 1'b0;
        end else if (out_free) begin
            out_valid_q <= pix_valid | ~fifo_empty;
        end
    end

    tbuf_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        px_data_q <= fifo_empty ? pix_data : entry[read_index];
    end

    assign px_data = px_data_q;

    // Count beats of the tile
    logic [7:0] beat_count;
    logic px_last_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_count <= 8'd0;
            px_last_q <= 1'b0;
        end else if (out_load) begin
            beat_count <= beat_count + 8'd1;
            px_last_q <= (beat_count == 8'hff);
        end
    end

    assign px_last = px_last_q;

    // Return credits and count tiles
    logic credit_return_q;
    logic tile_done_q;
    logic [31:0] tile_count_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            credit_return_q <= 1'b0;
            tile_done_q <= 1'b0;
        end else begin
            credit_return_q <= px_fire;
            tile_done_q <= px_fire & px_last_q;
        end
    end

    // Count one edge after the last beat's handshake
    // Registering the handshake first keeps the 32-bit increment off the px_ready input path.
    always_ff @(posedge clk) begin
        if (rst) begin
            tile_count_q <= 32'd0;
        end else if (tile_done_q) begin
            tile_count_q <= tile_count_q + 32'd1;
        end
    end

    assign credit_return = credit_return_q;
    assign tile_count = tile_count_q;

endmodule
