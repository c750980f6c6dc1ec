// Input unit: link receiver, link state, record build and input queue.
module par_input #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         geo_valid,
  output logic         geo_ready,
  input  logic [63:0]  geo_flit,
  input  logic [7:0]   geo_side,

  input  logic         bound_ok,         // a boundary credit at every output
  output logic         batch_end,        // strobe: an entry that ends a batch leaves

  output logic [3:0]   offer_valid,      // by output: oldest entry owed a copy
  output logic [3:0]   offer_eob,
  input  logic [3:0]   allocate,         // by output: granted in the next cycle
  output logic [63:0]  header,           // flit of the granted entry
  output logic [63:0]  attribute         // flit of the entry granted a cycle ago
);

  localparam logic [2:0] TYPE_PRIM = 3'd1;
  localparam logic [2:0] TYPE_STATE = 3'd2;
  localparam logic [2:0] TYPE_EMPTY = 3'd3;

  function automatic logic [1:0] clamp_rate(input logic [1:0] rate);
    clamp_rate = (rate == 2'd3) ? 2'd2 : rate;
  endfunction

  function automatic logic [1:0] combine_rate(input logic [1:0] pipe, input logic [1:0] coarse, input logic [2:0] op);
    logic [1:0] prim;
    logic [2:0] sum;
    prim = clamp_rate(coarse);
    sum = {1'b0, pipe} + {1'b0, prim};
    case (op)
      3'd1: combine_rate = prim;
      3'd2: combine_rate = (pipe < prim) ? pipe : prim;
      3'd3: combine_rate = (pipe > prim) ? pipe : prim;
      3'd4: combine_rate = (sum > 3'd2) ? 2'd2 : sum[1:0];
      default: combine_rate = pipe;
    endcase
  endfunction

  // PORT REGISTER
  logic        port_valid;
  logic [63:0] port_flit;
  logic [7:0]  port_side;

  always_ff @(posedge clk) begin
    port_flit <= geo_flit;
    port_side <= geo_side;
  end

  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= geo_valid && geo_ready;
  end

  // SKID BUFFER
  // The port register feeds the decoder directly while the buffer is empty. The
  // buffer catches the flits still in flight when the decoder stalls, because
  // geo_ready reaches the sender a cycle late and the port register adds one more.
  logic [1:0]  skid_count;
  logic        skid_write_ptr;
  logic        skid_read_ptr;
  logic [71:0] skid_entry0;
  logic [71:0] skid_entry1;
  logic [1:0]  skid_clk;
  logic        skid_empty;       // skid_count is zero, kept as its own flop
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_count_next;

  logic        flit_valid;
  logic [63:0] flit;
  logic [7:0]  side;
  logic        accept;

  assign flit_valid = port_valid || !skid_empty;
  assign {side, flit} = skid_empty ? {port_side, port_flit} : (skid_read_ptr ? skid_entry1 : skid_entry0);

  assign skid_push = port_valid && !(skid_empty && accept);
  assign skid_pop = !skid_empty && accept;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  par_icg u_skid0_icg (
    .clk     (clk),
    .en      ((skid_push && !skid_write_ptr) || rst),
    .test_en (scan_en),
    .gclk    (skid_clk[0])
  );

  par_icg u_skid1_icg (
    .clk     (clk),
    .en      ((skid_push && skid_write_ptr) || rst),
    .test_en (scan_en),
    .gclk    (skid_clk[1])
  );

  always_ff @(posedge skid_clk[0]) begin
    skid_entry0 <= {port_side, port_flit};
  end

  always_ff @(posedge skid_clk[1]) begin
    skid_entry1 <= {port_side, port_flit};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_empty <= 1'b1;
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_empty <= (skid_count_next == 2'd0);
      skid_write_ptr <= skid_write_ptr ^ skid_push;
      skid_read_ptr <= skid_read_ptr ^ skid_pop;
    end
  end

  // Ready is taken away while a flit may still be in the port register, so the
  // buffer never holds more than two.
  always_ff @(posedge clk) begin
    if (rst)
      geo_ready <= 1'b0;
    else
      geo_ready <= (skid_count_next == 2'd0) || (skid_count_next == 2'd1 && !geo_ready);
  end

  // LINK STATE
  logic       state_clk;
  logic       state_load;
  logic [1:0] pipe_rate_x;       // clamped to 0..2
  logic [1:0] pipe_rate_y;
  logic [2:0] combine_op;
  logic [4:0] viewport_count;
  logic [7:0] lane_mask;         // lanes below the attribute count

  par_icg u_state_icg (
    .clk     (clk),
    .en      (state_load || rst),
    .test_en (scan_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst) begin
      pipe_rate_x <= 2'd0;
      pipe_rate_y <= 2'd0;
      combine_op <= 3'd0;
      viewport_count <= 5'd16;
      lane_mask <= 8'hff;
    end else begin
      pipe_rate_x <= clamp_rate(flit[1:0]);
      pipe_rate_y <= clamp_rate(flit[3:2]);
      combine_op <= flit[6:4];
      viewport_count <= flit[12:8];
      for (int lane = 0; lane < 8; lane++) begin
        lane_mask[lane] <= (flit[19:16] > 4'(lane));
      end
    end
  end

  // DECODE
  // A PRIM header waits in the header register for its attribute flit, which is
  // known by position alone.
  logic        header_held;
  logic [3:0]  header_dest;
  logic [63:0] header_record;
  logic        header_clk;
  logic        header_load;
  logic        header_live;

  logic [2:0]  flit_type;
  logic        flit_eob;
  logic        needs_push;
  logic        room;
  logic        push;
  logic        push_end;
  logic        push_eob;
  logic [127:0] push_record;

  assign flit_type = side[6:4];
  assign flit_eob = side[7];
  assign header_live = (header_dest != 4'd0);

  always_comb begin
    if (header_held)
      needs_push = header_live || flit_eob;
    else if (flit_type == TYPE_EMPTY)
      needs_push = 1'b1;
    else if (flit_type == TYPE_PRIM)
      needs_push = 1'b0;
    else
      needs_push = flit_eob;
  end

  assign accept = flit_valid && (room || !needs_push);
  assign push = flit_valid && needs_push && room;
  assign header_load = accept && !header_held && (flit_type == TYPE_PRIM);
  assign state_load = accept && !header_held && (flit_type == TYPE_STATE);

  always_ff @(posedge clk) begin
    if (rst)
      header_held <= 1'b0;
    else if (accept)
      header_held <= header_load;
  end

  // RECORD BUILD
  logic [1:0] rate_x;
  logic [1:0] rate_y;
  logic [3:0] viewport;
  logic [3:0] viewport_last;
  logic       viewport_error;

  assign rate_x = combine_rate(pipe_rate_x, flit[33:32], combine_op);
  assign rate_y = combine_rate(pipe_rate_y, flit[35:34], combine_op);
  assign viewport_error = ({1'b0, flit[39:36]} >= viewport_count);

  // An index out of range takes the last viewport in force. A count of 0 leaves no viewport, so the
  // index is 0 there. A count above 16 never flags an index, so the wrap of bit 4 does not matter.
  assign viewport_last = (viewport_count == 5'd0) ? 4'd0 : viewport_count[3:0] - 4'd1;
  assign viewport = viewport_error ? viewport_last : flit[39:36];

  par_icg u_header_icg (
    .clk     (clk),
    .en      (header_load || rst),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_dest <= side[3:0];
    header_record <= {viewport_error, flit[62:40], viewport, rate_y, rate_x, flit[31:0]};
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign push_record[64 + 8 * lane +: 8] = lane_mask[lane] ? flit[8 * lane +: 8] : 8'd0;
  end

  assign push_record[63:0] = header_record;
  assign push_end = !(header_held && header_live);
  assign push_eob = header_held ? flit_eob : 1'b1;

  // INPUT QUEUE
  // Packets may leave out of order: a record frees its entry once its last copy has left, so a
  // record that waits for a busy output does not hold back copies for the others. Each output is
  // offered the oldest entry that still owes it a copy, and nothing younger than a batch end is
  // offered before the cycle in which the batch end leaves, because its strobe marks the boundary
  // at every output at once.
  logic [3:0][QUEUE_DEPTH-1:0] offer_select;    // by output, one-hot
  logic [3:0]                  granted;         // by output
  logic [QUEUE_DEPTH-1:0]      header_select;   // entry granted in this cycle
  logic [QUEUE_DEPTH-1:0]      attribute_select;

  logic [QUEUE_DEPTH-1:0]                  entry_valid;
  logic [QUEUE_DEPTH-1:0]                  entry_end;
  logic [QUEUE_DEPTH-1:0]                  entry_eob;
  logic [QUEUE_DEPTH-1:0][3:0]             entry_owed;    // outputs still owed a copy
  logic [QUEUE_DEPTH-1:0][127:0]           entry_record;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older;         // older[i][j]: entry i came before entry j
  logic [QUEUE_DEPTH-1:0]                  entry_clk;
  logic                                    full;

  logic [QUEUE_DEPTH-1:0] sent;               // records with every copy gone
  logic [QUEUE_DEPTH-1:0] end_leave;          // batch end that leaves
  logic [QUEUE_DEPTH-1:0] leave;
  logic [QUEUE_DEPTH-1:0] write_select;       // lowest free entry, kept as its own flops

  // LEAVE
  // A record leaves once its copies have gone. An entry that ends a batch leaves in the cycle in
  // which every older entry leaves, and a marker needs a boundary credit at every output first.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_leave
    logic [QUEUE_DEPTH-1:0] held_ahead;       // older entries that stay
    assign sent[i] = !entry_end[i] && (entry_owed[i] == 4'd0);
    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_held_ahead
      assign held_ahead[j] = (j != i) && entry_valid[j] && older[j][i] && !(sent[j] && !entry_eob[j]);
    end
    assign end_leave[i] = entry_valid[i] && entry_eob[i] && (sent[i] || (entry_end[i] && bound_ok)) && !(|held_ahead);
    assign leave[i] = entry_valid[i] && ((sent[i] && !entry_eob[i]) || end_leave[i]);
  end

  assign batch_end = |end_leave;

  // An entry freed in this cycle takes a packet from the next cycle on, so that the write does not
  // wait for the crossbar's credits.
  assign room = !full;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    par_icg u_entry_icg (
      .clk     (clk),
      .en      ((push && write_select[i]) || rst),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_end[i] <= push_end;
      entry_eob[i] <= push_eob;
      entry_record[i] <= push_record;
    end
  end

  // NEXT STATE
  logic [QUEUE_DEPTH-1:0]                  write;
  logic [QUEUE_DEPTH-1:0]                  valid_next;
  logic [QUEUE_DEPTH-1:0]                  eob_next;
  logic [QUEUE_DEPTH-1:0][3:0]             owed_next;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older_next;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_next
    assign write[i] = push && write_select[i];
    assign valid_next[i] = (entry_valid[i] && !leave[i]) || write[i];
    assign eob_next[i] = write[i] ? push_eob : entry_eob[i];
    for (genvar o = 0; o < 4; o++) begin : g_owed
      assign owed_next[i][o] = write[i] ? !push_end && header_dest[o]
                                        : entry_owed[i][o] && !(granted[o] && header_select[i]);
    end
    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_older
      assign older_next[i][j] = write[j] ? (i != j) && valid_next[i]
                              : write[i] ? 1'b0
                              : older[i][j];
    end
  end

  // OFFERS
  // The offers are registers, so a batch end is passed from the cycle it will leave in, as the next
  // state shows it, and only if no older batch end leaves now. A marker's credit is then the one of
  // this cycle, which no strobe has taken. A batch end written now has nothing behind it to pass.
  // The age terms take the entries valid now: an entry that leaves in this cycle owes no copy and
  // is no batch end that stays, so the offers need no leave or push term on that path.
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] ahead;         // ahead[j][i]: entry j before entry i next cycle
  logic [QUEUE_DEPTH-1:0]                  sent_stay;     // valid entries with every copy gone next cycle
  logic [QUEUE_DEPTH-1:0]                  passed_next;   // batch end that leaves in the next cycle
  logic [QUEUE_DEPTH-1:0]                  stays;         // batch end that stays in the next cycle
  logic [QUEUE_DEPTH-1:0]                  eligible_next; // no older batch end stays

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_ahead
    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_ahead_of
      assign ahead[j][i] = (j != i) && entry_valid[j] && (write[i] || older[j][i]);
    end
    assign sent_stay[i] = !entry_end[i] && ((entry_owed[i] & ~(granted & {4{header_select[i]}})) == 4'd0);
  end

  for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_passed
    logic [QUEUE_DEPTH-1:0] kept_ahead;       // older entries that stay in the next cycle
    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_kept_ahead
      assign kept_ahead[k] = (k != j) && entry_valid[k] && older[k][j] && !(sent_stay[k] && !entry_eob[k]);
    end
    assign passed_next[j] = (sent_stay[j] || (entry_end[j] && bound_ok)) && !(|kept_ahead);
    assign stays[j] = entry_valid[j] && entry_eob[j] && !end_leave[j] && !passed_next[j];
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_eligible
    logic [QUEUE_DEPTH-1:0] barrier_ahead;    // batch ends older than entry i that stay
    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_barrier_ahead
      assign barrier_ahead[j] = stays[j] && ahead[j][i];
    end
    assign eligible_next[i] = !(|barrier_ahead);
  end

  for (genvar o = 0; o < 4; o++) begin : g_offer
    logic [QUEUE_DEPTH-1:0] candidate;
    logic [QUEUE_DEPTH-1:0] oldest;

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_candidate
      assign candidate[i] = (entry_valid[i] || write[i]) && eligible_next[i] && owed_next[i][o];
    end
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_oldest
      logic [QUEUE_DEPTH-1:0] candidate_ahead;  // candidates older than entry i
      for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_candidate_ahead
        assign candidate_ahead[j] = candidate[j] && ahead[j][i];
      end
      assign oldest[i] = candidate[i] && !(|candidate_ahead);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        offer_valid[o] <= 1'b0;
        offer_select[o] <= '0;
        offer_eob[o] <= 1'b0;
      end else begin
        offer_valid[o] <= |candidate;
        offer_select[o] <= oldest;
        offer_eob[o] <= |(eob_next & oldest);
      end
    end
  end

  // GRANTED ENTRY
  // A source is granted one output at most in a cycle. Its header leaves in the grant cycle and its
  // attribute flit in the next.
  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= 4'd0;
      header_select <= '0;
      attribute_select <= '0;
    end else begin
      granted <= allocate;
      header_select <= ({QUEUE_DEPTH{allocate[0]}} & offer_select[0]) | ({QUEUE_DEPTH{allocate[1]}} & offer_select[1])
                     | ({QUEUE_DEPTH{allocate[2]}} & offer_select[2]) | ({QUEUE_DEPTH{allocate[3]}} & offer_select[3]);
      attribute_select <= header_select;
    end
  end

  logic [QUEUE_DEPTH:0][63:0] header_or;      // OR of the selected halves of entries below i
  logic [QUEUE_DEPTH:0][63:0] attribute_or;

  assign header_or[0] = '0;
  assign attribute_or[0] = '0;
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_select
    assign header_or[i+1] = header_or[i] | ({64{header_select[i]}} & entry_record[i][63:0]);
    assign attribute_or[i+1] = attribute_or[i] | ({64{attribute_select[i]}} & entry_record[i][127:64]);
  end
  assign header = header_or[QUEUE_DEPTH];
  assign attribute = attribute_or[QUEUE_DEPTH];

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_owed <= '0;
      older <= '0;
      full <= 1'b0;
      write_select <= QUEUE_DEPTH'(1);
    end else begin
      entry_valid <= valid_next;
      entry_owed <= owed_next;
      older <= older_next;
      full <= &valid_next;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        write_select[i] <= !valid_next[i] && ((valid_next & ((QUEUE_DEPTH'(1) << i) - 1'b1)) == ((QUEUE_DEPTH'(1) << i) - 1'b1));
      end
    end
  end

endmodule
