module lsg_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic scan_mode,
    output logic reset_n_out
);

    logic [1:0] stage;

    // assertion and release both pass the two stages, so every register of the
    // domain sees the reset on one edge; scan takes the pin directly
    always_ff @(posedge clk) begin
        stage <= {stage[0], reset_n_in};
    end

    assign reset_n_out = scan_mode ? reset_n_in : stage[1];

endmodule
