// Output link transmitter

module sbe_link_tx (
    input  logic        link_clk,
    input  logic        fifo_rd_clk,
    input  logic        fifo_rd_rst_n,
    input  logic        fifo_rd_chip_rst_n,

    input  logic        read_valid,
    input  logic [15:0] read_data,
    output logic        read_take,

    output logic        tx_valid,
    output logic [15:0] tx_data,
    output logic [5:0]  sent_line_next
);

    localparam logic [15:0] ABORT_DELIMITER = 16'hc000;

    logic line_open;
    logic abort_pending;

    // Remember a part-sent line and the line after the last delimiter
    // Only the chip reset clears this state. A FIFO reset turns an open line
    // into an abort delimiter that goes out first once the FIFO is back, and
    // the core restarts its line numbers from sent_line_next. The chip reset
    // can cut the word on the pins, so an abort delimiter always follows it.
    always_ff @(posedge fifo_rd_clk or negedge fifo_rd_chip_rst_n) begin
        if (!fifo_rd_chip_rst_n) begin
            line_open      <= 1'b0;
            abort_pending  <= 1'b1;
            sent_line_next <= '0;
        end else if (!fifo_rd_rst_n) begin
            line_open     <= 1'b0;
            abort_pending <= abort_pending | line_open;
        end else if (abort_pending) begin
            abort_pending <= 1'b0;
        end else if (read_take) begin
            line_open <= ~read_data[15];
            if (read_data[15]) begin
                sent_line_next <= read_data[5:0] + 6'd1;
            end
        end
    end

    assign read_take = read_valid & ~abort_pending;

    // Drive the pins
    // A FIFO reset clears them on the next edge, not at once, so that the
    // word on the pins keeps its whole cycle and sent_line_next stays true.
    always_ff @(posedge link_clk or negedge fifo_rd_chip_rst_n) begin
        if (!fifo_rd_chip_rst_n) begin
            tx_valid <= 1'b0;
            tx_data  <= '0;
        end else if (!fifo_rd_rst_n) begin
            tx_valid <= 1'b0;
        end else begin
            tx_valid <= read_valid | abort_pending;
            if (abort_pending) begin
                tx_data <= ABORT_DELIMITER;
            end else if (read_valid) begin
                tx_data <= read_data;
            end
        end
    end

endmodule
