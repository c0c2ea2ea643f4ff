// Eight-track read channel partition

module rdch_group #(
    parameter EQ_TAPS = 8
) (
    input  wire        adc_clk,
    input  wire        adc_rst_n,
    input  wire [63:0] adc_data,
    input  wire        clk_core,
    input  wire        core_rst_n,
    output reg         eq_valid,
    output reg  [2:0]  eq_track,
    output reg  [7:0]  eq_data,
    output reg  [19:0] vel_group_freq,
    output reg  [15:0] vel_group_skew,
    input  wire [19:0] vel_head_freq,
    input  wire [15:0] vel_head_skew,
    input  wire        coef_req_valid,
    input  wire        coef_req_write,
    input  wire [2:0]  coef_req_track,
    input  wire [3:0]  coef_req_tap,
    input  wire [15:0] coef_req_data,
    output reg         coef_resp_valid,
    output reg         coef_resp_error,
    output reg  [15:0] coef_resp_data,
    input  wire [3:0]  cfg_enable,
    input  wire [4:0]  cfg_kp,
    input  wire [4:0]  cfg_ki,
    input  wire [4:0]  cfg_ks,
    input  wire [4:0]  cfg_kr,
    input  wire [4:0]  cfg_ko,
    input  wire [4:0]  cfg_lms_shift,
    input  wire [4:0]  cfg_agc_shift,
    input  wire [7:0]  cfg_target,
    output reg         sts_lock,
    output reg         sts_adc_reset,
    output reg  [15:0] sts_lost_words,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [4:0]  scan_in,
    output wire [4:0]  scan_out
);

    // Core reset port register
    reg rst;

    always @(posedge clk_core) begin
        rst <= ~core_rst_n;
    end

    // Input port registers
    reg [19:0] head_freq_q;
    reg [15:0] head_skew_q;
    reg        req_valid_q;
    reg        req_write_q;
    reg [2:0]  req_track_q;
    reg [3:0]  req_tap_q;
    reg [15:0] req_data_q;
    reg [3:0]  enable_q;
    reg [4:0]  kp_q;
    reg [4:0]  ki_q;
    reg [4:0]  ks_q;
    reg [4:0]  kr_q;
    reg [4:0]  ko_q;
    reg [4:0]  lms_shift_q;
    reg [4:0]  agc_shift_q;
    reg [7:0]  target_q;

    always @(posedge clk_core) begin
        if (rst) begin
            req_valid_q <= 1'b0;
        end else begin
            req_valid_q <= coef_req_valid;
        end
    end

    always @(posedge clk_core) begin
        head_freq_q <= vel_head_freq;
        head_skew_q <= vel_head_skew;
        req_write_q <= coef_req_write;
        req_track_q <= coef_req_track;
        req_tap_q <= coef_req_tap;
        req_data_q <= coef_req_data;
        enable_q <= cfg_enable;
        kp_q <= cfg_kp;
        ki_q <= cfg_ki;
        ks_q <= cfg_ks;
        kr_q <= cfg_kr;
        ko_q <= cfg_ko;
        lms_shift_q <= cfg_lms_shift;
        agc_shift_q <= cfg_agc_shift;
        target_q <= cfg_target;
    end

    // Sample FIFO
    wire        pop;
    wire        word_valid;
    wire [63:0] word_data;
    wire [3:0]  word_lost;
    wire        held;

    rdch_sample_fifo u_fifo (
        .adc_clk(adc_clk),
        .adc_rst_n(adc_rst_n),
        .adc_data(adc_data),
        .clk_core(clk_core),
        .core_rst(rst),
        .pop(pop),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_lost(word_lost),
        .held(held)
    );

    // Frame sequencing
    reg        run;
    reg        run_clock_enable;
    reg        rst_run;
    reg [2:0]  slot;
    reg [63:0] frame;

    wire frame_free = ~run | (slot == 3'd7);
    wire run_next = pop | (run & (slot != 3'd7));

    assign pop = ~rst & frame_free & word_valid;

    always @(posedge clk_core) begin
        if (rst) begin
            run <= 1'b0;
            slot <= 3'd0;
        end else begin
            run <= run_next;
            if (run) begin
                slot <= slot + 3'd1;
            end
        end
    end

    // Hold the datapath reset one cycle behind the port register and force its clock on
    // meanwhile, so that every gated edge is either a run cycle or a reset cycle.
    always @(posedge clk_core) begin
        rst_run <= rst;
        run_clock_enable <= rst | run_next;
    end

    // Issue the word one track per cycle, byte 0 first
    always @(posedge clk_core) begin
        if (pop) begin
            frame <= word_data;
        end else if (run) begin
            frame <= {8'd0, frame[63:8]};
        end
    end

    // Count lost converter words
    // The count of the word taken is registered first, so the saturating add does not
    // wait for the pop decision.
    reg  [3:0]  lost_taken;
    reg  [15:0] lost_count;
    wire [16:0] lost_sum = {1'b0, lost_count} + {13'd0, lost_taken};

    always @(posedge clk_core) begin
        if (rst) begin
            lost_taken <= 4'd0;
            lost_count <= 16'd0;
        end else begin
            lost_taken <= pop ? word_lost : 4'd0;
            lost_count <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
        end
    end

    // Datapath clock
    wire clk_run;

    rdch_clock_gate u_run_gate (
        .clk(clk_core),
        .enable(run_clock_enable),
        .test_enable(scan_en | test_mode),
        .gclk(clk_run)
    );

    // Coefficient requests
    reg        pending;
    reg        pending_write;
    reg [2:0]  pending_track;
    reg [3:0]  pending_tap;
    reg [15:0] pending_data;

    wire [2:0] writeback_track = slot + 3'd7;
    wire       serve = pending & run & ~held & (writeback_track == pending_track);
    wire       refuse = pending & held;

    wire       coef_load = serve & pending_write;
    wire [15:0] coef_value;

    always @(posedge clk_core) begin
        if (rst) begin
            pending <= 1'b0;
        end else if (req_valid_q) begin
            pending <= 1'b1;
        end else if (serve | refuse) begin
            pending <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (req_valid_q) begin
            pending_write <= req_write_q;
            pending_track <= req_track_q;
            pending_tap <= req_tap_q;
            pending_data <= req_data_q;
        end
    end

    // Read the coefficient the cycle after write-back, then drive the port from its own
    // register so that the port register can sit at the edge.
    reg        served;
    reg        refused;
    reg        answer_valid;
    reg        answer_error;
    reg [15:0] answer_data;

    always @(posedge clk_core) begin
        if (rst) begin
            served <= 1'b0;
            refused <= 1'b0;
            answer_valid <= 1'b0;
            answer_error <= 1'b0;
            answer_data <= 16'd0;
        end else begin
            served <= serve;
            refused <= refuse;
            answer_valid <= served | refused;
            answer_error <= refused;
            if (served | refused) begin
                answer_data <= served ? coef_value : 16'd0;
            end
        end
    end

    // Datapath
    wire [23:0] phase_s0;
    wire        baud_s3;
    wire [12:0] z_on_s4;
    wire [12:0] z_half_s4;
    wire        baud_s9;
    wire [9:0]  y_eq_s9;
    wire        baud_s11;
    wire [9:0]  y_g_s11;
    wire        baud_s12;
    wire [1:0]  decision_s12;
    wire [10:0] neg_err_s12;
    wire [11:0] timing_error_s12;
    wire [9:0]  y_g_s12;
    wire        lock;
    wire [19:0] freq;
    wire [15:0] skew_rate;

    rdch_interp u_interp (
        .clk(clk_run),
        .rst(rst_run),
        .sample(frame[7:0]),
        .phase(phase_s0),
        .baud_s3(baud_s3),
        .z_on_s4(z_on_s4),
        .z_half_s4(z_half_s4)
    );

    rdch_equalizer #(
        .EQ_TAPS(EQ_TAPS)
    ) u_equalizer (
        .clk(clk_run),
        .rst(rst_run),
        .baud_s3(baud_s3),
        .z_on_s4(z_on_s4),
        .z_half_s4(z_half_s4),
        .baud_s9(baud_s9),
        .y_eq_s9(y_eq_s9),
        .lms_enable(enable_q[1]),
        .lms_shift(lms_shift_q),
        .baud_s12(baud_s12),
        .neg_err_s12(neg_err_s12),
        .coef_load(coef_load),
        .coef_tap(pending_tap),
        .coef_data(pending_data),
        .coef_value(coef_value)
    );

    rdch_agc u_agc (
        .clk(clk_run),
        .rst(rst_run),
        .baud_s9(baud_s9),
        .y_eq_s9(y_eq_s9),
        .baud_s11(baud_s11),
        .y_g_s11(y_g_s11),
        .agc_enable(enable_q[2]),
        .agc_shift(agc_shift_q),
        .target(target_q),
        .baud_s12(baud_s12),
        .decision_s12(decision_s12)
    );

    rdch_ted u_ted (
        .clk(clk_run),
        .rst(rst_run),
        .baud_s11(baud_s11),
        .y_g_s11(y_g_s11),
        .target(target_q),
        .baud_s12(baud_s12),
        .decision_s12(decision_s12),
        .neg_err_s12(neg_err_s12),
        .timing_error_s12(timing_error_s12),
        .y_g_s12(y_g_s12),
        .lock(lock)
    );

    rdch_loop_filter u_loop_filter (
        .clk(clk_run),
        .rst(rst_run),
        .slot(slot),
        .baud_s12(baud_s12),
        .timing_error_s12(timing_error_s12),
        .loop_enable(enable_q[0]),
        .velocity_enable(enable_q[3]),
        .kp(kp_q),
        .ki(ki_q),
        .ks(ks_q),
        .kr(kr_q),
        .ko(ko_q),
        .head_freq(head_freq_q),
        .head_skew(head_skew_q),
        .phase_s0(phase_s0),
        .freq(freq),
        .skew_rate(skew_rate)
    );

    // Output port registers
    wire eq_event = run & baud_s12;
    wire y_g_in_range = (y_g_s12[9:7] == 3'b000) | (y_g_s12[9:7] == 3'b111);

    always @(posedge clk_core) begin
        if (rst) begin
            eq_valid <= 1'b0;
            eq_track <= 3'd0;
            eq_data <= 8'd0;
            coef_resp_valid <= 1'b0;
            coef_resp_error <= 1'b0;
            coef_resp_data <= 16'd0;
            sts_lost_words <= 16'd0;
            vel_group_freq <= 20'd0;
            vel_group_skew <= 16'd0;
            sts_lock <= 1'b0;
        end else begin
            eq_valid <= eq_event;
            if (eq_event) begin
                eq_track <= slot + 3'd4;
                eq_data <= y_g_in_range ? y_g_s12[7:0] : {y_g_s12[9], {7{~y_g_s12[9]}}};
            end
            coef_resp_valid <= answer_valid;
            coef_resp_error <= answer_error;
            coef_resp_data <= answer_data;
            sts_lost_words <= lost_count;
            vel_group_freq <= freq;
            vel_group_skew <= skew_rate;
            sts_lock <= lock;
        end
    end

    always @(posedge clk_core) begin
        sts_adc_reset <= held;
    end

    // Scan chains are stitched after synthesis
    assign scan_out = 5'd0;

endmodule
