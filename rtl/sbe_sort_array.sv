// Sorted insertion array

module sbe_sort_array #(
    parameter int SORT_DEPTH = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        insert_valid,
    input  logic [15:0] insert_endpoint,
    output logic        key_pending,

    input  logic        drain_start,
    output logic        draining,
    output logic        drain_last,
    output logic [1:0]  head_valid,
    output logic [15:0] head_low,
    output logic [15:0] head_high
);

    localparam int GROUPS = (SORT_DEPTH + 7) / 8;

    logic [GROUPS-1:0] key_valid;
    logic [15:0]       key [GROUPS];
    logic [GROUPS-1:0] drain_copy;

    logic [SORT_DEPTH-1:0] valid;
    logic [SORT_DEPTH-1:0] direction;
    logic [14:0]           position [SORT_DEPTH];
    logic [SORT_DEPTH-1:0] greater;

    logic array_enable;
    logic array_clk;

    // Key and drain copies, one for each group of eight entries. The keep
    // attribute stops synthesis from merging them back into a single
    // register that would drive the whole array.
    for (genvar g = 0; g < GROUPS; g++) begin : group
        (* keep *) always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                key_valid[g]  <= 1'b0;
                key[g]        <= '0;
                drain_copy[g] <= 1'b0;
            end else begin
                key_valid[g] <= insert_valid;
                if (insert_valid) begin
                    key[g] <= insert_endpoint;
                end
                if (drain_copy[g]) begin
                    drain_copy[g] <= valid[2];
                end else begin
                    drain_copy[g] <= drain_start;
                end
            end
        end
    end

    assign key_pending = key_valid[0];
    assign draining    = drain_copy[0];
    assign drain_last  = drain_copy[0] && !valid[2];

    // Gate the array while it neither inserts nor drains
    assign array_enable = key_valid[0] || drain_copy[0];

    sbe_clock_gate array_gate (
        .clk     (clk),
        .enable  (array_enable),
        .scan_en (scan_en),
        .gclk    (array_clk)
    );

    // Entries above the key move up one place. An empty entry counts as
    // above every key, so the occupied entries stay packed from entry 0.
    for (genvar i = 0; i < SORT_DEPTH; i++) begin : entry
        localparam int G = i / 8;

        logic        shift_valid;
        logic        shift_direction;
        logic [14:0] shift_position;
        logic        shift_up;
        logic        drain_valid;
        logic        drain_direction;
        logic [14:0] drain_position;

        assign greater[i] = !valid[i] || (key[G][14:0] < position[i]);

        // Select the neighbour below for insertion
        if (i == 0) begin : bottom
            assign shift_up        = 1'b0;
            assign shift_valid     = 1'b0;
            assign shift_direction = 1'b0;
            assign shift_position  = '0;
        end else begin : above
            assign shift_up        = greater[i-1];
            assign shift_valid     = valid[i-1];
            assign shift_direction = direction[i-1];
            assign shift_position  = position[i-1];
        end

        // Select the entry two places up for draining
        if (i + 2 < SORT_DEPTH) begin : inner
            assign drain_valid     = valid[i+2];
            assign drain_direction = direction[i+2];
            assign drain_position  = position[i+2];
        end else begin : top
            assign drain_valid     = 1'b0;
            assign drain_direction = 1'b0;
            assign drain_position  = '0;
        end

        always_ff @(posedge array_clk or negedge rst_n) begin
            if (!rst_n) begin
                valid[i]     <= 1'b0;
                direction[i] <= 1'b0;
                position[i]  <= '0;
            end else if (drain_copy[G]) begin
                valid[i]     <= drain_valid;
                direction[i] <= drain_direction;
                position[i]  <= drain_position;
            end else if (key_valid[G]) begin
                if (shift_up) begin
                    valid[i]     <= shift_valid;
                    direction[i] <= shift_direction;
                    position[i]  <= shift_position;
                end else if (greater[i]) begin
                    valid[i]     <= 1'b1;
                    direction[i] <= key[G][15];
                    position[i]  <= key[G][14:0];
                end
            end
        end
    end

    assign head_valid = valid[1:0];
    assign head_low   = {direction[0], position[0]};
    assign head_high  = {direction[1], position[1]};

endmodule
