// latch-based clock gate of the kit, for Verilator runs of the RTL
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    logic open;

    always_latch
        if (!CLK) open = GATE | SCE;

    assign GCLK = CLK & open;

endmodule
