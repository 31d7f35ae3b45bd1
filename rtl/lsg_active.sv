module lsg_active (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               scan_mode,
    input  logic               frame_start,
    input  lsg_pkg::settings_t pending,
    input  logic               commit_request,
    input  logic               memory_request,
    output lsg_pkg::settings_t active,
    output logic               commit_ack,
    output logic               core_ready
);

    import lsg_pkg::*;

    logic copy;
    logic load;
    logic ready;
    logic copied;
    logic copied_before;

    // core_ready is left out, so an armed commit is still copied at a sof in the first cycles after rst_n,
    // while a request from before the reset is being dropped. frame_start is already low in reset.
    assign copy = frame_start & commit_request & ~copied;
    assign load = copy | ~reset_n;

    // commit handshake and memory readiness
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            copied <= 1'b0;
            copied_before <= 1'b0;
            ready <= 1'b0;
        end else begin
            if (copy) begin
                copied <= 1'b1;
            end else if (!commit_request) begin
                copied <= 1'b0;
            end
            copied_before <= copied;
            if (!memory_request) begin
                ready <= 1'b1;
            end
        end
    end

    // A copy on the edge where the reset takes effect is undone on the next one, so its acknowledge is hidden
    // from the bus side, which keeps the commit armed on either aclk phase. One made an edge earlier is shown
    // for two clk cycles and is always seen.
    assign commit_ack = copied & (reset_n | copied_before);

    // low from the first cycle of reset, so a unit never serves on the edge that resets it
    assign core_ready = ready & reset_n;

    // active settings in four clock-gated banks, loaded on a copy or in reset
    logic light_plane_clk;
    logic shadow_plane_clk;
    logic shading_clk;
    logic frame_clk;

    lsg_clock_gate u_light_plane_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_mode),
        .gated_clk   (light_plane_clk)
    );

    lsg_clock_gate u_shadow_plane_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_mode),
        .gated_clk   (shadow_plane_clk)
    );

    lsg_clock_gate u_shading_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_mode),
        .gated_clk   (shading_clk)
    );

    lsg_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_mode),
        .gated_clk   (frame_clk)
    );

    // a net rather than the parameter, because Icarus cannot select fields of a parameter
    settings_t defaults;

    assign defaults = SETTINGS_RESET;

    logic [8:0][31:0] light_plane;
    logic [8:0][31:0] shadow_plane;
    logic [2:0][15:0] light;
    logic [2:0][15:0] half;
    logic [10:0]      ambient;
    logic [10:0]      diffuse;
    logic [10:0]      specular;
    logic [11:0]      width;
    logic [11:0]      height;
    logic [5:0]       mesh_last_column;
    logic [4:0]       mesh_last_row;
    logic [11:0]      shadow_gain;

    always_ff @(posedge light_plane_clk) begin
        if (!reset_n) begin
            light_plane <= defaults.light_plane;
        end else begin
            light_plane <= pending.light_plane;
        end
    end

    always_ff @(posedge shadow_plane_clk) begin
        if (!reset_n) begin
            shadow_plane <= defaults.shadow_plane;
        end else begin
            shadow_plane <= pending.shadow_plane;
        end
    end

    always_ff @(posedge shading_clk) begin
        if (!reset_n) begin
            light <= defaults.light;
            half <= defaults.half;
            ambient <= defaults.ambient;
            diffuse <= defaults.diffuse;
            specular <= defaults.specular;
        end else begin
            light <= pending.light;
            half <= pending.half;
            ambient <= pending.ambient;
            diffuse <= pending.diffuse;
            specular <= pending.specular;
        end
    end

    always_ff @(posedge frame_clk) begin
        if (!reset_n) begin
            width <= defaults.width;
            height <= defaults.height;
            mesh_last_column <= defaults.mesh_last_column;
            mesh_last_row <= defaults.mesh_last_row;
            shadow_gain <= defaults.shadow_gain;
        end else begin
            width <= pending.width;
            height <= pending.height;
            mesh_last_column <= pending.mesh_last_column;
            mesh_last_row <= pending.mesh_last_row;
            shadow_gain <= pending.shadow_gain;
        end
    end

    always_comb begin
        active.width = width;
        active.height = height;
        active.mesh_last_column = mesh_last_column;
        active.mesh_last_row = mesh_last_row;
        active.light_plane = light_plane;
        active.shadow_plane = shadow_plane;
        active.light = light;
        active.half = half;
        active.ambient = ambient;
        active.diffuse = diffuse;
        active.specular = specular;
        active.shadow_gain = shadow_gain;
    end

endmodule
