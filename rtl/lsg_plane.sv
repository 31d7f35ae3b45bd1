module lsg_plane (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_mode,
    input  logic             in_valid,
    input  logic             in_sof,
    input  logic             in_eol,
    input  logic [8:0][31:0] coefficients,
    input  logic [6:0]       last_column,
    input  logic [6:0]       last_row,
    output logic [14:0]      position_u,
    output logic [14:0]      position_v,
    output logic             outside
);

    import lsg_pkg::*;

    // reciprocal table, 2^22 / (64 + k)
    function automatic logic [16:0] reciprocal_entry(input logic [6:0] entry);
        case (entry)
            7'd0: return 17'd65536;
            7'd1: return 17'd64527;
            7'd2: return 17'd63550;
            7'd3: return 17'd62601;
            7'd4: return 17'd61680;
            7'd5: return 17'd60787;
            7'd6: return 17'd59918;
            7'd7: return 17'd59074;
            7'd8: return 17'd58254;
            7'd9: return 17'd57456;
            7'd10: return 17'd56679;
            7'd11: return 17'd55924;
            7'd12: return 17'd55188;
            7'd13: return 17'd54471;
            7'd14: return 17'd53773;
            7'd15: return 17'd53092;
            7'd16: return 17'd52428;
            7'd17: return 17'd51781;
            7'd18: return 17'd51150;
            7'd19: return 17'd50533;
            7'd20: return 17'd49932;
            7'd21: return 17'd49344;
            7'd22: return 17'd48770;
            7'd23: return 17'd48210;
            7'd24: return 17'd47662;
            7'd25: return 17'd47127;
            7'd26: return 17'd46603;
            7'd27: return 17'd46091;
            7'd28: return 17'd45590;
            7'd29: return 17'd45100;
            7'd30: return 17'd44620;
            7'd31: return 17'd44150;
            7'd32: return 17'd43690;
            7'd33: return 17'd43240;
            7'd34: return 17'd42799;
            7'd35: return 17'd42366;
            7'd36: return 17'd41943;
            7'd37: return 17'd41527;
            7'd38: return 17'd41120;
            7'd39: return 17'd40721;
            7'd40: return 17'd40329;
            7'd41: return 17'd39945;
            7'd42: return 17'd39568;
            7'd43: return 17'd39199;
            7'd44: return 17'd38836;
            7'd45: return 17'd38479;
            7'd46: return 17'd38130;
            7'd47: return 17'd37786;
            7'd48: return 17'd37449;
            7'd49: return 17'd37117;
            7'd50: return 17'd36792;
            7'd51: return 17'd36472;
            7'd52: return 17'd36157;
            7'd53: return 17'd35848;
            7'd54: return 17'd35544;
            7'd55: return 17'd35246;
            7'd56: return 17'd34952;
            7'd57: return 17'd34663;
            7'd58: return 17'd34379;
            7'd59: return 17'd34100;
            7'd60: return 17'd33825;
            7'd61: return 17'd33554;
            7'd62: return 17'd33288;
            7'd63: return 17'd33026;
            7'd64: return 17'd32768;
            default: return 17'd0;
        endcase
    endfunction

    // an accumulator is kept in three parts of 11, 11 and 10 bits, {carries, high, middle, low}
    // the carry out of a part is added into the next part one step later, so a step is an 11-bit add
    function automatic logic [33:0] accumulate(input logic [33:0] value, input logic [31:0] step);
        logic [11:0] low;
        logic [11:0] middle;
        logic [9:0]  high;
        low = {1'b0, value[10:0]} + {1'b0, step[10:0]};
        middle = {1'b0, value[21:11]} + {1'b0, step[21:11]} + {11'd0, value[32]};
        high = value[31:22] + step[31:22] + {9'd0, value[33]};
        return {middle[11], low[11], high, middle[10:0], low[10:0]};
    endfunction

    function automatic logic [31:0] resolve(input logic [33:0] value);
        return value[31:0] + {9'd0, value[33], 10'd0, value[32], 11'd0};
    endfunction

    // pixel order, stage 1
    logic last_eol;
    logic restart;
    logic new_line;
    logic advance;

    assign restart = in_valid & in_sof;
    assign new_line = in_valid & ~in_sof & last_eol;
    assign advance = in_valid & ~in_sof & ~last_eol;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            last_eol <= 1'b0;
        end
        else if (in_valid) begin
            last_eol <= in_eol;
        end
    end

    // the numerators run four stages behind the denominator, on the same pixel order
    logic [5:2] restart_delay;
    logic [5:2] new_line_delay;
    logic [5:2] advance_delay;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            restart_delay <= '0;
            new_line_delay <= '0;
            advance_delay <= '0;
        end
        else begin
            restart_delay <= {restart_delay[4:2], restart};
            new_line_delay <= {new_line_delay[4:2], new_line};
            advance_delay <= {advance_delay[4:2], advance};
        end
    end

    // denominator accumulators, stage 2
    // the line accumulator holds the start of the next line, so a reload needs no adder
    logic [33:0] denominator_line;
    logic [33:0] denominator_sum;
    logic [33:0] denominator_line_base;
    logic [31:0] denominator_line_step;
    logic [33:0] denominator_base;
    logic [31:0] denominator_step;

    always_comb begin
        denominator_line_base = restart ? {2'b00, coefficients[PLANE_I]} : denominator_line;
        denominator_line_step = (restart | new_line) ? coefficients[PLANE_H] : '0;
        if (restart) begin
            denominator_base = {2'b00, coefficients[PLANE_I]};
        end
        else if (new_line) begin
            denominator_base = denominator_line;
        end
        else begin
            denominator_base = denominator_sum;
        end
        denominator_step = advance ? coefficients[PLANE_G] : '0;
    end

    // the line accumulator is clocked only at a frame or line start, so it can hold
    // carries that are not yet added in. accumulate and resolve take them as they are.
    logic denominator_line_clk;

    lsg_clock_gate u_denominator_line_gate (
        .clk         (clk),
        .enable      (restart | new_line),
        .test_enable (scan_mode),
        .gated_clk   (denominator_line_clk)
    );

    always_ff @(posedge denominator_line_clk) begin
        denominator_line <= accumulate(denominator_line_base, denominator_line_step);
    end

    always_ff @(posedge clk) begin
        denominator_sum <= accumulate(denominator_base, denominator_step);
    end

    // denominator, stage 3
    logic [31:0] denominator;

    always_ff @(posedge clk) begin
        denominator <= resolve(denominator_sum);
    end

    // sign and normalize by bytes, stage 4
    logic [11:4] positive;
    logic [1:0]  coarse_shift;
    logic [30:0] coarse_shifted;
    logic [1:0]  coarse_count;
    logic [23:0] coarse_normal;

    always_comb begin
        coarse_shift[1] = denominator[30:15] == '0;
        coarse_shift[0] = coarse_shift[1] ? denominator[14:7] == '0 : denominator[30:23] == '0;
        coarse_shifted = denominator[30:0] << {coarse_shift, 3'd0};
    end

    always_ff @(posedge clk) begin
        positive <= {positive[10:4], ~denominator[31] & (|denominator[30:0])};
        coarse_count <= coarse_shift;
        coarse_normal <= coarse_shifted[30:7];
    end

    // normalize by bits, stage 5
    logic [2:0]  fine_shift;
    logic [23:0] fine_shifted;
    logic [7:5][4:0] leading_zeros;
    logic [5:0]  index;
    logic [9:0]  fraction;

    always_comb begin
        fine_shifted = coarse_normal;
        fine_shift[2] = fine_shifted[23:20] == '0;
        if (fine_shift[2]) begin
            fine_shifted = fine_shifted << 4;
        end
        fine_shift[1] = fine_shifted[23:22] == '0;
        if (fine_shift[1]) begin
            fine_shifted = fine_shifted << 2;
        end
        fine_shift[0] = ~fine_shifted[23];
        if (fine_shift[0]) begin
            fine_shifted = fine_shifted << 1;
        end
    end

    always_ff @(posedge clk) begin
        leading_zeros[5] <= {coarse_count, fine_shift};
        leading_zeros[6] <= leading_zeros[5];
        leading_zeros[7] <= leading_zeros[6];
        index <= fine_shifted[22:17];
        fraction <= fine_shifted[16:7];
    end

    // table lookup, stage 6
    logic [16:0] slope_full;
    logic [16:0] base;
    logic [10:0] slope;
    logic [9:0]  slope_fraction;

    assign slope_full = reciprocal_entry({1'b0, index} + 7'd1) - reciprocal_entry({1'b0, index});

    always_ff @(posedge clk) begin
        base <= reciprocal_entry({1'b0, index});
        slope <= slope_full[10:0];
        slope_fraction <= fraction;
    end

    // interpolation in carry-save form, stage 7
    // slope is table[i + 1] - table[i] and never positive, so (base * 1024 + 1023 + slope * fraction) / 1024
    // equals the model's base - ((-slope * fraction) >> 10)
    logic [27:0] interpolation_sum;
    logic [27:0] interpolation_carry;

    lsg_multiply_csa #(
        .MULTIPLICAND_WIDTH (18),
        .MULTIPLIER_WIDTH   (10),
        .ACCUMULATE         (1'b1)
    ) interpolate (
        .clk              (clk),
        .multiplicand     ({{7{slope[10]}}, slope}),
        .multiplier       (slope_fraction),
        .multiplier_carry (1'b0),
        .addend           ({1'b0, base, 10'h3ff}),
        .sum              (interpolation_sum),
        .carry            (interpolation_carry)
    );

    // reciprocal, stage 8
    // the carry out of the fraction bits is not added here, the multiplier recoding takes it
    logic [10:0] interpolation_low;
    logic [16:0] reciprocal;
    logic        reciprocal_carry;

    assign interpolation_low = {1'b0, interpolation_sum[9:0]} + {1'b0, interpolation_carry[9:0]};

    always_ff @(posedge clk) begin
        reciprocal <= interpolation_sum[26:10] + interpolation_carry[26:10];
        reciprocal_carry <= interpolation_low[10];
    end

    // numerator paths, u then v
    logic [1:0]       beyond;
    logic [1:0][14:0] clamped;

    for (genvar k = 0; k < 2; k++) begin : numerator
        localparam int STEP = (k == 0) ? PLANE_A : PLANE_D;
        localparam int LINE_STEP = (k == 0) ? PLANE_B : PLANE_E;
        localparam int START = (k == 0) ? PLANE_C : PLANE_F;

        logic [33:0] line_start;
        logic [33:0] value_sum;
        logic [33:0] line_base;
        logic [31:0] line_step;
        logic [33:0] value_base;
        logic [31:0] value_step;
        logic [31:0] value;
        logic [61:0] aligned_full;
        logic [37:0] aligned;
        logic [11:8] negative;
        logic [11:8] overflow;
        logic [55:0] product_sum;
        logic [55:0] product_carry;
        logic [16:0] low_block;
        logic [16:0] middle_block;
        logic [6:0]  upper_block;
        logic        low_carry;
        logic        middle_generate;
        logic        middle_propagate;
        logic        upper_generate;
        logic        upper_propagate;
        logic [15:0] scaled_sum;
        logic        scaled_carry;
        logic [15:0] scaled;
        logic [14:0] limit;
        logic        line_clk;

        // accumulators, stage 6
        always_comb begin
            line_base = restart_delay[5] ? {2'b00, coefficients[START]} : line_start;
            line_step = (restart_delay[5] | new_line_delay[5]) ? coefficients[LINE_STEP] : '0;
            if (restart_delay[5]) begin
                value_base = {2'b00, coefficients[START]};
            end
            else if (new_line_delay[5]) begin
                value_base = line_start;
            end
            else begin
                value_base = value_sum;
            end
            value_step = advance_delay[5] ? coefficients[STEP] : '0;
        end

        lsg_clock_gate u_line_gate (
            .clk         (clk),
            .enable      (restart_delay[5] | new_line_delay[5]),
            .test_enable (scan_mode),
            .gated_clk   (line_clk)
        );

        always_ff @(posedge line_clk) begin
            line_start <= accumulate(line_base, line_step);
        end

        always_ff @(posedge clk) begin
            value_sum <= accumulate(value_base, value_step);
        end

        // numerator, stage 7
        always_ff @(posedge clk) begin
            value <= resolve(value_sum);
        end

        // align to the denominator, stage 8
        // shifting left by 30 - e, with e the top bit of the denominator, puts the quotient at bit 38
        // of the product, and any bit left above bit 37 means a position of at least 128 columns
        assign aligned_full = {31'd0, value[30:0]} << leading_zeros[7];

        always_ff @(posedge clk) begin
            aligned <= aligned_full[37:0];
            overflow[8] <= |aligned_full[61:38];
            negative[8] <= value[31];
        end

        // product in carry-save form, stage 9
        lsg_multiply_csa #(
            .MULTIPLICAND_WIDTH (39),
            .MULTIPLIER_WIDTH   (17),
            .ACCUMULATE         (1'b0)
        ) multiply (
            .clk              (clk),
            .multiplicand     ({1'b0, aligned}),
            .multiplier       (reciprocal),
            .multiplier_carry (reciprocal_carry),
            .addend           ('0),
            .sum              (product_sum),
            .carry            (product_carry)
        );

        // product bits 53 to 38 and the block carries below them, stage 10
        assign low_block = {1'b0, product_sum[15:0]} + {1'b0, product_carry[15:0]};
        assign middle_block = {1'b0, product_sum[31:16]} + {1'b0, product_carry[31:16]};
        assign upper_block = {1'b0, product_sum[37:32]} + {1'b0, product_carry[37:32]};

        always_ff @(posedge clk) begin
            low_carry <= low_block[16];
            middle_generate <= middle_block[16];
            middle_propagate <= &(product_sum[31:16] ^ product_carry[31:16]);
            upper_generate <= upper_block[6];
            upper_propagate <= &(product_sum[37:32] ^ product_carry[37:32]);
            scaled_sum <= product_sum[53:38] + product_carry[53:38];
        end

        // position before clamping, stage 11
        assign scaled_carry = upper_generate | (upper_propagate & (middle_generate | (middle_propagate & low_carry)));

        always_ff @(posedge clk) begin
            scaled <= scaled_sum + {15'd0, scaled_carry};
        end

        always_ff @(posedge clk) begin
            negative[11:9] <= negative[10:8];
            overflow[11:9] <= overflow[10:8];
        end

        // bounds
        assign limit = {(k == 0) ? last_column : last_row, 8'd0};
        assign beyond[k] = negative[11] | overflow[11] | (scaled > {1'b0, limit});

        always_comb begin
            if (~positive[11] | negative[11]) begin
                clamped[k] = '0;
            end
            else if (beyond[k]) begin
                clamped[k] = limit;
            end
            else begin
                clamped[k] = scaled[14:0];
            end
        end
    end

    // position and outside flag, stage 12
    always_ff @(posedge clk) begin
        position_u <= clamped[0];
        position_v <= clamped[1];
        outside <= ~positive[11] | (|beyond);
    end

endmodule
