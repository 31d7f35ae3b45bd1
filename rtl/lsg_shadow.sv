module lsg_shadow (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             in_valid,
    input  logic [14:0]      position_u,
    input  logic [14:0]      position_v,
    input  logic             outside,
    input  logic             key_valid,
    input  logic [6:0]       key_columns,
    input  logic [6:0]       key_rows,
    input  logic [6:0]       read_columns,
    input  logic [6:0]       read_rows,
    input  logic [11:0]      shadow_gain,
    output logic             read_enable,
    output logic [3:0][7:0]  read_address,
    input  logic [3:0][63:0] read_data,
    output logic [9:0]       shadow
);

    // stage 35 is reached through plain delay registers after the scaling
    localparam int DELAY_STAGES = 14;

    // neighbour addresses: bank {row[0], column[0]} holds the neighbour whose
    // column and row parities match its own
    logic [6:0]       column;
    logic [6:0]       row;
    logic             fetch;
    logic [1:0][7:0]  parity_column;
    logic [1:0][7:0]  parity_row;
    logic [1:0][11:0] row_base;
    logic [3:0][11:0] bank_index;
    logic [3:0][7:0]  bank_address;
    logic [3:0][2:0]  bank_lane;
    logic [3:0]       bank_blank;

    assign column = position_u[14:8];
    assign row = position_v[14:8];
    assign fetch = in_valid && !outside && key_valid;

    for (genvar parity = 0; parity < 2; parity++) begin : parity_terms
        assign parity_column[parity] = {1'b0, column} + 8'(column[0] != 1'(parity));
        assign parity_row[parity] = {1'b0, row} + 8'(row[0] != 1'(parity));
        assign row_base[parity] = 12'({parity_row[parity][7:1], 6'd0} - {parity_row[parity][7:1], 2'd0});
    end

    // a neighbour at c = key_columns or r = key_rows would wrap onto another
    // sample, so it is blanked together with pixels that fetch nothing. So is
    // one beyond the key image of the frame that filled the store being read.
    for (genvar bank = 0; bank < 4; bank++) begin : bank_terms
        assign bank_index[bank] = row_base[bank/2] + 12'(parity_column[bank%2][7:1]);
        assign bank_address[bank] = bank_index[bank][10:3];
        assign bank_lane[bank] = bank_index[bank][2:0];
        assign bank_blank[bank] = !fetch || parity_column[bank%2] >= 8'(key_columns) || parity_row[bank/2] >= 8'(key_rows)
                                || parity_column[bank%2] >= 8'(read_columns) || parity_row[bank/2] >= 8'(read_rows);
    end

    // stage 13
    logic [3:0][2:0] lane;
    logic [3:0]      blank;
    logic [7:0]      fraction_u;
    logic [7:0]      fraction_v;
    logic            column_odd;
    logic            row_odd;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_enable <= 1'b0;
        end else begin
            read_enable <= fetch;
        end
    end

    always_ff @(posedge clk) begin
        read_address <= bank_address;
        lane <= bank_lane;
        blank <= bank_blank;
        fraction_u <= position_u[7:0];
        fraction_v <= position_v[7:0];
        column_odd <= column[0];
        row_odd <= row[0];
    end

    // stages 14 and 15, key store read
    logic [1:0][3:0][2:0] wait_lane;
    logic [1:0][3:0]      wait_blank;
    logic [1:0][7:0]      wait_fraction_u;
    logic [1:0][7:0]      wait_fraction_v;
    logic [1:0]           wait_column_odd;
    logic [1:0]           wait_row_odd;

    always_ff @(posedge clk) begin
        wait_lane <= {wait_lane[0], lane};
        wait_blank <= {wait_blank[0], blank};
        wait_fraction_u <= {wait_fraction_u[0], fraction_u};
        wait_fraction_v <= {wait_fraction_v[0], fraction_v};
        wait_column_odd <= {wait_column_odd[0], column_odd};
        wait_row_odd <= {wait_row_odd[0], row_odd};
    end

    // stage 16, byte select, then left sample and step to the right one
    // for the even rows (banks 0 and 1) and the odd rows (banks 2 and 3)
    logic [3:0][7:0] bank_sample;
    logic [1:0][7:0] left_sample;
    logic [1:0][7:0] right_sample;
    logic [1:0][8:0] right_step;
    logic [1:0][7:0] left;
    logic [1:0][8:0] step;
    logic [7:0]      select_fraction_u;
    logic [7:0]      select_fraction_v;
    logic            select_row_odd;

    for (genvar bank = 0; bank < 4; bank++) begin : byte_select
        assign bank_sample[bank] = wait_blank[1][bank] ? 8'd0 : read_data[bank][8*wait_lane[1][bank] +: 8];
    end

    for (genvar parity = 0; parity < 2; parity++) begin : row_samples
        assign left_sample[parity] = wait_column_odd[1] ? bank_sample[2*parity+1] : bank_sample[2*parity];
        assign right_sample[parity] = wait_column_odd[1] ? bank_sample[2*parity] : bank_sample[2*parity+1];
        assign right_step[parity] = 9'(right_sample[parity]) - 9'(left_sample[parity]);
    end

    always_ff @(posedge clk) begin
        left <= left_sample;
        step <= right_step;
        select_fraction_u <= wait_fraction_u[1];
        select_fraction_v <= wait_fraction_v[1];
        select_row_odd <= wait_row_odd[1];
    end

    // stage 17, along the rows
    logic signed [16:0] even_product;
    logic signed [16:0] odd_product;
    logic [1:0][15:0]   along;
    logic [7:0]         along_fraction_v;
    logic               along_row_odd;

    assign even_product = $signed(step[0]) * $signed({1'b0, select_fraction_u});
    assign odd_product = $signed(step[1]) * $signed({1'b0, select_fraction_u});

    always_ff @(posedge clk) begin
        along[0] <= {left[0], 8'd0} + 16'(even_product);
        along[1] <= {left[1], 8'd0} + 16'(odd_product);
        along_fraction_v <= select_fraction_v;
        along_row_odd <= select_row_odd;
    end

    // stage 18, row r on top, row r + 1 below
    logic [15:0] top;
    logic [16:0] rise;
    logic [7:0]  rise_fraction_v;

    always_ff @(posedge clk) begin
        top <= along[along_row_odd];
        rise <= 17'(along[!along_row_odd]) - 17'(along[along_row_odd]);
        rise_fraction_v <= along_fraction_v;
    end

    // stage 19, between the rows
    logic signed [25:0] mixed_full;
    logic [15:0]        mixed;

    assign mixed_full = $signed({2'b00, top, 8'd0}) + $signed(rise) * $signed({1'b0, rise_fraction_v});

    always_ff @(posedge clk) begin
        mixed <= mixed_full[23:8];
    end

    // stages 20 and 21, gain split at bit 6
    logic [21:0] gain_high;
    logic [15:0] gain_low;
    logic [21:0] low_full;
    logic [22:0] gain_sum;
    logic [9:0]  scaled;

    assign low_full = 22'(mixed) * 22'(shadow_gain[5:0]);

    always_ff @(posedge clk) begin
        gain_high <= 22'(mixed) * 22'(shadow_gain[11:6]);
        gain_low <= low_full[21:6];
    end

    assign gain_sum = 23'(gain_high) + 23'(gain_low);

    always_ff @(posedge clk) begin
        scaled <= gain_sum[22:20] != 3'd0 ? 10'd1023 : gain_sum[19:10];
    end

    // stages 22 to 35
    logic [DELAY_STAGES-1:0][9:0] delay;

    always_ff @(posedge clk) begin
        delay <= {delay[DELAY_STAGES-2:0], scaled};
    end

    assign shadow = delay[DELAY_STAGES-1];

endmodule
