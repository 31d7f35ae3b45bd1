module lsg_normal_compress #(
    parameter int ROWS = 3,
    parameter int WIDTH = 16
) (
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

    // wallace tree of full adders on whole rows, modulo 2^WIDTH

    function automatic int rows_after(input int count);
        return 2 * (count / 3) + count % 3;
    endfunction

    function automatic int level_count(input int count);
        int levels;
        levels = 0;
        while (count > 2) begin
            count = rows_after(count);
            levels++;
        end
        return levels;
    endfunction

    function automatic int rows_at(input int level);
        int count;
        count = ROWS;
        for (int step = 0; step < level; step++) begin
            count = rows_after(count);
        end
        return count;
    endfunction

    localparam int LEVELS = level_count(ROWS);

    for (genvar level = 0; level <= LEVELS; level++) begin : reduce
        localparam int INPUTS = rows_at(level);

        logic [WIDTH-1:0] term [INPUTS];

        if (level == 0) begin : start
            for (genvar row = 0; row < INPUTS; row++) begin : copy
                assign term[row] = rows[row];
            end
        end
        else begin : step
            localparam int GROUPS = rows_at(level - 1) / 3;
            localparam int REST = rows_at(level - 1) % 3;

            for (genvar group = 0; group < GROUPS; group++) begin : adder
                logic [WIDTH-1:0] a;
                logic [WIDTH-1:0] b;
                logic [WIDTH-1:0] c;
                logic [WIDTH-1:0] majority;

                assign a = reduce[level-1].term[3*group];
                assign b = reduce[level-1].term[3*group+1];
                assign c = reduce[level-1].term[3*group+2];
                assign majority = (a & b) | (a & c) | (b & c);
                assign term[2*group] = a ^ b ^ c;
                assign term[2*group+1] = majority << 1;
            end

            for (genvar row = 0; row < REST; row++) begin : pass
                assign term[2*GROUPS+row] = reduce[level-1].term[3*GROUPS+row];
            end
        end
    end

    if (ROWS == 1) begin : single
        assign sum = reduce[LEVELS].term[0];
        assign carry = '0;
    end
    else begin : pair
        assign sum = reduce[LEVELS].term[0];
        assign carry = reduce[LEVELS].term[1];
    end

endmodule
