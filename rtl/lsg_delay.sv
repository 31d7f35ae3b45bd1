module lsg_delay #(
    parameter int WIDTH = 1,
    parameter int DEPTH = 1,
    parameter bit CLEAR = 1'b0
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic [WIDTH-1:0] in_data,
    output logic [WIDTH-1:0] out_data
);

    logic [DEPTH-1:0][WIDTH-1:0] stage;

    always_ff @(posedge clk) begin
        if (CLEAR && !reset_n) begin
            stage <= '0;
        end else begin
            stage[0] <= in_data;
            for (int index = 1; index < DEPTH; index++) begin
                stage[index] <= stage[index-1];
            end
        end
    end

    assign out_data = stage[DEPTH-1];

endmodule
