// Eight-way merge

module sbe_merge (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [7:0]       bank_line_stored,
    output logic             line_commit,
    input  logic [7:0]       bank_line_ready,
    output logic             line_start,

    output logic [7:0]       refill_request,
    input  logic [7:0]       response_valid,
    input  logic [7:0][1:0]  response_endpoints,
    input  logic [7:0]       response_marker,
    input  logic [7:0][31:0] response_data,

    output logic             item_valid,
    output logic [19:0]      item,
    input  logic             item_pop,

    input  logic             delimiter_written,
    output logic             line_active
);

    // Streams in heap order: 1 is the root, 8 to 15 are the leaves
    logic [15:1]       stream_valid;
    logic [19:0]       stream_item [1:15];
    logic [15:1]       stream_pop;

    logic [1:0] lines_in_flight;

    // Commit a line once every bank has stored its layer-line. The commit
    // is registered because it fans out to the pointers of every bank, and
    // it is held off in the cycle after a commit, while the banks still
    // show the old counts.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_commit <= 1'b0;
        end else begin
            line_commit <= (&bank_line_stored) && !line_commit;
        end
    end

    // Start a line in every bank at once. At most two lines are between
    // their start and their delimiter, which is what the boolean stage can time.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_start      <= 1'b0;
            lines_in_flight <= '0;
        end else begin
            line_start      <= (&bank_line_ready) && (lines_in_flight != 2'd2) && !line_start;
            lines_in_flight <= lines_in_flight + 2'(line_start) - 2'(delimiter_written);
        end
    end

    assign line_active = (lines_in_flight != 2'd0);

    // Leaves
    for (genvar i = 0; i < 8; i++) begin : leaf
        sbe_merge_leaf #(
            .LAYER (3'(i))
        ) prefetch (
            .clk                (clk),
            .rst_n              (rst_n),
            .refill_request     (refill_request[i]),
            .response_valid     (response_valid[i]),
            .response_endpoints (response_endpoints[i]),
            .response_marker    (response_marker[i]),
            .response_data      (response_data[i]),
            .head_valid         (stream_valid[8+i]),
            .head_item          (stream_item[8+i]),
            .head_pop           (stream_pop[8+i])
        );
    end

    // Three levels of nodes
    for (genvar k = 1; k < 8; k++) begin : node
        sbe_merge_node compare (
            .clk         (clk),
            .rst_n       (rst_n),
            .left_valid  (stream_valid[2*k]),
            .left_item   (stream_item[2*k]),
            .left_pop    (stream_pop[2*k]),
            .right_valid (stream_valid[2*k+1]),
            .right_item  (stream_item[2*k+1]),
            .right_pop   (stream_pop[2*k+1]),
            .out_valid   (stream_valid[k]),
            .out_item    (stream_item[k]),
            .out_pop     (stream_pop[k])
        );
    end

    assign item_valid     = stream_valid[1];
    assign item           = stream_item[1];
    assign stream_pop[1]  = item_pop;

endmodule
