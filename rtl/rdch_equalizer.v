// Fractionally spaced LMS equalizer

module rdch_equalizer #(
    parameter EQ_TAPS = 12
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        baud_s3,
    input  wire [9:0]  z_on,
    input  wire [9:0]  z_half,
    output reg         baud_s8,
    output reg  [9:0]  y_eq_s8,
    input  wire        lms_enable,
    input  wire [4:0]  lms_shift,
    input  wire        baud_s11,
    input  wire [10:0] neg_err_s11,
    input  wire        coef_load,
    input  wire [3:0]  coef_tap,
    input  wire [15:0] coef_data,
    output reg  [15:0] coef_value
);

    localparam MAIN = 2 * (EQ_TAPS / 4);
    localparam GROUPS = (EQ_TAPS + 3) / 4;
    localparam LINE_BITS = 10 * EQ_TAPS;
    localparam COEF_BITS = 16 * EQ_TAPS;
    localparam [COEF_BITS-1:0] COEF_RESET = {{(COEF_BITS - 16){1'b0}}, 16'd16384} << (16 * MAIN);

    // Delay lines, read at S4 and S11. The S3 position also serves the S11 track, whose
    // next event has not yet shifted its line.
    wire [8*LINE_BITS-1:0] line_slots;
    wire [LINE_BITS-1:0]   line_s4 = line_slots[0 +: LINE_BITS];
    wire [LINE_BITS-1:0]   line_s3 = line_slots[LINE_BITS +: LINE_BITS];
    wire [LINE_BITS-1:0]   line_shifted = {line_s3[LINE_BITS-21:0], z_half, z_on};

    rdch_track_ring #(
        .WIDTH(LINE_BITS),
        .WRITE(0)
    ) u_line (
        .clk(clk),
        .rst(rst),
        .write_data(baud_s3 ? line_shifted : line_s3),
        .slots(line_slots)
    );

    // Coefficients, read at S4 and written back at S14
    wire [8*COEF_BITS-1:0] coef_slots;
    wire [COEF_BITS-1:0]   coef_s4 = coef_slots[0 +: COEF_BITS];
    wire [COEF_BITS-1:0]   coef_s14 = coef_slots[6 * COEF_BITS +: COEF_BITS];
    wire [COEF_BITS-1:0]   coef_next;

    rdch_track_ring #(
        .WIDTH(COEF_BITS),
        .WRITE(5),
        .RESET(COEF_RESET)
    ) u_coef (
        .clk(clk),
        .rst(rst),
        .write_data(coef_next),
        .slots(coef_slots)
    );

    // A load also cancels the next update of its track
    wire [7:0]         cancel_slots;
    wire               cancel_s14 = cancel_slots[6];
    wire [EQ_TAPS-1:0] load_hit;
    wire               load_valid = |load_hit;

    rdch_track_ring #(
        .WIDTH(1),
        .WRITE(5)
    ) u_cancel (
        .clk(clk),
        .rst(rst),
        .write_data(load_valid),
        .slots(cancel_slots)
    );

    // Event flags
    reg baud_s4;
    reg baud_s5;
    reg baud_s6;
    reg baud_s7;
    reg update_s12;
    reg update_s13;
    reg update_s14;

    always @(posedge clk) begin
        if (rst) begin
            baud_s4 <= 1'b0;
            baud_s5 <= 1'b0;
            baud_s6 <= 1'b0;
            baud_s7 <= 1'b0;
            baud_s8 <= 1'b0;
            update_s12 <= 1'b0;
            update_s13 <= 1'b0;
            update_s14 <= 1'b0;
        end else begin
            baud_s4 <= baud_s3;
            baud_s5 <= baud_s4;
            baud_s6 <= baud_s5;
            baud_s7 <= baud_s6;
            baud_s8 <= baud_s7;
            update_s12 <= baud_s11 & lms_enable;
            update_s13 <= update_s12;
            update_s14 <= update_s13;
        end
    end

    // Per-tap products and LMS steps
    wire [28*4*GROUPS-1:0] term_s5;
    wire [21*EQ_TAPS-1:0]  step_s13;

    genvar i;
    generate
        for (i = 0; i < 4 * GROUPS; i = i + 1) begin : g_tap
            if (i < EQ_TAPS) begin : g_used
                localparam [3:0] TAP = i;

                wire signed [15:0] weight = coef_s4[16 * i +: 16];
                wire signed [9:0]  value_s4 = line_s4[10 * i +: 10];

                // Multiply coefficient and sample
                reg [25:0] product_s5;

                always @(posedge clk) begin
                    product_s5 <= weight * value_s4;
                end

                assign term_s5[28 * i +: 28] = {{2{product_s5[25]}}, product_s5};

                // Form the update, none for the main tap and its neighbours
                wire [20:0] delta_s14;

                if (i == MAIN || i == MAIN - 1 || i == MAIN + 1) begin : g_held
                    assign step_s13[21 * i +: 21] = 21'd0;
                    assign delta_s14 = 21'd0;
                end else begin : g_step
                    wire signed [9:0]  value_s11 = line_s3[10 * i +: 10];
                    wire signed [10:0] neg_err = neg_err_s11;
                    reg [20:0] gradient_s12;
                    reg [20:0] delta_reg;
                    reg [20:0] step_reg;
                    wire signed [20:0] gradient_signed = gradient_s12;

                    // Round to nearest: add the last bit shifted out
                    // A floored step would pull every tap down by half a step per event.
                    wire [31:0] gradient_wide = {{11{gradient_s12[20]}}, gradient_s12};
                    wire [4:0]  round_index = lms_shift - 5'd1;
                    wire        round_bit = (lms_shift != 5'd0) & gradient_wide[round_index];
                    wire [20:0] floored = gradient_signed >>> lms_shift;

                    always @(posedge clk) begin
                        gradient_s12 <= neg_err * value_s11;
                        step_reg <= floored + {20'd0, round_bit};
                    end

                    assign step_s13[21 * i +: 21] = step_reg;

                    always @(posedge clk) begin
                        delta_reg <= step_reg;
                    end

                    assign delta_s14 = delta_reg;
                end

                // Update, saturate and load at write-back
                wire [15:0] current = coef_s14[16 * i +: 16];
                wire [21:0] updated = {{6{current[15]}}, current} + {delta_s14[20], delta_s14};
                wire        updated_in_range = (updated[21:15] == 7'b0000000) | (updated[21:15] == 7'b1111111);
                wire [15:0] updated_sat = updated_in_range ? updated[15:0] : {updated[21], {15{~updated[21]}}};
                wire        apply = update_s14 & ~cancel_s14 & ~load_valid;

                assign load_hit[i] = coef_load & (coef_tap == TAP);
                assign coef_next[16 * i +: 16] = load_hit[i] ? coef_data : apply ? updated_sat : current;
            end else begin : g_pad
                assign term_s5[28 * i +: 28] = 28'd0;
            end
        end
    endgenerate

    // S6 partial sums of four products
    reg [28*GROUPS-1:0] partial_s6;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_group
            always @(posedge clk) begin
                partial_s6[28 * g +: 28] <= term_s5[112 * g +: 28]
                                          + term_s5[112 * g + 28 +: 28]
                                          + term_s5[112 * g + 56 +: 28]
                                          + term_s5[112 * g + 84 +: 28];
            end
        end
    endgenerate

    // S7 sum
    reg [29:0] total;
    reg [29:0] total_s7;
    integer k;

    always @(*) begin
        total = 30'd0;
        for (k = 0; k < GROUPS; k = k + 1) begin
            total = total + {{2{partial_s6[28 * k + 27]}}, partial_s6[28 * k +: 28]};
        end
    end

    always @(posedge clk) begin
        total_s7 <= total;
    end

    // S8 output, scaled by 2^-14 and saturated
    wire total_in_range = (total_s7[29:23] == 7'b0000000) | (total_s7[29:23] == 7'b1111111);

    always @(posedge clk) begin
        y_eq_s8 <= total_in_range ? total_s7[23:14] : {total_s7[29], {9{~total_s7[29]}}};
    end

    // Coefficient after write-back, for the port
    integer t;

    always @(*) begin
        coef_value = 16'd0;
        for (t = 0; t < EQ_TAPS; t = t + 1) begin
            if (coef_tap == t[3:0]) begin
                coef_value = coef_next[16 * t +: 16];
            end
        end
    end

endmodule
