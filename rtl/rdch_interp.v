// Cubic Farrow interpolator

module rdch_interp (
    input  wire        clk,
    input  wire        rst,
    input  wire [7:0]  sample,
    input  wire [23:0] phase,
    output reg         baud_s3,
    output reg  [12:0] z_on_s4,
    output reg  [12:0] z_half_s4
);

    // Carry-save step of three rows to two, modulo 2^22
    function [43:0] compress;
        input [21:0] x;
        input [21:0] y;
        input [21:0] z;
        begin
            compress = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
        end
    endfunction

    // Horner step C * 2^8 + H * d, modulo 2^22
    // Each partial product row carries its sign bit inverted (Baugh-Wooley), as does
    // the coefficient row, and the constant 0x182000 restores the sign extension that
    // the rows leave out. The tree of full adders ends in a single carry chain.
    function [21:0] horner;
        input [13:0] value;
        input [7:0]  fraction;
        input [11:0] coefficient;
        reg [175:0] rows;
        reg [13:0]  gated;
        reg [43:0]  level0;
        reg [43:0]  level1;
        reg [43:0]  level2;
        reg [43:0]  level3;
        reg [43:0]  level4;
        reg [43:0]  level5;
        reg [43:0]  level6;
        reg [43:0]  level7;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                gated = value & {14{fraction[k]}};
                rows[22 * k +: 22] = {8'd0, ~gated[13], gated[12:0]} << k;
            end
            level0 = compress(rows[0 +: 22], rows[22 +: 22], rows[44 +: 22]);
            level1 = compress(rows[66 +: 22], rows[88 +: 22], rows[110 +: 22]);
            level2 = compress(rows[132 +: 22], rows[154 +: 22], {2'b00, ~coefficient[11], coefficient[10:0], 8'd0});
            level3 = compress(level0[21:0], level0[43:22], level1[21:0]);
            level4 = compress(level1[43:22], level2[21:0], level2[43:22]);
            level5 = compress(level3[21:0], level3[43:22], level4[21:0]);
            level6 = compress(level5[21:0], level5[43:22], level4[43:22]);
            level7 = compress(level6[21:0], level6[43:22], 22'h182000);
            horner = level7[21:0] + level7[43:22];
        end
    endfunction

    // Track history and integer phase
    wire [255:0] history_slots;
    wire [31:0]  phase_int_slots;
    wire [31:0]  history = history_slots[31:0];
    wire [31:0]  history_next = history_slots[63:32];
    wire [3:0]   phase_int = phase_int_slots[3:0];

    rdch_track_ring #(
        .WIDTH(32),
        .WRITE(7)
    ) u_history (
        .clk(clk),
        .rst(rst),
        .write_data({history[23:0], sample}),
        .slots(history_slots)
    );

    rdch_track_ring #(
        .WIDTH(4),
        .WRITE(7)
    ) u_phase_int (
        .clk(clk),
        .rst(rst),
        .write_data(phase[23:20]),
        .slots(phase_int_slots)
    );

    // S0 history terms of the next track's coefficients
    // Window 1 uses history only, and window 0 all but its newest sample a, so both are
    // formed a cycle early from the next ring position. The ring holds still while the
    // datapath waits for a word, so the terms stay valid across the wait.
    wire [11:0] x1 = {{4{history_next[7]}}, history_next[7:0]};
    wire [11:0] x2 = {{4{history_next[15]}}, history_next[15:8]};
    wire [11:0] x3 = {{4{history_next[23]}}, history_next[23:16]};
    wire [11:0] x4 = {{4{history_next[31]}}, history_next[31:24]};
    reg  [47:0] window1_coef_s0;
    reg  [47:0] window0_terms_s0;

    always @(posedge clk) begin
        if (rst) begin
            window1_coef_s0 <= 48'd0;
            window0_terms_s0 <= 48'd0;
        end else begin
            window1_coef_s0 <= {12'd3 * x2 - x1 - 12'd3 * x3 + x4,
                             12'd3 * x1 - 12'd6 * x2 + 12'd3 * x3,
                             12'd6 * x3 - 12'd2 * x1 - 12'd3 * x2 - x4,
                             12'd6 * x2};
            window0_terms_s0 <= {12'd3 * x1 - 12'd3 * x2 + x3,
                               12'd3 * x2 - 12'd6 * x1,
                               12'd6 * x2 - 12'd3 * x1 - x3,
                               12'd6 * x1};
        end
    end

    // Add the newest sample into window 0
    wire [11:0] a = {{4{sample[7]}}, sample};
    wire [47:0] window0_coef = {window0_terms_s0[36 +: 12] - a,
                              window0_terms_s0[24 +: 12] + 12'd3 * a,
                              window0_terms_s0[12 +: 12] - 12'd2 * a,
                              window0_terms_s0[0 +: 12]};

    // Point offsets from sample f-1
    wire [9:0]  fraction = phase[19:10];
    wire [10:0] offset_on = {1'b0, fraction} + {3'b000, fraction[9:2]};
    wire [10:0] offset_half = {1'b0, fraction} + {3'b000, fraction[9:2]} + 11'd640;

    // Choose the windows from the phase fraction itself
    // The on-time offset reaches 1024 from a fraction of 820 on and the half-symbol
    // offset from 308 on, so the coefficient select does not wait for either sum.
    wire window_on = fraction >= 10'd820;
    wire window_half = fraction >= 10'd308;

    // S1 fractions and coefficients
    reg        baud_s1;
    reg [15:0] frac_s1;
    reg [95:0] coef_s1;

    always @(posedge clk) begin
        if (rst) begin
            baud_s1 <= 1'b0;
        end else begin
            baud_s1 <= phase[23:20] != phase_int;
        end
    end

    always @(posedge clk) begin
        frac_s1 <= {offset_half[9:2], offset_on[9:2]};
        coef_s1[47:0] <= window_on ? window1_coef_s0 : window0_coef;
        coef_s1[95:48] <= window_half ? window1_coef_s0 : window0_coef;
    end

    // Horner chains, on-time point first
    reg baud_s2;

    always @(posedge clk) begin
        if (rst) begin
            baud_s2 <= 1'b0;
            baud_s3 <= 1'b0;
        end else begin
            baud_s2 <= baud_s1;
            baud_s3 <= baud_s2;
        end
    end

    genvar n;
    generate
        for (n = 0; n < 2; n = n + 1) begin : g_chain
            wire [11:0] c0_s1 = coef_s1[48 * n +: 12];
            wire [11:0] c1_s1 = coef_s1[48 * n + 12 +: 12];
            wire [11:0] c2_s1 = coef_s1[48 * n + 24 +: 12];
            wire [11:0] c3_s1 = coef_s1[48 * n + 36 +: 12];

            // Form H2 = C2 + C3 d
            wire [21:0] h2_sum = horner({{2{c3_s1[11]}}, c3_s1}, frac_s1[8 * n +: 8], c2_s1);

            reg [13:0] h2_s2;
            reg [11:0] c1_s2;
            reg [11:0] c0_s2;
            reg [7:0]  frac_s2;

            always @(posedge clk) begin
                h2_s2 <= h2_sum[21:8];
                c1_s2 <= c1_s1;
                c0_s2 <= c0_s1;
                frac_s2 <= frac_s1[8 * n +: 8];
            end

            // Form H1 = C1 + H2 d
            wire [21:0] h1_sum = horner(h2_s2, frac_s2, c1_s2);

            reg [13:0] h1_s3;
            reg [11:0] c0_s3;
            reg [7:0]  frac_s3;

            always @(posedge clk) begin
                h1_s3 <= h1_sum[21:8];
                c0_s3 <= c0_s2;
                frac_s3 <= frac_s2;
            end

            // S4 H0 = C0 + H1 d, halved
            // The equalizer saturates it where it is read and selects it into its delay
            // line, which keeps the limit and the select out of this stage.
            wire [21:0] h0_sum = horner(h1_s3, frac_s3, c0_s3);

            if (n == 0) begin : g_on
                always @(posedge clk) begin
                    z_on_s4 <= h0_sum[21:9];
                end
            end else begin : g_half
                always @(posedge clk) begin
                    z_half_s4 <= h0_sum[21:9];
                end
            end
        end
    endgenerate

endmodule
