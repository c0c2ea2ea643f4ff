// Timing loop filter

module rdch_loop_filter (
    input  wire        clk,
    input  wire        rst,
    input  wire [2:0]  slot,
    input  wire        baud_s11,
    input  wire [11:0] timing_error_s11,
    input  wire        loop_enable,
    input  wire        velocity_enable,
    input  wire [4:0]  kp,
    input  wire [4:0]  ki,
    input  wire [4:0]  ks,
    input  wire [4:0]  kr,
    input  wire [4:0]  ko,
    input  wire [19:0] head_freq,
    input  wire [15:0] head_skew,
    output reg  [23:0] phase_s0,
    output reg  [19:0] freq,
    output reg  [15:0] skew_rate
);

    localparam [23:0] FRAME_STEP = 24'd838864;

    // Head position w = 2t - 7 of the tracks at S11 and S14
    wire [2:0] track_s11 = slot + 3'd5;
    wire [2:0] track_s14 = slot + 3'd2;
    wire signed [3:0] position_s11 = {~track_s11[2], track_s11[1:0], 1'b1};
    wire signed [3:0] position_s14 = {~track_s14[2], track_s14[1:0], 1'b1};

    // S12 error and error times position
    wire signed [11:0] timing_error = timing_error_s11;
    reg         update_s12;
    reg  [11:0] error_s12;
    reg  [15:0] error_w_s12;

    always @(posedge clk) begin
        error_s12 <= timing_error_s11;
        error_w_s12 <= timing_error * position_s11;
    end

    // S13 corrections, zero without an event
    wire signed [21:0] error_scaled = {error_s12, 10'd0};
    wire signed [25:0] error_w_scaled = {error_w_s12, 10'd0};
    wire signed [21:0] theta_term = error_scaled >>> kp;
    wire signed [21:0] freq_term = error_scaled >>> ki;
    wire signed [21:0] offset_term = error_scaled >>> ko;
    wire signed [25:0] skew_term = error_w_scaled >>> ks;
    wire signed [25:0] rate_term = error_w_scaled >>> kr;

    reg [21:0] d_theta;
    reg [21:0] d_freq;
    reg [21:0] d_offset;
    reg [25:0] d_skew;
    reg [25:0] d_rate;

    always @(posedge clk) begin
        if (rst) begin
            update_s12 <= 1'b0;
            d_theta <= 22'd0;
            d_freq <= 22'd0;
            d_offset <= 22'd0;
            d_skew <= 26'd0;
            d_rate <= 26'd0;
        end else begin
            update_s12 <= baud_s11 & loop_enable;
            d_theta <= update_s12 ? theta_term : 22'd0;
            d_freq <= update_s12 ? freq_term : 22'd0;
            d_offset <= update_s12 ? offset_term : 22'd0;
            d_skew <= update_s12 ? skew_term : 26'd0;
            d_rate <= update_s12 ? rate_term : 26'd0;
        end
    end

    // Group phase, frequency, skew and skew rate
    reg  [23:0] theta;
    reg  [19:0] skew;
    wire [19:0] freq_select = velocity_enable ? head_freq : freq;
    wire [15:0] rate_select = velocity_enable ? head_skew : skew_rate;

    // Step the phase and skew once a frame, at the end of slot 5
    // That edge falls between the phase reads of track 7 and track 0, so
    // every track of a frame sees the same step.
    wire        frame_step = (slot == 3'd5);
    wire [23:0] theta_step = frame_step ? FRAME_STEP + {{5{freq_select[19]}}, freq_select[19:1]} : 24'd0;
    wire [26:0] skew_step = frame_step ? {{12{rate_select[15]}}, rate_select[15:1]} : 27'd0;

    wire [23:0] theta_sum = theta + theta_step + {{2{d_theta[21]}}, d_theta};
    wire [22:0] freq_sum = {{3{freq[19]}}, freq} + {d_freq[21], d_freq};
    wire [26:0] skew_sum = {{7{skew[19]}}, skew} + skew_step + {d_skew[25], d_skew};
    wire [26:0] rate_sum = {{11{skew_rate[15]}}, skew_rate} + {d_rate[25], d_rate};

    wire freq_in_range = (freq_sum[22:19] == 4'b0000) | (freq_sum[22:19] == 4'b1111);
    wire skew_in_range = (skew_sum[26:19] == 8'h00) | (skew_sum[26:19] == 8'hFF);
    wire rate_in_range = (rate_sum[26:15] == 12'h000) | (rate_sum[26:15] == 12'hFFF);

    always @(posedge clk) begin
        if (rst) begin
            theta <= 24'd0;
            freq <= 20'd0;
            skew <= 20'd0;
            skew_rate <= 16'd0;
        end else begin
            theta <= theta_sum;
            freq <= freq_in_range ? freq_sum[19:0] : {freq_sum[22], {19{~freq_sum[22]}}};
            skew <= skew_in_range ? skew_sum[19:0] : {skew_sum[26], {19{~skew_sum[26]}}};
            skew_rate <= rate_in_range ? rate_sum[15:0] : {rate_sum[26], {15{~rate_sum[26]}}};
        end
    end

    // Track offsets, updated at S13 and read for the phase at S14
    wire [127:0] offset_slots;
    wire [15:0]  offset_s14 = offset_slots[15:0];
    wire [15:0]  offset_s13 = offset_slots[31:16];
    wire [22:0]  offset_sum = {{7{offset_s13[15]}}, offset_s13} + {d_offset[21], d_offset};
    wire         offset_in_range = (offset_sum[22:15] == 8'h00) | (offset_sum[22:15] == 8'hFF);

    rdch_track_ring #(
        .WIDTH(16),
        .WRITE(0)
    ) u_offset (
        .clk(clk),
        .rst(rst),
        .write_data(offset_in_range ? offset_sum[15:0] : {offset_sum[22], {15{~offset_sum[22]}}}),
        .slots(offset_slots)
    );

    // Timing loop registers, S0 phase back to S0 phase
    //
    //   stage  register
    //   S0     sample, phase, history
    //   S1     fractions, Farrow coefficients
    //   S2     H2
    //   S3     H1
    //   S4     z_on, z_half in the delay line
    //   S5     equalizer products
    //   S6     partial sums
    //   S7     sum
    //   S8     y_eq
    //   S9     gain product
    //   S10    y_g
    //   S11    decision, e
    //   S12    e, e * w
    //   S13    shifted corrections
    //   S14    Theta, F, S, R, O[t] with the correction
    //   S15    Theta + O[t], S * w
    //   S16    phase of the same track two frames later, in S0
    //
    // 16 cycles against the specification's limit of 18.

    // Phase sum for the track at S0 two cycles later
    wire signed [19:0] skew_signed = skew;
    reg  [23:0] base_s15;
    reg  [23:0] skew_w_s15;

    always @(posedge clk) begin
        if (rst) begin
            base_s15 <= 24'd0;
            skew_w_s15 <= 24'd0;
            phase_s0 <= 24'd0;
        end else begin
            base_s15 <= theta + {{8{offset_s14[15]}}, offset_s14};
            skew_w_s15 <= skew_signed * position_s14;
            phase_s0 <= base_s15 + skew_w_s15;
        end
    end

endmodule
