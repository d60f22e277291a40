// Register block

module sbe_regs #(
    parameter int SORT_DEPTH = 32
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         datapath_rst_n,

    input  logic         request_toggle,
    input  logic         request_write,
    input  logic [7:0]   request_address,
    input  logic [31:0]  request_data,
    output logic         answer_toggle,
    output logic [1:0]   answer_status,
    output logic [31:0]  answer_data,

    output logic         core_soft_reset,
    output logic         link_soft_reset,
    output logic         hold,
    output logic [255:0] table_active,
    output logic         mbist_start,
    output logic         resume,
    output logic [5:0]   restart_line,

    input  logic         line_boundary,
    input  logic         line_active,
    input  logic [5:0]   sent_line_next,
    input  logic         line_mismatch,
    input  logic [2:0]   mismatch_layer,
    input  logic         count_over,
    input  logic [2:0]   token_layer,
    input  logic         word_taken,
    input  logic         delimiter_written,
    input  logic [15:0]  line_cycles,
    input  logic         link_ready,

    input  logic         mbist_busy,
    input  logic         mbist_done,
    input  logic [8:0]   mbist_fail,
    input  logic [71:0]  mbist_fail_address,
    input  logic [8:0]   mbist_fail_port
);

    localparam logic [1:0] STATUS_DONE       = 2'b00;
    localparam logic [1:0] STATUS_NO_SUCH    = 2'b10;
    localparam logic [7:0] ADDRESS_ID        = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL   = 8'h01;
    localparam logic [7:0] ADDRESS_STATUS    = 8'h02;
    localparam logic [7:0] ADDRESS_ERROR     = 8'h03;
    localparam logic [7:0] ADDRESS_RESTART   = 8'h04;
    localparam logic [7:0] ADDRESS_LINES_OUT = 8'h05;
    localparam logic [7:0] ADDRESS_WORDS_IN  = 8'h06;
    localparam logic [7:0] ADDRESS_MERGE     = 8'h07;
    localparam logic [7:0] ADDRESS_MBIST     = 8'h08;

    // Soft reset timing in core cycles
    localparam logic [10:0] CORE_RESET_CYCLES = 11'd1152;
    localparam logic [10:0] CORE_RESET_LENGTH = 11'd1024;
    localparam logic [4:0] LINK_RESET_LENGTH = 5'd16;

    logic         request_seen;
    logic         last_toggle;
    logic         new_request;
    logic         access_valid;
    logic         access_write;
    logic [7:0]   access_address;
    logic [31:0]  access_data;
    logic         write_access;
    logic         write_control;
    logic         write_error;
    logic [7:0]   write_table;
    logic         known_address;
    logic [31:0]  read_value;

    logic [10:0]  core_reset_count;
    logic [4:0]   link_reset_count;
    logic         commit_pending;
    logic         commit_now;
    logic         hold_bit;
    logic         status_clear;
    logic [255:0] table_shadow;
    logic [31:0]  shadow_words [8];
    logic [31:0]  active_words [8];
    logic [7:0]   fail_addresses [9];

    logic [1:0]   error_bits;
    logic [1:0]   error_kept;
    logic [2:0]   first_layer;
    logic [15:0]  lines_out;
    logic [15:0]  words_in;
    logic [15:0]  merge_cycles;

    // Request handshake
    sbe_sync request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request_toggle),
        .q     (request_seen)
    );

    assign new_request  = (request_seen != last_toggle);
    assign write_access = access_valid & access_write;

    // Take the request fields, which the ring holds stable while its toggle is open
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            last_toggle    <= 1'b0;
            access_valid   <= 1'b0;
            access_write   <= 1'b0;
            access_address <= '0;
            access_data    <= '0;
        end else if (core_soft_reset) begin
            last_toggle  <= 1'b0;
            access_valid <= 1'b0;
        end else begin
            access_valid <= new_request;
            if (new_request) begin
                last_toggle    <= request_seen;
                access_write   <= request_write;
                access_address <= request_address;
                access_data    <= request_data;
            end
        end
    end

    // Split the tables and failure addresses into words for reading
    for (genvar word = 0; word < 8; word++) begin : table_word
        assign shadow_words[word] = table_shadow[32 * word +: 32];
        assign active_words[word] = table_active[32 * word +: 32];
    end

    for (genvar macro = 0; macro < 9; macro++) begin : fail_word
        assign fail_addresses[macro] = mbist_fail_address[8 * macro +: 8];
    end

    // Decode the address
    always_comb begin
        known_address = 1'b1;
        read_value    = '0;
        case (access_address)
            ADDRESS_ID:        read_value = {24'h5be000, 8'(SORT_DEPTH)};
            ADDRESS_CONTROL:   read_value = {26'd0, !resume, hold_bit, 1'b0, commit_pending, 2'b00};
            ADDRESS_STATUS:    read_value = {29'd0, line_active, mbist_busy, link_ready};
            ADDRESS_ERROR:     read_value = {25'd0, first_layer, 2'b00, error_bits};
            ADDRESS_RESTART:   read_value = {26'd0, restart_line};
            ADDRESS_LINES_OUT: read_value = {16'd0, lines_out};
            ADDRESS_WORDS_IN:  read_value = {16'd0, words_in};
            ADDRESS_MERGE:     read_value = {16'd0, merge_cycles};
            ADDRESS_MBIST:     read_value = {14'd0, mbist_busy, mbist_done, 7'd0, mbist_fail};
            default: begin
                if (access_address[7:4] == 4'h1) begin
                    if (access_address[3]) begin
                        read_value = active_words[access_address[2:0]];
                    end else begin
                        read_value = shadow_words[access_address[2:0]];
                    end
                end else if (access_address[7:4] == 4'h2 && access_address[3:0] <= 4'h8) begin
                    read_value = {22'd0,
                                  mbist_fail[access_address[3:0]],
                                  mbist_fail_port[access_address[3:0]],
                                  fail_addresses[access_address[3:0]]};
                end else begin
                    known_address = 1'b0;
                end
            end
        endcase
    end

    // Answer the ring
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            answer_toggle <= 1'b0;
            answer_status <= STATUS_DONE;
            answer_data   <= '0;
        end else if (core_soft_reset) begin
            answer_toggle <= 1'b0;
        end else if (access_valid) begin
            answer_toggle <= ~answer_toggle;
            answer_status <= known_address ? STATUS_DONE : STATUS_NO_SUCH;
            answer_data   <= (access_write || !known_address) ? 32'd0 : read_value;
        end
    end

    // Decode writes one cycle after the access. The request fields stay
    // put until the next request, which cannot start before the ring has
    // received this answer.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_control <= 1'b0;
            write_error   <= 1'b0;
            write_table   <= '0;
        end else begin
            write_control <= write_access && (access_address == ADDRESS_CONTROL);
            write_error   <= write_access && (access_address == ADDRESS_ERROR);
            for (int word = 0; word < 8; word++) begin
                write_table[word] <= write_access && (access_address == 8'h10 + 8'(word));
            end
        end
    end

    // Control register and soft resets
    assign core_soft_reset = (core_reset_count != 11'd0) && (core_reset_count <= CORE_RESET_LENGTH);
    assign link_soft_reset = (link_reset_count != 5'd0);
    assign commit_now      = commit_pending & (line_boundary | ~datapath_rst_n);
    assign hold            = hold_bit;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_reset_count <= '0;
            link_reset_count <= '0;
            commit_pending   <= 1'b0;
            hold_bit         <= 1'b0;
            mbist_start      <= 1'b0;
        end else begin
            mbist_start <= 1'b0;

            if (write_control && access_data[0]) begin
                core_reset_count <= CORE_RESET_CYCLES;
            end else if (core_reset_count != 11'd0) begin
                core_reset_count <= core_reset_count - 11'd1;
            end

            if (write_control && access_data[1]) begin
                link_reset_count <= LINK_RESET_LENGTH;
            end else if (link_reset_count != 5'd0) begin
                link_reset_count <= link_reset_count - 5'd1;
            end

            // Keep a commit written in the copy cycle, since its shadow
            // writes may be newer than the copy.
            if (write_control && access_data[2]) begin
                commit_pending <= 1'b1;
            end else if (commit_now) begin
                commit_pending <= 1'b0;
            end

            if (write_control) begin
                if (access_data[3] && !mbist_busy) begin
                    mbist_start <= 1'b1;
                    hold_bit    <= 1'b1;
                end else if (!mbist_busy) begin
                    hold_bit <= access_data[4];
                end
            end
        end
    end

    // Truth tables
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            table_shadow <= '0;
            table_active <= '0;
        end else begin
            for (int word = 0; word < 8; word++) begin
                if (write_table[word]) begin
                    table_shadow[32 * word +: 32] <= access_data;
                end
            end
            if (commit_now) begin
                table_active <= table_shadow;
            end
        end
    end

    // Hold the input after every reset until the ring writes RESUME
    // The register feeds the link's synchronizer directly. RESUME is ignored
    // beside CORE_RESET and while a core soft reset waits or runs, since
    // that reset would discard the words it lets in.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            resume <= 1'b0;
        end else if (!datapath_rst_n) begin
            resume <= 1'b0;
        end else if (write_control && access_data[5] && !access_data[0] && core_reset_count == 11'd0) begin
            resume <= 1'b1;
        end
    end

    // Take the restart line from the transmitter during every reset
    // The transmitter's read side is in reset whenever the datapath is, so
    // sent_line_next stands still while it is sampled here.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            restart_line <= '0;
        end else if (!datapath_rst_n) begin
            restart_line <= sent_line_next;
        end
    end

    // Errors and counters
    // A link soft reset keeps them. A new error in the cycle of its clearing
    // write stays set.
    assign status_clear = core_soft_reset | hold_bit;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            error_bits   <= '0;
            lines_out    <= '0;
            words_in     <= '0;
            merge_cycles <= '0;
        end else if (status_clear) begin
            error_bits   <= '0;
            lines_out    <= '0;
            words_in     <= '0;
            merge_cycles <= '0;
        end else begin
            if (write_error) begin
                error_bits <= (error_bits & ~access_data[1:0]) | {count_over, line_mismatch};
            end else begin
                error_bits <= error_bits | {count_over, line_mismatch};
            end
            lines_out <= lines_out + {15'd0, delimiter_written};
            words_in  <= words_in + {15'd0, word_taken};
            if (delimiter_written && line_cycles > merge_cycles) begin
                merge_cycles <= line_cycles;
            end
        end
    end

    // Layer of the first error
    // A line mismatch wins over a count error on the same edge, because the
    // bank checks its layer-line at the store, after the parser has read
    // later headers.
    assign error_kept = write_error ? (error_bits & ~access_data[1:0]) : error_bits;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            first_layer <= '0;
        end else if (status_clear) begin
            first_layer <= '0;
        end else if (error_kept == 2'b00) begin
            if (line_mismatch) begin
                first_layer <= mismatch_layer;
            end else if (count_over) begin
                first_layer <= token_layer;
            end else begin
                first_layer <= '0;
            end
        end
    end

endmodule
