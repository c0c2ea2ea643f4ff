// Row minimum and maximum tree

module rdch_deskew_tree (
    input  wire         clk,
    input  wire         rst,
    input  wire         largest,
    input  wire [511:0] counts,
    input  wire [255:0] offsets,
    input  wire [31:0]  present,
    output wire [15:0]  result_row,
    output wire         result_present,
    output wire         result_largest
);

    // Rows compare modulo 2^16 by the sign of their difference. Bit 16 marks a present row.
    function [16:0] pick;
        input [16:0] first;
        input [16:0] second;
        input        find_largest;
        reg   [15:0] difference;
        begin
            difference = second[15:0] - first[15:0];
            if (!first[16]) begin
                pick = second;
            end else if (!second[16]) begin
                pick = first;
            end else if (difference[15] != find_largest) begin
                pick = second;
            end else begin
                pick = first;
            end
        end
    endfunction

    wire [543:0] leaf_rows;
    reg  [543:0] leaves;
    wire [271:0] level1;
    wire [135:0] level2;
    wire [67:0]  level3;
    wire [33:0]  level4;
    wire [16:0]  level5;
    reg  [271:0] stage1;
    reg  [135:0] stage2;
    reg  [67:0]  stage3;
    reg  [33:0]  stage4;
    reg  [16:0]  stage5;
    reg  [5:0]   largest_stage;

    genvar index;

    // Next row of each track before rebasing: its count plus its offset
    generate
        for (index = 0; index < 32; index = index + 1) begin : g_leaf
            assign leaf_rows[17*index +: 17] = {present[index], counts[16*index +: 16] + {8'd0, offsets[8*index +: 8]}};

            always @(posedge clk) begin
                leaves[17*index +: 16] <= leaf_rows[17*index +: 16];
                leaves[17*index+16] <= !rst && leaf_rows[17*index+16];
            end
        end
    endgenerate

    // One comparison level per cycle
    generate
        for (index = 0; index < 16; index = index + 1) begin : g_level1
            assign level1[17*index +: 17] = pick(leaves[34*index +: 17], leaves[34*index+17 +: 17], largest_stage[0]);

            always @(posedge clk) begin
                stage1[17*index +: 16] <= level1[17*index +: 16];
                stage1[17*index+16] <= !rst && level1[17*index+16];
            end
        end
        for (index = 0; index < 8; index = index + 1) begin : g_level2
            assign level2[17*index +: 17] = pick(stage1[34*index +: 17], stage1[34*index+17 +: 17], largest_stage[1]);

            always @(posedge clk) begin
                stage2[17*index +: 16] <= level2[17*index +: 16];
                stage2[17*index+16] <= !rst && level2[17*index+16];
            end
        end
        for (index = 0; index < 4; index = index + 1) begin : g_level3
            assign level3[17*index +: 17] = pick(stage2[34*index +: 17], stage2[34*index+17 +: 17], largest_stage[2]);

            always @(posedge clk) begin
                stage3[17*index +: 16] <= level3[17*index +: 16];
                stage3[17*index+16] <= !rst && level3[17*index+16];
            end
        end
        for (index = 0; index < 2; index = index + 1) begin : g_level4
            assign level4[17*index +: 17] = pick(stage3[34*index +: 17], stage3[34*index+17 +: 17], largest_stage[3]);

            always @(posedge clk) begin
                stage4[17*index +: 16] <= level4[17*index +: 16];
                stage4[17*index+16] <= !rst && level4[17*index+16];
            end
        end
    endgenerate

    assign level5 = pick(stage4[16:0], stage4[33:17], largest_stage[4]);

    always @(posedge clk) begin
        stage5[15:0] <= level5[15:0];
        stage5[16] <= !rst && level5[16];
    end

    // Carry the mode along, so a result is never taken for the other kind
    always @(posedge clk) begin
        if (rst) begin
            largest_stage <= 6'd0;
        end else begin
            largest_stage <= {largest_stage[4:0], largest};
        end
    end

    assign result_row = stage5[15:0];
    assign result_present = stage5[16];
    assign result_largest = largest_stage[5];

endmodule
