// Boolean stage

module sbe_boolean (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         item_valid,
    input  logic [19:0]  item,
    output logic         item_pop,

    input  logic         line_start,
    input  logic [255:0] table_active,
    input  logic [5:0]   restart_line,

    output logic         write_valid,
    output logic [15:0]  write_data,
    input  logic         write_ready,

    output logic         line_boundary,
    output logic         delimiter_written,
    output logic [15:0]  line_cycles
);

    logic advance;

    logic        item_marker;
    logic [14:0] item_x;
    logic        item_direction;
    logic [2:0]  item_layer;

    logic signed [6:0] depth [8];
    logic signed [6:0] depth_up [8];
    logic signed [6:0] depth_down [8];
    logic [7:0]        coverage;
    logic [14:0]       last_x;
    logic              last_valid;
    logic              close_group;
    logic              close_line;
    logic              in_line;

    logic        apply_group;
    logic        apply_line;
    logic [14:0] apply_x;
    logic [7:0]  apply_coverage;

    logic        lookup_group;
    logic        lookup_line;
    logic [14:0] lookup_x;
    logic [15:0] lookup_partial;
    logic [3:0]  lookup_high;

    logic        emit_group;
    logic        emit_line;
    logic [14:0] emit_x;
    logic        emit_result;

    logic       level;
    logic       first_group;
    logic       reference;
    logic [5:0] line_number;

    logic        written_delimiter;
    logic [1:0]  held_lines;
    logic [15:0] line_timer [2];
    logic        start_index;
    logic        finish_index;

    // Stall every stage while the output word waits
    assign advance = !write_valid || write_ready;

    assign item_marker    = item[19];
    assign item_x         = item[18:4];
    assign item_direction = item[3];
    assign item_layer     = item[2:0];

    // Saturate the depth steps ahead of the item that selects one
    for (genvar i = 0; i < 8; i++) begin : layer
        assign coverage[i]   = (depth[i] > 7'sd0);
        assign depth_up[i]   = (depth[i] == 7'sd63) ? depth[i] : depth[i] + 7'sd1;
        assign depth_down[i] = (depth[i] == -7'sd64) ? depth[i] : depth[i] - 7'sd1;
    end

    // A group of equal x ends at the next x or at the marker. The marker is
    // held for one cycle when it closes a group, so that the group's result
    // and the delimiter travel as two tokens.
    assign close_group = item_valid && last_valid && (item_marker || (item_x != last_x));
    assign close_line  = item_valid && item_marker && !last_valid;
    assign item_pop    = advance && item_valid && !(item_marker && last_valid);

    // Apply each endpoint to its layer's depth
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 8; i++) begin
                depth[i] <= '0;
            end
            last_x     <= '0;
            last_valid <= 1'b0;
            in_line    <= 1'b0;
        end else if (advance && item_valid) begin
            if (!item_marker) begin
                last_x     <= item_x;
                last_valid <= 1'b1;
                in_line    <= 1'b1;
                for (int i = 0; i < 8; i++) begin
                    if (item_layer == 3'(i)) begin
                        depth[i] <= item_direction ? depth_up[i] : depth_down[i];
                    end
                end
            end else if (last_valid) begin
                last_valid <= 1'b0;
            end else begin
                in_line <= 1'b0;
                for (int i = 0; i < 8; i++) begin
                    depth[i] <= '0;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apply_group    <= 1'b0;
            apply_line     <= 1'b0;
            apply_x        <= '0;
            apply_coverage <= '0;
        end else if (advance) begin
            apply_group    <= close_group;
            apply_line     <= close_line;
            apply_x        <= last_x;
            apply_coverage <= coverage;
        end
    end

    // Look up the table in two steps of sixteen
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_group   <= 1'b0;
            lookup_line    <= 1'b0;
            lookup_x       <= '0;
            lookup_partial <= '0;
            lookup_high    <= '0;
        end else if (advance) begin
            lookup_group <= apply_group;
            lookup_line  <= apply_line;
            lookup_x     <= apply_x;
            lookup_high  <= apply_coverage[7:4];
            for (int j = 0; j < 16; j++) begin
                lookup_partial[j] <= table_active[{4'(j), apply_coverage[3:0]}];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit_group  <= 1'b0;
            emit_line   <= 1'b0;
            emit_x      <= '0;
            emit_result <= 1'b0;
        end else if (advance) begin
            emit_group  <= lookup_group;
            emit_line   <= lookup_line;
            emit_x      <= lookup_x;
            emit_result <= lookup_partial[lookup_high];
        end
    end

    // Emit a transition when the result changes, and the delimiter. The
    // level below the first endpoint is the table's entry 0.
    assign reference = first_group ? table_active[0] : level;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_data  <= '0;
            level       <= 1'b0;
            first_group <= 1'b1;
            line_number <= '0;
        end else if (advance) begin
            write_valid <= 1'b0;
            if (emit_group) begin
                level       <= emit_result;
                first_group <= 1'b0;
                if (emit_result != reference) begin
                    write_valid <= 1'b1;
                    write_data  <= {1'b0, emit_x};
                end
            end
            if (emit_line) begin
                write_valid <= 1'b1;
                write_data  <= {1'b1, 1'b0, table_active[0], 7'd0, line_number + restart_line};
                first_group <= 1'b1;
                line_number <= line_number + 6'd1;
            end
        end
    end

    // Hold the table while a line is anywhere in this stage
    assign written_delimiter = write_valid && write_ready && write_data[15];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_lines <= '0;
        end else begin
            held_lines <= held_lines + 2'(item_pop && !in_line) - 2'(written_delimiter);
        end
    end

    assign line_boundary = (held_lines == 2'd0) && !item_valid;

    // Time each line from its merge start to its delimiter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_timer[0]     <= '0;
            line_timer[1]     <= '0;
            start_index       <= 1'b0;
            finish_index      <= 1'b0;
            delimiter_written <= 1'b0;
            line_cycles       <= '0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (line_timer[i] != 16'hffff) begin
                    line_timer[i] <= line_timer[i] + 16'd1;
                end
            end
            if (line_start) begin
                line_timer[start_index] <= 16'd1;
                start_index             <= !start_index;
            end

            delimiter_written <= written_delimiter;
            if (written_delimiter) begin
                line_cycles  <= line_timer[finish_index];
                finish_index <= !finish_index;
            end
        end
    end

endmodule
