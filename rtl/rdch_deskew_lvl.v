// Deskew write level

module rdch_deskew_lvl (
    input  wire         clk,
    input  wire         rst,
    input  wire [511:0] track_count,
    input  wire [255:0] track_offset,
    input  wire [31:0]  track_enable,
    input  wire [3:0]   group_adc_reset,
    input  wire [31:0]  joined,
    input  wire [31:0]  pending,
    input  wire [3:0]   overflow,
    input  wire [3:0]   align_clear,
    input  wire [31:0]  offset_event,
    output wire [31:0]  track_active,
    output wire [15:0]  level_raw,
    output wire [15:0]  free_raw,
    output wire [15:0]  rebase,
    output wire         drop,
    output wire         restart,
    output wire         restarting,
    output wire         hold,
    output wire [15:0]  level,
    output wire [15:0]  restart_row,
    output wire [31:0]  rows_dropped,
    output wire [3:0]   align_lost,
    output wire [15:0]  level_gray,
    input  wire [15:0]  read_gray,
    input  wire         other_req,
    input  wire         other_ack,
    output wire         req,
    output wire         ack
);

    function [15:0] to_gray;
        input [15:0] value;
        begin
            to_gray = value ^ (value >> 1);
        end
    endfunction

    function [15:0] from_gray;
        input [15:0] gray;
        integer bit_index;
        begin
            from_gray[15] = gray[15];
            for (bit_index = 14; bit_index >= 0; bit_index = bit_index - 1) begin
                from_gray[bit_index] = from_gray[bit_index + 1] ^ gray[bit_index];
            end
        end
    endfunction

    wire        exchange_hold;
    wire [15:0] read_gray_seen;
    reg  [15:0] read_level;
    reg  [31:0] active;
    wire [15:0] tree_row;
    wire        tree_present;
    wire        tree_largest;
    wire        lowest_present;
    wire        highest_present;

    reg  [15:0] level_value;
    reg  [15:0] level_raw_value;
    reg  [15:0] rebase_value;
    reg  [15:0] free_raw_value;
    reg  [15:0] restart_row_value;
    reg  [31:0] rows_dropped_value;
    reg         drop_mode;
    reg         restart_due;
    reg         restart_pulse;
    reg  [4:0]  wait_count;
    reg  [15:0] level_gray_value;
    reg  [3:0]  align_lost_flag;

    reg  [31:0] active_previous;
    reg         restart_wait;
    reg         restart_after_overflow;
    wire        any_active;
    wire        any_joined;
    wire        any_waiting;
    wire        changed;
    wire        drained;
    wire        trigger;
    wire        apply;
    wire [15:0] start_raw;
    wire [15:0] dropped_rows;
    wire [32:0] dropped_sum;
    reg  [15:0] dropped_amount;
    wire [15:0] lowest_difference;
    wire        step;

    // Reset exchange with the read side
    rdch_reset_exchange #(.ASYNC(1)) u_exchange (
        .clk(clk),
        .rst(rst),
        .other_req(other_req),
        .other_ack(other_ack),
        .req(req),
        .ack(ack),
        .hold(exchange_hold)
    );

    // Read level from the read side
    rdch_sync #(.WIDTH(16)) u_read_sync (
        .clk(clk),
        .d(read_gray),
        .q(read_gray_seen)
    );

    always @(posedge clk) begin
        if (rst || exchange_hold) begin
            read_level <= 16'd0;
        end else begin
            read_level <= from_gray(read_gray_seen);
        end
    end

    // Treat the tracks of a group whose converter is in reset as disabled
    always @(posedge clk) begin
        if (rst) begin
            active <= 32'd0;
        end else begin
            active <= track_enable & ~{{8{group_adc_reset[3]}}, {8{group_adc_reset[2]}}, {8{group_adc_reset[1]}}, {8{group_adc_reset[0]}}};
        end
    end

    // Lowest next row of the active tracks, or the highest while a restart waits
    rdch_deskew_tree u_tree (
        .clk(clk),
        .rst(rst),
        .largest(restart_wait),
        .counts(track_count),
        .offsets(track_offset),
        .present(active),
        .result_row(tree_row),
        .result_present(tree_present),
        .result_largest(tree_largest)
    );

    assign lowest_present = tree_present && !tree_largest;
    assign highest_present = tree_present && tree_largest;

    // Restart when enabled tracks exist but none has joined, after a drained
    // overflow, or after a read-side reset. A track renumbered by the last
    // restart counts as joined here, so a restart is not repeated while its
    // tracks are still on their way to the restart row.
    assign any_active = |active;
    assign any_joined = |(joined & active);
    assign any_waiting = |(active & ~joined & ~pending);
    assign drained = (read_level == level_value);
    assign trigger = !exchange_hold && any_active && !restart_pulse && (restart_due || (drop_mode && drained) || (!any_joined && any_waiting));
    assign changed = (|offset_event) || (active != active_previous);

    always @(posedge clk) begin
        if (rst) begin
            active_previous <= 32'd0;
        end else begin
            active_previous <= active;
        end
    end

    // Wait 16 cycles after the last enable or offset change, then renumber
    always @(posedge clk) begin
        if (rst || exchange_hold || !any_active) begin
            restart_wait <= 1'b0;
            restart_after_overflow <= 1'b0;
            wait_count <= 5'd0;
        end else if (!restart_wait) begin
            restart_wait <= trigger;
            restart_after_overflow <= drop_mode && drained;
            wait_count <= 5'd0;
        end else if (apply) begin
            restart_wait <= 1'b0;
            wait_count <= 5'd0;
        end else if (changed) begin
            wait_count <= 5'd0;
        end else if (wait_count != 5'd16) begin
            wait_count <= wait_count + 5'd1;
        end
    end

    assign apply = restart_wait && (wait_count == 5'd16) && highest_present && !changed;
    assign start_raw = tree_row + 16'd2;
    assign dropped_rows = start_raw - level_raw_value;
    assign dropped_sum = {1'b0, rows_dropped_value} + {17'd0, dropped_amount};

    // Count the rows skipped by an overflow restart one cycle later
    always @(posedge clk) begin
        if (rst) begin
            dropped_amount <= 16'd0;
            rows_dropped_value <= 32'd0;
        end else begin
            if (apply && restart_after_overflow && !dropped_rows[15]) begin
                dropped_amount <= dropped_rows;
            end else begin
                dropped_amount <= 16'd0;
            end
            if (dropped_sum[32]) begin
                rows_dropped_value <= 32'hFFFF_FFFF;
            end else begin
                rows_dropped_value <= dropped_sum[31:0];
            end
        end
    end

    // Move the level by at most one row a cycle. Every active track takes part in
    // the minimum, so a track waiting below the level holds it until it reaches it,
    // but the level moves only while some track has joined and is writing.
    assign lowest_difference = tree_row - level_raw_value;
    assign step = !exchange_hold && !drop_mode && !restart_wait && any_joined && lowest_present && !lowest_difference[15] && (lowest_difference != 16'd0);

    always @(posedge clk) begin
        if (rst) begin
            level_value <= 16'd0;
            level_raw_value <= 16'd0;
            rebase_value <= 16'd0;
            restart_row_value <= 16'd0;
            drop_mode <= 1'b0;
            restart_due <= 1'b0;
            restart_pulse <= 1'b0;
        end else if (exchange_hold) begin
            level_value <= 16'd0;
            level_raw_value <= rebase_value;
            drop_mode <= 1'b0;
            restart_pulse <= 1'b0;
            if (ack) begin
                restart_due <= 1'b1;
            end
        end else begin
            restart_pulse <= apply;
            if (apply) begin
                rebase_value <= start_raw - level_value;
                level_raw_value <= start_raw;
                restart_row_value <= level_value;
                restart_due <= 1'b0;
                drop_mode <= 1'b0;
            end else begin
                if (|overflow) begin
                    drop_mode <= 1'b1;
                end
                if (step) begin
                    level_value <= level_value + 16'd1;
                    level_raw_value <= level_raw_value + 16'd1;
                end
            end
        end
    end

    // Free rows end 256 above the read level
    always @(posedge clk) begin
        free_raw_value <= rebase_value + read_level + 16'd256;
    end

    // Write level to the read side
    always @(posedge clk) begin
        if (rst || exchange_hold) begin
            level_gray_value <= 16'd0;
        end else begin
            level_gray_value <= to_gray(level_value);
        end
    end

    // Alignment lost while a converter is in reset, sticky until cleared
    always @(posedge clk) begin
        if (rst) begin
            align_lost_flag <= 4'd0;
        end else begin
            align_lost_flag <= group_adc_reset | (align_lost_flag & ~align_clear);
        end
    end

    assign track_active = active;
    assign level_raw = level_raw_value;
    assign free_raw = free_raw_value;
    assign rebase = rebase_value;
    assign drop = drop_mode;
    assign restart = restart_pulse;
    assign restarting = restart_wait || restart_due;
    assign hold = exchange_hold;
    assign level = level_value;
    assign restart_row = restart_row_value;
    assign rows_dropped = rows_dropped_value;
    assign align_lost = align_lost_flag;
    assign level_gray = level_gray_value;

endmodule
