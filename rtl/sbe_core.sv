// Scanline boolean engine core

module sbe_core #(
    parameter int SORT_DEPTH = 32
) (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        rx_clk,
    input  logic        rx_valid,
    input  logic [15:0] rx_data,
    output logic        rx_ready,

    output logic        tx_clk,
    output logic        tx_valid,
    output logic [15:0] tx_data,

    input  logic        ring_clk,
    input  logic        ring_in,
    output logic        ring_out,

    output logic [7:0]  scan_out
);

    // Clocks and resets
    logic core_clock;
    logic link_clock;
    logic ring_clock;
    logic fifo_read_clock;

    logic core_rst_n;
    logic datapath_rst_n;
    logic fifo_link_rst_n;
    logic fifo_rd_rst_n;
    logic fifo_rd_chip_rst_n;
    logic ring_rst_n;
    logic ring_core_rst_n;
    logic chip_reset_pending;
    logic fifo_read_in_reset;
    logic fifo_clock_switched;
    logic fifo_clock_on_link;

    // Register controls
    logic         core_soft_reset;
    logic         link_soft_reset;
    logic         hold;
    logic [255:0] table_active;
    logic         mbist_start;
    logic         link_ready;
    logic         resume;
    logic [5:0]   restart_line;
    logic [5:0]   sent_line_next;

    // Ring handshake
    logic        request_toggle;
    logic        request_write;
    logic [7:0]  request_address;
    logic [31:0] request_data;
    logic        answer_toggle;
    logic [1:0]  answer_status;
    logic [31:0] answer_data;

    // Input stream
    logic        word_valid;
    logic [15:0] word_data;
    logic        word_take;
    logic        word_taken;

    logic        token_valid;
    logic        token_has_endpoint;
    logic [15:0] token_endpoint;
    logic        token_close;
    logic [2:0]  token_layer;
    logic [5:0]  token_line;
    logic        token_ready;
    logic        count_over;

    // Sorter to banks
    logic [7:0]  bank_write;
    logic [31:0] bank_word;
    logic [7:0]  bank_store;
    logic [6:0]  store_count;
    logic [5:0]  store_line;
    logic [7:0]  bank_space;
    logic [7:0]  bank_mismatch;
    logic        line_mismatch;
    logic [2:0]  mismatch_layer;

    // Banks to merge
    logic [7:0]       bank_line_stored;
    logic [7:0]       bank_line_ready;
    logic             line_commit;
    logic             line_start;
    logic [7:0]       refill_request;
    logic [7:0]       response_valid;
    logic [7:0][1:0]  response_endpoints;
    logic [7:0]       response_marker;
    logic [7:0][31:0] response_data;
    logic             line_active;

    // Merge to boolean stage and output
    logic        item_valid;
    logic [19:0] item;
    logic        item_pop;
    logic        write_valid;
    logic [15:0] write_data;
    logic        write_ready;
    logic        line_boundary;
    logic        delimiter_written;
    logic [15:0] line_cycles;

    logic        read_valid;
    logic [15:0] read_data;
    logic        read_take;

    // MBIST
    logic         mbist_busy;
    logic         mbist_done;
    logic         fifo_clock_select;
    logic [8:0]   mbist_fail;
    logic [71:0]  mbist_fail_address;
    logic [8:0]   mbist_fail_port;
    logic         datapath_in_reset;
    logic         bist_en;
    logic         bist_a_men;
    logic         bist_a_wen;
    logic         bist_a_ren;
    logic         bist_b_men;
    logic         bist_b_wen;
    logic         bist_b_ren;
    logic [7:0]   bist_addr;
    logic [31:0]  bist_din;
    logic         bist_expect;
    logic [35:0]  bist_a_mismatch;
    logic [35:0]  bist_b_mismatch;

    sbe_clock_reset clock_reset (
        .core_clk_in         (core_clk),
        .rx_clk_in           (rx_clk),
        .ring_clk_in         (ring_clk),
        .rst_n_in            (rst_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .core_soft_reset     (core_soft_reset),
        .link_soft_reset     (link_soft_reset),
        .hold                (hold),
        .fifo_clock_select   (fifo_clock_select),
        .core_clk            (core_clock),
        .link_clk            (link_clock),
        .ring_clk            (ring_clock),
        .fifo_rd_clk         (fifo_read_clock),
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

    // Input link and receive FIFO
    sbe_link_rx link_rx (
        .link_clk        (link_clock),
        .fifo_link_rst_n (fifo_link_rst_n),
        .rx_valid        (rx_valid),
        .rx_data         (rx_data),
        .rx_ready        (rx_ready),
        .resume          (resume),
        .core_clk        (core_clock),
        .fifo_core_rst_n (datapath_rst_n),
        .word_valid      (word_valid),
        .word_data       (word_data),
        .word_take       (word_take),
        .link_ready      (link_ready)
    );

    sbe_parser #(
        .SORT_DEPTH (SORT_DEPTH)
    ) parser (
        .clk                (core_clock),
        .rst_n              (datapath_rst_n),
        .restart_line       (restart_line),
        .word_valid         (word_valid),
        .word_data          (word_data),
        .word_take          (word_take),
        .token_valid        (token_valid),
        .token_has_endpoint (token_has_endpoint),
        .token_endpoint     (token_endpoint),
        .token_close        (token_close),
        .token_layer        (token_layer),
        .token_line         (token_line),
        .token_ready        (token_ready),
        .count_over         (count_over),
        .word_taken         (word_taken)
    );

    sbe_sorter #(
        .SORT_DEPTH (SORT_DEPTH)
    ) sorter (
        .clk                (core_clock),
        .rst_n              (datapath_rst_n),
        .scan_en            (scan_en),
        .token_valid        (token_valid),
        .token_has_endpoint (token_has_endpoint),
        .token_endpoint     (token_endpoint),
        .token_close        (token_close),
        .token_layer        (token_layer),
        .token_line         (token_line),
        .token_ready        (token_ready),
        .bank_write         (bank_write),
        .bank_word          (bank_word),
        .bank_store         (bank_store),
        .store_count        (store_count),
        .store_line         (store_line),
        .bank_space         (bank_space)
    );

    // Layer banks
    for (genvar i = 0; i < 8; i++) begin : bank
        sbe_bank #(
            .SORT_DEPTH (SORT_DEPTH)
        ) layer_bank (
            .clk                (core_clock),
            .rst_n              (datapath_rst_n),
            .write_valid        (bank_write[i]),
            .write_word         (bank_word),
            .store_valid        (bank_store[i]),
            .store_count        (store_count),
            .store_line         (store_line),
            .space              (bank_space[i]),
            .line_mismatch      (bank_mismatch[i]),
            .line_commit        (line_commit),
            .line_stored        (bank_line_stored[i]),
            .line_start         (line_start),
            .line_ready         (bank_line_ready[i]),
            .refill_request     (refill_request[i]),
            .response_valid     (response_valid[i]),
            .response_endpoints (response_endpoints[i]),
            .response_marker    (response_marker[i]),
            .response_data      (response_data[i]),
            .bist_en            (bist_en),
            .bist_a_men         (bist_a_men),
            .bist_a_wen         (bist_a_wen),
            .bist_a_ren         (bist_a_ren),
            .bist_b_men         (bist_b_men),
            .bist_b_wen         (bist_b_wen),
            .bist_b_ren         (bist_b_ren),
            .bist_addr          (bist_addr),
            .bist_din           (bist_din),
            .bist_expect        (bist_expect),
            .bist_a_mismatch    (bist_a_mismatch[4*i +: 4]),
            .bist_b_mismatch    (bist_b_mismatch[4*i +: 4])
        );
    end

    // Only one bank stores in a cycle, so the pulses never overlap
    assign line_mismatch = |bank_mismatch;

    // Encode the bank that flagged
    assign mismatch_layer[0] = bank_mismatch[1] | bank_mismatch[3] | bank_mismatch[5] | bank_mismatch[7];
    assign mismatch_layer[1] = bank_mismatch[2] | bank_mismatch[3] | bank_mismatch[6] | bank_mismatch[7];
    assign mismatch_layer[2] = bank_mismatch[4] | bank_mismatch[5] | bank_mismatch[6] | bank_mismatch[7];

    sbe_merge merge (
        .clk                (core_clock),
        .rst_n              (datapath_rst_n),
        .bank_line_stored   (bank_line_stored),
        .line_commit        (line_commit),
        .bank_line_ready    (bank_line_ready),
        .line_start         (line_start),
        .refill_request     (refill_request),
        .response_valid     (response_valid),
        .response_endpoints (response_endpoints),
        .response_marker    (response_marker),
        .response_data      (response_data),
        .item_valid         (item_valid),
        .item               (item),
        .item_pop           (item_pop),
        .delimiter_written  (delimiter_written),
        .line_active        (line_active)
    );

    sbe_boolean boolean (
        .clk               (core_clock),
        .rst_n             (datapath_rst_n),
        .item_valid        (item_valid),
        .item              (item),
        .item_pop          (item_pop),
        .line_start        (line_start),
        .table_active      (table_active),
        .restart_line      (restart_line),
        .write_valid       (write_valid),
        .write_data        (write_data),
        .write_ready       (write_ready),
        .line_boundary     (line_boundary),
        .delimiter_written (delimiter_written),
        .line_cycles       (line_cycles)
    );

    // Output FIFO and link
    sbe_out_fifo out_fifo (
        .core_clk        (core_clock),
        .fifo_core_rst_n (datapath_rst_n),
        .write_valid     (write_valid),
        .write_data      (write_data),
        .write_ready     (write_ready),
        .fifo_rd_clk     (fifo_read_clock),
        .fifo_rd_rst_n   (fifo_rd_rst_n),
        .read_valid      (read_valid),
        .read_data       (read_data),
        .read_take       (read_take),
        .bist_en         (bist_en),
        .bist_a_men      (bist_a_men),
        .bist_a_wen      (bist_a_wen),
        .bist_a_ren      (bist_a_ren),
        .bist_b_men      (bist_b_men),
        .bist_b_wen      (bist_b_wen),
        .bist_b_ren      (bist_b_ren),
        .bist_addr       (bist_addr),
        .bist_din        (bist_din),
        .bist_expect     (bist_expect),
        .bist_a_mismatch (bist_a_mismatch[35:32]),
        .bist_b_mismatch (bist_b_mismatch[35:32])
    );

    sbe_link_tx link_tx (
        .link_clk           (link_clock),
        .fifo_rd_clk        (fifo_read_clock),
        .fifo_rd_rst_n      (fifo_rd_rst_n),
        .fifo_rd_chip_rst_n (fifo_rd_chip_rst_n),
        .read_valid         (read_valid),
        .read_data          (read_data),
        .read_take          (read_take),
        .tx_valid           (tx_valid),
        .tx_data            (tx_data),
        .sent_line_next     (sent_line_next)
    );

    assign tx_clk = link_clock;

    // Register ring and registers
    sbe_ring_slave ring_slave (
        .ring_clk        (ring_clock),
        .ring_rst_n      (ring_rst_n),
        .ring_core_rst_n (ring_core_rst_n),
        .ring_in         (ring_in),
        .ring_out        (ring_out),
        .request_toggle  (request_toggle),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .answer_toggle   (answer_toggle),
        .answer_status   (answer_status),
        .answer_data     (answer_data)
    );

    sbe_regs #(
        .SORT_DEPTH (SORT_DEPTH)
    ) regs (
        .core_clk           (core_clock),
        .core_rst_n         (core_rst_n),
        .datapath_rst_n     (datapath_rst_n),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .answer_toggle      (answer_toggle),
        .answer_status      (answer_status),
        .answer_data        (answer_data),
        .core_soft_reset    (core_soft_reset),
        .link_soft_reset    (link_soft_reset),
        .hold               (hold),
        .table_active       (table_active),
        .mbist_start        (mbist_start),
        .resume             (resume),
        .restart_line       (restart_line),
        .line_boundary      (line_boundary),
        .line_active        (line_active),
        .sent_line_next     (sent_line_next),
        .line_mismatch      (line_mismatch),
        .mismatch_layer     (mismatch_layer),
        .count_over         (count_over),
        .token_layer        (token_layer),
        .word_taken         (word_taken),
        .delimiter_written  (delimiter_written),
        .line_cycles        (line_cycles),
        .link_ready         (link_ready),
        .mbist_busy         (mbist_busy),
        .mbist_done         (mbist_done),
        .mbist_fail         (mbist_fail),
        .mbist_fail_address (mbist_fail_address),
        .mbist_fail_port    (mbist_fail_port)
    );

    // Memory test
    // The read-clock switch waits for the read side's reset itself.
    assign datapath_in_reset = !datapath_rst_n;

    sbe_mbist mbist (
        .core_clk            (core_clock),
        .core_rst_n          (core_rst_n),
        .start               (mbist_start),
        .stop                (chip_reset_pending),
        .datapath_in_reset   (datapath_in_reset),
        .fifo_clock_switched (fifo_clock_switched),
        .fifo_clock_on_link  (fifo_clock_on_link),
        .busy                (mbist_busy),
        .done                (mbist_done),
        .fifo_clock_select   (fifo_clock_select),
        .fail                (mbist_fail),
        .fail_address        (mbist_fail_address),
        .fail_port           (mbist_fail_port),
        .bist_en             (bist_en),
        .bist_a_men          (bist_a_men),
        .bist_a_wen          (bist_a_wen),
        .bist_a_ren          (bist_a_ren),
        .bist_b_men          (bist_b_men),
        .bist_b_wen          (bist_b_wen),
        .bist_b_ren          (bist_b_ren),
        .bist_addr           (bist_addr),
        .bist_din            (bist_din),
        .bist_expect         (bist_expect),
        .bist_a_mismatch     (bist_a_mismatch),
        .bist_b_mismatch     (bist_b_mismatch)
    );

    // Tie the scan outputs low until the chains are stitched after placement
    for (genvar i = 0; i < 8; i++) begin : scan_tie
        sg13g2_tielo tie (
            .L_LO (scan_out[i])
        );
    end

endmodule
