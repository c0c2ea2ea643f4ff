// Sample FIFO

module rdch_sample_fifo (
    input  wire        adc_clk,
    input  wire        adc_rst_n,
    input  wire [63:0] adc_data,
    input  wire        clk_core,
    input  wire        core_rst,
    input  wire        pop,
    output wire        word_valid,
    output wire [63:0] word_data,
    output wire [3:0]  word_lost,
    output wire        held
);

    function [3:0] to_gray;
        input [3:0] value;
        begin
            to_gray = value ^ (value >> 1);
        end
    endfunction

    function [3:0] from_gray;
        input [3:0] gray;
        begin
            from_gray[3] = gray[3];
            from_gray[2] = gray[3] ^ gray[2];
            from_gray[1] = gray[3] ^ gray[2] ^ gray[1];
            from_gray[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
        end
    endfunction

    wire        adc_rst;
    wire        adc_req;
    wire        adc_ack;
    wire        adc_hold;
    wire        core_req;
    wire        core_ack;
    wire        core_hold;
    reg  [63:0] sample;
    reg  [3:0]  write_pointer;
    reg  [3:0]  write_gray;
    reg  [3:0]  lost_count;
    reg  [67:0] entry [0:7];
    wire [3:0]  read_gray_seen;
    wire [3:0]  read_seen;
    wire        full;
    wire        push;
    wire [3:0]  write_gray_seen;
    reg  [3:0]  write_seen;
    reg  [3:0]  read_pointer;
    reg  [3:0]  read_gray;
    reg         head_valid;
    reg  [63:0] head_data;
    reg  [3:0]  head_lost;
    wire        empty;
    wire        take;
    wire        load;

    // Converter reset
    rdch_reset_sync u_adc_reset (
        .clk(adc_clk),
        .rst_n_async(adc_rst_n),
        .rst(adc_rst)
    );

    // Reset exchange
    rdch_reset_exchange #(.ASYNC(1)) u_adc_exchange (
        .clk(adc_clk),
        .rst(adc_rst),
        .other_req(core_req),
        .other_ack(core_ack),
        .req(adc_req),
        .ack(adc_ack),
        .hold(adc_hold)
    );

    rdch_reset_exchange #(.ASYNC(1)) u_core_exchange (
        .clk(clk_core),
        .rst(core_rst),
        .other_req(adc_req),
        .other_ack(adc_ack),
        .req(core_req),
        .ack(core_ack),
        .hold(core_hold)
    );

    // Converter side
    always @(posedge adc_clk) begin
        sample <= adc_data;
    end

    rdch_sync #(.WIDTH(4)) u_read_sync (
        .clk(adc_clk),
        .d(read_gray),
        .q(read_gray_seen)
    );

    assign read_seen = from_gray(read_gray_seen);
    assign full = (write_pointer[3] != read_seen[3]) && (write_pointer[2:0] == read_seen[2:0]);
    assign push = !adc_rst && !adc_hold && !full;

    // Count words that find the FIFO full or held
    always @(posedge adc_clk) begin
        if (adc_rst) begin
            write_pointer <= 4'd0;
            lost_count <= 4'd0;
        end else if (adc_hold) begin
            write_pointer <= 4'd0;
            if (lost_count != 4'd15) begin
                lost_count <= lost_count + 4'd1;
            end
        end else if (full) begin
            if (lost_count != 4'd15) begin
                lost_count <= lost_count + 4'd1;
            end
        end else begin
            write_pointer <= write_pointer + 4'd1;
            lost_count <= 4'd0;
        end
    end

    always @(posedge adc_clk) begin
        if (push) begin
            entry[write_pointer[2:0]] <= {lost_count, sample};
        end
    end

    // Publish the pointer a cycle after the entry is written
    always @(posedge adc_clk) begin
        if (adc_rst || adc_hold) begin
            write_gray <= 4'd0;
        end else begin
            write_gray <= to_gray(write_pointer);
        end
    end

    // Core side
    rdch_sync #(.WIDTH(4)) u_write_sync (
        .clk(clk_core),
        .d(write_gray),
        .q(write_gray_seen)
    );

    always @(posedge clk_core) begin
        if (core_rst || core_hold) begin
            write_seen <= 4'd0;
        end else begin
            write_seen <= from_gray(write_gray_seen);
        end
    end

    assign held = core_rst || core_hold;
    assign word_valid = head_valid && !held;
    assign word_data = head_data;
    assign word_lost = head_lost;
    assign empty = (read_pointer == write_seen);
    assign take = pop && word_valid;
    assign load = !held && !empty && (!head_valid || take);

    // Refill the head register
    always @(posedge clk_core) begin
        if (held) begin
            head_valid <= 1'b0;
            read_pointer <= 4'd0;
        end else if (load) begin
            head_valid <= 1'b1;
            read_pointer <= read_pointer + 4'd1;
        end else if (take) begin
            head_valid <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (load) begin
            {head_lost, head_data} <= entry[read_pointer[2:0]];
        end
    end

    always @(posedge clk_core) begin
        if (held) begin
            read_gray <= 4'd0;
        end else begin
            read_gray <= to_gray(read_pointer);
        end
    end

endmodule
