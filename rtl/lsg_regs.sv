module lsg_regs (
    input  logic                     aclk,
    input  logic                     reset_n,
    input  logic                     scan_mode,

    input  logic [13:0]              s_axi_awaddr,
    input  logic                     s_axi_awvalid,
    output logic                     s_axi_awready,
    input  logic [31:0]              s_axi_wdata,
    input  logic [3:0]               s_axi_wstrb,
    input  logic                     s_axi_wvalid,
    output logic                     s_axi_wready,
    output logic [1:0]               s_axi_bresp,
    output logic                     s_axi_bvalid,
    input  logic                     s_axi_bready,
    input  logic [13:0]              s_axi_araddr,
    input  logic                     s_axi_arvalid,
    output logic                     s_axi_arready,
    output logic [31:0]              s_axi_rdata,
    output logic [1:0]               s_axi_rresp,
    output logic                     s_axi_rvalid,
    input  logic                     s_axi_rready,

    output lsg_pkg::settings_t       pending,
    output logic                     commit_request,
    input  logic                     commit_ack,
    input  logic                     core_ready,
    input  logic                     key_valid,
    output lsg_pkg::memory_request_t memory_request,
    input  logic                     memory_ack,
    input  logic [47:0]              memory_read_data
);

    import lsg_pkg::*;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] DECERR = 2'b11;

    // register word indices
    localparam int CONTROL = 0;
    localparam int STATUS = 1;
    localparam int RASTER = 2;
    localparam int MESH_SIZE = 3;
    localparam int LIGHT_PLANE = 4;
    localparam int SHADOW_PLANE = 16;
    localparam int LIGHT_XY = 28;
    localparam int LIGHT_Z = 29;
    localparam int HALF_XY = 30;
    localparam int HALF_Z = 31;
    localparam int AMBIENT = 32;
    localparam int DIFFUSE = 33;
    localparam int SPECULAR = 34;
    localparam int SHADOW_GAIN = 35;
    localparam int HIGHLIGHT = 36;

    // engine state, one flop per step
    logic accept_write;
    logic accept_read;
    logic access;
    logic request;
    logic write;
    logic idle;

    // captured access
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  response;

    assign idle = ~(accept_write | accept_read | access | request | s_axi_bvalid | s_axi_rvalid);

    assign s_axi_awready = accept_write;
    assign s_axi_wready = accept_write;
    assign s_axi_arready = accept_read;
    assign s_axi_bresp = response;
    assign s_axi_rresp = response;
    assign s_axi_rdata = data;

    // pending settings
    logic [11:0]      width;
    logic [11:0]      height;
    logic [5:0]       mesh_last_column;
    logic [4:0]       mesh_last_row;
    logic [287:0]     light_plane;
    logic [287:0]     shadow_plane;
    logic [2:0][15:0] light;
    logic [2:0][15:0] half;
    logic [10:0]      ambient;
    logic [10:0]      diffuse;
    logic [10:0]      specular;
    logic [11:0]      shadow_gain;

    // address decode
    logic       register_space;
    logic       mesh_space;
    logic       table_space;
    logic       memory_space;
    logic       upper_half;
    logic [5:0] index;
    logic       commit_write;

    assign register_space = address[11:6] == 6'd0;
    assign mesh_space = address[11:10] == 2'b01 || address[11:10] == 2'b10;
    assign table_space = address[11:8] == 4'b1100;
    assign memory_space = mesh_space | table_space;
    assign upper_half = mesh_space & address[0];
    assign index = address[5:0];
    assign commit_write = write & register_space & (index == 6'(CONTROL)) & strobe[0] & data[0];

    // register read
    logic [31:0] register_value;
    logic        register_found;

    always_comb begin
        register_value = '0;
        register_found = 1'b1;
        if (index >= 6'(LIGHT_PLANE) && index < 6'(LIGHT_PLANE + 9)) begin
            register_value = light_plane[32 * (index - 6'(LIGHT_PLANE)) +: 32];
        end else if (index >= 6'(SHADOW_PLANE) && index < 6'(SHADOW_PLANE + 9)) begin
            register_value = shadow_plane[32 * (index - 6'(SHADOW_PLANE)) +: 32];
        end else if (index >= 6'(HIGHLIGHT) && index < 6'(HIGHLIGHT + 3)) begin
            register_value = '0;
        end else begin
            case (index)
                6'(CONTROL): begin
                    register_value[0] = commit_request;
                end
                6'(STATUS): begin
                    register_value[0] = core_ready;
                    register_value[1] = key_valid;
                end
                6'(RASTER): begin
                    register_value[11:0] = width;
                    register_value[27:16] = height;
                end
                6'(MESH_SIZE): begin
                    register_value[5:0] = mesh_last_column;
                    register_value[12:8] = mesh_last_row;
                end
                6'(LIGHT_XY): begin
                    register_value = {light[1], light[0]};
                end
                6'(LIGHT_Z): begin
                    register_value[15:0] = light[2];
                end
                6'(HALF_XY): begin
                    register_value = {half[1], half[0]};
                end
                6'(HALF_Z): begin
                    register_value[15:0] = half[2];
                end
                6'(AMBIENT): begin
                    register_value[10:0] = ambient;
                end
                6'(DIFFUSE): begin
                    register_value[10:0] = diffuse;
                end
                6'(SPECULAR): begin
                    register_value[10:0] = specular;
                end
                6'(SHADOW_GAIN): begin
                    register_value[11:0] = shadow_gain;
                end
                default: begin
                    register_found = 1'b0;
                end
            endcase
        end
    end

    // memory read data, zero above the field
    logic [31:0] memory_value;

    always_comb begin
        if (table_space) begin
            memory_value = {16'd0, memory_read_data[15:0]};
        end else if (upper_half) begin
            memory_value = {16'd0, memory_read_data[47:32]};
        end else begin
            memory_value = memory_read_data[31:0];
        end
    end

    // access outcome
    logic       access_wait;
    logic       access_memory;
    logic       access_done;
    logic       arm;
    logic [1:0] access_response;
    logic       memory_done;
    logic [1:0] memory_response;

    always_comb begin
        access_wait = 1'b0;
        access_memory = 1'b0;
        access_response = OKAY;
        if (memory_space || commit_write) begin
            if (!core_ready) begin
                access_response = SLVERR;
            end else if (memory_space) begin
                access_memory = 1'b1;
            end else begin
                access_wait = commit_ack;
            end
        end else if (!register_space || !register_found) begin
            access_response = DECERR;
        end
    end

    assign access_done = access & ~access_wait & ~access_memory;
    assign arm = access_done & commit_write & core_ready;

    // an acknowledge seen with core_ready low still completed the access
    assign memory_done = request & (memory_ack | ~core_ready);
    assign memory_response = memory_ack ? OKAY : SLVERR;

    // engine
    always_ff @(posedge aclk) begin
        if (!reset_n) begin
            accept_write <= 1'b0;
            accept_read <= 1'b0;
            access <= 1'b0;
            request <= 1'b0;
            write <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            response <= OKAY;
        end else begin
            if (idle) begin
                if (s_axi_awvalid && s_axi_wvalid) begin
                    accept_write <= 1'b1;
                    write <= 1'b1;
                end else if (s_axi_arvalid) begin
                    accept_read <= 1'b1;
                    write <= 1'b0;
                end
            end

            // an access is dropped if an asynchronously reset master lets valid fall in the ready cycle
            if (accept_write) begin
                accept_write <= 1'b0;
                access <= s_axi_awvalid & s_axi_wvalid;
            end
            if (accept_read) begin
                accept_read <= 1'b0;
                access <= s_axi_arvalid;
            end

            // request rises six or more clk edges after it last fell, so memory_ack is already low
            if (access && access_memory) begin
                access <= 1'b0;
                request <= 1'b1;
            end
            if (access_done) begin
                access <= 1'b0;
                s_axi_bvalid <= write;
                s_axi_rvalid <= ~write;
                response <= access_response;
            end

            if (memory_done) begin
                request <= 1'b0;
                s_axi_bvalid <= write;
                s_axi_rvalid <= ~write;
                response <= memory_response;
            end

            if (s_axi_bvalid && s_axi_bready) begin
                s_axi_bvalid <= 1'b0;
            end
            if (s_axi_rvalid && s_axi_rready) begin
                s_axi_rvalid <= 1'b0;
            end
        end
    end

    // captured access, with the read response in the data register
    always_ff @(posedge aclk) begin
        if (accept_write) begin
            address <= s_axi_awaddr[13:2];
            strobe <= s_axi_wstrb;
            data <= s_axi_wdata;
        end
        if (accept_read) begin
            address <= s_axi_araddr[13:2];
        end
        if (access_done && !write) begin
            data <= access_response == OKAY ? register_value : 32'd0;
        end
        if (memory_done && !write) begin
            data <= memory_ack ? memory_value : 32'd0;
        end
    end

    // commit handshake
    always_ff @(posedge aclk) begin
        if (!reset_n) begin
            commit_request <= 1'b0;
        end else if (commit_ack) begin
            commit_request <= 1'b0;
        end else if (arm) begin
            commit_request <= 1'b1;
        end
    end

    // register writes, with the pending set clocked only by a write or in reset
    logic        register_write;
    logic [63:0] selected;
    logic        pending_clk;

    assign register_write = access & write & register_space;
    assign selected = {63'd0, register_write} << index;

    lsg_clock_gate u_pending_gate (
        .clk         (aclk),
        .enable      (register_write | ~reset_n),
        .test_enable (scan_mode),
        .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        if (!reset_n) begin
            {width, height, mesh_last_column, mesh_last_row, light_plane, shadow_plane, light, half, ambient, diffuse, specular, shadow_gain} <= SETTINGS_RESET;
        end else begin
            if (selected[RASTER]) begin
                if (strobe[0]) width[7:0] <= data[7:0];
                if (strobe[1]) width[11:8] <= data[11:8];
                if (strobe[2]) height[7:0] <= data[23:16];
                if (strobe[3]) height[11:8] <= data[27:24];
            end
            if (selected[MESH_SIZE]) begin
                if (strobe[0]) mesh_last_column <= data[5:0];
                if (strobe[1]) mesh_last_row <= data[12:8];
            end
            for (int k = 0; k < 9; k++) begin
                for (int b = 0; b < 4; b++) begin
                    if (selected[LIGHT_PLANE + k] && strobe[b]) light_plane[32*k + 8*b +: 8] <= data[8*b +: 8];
                    if (selected[SHADOW_PLANE + k] && strobe[b]) shadow_plane[32*k + 8*b +: 8] <= data[8*b +: 8];
                end
            end
            if (selected[LIGHT_XY]) begin
                if (strobe[0]) light[0][7:0] <= data[7:0];
                if (strobe[1]) light[0][15:8] <= data[15:8];
                if (strobe[2]) light[1][7:0] <= data[23:16];
                if (strobe[3]) light[1][15:8] <= data[31:24];
            end
            if (selected[LIGHT_Z]) begin
                if (strobe[0]) light[2][7:0] <= data[7:0];
                if (strobe[1]) light[2][15:8] <= data[15:8];
            end
            if (selected[HALF_XY]) begin
                if (strobe[0]) half[0][7:0] <= data[7:0];
                if (strobe[1]) half[0][15:8] <= data[15:8];
                if (strobe[2]) half[1][7:0] <= data[23:16];
                if (strobe[3]) half[1][15:8] <= data[31:24];
            end
            if (selected[HALF_Z]) begin
                if (strobe[0]) half[2][7:0] <= data[7:0];
                if (strobe[1]) half[2][15:8] <= data[15:8];
            end
            if (selected[AMBIENT]) begin
                if (strobe[0]) ambient[7:0] <= data[7:0];
                if (strobe[1]) ambient[10:8] <= data[10:8];
            end
            if (selected[DIFFUSE]) begin
                if (strobe[0]) diffuse[7:0] <= data[7:0];
                if (strobe[1]) diffuse[10:8] <= data[10:8];
            end
            if (selected[SPECULAR]) begin
                if (strobe[0]) specular[7:0] <= data[7:0];
                if (strobe[1]) specular[10:8] <= data[10:8];
            end
            if (selected[SHADOW_GAIN]) begin
                if (strobe[0]) shadow_gain[7:0] <= data[7:0];
                if (strobe[1]) shadow_gain[11:8] <= data[11:8];
            end
        end
    end

    // pending set
    always_comb begin
        pending.width = width;
        pending.height = height;
        pending.mesh_last_column = mesh_last_column;
        pending.mesh_last_row = mesh_last_row;
        pending.light_plane = light_plane;
        pending.shadow_plane = shadow_plane;
        pending.light = light;
        pending.half = half;
        pending.ambient = ambient;
        pending.diffuse = diffuse;
        pending.specular = specular;
        pending.shadow_gain = shadow_gain;
    end

    // memory request, with its decoded fields registered as the request rises
    logic       memory_table;
    logic [7:0] memory_address;
    logic [5:0] memory_bytes;

    always_ff @(posedge aclk) begin
        if (access && access_memory) begin
            memory_table <= table_space;
            memory_address <= table_space ? address[7:0] : address[8:1];
            memory_bytes <= upper_half ? {strobe[1:0], 4'd0} : {2'd0, strobe};
        end
    end

    always_comb begin
        memory_request.request = request;
        memory_request.write = write;
        memory_request.table_select = memory_table;
        memory_request.bank = {address[11], address[9]};
        memory_request.address = memory_address;
        memory_request.data = {data[15:0], data};
        memory_request.mask = {{8{memory_bytes[5]}}, {8{memory_bytes[4]}}, {8{memory_bytes[3]}}, {8{memory_bytes[2]}}, {8{memory_bytes[1]}}, {8{memory_bytes[0]}}};
    end

endmodule
