// Fractionally spaced LMS equalizer

module rdch_equalizer #(
    parameter EQ_TAPS = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        baud_s3,
    input  wire [12:0] z_on_s4,
    input  wire [12:0] z_half_s4,
    output reg         baud_s9,
    output reg  [9:0]  y_eq_s9,
    input  wire        lms_enable,
    input  wire [4:0]  lms_shift,
    input  wire        baud_s12,
    input  wire [10:0] neg_err_s12,
    input  wire        coef_load,
    input  wire [3:0]  coef_tap,
    input  wire [15:0] coef_data,
    output reg  [15:0] coef_value
);

    localparam MAIN = 2 * (EQ_TAPS / 4);
    localparam GROUPS = (EQ_TAPS + 3) / 4;
    localparam OLDER_BITS = 10 * (EQ_TAPS - 2);
    localparam COEF_BITS = 16 * EQ_TAPS;
    localparam [COEF_BITS-1:0] COEF_RESET = {{(COEF_BITS - 16){1'b0}}, 16'd16384} << (16 * MAIN);
    localparam SUM_BITS = 30;

    // Modified Baugh-Wooley constant of one 16 x 10 signed product, modulo 2^30
    // Each partial product row carries its sign bit inverted, and this constant
    // restores the sign extension that the rows leave out.
    localparam [SUM_BITS-1:0] PRODUCT_CONSTANT = 30'h3E008200;

    function [9:0] saturate10;
        input [12:0] value;
        begin
            if (value[12:9] == 4'b0000 || value[12:9] == 4'b1111) begin
                saturate10 = value[9:0];
            end else begin
                saturate10 = {value[12], {9{~value[12]}}};
            end
        end
    endfunction

    // Rows left after a number of carry-save levels
    function integer rows_after;
        input integer rows;
        input integer levels;
        integer level;
        begin
            rows_after = rows;
            for (level = 0; level < levels; level = level + 1) begin
                rows_after = 2 * (rows_after / 3) + rows_after % 3;
            end
        end
    endfunction

    // Carry-save levels that bring a number of rows down to two
    function integer levels_for;
        input integer rows;
        integer level;
        begin
            levels_for = 0;
            for (level = 0; level < 16; level = level + 1) begin
                if (rows_after(rows, level) > 2) begin
                    levels_for = level + 1;
                end
            end
        end
    endfunction

    // Event flags
    reg baud_s4;
    reg baud_s5;
    reg baud_s6;
    reg baud_s7;
    reg baud_s8;
    reg update_s13;
    reg update_s14;
    reg update_s15;
    reg update_s16;
    reg update_s17;

    always @(posedge clk) begin
        if (rst) begin
            baud_s4 <= 1'b0;
            baud_s5 <= 1'b0;
            baud_s6 <= 1'b0;
            baud_s7 <= 1'b0;
            baud_s8 <= 1'b0;
            baud_s9 <= 1'b0;
            update_s13 <= 1'b0;
            update_s14 <= 1'b0;
            update_s15 <= 1'b0;
            update_s16 <= 1'b0;
            update_s17 <= 1'b0;
        end else begin
            baud_s4 <= baud_s3;
            baud_s5 <= baud_s4;
            baud_s6 <= baud_s5;
            baud_s7 <= baud_s6;
            baud_s8 <= baud_s7;
            baud_s9 <= baud_s8;
            update_s13 <= baud_s12 & lms_enable;
            update_s14 <= update_s13;
            update_s15 <= update_s14;
            update_s16 <= update_s15;
            update_s17 <= update_s16;
        end
    end

    // Delay lines, read at S4 and S11. The S3 position also serves the S11 track, whose
    // next event has not yet shifted its line.
    // The two newest samples are kept apart and written one stage later than the rest,
    // so that their limit and select sit after the interpolator's S4 register instead
    // of in its last multiply stage.
    wire [19:0]             z_s4 = {saturate10(z_half_s4), saturate10(z_on_s4)};
    wire [8*20-1:0]         newest_slots;
    wire [19:0]             newest_s4 = newest_slots[0 +: 20];
    wire [19:0]             newest_s3 = newest_slots[20 +: 20];
    wire [19:0]             newest_line = baud_s4 ? z_s4 : newest_s4;
    wire [8*OLDER_BITS-1:0] older_slots;
    wire [OLDER_BITS-1:0]   older_s4 = older_slots[0 +: OLDER_BITS];
    wire [OLDER_BITS-1:0]   older_s3 = older_slots[OLDER_BITS +: OLDER_BITS];
    wire [OLDER_BITS-1:0]   older_shifted = {older_s3[0 +: 10 * (EQ_TAPS - 4)], newest_s3};

    rdch_track_ring #(
        .WIDTH(20),
        .WRITE(7)
    ) u_newest (
        .clk(clk),
        .rst(rst),
        .write_data(newest_line),
        .slots(newest_slots)
    );

    rdch_track_ring #(
        .WIDTH(OLDER_BITS),
        .WRITE(0)
    ) u_older (
        .clk(clk),
        .rst(rst),
        .write_data(baud_s3 ? older_shifted : older_s3),
        .slots(older_slots)
    );

    // Coefficients, read at S4, updated from S16 and written back at S17
    wire [8*COEF_BITS-1:0] coef_slots;
    wire [COEF_BITS-1:0]   coef_s4 = coef_slots[0 +: COEF_BITS];
    wire [COEF_BITS-1:0]   coef_written = coef_slots[2 * COEF_BITS +: COEF_BITS];
    wire [COEF_BITS-1:0]   coef_s17 = coef_slots[3 * COEF_BITS +: COEF_BITS];
    wire [COEF_BITS-1:0]   coef_s16 = coef_slots[4 * COEF_BITS +: COEF_BITS];
    wire [COEF_BITS-1:0]   coef_next;

    rdch_track_ring #(
        .WIDTH(COEF_BITS),
        .WRITE(2),
        .RESET(COEF_RESET)
    ) u_coef (
        .clk(clk),
        .rst(rst),
        .write_data(coef_next),
        .slots(coef_slots)
    );

    // A load also cancels the next update of its track
    wire [7:0]         cancel_slots;
    wire               cancel_s17 = cancel_slots[3];
    wire [EQ_TAPS-1:0] load_hit;
    wire               load_valid = |load_hit;

    rdch_track_ring #(
        .WIDTH(1),
        .WRITE(2)
    ) u_cancel (
        .clk(clk),
        .rst(rst),
        .write_data(load_valid),
        .slots(cancel_slots)
    );

    // Taps, partial product rows and LMS updates
    wire [SUM_BITS*10*EQ_TAPS-1:0] product_rows;

    genvar i;
    genvar b;
    generate
        for (i = 0; i < EQ_TAPS; i = i + 1) begin : g_tap
            localparam [3:0] TAP = i;
            wire [15:0] weight = coef_s4[16 * i +: 16];
            wire [9:0]  value_s4;

            if (i < 2) begin : g_newest
                assign value_s4 = newest_line[10 * i +: 10];
            end else begin : g_older
                assign value_s4 = older_s4[10 * (i - 2) +: 10];
            end

            // Form one row per sample bit, the top row negative
            for (b = 0; b < 10; b = b + 1) begin : g_row
                wire [15:0] gated = weight & {16{value_s4[b]}};
                wire [15:0] row = b == 9 ? {gated[15], ~gated[14:0]} : {~gated[15], gated[14:0]};
                wire [SUM_BITS-1:0] row_wide = {{(SUM_BITS - 16){1'b0}}, row};

                assign product_rows[SUM_BITS * (10 * i + b) +: SUM_BITS] = row_wide << b;
            end

            // Form the update, none for the main tap and its neighbours
            if (i == MAIN || i == MAIN - 1 || i == MAIN + 1) begin : g_held
                assign coef_next[16 * i +: 16] = load_hit[i] ? coef_data : coef_s17[16 * i +: 16];
            end else begin : g_step
                reg [9:0] value_s12;

                if (i < 2) begin : g_newest
                    always @(posedge clk) begin
                        value_s12 <= newest_s3[10 * i +: 10];
                    end
                end else begin : g_older
                    always @(posedge clk) begin
                        value_s12 <= older_s3[10 * (i - 2) +: 10];
                    end
                end

                // Copy the error into every tap
                // The copies are kept apart on purpose: one register feeding all
                // taps needs a deep buffer tree in front of the multipliers.
                reg [10:0] neg_err_s13;
                reg [9:0]  value_s13;

                (* keep *)
                always @(posedge clk) begin
                    neg_err_s13 <= neg_err_s12;
                end

                always @(posedge clk) begin
                    value_s13 <= value_s12;
                end

                // Multiply by the low five and high five sample bits
                wire signed [10:0] neg_err_signed = neg_err_s13;
                wire signed [5:0]  value_low = {1'b0, value_s13[4:0]};
                wire signed [4:0]  value_high = value_s13[9:5];
                reg [15:0] low_product_s14;
                reg [15:0] high_product_s14;

                always @(posedge clk) begin
                    low_product_s14 <= neg_err_signed * value_low;
                    high_product_s14 <= neg_err_signed * value_high;
                end

                // Join the halves
                reg [20:0] gradient_s15;

                always @(posedge clk) begin
                    gradient_s15 <= {high_product_s14, 5'd0} + {{5{low_product_s14[15]}}, low_product_s14};
                end

                // Shift, keep the rounding bit apart and limit the step
                // A step beyond 17 bits saturates the coefficient either way, so the
                // limit changes no result and shortens the update adder.
                wire signed [20:0] gradient_signed = gradient_s15;
                wire [31:0] gradient_wide = {{11{gradient_s15[20]}}, gradient_s15};
                wire [4:0]  round_index = lms_shift - 5'd1;
                wire        round_bit = (lms_shift != 5'd0) & gradient_wide[round_index];
                wire [20:0] floored = gradient_signed >>> lms_shift;
                wire        floored_in_range = (floored[20:16] == 5'b00000) | (floored[20:16] == 5'b11111);
                reg  [16:0] step_s16;
                reg         round_s16;

                always @(posedge clk) begin
                    step_s16 <= floored_in_range ? floored[16:0] : {floored[20], {16{~floored[20]}}};
                    round_s16 <= round_bit;
                end

                // Add the rounded step and saturate one stage ahead of write-back
                wire [15:0] current_s16 = coef_s16[16 * i +: 16];
                wire [17:0] updated = {{2{current_s16[15]}}, current_s16} + {step_s16[16], step_s16} + {17'd0, round_s16};
                wire        updated_in_range = (updated[17:15] == 3'b000) | (updated[17:15] == 3'b111);
                reg  [15:0] updated_s17;

                always @(posedge clk) begin
                    updated_s17 <= updated_in_range ? updated[15:0] : {updated[17], {15{~updated[17]}}};
                end

                // Load or update at write-back
                wire apply = update_s17 & ~cancel_s17 & ~load_valid;

                assign coef_next[16 * i +: 16] = load_hit[i] ? coef_data : apply ? updated_s17 : coef_s17[16 * i +: 16];
            end

            assign load_hit[i] = coef_load & (coef_tap == TAP);
        end
    endgenerate

    // S5 carry-save sum of each group of four taps
    reg [2*SUM_BITS*GROUPS-1:0] group_s5;

    genvar g;
    genvar l;
    genvar j;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_group
            localparam GROUP_TAPS = EQ_TAPS - 4 * g < 4 ? EQ_TAPS - 4 * g : 4;
            localparam ROWS = 10 * GROUP_TAPS + 1;
            localparam LEVELS = levels_for(ROWS);
            localparam [SUM_BITS-1:0] CONSTANT = GROUP_TAPS * PRODUCT_CONSTANT;

            wire [SUM_BITS*ROWS-1:0] rows = {CONSTANT, product_rows[SUM_BITS * 40 * g +: SUM_BITS * 10 * GROUP_TAPS]};

            // Reduce three rows to two per full adder level
            for (l = 0; l < LEVELS; l = l + 1) begin : g_level
                localparam IN = rows_after(ROWS, l);
                localparam OUT = rows_after(ROWS, l + 1);
                localparam ADDERS = IN / 3;

                wire [SUM_BITS*IN-1:0]  level_in;
                wire [SUM_BITS*OUT-1:0] level_out;

                if (l == 0) begin : g_first
                    assign level_in = rows;
                end else begin : g_later
                    assign level_in = g_level[l - 1].level_out;
                end

                for (j = 0; j < ADDERS; j = j + 1) begin : g_adder
                    wire [SUM_BITS-1:0] x = level_in[SUM_BITS * 3 * j +: SUM_BITS];
                    wire [SUM_BITS-1:0] y = level_in[SUM_BITS * (3 * j + 1) +: SUM_BITS];
                    wire [SUM_BITS-1:0] z = level_in[SUM_BITS * (3 * j + 2) +: SUM_BITS];
                    wire [SUM_BITS-1:0] carry = (x & y) | (x & z) | (y & z);

                    assign level_out[SUM_BITS * 2 * j +: SUM_BITS] = x ^ y ^ z;
                    assign level_out[SUM_BITS * (2 * j + 1) +: SUM_BITS] = {carry[SUM_BITS-2:0], 1'b0};
                end

                if (IN % 3 != 0) begin : g_pass
                    assign level_out[SUM_BITS * 2 * ADDERS +: SUM_BITS * (IN % 3)] = level_in[SUM_BITS * 3 * ADDERS +: SUM_BITS * (IN % 3)];
                end
            end

            always @(posedge clk) begin
                group_s5[2 * SUM_BITS * g +: 2 * SUM_BITS] <= g_level[LEVELS - 1].level_out;
            end
        end
    endgenerate

    // S6 carry-save sum of the groups
    localparam SUM_ROWS = 2 * GROUPS;
    localparam SUM_LEVELS = levels_for(SUM_ROWS);

    reg [SUM_BITS-1:0] sum_s6;
    reg [SUM_BITS-1:0] carry_s6;

    generate
        for (l = 0; l < SUM_LEVELS; l = l + 1) begin : g_sum_level
            localparam IN = rows_after(SUM_ROWS, l);
            localparam OUT = rows_after(SUM_ROWS, l + 1);
            localparam ADDERS = IN / 3;

            wire [SUM_BITS*IN-1:0]  level_in;
            wire [SUM_BITS*OUT-1:0] level_out;

            if (l == 0) begin : g_first
                assign level_in = group_s5;
            end else begin : g_later
                assign level_in = g_sum_level[l - 1].level_out;
            end

            for (j = 0; j < ADDERS; j = j + 1) begin : g_adder
                wire [SUM_BITS-1:0] x = level_in[SUM_BITS * 3 * j +: SUM_BITS];
                wire [SUM_BITS-1:0] y = level_in[SUM_BITS * (3 * j + 1) +: SUM_BITS];
                wire [SUM_BITS-1:0] z = level_in[SUM_BITS * (3 * j + 2) +: SUM_BITS];
                wire [SUM_BITS-1:0] carry = (x & y) | (x & z) | (y & z);

                assign level_out[SUM_BITS * 2 * j +: SUM_BITS] = x ^ y ^ z;
                assign level_out[SUM_BITS * (2 * j + 1) +: SUM_BITS] = {carry[SUM_BITS-2:0], 1'b0};
            end

            if (IN % 3 != 0) begin : g_pass
                assign level_out[SUM_BITS * 2 * ADDERS +: SUM_BITS * (IN % 3)] = level_in[SUM_BITS * 3 * ADDERS +: SUM_BITS * (IN % 3)];
            end
        end
    endgenerate

    always @(posedge clk) begin
        sum_s6 <= g_sum_level[SUM_LEVELS - 1].level_out[0 +: SUM_BITS];
        carry_s6 <= g_sum_level[SUM_LEVELS - 1].level_out[SUM_BITS +: SUM_BITS];
    end

    // S7 low half of the sum, with its carry
    wire [15:0] low_sum = {1'b0, sum_s6[14:0]} + {1'b0, carry_s6[14:0]};
    reg  [1:0]  low_s7;
    reg  [14:0] high_sum_s7;
    reg  [14:0] high_carry_s7;

    always @(posedge clk) begin
        low_s7 <= low_sum[15:14];
        high_sum_s7 <= sum_s6[29:15];
        high_carry_s7 <= carry_s6[29:15];
    end

    // S8 sum from bit 14 up
    reg [15:0] total_s8;

    always @(posedge clk) begin
        total_s8 <= {high_sum_s7 + high_carry_s7 + {14'd0, low_s7[1]}, low_s7[0]};
    end

    // S9 output, scaled by 2^-14 and saturated
    wire total_in_range = (total_s8[15:9] == 7'b0000000) | (total_s8[15:9] == 7'b1111111);

    always @(posedge clk) begin
        y_eq_s9 <= total_in_range ? total_s8[9:0] : {total_s8[15], {9{~total_s8[15]}}};
    end

    // Coefficient after write-back, for the port, read the cycle after
    integer t;

    always @(*) begin
        coef_value = 16'd0;
        for (t = 0; t < EQ_TAPS; t = t + 1) begin
            if (coef_tap == t[3:0]) begin
                coef_value = coef_written[16 * t +: 16];
            end
        end
    end

endmodule
