Release 1.2: SHARPNESS in bits 15:8 of the result word
--- a/rtl/lmm_fit.sv
+++ b/rtl/lmm_fit.sv
@@ -77,6 +77,13 @@
   logic [14:0] trial;
   logic [7:0]  signed_quotient;
 
+  // Sharpness
+  logic [8:0]  sum_x;
+  logic [8:0]  sum_y;
+  logic [7:0]  curvature_x;
+  logic [7:0]  curvature_y;
+  logic [7:0]  sharpness;
+
   assign head_valid = order_count != '0;
   assign head_tag = order_entry[0][11:4];
   assign head_searched = order_entry[0][3];
@@ -259,8 +266,32 @@
     end
   end
 
+  // Curvature of each axis at the minimum, saturated at 255
+  // The low bytes are added alone, as any higher bit saturates the sum.
+  assign sum_x = {1'b0, minus_x[7:0]} + {1'b0, plus_x[7:0]};
+  assign sum_y = {1'b0, minus_y[7:0]} + {1'b0, plus_y[7:0]};
+  assign curvature_x = (sum_x[8] || (minus_x[12:8] != '0) || (plus_x[12:8] != '0)) ? 8'd255 : sum_x[7:0];
+  assign curvature_y = (sum_y[8] || (minus_y[12:8] != '0) || (plus_y[12:8] != '0)) ? 8'd255 : sum_y[7:0];
+
+  // Take the flatter axis of those off a search edge
+  // Saturation keeps the order of the two curvatures. A result without a
+  // search gets 0, since its neighbour differences are an earlier job's.
+  always_comb begin
+    if (!head_searched || (edge_x && edge_y)) begin
+      sharpness = '0;
+    end else if (edge_x) begin
+      sharpness = curvature_y;
+    end else if (edge_y) begin
+      sharpness = curvature_x;
+    end else if (curvature_y < curvature_x) begin
+      sharpness = curvature_y;
+    end else begin
+      sharpness = curvature_x;
+    end
+  end
+
   // Assemble the result word
-  assign res_data = {head_tag, dx, dy, cost, sub_x, sub_y, 9'd0, head_strip_error, head_frame_error, head_origin_error, plateau_y, plateau_x, edge_y, edge_x};
+  assign res_data = {head_tag, dx, dy, cost, sub_x, sub_y, sharpness, 1'b0, head_strip_error, head_frame_error, head_origin_error, plateau_y, plateau_x, edge_y, edge_x};
 
   // Report an idle east band
   always_ff @(posedge clk or negedge rst_n) begin
