// Memory built-in self-test

module sbe_mbist (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         start,
    input  logic         stop,
    input  logic         datapath_in_reset,
    input  logic         fifo_clock_switched,
    input  logic         fifo_clock_on_link,

    output logic         busy,
    output logic         done,
    output logic         fifo_clock_select,
    output logic [8:0]   fail,
    output logic [71:0]  fail_address,
    output logic [8:0]   fail_port,

    output logic         bist_en,
    output logic         bist_a_men,
    output logic         bist_a_wen,
    output logic         bist_a_ren,
    output logic         bist_b_men,
    output logic         bist_b_wen,
    output logic         bist_b_ren,
    output logic [7:0]   bist_addr,
    output logic [31:0]  bist_din,
    output logic         bist_expect,
    input  logic [35:0]  bist_a_mismatch,
    input  logic [35:0]  bist_b_mismatch
);

    localparam int MACROS = 9;

    typedef enum logic [2:0] {
        IDLE,
        WAIT_RESET,
        WAIT_CLOCK,
        ENTER,
        MARCH,
        DRAIN,
        LEAVE,
        WAIT_RELEASE
    } mbist_state_t;

    mbist_state_t state;
    logic [2:0]   wait_count;
    logic         port;
    logic [2:0]   element;
    logic [7:0]   address_count;
    logic         second_op;
    logic         last_op;

    logic         op_write;
    logic         op_value;
    logic [7:0]   op_address;
    logic         din_bit;

    logic         check_issued;
    logic         expect_issued;
    logic         port_issued;
    logic         check_at_macro;
    logic         expect_at_macro;
    logic [7:0]   address_at_macro;
    logic         port_at_macro;
    logic         check_captured;
    logic [7:0]   address_captured;
    logic         port_captured;
    logic         check_compared;
    logic [7:0]   address_compared;
    logic         port_compared;
    logic [8:0]   mismatch;
    logic [8:0]   macro_a_mismatch;
    logic [8:0]   macro_b_mismatch;
    logic [7:0]   address_checked;
    logic         port_checked;

    // Decode the March C- element
    assign op_write   = (element == 3'd0) || ((element != 3'd5) && second_op);
    assign op_value   = op_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
    assign op_address = (element == 3'd3 || element == 3'd4) ? ~address_count : address_count;
    assign last_op    = port && (element == 3'd5) && (address_count == 8'hff);

    // Sequencer
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            state             <= IDLE;
            wait_count        <= '0;
            busy              <= 1'b0;
            done              <= 1'b0;
            fifo_clock_select <= 1'b0;
            bist_en           <= 1'b0;
            port              <= 1'b0;
            element           <= '0;
            address_count     <= '0;
            second_op         <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start && !stop) begin
                        busy  <= 1'b1;
                        done  <= 1'b0;
                        state <= WAIT_RESET;
                    end
                end

                WAIT_RESET: begin
                    if (stop) begin
                        busy  <= 1'b0;
                        state <= IDLE;
                    end else if (datapath_in_reset) begin
                        fifo_clock_select <= 1'b1;
                        state             <= WAIT_CLOCK;
                    end
                end

                // A chip reset stops the test through the same states as its
                // end, so that the macros see the enables fall in order.
                WAIT_CLOCK: begin
                    if (stop) begin
                        wait_count <= 3'd2;
                        state      <= LEAVE;
                    end else if (fifo_clock_switched) begin
                        bist_en    <= 1'b1;
                        wait_count <= 3'd2;
                        state      <= ENTER;
                    end
                end

                // Keep every enable low around the BIST_EN change
                ENTER: begin
                    wait_count <= wait_count - 3'd1;
                    if (stop) begin
                        wait_count <= 3'd5;
                        state      <= DRAIN;
                    end else if (wait_count == 3'd0) begin
                        port          <= 1'b0;
                        element       <= '0;
                        address_count <= '0;
                        second_op     <= 1'b0;
                        state         <= MARCH;
                    end
                end

                MARCH: begin
                    if (stop) begin
                        wait_count <= 3'd5;
                        state      <= DRAIN;
                    end else if ((element != 3'd0) && (element != 3'd5) && !second_op) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op     <= 1'b0;
                        address_count <= address_count + 8'd1;
                        if (address_count == 8'hff) begin
                            if (element != 3'd5) begin
                                element <= element + 3'd1;
                            end else begin
                                element <= '0;
                                port    <= 1'b1;
                            end
                        end
                        if (last_op) begin
                            wait_count <= 3'd5;
                            state      <= DRAIN;
                        end
                    end
                end

                // Let the last reads reach the fail records
                DRAIN: begin
                    wait_count <= wait_count - 3'd1;
                    if (wait_count == 3'd0) begin
                        bist_en    <= 1'b0;
                        wait_count <= 3'd2;
                        state      <= LEAVE;
                    end
                end

                LEAVE: begin
                    wait_count <= wait_count - 3'd1;
                    if (wait_count == 3'd0) begin
                        fifo_clock_select <= 1'b0;
                        state             <= WAIT_RELEASE;
                    end
                end

                WAIT_RELEASE: begin
                    if (fifo_clock_on_link) begin
                        busy  <= 1'b0;
                        done  <= 1'b1;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Drive the shared BIST pins
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_a_men    <= 1'b0;
            bist_a_wen    <= 1'b0;
            bist_a_ren    <= 1'b0;
            bist_b_men    <= 1'b0;
            bist_b_wen    <= 1'b0;
            bist_b_ren    <= 1'b0;
            bist_addr     <= '0;
            din_bit       <= 1'b0;
            check_issued  <= 1'b0;
            expect_issued <= 1'b0;
            port_issued   <= 1'b0;
        end else begin
            bist_a_men    <= (state == MARCH) && !port;
            bist_a_wen    <= (state == MARCH) && !port && op_write;
            bist_a_ren    <= (state == MARCH) && !port && !op_write;
            bist_b_men    <= (state == MARCH) && port;
            bist_b_wen    <= (state == MARCH) && port && op_write;
            bist_b_ren    <= (state == MARCH) && port && !op_write;
            bist_addr     <= op_address;
            din_bit       <= op_write && op_value;
            check_issued  <= (state == MARCH) && !op_write;
            expect_issued <= op_value;
            port_issued   <= port;
        end
    end

    assign bist_din = {32{din_bit}};

    // Follow each read through the compare in its wrapper
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            check_at_macro   <= 1'b0;
            expect_at_macro  <= 1'b0;
            address_at_macro <= '0;
            port_at_macro    <= 1'b0;
            check_captured   <= 1'b0;
            address_captured <= '0;
            port_captured    <= 1'b0;
            check_compared   <= 1'b0;
            address_compared <= '0;
            port_compared    <= 1'b0;
        end else begin
            check_at_macro   <= check_issued;
            expect_at_macro  <= expect_issued;
            address_at_macro <= bist_addr;
            port_at_macro    <= port_issued;
            check_captured   <= check_at_macro;
            address_captured <= address_at_macro;
            port_captured    <= port_at_macro;
            check_compared   <= check_captured;
            address_compared <= address_captured;
            port_compared    <= port_captured;
        end
    end

    // The wrappers retime the expected bit with the read data
    assign bist_expect = expect_at_macro;

    // Combine the byte flags of each macro
    for (genvar macro = 0; macro < MACROS; macro++) begin : macro_flags
        assign macro_a_mismatch[macro] = |bist_a_mismatch[4 * macro +: 4];
        assign macro_b_mismatch[macro] = |bist_b_mismatch[4 * macro +: 4];
    end

    // Collect the compare results of the tested port
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mismatch        <= '0;
            address_checked <= '0;
            port_checked    <= 1'b0;
        end else begin
            if (port_compared) begin
                mismatch <= {MACROS{check_compared}} & macro_b_mismatch;
            end else begin
                mismatch <= {MACROS{check_compared}} & macro_a_mismatch;
            end
            address_checked <= address_compared;
            port_checked    <= port_compared;
        end
    end

    // Record the first failure of each macro
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fail         <= '0;
            fail_address <= '0;
            fail_port    <= '0;
        end else if (state == IDLE && start) begin
            fail         <= '0;
            fail_address <= '0;
            fail_port    <= '0;
        end else begin
            for (int m = 0; m < MACROS; m++) begin
                if (mismatch[m] && !fail[m]) begin
                    fail[m]                  <= 1'b1;
                    fail_address[8 * m +: 8] <= address_checked;
                    fail_port[m]             <= port_checked;
                end
            end
        end
    end

endmodule
