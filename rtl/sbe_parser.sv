// Input word parser

module sbe_parser #(
    parameter int SORT_DEPTH = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [5:0]  restart_line,

    input  logic        word_valid,
    input  logic [15:0] word_data,
    output logic        word_take,

    output logic        token_valid,
    output logic        token_has_endpoint,
    output logic [15:0] token_endpoint,
    output logic        token_close,
    output logic [2:0]  token_layer,
    output logic [5:0]  token_line,
    input  logic        token_ready,

    output logic        count_over,
    output logic        word_taken
);

    localparam logic [6:0] DEPTH = 7'(SORT_DEPTH);

    logic [6:0] remaining;
    logic       discard;
    logic       header;
    logic [6:0] header_count;

    assign header       = (remaining == 7'd0);
    assign header_count = word_data[12:6];

    // Take a word whenever the token register is free or being emptied
    assign word_take  = word_valid && (!token_valid || token_ready);
    assign word_taken = word_take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining          <= '0;
            discard            <= 1'b0;
            count_over         <= 1'b0;
            token_valid        <= 1'b0;
            token_has_endpoint <= 1'b0;
            token_endpoint     <= '0;
            token_close        <= 1'b0;
            token_layer        <= '0;
            token_line         <= '0;
        end else begin
            count_over <= 1'b0;

            if (token_ready) begin
                token_valid <= 1'b0;
            end

            // Decode a header. An empty or oversized layer-line is closed at
            // once, and the endpoints of an oversized one are skipped. The
            // banks count lines from 0 after a reset, so the line field is
            // taken relative to the restart line.
            if (word_take && header) begin
                token_layer        <= word_data[15:13];
                token_line         <= word_data[5:0] - restart_line;
                token_has_endpoint <= 1'b0;
                remaining          <= header_count;
                discard            <= (header_count > DEPTH);
                count_over         <= (header_count > DEPTH);
                if ((header_count == 7'd0) || (header_count > DEPTH)) begin
                    token_valid <= 1'b1;
                    token_close <= 1'b1;
                end
            end

            // Pass an endpoint on, closing the layer-line at the last one
            if (word_take && !header) begin
                remaining <= remaining - 7'd1;
                if (!discard) begin
                    token_valid        <= 1'b1;
                    token_has_endpoint <= 1'b1;
                    token_endpoint     <= word_data;
                    token_close        <= (remaining == 7'd1);
                end
            end
        end
    end

endmodule
