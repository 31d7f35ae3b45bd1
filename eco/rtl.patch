diff --git base/rtl/lsg.sv highlight/rtl/lsg.sv
--- base/rtl/lsg.sv
+++ highlight/rtl/lsg.sv
@@ -315,6 +315,9 @@
         .ambient       (active.ambient),
         .diffuse_gain  (active.diffuse),
         .specular_gain (active.specular),
+        .red_scale     (active.highlight[0]),
+        .green_scale   (active.highlight[1]),
+        .blue_scale    (active.highlight[2]),
         .lit_red       (lit_red),
         .lit_green     (lit_green),
         .lit_blue      (lit_blue)
diff --git base/rtl/lsg_active.sv highlight/rtl/lsg_active.sv
--- base/rtl/lsg_active.sv
+++ highlight/rtl/lsg_active.sv
@@ -97,6 +97,7 @@
     logic [10:0]      ambient;
     logic [10:0]      diffuse;
     logic [10:0]      specular;
+    logic [2:0][10:0] highlight;
     logic [11:0]      width;
     logic [11:0]      height;
     logic [5:0]       mesh_last_column;
@@ -126,12 +127,14 @@
             ambient <= defaults.ambient;
             diffuse <= defaults.diffuse;
             specular <= defaults.specular;
+            highlight <= defaults.highlight;
         end else begin
             light <= pending.light;
             half <= pending.half;
             ambient <= pending.ambient;
             diffuse <= pending.diffuse;
             specular <= pending.specular;
+            highlight <= pending.highlight;
         end
     end
 
@@ -163,6 +166,7 @@
         active.ambient = ambient;
         active.diffuse = diffuse;
         active.specular = specular;
+        active.highlight = highlight;
         active.shadow_gain = shadow_gain;
     end
 
diff --git base/rtl/lsg_pkg.sv highlight/rtl/lsg_pkg.sv
--- base/rtl/lsg_pkg.sv
+++ highlight/rtl/lsg_pkg.sv
@@ -12,6 +12,8 @@
         logic [10:0]       ambient;
         logic [10:0]       diffuse;
         logic [10:0]       specular;
+        // specular scales in register order: index 0 is red, 2 is blue
+        logic [2:0][10:0]  highlight;
         logic [11:0]       shadow_gain;
     } settings_t;
 
@@ -39,6 +41,7 @@
         11'd1024,
         11'd0,
         11'd0,
+        {11'd1024, 11'd1024, 11'd1024},
         12'd1024
     };
 
diff --git base/rtl/lsg_regs.sv highlight/rtl/lsg_regs.sv
--- base/rtl/lsg_regs.sv
+++ highlight/rtl/lsg_regs.sv
@@ -89,6 +89,7 @@
     logic [10:0]      ambient;
     logic [10:0]      diffuse;
     logic [10:0]      specular;
+    logic [2:0][10:0] highlight;
     logic [11:0]      shadow_gain;
 
     // address decode
