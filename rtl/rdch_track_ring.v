// Per-track rotating register

module rdch_track_ring #(
    parameter WIDTH = 8,
    parameter WRITE = 7,
    parameter [WIDTH-1:0] RESET = {WIDTH{1'b0}}
) (
    input  wire               clk,
    input  wire               rst,
    input  wire [WIDTH-1:0]   write_data,
    output wire [8*WIDTH-1:0] slots
);

    // Shift toward position 0, loading write_data at position WRITE
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_entry
            reg [WIDTH-1:0] value;

            if (k == WRITE) begin : g_write
                always @(posedge clk) begin
                    if (rst) begin
                        value <= RESET;
                    end else begin
                        value <= write_data;
                    end
                end
            end else begin : g_shift
                always @(posedge clk) begin
                    if (rst) begin
                        value <= RESET;
                    end else begin
                        value <= slots[((k + 1) % 8) * WIDTH +: WIDTH];
                    end
                end
            end

            assign slots[k * WIDTH +: WIDTH] = value;
        end
    endgenerate

endmodule
