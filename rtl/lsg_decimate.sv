module lsg_decimate (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_mode,
    input  logic        frame_start,
    input  logic        in_valid,
    input  logic        in_sof,
    input  logic        in_eol,
    input  logic [9:0]  in_key,
    input  logic [11:0] width,
    input  logic [11:0] height,
    output logic        read_frame,
    output logic        key_valid,
    output logic [6:0]  read_columns,
    output logic [6:0]  read_rows,
    output logic        write_enable,
    output logic [1:0]  write_bank,
    output logic [7:0]  write_address,
    output logic [2:0]  write_byte,
    output logic [7:0]  write_data
);

    // the column sum is read at the fifth pixel of a group, after the previous
    // group's write has reached the macro and long before this group ends
    localparam logic [3:0] READ_PHASE = 4'd4;

    localparam int TRANSPORT_STAGES = 2;

    // pixel position. Bit 12 is set from pixel or line 4,096 onwards and stays set, so a longer line or frame never
    // wraps back into the raster.
    logic [12:0] x;
    logic [12:0] y;
    logic        last_eol;
    logic        first_line;
    logic [12:0] next_x;
    logic [12:0] next_y;

    always_comb begin
        next_x = x[12] ? x : x + 13'd1;
        next_y = y;
        if (in_sof) begin
            next_x = '0;
            next_y = '0;
        end else if (last_eol) begin
            next_x = '0;
            next_y = y[12] ? y : y + 13'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            x <= '0;
            y <= '0;
            last_eol <= 1'b0;
            first_line <= 1'b1;
        end else if (in_valid) begin
            x <= next_x;
            y <= next_y;
            last_eol <= in_eol;
            first_line <= next_y[3:0] == 4'd0;
        end
    end

    // sum over 16 pixels
    logic [13:0] group_sum;
    logic        group_end;

    always_ff @(posedge clk) begin
        if (in_valid) begin
            group_sum <= next_x[3:0] == 4'd0 ? 14'(in_key) : group_sum + 14'(in_key);
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            group_end <= 1'b0;
        end else begin
            group_end <= in_valid && next_x[3:0] == 4'd15;
        end
    end

    // group checks
    logic [7:0]  column;
    logic [7:0]  row;
    logic [3:0]  line;
    logic [11:0] last_line;
    logic        in_raster;
    logic        row_closes;
    logic        last_block;
    logic [10:0] key_index;

    assign column = x[11:4];
    assign row = y[11:4];
    assign line = y[3:0];
    assign last_line = height - 12'd1;
    assign in_raster = !x[12] && !y[12] && column < width[11:4] && y[11:0] < height;
    assign row_closes = line == 4'd15 || y[11:0] == last_line;
    assign last_block = column == width[11:4] - 8'd1 && row == last_line[11:4];
    assign key_index = 11'({row[7:1], 6'd0} - {row[7:1], 2'd0}) + 11'(column[7:1]);

    // column sum memory port
    logic        column_enable;
    logic        column_write;
    logic [7:0]  column_address;
    logic [15:0] column_read_data;
    logic [15:0] column_sum;
    logic        read_request;
    logic        write_request;

    assign read_request = in_valid && next_x[3:0] == READ_PHASE && next_y[3:0] != 4'd0;
    assign write_request = group_end && in_raster;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            column_enable <= 1'b0;
            column_write <= 1'b0;
        end else begin
            column_enable <= read_request || write_request;
            column_write <= write_request;
        end
    end

    always_ff @(posedge clk) begin
        if (group_end) begin
            column_address <= column;
        end else if (read_request) begin
            column_address <= next_x[11:4];
        end
    end

    // the macro output holds the last word read, so the register beside it
    // needs no enable and nothing sits between the two
    always_ff @(posedge clk) begin
        column_sum <= column_read_data;
    end

    // the first line of a block row writes its sum without reading, so no
    // earlier memory content reaches the key
    logic [16:0] total;
    logic [3:0]  total_line;
    logic        key_request;
    logic [1:0]  key_bank;
    logic [10:0] key_slot;
    logic        group_clk;

    lsg_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (group_end),
        .test_enable (scan_mode),
        .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
        total <= (first_line ? 17'd0 : 17'(column_sum)) + 17'(group_sum[13:2]);
        total_line <= line;
        key_bank <= {row[0], column[0]};
        key_slot <= key_index;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            key_request <= 1'b0;
        end else begin
            key_request <= group_end && in_raster && row_closes;
        end
    end

    lsg_sram_256x16 column_sums (
        .clk        (clk),
        .enable     (column_enable),
        .write      (column_write),
        .address    (column_address),
        .write_data (total[15:0]),
        .write_mask (16'hFFFF),
        .read_data  (column_read_data)
    );

    // line-count scale 2^20 / n for a block row of n lines
    logic [21:0] row_scale;

    always_comb begin
        case (total_line)
            4'd0:    row_scale = 22'd1048576;
            4'd1:    row_scale = 22'd524288;
            4'd2:    row_scale = 22'd349525;
            4'd3:    row_scale = 22'd262144;
            4'd4:    row_scale = 22'd209715;
            4'd5:    row_scale = 22'd174762;
            4'd6:    row_scale = 22'd149796;
            4'd7:    row_scale = 22'd131072;
            4'd8:    row_scale = 22'd116508;
            4'd9:    row_scale = 22'd104857;
            4'd10:   row_scale = 22'd95325;
            4'd11:   row_scale = 22'd87381;
            4'd12:   row_scale = 22'd80659;
            4'd13:   row_scale = 22'd74898;
            4'd14:   row_scale = 22'd69905;
            default: row_scale = 22'd65536;
        endcase
    end

    // scale multiply, two scale bits per cycle from the low end. block rows
    // close at most once per 16 pixels, so the 11 steps end before the next
    // group end replaces total and the key address.
    localparam logic [3:0] LAST_STEP = 4'd10;

    logic [3:0]  scale_step;
    logic        scale_busy;
    logic        scale_active;
    logic        scale_done;
    logic [1:0]  scale_digit;
    logic [16:0] accumulator;
    logic [18:0] step_sum;

    assign scale_active = key_request || scale_busy;
    assign scale_digit = row_scale[2*scale_step +: 2];
    assign step_sum = 19'(key_request ? 17'd0 : accumulator)
                    + (scale_digit[0] ? 19'(total) : 19'd0)
                    + (scale_digit[1] ? 19'({total, 1'b0}) : 19'd0);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            scale_step <= '0;
            scale_busy <= 1'b0;
            scale_done <= 1'b0;
        end else begin
            scale_done <= scale_active && scale_step == LAST_STEP;
            scale_busy <= scale_active && scale_step != LAST_STEP;
            if (scale_active) begin
                scale_step <= scale_step == LAST_STEP ? 4'd0 : scale_step + 4'd1;
            end
        end
    end

    logic scale_clk;

    lsg_clock_gate u_scale_gate (
        .clk         (clk),
        .enable      (scale_active),
        .test_enable (scan_mode),
        .gated_clk   (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
        accumulator <= step_sum[18:2];
    end

    // mean, clamped to 8 bits
    logic [7:0] mean;

    assign mean = accumulator[16:10] != 7'd0 ? 8'd255 : accumulator[9:2];

    // key write, carried to the key store over plain register stages
    logic [TRANSPORT_STAGES:0]       transport_enable;
    logic [TRANSPORT_STAGES:0]       transport_load;
    logic [TRANSPORT_STAGES:0][20:0] transport_in;
    logic [TRANSPORT_STAGES:0][20:0] transport_word;

    assign transport_load = {transport_enable[TRANSPORT_STAGES-1:0], scale_done};
    assign transport_in = {transport_word[TRANSPORT_STAGES-1:0], key_bank, key_slot, mean};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            transport_enable <= '0;
        end else begin
            transport_enable <= transport_load;
        end
    end

    // the key store takes a word only with write_enable, so each stage is
    // clocked only when a 1 enters the enable bit beside it
    for (genvar stage = 0; stage <= TRANSPORT_STAGES; stage++) begin : transport
        logic        stage_clk;
        logic [20:0] word;

        lsg_clock_gate u_gate (
            .clk         (clk),
            .enable      (transport_load[stage]),
            .test_enable (scan_mode),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            word <= transport_in[stage];
        end

        assign transport_word[stage] = word;
    end

    assign write_enable = transport_enable[TRANSPORT_STAGES];
    assign {write_bank, write_address, write_byte, write_data} = transport_word[TRANSPORT_STAGES];

    // frame swap. fill_complete is set when the last block's write is issued,
    // 15 cycles before it lands, which the 36 idle cycles between frames cover.
    // The key image size of the frame that ends goes with its store frame, since
    // a commit at the same frame start may enlarge RASTER beyond what it wrote.
    logic fill_complete;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_frame <= 1'b1;
            key_valid <= 1'b0;
            fill_complete <= 1'b0;
            read_columns <= '0;
            read_rows <= '0;
        end else if (frame_start) begin
            read_frame <= !read_frame;
            key_valid <= fill_complete;
            fill_complete <= 1'b0;
            read_columns <= width[10:4];
            read_rows <= 7'((height + 12'd15) >> 4);
        end else if (group_end && in_raster && row_closes && last_block) begin
            fill_complete <= 1'b1;
        end
    end

endmodule
