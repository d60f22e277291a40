// MBIST netlist testbench
`timescale 1ns / 1ps

// Chip top, lielupe_sbe unless the run names another
`ifndef CHIP
`define CHIP lielupe_sbe
`endif

module mbist_sim_tb;

    localparam logic [7:0]  ID = 8'h00;
    localparam logic [7:0]  CONTROL = 8'h01;
    localparam logic [7:0]  MBIST_RESULT = 8'h08;
    localparam logic [7:0]  MBIST_FAIL0 = 8'h20;
    int unsigned sort_depth = 32;
    localparam logic [31:0] MBIST_START = 32'h08;
    localparam int          MACROS = 9;
    localparam int          MAX_POLLS = 40;

    logic        core_clk = 1'b0;
    logic        rx_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_in = 1'b0;
    logic [15:0] rx_data = '0;
    wire  [15:0] tx_data;
    wire         rx_ready;
    wire         tx_clk;
    wire         tx_valid;
    wire         ring_out;

    `CHIP dut (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .rx_clk    (rx_clk),
        .rx_valid  (1'b0),
        .ring_clk  (ring_clk),
        .ring_in   (ring_in),
        .rx_ready  (rx_ready),
        .tx_clk    (tx_clk),
        .tx_valid  (tx_valid),
        .ring_out  (ring_out),
        .rx_data  (rx_data),
        .tx_data  (tx_data)
    );

    // Clocks with unrelated phases
    initial begin
        #0.9;
        forever #3.57 core_clk = ~core_clk;
    end

    initial begin
        #3.3;
        forever #5.0 rx_clk = ~rx_clk;
    end

    initial begin
        #17.7;
        forever #50.0 ring_clk = ~ring_clk;
    end

    int failures = 0;

    function automatic string now();
        return $sformatf("%8.2f us", $realtime / 1000.0);
    endfunction

    task automatic fail(input string message);
        failures++;
        $display("mbist_sim: %s, %s", now(), message);
    endtask

    // Drive the request on falling edges, since the slave samples on rising ones
    task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output logic [1:0] status, output logic [31:0] value);
        logic [41:0] request;
        logic [33:0] response;
        int          waited;

        request = {1'b1, write, address, data};
        for (int index = 41; index >= 0; index--) begin
            @(negedge ring_clk);
            ring_in = request[index];
        end
        @(negedge ring_clk);
        ring_in = 1'b0;

        // Wait for the start bit
        waited = 0;
        while (ring_out !== 1'b1 && waited < 16) begin
            @(negedge ring_clk);
            waited++;
        end
        if (ring_out !== 1'b1) begin
            $display("mbist_sim: FAIL, %s, no response to a %s of 0x%02h", now(), write ? "write" : "read",
                     address);
            $finish;
        end

        // Shift in status and data
        for (int index = 33; index >= 0; index--) begin
            @(negedge ring_clk);
            response[index] = ring_out;
        end
        status = response[33:32];
        value = response[31:0];
        if (status !== 2'b00) begin
            fail($sformatf("access to 0x%02h answered with status %b", address, status));
        end
    endtask

    task automatic ring_read(input logic [7:0] address, input string name, output logic [31:0] value);
        logic [1:0] status;
        ring_access(1'b0, address, '0, status, value);
        $display("mbist_sim: %s, %s 0x%08h", now(), name, value);
    endtask

    task automatic ring_write(input logic [7:0] address, input string name, input logic [31:0] data);
        logic [1:0]  status;
        logic [31:0] value;
        ring_access(1'b1, address, data, status, value);
        $display("mbist_sim: %s, wrote %s 0x%08h", now(), name, data);
        if (value !== '0) begin
            fail($sformatf("write of %s answered with data 0x%08h", name, value));
        end
    endtask

    // Stop a hung run
    initial begin
        #2ms;
        $display("mbist_sim: FAIL, %s, the run timed out", now());
        $finish;
    end

    logic [31:0] value;
    logic [31:0] result;
    int          polls;
    int          failed_macros;
    string       failed_list;

    initial begin
        void'($value$plusargs("sort_depth=%d", sort_depth));
        $display("mbist_sim: resetting the chip, SORT_DEPTH %0d expected in ID", sort_depth);
        repeat (6) @(negedge ring_clk);
        rst_n = 1'b1;

        // Read the ID once the ring slave has left reset
        repeat (3) @(negedge ring_clk);
        ring_read(ID, "ID", value);
        if (value !== {24'h5be000, 8'(sort_depth)}) begin
            fail($sformatf("ID reads 0x%08h, expected 0x%08h", value, {24'h5be000, 8'(sort_depth)}));
        end

        // Start MBIST and poll until done
        ring_write(CONTROL, "CONTROL", MBIST_START);
        polls = 0;
        do begin
            ring_read(MBIST_RESULT, "MBIST_RESULT", result);
            polls++;
        end while (result[16] !== 1'b1 && polls < MAX_POLLS);
        if (result[16] !== 1'b1) begin
            $display("mbist_sim: FAIL, %s, MBIST not done after %0d polls", now(), polls);
            $finish;
        end
        $display("mbist_sim: %s, MBIST done after %0d polls", now(), polls);
        if ((result & ~32'h0001_01ff) !== '0 || result[17] !== 1'b0) begin
            fail($sformatf("MBIST_RESULT 0x%08h has bits set beyond the fail flags and done", result));
        end

        // Read every macro's first failure
        failed_macros = 0;
        failed_list = "";
        for (int macro = 0; macro < MACROS; macro++) begin
            ring_read(MBIST_FAIL0 + 8'(macro), $sformatf("MBIST_FAIL%0d", macro), value);
            if (result[macro] === 1'b1) begin
                failed_macros++;
                failed_list = failed_macros == 1 ? $sformatf("%0d", macro) : $sformatf("%s %0d", failed_list, macro);
                if (value[9] !== 1'b1 || (value & ~32'h3ff) !== '0) begin
                    fail($sformatf("MBIST_FAIL%0d reads 0x%08h for a failed macro", macro, value));
                end else begin
                    $display("mbist_sim: macro %0d failed first at address 0x%02h on port %s", macro, value[7:0],
                             value[8] ? "B" : "A");
                end
            end else if (value !== '0) begin
                fail($sformatf("MBIST_FAIL%0d reads 0x%08h for a passed macro", macro, value));
            end
        end

        // Report
        if (failed_macros != 0 || failures != 0) begin
            $display("mbist_sim: FAIL, %0d of %0d macros failed (%s), %0d other errors", failed_macros, MACROS,
                     failed_list, failures);
        end else begin
            $display("mbist_sim: PASS, %0d macros", MACROS);
        end
        $finish;
    end

endmodule
