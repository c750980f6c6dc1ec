--- a/tb/par_tb.sv
+++ b/tb/par_tb.sv
@@ -147,7 +147,7 @@
     logic        eob;
     logic        header_eob;
     logic        keep;                  // STATE repeats the state in force
-    logic [31:0] fields;
+    logic [31:0] fields;                // STATE fields, or a PRIM's clamp case
   } request_t;
 
   request_t    requests [$];
@@ -238,6 +238,62 @@
   int end_on_prim_pct;
   int header_eob_pct;
 
+  // VIEWPORT CLAMP CASES
+  typedef struct packed {
+    logic [3:0] group;                  // 0 to 5 on every link, 6 + s on link s alone
+    logic [4:0] count;
+    logic [3:0] index;
+    logic [3:0] viewport;               // record bits [39:36] due
+    logic       error;
+  } clamp_t;
+
+  localparam int CLAMP_CASES = 80;      // 16 fixed-count entries on each link, 4 across a count change
+
+  // Each group is one batch. A new count in a group is sent as STATE before the next primitive.
+  // The table is a queue and not a localparam, so that Verilator does not unroll the loops over it.
+  clamp_t      clamp_table [$] = '{
+    '{4'd0, 5'd0,  4'd0,  4'd0,  1'b1},
+    '{4'd0, 5'd0,  4'd1,  4'd0,  1'b1},
+    '{4'd0, 5'd0,  4'd15, 4'd0,  1'b1},
+    '{4'd1, 5'd1,  4'd0,  4'd0,  1'b0},
+    '{4'd1, 5'd1,  4'd1,  4'd0,  1'b1},
+    '{4'd1, 5'd1,  4'd2,  4'd0,  1'b1},
+    '{4'd1, 5'd1,  4'd15, 4'd0,  1'b1},
+    '{4'd2, 5'd15, 4'd0,  4'd0,  1'b0},
+    '{4'd2, 5'd15, 4'd14, 4'd14, 1'b0},
+    '{4'd2, 5'd15, 4'd15, 4'd14, 1'b1},
+    '{4'd3, 5'd16, 4'd0,  4'd0,  1'b0},
+    '{4'd3, 5'd16, 4'd15, 4'd15, 1'b0},
+    '{4'd4, 5'd17, 4'd0,  4'd0,  1'b0},
+    '{4'd4, 5'd17, 4'd15, 4'd15, 1'b0},
+    '{4'd5, 5'd31, 4'd0,  4'd0,  1'b0},
+    '{4'd5, 5'd31, 4'd15, 4'd15, 1'b0},
+    '{4'd6, 5'd12, 4'd7,  4'd7,  1'b0},
+    '{4'd6, 5'd12, 4'd13, 4'd11, 1'b1},
+    '{4'd6, 5'd5,  4'd7,  4'd4,  1'b1},
+    '{4'd6, 5'd5,  4'd2,  4'd2,  1'b0},
+    '{4'd7, 5'd10, 4'd6,  4'd6,  1'b0},
+    '{4'd7, 5'd10, 4'd12, 4'd9,  1'b1},
+    '{4'd7, 5'd4,  4'd6,  4'd3,  1'b1},
+    '{4'd7, 5'd4,  4'd1,  4'd1,  1'b0},
+    '{4'd8, 5'd8,  4'd4,  4'd4,  1'b0},
+    '{4'd8, 5'd8,  4'd10, 4'd7,  1'b1},
+    '{4'd8, 5'd3,  4'd10, 4'd2,  1'b1},
+    '{4'd8, 5'd3,  4'd1,  4'd1,  1'b0},
+    '{4'd9, 5'd6,  4'd9,  4'd5,  1'b1},
+    '{4'd9, 5'd6,  4'd14, 4'd5,  1'b1},
+    '{4'd9, 5'd13, 4'd9,  4'd9,  1'b0},
+    '{4'd9, 5'd13, 4'd14, 4'd12, 1'b1}
+  };
+
+  int          clamp_batches_to_add;
+  int          clamp_batch;
+  string       clamp_label [$];
+  logic [4:0]  clamp_want [$];          // {error, viewport}
+  logic [3:0]  clamp_taken [$];         // rasters that took the descriptor
+  logic [3:0]  clamp_read [$];          // rasters that read the record back
+  int          clamp_case [logic [31:0]];   // by primitive ID
+
   // RANDOM NUMBERS
   function automatic logic [31:0] rand32();
     xorshift ^= xorshift << 13;
