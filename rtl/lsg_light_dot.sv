module lsg_light_dot #(
    parameter int NORMAL_BITS = 10,
    parameter int WIDTH = NORMAL_BITS + 17
) (
    input  logic signed [2:0][NORMAL_BITS-1:0] normal,
    input  logic        [2:0][15:0]            vector,
    output logic        [WIDTH-1:0]            sum,
    output logic        [WIDTH-1:0]            carry
);

    // radix-4 booth digits of the frame-stable vector select 0, n or 2n, each row
    // NORMAL_BITS + 2 bits wide with its sign bit inverted and the offset folded into one constant

    localparam int DIGITS = 8;
    localparam int ROW_BITS = NORMAL_BITS + 2;
    localparam int ROWS = 3 * DIGITS + 3 + 1;

    function automatic logic [WIDTH-1:0] offset();
        logic [WIDTH-1:0] total;
        total = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            total = total + WIDTH'(3) * (WIDTH'(1) << (ROW_BITS - 1 + 2 * digit));
        end
        return -total;
    endfunction

    localparam logic [WIDTH-1:0] OFFSET = offset();

    // digit d's bit at 4^d
    function automatic logic [2*DIGITS-1:0] spread(input logic [DIGITS-1:0] digits);
        logic [2*DIGITS-1:0] bits;
        bits = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            bits[2*digit] = digits[digit];
        end
        return bits;
    endfunction

    logic [ROWS-1:0][WIDTH-1:0] rows;

    for (genvar component = 0; component < 3; component++) begin : product
        logic [16:0]           recoded;
        logic [ROW_BITS-1:0]   single;
        logic [ROW_BITS-1:0]   double;
        logic [DIGITS-1:0]     negative;

        assign recoded = {vector[component], 1'b0};
        assign single = ROW_BITS'(signed'(normal[component]));
        assign double = single << 1;

        for (genvar digit = 0; digit < DIGITS; digit++) begin : booth
            logic                one;
            logic                two;
            logic [ROW_BITS-1:0] magnitude;
            logic [ROW_BITS-1:0] term;

            assign one = recoded[2*digit+1] ^ recoded[2*digit];
            assign two = (recoded[2*digit+2] & ~recoded[2*digit+1] & ~recoded[2*digit]) | (~recoded[2*digit+2] & recoded[2*digit+1] & recoded[2*digit]);
            assign negative[digit] = recoded[2*digit+2];
            assign magnitude = ({ROW_BITS{one}} & single) | ({ROW_BITS{two}} & double);
            assign term = magnitude ^ {ROW_BITS{negative[digit]}};
            assign rows[DIGITS*component+digit] = WIDTH'({~term[ROW_BITS-1], term[ROW_BITS-2:0]}) << (2 * digit);
        end

        // the unit added to each negated row
        assign rows[3*DIGITS+component] = WIDTH'(spread(negative));
    end

    assign rows[ROWS-1] = OFFSET;

    lsg_normal_compress #(.ROWS(ROWS), .WIDTH(WIDTH)) tree (
        .rows  (rows),
        .sum   (sum),
        .carry (carry)
    );

endmodule
