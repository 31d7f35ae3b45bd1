module lsg_shade (
    input  logic        clk,
    input  logic [9:0]  in_red,
    input  logic [9:0]  in_green,
    input  logic [9:0]  in_blue,
    input  logic [9:0]  diffuse,
    input  logic [9:0]  specular,
    input  logic [10:0] ambient,
    input  logic [10:0] diffuse_gain,
    input  logic [10:0] specular_gain,
    output logic [9:0]  lit_red,
    output logic [9:0]  lit_green,
    output logic [9:0]  lit_blue
);

    localparam int GAIN_WIDTH = 22;
    localparam int TERM_WIDTH = 21;
    localparam int LIT_WIDTH = 23;

    // reserved stage, 30

    logic [2:0][9:0] video_30;
    logic [9:0]      diffuse_30;
    logic [9:0]      specular_30;

    always_ff @(posedge clk) begin
        video_30 <= {in_red, in_green, in_blue};
        diffuse_30 <= diffuse;
        specular_30 <= specular;
    end

    // gain products in carry-save form, stage 31
    // the diffuse product carries the ambient level as a row of its own, weighted 2^10

    logic [10:0][GAIN_WIDTH-1:0] gain_rows;
    logic [9:0][TERM_WIDTH-1:0]  term_rows;
    logic [GAIN_WIDTH-1:0]       gain_sum;
    logic [GAIN_WIDTH-1:0]       gain_carry;
    logic [TERM_WIDTH-1:0]       term_sum;
    logic [TERM_WIDTH-1:0]       term_carry;
    logic [GAIN_WIDTH-1:0]       gain_sum_31;
    logic [GAIN_WIDTH-1:0]       gain_carry_31;
    logic [TERM_WIDTH-1:0]       term_sum_31;
    logic [TERM_WIDTH-1:0]       term_carry_31;
    logic [2:0][9:0]             video_31;

    for (genvar step = 0; step < 10; step++) begin : gain_term
        assign gain_rows[step] = diffuse_30[step] ? GAIN_WIDTH'(diffuse_gain) << step : '0;
        assign term_rows[step] = specular_30[step] ? TERM_WIDTH'(specular_gain) << step : '0;
    end

    assign gain_rows[10] = GAIN_WIDTH'(ambient) << 10;

    lsg_normal_compress #(.ROWS(11), .WIDTH(GAIN_WIDTH)) gain_tree (
        .rows  (gain_rows),
        .sum   (gain_sum),
        .carry (gain_carry)
    );

    lsg_normal_compress #(.ROWS(10), .WIDTH(TERM_WIDTH)) term_tree (
        .rows  (term_rows),
        .sum   (term_sum),
        .carry (term_carry)
    );

    always_ff @(posedge clk) begin
        gain_sum_31 <= gain_sum;
        gain_carry_31 <= gain_carry;
        term_sum_31 <= term_sum;
        term_carry_31 <= term_carry;
        video_31 <= video_30;
    end

    // gain and specular term, stage 32

    logic [GAIN_WIDTH-1:0] gain_total;
    logic [TERM_WIDTH-1:0] term_total;
    logic [11:0]           gain_32;
    logic [10:0]           term_32;
    logic [2:0][9:0]       video_32;

    assign gain_total = gain_sum_31 + gain_carry_31;
    assign term_total = term_sum_31 + term_carry_31;

    always_ff @(posedge clk) begin
        gain_32 <= gain_total[GAIN_WIDTH-1:10];
        term_32 <= term_total[TERM_WIDTH-1:10];
        video_32 <= video_31;
    end

    // channel products plus the specular term weighted 2^10, stage 33

    logic [2:0][LIT_WIDTH-1:0] lit_sum_33;
    logic [2:0][LIT_WIDTH-1:0] lit_carry_33;

    for (genvar channel = 0; channel < 3; channel++) begin : channel_product
        logic [10:0][LIT_WIDTH-1:0] rows;
        logic [LIT_WIDTH-1:0]       sum;
        logic [LIT_WIDTH-1:0]       carry;

        for (genvar step = 0; step < 10; step++) begin : term
            assign rows[step] = video_32[channel][step] ? LIT_WIDTH'(gain_32) << step : '0;
        end

        assign rows[10] = LIT_WIDTH'(term_32) << 10;

        lsg_normal_compress #(.ROWS(11), .WIDTH(LIT_WIDTH)) tree (
            .rows  (rows),
            .sum   (sum),
            .carry (carry)
        );

        always_ff @(posedge clk) begin
            lit_sum_33[channel] <= sum;
            lit_carry_33[channel] <= carry;
        end
    end

    // carry out of the low ten bits, stage 34

    logic [2:0][LIT_WIDTH-11:0] high_sum_34;
    logic [2:0][LIT_WIDTH-11:0] high_carry_34;
    logic [2:0]                 low_34;

    for (genvar channel = 0; channel < 3; channel++) begin : channel_low
        logic [10:0] low;

        assign low = {1'b0, lit_sum_33[channel][9:0]} + {1'b0, lit_carry_33[channel][9:0]};

        always_ff @(posedge clk) begin
            high_sum_34[channel] <= lit_sum_33[channel][LIT_WIDTH-1:10];
            high_carry_34[channel] <= lit_carry_33[channel][LIT_WIDTH-1:10];
            low_34[channel] <= low[10];
        end
    end

    // saturate to ten bits, stage 35

    logic [2:0][9:0] lit_35;

    for (genvar channel = 0; channel < 3; channel++) begin : channel_saturate
        logic [LIT_WIDTH-11:0] level;

        assign level = high_sum_34[channel] + high_carry_34[channel] + (LIT_WIDTH-10)'(low_34[channel]);

        always_ff @(posedge clk) begin
            lit_35[channel] <= |level[LIT_WIDTH-11:10] ? 10'd1023 : level[9:0];
        end
    end

    assign lit_red = lit_35[2];
    assign lit_green = lit_35[1];
    assign lit_blue = lit_35[0];

endmodule
