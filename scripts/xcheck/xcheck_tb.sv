// Four-state reset check

`timescale 1ns/1ps

// Chip top, lielupe_sbe unless the run names another
`ifndef CHIP
`define CHIP lielupe_sbe
`endif

module xcheck_tb;

    logic        core_clk = 1'b0;
    logic        rx_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'bx;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic        rx_valid = 1'b0;
    logic [15:0] rx_data = 16'h0000;
    logic        ring_in = 1'b0;
    wire         rx_ready;
    wire         tx_clk;
    wire         tx_valid;
    wire  [15:0] tx_data;
    wire         ring_out;
    integer      unknown = 0;
    integer      cycles = 0;

    `CHIP dut (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .rx_clk    (rx_clk),
        .rx_valid  (rx_valid),
        .rx_data   (rx_data),
        .rx_ready  (rx_ready),
        .tx_clk    (tx_clk),
        .tx_valid  (tx_valid),
        .tx_data   (tx_data),
        .ring_clk  (ring_clk),
        .ring_in   (ring_in),
        .ring_out  (ring_out)
    );

    // Run the three clocks at their own periods
    always #3.57 core_clk = ~core_clk;
    always #5.13 rx_clk = ~rx_clk;
    always #50.0 ring_clk = ~ring_clk;

    // Check the control outputs on every core edge after reset has acted
    always @(posedge core_clk) begin
        if (cycles > 0) begin
            cycles = cycles + 1;
            if (^{rx_ready, tx_valid, tx_clk, ring_out} === 1'bx) begin
                if (unknown < 5)
                    $display("xcheck: unknown control output at %0t: rx_ready %b tx_valid %b tx_clk %b ring_out %b",
                             $time, rx_ready, tx_valid, tx_clk, ring_out);
                unknown = unknown + 1;
            end
        end
    end

    // Apply reset, unless the bad-input case asks to leave it out
    initial begin
        $display("xcheck: four-state simulation of the chip after reset");
        #20;
        if (!$test$plusargs("no_reset")) begin
            rst_n = 1'b0;
            #500;
        end
        rst_n = 1'b1;
        #400;
        cycles = 1;
        #20000;
        $display("xcheck: %0d core cycles checked, %0d with an unknown control output", cycles, unknown);
        if (unknown == 0 && cycles > 2000)
            $display("xcheck: PASS");
        else
            $display("xcheck: FAIL");
        $finish;
    end

endmodule
