// Core side of the AXI crossing

module rdch_axi_bridge (
    input  wire        clk,
    input  wire        rst,
    input  wire        aclk_toggle,
    input  wire        other_req,
    input  wire        other_ack,
    output wire        req,
    output wire        ack,
    output wire        hold,
    input  wire        request_toggle,
    output wire        request_pending,
    input  wire        request_accept,
    input  wire        done,
    input  wire [31:0] done_data_in,
    output wire        done_toggle,
    output wire [31:0] done_data,
    input  wire        offset_write,
    input  wire [4:0]  offset_track,
    output wire [31:0] offset_event,
    input  wire [3:0]  align_clear,
    output wire [3:0]  align_clear_event
);

    wire        exchange_hold;
    reg         toggle_seen;
    wire        aclk_edge;
    reg         request_sample;
    reg         request_taken;
    reg         done_toggle_value;
    reg  [31:0] done_data_value;
    reg  [31:0] offset_event_value;
    reg  [3:0]  align_clear_value;

    // Reset exchange, plain registers since aclk is synchronous
    rdch_reset_exchange #(.ASYNC(0)) u_exchange (
        .clk(clk),
        .rst(rst),
        .other_req(other_req),
        .other_ack(other_ack),
        .req(req),
        .ack(ack),
        .hold(exchange_hold)
    );

    assign hold = exchange_hold;

    // Find the first core cycle of each aclk cycle
    always @(posedge clk) begin
        if (rst) begin
            toggle_seen <= 1'b0;
        end else begin
            toggle_seen <= aclk_toggle;
        end
    end

    assign aclk_edge = aclk_toggle ^ toggle_seen;

    // Sample the request toggle in step with the exchange registers, so a toggle
    // cleared by an aclk reset is never taken for a new request.
    always @(posedge clk) begin
        if (rst) begin
            request_sample <= 1'b0;
        end else begin
            request_sample <= request_toggle;
        end
    end

    always @(posedge clk) begin
        if (rst || exchange_hold) begin
            request_taken <= 1'b0;
        end else if (request_accept) begin
            request_taken <= request_sample;
        end
    end

    assign request_pending = (request_sample != request_taken) && !exchange_hold;

    // Return completions
    always @(posedge clk) begin
        if (rst || exchange_hold) begin
            done_toggle_value <= 1'b0;
        end else if (done) begin
            done_toggle_value <= !done_toggle_value;
        end
    end

    always @(posedge clk) begin
        if (done) begin
            done_data_value <= done_data_in;
        end
    end

    // Turn aclk pulses into single core-cycle events
    always @(posedge clk) begin
        if (rst) begin
            offset_event_value <= 32'd0;
            align_clear_value <= 4'd0;
        end else begin
            offset_event_value <= (offset_write && aclk_edge) ? (32'd1 << offset_track) : 32'd0;
            align_clear_value <= aclk_edge ? align_clear : 4'd0;
        end
    end

    assign done_toggle = done_toggle_value;
    assign done_data = done_data_value;
    assign offset_event = offset_event_value;
    assign align_clear_event = align_clear_value;

endmodule
