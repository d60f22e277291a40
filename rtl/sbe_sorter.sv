// Ping-pong insertion sorter

module sbe_sorter #(
    parameter int SORT_DEPTH = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        token_valid,
    input  logic        token_has_endpoint,
    input  logic [15:0] token_endpoint,
    input  logic        token_close,
    input  logic [2:0]  token_layer,
    input  logic [5:0]  token_line,
    output logic        token_ready,

    output logic [7:0]  bank_write,
    output logic [31:0] bank_word,
    output logic [7:0]  bank_store,
    output logic [6:0]  store_count,
    output logic [5:0]  store_line,
    input  logic [7:0]  bank_space
);

    typedef enum logic [1:0] {
        FILLING,
        CLOSED,
        DRAINING
    } array_state_t;

    array_state_t state [2];
    logic [2:0]   array_layer [2];
    logic [5:0]   array_line [2];

    logic       fill_select;
    logic       fill_select_next;
    logic [1:0] fill_ready;
    logic [1:0] filling_next;
    logic       drain_select;
    logic       accept;
    logic       closing;

    logic [1:0]  insert_valid;
    logic [1:0]  key_pending;
    logic [1:0]  drain_start;
    logic [1:0]  draining;
    logic [1:0]  drain_last;
    logic [1:0]  head_valid [2];
    logic [15:0] head_low [2];
    logic [15:0] head_high [2];

    logic       drain_ready;
    logic       drain_word;
    logic       drain_done;
    logic [2:0] drain_layer;
    logic [6:0] drain_total;
    logic [6:0] drained;

    // Feed the filling array
    assign token_ready = |fill_ready;
    assign accept      = token_valid && token_ready;
    assign closing     = accept && token_close;

    assign insert_valid[0] = token_valid && token_has_endpoint && fill_ready[0];
    assign insert_valid[1] = token_valid && token_has_endpoint && fill_ready[1];

    // Start a drain once the last key has landed, the bank has a free line
    // and the previous store has reached the bank's line count. The array
    // then drains itself until it is empty.
    assign drain_layer = array_layer[drain_select];
    assign drain_ready = (state[drain_select] == CLOSED)
                         && !key_pending[drain_select]
                         && bank_space[drain_layer]
                         && (bank_store == '0);

    assign drain_start[0] = drain_ready && !drain_select;
    assign drain_start[1] = drain_ready && drain_select;

    assign drain_word  = draining[drain_select] && head_valid[drain_select][0];
    assign drain_done  = drain_last[drain_select];
    assign drain_total = drained + 7'(head_valid[drain_select][0]) + 7'(head_valid[drain_select][1]);

    for (genvar a = 0; a < 2; a++) begin : array
        sbe_sort_array #(
            .SORT_DEPTH (SORT_DEPTH)
        ) sort (
            .clk             (clk),
            .rst_n           (rst_n),
            .scan_en         (scan_en),
            .insert_valid    (insert_valid[a]),
            .insert_endpoint (token_endpoint),
            .key_pending     (key_pending[a]),
            .drain_start     (drain_start[a]),
            .draining        (draining[a]),
            .drain_last      (drain_last[a]),
            .head_valid      (head_valid[a]),
            .head_low        (head_low[a]),
            .head_high       (head_high[a])
        );
    end

    // Register the filling array's readiness, one flop for each array.
    // Decoding it from fill_select in the same cycle left too little time
    // to reach every key register.
    assign fill_select_next = closing ? !fill_select : fill_select;

    for (genvar a = 0; a < 2; a++) begin : next_state
        assign filling_next[a] = (drain_done && (drain_select == 1'(a)))
                                 || ((state[a] == FILLING) && !(closing && (fill_select == 1'(a))));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_ready <= 2'b01;
        end else begin
            fill_ready[0] <= filling_next[0] && !fill_select_next;
            fill_ready[1] <= filling_next[1] && fill_select_next;
        end
    end

    // Track the two arrays
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state[0]       <= FILLING;
            state[1]       <= FILLING;
            array_layer[0] <= '0;
            array_layer[1] <= '0;
            array_line[0]  <= '0;
            array_line[1]  <= '0;
            fill_select    <= 1'b0;
            drain_select   <= 1'b0;
        end else begin
            if (closing) begin
                state[fill_select]       <= CLOSED;
                array_layer[fill_select] <= token_layer;
                array_line[fill_select]  <= token_line;
                fill_select              <= !fill_select;
            end

            if (drain_done) begin
                state[drain_select] <= FILLING;
                drain_select        <= !drain_select;
            end else if (drain_ready) begin
                state[drain_select] <= DRAINING;
            end
        end
    end

    // Write two endpoints a cycle and store the line with the last word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write  <= '0;
            bank_word   <= '0;
            bank_store  <= '0;
            store_count <= '0;
            store_line  <= '0;
            drained     <= '0;
        end else begin
            bank_write <= '0;
            bank_store <= '0;

            if (drain_word) begin
                bank_write[drain_layer] <= 1'b1;
                bank_word               <= {head_high[drain_select], head_low[drain_select]};
                drained                 <= drain_total;
            end

            if (drain_done) begin
                bank_store[drain_layer] <= 1'b1;
                store_count             <= drain_total;
                store_line              <= array_line[drain_select];
                drained                 <= '0;
            end
        end
    end

endmodule
