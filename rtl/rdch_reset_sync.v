// Reset synchronizer

module rdch_reset_sync (
    input  wire clk,
    input  wire rst_n_async,
    output wire rst
);

    reg meta;
    reg held;
    reg settle;
    reg out;

    // Assert asynchronously, release on the clock
    always @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            meta <= 1'b1;
            held <= 1'b1;
        end else begin
            meta <= 1'b0;
            held <= meta;
        end
    end

    // Retime the assertion too, so no functional flop sees a reset edge between clock edges
    always @(posedge clk) begin
        settle <= held;
        out <= settle;
    end

    assign rst = out;

endmodule