@@ -120,7 +121,7 @@
         end else if (index >= 6'(SHADOW_PLANE) && index < 6'(SHADOW_PLANE + 9)) begin
             register_value = shadow_plane[32 * (index - 6'(SHADOW_PLANE)) +: 32];
         end else if (index >= 6'(HIGHLIGHT) && index < 6'(HIGHLIGHT + 3)) begin
-            register_value = '0;
+            register_value[10:0] = highlight[2'(index - 6'(HIGHLIGHT))];
         end else begin
             case (index)
                 6'(CONTROL): begin
@@ -321,7 +322,7 @@
 
     always_ff @(posedge pending_clk) begin
         if (!reset_n) begin
-            {width, height, mesh_last_column, mesh_last_row, light_plane, shadow_plane, light, half, ambient, diffuse, specular, shadow_gain} <= SETTINGS_RESET;
+            {width, height, mesh_last_column, mesh_last_row, light_plane, shadow_plane, light, half, ambient, diffuse, specular, highlight, shadow_gain} <= SETTINGS_RESET;
         end else begin
             if (selected[RASTER]) begin
                 if (strobe[0]) width[7:0] <= data[7:0];
@@ -375,6 +376,18 @@
                 if (strobe[0]) shadow_gain[7:0] <= data[7:0];
                 if (strobe[1]) shadow_gain[11:8] <= data[11:8];
             end
+            if (selected[HIGHLIGHT]) begin
+                if (strobe[0]) highlight[0][7:0] <= data[7:0];
+                if (strobe[1]) highlight[0][10:8] <= data[10:8];
+            end
+            if (selected[HIGHLIGHT + 1]) begin
+                if (strobe[0]) highlight[1][7:0] <= data[7:0];
+                if (strobe[1]) highlight[1][10:8] <= data[10:8];
+            end
+            if (selected[HIGHLIGHT + 2]) begin
+                if (strobe[0]) highlight[2][7:0] <= data[7:0];
+                if (strobe[1]) highlight[2][10:8] <= data[10:8];
+            end
         end
     end
 
@@ -391,6 +404,7 @@
         pending.ambient = ambient;
         pending.diffuse = diffuse;
         pending.specular = specular;
+        pending.highlight = highlight;
         pending.shadow_gain = shadow_gain;
     end
 
diff --git base/rtl/lsg_shade.sv highlight/rtl/lsg_shade.sv
--- base/rtl/lsg_shade.sv
+++ highlight/rtl/lsg_shade.sv
@@ -8,6 +8,9 @@
     input  logic [10:0] ambient,
     input  logic [10:0] diffuse_gain,
     input  logic [10:0] specular_gain,
+    input  logic [10:0] red_scale,
+    input  logic [10:0] green_scale,
+    input  logic [10:0] blue_scale,
     output logic [9:0]  lit_red,
     output logic [9:0]  lit_green,
     output logic [9:0]  lit_blue
@@ -15,38 +18,55 @@
 
     localparam int GAIN_WIDTH = 22;
     localparam int TERM_WIDTH = 21;
+    localparam int SCALED_WIDTH = 22;
     localparam int LIT_WIDTH = 23;
 
-    // reserved stage, 30
+    // channel order of the video: index 2 is red, 0 is blue
+    logic [2:0][10:0] scale;
 
-    logic [2:0][9:0] video_30;
-    logic [9:0]      diffuse_30;
-    logic [9:0]      specular_30;
+    assign scale = {red_scale, green_scale, blue_scale};
+
+    // specular term in carry-save form, stage 30
+
+    logic [9:0][TERM_WIDTH-1:0] term_rows;
+    logic [TERM_WIDTH-1:0]      term_sum;
+    logic [TERM_WIDTH-1:0]      term_carry;
+    logic [TERM_WIDTH-1:0]      term_sum_30;
+    logic [TERM_WIDTH-1:0]      term_carry_30;
+    logic [2:0][9:0]            video_30;
+    logic [9:0]                 diffuse_30;
+
+    for (genvar step = 0; step < 10; step++) begin : specular_term
+        assign term_rows[step] = specular[step] ? TERM_WIDTH'(specular_gain) << step : '0;
+    end
+
+    lsg_normal_compress #(.ROWS(10), .WIDTH(TERM_WIDTH)) term_tree (
+        .rows  (term_rows),
+        .sum   (term_sum),
+        .carry (term_carry)
+    );
 
     always_ff @(posedge clk) begin
+        term_sum_30 <= term_sum;
+        term_carry_30 <= term_carry;
         video_30 <= {in_red, in_green, in_blue};
         diffuse_30 <= diffuse;
-        specular_30 <= specular;
     end
 
-    // gain products in carry-save form, stage 31
+    // gain product in carry-save form and specular term, stage 31
     // the diffuse product carries the ambient level as a row of its own, weighted 2^10
 
     logic [10:0][GAIN_WIDTH-1:0] gain_rows;
-    logic [9:0][TERM_WIDTH-1:0]  term_rows;
     logic [GAIN_WIDTH-1:0]       gain_sum;
     logic [GAIN_WIDTH-1:0]       gain_carry;
-    logic [TERM_WIDTH-1:0]       term_sum;
-    logic [TERM_WIDTH-1:0]       term_carry;
+    logic [TERM_WIDTH-1:0]       term_total;
     logic [GAIN_WIDTH-1:0]       gain_sum_31;
     logic [GAIN_WIDTH-1:0]       gain_carry_31;
-    logic [TERM_WIDTH-1:0]       term_sum_31;
-    logic [TERM_WIDTH-1:0]       term_carry_31;
+    logic [10:0]                 term_31;
     logic [2:0][9:0]             video_31;
 
     for (genvar step = 0; step < 10; step++) begin : gain_term
         assign gain_rows[step] = diffuse_30[step] ? GAIN_WIDTH'(diffuse_gain) << step : '0;
-        assign term_rows[step] = specular_30[step] ? TERM_WIDTH'(specular_gain) << step : '0;
     end
 
     assign gain_rows[10] = GAIN_WIDTH'(ambient) << 10;
@@ -57,79 +77,105 @@
         .carry (gain_carry)
     );
 
-    lsg_normal_compress #(.ROWS(10), .WIDTH(TERM_WIDTH)) term_tree (
-        .rows  (term_rows),
-        .sum   (term_sum),
-        .carry (term_carry)
-    );
+    assign term_total = term_sum_30 + term_carry_30;
 
     always_ff @(posedge clk) begin
         gain_sum_31 <= gain_sum;
         gain_carry_31 <= gain_carry;
-        term_sum_31 <= term_sum;
-        term_carry_31 <= term_carry;
+        term_31 <= term_total[TERM_WIDTH-1:10];
         video_31 <= video_30;
     end
 
-    // gain and specular term, stage 32
+    // gain, and the term times each channel's scale in carry-save form, stage 32
 
