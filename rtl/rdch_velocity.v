// Head velocity estimator

module rdch_velocity (
    input  wire        clk,
    input  wire        rst,
    input  wire [79:0] group_freq,
    input  wire [63:0] group_skew,
    input  wire [3:0]  group_lock,
    input  wire [3:0]  group_adc_reset,
    output wire [79:0] group_freq_seen,
    output wire [63:0] group_skew_seen,
    output wire [19:0] head_freq,
    output wire [15:0] head_skew
);

    reg  [79:0] freq_in;
    reg  [63:0] skew_in;
    reg  [21:0] freq_sum;
    reg  [17:0] skew_sum;
    reg  [24:0] freq_sum5;
    reg  [20:0] skew_sum5;
    reg  [2:0]  group_count;
    reg  [19:0] head_freq_value;
    reg  [15:0] head_skew_value;

    wire [3:0]  counted;
    wire [21:0] freq_term0;
    wire [21:0] freq_term1;
    wire [21:0] freq_term2;
    wire [21:0] freq_term3;
    wire [17:0] skew_term0;
    wire [17:0] skew_term1;
    wire [17:0] skew_term2;
    wire [17:0] skew_term3;
    wire [24:0] freq_term_wide0;
    wire [24:0] freq_term_wide1;
    wire [24:0] freq_term_wide2;
    wire [24:0] freq_term_wide3;
    wire [20:0] skew_term_wide0;
    wire [20:0] skew_term_wide1;
    wire [20:0] skew_term_wide2;
    wire [20:0] skew_term_wide3;
    wire [37:0] freq_wide;
    wire [33:0] skew_wide;
    wire [37:0] freq_third;
    wire [33:0] skew_third;
    reg  [19:0] freq_average;
    reg  [15:0] skew_average;

    // Input register, beside the lock and reset flags of the same cycle
    always @(posedge clk) begin
        if (rst) begin
            freq_in <= 80'd0;
            skew_in <= 64'd0;
        end else begin
            freq_in <= group_freq;
            skew_in <= group_skew;
        end
    end

    // Sum over the locked groups whose converter runs
    assign counted = group_lock & ~group_adc_reset;
    assign freq_term0 = counted[0] ? {{2{freq_in[19]}}, freq_in[19:0]} : 22'd0;
    assign freq_term1 = counted[1] ? {{2{freq_in[39]}}, freq_in[39:20]} : 22'd0;
    assign freq_term2 = counted[2] ? {{2{freq_in[59]}}, freq_in[59:40]} : 22'd0;
    assign freq_term3 = counted[3] ? {{2{freq_in[79]}}, freq_in[79:60]} : 22'd0;
    assign skew_term0 = counted[0] ? {{2{skew_in[15]}}, skew_in[15:0]} : 18'd0;
    assign skew_term1 = counted[1] ? {{2{skew_in[31]}}, skew_in[31:16]} : 18'd0;
    assign skew_term2 = counted[2] ? {{2{skew_in[47]}}, skew_in[47:32]} : 18'd0;
    assign skew_term3 = counted[3] ? {{2{skew_in[63]}}, skew_in[63:48]} : 18'd0;

    // A third is 21845 / 2^16 and 21845 = 5 * 4369. Form five times the sum here
    // and multiply by 4369 (0x1111) in the next stage, so that neither stage holds
    // the whole product.
    assign freq_term_wide0 = {{3{freq_term0[21]}}, freq_term0};
    assign freq_term_wide1 = {{3{freq_term1[21]}}, freq_term1};
    assign freq_term_wide2 = {{3{freq_term2[21]}}, freq_term2};
    assign freq_term_wide3 = {{3{freq_term3[21]}}, freq_term3};
    assign skew_term_wide0 = {{3{skew_term0[17]}}, skew_term0};
    assign skew_term_wide1 = {{3{skew_term1[17]}}, skew_term1};
    assign skew_term_wide2 = {{3{skew_term2[17]}}, skew_term2};
    assign skew_term_wide3 = {{3{skew_term3[17]}}, skew_term3};

    always @(posedge clk) begin
        if (rst) begin
            freq_sum <= 22'd0;
            skew_sum <= 18'd0;
            freq_sum5 <= 25'd0;
            skew_sum5 <= 21'd0;
            group_count <= 3'd0;
        end else begin
            freq_sum <= freq_term0 + freq_term1 + freq_term2 + freq_term3;
            skew_sum <= skew_term0 + skew_term1 + skew_term2 + skew_term3;
            freq_sum5 <= freq_term_wide0 + freq_term_wide1 + freq_term_wide2 + freq_term_wide3 + (freq_term_wide0 << 2) + (freq_term_wide1 << 2) + (freq_term_wide2 << 2) + (freq_term_wide3 << 2);
            skew_sum5 <= skew_term_wide0 + skew_term_wide1 + skew_term_wide2 + skew_term_wide3 + (skew_term_wide0 << 2) + (skew_term_wide1 << 2) + (skew_term_wide2 << 2) + (skew_term_wide3 << 2);
            group_count <= {2'd0, counted[0]} + {2'd0, counted[1]} + {2'd0, counted[2]} + {2'd0, counted[3]};
        end
    end

    // Divide by the group count
    assign freq_wide = {{13{freq_sum5[24]}}, freq_sum5};
    assign skew_wide = {{13{skew_sum5[20]}}, skew_sum5};
    assign freq_third = freq_wide + (freq_wide << 4) + (freq_wide << 8) + (freq_wide << 12);
    assign skew_third = skew_wide + (skew_wide << 4) + (skew_wide << 8) + (skew_wide << 12);

    always @(*) begin
        case (group_count)
            3'd1: begin
                freq_average = freq_sum[19:0];
                skew_average = skew_sum[15:0];
            end
            3'd2: begin
                freq_average = freq_sum[20:1];
                skew_average = skew_sum[16:1];
            end
            3'd3: begin
                freq_average = freq_third[35:16];
                skew_average = skew_third[31:16];
            end
            default: begin
                freq_average = freq_sum[21:2];
                skew_average = skew_sum[17:2];
            end
        endcase
    end

    // Output register holds while no group counts
    always @(posedge clk) begin
        if (rst) begin
            head_freq_value <= 20'd0;
            head_skew_value <= 16'd0;
        end else if (group_count != 3'd0) begin
            head_freq_value <= freq_average;
            head_skew_value <= skew_average;
        end
    end

    assign group_freq_seen = freq_in;
    assign group_skew_seen = skew_in;
    assign head_freq = head_freq_value;
    assign head_skew = head_skew_value;

endmodule