@@ -314,17 +370,19 @@
   function automatic logic [127:0] build_record(logic [63:0] header, logic [63:0] attributes, logic [31:0] state);
     logic [127:0] record;
     int           viewport_count;
+    int           viewport_last;
     int           attribute_count;
     logic         viewport_error;
 
     viewport_count = int'(state[12:8]) > 16 ? 16 : int'(state[12:8]);
+    viewport_last = viewport_count == 0 ? 0 : viewport_count - 1;
     attribute_count = int'(state[19:16]) > 8 ? 8 : int'(state[19:16]);
     viewport_error = int'(header[39:36]) >= viewport_count;
 
     record[31:0] = header[31:0];
     record[33:32] = combine(state[6:4], state[1:0], header[33:32]);
     record[35:34] = combine(state[6:4], state[3:2], header[35:34]);
-    record[39:36] = viewport_error ? 4'd0 : header[39:36];
+    record[39:36] = viewport_error ? 4'(viewport_last) : header[39:36];
     record[53:40] = header[53:40];
     record[62:54] = header[62:54];
     record[63] = viewport_error;
@@ -361,6 +419,17 @@
     requests.push_back('{STATE, 2'(source), 4'(rand32()), eob, 1'b0, 1'b0, fields});
   endfunction
 
+  // A PRIM with the viewport index of a clamp table entry, sent to every raster
+  function automatic void add_clamp_prim(int source, int entry, bit eob);
+    clamp_t clamp;
+    clamp = clamp_table[entry];
+    clamp_label.push_back($sformatf("link %0d, count %0d, index %0d", source, clamp.count, clamp.index));
+    clamp_want.push_back({clamp.error, clamp.viewport});
+    clamp_taken.push_back(4'd0);
+    clamp_read.push_back(4'd0);
+    requests.push_back('{PRIM, 2'(source), 4'hf, eob, 1'b0, 1'b0, {1'b1, 15'(clamp_label.size() - 1), 12'd0, clamp.index}});
+  endfunction
+
   // STATE that repeats the link's state in force
   function automatic void add_same_state(int source, bit eob);
     requests.push_back('{STATE, 2'(source), 4'(rand32()), eob, 1'b0, 1'b1, 32'd0});
@@ -383,6 +452,10 @@
       add_batch();
       batches_to_add--;
     end
+    while (clamp_batches_to_add > 0) begin
+      add_clamp_batch();
+      clamp_batches_to_add--;
+    end
     while (requests.size() != 0) begin
       request_t     request;
       int           source;
@@ -398,6 +471,10 @@
           header = rand64();
           header[31:0] = next_id;
           next_id++;
