// Timing loop filter

module rdch_loop_filter (
    input  wire        clk,
    input  wire        rst,
    input  wire [2:0]  slot,
    input  wire        baud_s12,
    input  wire [11:0] timing_error_s12,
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

    // Decode the slot one run cycle ahead
    // The slot advances with every run cycle, so each decode is taken from the slot
    // after this one and registered, which keeps the decode and its fanout out of the
    // accumulator and phase sum paths. Reset values are those of slot 0.
    // Head position w = 2t - 7 is that of the event's track at S12 and of the track
    // whose phase is summed, which reaches S0 two cycles later.
    wire [2:0] track_s12_ahead = slot + 3'd5;
    wire [2:0] track_next_ahead = slot + 3'd3;
    reg              frame_step;
    reg signed [3:0] position_s12;
    reg signed [3:0] position_next;

    always @(posedge clk) begin
        if (rst) begin
            frame_step <= 1'b0;
            position_s12 <= 4'b0001;
            position_next <= 4'b1101;
        end else begin
            frame_step <= slot == 3'd4;
            position_s12 <= {~track_s12_ahead[2], track_s12_ahead[1:0], 1'b1};
            position_next <= {~track_next_ahead[2], track_next_ahead[1:0], 1'b1};
        end
    end

    // S13 error and error times position
    wire signed [11:0] timing_error = timing_error_s12;
    reg         update_s13;
    reg  [11:0] error_s13;
    reg  [15:0] error_w_s13;

    always @(posedge clk) begin
        error_s13 <= timing_error_s12;
        error_w_s13 <= timing_error * position_s12;
    end

    // S14 corrections, zero without an event
    wire signed [21:0] error_scaled = {error_s13, 10'd0};
    wire signed [25:0] error_w_scaled = {error_w_s13, 10'd0};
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
            update_s13 <= 1'b0;
            d_theta <= 22'd0;
            d_freq <= 22'd0;
            d_offset <= 22'd0;
            d_skew <= 26'd0;
            d_rate <= 26'd0;
        end else begin
            update_s13 <= baud_s12 & loop_enable;
            d_theta <= update_s13 ? theta_term : 22'd0;
            d_freq <= update_s13 ? freq_term : 22'd0;
            d_offset <= update_s13 ? offset_term : 22'd0;
            d_skew <= update_s13 ? skew_term : 26'd0;
            d_rate <= update_s13 ? rate_term : 26'd0;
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

    // Track offsets
    // The event at S14 and the phase sum serve the same track, so both read
    // position 0, and the sum sees the offset before this cycle's correction.
    wire [127:0] offset_slots;
    wire [15:0]  offset_next = offset_slots[15:0];
    wire [22:0]  offset_sum = {{7{offset_next[15]}}, offset_next} + {d_offset[21], d_offset};
    wire         offset_in_range = (offset_sum[22:15] == 8'h00) | (offset_sum[22:15] == 8'hFF);

    rdch_track_ring #(
        .WIDTH(16),
        .WRITE(7)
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
    //   S5     carry-save products of each group of four taps
    //   S6     carry-save sum
    //   S7     low half of the sum
    //   S8     sum
    //   S9     y_eq
    //   S10    gain product
    //   S11    y_g
    //   S12    decision, e
    //   S13    e, e * w
    //   S14    shifted corrections
    //   S15    Theta, F, S, R, O[t] with the correction
    //   S16    Theta + O[t], S * w
    //   S17    phase in S0 of the track one slot on
    //
    // 17 cycles against the specification's limit of 18.

    // Phase sum for the track at S0 two cycles later
    wire signed [19:0] skew_signed = skew;
    reg  [23:0] base_s16;
    reg  [23:0] skew_w_s16;

    always @(posedge clk) begin
        if (rst) begin
            base_s16 <= 24'd0;
            skew_w_s16 <= 24'd0;
            phase_s0 <= 24'd0;
        end else begin
            base_s16 <= theta + {{8{offset_next[15]}}, offset_next};
            skew_w_s16 <= skew_signed * position_next;
            phase_s0 <= base_s16 + skew_w_s16;
        end
    end

endmodule
