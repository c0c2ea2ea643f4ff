// Cubic Farrow interpolator

module rdch_interp (
    input  wire        clk,
    input  wire        rst,
    input  wire [7:0]  sample,
    input  wire [23:0] phase,
    output reg         baud_s3,
    output wire [9:0]  z_on,
    output wire [9:0]  z_half
);

    // Track history and integer phase
    wire [255:0] history_slots;
    wire [31:0]  phase_int_slots;
    wire [31:0]  history = history_slots[31:0];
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

    // Point offsets from sample f-1
    wire [10:0] offset_on = {1'b0, phase[19:10]} + {3'b000, phase[19:12]};
    wire [10:0] offset_half = offset_on + 11'd640;

    // Coefficients of both windows
    wire [39:0] samples = {history, sample};
    wire [95:0] window_coef;

    genvar n;
    generate
        for (n = 0; n < 2; n = n + 1) begin : g_window
            wire [11:0] a = {{4{samples[8 * n + 7]}}, samples[8 * n +: 8]};
            wire [11:0] b = {{4{samples[8 * n + 15]}}, samples[8 * n + 8 +: 8]};
            wire [11:0] c = {{4{samples[8 * n + 23]}}, samples[8 * n + 16 +: 8]};
            wire [11:0] dd = {{4{samples[8 * n + 31]}}, samples[8 * n + 24 +: 8]};
            wire [11:0] c0 = 12'd6 * b;
            wire [11:0] c1 = 12'd6 * c - 12'd2 * a - 12'd3 * b - dd;
            wire [11:0] c2 = 12'd3 * a - 12'd6 * b + 12'd3 * c;
            wire [11:0] c3 = 12'd3 * b - a - 12'd3 * c + dd;

            assign window_coef[48 * n +: 48] = {c3, c2, c1, c0};
        end
    endgenerate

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
        coef_s1[47:0] <= offset_on[10] ? window_coef[95:48] : window_coef[47:0];
        coef_s1[95:48] <= offset_half[10] ? window_coef[95:48] : window_coef[47:0];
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

    generate
        for (n = 0; n < 2; n = n + 1) begin : g_chain
            wire [11:0] c0_s1 = coef_s1[48 * n +: 12];
            wire [11:0] c1_s1 = coef_s1[48 * n + 12 +: 12];
            wire [11:0] c2_s1 = coef_s1[48 * n + 24 +: 12];
            wire signed [11:0] c3_s1 = coef_s1[48 * n + 36 +: 12];
            wire signed [8:0]  frac_s1_signed = {1'b0, frac_s1[8 * n +: 8]};

            // Form H2 = C2 + C3 d
            wire signed [20:0] c3_product = c3_s1 * frac_s1_signed;
            wire [13:0] h2 = {{2{c2_s1[11]}}, c2_s1} + {c3_product[20], c3_product[20:8]};

            reg [13:0] h2_s2;
            reg [11:0] c1_s2;
            reg [11:0] c0_s2;
            reg [7:0]  frac_s2;

            always @(posedge clk) begin
                h2_s2 <= h2;
                c1_s2 <= c1_s1;
                c0_s2 <= c0_s1;
                frac_s2 <= frac_s1[8 * n +: 8];
            end

            // Form H1 = C1 + H2 d
            wire signed [13:0] h2_signed = h2_s2;
            wire signed [8:0]  frac_s2_signed = {1'b0, frac_s2};
            wire signed [22:0] h2_product = h2_signed * frac_s2_signed;
            wire [13:0] h1 = {{2{c1_s2[11]}}, c1_s2} + h2_product[21:8];

            reg [13:0] h1_s3;
            reg [11:0] c0_s3;
            reg [7:0]  frac_s3;

            always @(posedge clk) begin
                h1_s3 <= h1;
                c0_s3 <= c0_s2;
                frac_s3 <= frac_s2;
            end

            // Form H0 = C0 + H1 d and saturate half of it
            wire signed [13:0] h1_signed = h1_s3;
            wire signed [8:0]  frac_s3_signed = {1'b0, frac_s3};
            wire signed [22:0] h1_product = h1_signed * frac_s3_signed;
            wire [13:0] h0 = {{2{c0_s3[11]}}, c0_s3} + h1_product[21:8];
            wire        h0_in_range = (h0[13:10] == 4'b0000) | (h0[13:10] == 4'b1111);
            wire [9:0]  z = h0_in_range ? h0[10:1] : {h0[13], {9{~h0[13]}}};

            if (n == 0) begin : g_on
                assign z_on = z;
            end else begin : g_half
                assign z_half = z;
            end
        end
    endgenerate

endmodule