+          if (request.fields[31]) begin
+            header[39:36] = request.fields[3:0];
+            clamp_case[header[31:0]] = int'(request.fields[30:16]);
+          end
           attributes = rand64();
           push_flit(source, {request.header_eob, PRIM, request.dest}, header);
           push_flit(source, {request.eob, 7'(rand32())}, attributes);
@@ -501,6 +578,43 @@
     end
   endfunction
 
+  // Every link sends the six fixed-count groups, starting at a different one so that the links
+  // hold different counts at once, and then its own group with a count change inside the batch.
+  function automatic void add_clamp_batch();
+    int          source;
+    int          group;
+    int          last;
+    int          count;
+    logic [31:0] fields;
+
+    source = next_batch % 4;
+    group = clamp_batch < 6 * 4 ? (clamp_batch / 4 + source) % 6 : 6 + source;
+    last = -1;
+    for (int k = 0; k < clamp_table.size(); k++)
+      if (int'(clamp_table[k].group) == group)
+        last = k;
+
+    count = -1;
+    for (int k = 0; k < clamp_table.size(); k++) begin
+      if (int'(clamp_table[k].group) != group)
+        continue;
+      if (int'(clamp_table[k].count) != count) begin
+        count = int'(clamp_table[k].count);
+        fields = random_state();
+        fields[12:8] = clamp_table[k].count;
+        add_state(source, 0, fields);
+      end
+      add_clamp_prim(source, k, k == last);
+    end
+    clamp_batch++;
+    next_batch++;
+  endfunction
+
+  function automatic void add_clamp_cases();
+    clamp_batch = 0;
+    clamp_batches_to_add = 7 * 4;
+  endfunction
+
   // Expanded by the cycle process after the packets already asked for.
   function automatic void add_batches(int count);
     batches_to_add += count;
@@ -565,11 +679,12 @@
     end
     requests.delete();
     batches_to_add = 0;
+    clamp_batches_to_add = 0;
     next_batch = 0;
   endfunction
 
   function automatic bit traffic_done();
-    if (requests.size() != 0 || batches_to_add != 0)
+    if (requests.size() != 0 || batches_to_add != 0 || clamp_batches_to_add != 0)
       return 0;
     for (int i = 0; i < 4; i++) begin
       if (source_queue[i].size() != 0 || geo_offer[i])
@@ -660,6 +775,24 @@
     end
   endfunction
 
+  // A clamp case's viewport index and error bit against its table entry, and where it was seen.
+  function automatic void check_clamp(int r, bit from_bank, logic [31:0] id, logic error, logic [3:0] viewport, bit seen);
+    int    k;
+    string port;
+    if (!clamp_case.exists(id))
+      return;
+    k = clamp_case[id];
+    if ({error, viewport} !== clamp_want[k]) begin
+      port = from_bank ? $sformatf("attr%0d_rsp_data", r) : $sformatf("ras%0d_desc", r);
+      fail($sformatf("clamp case %s: %s gives viewport %0d, error %0b, want %0d, %0b", clamp_label[k], port, viewport,
+                     error, clamp_want[k][3:0], clamp_want[k][4]));
+    end
+    if (seen && from_bank)
+      clamp_read[k] = clamp_read[k] | 4'(1 << r);
+    else if (seen)
+      clamp_taken[k] = clamp_taken[k] | 4'(1 << r);
+  endfunction
+
   // The offered descriptor must be the head of the raster's API order, paired by position.
   function automatic void check_offer(int r, bit take);
     logic [7:0]   slot;
@@ -682,6 +815,7 @@
     want = raster_desc(record, vertex, slot);
     if (ras_desc[r] !== want)
       fail($sformatf("ras%0d descriptor %0d: got %h, want %h (primitive %h)", r, taken[r], ras_desc[r], want, record[31:0]));
+    check_clamp(r, 0, record[31:0], ras_desc[r][144], ras_desc[r][143:140], take);
     if (slot != next_slot[r])
       fail($sformatf("ras%0d slot %0d, want %0d (ring order)", r, slot, next_slot[r]));
     if (held_flag[r][slot])
@@ -724,6 +858,8 @@
         fail($sformatf("attr%0d_rsp_valid is %0b, want %0b", r, rsp_valid[r], rsp_due[r][due]));
       else if (rsp_due[r][due] && rsp_known[r][due] && rsp_data[r] !== rsp_expect[r][due])
         fail($sformatf("attr%0d_rsp_data %h, want %h", r, rsp_data[r], rsp_expect[r][due]));
+      if (rsp_due[r][due] && rsp_known[r][due])
+        check_clamp(r, 1, rsp_expect[r][due][31:0], rsp_data[r][63], rsp_data[r][39:36], 1);
       rsp_due[r][due] = 0;
 
       // frees, oldest slot first
@@ -987,15 +1123,40 @@
     run_traffic();
   endtask
 
+  // Clamp cases first, then random state traffic. The clamp cases run with no gaps on the links,
+  // so that a header can follow its STATE in the next cycle.
   task automatic test_state();
-    geo_gap_pct = 15;
     vtx_gap_pct = 10;
     set_rasters(90, 10, 0, 2, 10);
     set_traffic(0, 8, 30, 40, 0, 5, 40);
+
+    geo_gap_pct = 0;
+    add_clamp_cases();
+    run_traffic();
+
+    geo_gap_pct = 15;
     add_batches(320);
     run_traffic();
+    check_clamp_cases();
   endtask
 
+  // Every clamp case must have reached all four rasters' descriptors and been read back from
+  // all four banks.
+  function automatic void check_clamp_cases();
+    int complete;
+    complete = 0;
+    for (int k = 0; k < clamp_label.size(); k++) begin
+      if (clamp_taken[k] == 4'hf && clamp_read[k] == 4'hf)
+        complete++;
+      else
+        fail($sformatf("clamp case %s: descriptor taken at rasters %b, record read back at %b, want 1111 for both",
+                       clamp_label[k], clamp_taken[k], clamp_read[k]));
+    end
+    $display("clamp cases: %0d of %0d seen at every raster descriptor and bank read", complete, CLAMP_CASES);
+    if (complete != CLAMP_CASES)
+      fail($sformatf("%0d clamp cases complete, want %0d", complete, CLAMP_CASES));
+  endfunction
+
   task automatic test_bad_packets();
     geo_gap_pct = 15;
     vtx_gap_pct = 10;
