// Two-port 128x64 register file wrapper (histogram bank), both ports on one clock.
module regfile_128x64 (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [6:0]  read_addr,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_addr,
    input  logic [63:0] write_mask,
    input  logic [63:0] write_data
);

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_addr),
        .wmask_in  (write_mask),
        .wdata_in  (write_data)
    );

endmodule
