// Deskew read and detector stream

module rdch_deskew_rd (
    input  wire         clk,
    input  wire         rst,
    input  wire [15:0]  level_gray,
    output wire [15:0]  read_gray,
    input  wire         other_req,
    input  wire         other_ack,
    output wire         req,
    output wire         ack,
    output wire [1:0]   ram_read_enable,
    output wire [6:0]   ram_read_address,
    input  wire [255:0] ram_read_data_bank0,
    input  wire [255:0] ram_read_data_bank1,
    output wire [255:0] det_data,
    output wire         det_valid,
    input  wire         det_ready
);

    function [15:0] to_gray;
        input [15:0] value;
        begin
            to_gray = value ^ (value >> 1);
        end
    endfunction

    function [15:0] from_gray;
        input [15:0] gray;
        integer bit_index;
        begin
            from_gray[15] = gray[15];
            for (bit_index = 14; bit_index >= 0; bit_index = bit_index - 1) begin
                from_gray[bit_index] = from_gray[bit_index + 1] ^ gray[bit_index];
            end
        end
    endfunction

    wire         exchange_hold;
    wire         held;
    wire [15:0]  level_gray_seen;
    reg  [15:0]  write_level;
    reg  [15:0]  read_level;
    reg  [15:0]  read_gray_value;
    reg          fetch_valid;
    reg          fetch_bank;
    reg          head_valid;
    reg  [255:0] head_data;
    reg          spare_valid;
    reg  [255:0] spare_data;
    wire [255:0] fetch_data;
    wire [1:0]   occupancy;
    wire         take;
    wire         room;
    wire         issue;

    // Reset exchange with the core side
    rdch_reset_exchange #(.ASYNC(1)) u_exchange (
        .clk(clk),
        .rst(rst),
        .other_req(other_req),
        .other_ack(other_ack),
        .req(req),
        .ack(ack),
        .hold(exchange_hold)
    );

    assign held = rst || exchange_hold;

    // Write level from the core side
    rdch_sync #(.WIDTH(16)) u_level_sync (
        .clk(clk),
        .d(level_gray),
        .q(level_gray_seen)
    );

    always @(posedge clk) begin
        if (held) begin
            write_level <= 16'd0;
        end else begin
            write_level <= from_gray(level_gray_seen);
        end
    end

    // Read a row when it is below the write level and the skid buffer has room
    assign occupancy = {1'b0, head_valid} + {1'b0, spare_valid} + {1'b0, fetch_valid};
    assign take = head_valid && det_ready;
    assign room = (occupancy - {1'b0, take}) < 2'd2;
    assign issue = !held && (read_level != write_level) && room;

    assign ram_read_enable = {issue && read_level[7], issue && !read_level[7]};
    assign ram_read_address = read_level[6:0];

    always @(posedge clk) begin
        if (held) begin
            read_level <= 16'd0;
            fetch_valid <= 1'b0;
        end else begin
            if (issue) begin
                read_level <= read_level + 16'd1;
            end
            fetch_valid <= issue;
        end
    end

    always @(posedge clk) begin
        fetch_bank <= read_level[7];
    end

    always @(posedge clk) begin
        if (held) begin
            read_gray_value <= 16'd0;
        end else begin
            read_gray_value <= to_gray(read_level);
        end
    end

    // Two-entry skid buffer, head register drives the port
    assign fetch_data = fetch_bank ? ram_read_data_bank1 : ram_read_data_bank0;

    always @(posedge clk) begin
        if (held) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (!head_valid || take) begin
            if (spare_valid) begin
                head_valid <= 1'b1;
                spare_valid <= fetch_valid;
            end else begin
                head_valid <= fetch_valid;
            end
        end else if (fetch_valid) begin
            spare_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!head_valid || take) begin
            if (spare_valid) begin
                head_data <= spare_data;
            end else if (fetch_valid) begin
                head_data <= fetch_data;
            end
        end
    end

    always @(posedge clk) begin
        if (fetch_valid && (spare_valid || (head_valid && !take))) begin
            spare_data <= fetch_data;
        end
    end

    assign read_gray = read_gray_value;
    assign det_data = head_data;
    assign det_valid = head_valid;

endmodule
