// Output FIFO

module sbe_out_fifo (
    input  logic        core_clk,
    input  logic        fifo_core_rst_n,
    input  logic        write_valid,
    input  logic [15:0] write_data,
    output logic        write_ready,

    input  logic        fifo_rd_clk,
    input  logic        fifo_rd_rst_n,
    output logic        read_valid,
    output logic [15:0] read_data,
    input  logic        read_take,

    input  logic        bist_en,
    input  logic        bist_a_men,
    input  logic        bist_a_wen,
    input  logic        bist_a_ren,
    input  logic        bist_b_men,
    input  logic        bist_b_wen,
    input  logic        bist_b_ren,
    input  logic [7:0]  bist_addr,
    input  logic [31:0] bist_din,
    input  logic        bist_expect,
    output logic [3:0]  bist_a_mismatch,
    output logic [3:0]  bist_b_mismatch
);

    localparam int QUEUE_DEPTH = 4;

    logic        store;
    logic [8:0]  write_pointer;
    logic [8:0]  write_pointer_next;
    logic [8:0]  written_pointer;
    logic [8:0]  written_gray;
    logic [8:0]  freed_gray_core;
    logic [8:0]  freed_pointer_core;
    logic [8:0]  fill_next;
    logic        write_request;
    logic [7:0]  write_address;
    logic [15:0] write_word;

    logic [8:0]  written_gray_read;
    logic [8:0]  written_pointer_read;
    logic [8:0]  issue_pointer;
    logic [8:0]  freed_pointer;
    logic [8:0]  freed_gray;
    logic [2:0]  pending;
    logic        issue;
    logic        read_request;
    logic [7:0]  read_address;
    logic        read_at_macro;
    logic        read_captured;
    logic [15:0] queue [QUEUE_DEPTH];
    logic [1:0]  queue_head;
    logic [1:0]  queue_tail;
    logic [2:0]  queue_count;
    logic [31:0] b_dout;

    // Write side
    assign store = write_valid & write_ready;

    // Convert the freed pointer
    for (genvar i = 0; i < 9; i++) begin : freed_binary
        assign freed_pointer_core[i] = ^freed_gray_core[8:i];
    end

    assign write_pointer_next = write_pointer + {8'd0, store};
    assign fill_next          = write_pointer_next - freed_pointer_core;

    // Allocate and register the macro write
    always_ff @(posedge core_clk or negedge fifo_core_rst_n) begin
        if (!fifo_core_rst_n) begin
            write_pointer <= '0;
            write_ready   <= 1'b0;
            write_request <= 1'b0;
            write_address <= '0;
            write_word    <= '0;
        end else begin
            write_pointer <= write_pointer_next;
            write_ready   <= ~fill_next[8];
            write_request <= store;
            write_address <= write_pointer[7:0];
            write_word    <= write_data;
        end
    end

    // Publish a word only after the macro has written it
    always_ff @(posedge core_clk or negedge fifo_core_rst_n) begin
        if (!fifo_core_rst_n) begin
            written_pointer <= '0;
            written_gray    <= '0;
        end else if (write_request) begin
            written_pointer <= written_pointer + 9'd1;
            written_gray    <= (written_pointer + 9'd1) ^ ((written_pointer + 9'd1) >> 1);
        end
    end

    // Pointer crossings
    sbe_sync #(
        .WIDTH (9)
    ) written_sync (
        .clk   (fifo_rd_clk),
        .rst_n (fifo_rd_rst_n),
        .d     (written_gray),
        .q     (written_gray_read)
    );

    sbe_sync #(
        .WIDTH (9)
    ) freed_sync (
        .clk   (core_clk),
        .rst_n (fifo_core_rst_n),
        .d     (freed_gray),
        .q     (freed_gray_core)
    );

    // Read side

    // Convert the written pointer
    for (genvar i = 0; i < 9; i++) begin : written_binary
        assign written_pointer_read[i] = ^written_gray_read[8:i];
    end

    // Issue a read while the queue has room for it
    // Every word in flight holds a queue place, so the queue never overflows.
    assign issue = (issue_pointer != written_pointer_read) & ((pending != QUEUE_DEPTH[2:0]) | read_take);

    always_ff @(posedge fifo_rd_clk or negedge fifo_rd_rst_n) begin
        if (!fifo_rd_rst_n) begin
            issue_pointer <= '0;
            pending       <= '0;
            read_request  <= 1'b0;
            read_address  <= '0;
            read_at_macro <= 1'b0;
            read_captured <= 1'b0;
        end else begin
            issue_pointer <= issue_pointer + {8'd0, issue};
            pending       <= pending + {2'd0, issue} - {2'd0, read_take};
            read_request  <= issue;
            read_address  <= issue_pointer[7:0];
            read_at_macro <= read_request;
            read_captured <= read_at_macro;
        end
    end

    // Free an entry once the macro has read it
    always_ff @(posedge fifo_rd_clk or negedge fifo_rd_rst_n) begin
        if (!fifo_rd_rst_n) begin
            freed_pointer <= '0;
            freed_gray    <= '0;
        end else if (read_request) begin
            freed_pointer <= freed_pointer + 9'd1;
            freed_gray    <= (freed_pointer + 9'd1) ^ ((freed_pointer + 9'd1) >> 1);
        end
    end

    // Queue the captured words
    always_ff @(posedge fifo_rd_clk or negedge fifo_rd_rst_n) begin
        if (!fifo_rd_rst_n) begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                queue[i] <= '0;
            end
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
        end else begin
            if (read_captured) begin
                queue[queue_tail] <= b_dout[15:0];
                queue_tail        <= queue_tail + 2'd1;
            end
            if (read_take) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + {2'd0, read_captured} - {2'd0, read_take};
        end
    end

    assign read_valid = (queue_count != 3'd0);
    assign read_data  = queue[queue_head];

    // Macro
    sbe_sram_2p sram (
        .a_clk           (core_clk),
        .a_men           (write_request),
        .a_wen           (write_request),
        .a_ren           (1'b0),
        .a_addr          (write_address),
        .a_din           ({16'd0, write_word}),
        .a_dout          (),
        .b_clk           (fifo_rd_clk),
        .b_men           (read_request),
        .b_wen           (1'b0),
        .b_ren           (read_request),
        .b_addr          (read_address),
        .b_din           (32'd0),
        .b_dout          (b_dout),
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
        .bist_a_mismatch (bist_a_mismatch),
        .bist_b_mismatch (bist_b_mismatch)
    );

endmodule
