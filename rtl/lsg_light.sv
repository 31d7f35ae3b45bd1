module lsg_light #(
    parameter int NORMAL_BITS = 10
) (
    input  logic                               clk,
    input  logic                               reset_n,
    input  logic                               scan_mode,
    input  logic                               core_ready,
    input  logic                               in_valid,
    input  logic signed [2:0][NORMAL_BITS-1:0] normal,
    input  logic        [2:0][15:0]            light,
    input  logic        [2:0][15:0]            half,
    input  lsg_pkg::memory_request_t           memory_request,
    output logic                               memory_ack,
    output logic        [15:0]                 memory_read_data,
    output logic        [9:0]                  diffuse,
    output logic        [9:0]                  specular
);

    localparam int DOT_WIDTH = NORMAL_BITS + 17;
    localparam int DIFFUSE_SHIFT = NORMAL_BITS + 3;
    localparam int INDEX_SHIFT = NORMAL_BITS + 5;

    logic valid_25;
    logic valid_26;
    logic valid_27;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid_25 <= 1'b0;
            valid_26 <= 1'b0;
            valid_27 <= 1'b0;
        end
        else begin
            valid_25 <= in_valid;
            valid_26 <= valid_25;
            valid_27 <= valid_26;
        end
    end

    // dot products in carry-save form, stage 25

    logic [DOT_WIDTH-1:0] light_sum;
    logic [DOT_WIDTH-1:0] light_carry;
    logic [DOT_WIDTH-1:0] half_sum;
    logic [DOT_WIDTH-1:0] half_carry;
    logic [DOT_WIDTH-1:0] light_sum_25;
    logic [DOT_WIDTH-1:0] light_carry_25;
    logic [DOT_WIDTH-1:0] half_sum_25;
    logic [DOT_WIDTH-1:0] half_carry_25;

    lsg_light_dot #(.NORMAL_BITS(NORMAL_BITS), .WIDTH(DOT_WIDTH)) light_dot (
        .normal (normal),
        .vector (light),
        .sum    (light_sum),
        .carry  (light_carry)
    );

    lsg_light_dot #(.NORMAL_BITS(NORMAL_BITS), .WIDTH(DOT_WIDTH)) half_dot (
        .normal (normal),
        .vector (half),
        .sum    (half_sum),
        .carry  (half_carry)
    );

    always_ff @(posedge clk) begin
        light_sum_25 <= light_sum;
        light_carry_25 <= light_carry;
        half_sum_25 <= half_sum;
        half_carry_25 <= half_carry;
    end

    // carries out of the bits below the shifts, stage 26

    logic [DIFFUSE_SHIFT:0]                 light_low;
    logic [INDEX_SHIFT:0]                   half_low;
    logic [DOT_WIDTH-DIFFUSE_SHIFT-1:0]     light_sum_26;
    logic [DOT_WIDTH-DIFFUSE_SHIFT-1:0]     light_carry_26;
    logic                                   light_low_26;
    logic [DOT_WIDTH-INDEX_SHIFT-1:0]       half_sum_26;
    logic [DOT_WIDTH-INDEX_SHIFT-1:0]       half_carry_26;
    logic                                   half_low_26;

    assign light_low = {1'b0, light_sum_25[DIFFUSE_SHIFT-1:0]} + {1'b0, light_carry_25[DIFFUSE_SHIFT-1:0]};
    assign half_low = {1'b0, half_sum_25[INDEX_SHIFT-1:0]} + {1'b0, half_carry_25[INDEX_SHIFT-1:0]};

    always_ff @(posedge clk) begin
        light_sum_26 <= light_sum_25[DOT_WIDTH-1:DIFFUSE_SHIFT];
        light_carry_26 <= light_carry_25[DOT_WIDTH-1:DIFFUSE_SHIFT];
        light_low_26 <= light_low[DIFFUSE_SHIFT];
        half_sum_26 <= half_sum_25[DOT_WIDTH-1:INDEX_SHIFT];
        half_carry_26 <= half_carry_25[DOT_WIDTH-1:INDEX_SHIFT];
        half_low_26 <= half_low[INDEX_SHIFT];
    end

    // shifted dot products clamped to the diffuse range and the table index, stage 27

    logic [DOT_WIDTH-DIFFUSE_SHIFT-1:0] light_shifted;
    logic [DOT_WIDTH-INDEX_SHIFT-1:0]   half_shifted;
    logic [9:0]                         diffuse_27;
    logic [7:0]                         index_27;
    logic [9:0]                         diffuse_28;

    assign light_shifted = light_sum_26 + light_carry_26 + (DOT_WIDTH-DIFFUSE_SHIFT)'(light_low_26);
    assign half_shifted = half_sum_26 + half_carry_26 + (DOT_WIDTH-INDEX_SHIFT)'(half_low_26);

    always_ff @(posedge clk) begin
        if (light_shifted[DOT_WIDTH-DIFFUSE_SHIFT-1]) begin
            diffuse_27 <= '0;
        end
        else if (|light_shifted[DOT_WIDTH-DIFFUSE_SHIFT-2:10]) begin
            diffuse_27 <= '1;
        end
        else begin
            diffuse_27 <= light_shifted[9:0];
        end

        if (half_shifted[DOT_WIDTH-INDEX_SHIFT-1]) begin
            index_27 <= '0;
        end
        else if (|half_shifted[DOT_WIDTH-INDEX_SHIFT-2:8]) begin
            index_27 <= '1;
        end
        else begin
            index_27 <= half_shifted[7:0];
        end

        diffuse_28 <= diffuse_27;
        diffuse <= diffuse_28;
    end

    // falloff table, read by the index of stage 27, bus access in cycles without a pixel

    logic        serve;
    logic        table_write;
    logic        table_enable;
    logic [7:0]  table_address;
    logic [15:0] table_data;
    logic [15:0] entry;
    logic        read_pending;
    logic        read_first;
    logic [15:0] read_hold;
    logic        pixel_last;
    logic [7:0]  pixel_last_index;
    logic        pixel_repeat;
    logic        table_read;

    assign serve = reset_n & core_ready & memory_request.request & memory_request.table_select & ~memory_ack & ~read_pending & ~valid_27;
    assign table_write = serve & memory_request.write;

    // a pixel with the index of the last pixel read skips the read, as in the normal unit
    assign pixel_repeat = pixel_last & (pixel_last_index == index_27);
    assign table_enable = (valid_27 & ~pixel_repeat) | serve;
    assign table_address = valid_27 ? index_27 : memory_request.address;

    lsg_sram_256x16 falloff (
        .clk        (clk),
        .enable     (table_enable),
        .write      (table_write),
        .address    (table_address),
        .write_data (memory_request.data[15:0]),
        .write_mask (memory_request.mask[15:0]),
        .read_data  (table_data)
    );

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_pending <= 1'b0;
            read_first <= 1'b0;
            pixel_last <= 1'b0;
            // an access done just before the reset keeps its ack, so the bus side answers it OKAY
            memory_ack <= memory_ack & memory_request.request;
        end
        else begin
            read_pending <= serve & ~memory_request.write;
            read_first <= read_pending;
            memory_ack <= memory_request.request & (memory_ack | table_write | read_pending);
            if (table_enable) begin
                pixel_last <= valid_27;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (table_enable) begin
            pixel_last_index <= index_27;
        end
        table_read <= table_enable & ~table_write;
    end

    // read data registered at the macro, stage 29, clocked only in the cycle after a read
    logic entry_clk;
    logic hold_clk;

    lsg_clock_gate entry_gate (
        .clk         (clk),
        .enable      (table_read),
        .test_enable (scan_mode),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        entry <= table_data;
    end

    // a pixel read can overwrite the macro register while ack is high, so the bus word is held one cycle later
    lsg_clock_gate hold_gate (
        .clk         (clk),
        .enable      (read_first),
        .test_enable (scan_mode),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        read_hold <= entry;
    end

    assign memory_read_data = read_first ? entry : read_hold;
    assign specular = entry[9:0];

endmodule
