// Deskew write, one partition

module rdch_deskew_wr (
    input  wire         clk,
    input  wire         rst,
    input  wire         eq_valid,
    input  wire [2:0]   eq_track,
    input  wire [7:0]   eq_data,
    input  wire [63:0]  track_offset,
    input  wire [7:0]   track_active,
    input  wire [7:0]   offset_event,
    input  wire [15:0]  level_raw,
    input  wire [15:0]  free_raw,
    input  wire [15:0]  rebase,
    input  wire         drop,
    input  wire         restart,
    input  wire         restarting,
    input  wire         hold,
    input  wire         adc_reset,
    input  wire         stopped_tick,
    output wire         symbol_tick,
    output wire [127:0] track_count,
    output wire [7:0]   joined,
    output wire [7:0]   pending,
    output wire [127:0] join_row,
    output wire         overflow,
    output wire [1:0]   ram_write_enable,
    output wire [6:0]   ram_write_address,
    output wire [63:0]  ram_write_mask,
    output wire [63:0]  ram_write_data
);

    reg  [15:0]  count [0:7];
    reg  [7:0]   joined_flag;
    reg  [7:0]   pending_flag;
    reg  [127:0] join_row_value;

    reg          valid0;
    reg  [2:0]   track0;
    reg  [7:0]   data0;
    reg          valid1;
    reg  [2:0]   track1;
    reg  [7:0]   data1;
    reg  [15:0]  count1;
    reg          valid2;
    reg  [2:0]   track2;
    reg  [7:0]   data2;
    reg  [15:0]  raw2;
    reg          valid3;
    reg  [2:0]   track3;
    reg  [7:0]   data3;
    reg  [15:0]  raw3;
    reg  [15:0]  row3;
    reg          free3;

    reg  [1:0]   write_enable;
    reg  [6:0]   write_address;
    reg  [7:0]   write_lane;
    reg  [7:0]   write_byte;

    wire [15:0]  count0;
    wire         stopped_count;
    wire [15:0]  level_difference;
    wire [15:0]  free_difference;
    wire         at_level;
    wire         leaving;
    wire         taking_part;
    wire         joining;
    wire         writing;

    genvar track;

    // Input register
    always @(posedge clk) begin
        track0 <= eq_track;
        data0 <= eq_data;
        if (rst) begin
            valid0 <= 1'b0;
        end else begin
            valid0 <= eq_valid;
        end
    end

    // Count every sample, enabled or not
    // While the converter is in reset, every count also takes the symbols that
    // track 0 of the first running group receives, so a stopped group comes
    // back in its place.
    assign count0 = count[track0];
    assign symbol_tick = valid0 && (track0 == 3'd0);
    assign stopped_count = adc_reset && stopped_tick;

    generate
        for (track = 0; track < 8; track = track + 1) begin : g_count
            localparam [2:0] INDEX = track;
            wire sampled = valid0 && (track0 == INDEX);

            always @(posedge clk) begin
                if (rst) begin
                    count[track] <= 16'd0;
                end else if (sampled || stopped_count) begin
                    count[track] <= count[track] + {14'd0, sampled && stopped_count, sampled != stopped_count};
                end
            end

            assign track_count[16*track +: 16] = count[track];
        end
    endgenerate

    always @(posedge clk) begin
        track1 <= track0;
        data1 <= data0;
        count1 <= count0;
        if (rst) begin
            valid1 <= 1'b0;
        end else begin
            valid1 <= valid0;
        end
    end

    // Read the offset two cycles ahead of the join decision, so that every sample
    // formed with an old offset meets the leave event of the write that changed it.
    always @(posedge clk) begin
        track2 <= track1;
        data2 <= data1;
        raw2 <= count1 + {8'd0, track_offset[8*track1 +: 8]};
        if (rst) begin
            valid2 <= 1'b0;
        end else begin
            valid2 <= valid1;
        end
    end

    // Rebase the row and test it against the read level. A free limit one cycle old
    // is safe, since the read level only rises and a restart makes every track leave.
    assign free_difference = raw2 - free_raw;

    always @(posedge clk) begin
        track3 <= track2;
        data3 <= data2;
        raw3 <= raw2;
        row3 <= raw2 - rebase;
        free3 <= free_difference[15];
        if (rst) begin
            valid3 <= 1'b0;
        end else begin
            valid3 <= valid2;
        end
    end

    // Join, overflow and write decision
    assign level_difference = raw3 - level_raw;
    assign at_level = !level_difference[15];
    assign leaving = hold || restart || !track_active[track3] || offset_event[track3];
    assign taking_part = valid3 && !leaving && (joined_flag[track3] || (at_level && !restarting));
    assign joining = taking_part && !joined_flag[track3];
    assign writing = taking_part && free3 && !drop;
    assign overflow = taking_part && !free3;

    // Register address and mask at the SRAM pins
    always @(posedge clk) begin
        if (rst) begin
            write_enable <= 2'b00;
            write_address <= 7'd0;
            write_lane <= 8'd0;
        end else begin
            write_enable <= {writing && row3[7], writing && !row3[7]};
            if (writing) begin
                write_address <= row3[6:0];
                write_lane <= 8'd1 << track3;
            end
        end
    end

    always @(posedge clk) begin
        if (writing) begin
            write_byte <= data3;
        end
    end

    assign ram_write_enable = write_enable;
    assign ram_write_address = write_address;

    generate
        for (track = 0; track < 8; track = track + 1) begin : g_lane
            assign ram_write_mask[8*track +: 8] = {8{write_lane[track]}};
            assign ram_write_data[8*track +: 8] = write_byte;
        end
    endgenerate

    // Track join state
    generate
        for (track = 0; track < 8; track = track + 1) begin : g_state
            localparam [2:0] INDEX = track;

            always @(posedge clk) begin
                if (rst || hold || !track_active[track] || offset_event[track]) begin
                    joined_flag[track] <= 1'b0;
                    pending_flag[track] <= 1'b0;
                end else if (restart) begin
                    joined_flag[track] <= 1'b0;
                    pending_flag[track] <= 1'b1;
                end else if (joining && (track3 == INDEX)) begin
                    joined_flag[track] <= 1'b1;
                    pending_flag[track] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    join_row_value[16*track +: 16] <= 16'd0;
                end else if (joining && (track3 == INDEX)) begin
                    join_row_value[16*track +: 16] <= row3;
                end
            end
        end
    endgenerate

    assign joined = joined_flag;
    assign pending = pending_flag;
    assign join_row = join_row_value;

endmodule
