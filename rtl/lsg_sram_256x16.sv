module lsg_sram_256x16 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [15:0] write_data,
    input  logic [15:0] write_mask,
    output logic [15:0] read_data
);

    RM_IHPSG13_1P_256x16_c2_bm_bist macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0)
    );

endmodule
