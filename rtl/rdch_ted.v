// PR4 slicer and timing detector

module rdch_ted (
    input  wire        clk,
    input  wire        rst,
    input  wire        baud_s11,
    input  wire [9:0]  y_g_s11,
    input  wire [7:0]  target,
    output reg         baud_s12,
    output reg  [1:0]  decision_s12,
    output reg  [10:0] neg_err_s12,
    output reg  [11:0] timing_error_s12,
    output reg  [9:0]  y_g_s12,
    output reg         lock
);

    // Previous decision and sample of each track, at S11
    wire [95:0] previous_slots;
    wire [1:0]  a_prev = previous_slots[11:10];
    wire [9:0]  y_prev = previous_slots[9:0];
    wire [1:0]  decision;

    rdch_track_ring #(
        .WIDTH(12),
        .WRITE(7)
    ) u_previous (
        .clk(clk),
        .rst(rst),
        .write_data(baud_s11 ? {decision, y_g_s11} : previous_slots[11:0]),
        .slots(previous_slots)
    );

    // Slice against plus and minus half the target
    wire signed [11:0] twice = {y_g_s11[9], y_g_s11, 1'b0};
    wire signed [11:0] level = {4'b0000, target};
    wire               above = twice > level;
    wire               below = twice < -level;

    assign decision = above ? 2'b01 : below ? 2'b11 : 2'b00;

    // Form both errors for every decision, then select
    wire [10:0] y = {y_g_s11[9], y_g_s11};
    wire [10:0] a_level = {3'b000, target};
    wire [10:0] err_plus = y - a_level;
    wire [10:0] err_minus = y + a_level;
    wire [10:0] neg_err_plus = a_level - y;
    wire [10:0] neg_err_minus = 11'd0 - a_level - y;
    wire [10:0] neg_err_zero = 11'd0 - y;

    wire [11:0] current = {{2{y_g_s11[9]}}, y_g_s11};
    wire [11:0] previous = {{2{y_prev[9]}}, y_prev};
    wire [11:0] current_term = a_prev == 2'b01 ? current : a_prev == 2'b11 ? 12'd0 - current : 12'd0;
    wire [11:0] timing_plus = previous - current_term;
    wire [11:0] timing_minus = 12'd0 - previous - current_term;
    wire [11:0] timing_zero = 12'd0 - current_term;

    // S12 decision and errors
    reg [10:0] err_s12;

    always @(posedge clk) begin
        y_g_s12 <= y_g_s11;
        decision_s12 <= decision;
        if (above) begin
            err_s12 <= err_plus;
            neg_err_s12 <= neg_err_plus;
            timing_error_s12 <= timing_plus;
        end else if (below) begin
            err_s12 <= err_minus;
            neg_err_s12 <= neg_err_minus;
            timing_error_s12 <= timing_minus;
        end else begin
            err_s12 <= y;
            neg_err_s12 <= neg_err_zero;
            timing_error_s12 <= timing_zero;
        end
    end

    // Miss when four times the error magnitude exceeds the target
    wire [10:0] err_magnitude = err_s12[10] ? neg_err_s12 : err_s12;
    wire signed [13:0] err_x4 = {1'b0, err_magnitude, 2'b00};
    wire signed [13:0] target_wide = {6'b000000, target};
    wire               miss = err_x4 > target_wide;

    // Count events and misses in windows of 256
    reg [7:0] window_count;
    reg [4:0] miss_count;
    wire [4:0] miss_next = (miss & ~miss_count[4]) ? miss_count + 5'd1 : miss_count;

    always @(posedge clk) begin
        if (rst) begin
            baud_s12 <= 1'b0;
            window_count <= 8'd0;
            miss_count <= 5'd0;
            lock <= 1'b0;
        end else begin
            baud_s12 <= baud_s11;
            if (baud_s12) begin
                window_count <= window_count + 8'd1;
                if (window_count == 8'd255) begin
                    miss_count <= 5'd0;
                    lock <= ~miss_next[4];
                end else begin
                    miss_count <= miss_next;
                end
            end
        end
    end

endmodule
