module lsg #(
    parameter int NORMAL_BITS = 9
) (
    // video in, west edge
    input  logic        vin_valid,
    input  logic        vin_sof,
    input  logic        vin_eol,
    input  logic [9:0]  vin_r,
    input  logic [9:0]  vin_g,
    input  logic [9:0]  vin_b,
    input  logic [9:0]  vin_key,

    // video out, east edge
    output logic        vout_valid,
    output logic        vout_sof,
    output logic        vout_eol,
    output logic [9:0]  vout_r,
    output logic [9:0]  vout_g,
    output logic [9:0]  vout_b,
    output logic [9:0]  vout_key,
    output logic [9:0]  vout_shadow,

    // register bus, north edge
    input  logic [13:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [13:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    // clocks and resets
    input  logic        clk,
    input  logic        aclk,
    input  logic        rst_n,
    input  logic        aresetn,

    // test
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    import lsg_pkg::*;

    // resets

    logic core_reset_n;
    logic bus_reset_n;

    lsg_reset_sync u_core_reset (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (core_reset_n)
    );

    lsg_reset_sync u_bus_reset (
        .clk         (aclk),
        .reset_n_in  (aresetn),
        .scan_mode   (scan_mode),
        .reset_n_out (bus_reset_n)
    );

    // input registers, stage 1

    logic       frame_start;
    logic       in_frame;
    logic       in_valid;
    logic       in_sof;
    logic       in_eol;
    logic [9:0] in_red;
    logic [9:0] in_green;
    logic [9:0] in_blue;
    logic [9:0] in_key;

    assign frame_start = vin_valid & vin_sof & core_reset_n;

    // pixels after a reset wait for the next frame start
    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            in_frame <= 1'b0;
            in_valid <= 1'b0;
            in_sof <= 1'b0;
            in_eol <= 1'b0;
        end else begin
            in_frame <= in_frame | frame_start;
            in_valid <= vin_valid & (vin_sof | in_frame);
            in_sof <= frame_start;
            in_eol <= vin_valid & vin_eol & (vin_sof | in_frame);
        end
    end

    always_ff @(posedge clk) begin
        in_red <= vin_r;
        in_green <= vin_g;
        in_blue <= vin_b;
        in_key <= vin_key;
    end

    // settings

    settings_t       pending;
    settings_t       active;
    logic            commit_request;
    logic            commit_ack;
    logic            core_ready;
    logic            key_valid;
    memory_request_t memory_request;
    logic            memory_ack;
    logic [47:0]     memory_read_data;
    logic            normal_ack;
    logic [47:0]     normal_read_data;
    logic            table_ack;
    logic [15:0]     table_read_data;

    lsg_regs u_regs (
        .aclk             (aclk),
        .reset_n          (bus_reset_n),
        .scan_mode        (scan_mode),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .pending          (pending),
        .commit_request   (commit_request),
        .commit_ack       (commit_ack),
        .core_ready       (core_ready),
        .key_valid        (key_valid),
        .memory_request   (memory_request),
        .memory_ack       (memory_ack),
        .memory_read_data (memory_read_data)
    );

    lsg_active u_active (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .scan_mode      (scan_mode),
        .frame_start    (frame_start),
        .pending        (pending),
        .commit_request (commit_request),
        .memory_request (memory_request.request),
        .active         (active),
        .commit_ack     (commit_ack),
        .core_ready     (core_ready)
    );

    assign memory_ack = normal_ack | table_ack;
    assign memory_read_data = memory_request.table_select ? {32'd0, table_read_data} : normal_read_data;

    // markers and video delay

    logic [2:0]  markers_1;
    logic [2:0]  markers_12;
    logic [2:0]  markers_24;
    logic [2:0]  markers_35;
    logic [29:0] video_29;
    logic [9:0]  key_35;

    assign markers_1 = {in_valid, in_sof, in_eol};

    lsg_delay #(.WIDTH(3), .DEPTH(11), .CLEAR(1'b1)) u_markers_12 (
        .clk      (clk),
        .reset_n  (core_reset_n),
        .in_data  (markers_1),
        .out_data (markers_12)
    );

    lsg_delay #(.WIDTH(3), .DEPTH(12), .CLEAR(1'b1)) u_markers_24 (
        .clk      (clk),
        .reset_n  (core_reset_n),
        .in_data  (markers_12),
        .out_data (markers_24)
    );

    lsg_delay #(.WIDTH(3), .DEPTH(11), .CLEAR(1'b1)) u_markers_35 (
        .clk      (clk),
        .reset_n  (core_reset_n),
        .in_data  (markers_24),
        .out_data (markers_35)
    );

    lsg_delay #(.WIDTH(30), .DEPTH(28)) u_video (
        .clk      (clk),
        .reset_n  (core_reset_n),
        .in_data  ({in_red, in_green, in_blue}),
        .out_data (video_29)
    );

    lsg_delay #(.WIDTH(10), .DEPTH(34)) u_key (
        .clk      (clk),
        .reset_n  (core_reset_n),
        .in_data  (in_key),
        .out_data (key_35)
    );

    // plane units

    logic [6:0]  key_columns;
    logic [6:0]  key_rows;
    logic [6:0]  read_columns;
    logic [6:0]  read_rows;
    logic [14:0] light_u;
    logic [14:0] light_v;
    logic        light_outside;
    logic [14:0] shadow_u;
    logic [14:0] shadow_v;
    logic        shadow_outside;

    assign key_columns = active.width[10:4];
    assign key_rows = 7'((active.height + 12'd15) >> 4);

    lsg_plane u_light_plane (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .scan_mode    (scan_mode),
        .in_valid     (in_valid),
        .in_sof       (in_sof),
        .in_eol       (in_eol),
        .coefficients (active.light_plane),
        .last_column  ({1'b0, active.mesh_last_column}),
        .last_row     ({2'b0, active.mesh_last_row}),
        .position_u   (light_u),
        .position_v   (light_v),
        .outside      (light_outside)
    );

    lsg_plane u_shadow_plane (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .scan_mode    (scan_mode),
        .in_valid     (in_valid),
        .in_sof       (in_sof),
        .in_eol       (in_eol),
        .coefficients (active.shadow_plane),
        .last_column  (key_columns - 7'd1),
        .last_row     (key_rows - 7'd1),
        .position_u   (shadow_u),
        .position_v   (shadow_v),
        .outside      (shadow_outside)
    );

    // lighting path

    logic signed [2:0][NORMAL_BITS-1:0] normal;
    logic [9:0] diffuse;
    logic [9:0] specular;
    logic [9:0] lit_red;
    logic [9:0] lit_green;
    logic [9:0] lit_blue;

    lsg_normal #(.NORMAL_BITS(NORMAL_BITS)) u_normal (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .scan_mode        (scan_mode),
        .core_ready       (core_ready),
        .in_valid         (markers_12[2]),
        .position_u       (light_u),
        .position_v       (light_v),
        .mesh_last_column (active.mesh_last_column),
        .mesh_last_row    (active.mesh_last_row),
        .memory_request   (memory_request),
        .memory_ack       (normal_ack),
        .memory_read_data (normal_read_data),
        .normal           (normal)
    );

    lsg_light #(.NORMAL_BITS(NORMAL_BITS)) u_light (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .scan_mode        (scan_mode),
        .core_ready       (core_ready),
        .in_valid         (markers_24[2]),
        .normal           (normal),
        .light            (active.light),
        .half             (active.half),
        .memory_request   (memory_request),
        .memory_ack       (table_ack),
        .memory_read_data (table_read_data),
        .diffuse          (diffuse),
        .specular         (specular)
    );

    lsg_shade u_shade (
        .clk           (clk),
        .in_red        (video_29[29:20]),
        .in_green      (video_29[19:10]),
        .in_blue       (video_29[9:0]),
        .diffuse       (diffuse),
        .specular      (specular),
        .ambient       (active.ambient),
        .diffuse_gain  (active.diffuse),
        .specular_gain (active.specular),
        .lit_red       (lit_red),
        .lit_green     (lit_green),
        .lit_blue      (lit_blue)
    );

    // shadow path

    logic             read_frame;
    logic             store_read_enable;
    logic [3:0][7:0]  store_read_address;
    logic [3:0][63:0] store_read_data;
    logic             store_write_enable;
    logic [1:0]       store_write_bank;
    logic [7:0]       store_write_address;
    logic [2:0]       store_write_byte;
    logic [7:0]       store_write_data;
    logic [9:0]       shadow;

    lsg_decimate u_decimate (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_mode     (scan_mode),
        .frame_start   (frame_start),
        .in_valid      (in_valid),
        .in_sof        (in_sof),
        .in_eol        (in_eol),
        .in_key        (in_key),
        .width         (active.width),
        .height        (active.height),
        .read_frame    (read_frame),
        .key_valid     (key_valid),
        .read_columns  (read_columns),
        .read_rows     (read_rows),
        .write_enable  (store_write_enable),
        .write_bank    (store_write_bank),
        .write_address (store_write_address),
        .write_byte    (store_write_byte),
        .write_data    (store_write_data)
    );

    lsg_keystore u_keystore (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_mode     (scan_mode),
        .read_frame    (read_frame),
        .read_enable   (store_read_enable),
        .read_address  (store_read_address),
        .read_data     (store_read_data),
        .write_enable  (store_write_enable),
        .write_bank    (store_write_bank),
        .write_address (store_write_address),
        .write_byte    (store_write_byte),
        .write_data    (store_write_data)
    );

    lsg_shadow u_shadow (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .in_valid     (markers_12[2]),
        .position_u   (shadow_u),
        .position_v   (shadow_v),
        .outside      (shadow_outside),
        .key_valid    (key_valid),
        .key_columns  (key_columns),
        .key_rows     (key_rows),
        .read_columns (read_columns),
        .read_rows    (read_rows),
        .shadow_gain  (active.shadow_gain),
        .read_enable  (store_read_enable),
        .read_address (store_read_address),
        .read_data    (store_read_data),
        .shadow       (shadow)
    );

    // output registers, stage 36

    logic valid_35;

    assign valid_35 = markers_35[2];

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            vout_valid <= 1'b0;
            vout_sof <= 1'b0;
            vout_eol <= 1'b0;
            vout_r <= '0;
            vout_g <= '0;
            vout_b <= '0;
            vout_key <= '0;
            vout_shadow <= '0;
        end else begin
            vout_valid <= valid_35;
            vout_sof <= valid_35 & markers_35[1];
            vout_eol <= valid_35 & markers_35[0];
            vout_r <= valid_35 ? lit_red : '0;
            vout_g <= valid_35 ? lit_green : '0;
            vout_b <= valid_35 ? lit_blue : '0;
            vout_key <= valid_35 ? key_35 : '0;
            vout_shadow <= valid_35 ? shadow : '0;
        end
    end

    // chains are stitched in the layout flow
    assign scan_out = '0;

endmodule
