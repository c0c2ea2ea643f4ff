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

    // Carry-save addition of three words
    function [35:0] save_sum;
        input [35:0] first;
        input [35:0] second;
        input [35:0] third;
        begin
            save_sum = first ^ second ^ third;
        end
    endfunction

    function [35:0] save_carry;
        input [35:0] first;
        input [35:0] second;
        input [35:0] third;
        reg   [35:0] majority;
        begin
            majority = (first & second) | (first & third) | (second & third);
            save_carry = {majority[34:0], 1'b0};
        end
    endfunction

    // Carry-save reduction of eight words, four deep
    function [71:0] reduce_eight;
        input [143:0] low;
        input [143:0] high;
        reg   [35:0]  sum1;
        reg   [35:0]  carry1;
        reg   [35:0]  sum2;
        reg   [35:0]  carry2;
        reg   [35:0]  sum3;
        reg   [35:0]  carry3;
        reg   [35:0]  sum4;
        reg   [35:0]  carry4;
        reg   [35:0]  sum5;
        reg   [35:0]  carry5;
        begin
            sum1 = save_sum(low[35:0], low[71:36], low[107:72]);
            carry1 = save_carry(low[35:0], low[71:36], low[107:72]);
            sum2 = save_sum(low[143:108], high[35:0], high[71:36]);
            carry2 = save_carry(low[143:108], high[35:0], high[71:36]);
            sum3 = save_sum(sum1, carry1, sum2);
            carry3 = save_carry(sum1, carry1, sum2);
            sum4 = save_sum(carry2, high[107:72], high[143:108]);
            carry4 = save_carry(carry2, high[107:72], high[143:108]);
            sum5 = save_sum(sum3, carry3, sum4);
            carry5 = save_carry(sum3, carry3, sum4);
            reduce_eight = {save_carry(sum5, carry5, carry4), save_sum(sum5, carry5, carry4)};
        end
    endfunction

    // Four 32-bit words as four 36-bit words
    function [143:0] widen;
        input [127:0] words;
        begin
            widen = {4'd0, words[127:96], 4'd0, words[95:64], 4'd0, words[63:32], 4'd0, words[31:0]};
        end
    endfunction

    // Four 36-bit words, each times sixteen
    function [143:0] shift_four;
        input [143:0] words;
        begin
            shift_four = {words[139:108], 4'd0, words[103:72], 4'd0, words[67:36], 4'd0, words[31:0], 4'd0};
        end
    endfunction

    // Low 32 bits of a carry-save step
    function [31:0] skew_sum_word;
        input [35:0] first;
        input [35:0] second;
        input [35:0] third;
        reg   [35:0] word;
        begin
            word = save_sum(first, second, third);
            skew_sum_word = word[31:0];
        end
    endfunction

    function [31:0] skew_carry_word;
        input [35:0] first;
        input [35:0] second;
        input [35:0] third;
        reg   [35:0] word;
        begin
            word = save_carry(first, second, third);
            skew_carry_word = word[31:0];
        end
    endfunction

    reg  [79:0]  freq_in;
    reg  [63:0]  skew_in;
    reg  [3:0]   counted;
    reg  [43:0]  freq_sum_save;
    reg  [35:0]  skew_sum_save;
    reg  [71:0]  freq_five_save;
    reg  [63:0]  skew_five_save;
    reg  [2:0]   group_count;
    reg  [19:0]  head_freq_value;
    reg  [15:0]  head_skew_value;
    reg  [19:0]  freq_average;
    reg  [15:0]  skew_average;

    wire [143:0] freq_term;
    wire [127:0] skew_term;
    wire [143:0] freq_four_term;
    wire [127:0] skew_four_term;
    wire [35:0]  freq_partial_sum;
    wire [35:0]  freq_partial_carry;
    wire [35:0]  skew_partial_sum;
    wire [35:0]  skew_partial_carry;
    wire [35:0]  freq_save_sum;
    wire [35:0]  freq_save_carry;
    wire [35:0]  skew_save_sum;
    wire [35:0]  skew_save_carry;
    wire [71:0]  freq_five_reduced;
    wire [71:0]  skew_five_reduced;
    wire [71:0]  freq_eighty_reduced;
    wire [71:0]  skew_eighty_reduced;
    wire [35:0]  freq_merge_sum;
    wire [35:0]  freq_merge_carry;
    wire [35:0]  skew_merge_sum;
    wire [35:0]  skew_merge_carry;
    wire [21:0]  freq_sum;
    wire [17:0]  skew_sum;
    wire [35:0]  freq_third;
    wire [31:0]  skew_third;

    genvar group;

    // Input register, with the flags of the groups that count
    always @(posedge clk) begin
        if (rst) begin
            freq_in <= 80'd0;
            skew_in <= 64'd0;
            counted <= 4'd0;
        end else begin
            freq_in <= group_freq;
            skew_in <= group_skew;
            counted <= group_lock & ~group_adc_reset;
        end
    end

    // Sum over the locked groups whose converter runs. The sums stay in carry-save
    // form here, so this stage holds no carry chain and the next one adds them.
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_term
            assign freq_term[36*group +: 36] = counted[group] ? {{16{freq_in[20*group+19]}}, freq_in[20*group +: 20]} : 36'd0;
            assign skew_term[32*group +: 32] = counted[group] ? {{16{skew_in[16*group+15]}}, skew_in[16*group +: 16]} : 32'd0;
            assign freq_four_term[36*group +: 36] = {freq_term[36*group +: 34], 2'd0};
            assign skew_four_term[32*group +: 32] = {skew_term[32*group +: 30], 2'd0};
        end
    endgenerate

    assign freq_partial_sum = save_sum(freq_term[35:0], freq_term[71:36], freq_term[107:72]);
    assign freq_partial_carry = save_carry(freq_term[35:0], freq_term[71:36], freq_term[107:72]);
    assign skew_partial_sum = save_sum({4'd0, skew_term[31:0]}, {4'd0, skew_term[63:32]}, {4'd0, skew_term[95:64]});
    assign skew_partial_carry = save_carry({4'd0, skew_term[31:0]}, {4'd0, skew_term[63:32]}, {4'd0, skew_term[95:64]});
    assign freq_save_sum = save_sum(freq_partial_sum, freq_partial_carry, freq_term[143:108]);
    assign freq_save_carry = save_carry(freq_partial_sum, freq_partial_carry, freq_term[143:108]);
    assign skew_save_sum = save_sum(skew_partial_sum, skew_partial_carry, {4'd0, skew_term[127:96]});
    assign skew_save_carry = save_carry(skew_partial_sum, skew_partial_carry, {4'd0, skew_term[127:96]});

    // Reduce 85 times the sum to a carry-save pair, leaving a multiply by 257
    // for the next stage. Each term is taken once, four, sixteen and 64 times,
    // so the multiply by five needs no carry chain ahead of the input register,
    // which then takes the partitions' words straight from their pins.
    assign freq_five_reduced = reduce_eight(freq_term, freq_four_term);
    assign skew_five_reduced = reduce_eight(widen(skew_term), widen(skew_four_term));
    assign freq_eighty_reduced = reduce_eight(shift_four(freq_term), shift_four(freq_four_term));
    assign skew_eighty_reduced = reduce_eight(shift_four(widen(skew_term)), shift_four(widen(skew_four_term)));
    assign freq_merge_sum = save_sum(freq_five_reduced[35:0], freq_five_reduced[71:36], freq_eighty_reduced[35:0]);
    assign freq_merge_carry = save_carry(freq_five_reduced[35:0], freq_five_reduced[71:36], freq_eighty_reduced[35:0]);
    assign skew_merge_sum = save_sum(skew_five_reduced[35:0], skew_five_reduced[71:36], skew_eighty_reduced[35:0]);
    assign skew_merge_carry = save_carry(skew_five_reduced[35:0], skew_five_reduced[71:36], skew_eighty_reduced[35:0]);

    // Only the group count needs a reset, since no sum is taken while it is zero
    always @(posedge clk) begin
        freq_sum_save <= {freq_save_carry[21:0], freq_save_sum[21:0]};
        skew_sum_save <= {skew_save_carry[17:0], skew_save_sum[17:0]};
        freq_five_save <= {save_carry(freq_merge_sum, freq_merge_carry, freq_eighty_reduced[71:36]), save_sum(freq_merge_sum, freq_merge_carry, freq_eighty_reduced[71:36])};
        skew_five_save <= {skew_carry_word(skew_merge_sum, skew_merge_carry, skew_eighty_reduced[71:36]), skew_sum_word(skew_merge_sum, skew_merge_carry, skew_eighty_reduced[71:36])};
        if (rst) begin
            group_count <= 3'd0;
        end else begin
            group_count <= {2'd0, counted[0]} + {2'd0, counted[1]} + {2'd0, counted[2]} + {2'd0, counted[3]};
        end
    end

    // Divide by the group count. A third is 21845 / 2^16 and 21845 = 85 * 257, so the
    // last step adds the pair and the pair shifted by eight. Sums are exact modulo
    // 2^36, which covers every product bit that is used.
    assign freq_sum = freq_sum_save[21:0] + freq_sum_save[43:22];
    assign skew_sum = skew_sum_save[17:0] + skew_sum_save[35:18];
    assign freq_third = freq_five_save[35:0] + freq_five_save[71:36] + (freq_five_save[35:0] << 8) + (freq_five_save[71:36] << 8);
    assign skew_third = skew_five_save[31:0] + skew_five_save[63:32] + (skew_five_save[31:0] << 8) + (skew_five_save[63:32] << 8);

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
