module lsg_normal #(
    parameter int NORMAL_BITS = 10
) (
    input  logic                               clk,
    input  logic                               reset_n,
    input  logic                               scan_mode,
    input  logic                               core_ready,
    input  logic                               in_valid,
    input  logic [14:0]                        position_u,
    input  logic [14:0]                        position_v,
    input  logic [5:0]                         mesh_last_column,
    input  logic [4:0]                         mesh_last_row,
    input  lsg_pkg::memory_request_t           memory_request,
    output logic                               memory_ack,
    output logic [47:0]                        memory_read_data,
    output logic signed [2:0][NORMAL_BITS-1:0] normal
);

    localparam int BLOCK = 6;
    localparam int LERP_WIDTH = NORMAL_BITS + 8;
    localparam int LERP_BLOCKS = (NORMAL_BITS + BLOCK - 1) / BLOCK;
    localparam int MESH_ROWS = 10 + LERP_BLOCKS;
    localparam int SQUARE_WIDTH = 2 * NORMAL_BITS;
    localparam int MAGNITUDE_BITS = NORMAL_BITS - 1;
    localparam int SQUARE_FOLD = MAGNITUDE_BITS / 2 + 1;
    localparam int SQUARE_ROWS = SQUARE_FOLD + 1;
    localparam int ROOT_WIDTH = 27;
    localparam int ROOT_BLOCKS = (17 + BLOCK - 1) / BLOCK;
    localparam int PRODUCT_WIDTH = NORMAL_BITS + 17;
    localparam int ROOT_DIGITS = 9;
    localparam int PRODUCT_ROWS = ROOT_DIGITS + ROOT_BLOCKS + 1;

    // inverse square root table, 2^18 / sqrt(k)
    function automatic int root_entry(input int entry);
        case (entry)
            16: return 65536;
            17: return 63579;
            18: return 61787;
            19: return 60139;
            20: return 58617;
            21: return 57204;
            22: return 55889;
            23: return 54660;
            24: return 53509;
            25: return 52428;
            26: return 51410;
            27: return 50449;
            28: return 49540;
            29: return 48678;
            30: return 47860;
            31: return 47082;
            32: return 46340;
            33: return 45633;
            34: return 44957;
            35: return 44310;
            36: return 43690;
            37: return 43096;
            38: return 42525;
            39: return 41976;
            40: return 41448;
            41: return 40940;
            42: return 40449;
            43: return 39976;
            44: return 39519;
            45: return 39078;
            46: return 38651;
            47: return 38237;
            48: return 37837;
            49: return 37449;
            50: return 37072;
            51: return 36707;
            52: return 36352;
            53: return 36008;
            54: return 35673;
            55: return 35347;
            56: return 35030;
            57: return 34721;
            58: return 34421;
            59: return 34128;
            60: return 33842;
            61: return 33564;
            62: return 33292;
            63: return 33027;
            64: return 32768;
            default: return 0;
        endcase
    endfunction

    function automatic int slope_entry(input int entry);
        if (entry < 16) begin
            return 0;
        end
        return root_entry(entry) - root_entry(entry + 1);
    endfunction

    // the interpolated root T - (S * f >> 10) equals (offset + S * ~f) >> 10
    // with offset = 1024 * (T + 1) - 1 - 1023 * S, a sum of non-negative rows
    function automatic int offset_entry(input int entry);
        if (entry < 16) begin
            return 0;
        end
        return 1024 * (root_entry(entry) + 1) - 1 - 1023 * slope_entry(entry);
    endfunction

    // block carry i at 2^(BLOCK*(i+1))
    function automatic logic [LERP_WIDTH-1:0] place(input logic [LERP_BLOCKS-2:0] carries);
        logic [LERP_WIDTH-1:0] bits;
        bits = '0;
        for (int index = 0; index < LERP_BLOCKS - 1; index++) begin
            bits[BLOCK*(index+1)] = carries[index];
        end
        return bits;
    endfunction

    // biased corner component, the top NORMAL_BITS of a signed 16-bit field plus 2^(NORMAL_BITS-1)
    function automatic logic [NORMAL_BITS-1:0] corner(input logic [47:0] word, input int component);
        return {~word[16*component+15], word[16*component+14 -: MAGNITUDE_BITS]};
    endfunction

    // bank addresses

    logic [6:0]      column;
    logic [6:0]      row;
    logic            column_edge;
    logic            row_edge;
    logic [1:0][6:0] column_half;
    logic [1:0][6:0] row_half;
    logic [1:0]      column_used;
    logic [1:0]      row_used;
    logic [3:0][7:0] pixel_address;
    logic [3:0]      pixel_enable;

    assign column = position_u[14:8];
    assign row = position_v[14:8];
    assign column_edge = column == {1'b0, mesh_last_column};
    assign row_edge = row == {2'b0, mesh_last_row};

    assign column_half[0] = 7'(({1'b0, column} + 8'd1) >> 1);
    assign column_half[1] = column >> 1;
    assign row_half[0] = 7'(({1'b0, row} + 8'd1) >> 1);
    assign row_half[1] = row >> 1;

    // at the last column or row both neighbours are one vertex, so the other parity is not read
    assign column_used[0] = ~column_edge | ~column[0];
    assign column_used[1] = ~column_edge | column[0];
    assign row_used[0] = ~row_edge | ~row[0];
    assign row_used[1] = ~row_edge | row[0];

    for (genvar bank = 0; bank < 4; bank++) begin : address
        assign pixel_address[bank] = 8'(row_half[bank/2] * 7'd17 + column_half[bank%2]);
        assign pixel_enable[bank] = in_valid & row_used[bank/2] & column_used[bank%2];
    end

    // bus access in cycles without a pixel

    logic             serve;
    logic             bank_write;
    logic [3:0]       bank_enable;
    logic [3:0][7:0]  bank_address;
    logic [3:0][47:0] bank_data;
    logic [3:0][47:0] word;
    logic             read_pending;
    logic             read_first;
    logic [1:0]       read_bank;
    logic [47:0]      read_hold;

    // last pixel read of each bank
    logic [3:0]       pixel_last;
    logic [3:0][6:0]  pixel_last_row;
    logic [3:0][6:0]  pixel_last_column;
    logic [3:0]       pixel_repeat;
    logic [3:0]       bank_read;

    assign serve = reset_n & core_ready & memory_request.request & ~memory_request.table_select & ~memory_ack & ~read_pending & ~in_valid;
    assign bank_write = serve & memory_request.write;

    // a pixel that needs the word of the bank's last pixel read skips the read, since the macro output holds while
    // A_MEN is low. Any other enable of the bank, and the core reset, clear pixel_last, so the next pixel reads.
    // The word is compared by its row and column halves, which keeps the multiply by 17 out of the path to A_MEN.
    for (genvar bank = 0; bank < 4; bank++) begin : access
        assign pixel_repeat[bank] = pixel_last[bank] & (pixel_last_row[bank] == row_half[bank/2]) & (pixel_last_column[bank] == column_half[bank%2]);
        assign bank_enable[bank] = (pixel_enable[bank] & ~pixel_repeat[bank]) | (serve & (memory_request.bank == 2'(bank)));
        assign bank_address[bank] = in_valid ? pixel_address[bank] : memory_request.address;
    end

    lsg_sram_256x48 bank0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write),
        .address    (bank_address[0]),
        .write_data (memory_request.data),
        .write_mask (memory_request.mask),
        .read_data  (bank_data[0])
    );

    lsg_sram_256x48 bank1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write),
        .address    (bank_address[1]),
        .write_data (memory_request.data),
        .write_mask (memory_request.mask),
        .read_data  (bank_data[1])
    );

    lsg_sram_256x48 bank2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write),
        .address    (bank_address[2]),
        .write_data (memory_request.data),
        .write_mask (memory_request.mask),
        .read_data  (bank_data[2])
    );

    lsg_sram_256x48 bank3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (bank_write),
        .address    (bank_address[3]),
        .write_data (memory_request.data),
        .write_mask (memory_request.mask),
        .read_data  (bank_data[3])
    );

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_pending <= 1'b0;
            read_first <= 1'b0;
            pixel_last <= '0;
            // an access done just before the reset keeps its ack, so the bus side answers it OKAY
            memory_ack <= memory_ack & memory_request.request;
        end
        else begin
            read_pending <= serve & ~memory_request.write;
            read_first <= read_pending;
            memory_ack <= memory_request.request & (memory_ack | bank_write | read_pending);
            for (int bank = 0; bank < 4; bank++) begin
                if (bank_enable[bank]) begin
                    pixel_last[bank] <= in_valid;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        bank_read <= bank_enable & ~{4{bank_write}};
    end

    // halves of the last enable, clocked only when a bank is enabled
    logic last_clk;

    lsg_clock_gate last_gate (
        .clk         (clk),
        .enable      (|bank_enable),
        .test_enable (scan_mode),
        .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (bank_enable[bank]) begin
                pixel_last_row[bank] <= row_half[bank/2];
                pixel_last_column[bank] <= column_half[bank%2];
            end
        end
    end

    // read data registered at the macros, stage 14, clocked only in the cycle after a read of their bank
    for (genvar bank = 0; bank < 4; bank++) begin : capture
        logic        gated_clk;
        logic [47:0] held;

        lsg_clock_gate gate (
            .clk         (clk),
            .enable      (bank_read[bank]),
            .test_enable (scan_mode),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            held <= bank_data[bank];
        end

        assign word[bank] = held;
    end

    // a pixel read can overwrite the macro register while ack is high, so the bus word is held one cycle later
    logic hold_clk;

    lsg_clock_gate hold_gate (
        .clk         (clk),
        .enable      (read_first),
        .test_enable (scan_mode),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge clk) begin
        if (serve) begin
            read_bank <= memory_request.bank;
        end
    end

    always_ff @(posedge hold_clk) begin
        read_hold <= word[read_bank];
    end

    assign memory_read_data = read_first ? word[read_bank] : read_hold;

    // interpolation selects, stages 13 to 15

    logic [8:0] select_u;
    logic [8:0] select_v;
    logic [8:0] select_u_13;
    logic [1:0][8:0] select_u_14;
    logic [8:0] select_v_13;
    logic [8:0] select_v_14;
    logic [8:0] select_v_15;

    // a set bit takes the odd-parity neighbour into that row of the lerp, bit 8 picks the base term
    // the last u select is held twice, once inverted, so that synthesis keeps two registers to share the load
    for (genvar step = 0; step < 8; step++) begin : fraction_select
        assign select_u[step] = column_edge ? column[0] : position_u[step] ^ column[0];
        assign select_v[step] = row_edge ? row[0] : position_v[step] ^ row[0];
    end

    assign select_u[8] = column[0];
    assign select_v[8] = row[0];

    always_ff @(posedge clk) begin
        select_u_13 <= select_u;
        select_u_14[0] <= select_u_13;
        select_u_14[1] <= ~select_u_13;
        select_v_13 <= select_v;
        select_v_14 <= select_v_13;
        select_v_15 <= select_v_14;
    end

    // lerp along the even and the odd row, stage 15
    // each result is kept as block sums, one block carry and the carry out of the low byte

    logic [1:0][2:0][NORMAL_BITS-1:0]   lerp_base_15;
    logic [1:0][2:0][LERP_BLOCKS-2:0]   lerp_block_15;
    logic [1:0][2:0]                    lerp_low_15;

    for (genvar parity = 0; parity < 2; parity++) begin : lerp_u
        for (genvar component = 0; component < 3; component++) begin : part
            logic [8:0]                 select;
            logic [NORMAL_BITS-1:0]     even;
            logic [NORMAL_BITS-1:0]     odd;
            logic [8:0][LERP_WIDTH-1:0] rows;
            logic [LERP_WIDTH-1:0]      sum;
            logic [LERP_WIDTH-1:0]      carry;
            logic [8:0]                 low;
            logic [NORMAL_BITS-1:0]     base;
            logic [LERP_BLOCKS-2:0]     block;

            assign select = parity == 0 ? select_u_14[0] : ~select_u_14[1];
            assign even = corner(word[2*parity], component);
            assign odd = corner(word[2*parity+1], component);

            for (genvar step = 0; step < 8; step++) begin : term
                assign rows[step] = LERP_WIDTH'(select[step] ? odd : even) << step;
            end

            assign rows[8] = LERP_WIDTH'(select[8] ? odd : even);

            lsg_normal_compress #(.ROWS(9), .WIDTH(LERP_WIDTH)) tree (
                .rows  (rows),
                .sum   (sum),
                .carry (carry)
            );

            assign low = {1'b0, sum[7:0]} + {1'b0, carry[7:0]};

            // the carry out of the top block is always zero, the result being below 2^NORMAL_BITS
            for (genvar index = 0; index < LERP_BLOCKS; index++) begin : blocks
                localparam int LOW = 8 + BLOCK * index;
                localparam int SIZE = (index == LERP_BLOCKS - 1) ? NORMAL_BITS - BLOCK * index : BLOCK;

                logic [SIZE:0] total;

                assign total = {1'b0, sum[LOW +: SIZE]} + {1'b0, carry[LOW +: SIZE]};
                assign base[BLOCK*index +: SIZE] = total[SIZE-1:0];

                if (index < LERP_BLOCKS - 1) begin : carry_out
                    assign block[index] = total[SIZE];
                end
            end

            always_ff @(posedge clk) begin
                lerp_base_15[parity][component] <= base;
                lerp_block_15[parity][component] <= block;
                lerp_low_15[parity][component] <= low[8];
            end
        end
    end

    // lerp between the two rows, stage 16

    logic [2:0][LERP_WIDTH-1:0] mesh_sum_16;
    logic [2:0][LERP_WIDTH-1:0] mesh_carry_16;

    for (genvar component = 0; component < 3; component++) begin : lerp_v
        logic [MESH_ROWS-1:0][LERP_WIDTH-1:0] rows;
        logic [8:0]                           low;
        logic [LERP_BLOCKS-2:0][8:0]          block;
        logic [LERP_BLOCKS-2:0]               base_block;
        logic [LERP_WIDTH-1:0]                sum;
        logic [LERP_WIDTH-1:0]                carry;

        for (genvar step = 0; step < 9; step++) begin : term
            logic pick;

            assign pick = select_v_15[step];
            assign rows[step] = LERP_WIDTH'(pick ? lerp_base_15[1][component] : lerp_base_15[0][component]) << (step % 8);
            assign low[step] = pick ? lerp_low_15[1][component] : lerp_low_15[0][component];

            for (genvar index = 0; index < LERP_BLOCKS - 1; index++) begin : carry_bit
                assign block[index][step] = pick ? lerp_block_15[1][component][index] : lerp_block_15[0][component][index];
            end
        end

        // single carry bits of the nine terms: the low byte carries, and one row per block carry
        assign rows[9] = LERP_WIDTH'(low[7:0]);

        for (genvar index = 0; index < LERP_BLOCKS - 1; index++) begin : carry_row
            assign rows[10+index] = LERP_WIDTH'(block[index][7:0]) << (BLOCK * (index + 1));
            assign base_block[index] = block[index][8];
        end

        assign rows[MESH_ROWS-1] = LERP_WIDTH'(low[8]) | place(base_block);

        lsg_normal_compress #(.ROWS(MESH_ROWS), .WIDTH(LERP_WIDTH)) tree (
            .rows  (rows),
            .sum   (sum),
            .carry (carry)
        );

        always_ff @(posedge clk) begin
            mesh_sum_16[component] <= sum;
            mesh_carry_16[component] <= carry;
        end
    end

    // interpolated normal as sign and ones' complement magnitude, stage 17

    logic [2:0][MAGNITUDE_BITS-1:0] magnitude_17;
    logic [2:0]                     negative_17;

    for (genvar component = 0; component < 3; component++) begin : resolve
        logic [LERP_WIDTH-1:0] total;
        logic                  negative;

        assign total = mesh_sum_16[component] + mesh_carry_16[component];
        assign negative = ~total[LERP_WIDTH-1];

        always_ff @(posedge clk) begin
            magnitude_17[component] <= total[LERP_WIDTH-2:8] ^ {MAGNITUDE_BITS{negative}};
            negative_17[component] <= negative;
        end
    end

    // sum of squares, stages 18 and 19

    logic [3*SQUARE_ROWS-1:0][SQUARE_WIDTH-1:0] square_rows;
    logic [SQUARE_WIDTH-1:0]                    square_sum;
    logic [SQUARE_WIDTH-1:0]                    square_carry;
    logic [SQUARE_WIDTH-1:0]                    square_sum_18;
    logic [SQUARE_WIDTH-1:0]                    square_carry_18;
    logic [SQUARE_WIDTH-1:0]                    square_total;
    logic [NORMAL_BITS-1:0]                     pairs;
    logic [SQUARE_WIDTH-1:0]                    total_19;
    logic [NORMAL_BITS-1:0]                     pairs_19;
    logic [2:0][MAGNITUDE_BITS-1:0]             magnitude_18;
    logic [2:0][MAGNITUDE_BITS-1:0]             magnitude_19;
    logic [2:0][MAGNITUDE_BITS-1:0]             magnitude_20;
    logic [2:0]                                 negative_18;
    logic [2:0]                                 negative_19;
    logic [2:0]                                 negative_20;

    // a negative n is squared through its ones' complement a, n^2 = a^2 + 2a + 1
    for (genvar component = 0; component < 3; component++) begin : square
        logic [MAGNITUDE_BITS-1:0]                   magnitude;
        logic [MAGNITUDE_BITS-1:0][SQUARE_WIDTH-1:0] terms;

        assign magnitude = magnitude_17[component];

        // row k holds a[k] at 4^k and a[k] a[j] at 2^(k+j+1) for j > k
        for (genvar step = 0; step < MAGNITUDE_BITS; step++) begin : term
            logic [SQUARE_WIDTH-1:0] pattern;

            assign pattern = (SQUARE_WIDTH'(magnitude >> (step + 1)) << (2 * step + 2)) | (SQUARE_WIDTH'(1) << (2 * step));
            assign terms[step] = magnitude[step] ? pattern : '0;
        end

        // rows k and k + SQUARE_FOLD never overlap, so they share one row
        for (genvar step = 0; step < SQUARE_FOLD; step++) begin : fold
            if (step + SQUARE_FOLD < MAGNITUDE_BITS) begin : pair
                assign square_rows[SQUARE_ROWS*component+step] = terms[step] | terms[step+SQUARE_FOLD];
            end
            else begin : single
                assign square_rows[SQUARE_ROWS*component+step] = terms[step];
            end
        end

        assign square_rows[SQUARE_ROWS*component+SQUARE_FOLD] = negative_17[component] ? SQUARE_WIDTH'({magnitude, 1'b1}) : '0;
    end

    lsg_normal_compress #(.ROWS(3 * SQUARE_ROWS), .WIDTH(SQUARE_WIDTH)) square_tree (
        .rows  (square_rows),
        .sum   (square_sum),
        .carry (square_carry)
    );

    assign square_total = square_sum_18 + square_carry_18;

    // nonzero flags of the bit pairs of the total, for the normalization
    for (genvar pair = 0; pair < NORMAL_BITS; pair++) begin : pair_flag
        assign pairs[pair] = square_total[2*pair+1] | square_total[2*pair];
    end

    always_ff @(posedge clk) begin
        square_sum_18 <= square_sum;
        square_carry_18 <= square_carry;
        total_19 <= square_total;
        pairs_19 <= pairs;
        magnitude_18 <= magnitude_17;
        magnitude_19 <= magnitude_18;
        magnitude_20 <= magnitude_19;
        negative_18 <= negative_17;
        negative_19 <= negative_18;
        negative_20 <= negative_19;
    end

    // normalization, stage 20

    logic [NORMAL_BITS-1:0]   leading;
    logic [SQUARE_WIDTH+13:0] extended;
    logic [15:0]              window;
    logic [5:0]               index_20;
    logic [9:0]               fraction_20;
    logic [NORMAL_BITS-1:0]   leading_20;

    for (genvar pair = 0; pair < NORMAL_BITS; pair++) begin : leading_pair
        if (pair == NORMAL_BITS - 1) begin : top
            assign leading[pair] = pairs_19[pair];
        end
        else begin : lower
            assign leading[pair] = pairs_19[pair] & ~|pairs_19[NORMAL_BITS-1:pair+1];
        end
    end

    assign extended = {total_19, 14'd0};

    // the leading pair q places the top 16 bits of the total
    always_comb begin
        window = '0;
        for (int pair = 0; pair < NORMAL_BITS; pair++) begin
            if (leading[pair]) begin
                window = window | extended[2*pair+15 -: 16];
            end
        end
    end

    always_ff @(posedge clk) begin
        index_20 <= window[15:10];
        fraction_20 <= window[9:0];
        leading_20 <= leading;
    end

    // interpolated inverse root, and n scaled by 2^(NORMAL_BITS-1-q), stage 21
    // the root is kept as radix-4 booth digits of its block sums plus the block carries,
    // the carry from the ten bits below it entering the first block

    logic [63:0][10:0]                slope_table;
    logic [63:0][ROOT_WIDTH-1:0]      offset_table;
    logic [10:0][ROOT_WIDTH-1:0]      root_rows;
    logic [ROOT_WIDTH-1:0]            root_sum;
    logic [ROOT_WIDTH-1:0]            root_carry;
    logic [10:0]                      root_low;
    logic [16:0]                      root_base;
    logic [ROOT_BLOCKS-2:0]           root_block;
    logic [2:0][NORMAL_BITS:0]        scaled;
    logic [ROOT_DIGITS-1:0]           root_one_21;
    logic [ROOT_DIGITS-1:0]           root_two_21;
    logic [ROOT_DIGITS-1:0]           root_negative_21;
    logic [ROOT_BLOCKS-2:0]           root_block_21;
    logic [2:0][NORMAL_BITS:0]        scaled_21;

    for (genvar entry = 0; entry < 64; entry++) begin : table_entry
        assign slope_table[entry] = 11'(slope_entry(entry));
        assign offset_table[entry] = ROOT_WIDTH'(offset_entry(entry));
    end

    for (genvar step = 0; step < 10; step++) begin : root_term
        assign root_rows[step] = fraction_20[step] ? '0 : ROOT_WIDTH'(slope_table[index_20]) << step;
    end

    assign root_rows[10] = offset_table[index_20];

    lsg_normal_compress #(.ROWS(11), .WIDTH(ROOT_WIDTH)) root_tree (
        .rows  (root_rows),
        .sum   (root_sum),
        .carry (root_carry)
    );

    assign root_low = {1'b0, root_sum[9:0]} + {1'b0, root_carry[9:0]};

    // the carry out of the top block is always zero, the root being below 2^17
    for (genvar index = 0; index < ROOT_BLOCKS; index++) begin : root_block_add
        localparam int LOW = 10 + BLOCK * index;
        localparam int SIZE = (index == ROOT_BLOCKS - 1) ? 17 - BLOCK * index : BLOCK;

        logic [SIZE:0] total;

        if (index == 0) begin : first
            assign total = {1'b0, root_sum[LOW +: SIZE]} + {1'b0, root_carry[LOW +: SIZE]} + (SIZE+1)'(root_low[10]);
        end
        else begin : other
            assign total = {1'b0, root_sum[LOW +: SIZE]} + {1'b0, root_carry[LOW +: SIZE]};
        end

        assign root_base[BLOCK*index +: SIZE] = total[SIZE-1:0];

        if (index < ROOT_BLOCKS - 1) begin : carry_out
            assign root_block[index] = total[SIZE];
        end
    end

    always_comb begin
        scaled = '0;
        for (int pair = 0; pair < NORMAL_BITS; pair++) begin
            if (leading_20[pair]) begin
                for (int component = 0; component < 3; component++) begin
                    scaled[component] = scaled[component] | ((NORMAL_BITS+1)'(signed'({negative_20[component], magnitude_20[component] ^ {MAGNITUDE_BITS{negative_20[component]}}})) << (NORMAL_BITS - 1 - pair));
                end
            end
        end
    end

    logic [17:0] recoded;

    assign recoded = {root_base, 1'b0};

    for (genvar digit = 0; digit < ROOT_DIGITS; digit++) begin : root_booth
        logic [2:0] bits;

        if (digit == ROOT_DIGITS - 1) begin : top
            assign bits = {1'b0, recoded[2*digit+1 -: 2]};
        end
        else begin : lower
            assign bits = recoded[2*digit+2 -: 3];
        end

        always_ff @(posedge clk) begin
            root_one_21[digit] <= bits[1] ^ bits[0];
            root_two_21[digit] <= (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
            root_negative_21[digit] <= bits[2];
        end
    end

    always_ff @(posedge clk) begin
        root_block_21 <= root_block;
        scaled_21 <= scaled;
    end

    // scale by the inverse root, stages 22 and 23

    logic [2:0][PRODUCT_WIDTH-1:0] product_sum_22;
    logic [2:0][PRODUCT_WIDTH-1:0] product_carry_22;
    logic [2:0][NORMAL_BITS:0]     result_sum_23;
    logic [2:0][NORMAL_BITS:0]     result_carry_23;
    logic [2:0]                    result_low_23;

    // every row is held with its sign bit inverted, the offsets summed into one constant row
    function automatic logic [PRODUCT_WIDTH-1:0] product_offset();
        logic [PRODUCT_WIDTH-1:0] total;
        total = '0;
        for (int digit = 0; digit < ROOT_DIGITS; digit++) begin
            total = total + (PRODUCT_WIDTH'(1) << (NORMAL_BITS + 1 + 2 * digit));
        end
        for (int index = 0; index < ROOT_BLOCKS - 1; index++) begin
            total = total + (PRODUCT_WIDTH'(1) << (NORMAL_BITS + BLOCK * (index + 1)));
        end
        return -total;
    endfunction

    localparam logic [PRODUCT_WIDTH-1:0] PRODUCT_OFFSET = product_offset();

    // digit d's bit at 4^d
    function automatic logic [2*ROOT_DIGITS-1:0] spread(input logic [ROOT_DIGITS-1:0] digits);
        logic [2*ROOT_DIGITS-1:0] bits;
        bits = '0;
        for (int digit = 0; digit < ROOT_DIGITS; digit++) begin
            bits[2*digit] = digits[digit];
        end
        return bits;
    endfunction

    for (genvar component = 0; component < 3; component++) begin : product
        logic [NORMAL_BITS:0]                       multiplier;
        logic [NORMAL_BITS+1:0]                     single;
        logic [NORMAL_BITS+1:0]                     double;
        logic [PRODUCT_ROWS-1:0][PRODUCT_WIDTH-1:0] rows;
        logic [PRODUCT_WIDTH-1:0]                   sum;
        logic [PRODUCT_WIDTH-1:0]                   carry;
        logic [16:0]                                low;

        assign multiplier = scaled_21[component];
        assign single = (NORMAL_BITS+2)'(signed'(multiplier));
        assign double = single << 1;

        for (genvar digit = 0; digit < ROOT_DIGITS; digit++) begin : term
            logic [NORMAL_BITS+1:0] magnitude;
            logic [NORMAL_BITS+1:0] value;

            assign magnitude = ({(NORMAL_BITS+2){root_one_21[digit]}} & single) | ({(NORMAL_BITS+2){root_two_21[digit]}} & double);
            assign value = magnitude ^ {(NORMAL_BITS+2){root_negative_21[digit]}};
            assign rows[digit] = PRODUCT_WIDTH'({~value[NORMAL_BITS+1], value[NORMAL_BITS:0]}) << (2 * digit);
        end

        for (genvar index = 0; index < ROOT_BLOCKS - 1; index++) begin : carry_term
            logic [NORMAL_BITS:0] value;

            assign value = root_block_21[index] ? multiplier : '0;
            assign rows[ROOT_DIGITS+index] = PRODUCT_WIDTH'({~value[NORMAL_BITS], value[NORMAL_BITS-1:0]}) << (BLOCK * (index + 1));
        end

        // the unit added to each negated row
        assign rows[PRODUCT_ROWS-2] = PRODUCT_WIDTH'(spread(root_negative_21));

        assign rows[PRODUCT_ROWS-1] = PRODUCT_OFFSET;

        lsg_normal_compress #(.ROWS(PRODUCT_ROWS), .WIDTH(PRODUCT_WIDTH)) tree (
            .rows  (rows),
            .sum   (sum),
            .carry (carry)
        );

        always_ff @(posedge clk) begin
            product_sum_22[component] <= sum;
            product_carry_22[component] <= carry;
        end

        assign low = {1'b0, product_sum_22[component][15:0]} + {1'b0, product_carry_22[component][15:0]};

        always_ff @(posedge clk) begin
            result_sum_23[component] <= product_sum_22[component][PRODUCT_WIDTH-1:16];
            result_carry_23[component] <= product_carry_22[component][PRODUCT_WIDTH-1:16];
            result_low_23[component] <= low[16];
        end
    end

    // clamp to the symmetric range, stage 24

    localparam logic [NORMAL_BITS-1:0] LIMIT = NORMAL_BITS'((1 << (NORMAL_BITS - 1)) - 1);

    for (genvar component = 0; component < 3; component++) begin : clamp
        logic [NORMAL_BITS:0] result;
        logic                 above;
        logic                 below;

        assign result = result_sum_23[component] + result_carry_23[component] + (NORMAL_BITS+1)'(result_low_23[component]);
        assign above = ~result[NORMAL_BITS] & result[NORMAL_BITS-1];
        assign below = result[NORMAL_BITS] & (~result[NORMAL_BITS-1] | ~|result[NORMAL_BITS-2:0]);

        always_ff @(posedge clk) begin
            if (above) begin
                normal[component] <= LIMIT;
            end
            else if (below) begin
                normal[component] <= -LIMIT;
            end
            else begin
                normal[component] <= result[NORMAL_BITS-1:0];
            end
        end
    end

endmodule
