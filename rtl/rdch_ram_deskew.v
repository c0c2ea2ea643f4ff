// Deskew row memory

module rdch_ram_deskew (
    input  wire        write_clock,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_mask,
    input  wire [63:0] write_data,
    input  wire        read_clock,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output wire [63:0] read_data
);

    sram_128x64_2clk u_sram (
        .wclk(write_clock),
        .wen(write_enable),
        .waddr(write_address),
        .wmask(write_mask),
        .wdata(write_data),
        .rclk(read_clock),
        .ren(read_enable),
        .raddr(read_address),
        .rdata(read_data)
    );

endmodule
