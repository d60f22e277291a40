// Clocks and resets

module sbe_clock_reset (
    input  logic core_clk_in,
    input  logic rx_clk_in,
    input  logic ring_clk_in,
    input  logic rst_n_in,
    input  logic test_mode,
    input  logic scan_en,

    input  logic core_soft_reset,
    input  logic link_soft_reset,
    input  logic hold,
    input  logic fifo_clock_select,

    output logic core_clk,
    output logic link_clk,
    output logic ring_clk,
    output logic fifo_rd_clk,

    output logic core_rst_n,
    output logic datapath_rst_n,
    output logic fifo_link_rst_n,
    output logic fifo_rd_rst_n,
    output logic fifo_rd_chip_rst_n,
    output logic ring_rst_n,
    output logic ring_core_rst_n,

    output logic chip_reset_pending,
    output logic fifo_read_in_reset,
    output logic fifo_clock_switched,
    output logic fifo_clock_on_link
);

    typedef enum logic [2:0] {
        READ_ON_LINK,
        LINK_STOPPING,
        SELECTING_CORE,
        READ_ON_CORE,
        CORE_STOPPING,
        SELECTING_LINK,
        LINK_STARTING
    } switch_state_t;

    localparam int CORE_RESET_DELAY = 32;
    localparam logic [5:0] READ_RESET_WAIT = 6'd63;

    logic          chip_rst_early_n;
    logic [CORE_RESET_DELAY-1:0] core_reset_delay;
    logic          core_reset_due;
    logic          link_switch_rst_n;
    logic          read_reset_synced;
    logic          read_reset_lagging;
    logic [5:0]    read_reset_wait;
    logic          read_reset_force;
    logic          datapath_request;
    logic          handshake_request;
    logic          read_reset_sync_q;
    switch_state_t switch_state;
    logic [7:0]    stop_wait;
    logic          link_enable_request;
    logic          link_enable;
    logic          link_enable_seen;
    logic          core_enable;
    logic          select_request;
    logic          read_clock_select;
    logic          link_gated_clk;
    logic          core_gated_clk;

    // Test-mode clock muxes
    assign core_clk = core_clk_in;

    sbe_clock_mux link_clock_mux (
        .clk0    (rx_clk_in),
        .clk1    (core_clk_in),
        .select  (test_mode),
        .clk_out (link_clk)
    );

    sbe_clock_mux ring_clock_mux (
        .clk0    (ring_clk_in),
        .clk1    (core_clk_in),
        .select  (test_mode),
        .clk_out (ring_clk)
    );

    // Delay the chip reset into the core domain
    // The core domain enters reset 32 cycles after it sees rst_n, so that
    // MBIST and the read-clock switch first stop through their own states.
    // An asynchronous reset there would drop MEN with BIST_EN and cut a
    // B_CLK pulse of the output FIFO. The first two delay stages synchronize
    // the early reset's assertion.
    sbe_reset_sync chip_reset_sync (
        .clk        (core_clk),
        .rst_n      (rst_n_in),
        .test_mode  (test_mode),
        .test_rst_n (rst_n_in),
        .rst_n_out  (chip_rst_early_n)
    );

    always_ff @(posedge core_clk) begin
        core_reset_delay <= {core_reset_delay[CORE_RESET_DELAY-2:0], ~chip_rst_early_n};
    end

    assign chip_reset_pending = core_reset_delay[1];
    assign core_reset_due     = core_reset_delay[1] & core_reset_delay[CORE_RESET_DELAY-1];

    // Chip reset in each domain
    sbe_reset_sync core_reset_sync (
        .clk        (core_clk),
        .rst_n      (~core_reset_due),
        .test_mode  (test_mode),
        .test_rst_n (rst_n_in),
        .rst_n_out  (core_rst_n)
    );

    sbe_reset_sync ring_reset_sync (
        .clk        (ring_clk),
        .rst_n      (rst_n_in),
        .test_mode  (test_mode),
        .test_rst_n (rst_n_in),
        .rst_n_out  (ring_rst_n)
    );

    sbe_reset_sync read_chip_reset_sync (
        .clk        (fifo_rd_clk),
        .rst_n      (rst_n_in),
        .test_mode  (test_mode),
        .test_rst_n (rst_n_in),
        .rst_n_out  (fifo_rd_chip_rst_n)
    );

    // Register the soft reset requests
    // Every soft reset empties the whole datapath and both FIFOs, so that
    // the line numbers can restart after the last delimiter sent. The
    // datapath stays in reset until the FIFO read side has followed, so that
    // the write side never starts again against stale read pointers.
    assign read_reset_lagging = !datapath_rst_n && !fifo_read_in_reset;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            datapath_request  <= 1'b0;
            handshake_request <= 1'b0;
        end else begin
            datapath_request  <= core_soft_reset | link_soft_reset | hold | read_reset_lagging;
            handshake_request <= core_soft_reset;
        end
    end

    // Soft resets, released after the chip reset of the core domain
    sbe_reset_sync datapath_reset_sync (
        .clk        (core_clk),
        .rst_n      (core_rst_n & ~datapath_request),
        .test_mode  (test_mode),
        .test_rst_n (rst_n_in),
        .rst_n_out  (datapath_rst_n)
    );

    // HOLD leaves the ring handshake alone, so that the ring can still read
    // MBIST_RESULT and clear HOLD. Only a core soft reset clears it.
    sbe_reset_sync ring_core_reset_sync (
        .clk        (ring_clk),
        .rst_n      (core_rst_n & ~handshake_request),
        .test_mode  (test_mode),
        .test_rst_n (rst_n_in),
        .rst_n_out  (ring_core_rst_n)
    );

    // FIFO resets
    // The link and read sides release only after the core side, so a side
    // that leaves reset never sees the other side's pointers still moving.
    // The receive side also takes rst_n at once, ahead of the delayed core
    // reset, so that rx_ready falls with the chip reset.
    sbe_reset_sync fifo_link_reset_sync (
        .clk        (link_clk),
        .rst_n      (datapath_rst_n & rst_n_in),
        .test_mode  (test_mode),
        .test_rst_n (rst_n_in),
        .rst_n_out  (fifo_link_rst_n)
    );

    // Force the read side into reset when rx_clk has stopped
    // A running link clock takes the read side into reset within three link
    // cycles. One that has not done so after 63 core cycles is stopped, so
    // the read side is reset at once, with no edge that could cut a word on
    // the pins. The force ends with the datapath reset, and the read side
    // then leaves reset on its second read clock edge.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_reset_wait  <= '0;
            read_reset_force <= 1'b0;
        end else if (datapath_rst_n) begin
            read_reset_wait  <= '0;
            read_reset_force <= 1'b0;
        end else if (!fifo_read_in_reset) begin
            if (read_reset_wait == READ_RESET_WAIT) begin
                read_reset_force <= 1'b1;
            end else begin
                read_reset_wait <= read_reset_wait + 6'd1;
            end
        end
    end

    // The read side takes the soft reset at one read clock edge, both ways,
    // so that the queue, the pins and the transmitter's kept state agree on
    // the last word sent. While the read clock is switched away from the
    // link, the read side is held in reset at once, since both gated clocks
    // are stopped then.
    sbe_sync fifo_read_reset_sync (
        .clk   (fifo_rd_clk),
        .rst_n (fifo_rd_chip_rst_n & (test_mode | ~read_reset_force)),
        .d     (datapath_rst_n),
        .q     (read_reset_synced)
    );

    assign fifo_rd_rst_n = test_mode ? rst_n_in : (read_reset_synced & ~read_clock_select);

    // Read-side reset seen in the core domain
    sbe_sync read_reset_to_core (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (fifo_rd_rst_n),
        .q     (read_reset_sync_q)
    );

    assign fifo_read_in_reset = !read_reset_sync_q;

    // Switch the read clock while the read side is in reset
    // A stopped rx_clk never returns the acknowledgement, so each wait gives
    // up after 255 cycles. A stopped clock leaves its gate output still and
    // cannot glitch the mux.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            switch_state        <= READ_ON_LINK;
            stop_wait           <= '0;
            link_enable_request <= 1'b1;
            core_enable         <= 1'b0;
            select_request      <= 1'b0;
        end else begin
            case (switch_state)
                READ_ON_LINK: begin
                    if (!fifo_clock_select) begin
                        stop_wait <= '0;
                    end else if (fifo_read_in_reset || stop_wait == 8'hff) begin
                        link_enable_request <= 1'b0;
                        stop_wait           <= '0;
                        switch_state        <= LINK_STOPPING;
                    end else begin
                        stop_wait <= stop_wait + 8'd1;
                    end
                end

                LINK_STOPPING: begin
                    stop_wait <= stop_wait + 8'd1;
                    if (!link_enable_seen || stop_wait == 8'hff) begin
                        select_request <= 1'b1;
                        switch_state   <= SELECTING_CORE;
                    end
                end

                SELECTING_CORE: begin
                    core_enable  <= 1'b1;
                    switch_state <= READ_ON_CORE;
                end

                READ_ON_CORE: begin
                    if (!fifo_clock_select && fifo_read_in_reset) begin
                        core_enable  <= 1'b0;
                        switch_state <= CORE_STOPPING;
                    end
                end

                CORE_STOPPING: begin
                    select_request <= 1'b0;
                    switch_state   <= SELECTING_LINK;
                end

                SELECTING_LINK: begin
                    link_enable_request <= 1'b1;
                    stop_wait           <= '0;
                    switch_state        <= LINK_STARTING;
                end

                // Wait for the link gate to open, so that a later reset of
                // its enable changes nothing
                LINK_STARTING: begin
                    stop_wait <= stop_wait + 8'd1;
                    if (link_enable_seen || stop_wait == 8'hff) begin
                        switch_state <= READ_ON_LINK;
                    end
                end

                default: begin
                    switch_state <= READ_ON_LINK;
                end
            endcase
        end
    end

    // Move the select only at an edge that neither gate passes
    // The core gate has then been shut for the whole cycle before, and the
    // link gate is shut by the handshake or, while the chip reset is low, by
    // its own reset. The select has no reset of its own: the core domain
    // takes rst_n 32 cycles late, so that a running MBIST can stop first,
    // and until then the switch runs from its power-up state. A select that
    // the delayed reset dropped at once could cut a core gate pulse, so the
    // reset of select_request takes effect at the next such edge.
    always_ff @(posedge core_clk) begin
        if (!core_enable) begin
            read_clock_select <= select_request;
        end
    end

    assign fifo_clock_switched = (switch_state == READ_ON_CORE) && fifo_read_in_reset;
    assign fifo_clock_on_link  = (switch_state == READ_ON_LINK);

    // Hand the link gate enable to the link domain and back
    // The link side of the enable is cleared at once by rst_n and held clear
    // until the delayed core reset has ended, so that the link gate is shut
    // whenever the select may move under reset. A gate that shuts cannot
    // glitch the mux, and in a running MBIST the link gate is shut already.
    // After the reset the enable follows the switch's request, which the
    // switch raises only once the select is back on the link.
    sbe_reset_sync link_switch_reset_sync (
        .clk        (link_clk),
        .rst_n      (core_rst_n & rst_n_in),
        .test_mode  (test_mode),
        .test_rst_n (rst_n_in),
        .rst_n_out  (link_switch_rst_n)
    );

    sbe_sync #(
        .RESET_VALUE (1'b0)
    ) link_enable_to_link (
        .clk   (link_clk),
        .rst_n (link_switch_rst_n),
        .d     (link_enable_request),
        .q     (link_enable)
    );

    sbe_sync #(
        .RESET_VALUE (1'b1)
    ) link_enable_to_core (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (link_enable),
        .q     (link_enable_seen)
    );

    // Glitch-free read clock
    // In test mode the read side always runs on the link path, which then
    // carries core_clk.
    sbe_clock_gate link_gate (
        .clk     (link_clk),
        .enable  (link_enable | test_mode),
        .scan_en (scan_en),
        .gclk    (link_gated_clk)
    );

    sbe_clock_gate core_gate (
        .clk     (core_clk),
        .enable  (core_enable & ~test_mode),
        .scan_en (scan_en),
        .gclk    (core_gated_clk)
    );

    sbe_clock_mux read_clock_mux (
        .clk0    (link_gated_clk),
        .clk1    (core_gated_clk),
        .select  (read_clock_select & ~test_mode),
        .clk_out (fifo_rd_clk)
    );

endmodule
