package lsg_pkg;

    typedef struct packed {
        logic [11:0]       width;
        logic [11:0]       height;
        logic [5:0]        mesh_last_column;
        logic [4:0]        mesh_last_row;
        logic [8:0][31:0]  light_plane;
        logic [8:0][31:0]  shadow_plane;
        logic [2:0][15:0]  light;
        logic [2:0][15:0]  half;
        logic [10:0]       ambient;
        logic [10:0]       diffuse;
        logic [10:0]       specular;
        logic [11:0]       shadow_gain;
    } settings_t;

    // plane coefficients in register order: index 0 is A, 8 is I
    localparam int PLANE_A = 0;
    localparam int PLANE_B = 1;
    localparam int PLANE_C = 2;
    localparam int PLANE_D = 3;
    localparam int PLANE_E = 4;
    localparam int PLANE_F = 5;
    localparam int PLANE_G = 6;
    localparam int PLANE_H = 7;
    localparam int PLANE_I = 8;

    // fields in declaration order
    localparam settings_t SETTINGS_RESET = {
        12'd1920,
        12'd1080,
        6'd0,
        5'd0,
        {32'd1, 256'd0},
        {32'd1, 256'd0},
        {16'd16384, 16'd0, 16'd0},
        {16'd16384, 16'd0, 16'd0},
        11'd1024,
        11'd0,
        11'd0,
        12'd1024
    };

    // request from the bus side to a pipeline memory
    typedef struct packed {
        logic        request;
        logic        write;
        logic        table_select;
        logic [1:0]  bank;
        logic [7:0]  address;
        logic [47:0] data;
        logic [47:0] mask;
    } memory_request_t;

endpackage
