// Layer bank

module sbe_bank #(
    parameter int SORT_DEPTH = 32
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        write_valid,
    input  logic [31:0] write_word,
    input  logic        store_valid,
    input  logic [6:0]  store_count,
    input  logic [5:0]  store_line,
    output logic        space,
    output logic        line_mismatch,

    input  logic        line_commit,
    output logic        line_stored,
    input  logic        line_start,
    output logic        line_ready,

    input  logic        refill_request,
    output logic        response_valid,
    output logic [1:0]  response_endpoints,
    output logic        response_marker,
    output logic [31:0] response_data,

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

    // Every line gets a slot of whole words, two endpoints a word
    localparam int WORDS      = (SORT_DEPTH + 1) / 2;
    localparam int LINES      = 256 / WORDS;
    localparam int SLOT_BITS  = $clog2(LINES);
    localparam int COUNT_BITS = $clog2(LINES + 1);

    localparam logic [SLOT_BITS-1:0]  LAST_SLOT = SLOT_BITS'(LINES - 1);
    localparam logic [COUNT_BITS-1:0] FULL      = COUNT_BITS'(LINES);
    localparam logic [7:0]            STRIDE    = 8'(WORDS);

    logic [SLOT_BITS-1:0]  write_slot;
    logic [7:0]            write_base;
    logic [7:0]            write_address;
    logic [SLOT_BITS-1:0]  read_slot;
    logic [7:0]            read_base;
    logic [COUNT_BITS-1:0] total_lines;
    logic [COUNT_BITS-1:0] committed_lines;
    logic [6:0]            line_table [LINES];
    logic [5:0]            line_count;

    logic [SLOT_BITS-1:0]  write_slot_next;
    logic [7:0]            write_base_next;
    logic [SLOT_BITS-1:0]  read_slot_next;
    logic [7:0]            read_base_next;
    logic [COUNT_BITS-1:0] committed_lines_next;

    logic       store;
    logic       reading;
    logic       serve;
    logic       done;
    logic [6:0] read_remaining;
    logic [7:0] read_address;

    logic        a_men;
    logic [7:0]  a_addr;
    logic [31:0] a_din;
    logic        b_men;
    logic [7:0]  b_addr;
    logic [31:0] b_dout;

    logic [2:0]  stage_valid;
    logic [1:0]  stage_endpoints [3];
    logic [2:0]  stage_marker;

    assign store = store_valid;

    // Advance the ring pointers
    assign write_slot_next  = (write_slot == LAST_SLOT) ? '0 : write_slot + 1'b1;
    assign write_base_next  = (write_slot == LAST_SLOT) ? '0 : write_base + STRIDE;
    assign read_slot_next   = (read_slot == LAST_SLOT) ? '0 : read_slot + 1'b1;
    assign read_base_next   = (read_slot == LAST_SLOT) ? '0 : read_base + STRIDE;

    assign committed_lines_next = committed_lines + COUNT_BITS'(line_commit) - COUNT_BITS'(done);

    assign space       = (total_lines != FULL);
    assign line_stored = (total_lines != committed_lines);
    assign line_ready  = (committed_lines != '0) && !reading;

    // Write side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot    <= '0;
            write_base    <= '0;
            write_address <= '0;
            line_count    <= '0;
            line_mismatch <= 1'b0;
            for (int i = 0; i < LINES; i++) begin
                line_table[i] <= '0;
            end
        end else begin
            line_mismatch <= store && (store_line != line_count);

            if (store) begin
                write_slot             <= write_slot_next;
                write_base             <= write_base_next;
                write_address          <= write_base_next;
                line_count             <= line_count + 6'd1;
                line_table[write_slot] <= store_count;
            end else if (write_valid) begin
                write_address <= write_address + 8'd1;
            end
        end
    end

    // Line counts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            committed_lines <= '0;
            total_lines     <= '0;
        end else begin
            committed_lines <= committed_lines_next;
            total_lines     <= total_lines + COUNT_BITS'(store) - COUNT_BITS'(done);
        end
    end

    // Port A request register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_men  <= 1'b0;
            a_addr <= '0;
            a_din  <= '0;
        end else begin
            a_men <= write_valid;
            if (write_valid) begin
                a_addr <= write_address;
                a_din  <= write_word;
            end
        end
    end

    // Read side. Each request gets one response three cycles later, with
    // up to two endpoints or the line's end marker after its last endpoint.
    assign serve = refill_request && reading;
    assign done  = serve && (read_remaining <= 7'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading        <= 1'b0;
            read_remaining <= '0;
            read_address   <= '0;
            read_slot      <= '0;
            read_base      <= '0;
        end else if (line_start) begin
            reading        <= 1'b1;
            read_remaining <= line_table[read_slot];
            read_address   <= read_base;
        end else if (serve) begin
            if (done) begin
                reading   <= 1'b0;
                read_slot <= read_slot_next;
                read_base <= read_base_next;
            end else begin
                read_remaining <= read_remaining - 7'd2;
                read_address   <= read_address + 8'd1;
            end
        end
    end

    // Port B request register and the response pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_men              <= 1'b0;
            b_addr             <= '0;
            stage_valid        <= '0;
            stage_marker       <= '0;
            stage_endpoints[0] <= '0;
            stage_endpoints[1] <= '0;
            stage_endpoints[2] <= '0;
        end else begin
            b_men  <= serve && (read_remaining != 7'd0);
            b_addr <= read_address;

            stage_valid[0]  <= refill_request;
            stage_marker[0] <= done;
            if (!serve) begin
                stage_endpoints[0] <= 2'd0;
            end else if (read_remaining >= 7'd2) begin
                stage_endpoints[0] <= 2'd2;
            end else begin
                stage_endpoints[0] <= 2'(read_remaining);
            end

            stage_valid[2:1]   <= stage_valid[1:0];
            stage_marker[2:1]  <= stage_marker[1:0];
            stage_endpoints[1] <= stage_endpoints[0];
            stage_endpoints[2] <= stage_endpoints[1];
        end
    end

    assign response_valid     = stage_valid[2];
    assign response_endpoints = stage_endpoints[2];
    assign response_marker    = stage_marker[2];
    assign response_data      = b_dout;

    sbe_sram_2p memory (
        .a_clk           (clk),
        .a_men           (a_men),
        .a_wen           (a_men),
        .a_ren           (1'b0),
        .a_addr          (a_addr),
        .a_din           (a_din),
        .a_dout          (),
        .b_clk           (clk),
        .b_men           (b_men),
        .b_wen           (1'b0),
        .b_ren           (b_men),
        .b_addr          (b_addr),
        .b_din           ('0),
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
