module lsg_multiply_csa #(
    parameter int MULTIPLICAND_WIDTH = 32,
    parameter int MULTIPLIER_WIDTH = 17,
    parameter bit ACCUMULATE = 1'b0
) (
    input  logic                                                  clk,
    input  logic signed [MULTIPLICAND_WIDTH-1:0]                  multiplicand,
    input  logic        [MULTIPLIER_WIDTH-1:0]                    multiplier,
    input  logic                                                  multiplier_carry,
    input  logic        [MULTIPLICAND_WIDTH+MULTIPLIER_WIDTH-1:0] addend,
    output logic        [MULTIPLICAND_WIDTH+MULTIPLIER_WIDTH-1:0] sum,
    output logic        [MULTIPLICAND_WIDTH+MULTIPLIER_WIDTH-1:0] carry
);

    // sum + carry = multiplicand * (multiplier + multiplier_carry) + addend, modulo 2^PRODUCT_WIDTH, one cycle later
    // the addend is used only when ACCUMULATE is set, and the final add is left to the caller

    localparam int PRODUCT_WIDTH = MULTIPLICAND_WIDTH + MULTIPLIER_WIDTH;
    localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 1;
    localparam int BOOTH_ROWS = MULTIPLIER_WIDTH / 2 + 1;
    localparam int ROWS = BOOTH_ROWS + (ACCUMULATE ? 1 : 0);

    function automatic int rows_after(input int rows);
        return 2 * (rows / 3) + rows % 3;
    endfunction

    function automatic int level_count(input int rows);
        int count;
        count = 0;
        while (rows > 2) begin
            rows = rows_after(rows);
            count++;
        end
        return count;
    endfunction

    function automatic int rows_at(input int level);
        int rows;
        rows = ROWS;
        for (int step = 0; step < level; step++) begin
            rows = rows_after(rows);
        end
        return rows;
    endfunction

    localparam int LEVELS = level_count(ROWS);

    logic [2*BOOTH_ROWS:0]                digits;
    logic [BOOTH_ROWS-1:0]                negative;
    logic [BOOTH_ROWS-1:0][ROW_WIDTH-1:0] partial;

    // booth digits over the zero-extended multiplier, the top digit is never negative
    // the carry sits below the least significant bit, where the recoding adds it to the multiplier
    assign digits = {{(2 * BOOTH_ROWS - MULTIPLIER_WIDTH){1'b0}}, multiplier, multiplier_carry};

    for (genvar row = 0; row < BOOTH_ROWS; row++) begin : booth
        logic one;
        logic two;
        logic [ROW_WIDTH-1:0] magnitude;
        logic [PRODUCT_WIDTH-1:0] shifted;

        assign one = digits[2*row+1] ^ digits[2*row];
        assign two = (digits[2*row+2] & ~digits[2*row+1] & ~digits[2*row]) | (~digits[2*row+2] & digits[2*row+1] & digits[2*row]);
        assign negative[row] = digits[2*row+2];
        assign magnitude = ({ROW_WIDTH{one}} & {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand}) | ({ROW_WIDTH{two}} & {multiplicand, 1'b0});
        assign partial[row] = magnitude ^ {ROW_WIDTH{negative[row]}};

        // sign extension by constant ones: {~s, s, s} on the first row, {1, ~s} on the middle rows, {~s} on the last
        if (row == 0) begin : first
            assign shifted = {{(PRODUCT_WIDTH - ROW_WIDTH - 2){1'b0}}, ~partial[row][ROW_WIDTH-1], partial[row][ROW_WIDTH-1], partial[row]};
        end
        else if (row < BOOTH_ROWS - 1) begin : middle
            logic [ROW_WIDTH+2:0] row_bits;

            assign row_bits = {1'b1, ~partial[row][ROW_WIDTH-1], partial[row][ROW_WIDTH-2:0], 1'b0, negative[row-1]};
            assign shifted = PRODUCT_WIDTH'(row_bits) << (2 * row - 2);
        end
        else begin : last
            logic [ROW_WIDTH+1:0] row_bits;

            assign row_bits = {~partial[row][ROW_WIDTH-1], partial[row][ROW_WIDTH-2:0], 1'b0, negative[row-1]};
            assign shifted = PRODUCT_WIDTH'(row_bits) << (2 * row - 2);
        end
    end

    // wallace reduction with full adders on whole rows
    for (genvar level = 0; level <= LEVELS; level++) begin : reduce
        localparam int INPUTS = rows_at(level);

        logic [PRODUCT_WIDTH-1:0] rows [INPUTS];

        if (level == 0) begin : start
            for (genvar row = 0; row < BOOTH_ROWS; row++) begin : copy
                assign rows[row] = booth[row].shifted;
            end
            if (ACCUMULATE) begin : accumulate
                assign rows[BOOTH_ROWS] = addend;
            end
        end
        else begin : step
            localparam int GROUPS = rows_at(level - 1) / 3;
            localparam int REST = rows_at(level - 1) % 3;

            for (genvar group = 0; group < GROUPS; group++) begin : adder
                logic [PRODUCT_WIDTH-1:0] a;
                logic [PRODUCT_WIDTH-1:0] b;
                logic [PRODUCT_WIDTH-1:0] c;
                logic [PRODUCT_WIDTH-1:0] majority;

                assign a = reduce[level-1].rows[3*group];
                assign b = reduce[level-1].rows[3*group+1];
                assign c = reduce[level-1].rows[3*group+2];
                assign majority = (a & b) | (a & c) | (b & c);
                assign rows[2*group] = a ^ b ^ c;
                assign rows[2*group+1] = majority << 1;
            end

            for (genvar row = 0; row < REST; row++) begin : pass
                assign rows[2*GROUPS+row] = reduce[level-1].rows[3*GROUPS+row];
            end
        end
    end

    always_ff @(posedge clk) begin
        sum <= reduce[LEVELS].rows[0];
        carry <= reduce[LEVELS].rows[1];
    end

endmodule
