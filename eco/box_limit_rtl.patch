--- a/rtl/axis_in.sv
+++ b/rtl/axis_in.sv
@@ -11,6 +11,7 @@
     input  logic                  block,
     input  logic                  ctl_reset_n,
     input  logic [12:0]           threshold,
+    input  logic [2:0]            box_code,
 
     output logic                  busy,
     output logic                  accept,
@@ -23,6 +24,7 @@
     output logic [1:0][11:0]      seed_index,
     output logic [1:0][7:0]       seed_level,
     output logic [1:0][12:0]      tile_threshold,
+    output logic [1:0][2:0]       tile_box_code,
 
     input  logic                  init_req,
     input  logic                  init_buffer,
@@ -45,6 +47,7 @@
     logic [63:0] head_data;
     logic        head_early;
     logic [12:0] head_threshold;
+    logic [2:0]  head_box_code;
     logic        write_now;
     logic        load_buffer;
     logic        load_buffer_next;
@@ -92,6 +95,7 @@
         end
         if (first_beat) begin
             head_threshold <= threshold;
+            head_box_code <= box_code;
         end
     end
 
@@ -110,6 +114,7 @@
     always_ff @(posedge clk) begin
         if (write_now && write_count == 9'd0) begin
             tile_threshold[load_buffer] <= head_threshold;
+            tile_box_code[load_buffer] <= head_box_code;
         end
     end
 
--- a/rtl/ctl_regs.sv
+++ b/rtl/ctl_regs.sv
@@ -25,6 +25,7 @@
     output logic        irq,
 
     output logic [12:0] threshold,
+    output logic [2:0]  box_code,
     output logic        bist_request,
 
     input  logic        tile_busy,
@@ -115,6 +116,7 @@
     always_ff @(posedge clk) begin
         if (!edge_reset_n) begin
             threshold <= '0;
+            box_code <= '0;
             bist_request <= 1'b0;
         end else begin
             if (write_now && write_word == THRESHOLD) begin
@@ -123,6 +125,7 @@
                 end
                 if (write_strobe[1]) begin
                     threshold[12:8] <= write_data[12:8];
+                    box_code <= write_data[15:13];
                 end
             end
             bist_request <= write_now & (write_word == CTRL) & write_strobe[0] & write_data[0];
@@ -174,7 +177,7 @@
         case (read_word)
             ID: read_value = {24'h4d5446, 4'h0, 4'(LANES)};
             STATUS: read_value = {29'b0, in_full, bist_busy, tile_busy};
-            THRESHOLD: read_value = {19'b0, threshold};
+            THRESHOLD: read_value = {16'b0, box_code, threshold};
             IRQ_STATUS: read_value = {29'b0, irq_status};
             IRQ_ENABLE: read_value = {29'b0, irq_enable};
             TILE_COUNT: read_value = {16'b0, tile_count};
--- a/rtl/flood_ctrl.sv
+++ b/rtl/flood_ctrl.sv
@@ -8,6 +8,7 @@
     input  logic [11:0]            seed_index,
     input  logic [7:0]             seed_level,
     input  logic [12:0]            threshold,
+    input  logic [2:0]             box_code,
     output logic                   busy,
     output logic                   done,
     output logic [12:0]            node_count,
@@ -289,6 +290,7 @@
         .rst_n(rst_n),
         .start(seeding),
         .threshold(threshold),
+        .box_code(box_code),
         .level(level),
         .level_group_not_below(level_group_not_below),
         .level_group_equal(level_group_equal),
--- a/rtl/mtf.sv
+++ b/rtl/mtf.sv
@@ -160,6 +160,7 @@
     logic [1:0][11:0]  load_seed_index;
     logic [1:0][7:0]   load_seed_level;
     logic [1:0][12:0]  load_threshold;
+    logic [1:0][2:0]   load_box_code;
     logic              init_start;
     logic              tile_buffer;
     logic              init_done;
@@ -170,6 +171,7 @@
     logic [9:0]        init_addr;
     logic [3:0][7:0]   init_gray;
     logic [12:0]       tile_threshold;
+    logic [2:0]        tile_box_code;
     logic [11:0]       seed_index;
     logic [7:0]        seed_level;
     logic              flood_start;
@@ -220,6 +222,7 @@
     logic              bist_done;
     logic [4:0]        bist_result_fail;
     logic [12:0]       threshold;
+    logic [2:0]        box_code;
     logic              tile_busy;
     logic              bist_busy;
     logic              in_full;
@@ -298,6 +301,7 @@
         .block(in_block),
         .ctl_reset_n(ctl_reset_n),
         .threshold(threshold),
+        .box_code(box_code),
         .busy(in_busy),
         .accept(accept),
         .first_beat(first_beat),
@@ -309,6 +313,7 @@
         .seed_index(load_seed_index),
         .seed_level(load_seed_level),
         .tile_threshold(load_threshold),
+        .tile_box_code(load_box_code),
         .init_req(init_tb_req),
         .init_buffer(init_tb_buffer),
         .init_addr(init_tb_addr),
@@ -329,10 +334,12 @@
         .start(init_start),
         .buffer(tile_buffer),
         .threshold_in(load_threshold),
+        .box_code_in(load_box_code),
         .seed_index_in(load_seed_index),
         .seed_level_in(load_seed_level),
         .done(init_done),
         .threshold(tile_threshold),
+        .box_code(tile_box_code),
         .seed_index(seed_index),
         .seed_level(seed_level),
         .tb_req(init_tb_req),
@@ -387,6 +394,7 @@
         .seed_index(seed_index),
         .seed_level(seed_level),
         .threshold(tile_threshold),
+        .box_code(tile_box_code),
         .busy(),
         .done(flood_done),
         .node_count(flood_node_count),
@@ -512,6 +520,7 @@
         .s_axil_rready(s_axil_rready),
         .irq(irq),
         .threshold(threshold),
+        .box_code(box_code),
         .bist_request(bist_request),
         .tile_busy(tile_busy),
         .bist_busy(bist_busy),
--- a/rtl/pending_nodes.sv
+++ b/rtl/pending_nodes.sv
@@ -4,6 +4,7 @@
 
     input  logic         start,
     input  logic [12:0]  threshold,
+    input  logic [2:0]   box_code,
 
     input  logic [7:0]   level,
     input  logic [15:0]  level_group_not_below,
@@ -47,6 +48,7 @@
     } node_t;
 
     logic [12:0]  threshold_q;
+    logic [2:0]   box_code_q;
     logic [12:0]  next_label_q;
     logic [12:0]  next_label_1_q;
     logic [12:0]  next_label_2_q;
@@ -195,7 +197,12 @@
     assign width = current.xmax - current.xmin;
     assign height = current.ymax - current.ymin;
     assign touches = current.xmin == 6'd0 || current.xmax == 6'd63 || current.ymin == 6'd0 || current.ymax == 6'd63;
-    assign removed = current.area < threshold_q && width <= 6'd7 && height <= 6'd7 && !touches;
+    // Code 0 stands for a limit of 8 pixels, so the largest span, one less than the limit, wraps to 7.
+    logic [2:0] box_span;
+
+    assign box_span = box_code_q - 3'd1;
+    assign removed = current.area < threshold_q && width <= {3'b0, box_span} && height <= {3'b0, box_span}
+                     && !touches;
 
     assign record = {!removed, parent_valid ? parent_level : level, level, current.label};
 
@@ -240,6 +247,7 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             threshold_q <= '0;
+            box_code_q <= '0;
             next_label_q <= '0;
             next_label_1_q <= 13'd1;
             next_label_2_q <= 13'd2;
@@ -252,6 +260,7 @@
             wait2_q <= 1'b0;
         end else if (start) begin
             threshold_q <= threshold;
+            box_code_q <= box_code;
             next_label_q <= '0;
             next_label_1_q <= 13'd1;
             next_label_2_q <= 13'd2;
--- a/rtl/tile_init.sv
+++ b/rtl/tile_init.sv
@@ -5,11 +5,13 @@
     input  logic                  start,
     input  logic                  buffer,
     input  logic [1:0][12:0]      threshold_in,
+    input  logic [1:0][2:0]       box_code_in,
     input  logic [1:0][11:0]      seed_index_in,
     input  logic [1:0][7:0]       seed_level_in,
     output logic                  done,
 
     output logic [12:0]           threshold,
+    output logic [2:0]            box_code,
     output logic [11:0]           seed_index,
     output logic [7:0]            seed_level,
 
@@ -27,6 +29,7 @@
     always_ff @(posedge clk) begin
         if (start) begin
             threshold <= threshold_in[buffer];
+            box_code <= box_code_in[buffer];
             seed_index <= seed_index_in[buffer];
             seed_level <= seed_level_in[buffer];
             tb_buffer <= buffer;
