--- a/rtl/par_input.sv
+++ b/rtl/par_input.sv
@@ -212,12 +212,17 @@
   logic [1:0] rate_x;
   logic [1:0] rate_y;
   logic [3:0] viewport;
+  logic [3:0] viewport_last;
   logic       viewport_error;
 
   assign rate_x = combine_rate(pipe_rate_x, flit[33:32], combine_op);
   assign rate_y = combine_rate(pipe_rate_y, flit[35:34], combine_op);
   assign viewport_error = ({1'b0, flit[39:36]} >= viewport_count);
-  assign viewport = viewport_error ? 4'd0 : flit[39:36];
+
+  // An index out of range takes the last viewport in force. A count of 0 leaves no viewport, so the
+  // index is 0 there. A count above 16 never flags an index, so the wrap of bit 4 does not matter.
+  assign viewport_last = (viewport_count == 5'd0) ? 4'd0 : viewport_count[3:0] - 4'd1;
+  assign viewport = viewport_error ? viewport_last : flit[39:36];
 
   par_icg u_header_icg (
     .clk     (clk),
