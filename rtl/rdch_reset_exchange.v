// Reset exchange, one side of a crossing

module rdch_reset_exchange #(
    parameter ASYNC = 1
) (
    input  wire clk,
    input  wire rst,
    input  wire other_req,
    input  wire other_ack,
    output wire req,
    output wire ack,
    output wire hold
);

    wire other_req_seen;
    wire other_ack_seen;
    reg  req_reg;

    // Bring the other side's flags into this domain
    generate
        if (ASYNC) begin : g_async
            rdch_sync #(.WIDTH(2)) u_sync (
                .clk(clk),
                .d({other_req, other_ack}),
                .q({other_req_seen, other_ack_seen})
            );
        end else begin : g_sync
            reg [1:0] seen;
            always @(posedge clk) begin
                seen <= {other_req, other_ack};
            end
            assign other_req_seen = seen[1];
            assign other_ack_seen = seen[0];
        end
    endgenerate

    // Request until the other side has cleared too
    always @(posedge clk) begin
        if (rst) begin
            req_reg <= 1'b1;
        end else if (other_ack_seen) begin
            req_reg <= 1'b0;
        end
    end

    assign req = req_reg;
    assign ack = other_req_seen;
    assign hold = req_reg | other_req_seen | other_ack_seen;

endmodule
