// Gain control

module rdch_agc (
    input  wire       clk,
    input  wire       rst,
    input  wire       baud_s9,
    input  wire [9:0] y_eq_s9,
    output reg        baud_s11,
    output reg  [9:0] y_g_s11,
    input  wire       agc_enable,
    input  wire [4:0] agc_shift,
    input  wire [7:0] target,
    input  wire       baud_s12,
    input  wire [1:0] decision_s12
);

    // Track gains, read at S9 and written at S14
    wire [127:0] gain_slots;
    wire [15:0]  gain_s9 = gain_slots[15:0];
    wire [15:0]  gain_s14 = gain_slots[63:48];
    wire [15:0]  gain_next;

    rdch_track_ring #(
        .WIDTH(16),
        .WRITE(2),
        .RESET(16'd4096)
    ) u_gain (
        .clk(clk),
        .rst(rst),
        .write_data(gain_next),
        .slots(gain_slots)
    );

    // S10 gain product
    wire signed [9:0]  y_eq_signed = y_eq_s9;
    wire signed [16:0] gain_signed = {1'b0, gain_s9};
    reg         baud_s10;
    reg  [26:0] product_s10;

    always @(posedge clk) begin
        product_s10 <= y_eq_signed * gain_signed;
    end

    // S11 gained output, scaled by 2^-12 and saturated
    wire product_in_range = (product_s10[26:21] == 6'b000000) | (product_s10[26:21] == 6'b111111);

    always @(posedge clk) begin
        y_g_s11 <= product_in_range ? product_s10[21:12] : {product_s10[26], {9{~product_s10[26]}}};
    end

    // S12 magnitude
    reg [9:0] magnitude_s12;

    always @(posedge clk) begin
        magnitude_s12 <= y_g_s11[9] ? 10'd0 - y_g_s11 : y_g_s11;
    end

    // S13 level error
    reg        update_s13;
    reg [10:0] level_error_s13;

    always @(posedge clk) begin
        level_error_s13 <= {3'b000, target} - {1'b0, magnitude_s12};
    end

    // S14 scaled step
    wire signed [14:0] level_error_x16 = {level_error_s13, 4'b0000};
    reg         update_s14;
    reg  [14:0] step_s14;

    always @(posedge clk) begin
        step_s14 <= level_error_x16 >>> agc_shift;
    end

    // Add the step and clamp to the unsigned range
    wire [17:0] gain_sum = {2'b00, gain_s14} + {{3{step_s14[14]}}, step_s14};
    wire [15:0] gain_clamped = gain_sum[17] ? 16'd0 : gain_sum[16] ? 16'hFFFF : gain_sum[15:0];

    assign gain_next = update_s14 ? gain_clamped : gain_s14;

    // Event flags
    always @(posedge clk) begin
        if (rst) begin
            baud_s10 <= 1'b0;
            baud_s11 <= 1'b0;
            update_s13 <= 1'b0;
            update_s14 <= 1'b0;
        end else begin
            baud_s10 <= baud_s9;
            baud_s11 <= baud_s10;
            update_s13 <= baud_s12 & agc_enable & (decision_s12 != 2'b00);
            update_s14 <= update_s13;
        end
    end

endmodule
