// Scan shift testbench
`timescale 1ns / 1ps

// Chip top, lielupe_sbe unless the run names another
`ifndef CHIP
`define CHIP lielupe_sbe
`endif

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 4096;

    logic        core_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [15:0] rx_data = '0;
    wire  [15:0] tx_data;
    wire         rx_ready;
    wire         tx_clk;
    wire         tx_valid;
    wire         ring_out;

    `CHIP dut (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .rx_clk    (1'b0),
        .rx_valid  (1'b0),
        .ring_clk  (1'b0),
        .ring_in   (1'b0),
        .rx_ready  (rx_ready),
        .tx_clk    (tx_clk),
        .tx_valid  (tx_valid),
        .ring_out  (ring_out),
        .rx_data  (rx_data),
        .tx_data  (tx_data)
    );

    // Scan clock, 50 ns
    always #25 core_clk = ~core_clk;

    int          length [CHAINS];
    int          lockups [CHAINS];
    int          bits;
    int unsigned seed;
    bit          pattern [CHAINS][MAX_LENGTH];
    int          compared [CHAINS];
    int          mismatches [CHAINS];
    int          longest;
    int          failed;

    // Draw each chain's pattern from its own xorshift generator
    function automatic void make_patterns();
        for (int chain = 0; chain < CHAINS; chain++) begin
            int unsigned state;
            state = seed ^ (32'h9e3779b9 * (chain + 1));
            for (int index = 0; index < bits; index++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[chain][index] = state[7];
            end
        end
    endfunction

    initial begin
        bits = 600;
        seed = 32'h5ca1ab1e;
        void'($value$plusargs("bits=%d", bits));
        void'($value$plusargs("seed=%d", seed));
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain])) begin
                $display("scan_shift: FAIL, no length given for chain %0d", chain);
                $finish;
            end
            name = $sformatf("lockups%0d=%%d", chain);
            if (!$value$plusargs(name, lockups[chain])) begin
                lockups[chain] = 0;
            end
            longest = length[chain] > longest ? length[chain] : longest;
        end
        if (bits < 1 || longest + bits > MAX_LENGTH) begin
            $display("scan_shift: FAIL, %0d bits behind a %0d flop chain do not fit", bits, longest);
            $finish;
        end
        make_patterns();

        // Reset every register through rst_n, which test mode routes to the flops
        repeat (4) @(negedge core_clk);
        rst_n = 1'b1;
        $display("scan_shift: reset released, shifting %0d bits through each chain", bits);

        // Shift, comparing each scan output against the bit sent length cycles before.
        // A lockup latch is open while its launching clock is low, so it adds no cycle.
        for (int cycle = 0; cycle < longest + bits; cycle++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int sent;
                sent = cycle - length[chain];
                if (sent >= 0 && sent < bits) begin
                    compared[chain]++;
                    if (tx_data[chain] !== pattern[chain][sent]) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= 3) begin
                            $display("scan_shift: chain %0d, cycle %0d, bit %0d reads %b, expected %b",
                                     chain, cycle, sent, tx_data[chain], pattern[chain][sent]);
                        end
                    end
                end
                rx_data[chain] = cycle < bits ? pattern[chain][cycle] : 1'b0;
            end
            if (cycle % 250 == 0) begin
                $display("scan_shift: cycle %0d of %0d", cycle, longest + bits);
            end
        end

        // Report each chain
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_shift: chain %0d, %0d shift cycles, %0d lockup latches, %0d bits compared, %0d mismatches",
                     chain, length[chain], lockups[chain], compared[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || compared[chain] != bits) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("scan_shift: PASS");
        end
        $finish;
    end

endmodule
