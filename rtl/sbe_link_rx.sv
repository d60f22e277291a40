// Input link receiver

module sbe_link_rx (
    input  logic        link_clk,
    input  logic        fifo_link_rst_n,
    input  logic        rx_valid,
    input  logic [15:0] rx_data,
    output logic        rx_ready,
    input  logic        resume,

    input  logic        core_clk,
    input  logic        fifo_core_rst_n,
    output logic        word_valid,
    output logic [15:0] word_data,
    input  logic        word_take,
    output logic        link_ready
);

    logic [15:0] entries [16];
    logic        capture_valid;
    logic [15:0] capture_data;
    logic        accepting;
    logic [4:0]  write_pointer;
    logic [4:0]  write_gray;
    logic [4:0]  read_gray_link;
    logic [4:0]  read_pointer_link;
    logic [4:0]  fill_link;
    logic        full;
    logic        write_enable;
    logic [4:0]  write_pointer_next;
    logic [4:0]  fill_next;
    logic        resumed;

    logic [4:0]  read_pointer;
    logic [4:0]  read_gray;
    logic [4:0]  write_gray_core;
    logic [4:0]  write_pointer_core;
    logic        capture_next;
    logic        fifo_has_word;
    logic        load_head;
    logic [4:0]  read_pointer_next;

    assign capture_next = rx_valid & (accepting | rx_ready);

    // Capture the pins
    // A word is kept only once rx_ready has been high since the last reset,
    // so words still arriving from before the reset are dropped.
    always_ff @(posedge link_clk or negedge fifo_link_rst_n) begin
        if (!fifo_link_rst_n) begin
            capture_valid <= 1'b0;
            capture_data  <= '0;
            accepting     <= 1'b0;
        end else begin
            capture_valid <= capture_next;
            capture_data  <= rx_data;
            accepting     <= accepting | rx_ready;
        end
    end

    // Write side
    assign read_pointer_link[4] = read_gray_link[4];
    assign read_pointer_link[3] = read_pointer_link[4] ^ read_gray_link[3];
    assign read_pointer_link[2] = read_pointer_link[3] ^ read_gray_link[2];
    assign read_pointer_link[1] = read_pointer_link[2] ^ read_gray_link[1];
    assign read_pointer_link[0] = read_pointer_link[1] ^ read_gray_link[0];

    assign fill_link          = write_pointer - read_pointer_link;
    assign full               = fill_link[4];
    assign write_enable       = capture_valid & ~full;
    assign write_pointer_next = write_pointer + {4'd0, write_enable};
    assign fill_next          = write_pointer_next - read_pointer_link;

    // Keep rx_ready low after a reset until the ring resumes the input
    sbe_sync resume_sync (
        .clk   (link_clk),
        .rst_n (fifo_link_rst_n),
        .d     (resume),
        .q     (resumed)
    );

    always_ff @(posedge link_clk or negedge fifo_link_rst_n) begin
        if (!fifo_link_rst_n) begin
            write_pointer <= '0;
            write_gray    <= '0;
            rx_ready      <= 1'b0;
        end else begin
            write_pointer <= write_pointer_next;
            write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
            rx_ready      <= resumed && (fill_next + {4'd0, capture_next} <= 5'd7);
        end
    end

    // Store the word
    always_ff @(posedge link_clk or negedge fifo_link_rst_n) begin
        if (!fifo_link_rst_n) begin
            for (int i = 0; i < 16; i++) begin
                entries[i] <= '0;
            end
        end else if (write_enable) begin
            entries[write_pointer[3:0]] <= capture_data;
        end
    end

    // Pointer crossings
    sbe_sync #(
        .WIDTH (5)
    ) read_gray_sync (
        .clk   (link_clk),
        .rst_n (fifo_link_rst_n),
        .d     (read_gray),
        .q     (read_gray_link)
    );

    sbe_sync #(
        .WIDTH (5)
    ) write_gray_sync (
        .clk   (core_clk),
        .rst_n (fifo_core_rst_n),
        .d     (write_gray),
        .q     (write_gray_core)
    );

    sbe_sync ready_sync (
        .clk   (core_clk),
        .rst_n (fifo_core_rst_n),
        .d     (rx_ready),
        .q     (link_ready)
    );

    // Read side
    assign write_pointer_core[4] = write_gray_core[4];
    assign write_pointer_core[3] = write_pointer_core[4] ^ write_gray_core[3];
    assign write_pointer_core[2] = write_pointer_core[3] ^ write_gray_core[2];
    assign write_pointer_core[1] = write_pointer_core[2] ^ write_gray_core[1];
    assign write_pointer_core[0] = write_pointer_core[1] ^ write_gray_core[0];

    assign fifo_has_word     = (read_pointer != write_pointer_core);
    assign load_head         = fifo_has_word & (~word_valid | word_take);
    assign read_pointer_next = read_pointer + {4'd0, load_head};

    // Keep the head word in a register for the parser
    always_ff @(posedge core_clk or negedge fifo_core_rst_n) begin
        if (!fifo_core_rst_n) begin
            read_pointer <= '0;
            read_gray    <= '0;
            word_valid   <= 1'b0;
            word_data    <= '0;
        end else begin
            read_pointer <= read_pointer_next;
            read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
            if (load_head) begin
                word_valid <= 1'b1;
                word_data  <= entries[read_pointer[3:0]];
            end else if (word_take) begin
                word_valid <= 1'b0;
            end
        end
    end

endmodule