-    logic [GAIN_WIDTH-1:0] gain_total;
-    logic [TERM_WIDTH-1:0] term_total;
-    logic [11:0]           gain_32;
-    logic [10:0]           term_32;
-    logic [2:0][9:0]       video_32;
+    logic [GAIN_WIDTH-1:0]        gain_total;
+    logic [11:0]                  gain_32;
+    logic [2:0][SCALED_WIDTH-1:0] scaled_sum_32;
+    logic [2:0][SCALED_WIDTH-1:0] scaled_carry_32;
+    logic [2:0][9:0]              video_32;
 
     assign gain_total = gain_sum_31 + gain_carry_31;
-    assign term_total = term_sum_31 + term_carry_31;
+
+    for (genvar channel = 0; channel < 3; channel++) begin : channel_scale
+        logic [10:0][SCALED_WIDTH-1:0] rows;
+        logic [SCALED_WIDTH-1:0]       sum;
+        logic [SCALED_WIDTH-1:0]       carry;
+
+        for (genvar step = 0; step < 11; step++) begin : term
+            assign rows[step] = term_31[step] ? SCALED_WIDTH'(scale[channel]) << step : '0;
+        end
+
+        lsg_normal_compress #(.ROWS(11), .WIDTH(SCALED_WIDTH)) tree (
+            .rows  (rows),
+            .sum   (sum),
+            .carry (carry)
+        );
+
+        always_ff @(posedge clk) begin
+            scaled_sum_32[channel] <= sum;
+            scaled_carry_32[channel] <= carry;
+        end
+    end
 
     always_ff @(posedge clk) begin
         gain_32 <= gain_total[GAIN_WIDTH-1:10];
-        term_32 <= term_total[TERM_WIDTH-1:10];
         video_32 <= video_31;
     end
 
-    // channel products plus the specular term weighted 2^10, stage 33
+    // channel products and scaled terms, stage 33
 
     logic [2:0][LIT_WIDTH-1:0] lit_sum_33;
     logic [2:0][LIT_WIDTH-1:0] lit_carry_33;
+    logic [2:0][11:0]          scaled_33;
 
     for (genvar channel = 0; channel < 3; channel++) begin : channel_product
-        logic [10:0][LIT_WIDTH-1:0] rows;
-        logic [LIT_WIDTH-1:0]       sum;
-        logic [LIT_WIDTH-1:0]       carry;
+        logic [9:0][LIT_WIDTH-1:0] rows;
+        logic [LIT_WIDTH-1:0]      sum;
+        logic [LIT_WIDTH-1:0]      carry;
+        logic [SCALED_WIDTH-1:0]   scaled;
 
         for (genvar step = 0; step < 10; step++) begin : term
             assign rows[step] = video_32[channel][step] ? LIT_WIDTH'(gain_32) << step : '0;
         end
 
-        assign rows[10] = LIT_WIDTH'(term_32) << 10;
-
-        lsg_normal_compress #(.ROWS(11), .WIDTH(LIT_WIDTH)) tree (
+        lsg_normal_compress #(.ROWS(10), .WIDTH(LIT_WIDTH)) tree (
             .rows  (rows),
             .sum   (sum),
             .carry (carry)
         );
 
+        assign scaled = scaled_sum_32[channel] + scaled_carry_32[channel];
+
         always_ff @(posedge clk) begin
             lit_sum_33[channel] <= sum;
             lit_carry_33[channel] <= carry;
+            scaled_33[channel] <= scaled[SCALED_WIDTH-1:10];
         end
     end
 
     // carry out of the low ten bits, stage 34
+    // the scaled term, weighted 2^10, joins the high part in one row of full adders
 
     logic [2:0][LIT_WIDTH-11:0] high_sum_34;
     logic [2:0][LIT_WIDTH-11:0] high_carry_34;
     logic [2:0]                 low_34;
 
     for (genvar channel = 0; channel < 3; channel++) begin : channel_low
-        logic [10:0] low;
+        logic [10:0]           low;
+        logic [LIT_WIDTH-11:0] sum_high;
+        logic [LIT_WIDTH-11:0] carry_high;
+        logic [LIT_WIDTH-11:0] term_high;
+        logic [LIT_WIDTH-11:0] majority;
 
         assign low = {1'b0, lit_sum_33[channel][9:0]} + {1'b0, lit_carry_33[channel][9:0]};
+        assign sum_high = lit_sum_33[channel][LIT_WIDTH-1:10];
+        assign carry_high = lit_carry_33[channel][LIT_WIDTH-1:10];
+        assign term_high = (LIT_WIDTH-10)'(scaled_33[channel]);
+        assign majority = (sum_high & carry_high) | (sum_high & term_high) | (carry_high & term_high);
 
         always_ff @(posedge clk) begin
-            high_sum_34[channel] <= lit_sum_33[channel][LIT_WIDTH-1:10];
-            high_carry_34[channel] <= lit_carry_33[channel][LIT_WIDTH-1:10];
+            high_sum_34[channel] <= sum_high ^ carry_high ^ term_high;
+            high_carry_34[channel] <= majority << 1;
             low_34[channel] <= low[10];
         end
     end
