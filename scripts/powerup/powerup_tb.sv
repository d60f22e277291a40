// Read-clock switch from power-up states

`timescale 1ns / 1ps

module powerup_tb;

    localparam real CORE_PERIOD = 1000.0 / 140.0;
    localparam real LINK_PERIOD = 10.0;
    localparam real RING_PERIOD = 100.0;
    localparam real MIN_PULSE   = 0.40;
    localparam int  PHASES      = 4;
    localparam int  RUN_CYCLES  = 48;

    logic core_clk = 1'b0;
    logic rx_clk   = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n    = 1'b0;
    logic fifo_clock_select = 1'b0;
    real  link_offset = 0.0;
    bit   link_running = 1'b1;
    logic link_stop_level = 1'b0;
    bit   select_toggling = 1'b0;
    int   seed = 1;

    logic core_clk_out, link_clk, ring_clk_out, fifo_rd_clk;
    logic core_rst_n, datapath_rst_n, fifo_link_rst_n, fifo_rd_rst_n;
    logic fifo_rd_chip_rst_n, ring_rst_n, ring_core_rst_n;
    logic chip_reset_pending, fifo_read_in_reset, fifo_clock_switched, fifo_clock_on_link;

    sbe_clock_reset dut (
        .core_clk_in         (core_clk),
        .rx_clk_in           (rx_clk),
        .ring_clk_in         (ring_clk),
        .rst_n_in            (rst_n),
        .test_mode           (1'b0),
        .scan_en             (1'b0),
        .core_soft_reset     (1'b0),
        .link_soft_reset     (1'b0),
        .hold                (1'b0),
        .fifo_clock_select   (fifo_clock_select),
        .core_clk            (core_clk_out),
        .link_clk            (link_clk),
        .ring_clk            (ring_clk_out),
        .fifo_rd_clk         (fifo_rd_clk),
        .core_rst_n          (core_rst_n),
        .datapath_rst_n      (datapath_rst_n),
        .fifo_link_rst_n     (fifo_link_rst_n),
        .fifo_rd_rst_n       (fifo_rd_rst_n),
        .fifo_rd_chip_rst_n  (fifo_rd_chip_rst_n),
        .ring_rst_n          (ring_rst_n),
        .ring_core_rst_n     (ring_core_rst_n),
        .chip_reset_pending  (chip_reset_pending),
        .fifo_read_in_reset  (fifo_read_in_reset),
        .fifo_clock_switched (fifo_clock_switched),
        .fifo_clock_on_link  (fifo_clock_on_link)
    );

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    initial begin
        forever begin
            #(LINK_PERIOD / 2.0 + link_offset);
            link_offset = 0.0;
            if (link_running || rx_clk !== link_stop_level) begin
                rx_clk = ~rx_clk;
            end
        end
    end

    // MBIST's select request, itself unknown until the core reset
    always @(posedge core_clk) begin
        if (select_toggling) begin
            #1.0 fifo_clock_select = $urandom(seed) % 2;
        end
    end

    // Pulse widths of the FIFO read clock, counted while a start runs
    logic checking = 1'b0;
    real  last_edge = 0.0;
    int   short_pulses = 0;
    real  first_short_at = 0.0;
    real  first_short_width = 0.0;

    always @(fifo_rd_clk) begin
        if (checking && $realtime - last_edge < MIN_PULSE) begin
            if (short_pulses == 0) begin
                first_short_at    = $realtime;
                first_short_width = $realtime - last_edge;
            end
            short_pulses = short_pulses + 1;
        end
        last_edge = $realtime;
    end

    int starts = 0;
    int passed = 0;
    int reported = 0;
    int report_limit = 20;
    int random_starts = 20000;

    // Run one start from loaded register values
    // rst_n stays low throughout, as at power-up. The core domain takes it
    // 32 cycles late, so the start runs from its loaded state until the
    // delayed reset has acted. The kit's cell models have no delays, so a
    // cut pulse shows as two edges at one time.
    string       name;
    logic [11:0] code;
    logic [31:0] delay_bits;
    logic [1:0]  sync_bits;
    string       select_text;
    string       link_text;

    task run_start;
        // Load while core_clk is low, so that the core gate's open latch
        // follows its enable
        @(negedge core_clk);
        #(CORE_PERIOD / 8.0);
        force dut.core_reset_delay              = delay_bits;
        force dut.core_reset_sync.stage1        = sync_bits[0];
        force dut.core_reset_sync.stage2        = sync_bits[1];
        force dut.link_switch_reset_sync.stage1 = 1'b1;
        force dut.link_switch_reset_sync.stage2 = 1'b1;
        force dut.switch_state                  = code[2:0];
        force dut.core_enable                   = code[3];
        force dut.read_clock_select             = code[4];
        force dut.link_enable_request           = code[5];
        force dut.link_enable_to_link.stage1    = code[6];
        force dut.link_enable_to_link.q         = code[6];
        force dut.link_enable_to_core.stage1    = code[7];
        force dut.link_enable_to_core.q         = code[7];
        force dut.read_reset_to_core.stage1     = code[8];
        force dut.read_reset_to_core.q          = code[8];
        force dut.stop_wait                     = code[9] ? 8'hff : 8'h00;
        force dut.select_request                = code[11];
        fifo_clock_select = code[10];
        #0.001;
        release dut.core_reset_delay;
        release dut.core_reset_sync.stage1;
        release dut.core_reset_sync.stage2;
        release dut.link_switch_reset_sync.stage1;
        release dut.link_switch_reset_sync.stage2;
        release dut.switch_state;
        release dut.core_enable;
        release dut.read_clock_select;
        release dut.link_enable_request;
        release dut.link_enable_to_link.stage1;
        release dut.link_enable_to_link.q;
        release dut.link_enable_to_core.stage1;
        release dut.link_enable_to_core.q;
        release dut.read_reset_to_core.stage1;
        release dut.read_reset_to_core.q;
        release dut.stop_wait;
        release dut.select_request;

        // Give a register whose asynchronous reset is asserted its reset value
        #0.001;
        if (dut.core_reset_sync.stage_rst_n === 1'b0) begin
            dut.core_reset_sync.stage1 = 1'b0;
            dut.core_reset_sync.stage2 = 1'b0;
        end
        if (dut.link_switch_reset_sync.stage_rst_n === 1'b0) begin
            dut.link_switch_reset_sync.stage1 = 1'b0;
            dut.link_switch_reset_sync.stage2 = 1'b0;
        end
        #0.001;
        if (core_rst_n === 1'b0) begin
            dut.switch_state        = dut.READ_ON_LINK;
            dut.core_enable         = 1'b0;
            dut.select_request      = 1'b0;
            dut.link_enable_request = 1'b1;
            dut.stop_wait           = '0;
        end
        if (dut.link_switch_rst_n === 1'b0) begin
            dut.link_enable_to_link.stage1 = dut.link_enable_to_link.RESET_VALUE;
            dut.link_enable_to_link.q      = dut.link_enable_to_link.RESET_VALUE;
        end

        // Count no edge of the load itself
        #0.001;
        short_pulses = 0;
        last_edge    = -1.0e6;
        checking     = 1'b1;
        repeat (RUN_CYCLES) @(posedge core_clk);
        checking = 1'b0;

        // Check that the delayed core reset has acted
        if (core_rst_n !== 1'b0 || dut.read_clock_select !== 1'b0) begin
            $display("powerup: ERROR %s: core reset not acted after %0d cycles", name, RUN_CYCLES);
            short_pulses = short_pulses + 1;
        end
        starts = starts + 1;
        if (short_pulses == 0) begin
            passed = passed + 1;
        end else if (reported < report_limit) begin
            reported = reported + 1;
            select_text = $sformatf("%0d", code[10]);
            if (select_toggling) begin
                select_text = "random";
            end
            link_text = "running";
            if (!link_running) begin
                link_text = link_stop_level ? "stopped high" : "stopped low";
            end
            $display("powerup: FAIL %s (state %0d, core_enable %0d, select %0d, link request %0d, link enable %0d, seen %0d, read reset seen %0d, wait %0s, select input %0d, select request %0d, delay %08x, reset stages %0d%0d, rx_clk %0s): %0d short pulses, first %.3f ns wide at %.3f ns",
                     name, code[2:0], code[3], code[4], code[5], code[6], code[7], code[8], code[9] ? "ff" : "00",
                     select_text, code[11], delay_bits, sync_bits[1], sync_bits[0], link_text, short_pulses, first_short_width, first_short_at);
        end
    endtask

    // Run every combination of the switch's registers and inputs, then
    // random starts that also draw the reset delay, a stopped rx_clk and a
    // select input that changes every cycle
    initial begin
        void'($value$plusargs("report=%d", report_limit));
        void'($value$plusargs("random=%d", random_starts));
        void'($value$plusargs("seed=%d", seed));
        for (int phase = 0; phase < PHASES; phase++) begin
            link_offset = phase * LINK_PERIOD / (2.0 * PHASES) + 0.37;
            for (int value = 0; value < 4096; value++) begin
                name       = $sformatf("phase %0d start %03x", phase, value);
                code       = value[11:0];
                delay_bits = '0;
                sync_bits  = 2'b11;
                run_start();
            end
            $display("powerup: rx_clk phase %0d of %0d done, %0d of %0d starts pass so far", phase + 1, PHASES,
                     passed, starts);
        end
        for (int count = 0; count < random_starts; count++) begin
            int link_mode;
            name            = $sformatf("random start %0d", count);
            code            = $urandom(seed);
            delay_bits      = $urandom(seed);
            sync_bits       = $urandom(seed);
            link_mode       = $urandom(seed) % 3;
            link_running    = link_mode == 0;
            link_stop_level = link_mode == 2;
            select_toggling = $urandom(seed) % 2;
            link_offset     = ($urandom(seed) % 1000) * 0.01;
            run_start();
            if ((count + 1) % 5000 == 0) begin
                $display("powerup: %0d random starts done, %0d of %0d starts pass so far", count + 1, passed, starts);
            end
        end
        link_running    = 1'b1;
        select_toggling = 1'b0;
        $display("powerup: %0d of %0d starts pass", passed, starts);
        if (passed == starts && starts == PHASES * 4096 + random_starts) begin
            $display("POWERUP PASS");
        end else begin
            $display("POWERUP FAIL");
        end
        $finish(0);
    end

endmodule
