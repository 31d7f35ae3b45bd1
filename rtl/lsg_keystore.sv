module lsg_keystore (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_mode,
    input  logic             read_frame,
    input  logic             read_enable,
    input  logic [3:0][7:0]  read_address,
    output logic [3:0][63:0] read_data,
    input  logic             write_enable,
    input  logic [1:0]       write_bank,
    input  logic [7:0]       write_address,
    input  logic [2:0]       write_byte,
    input  logic [7:0]       write_data
);

    // macro controls
    logic [1:0][3:0]       macro_enable;
    logic [1:0][3:0]       macro_write;
    logic [1:0][3:0][7:0]  macro_address;
    logic [1:0][3:0][63:0] macro_read_data;
    logic [63:0]           lane_data;
    logic [63:0]           lane_mask;

    // last read of the read frame. A read at the address of the bank's last read is skipped, since the macro output
    // holds while A_MEN is low. The frame being read takes no write, so only the core reset and a swap of the frames
    // (every frame start, which is also the only edge where KEY_VALID changes) clear read_last. A read in the cycle of
    // the swap itself is never skipped, because read_last still holds the old frame's state then.
    logic            read_last;
    logic [3:0][7:0] read_last_address;
    logic            frame_before;
    logic [3:0]      bank_read;

    for (genvar bank = 0; bank < 4; bank++) begin : read_skip
        assign bank_read[bank] = read_enable && !(read_last && read_frame == frame_before && read_last_address[bank] == read_address[bank]);
    end

    always_ff @(posedge clk) begin
        frame_before <= read_frame;
        if (!reset_n || read_frame != frame_before) begin
            read_last <= 1'b0;
        end else if (read_enable) begin
            read_last <= 1'b1;
        end
    end

    // addresses of the last reads, clocked only when a bank is read
    logic last_clk;

    lsg_clock_gate last_gate (
        .clk         (clk),
        .enable      (|bank_read),
        .test_enable (scan_mode),
        .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (bank_read[bank]) begin
                read_last_address[bank] <= read_address[bank];
            end
        end
    end

    for (genvar frame = 0; frame < 2; frame++) begin : frame_controls
        for (genvar bank = 0; bank < 4; bank++) begin : bank_controls
            assign macro_write[frame][bank] = read_frame != 1'(frame) && write_enable && write_bank == 2'(bank);
            assign macro_enable[frame][bank] = read_frame == 1'(frame) ? bank_read[bank] : macro_write[frame][bank];
            assign macro_address[frame][bank] = read_frame == 1'(frame) ? read_address[bank] : write_address;
        end
    end

    for (genvar lane = 0; lane < 8; lane++) begin : lanes
        assign lane_data[8*lane +: 8] = write_data;
        assign lane_mask[8*lane +: 8] = {8{write_byte == 3'(lane)}};
    end

    lsg_sram_256x64 frame0_bank0 (
        .clk        (clk),
        .enable     (macro_enable[0][0]),
        .write      (macro_write[0][0]),
        .address    (macro_address[0][0]),
        .write_data (lane_data),
        .write_mask (lane_mask),
        .read_data  (macro_read_data[0][0])
    );

    lsg_sram_256x64 frame0_bank1 (
        .clk        (clk),
        .enable     (macro_enable[0][1]),
        .write      (macro_write[0][1]),
        .address    (macro_address[0][1]),
        .write_data (lane_data),
        .write_mask (lane_mask),
        .read_data  (macro_read_data[0][1])
    );

    lsg_sram_256x64 frame0_bank2 (
        .clk        (clk),
        .enable     (macro_enable[0][2]),
        .write      (macro_write[0][2]),
        .address    (macro_address[0][2]),
        .write_data (lane_data),
        .write_mask (lane_mask),
        .read_data  (macro_read_data[0][2])
    );

    lsg_sram_256x64 frame0_bank3 (
        .clk        (clk),
        .enable     (macro_enable[0][3]),
        .write      (macro_write[0][3]),
        .address    (macro_address[0][3]),
        .write_data (lane_data),
        .write_mask (lane_mask),
        .read_data  (macro_read_data[0][3])
    );

    lsg_sram_256x64 frame1_bank0 (
        .clk        (clk),
        .enable     (macro_enable[1][0]),
        .write      (macro_write[1][0]),
        .address    (macro_address[1][0]),
        .write_data (lane_data),
        .write_mask (lane_mask),
        .read_data  (macro_read_data[1][0])
    );

    lsg_sram_256x64 frame1_bank1 (
        .clk        (clk),
        .enable     (macro_enable[1][1]),
        .write      (macro_write[1][1]),
        .address    (macro_address[1][1]),
        .write_data (lane_data),
        .write_mask (lane_mask),
        .read_data  (macro_read_data[1][1])
    );

    lsg_sram_256x64 frame1_bank2 (
        .clk        (clk),
        .enable     (macro_enable[1][2]),
        .write      (macro_write[1][2]),
        .address    (macro_address[1][2]),
        .write_data (lane_data),
        .write_mask (lane_mask),
        .read_data  (macro_read_data[1][2])
    );

    lsg_sram_256x64 frame1_bank3 (
        .clk        (clk),
        .enable     (macro_enable[1][3]),
        .write      (macro_write[1][3]),
        .address    (macro_address[1][3]),
        .write_data (lane_data),
        .write_mask (lane_mask),
        .read_data  (macro_read_data[1][3])
    );

    // read data registers at the macros, clocked only after a read of their macro
    logic [1:0][3:0]       macro_was_read;
    logic [1:0][3:0][63:0] held_data;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            macro_was_read <= '0;
        end else begin
            macro_was_read <= {bank_read & {4{read_frame}}, bank_read & {4{!read_frame}}};
        end
    end

    for (genvar frame = 0; frame < 2; frame++) begin : frame_registers
        for (genvar bank = 0; bank < 4; bank++) begin : bank_registers
            logic        gated_clk;
            logic [63:0] held;

            lsg_clock_gate gate (
                .clk         (clk),
                .enable      (macro_was_read[frame][bank]),
                .test_enable (scan_mode),
                .gated_clk   (gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                held <= macro_read_data[frame][bank];
            end

            assign held_data[frame][bank] = held;
        end
    end

    // frame select. read_data follows read_address by two edges and is
    // registered by the reader after its byte select.
    for (genvar bank = 0; bank < 4; bank++) begin : frame_select
        assign read_data[bank] = read_frame ? held_data[1][bank] : held_data[0][bank];
    end

endmodule
