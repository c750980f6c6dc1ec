`timescale 1ns/1ps

module par_tb;

  // CLOCK AND RESET
  real  period_ns;
  real  high_ns;
  real  low_ns;
  logic gclk = 1'b1;
  logic rst_n;

  // PORTS
  logic         geo_valid  [4];
  logic         geo_ready  [4];
  logic [63:0]  geo_flit   [4];
  logic [7:0]   geo_side   [4];
  logic         vtx_valid  [4];
  logic         vtx_ready  [4];
  logic [127:0] vtx_desc   [4];
  logic         ras_valid  [4];
  logic         ras_ready  [4];
  logic [159:0] ras_desc   [4];
  logic         req_valid  [4];
  logic [7:0]   req_slot   [4];
  logic         free_pulse [4];
  logic         rsp_valid  [4];
  logic [127:0] rsp_data   [4];
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  par dut (
    .gclk              (gclk),
    .rst_n             (rst_n),
    .geo0_valid        (geo_valid[0]),
    .geo0_ready        (geo_ready[0]),
    .geo0_flit         (geo_flit[0]),
    .geo0_side         (geo_side[0]),
    .geo1_valid        (geo_valid[1]),
    .geo1_ready        (geo_ready[1]),
    .geo1_flit         (geo_flit[1]),
    .geo1_side         (geo_side[1]),
    .geo2_valid        (geo_valid[2]),
    .geo2_ready        (geo_ready[2]),
    .geo2_flit         (geo_flit[2]),
    .geo2_side         (geo_side[2]),
    .geo3_valid        (geo_valid[3]),
    .geo3_ready        (geo_ready[3]),
    .geo3_flit         (geo_flit[3]),
    .geo3_side         (geo_side[3]),
    .vtx0_valid        (vtx_valid[0]),
    .vtx0_ready        (vtx_ready[0]),
    .vtx0_desc         (vtx_desc[0]),
    .vtx1_valid        (vtx_valid[1]),
    .vtx1_ready        (vtx_ready[1]),
    .vtx1_desc         (vtx_desc[1]),
    .vtx2_valid        (vtx_valid[2]),
    .vtx2_ready        (vtx_ready[2]),
    .vtx2_desc         (vtx_desc[2]),
    .vtx3_valid        (vtx_valid[3]),
    .vtx3_ready        (vtx_ready[3]),
    .vtx3_desc         (vtx_desc[3]),
    .ras0_valid        (ras_valid[0]),
    .ras0_ready        (ras_ready[0]),
    .ras0_desc         (ras_desc[0]),
    .ras1_valid        (ras_valid[1]),
    .ras1_ready        (ras_ready[1]),
    .ras1_desc         (ras_desc[1]),
    .ras2_valid        (ras_valid[2]),
    .ras2_ready        (ras_ready[2]),
    .ras2_desc         (ras_desc[2]),
    .ras3_valid        (ras_valid[3]),
    .ras3_ready        (ras_ready[3]),
    .ras3_desc         (ras_desc[3]),
    .attr0_req_valid   (req_valid[0]),
    .attr0_req_slot    (req_slot[0]),
    .attr0_free        (free_pulse[0]),
    .attr0_rsp_valid   (rsp_valid[0]),
    .attr0_rsp_data    (rsp_data[0]),
    .attr1_req_valid   (req_valid[1]),
    .attr1_req_slot    (req_slot[1]),
    .attr1_free        (free_pulse[1]),
    .attr1_rsp_valid   (rsp_valid[1]),
    .attr1_rsp_data    (rsp_data[1]),
    .attr2_req_valid   (req_valid[2]),
    .attr2_req_slot    (req_slot[2]),
    .attr2_free        (free_pulse[2]),
    .attr2_rsp_valid   (rsp_valid[2]),
    .attr2_rsp_data    (rsp_data[2]),
    .attr3_req_valid   (req_valid[3]),
    .attr3_req_slot    (req_slot[3]),
    .attr3_free        (free_pulse[3]),
    .attr3_rsp_valid   (rsp_valid[3]),
    .attr3_rsp_data    (rsp_data[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // PORT CHECKERS
  int cycle;
  int port_errors [4];

  for (genvar i = 0; i < 4; i++) begin : g_check
    par_tb_port_check #(.INDEX(i)) u_check (
      .gclk      (gclk),
      .rst_n     (rst_n),
      .cycle     (cycle),
      .geo_ready (geo_ready[i]),
      .vtx_ready (vtx_ready[i]),
      .ras_valid (ras_valid[i]),
      .ras_ready (ras_ready[i]),
      .ras_desc  (ras_desc[i]),
      .req_valid (req_valid[i]),
      .rsp_valid (rsp_valid[i]),
      .rsp_data  (rsp_data[i]),
      .errors    (port_errors[i])
    );
  end

  // RUN CONTROL
  typedef enum int {ENTERING, IN_RESET, NORMAL} phase_t;

  string       test;
  int          seed;
  logic [63:0] xorshift;
  int          errors;
  bit          finished;
  logic        rst_drive;
  bit          garbage;                // neighbours drive random inputs while the block is in reset
  int          low_count;
  int          high_count;
  phase_t      phase;
  int          last_progress;
  int          stall_limit;
  int          max_cycles;

  // SOURCES
  localparam logic [2:0] PRIM  = 3'd1;
  localparam logic [2:0] STATE = 3'd2;
  localparam logic [2:0] EMPTY = 3'd3;

  typedef struct packed {
    logic [2:0]  kind;
    logic [1:0]  source;
    logic [3:0]  dest;
    logic        eob;
    logic        header_eob;
    logic        keep;                  // STATE repeats the state in force
    logic [31:0] fields;
  } request_t;

  request_t    requests [$];
  int          batches_to_add;
  logic [71:0] source_queue [4][$];    // {side, flit}
  int          source_start [4];
  bit          geo_offer [4];
  logic [71:0] geo_current [4];
  int          geo_gap_pct;
  logic [31:0] source_state [4];       // STATE fields in force on each link
  int          next_batch;
  int          geo_taken [4];          // flits taken since reset
  logic [31:0] next_id;

  // VERTEX FEEDERS
  logic [127:0] vtx_queue [4][$];
  logic [127:0] vtx_taken [4][$];
  bit           vtx_offer [4];
  logic [127:0] vtx_current [4];
  int           vtx_gap_pct;
  int           vtx_count [4];         // descriptors taken since reset

  // RASTERS
  typedef struct packed {
    logic [7:0]  slot;
    logic [31:0] free_at;
  } held_t;

  typedef struct packed {
    logic [31:0] at;
    logic [7:0]  slot;
  } read_t;

  logic [127:0] expected [4][$];        // records in API order
  held_t        held [4][$];
  bit           held_flag [4][256];
  logic [127:0] bank [4][256];
  read_t        read_plan [4][$];
  logic [7:0]   next_slot [4];
  int           ready_pct [4];
  int           block_from [4];
  int           block_to [4];
  int           burst_from [4];
  int           burst_to [4];
  bit           read_after_take [4];
  int           read_pct [4];
  int           read_any_pct [4];
  bit           free_hold [4];
  int           free_pct [4];
  int           free_min [4];
  int           free_max [4];
  int           spare_frees [4];        // frees to send while every slot is free
  int           taken [4];
  int           mismatch_pct;

  // read responses due, by cycle modulo 8
  bit           rsp_due [4][8];
  bit           rsp_known [4][8];
  logic [127:0] rsp_expect [4][8];

  // THROUGHPUT
  int delivered;
  int window_low;
  int window_high;
  int window_start;
  int window_end;

  // DESCRIPTOR PACE
  int pace [4][$];                      // cycles allowed before each record due at the raster
  int batch_skipped [4];                // batches with nothing for the raster since its last record
  bit batch_has [4];
  bit pace_on [4];
  bit pace_done [4];
  int pace_count [4];
  int pace_from;
  int pace_to [4];
  int pace_start [4];
  int pace_budget [4];

  // TRAFFIC KNOBS
  int prims_min;
  int prims_max;
  int multicast_pct;
  int full_mask_pct;
  int state_pct;
  int bad_pct;
  int empty_pct;
  int end_on_prim_pct;
  int header_eob_pct;

  // RANDOM NUMBERS
  function automatic logic [31:0] rand32();
    xorshift ^= xorshift << 13;
    xorshift ^= xorshift >> 7;
    xorshift ^= xorshift << 17;
    return xorshift[31:0] ^ xorshift[63:32];
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int pct);
    return int'(rand32() % 32'd100) < pct;
  endfunction

  function automatic logic [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  function automatic logic [127:0] rand128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  // FAILURES
  function automatic void fail(string message);
    if (finished)
      return;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors + port_errors[0] + port_errors[1] + port_errors[2] + port_errors[3] >= 10)
      finish_run();
  endfunction

  function automatic void finish_run();
    int total;
    if (finished)
      return;
    finished = 1;
    total = errors + port_errors[0] + port_errors[1] + port_errors[2] + port_errors[3];
    if (total == 0) begin
      $display("test %s: %0d cycles", test, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test %s: %0d errors", test, total);
    end
    $finish;
  endfunction

  // PREDICTOR
  localparam logic [31:0] STATE_DEFAULT = 32'h0008_1000;   // viewport count 16, attribute count 8
  localparam logic [31:0] STATE_FIELDS  = 32'h000f_1f7f;

  function automatic logic [1:0] clamp_rate(logic [1:0] rate);
    return rate == 2'd3 ? 2'd2 : rate;
  endfunction

  function automatic logic [1:0] combine(logic [2:0] op, logic [1:0] pipeline_rate, logic [1:0] coarse_rate);
    logic [1:0] p;
    logic [1:0] c;
    logic [2:0] sum;
    p = clamp_rate(pipeline_rate);
    c = clamp_rate(coarse_rate);
    sum = {1'b0, p} + {1'b0, c};
    case (op)
      3'd1: return c;
      3'd2: return p < c ? p : c;
      3'd3: return p > c ? p : c;
      3'd4: return sum > 3'd2 ? 2'd2 : sum[1:0];
      default: return p;
    endcase
  endfunction

  function automatic logic [127:0] build_record(logic [63:0] header, logic [63:0] attributes, logic [31:0] state);
    logic [127:0] record;
    int           viewport_count;
    int           attribute_count;
    logic         viewport_error;

    viewport_count = int'(state[12:8]) > 16 ? 16 : int'(state[12:8]);
    attribute_count = int'(state[19:16]) > 8 ? 8 : int'(state[19:16]);
    viewport_error = int'(header[39:36]) >= viewport_count;

    record[31:0] = header[31:0];
    record[33:32] = combine(state[6:4], state[1:0], header[33:32]);
    record[35:34] = combine(state[6:4], state[3:2], header[35:34]);
    record[39:36] = viewport_error ? 4'd0 : header[39:36];
    record[53:40] = header[53:40];
    record[62:54] = header[62:54];
    record[63] = viewport_error;
    for (int lane = 0; lane < 8; lane++)
      record[64 + 8 * lane +: 8] = lane < attribute_count ? attributes[8 * lane +: 8] : 8'd0;
    return record;
  endfunction

  function automatic logic [159:0] raster_desc(logic [127:0] record, logic [127:0] vertex, logic [7:0] slot);
    return {record[53:40], record[31:0] != vertex[31:0], record[63], record[39:36], record[35:32], slot, vertex};
  endfunction

  // PACKETS
  function automatic void push_flit(int source, logic [7:0] side, logic [63:0] flit);
    source_queue[source].push_back({side, flit});
  endfunction

  function automatic logic [127:0] vertex_for(logic [31:0] id);
    logic [127:0] vertex;
    vertex = rand128();
    vertex[31:0] = id;
    if (chance(mismatch_pct))
      vertex[31:0] = id ^ (rand32() | 32'd1);
    return vertex;
  endfunction

  // Packets are queued as requests and turned into flits and predictions by the cycle process,
  // so that the heavy code has one call site (Verilator inlines every call).
  function automatic void add_prim(int source, logic [3:0] dest, bit eob, bit header_eob);
    requests.push_back('{PRIM, 2'(source), dest, eob, header_eob, 1'b0, 32'd0});
  endfunction

  function automatic void add_state(int source, bit eob, logic [31:0] fields);
    requests.push_back('{STATE, 2'(source), 4'(rand32()), eob, 1'b0, 1'b0, fields});
  endfunction

  // STATE that repeats the link's state in force
  function automatic void add_same_state(int source, bit eob);
    requests.push_back('{STATE, 2'(source), 4'(rand32()), eob, 1'b0, 1'b1, 32'd0});
  endfunction

  function automatic void add_empty(int source, bit eob);
    requests.push_back('{EMPTY, 2'(source), 4'(rand32()), eob, 1'b0, 1'b0, 32'd0});
  endfunction

  function automatic void add_reserved(int source, bit eob);
    logic [2:0] kind;
    kind = 3'(urange(3, 7));
    if (kind == 3'd3)
      kind = 3'd0;
    requests.push_back('{kind, 2'(source), 4'(rand32()), eob, 1'b0, 1'b0, 32'd0});
  endfunction

  function automatic void make_flits();
    while (batches_to_add > 0) begin
      add_batch();
      batches_to_add--;
    end
    while (requests.size() != 0) begin
      request_t     request;
      int           source;
      logic [63:0]  header;
      logic [63:0]  attributes;
      logic [127:0] record;
      logic [31:0]  fields;

      request = requests.pop_front();
      source = int'(request.source);
      case (request.kind)
        PRIM: begin
          header = rand64();
          header[31:0] = next_id;
          next_id++;
          attributes = rand64();
          push_flit(source, {request.header_eob, PRIM, request.dest}, header);
          push_flit(source, {request.eob, 7'(rand32())}, attributes);
          record = build_record(header, attributes, source_state[source]);
          for (int r = 0; r < 4; r++) begin
            if (request.dest[r]) begin
              expected[r].push_back(record);
              vtx_queue[r].push_back(vertex_for(record[31:0]));
              pace[r].push_back(2 + batch_skipped[r]);
              batch_skipped[r] = 0;
              batch_has[r] = 1;
            end
          end
        end
        STATE: begin
          fields = request.keep ? source_state[source] : request.fields & STATE_FIELDS;
          header = rand64();
          header[31:0] = (header[31:0] & ~STATE_FIELDS) | fields;
          push_flit(source, {request.eob, STATE, request.dest}, header);
          source_state[source] = fields;
        end
        default:
          push_flit(source, {request.eob, request.kind, request.dest}, rand64());
      endcase

      if (request.eob || request.kind == EMPTY) begin
        for (int r = 0; r < 4; r++) begin
          if (!batch_has[r])
            batch_skipped[r]++;
          batch_has[r] = 0;
        end
      end
    end
  endfunction

  function automatic logic [31:0] random_state();
    logic [31:0] fields;
    int          counts [9] = '{0, 1, 2, 7, 15, 16, 17, 24, 31};
    fields = rand32();
    fields[12:8] = 5'(counts[urange(0, 8)]);
    if (chance(30))
      fields[19:16] = 4'd8;
    return fields;
  endfunction

  function automatic logic [3:0] random_dest();
    if (chance(multicast_pct))
      return chance(full_mask_pct) ? 4'hf : 4'(urange(1, 15));
    return 4'b0001 << urange(0, 3);
  endfunction

  // One batch in API order, from the source whose turn it is.
  function automatic void add_batch();
    int  source;
    int  count;
    bit  prim_end;

    source = next_batch % 4;
    next_batch++;

    if (chance(empty_pct)) begin
      add_empty(source, bad_pct == 0 || chance(50));
      return;
    end

    count = urange(prims_min, prims_max);
    prim_end = count > 0 && chance(end_on_prim_pct);
    for (int i = 0; i < count; i++) begin
      if (chance(state_pct))
        add_state(source, 0, random_state());
      if (chance(bad_pct)) begin
        case (urange(0, 2))
          0: add_prim(source, 4'd0, 0, chance(50));
          1: add_reserved(source, 0);
          default: add_same_state(source, 0);
        endcase
      end
      add_prim(source, random_dest(), prim_end && i == count - 1, chance(header_eob_pct));
    end
    if (prim_end)
      return;

    // batch end with no record
    if (bad_pct > 0) begin
      case (urange(0, 4))
        0: add_empty(source, 1);
        1: add_empty(source, 0);
        2: begin
          if (chance(state_pct))
            add_state(source, 1, random_state());
          else
            add_same_state(source, 1);
        end
        3: add_prim(source, 4'd0, 1, chance(50));
        default: add_reserved(source, 1);
      endcase
    end else if (state_pct > 0 && chance(30)) begin
      add_state(source, 1, random_state());
    end else begin
      add_empty(source, 1);
    end
  endfunction

  // Expanded by the cycle process after the packets already asked for.
  function automatic void add_batches(int count);
    batches_to_add += count;
  endfunction

  // Unicast batches with destinations rotating over the rasters.
  function automatic void add_rotating(int count, int prims);
    repeat (count) begin
      for (int i = 0; i < prims; i++)
        add_prim(next_batch % 4, 4'b0001 << (i % 4), i == prims - 1, 0);
      next_batch++;
    end
  endfunction

  // Batches with the same destinations for every primitive.
  function automatic void add_fixed(int count, int prims, logic [3:0] even_dest, logic [3:0] odd_dest);
    repeat (count) begin
      for (int i = 0; i < prims; i++)
        add_prim(next_batch % 4, i % 2 == 0 ? even_dest : odd_dest, i == prims - 1, 0);
      next_batch++;
    end
  endfunction

  function automatic void add_empties(int count, int eob_pct);
    repeat (count) begin
      add_empty(next_batch % 4, chance(eob_pct));
      next_batch++;
    end
  endfunction

  // NEIGHBOUR MODELS
  function automatic void clear_models();
    for (int i = 0; i < 4; i++) begin
      source_queue[i].delete();
      source_start[i] = 0;
      geo_offer[i] = 0;
      geo_taken[i] = 0;
      vtx_count[i] = 0;
      source_state[i] = STATE_DEFAULT;
      vtx_queue[i].delete();
      vtx_taken[i].delete();
      vtx_offer[i] = 0;
      expected[i].delete();
      pace[i].delete();
      batch_skipped[i] = 0;
      batch_has[i] = 0;
      pace_on[i] = 0;
      held[i].delete();
      read_plan[i].delete();
      for (int slot = 0; slot < 256; slot++)
        held_flag[i][slot] = 0;
      next_slot[i] = 8'd0;
      spare_frees[i] = 0;
      block_from[i] = 0;
      block_to[i] = 0;
      burst_from[i] = 0;
      burst_to[i] = 0;
      for (int k = 0; k < 8; k++) begin
        rsp_due[i][k] = 0;
        rsp_known[i][k] = 0;
      end
    end
    requests.delete();
    batches_to_add = 0;
    next_batch = 0;
  endfunction

  function automatic bit traffic_done();
    if (requests.size() != 0 || batches_to_add != 0)
      return 0;
    for (int i = 0; i < 4; i++) begin
      if (source_queue[i].size() != 0 || geo_offer[i])
        return 0;
      if (vtx_queue[i].size() != 0 || vtx_offer[i] || vtx_taken[i].size() != 0)
        return 0;
      if (expected[i].size() != 0 || read_plan[i].size() != 0)
        return 0;
      for (int k = 0; k < 8; k++)
        if (rsp_due[i][k])
          return 0;
    end
    return 1;
  endfunction

  function automatic void progress();
    last_progress = cycle;
  endfunction

  // Sources deal batches in rotation; the queue already holds them in each link's order.
  function automatic void drive_sources(bit first);
    for (int s = 0; s < 4; s++) begin
      if (!geo_offer[s] && source_queue[s].size() != 0 && cycle >= source_start[s] && (first || !chance(geo_gap_pct))) begin
        geo_offer[s] = 1;
        geo_current[s] = source_queue[s].pop_front();
      end
      geo_valid[s] = geo_offer[s];
      {geo_side[s], geo_flit[s]} = geo_offer[s] ? geo_current[s] : {rand64(), 8'(rand32())};
    end
  endfunction

  function automatic void take_sources();
    for (int s = 0; s < 4; s++) begin
      if (geo_offer[s] && geo_ready[s]) begin
        geo_offer[s] = 0;
        geo_taken[s]++;
        progress();
      end
    end
  endfunction

  function automatic void drive_vertex(bit first);
    for (int r = 0; r < 4; r++) begin
      if (!vtx_offer[r] && vtx_queue[r].size() != 0 && (first || !chance(vtx_gap_pct))) begin
        vtx_offer[r] = 1;
        vtx_current[r] = vtx_queue[r].pop_front();
      end
      vtx_valid[r] = vtx_offer[r];
      vtx_desc[r] = vtx_offer[r] ? vtx_current[r] : rand128();
    end
  endfunction

  function automatic void take_vertex();
    for (int r = 0; r < 4; r++) begin
      if (vtx_offer[r] && vtx_ready[r]) begin
        vtx_taken[r].push_back(vtx_current[r]);
        vtx_offer[r] = 0;
        vtx_count[r]++;
        progress();
      end
    end
  endfunction

  function automatic logic [7:0] held_slot(int r);
    return held[r][urange(0, held[r].size() - 1)].slot;
  endfunction

  // A raster retires a record every two cycles and passes a batch with nothing for it in one
  // cycle, so descriptors taken in a window may span no more than the sum of those cycles.
  function automatic void take_pace(int r, int allowed);
    int span;
    if (!pace_on[r])
      return;
    pace_count[r]++;
    if (pace_count[r] == pace_from) begin
      pace_start[r] = cycle;
      pace_budget[r] = 0;
    end else if (pace_count[r] > pace_from && pace_count[r] <= pace_to[r]) begin
      pace_budget[r] += allowed;
      if (pace_count[r] == pace_to[r]) begin
        span = cycle - pace_start[r];
        pace_done[r] = 1;
        $display("ras%0d: %0d descriptors in %0d cycles, %0d allowed", r, pace_to[r] - pace_from, span, pace_budget[r]);
        if (span > pace_budget[r])
          fail($sformatf("ras%0d took %0d cycles for %0d descriptors, the rate allows %0d", r, span,
                         pace_to[r] - pace_from, pace_budget[r]));
      end
    end
  endfunction

  // The offered descriptor must be the head of the raster's API order, paired by position.
  function automatic void check_offer(int r, bit take);
    logic [7:0]   slot;
    logic [127:0] record;
    logic [127:0] vertex;
    logic [159:0] want;

    if (expected[r].size() == 0) begin
      fail($sformatf("ras%0d offers a descriptor with no record due: %h", r, ras_desc[r]));
      return;
    end
    if (vtx_taken[r].size() == 0) begin
      fail($sformatf("ras%0d offers a descriptor before its vertex descriptor was taken", r));
      return;
    end

    record = expected[r][0];
    vertex = vtx_taken[r][0];
    slot = ras_desc[r][135:128];
    want = raster_desc(record, vertex, slot);
    if (ras_desc[r] !== want)
      fail($sformatf("ras%0d descriptor %0d: got %h, want %h (primitive %h)", r, taken[r], ras_desc[r], want, record[31:0]));
    if (slot != next_slot[r])
      fail($sformatf("ras%0d slot %0d, want %0d (ring order)", r, slot, next_slot[r]));
    if (held_flag[r][slot])
      fail($sformatf("ras%0d slot %0d is still held by the raster", r, slot));
    if (held[r].size() >= 256)
      fail($sformatf("ras%0d offers a descriptor while the raster holds all 256 slots", r));

    if (take) begin
      void'(expected[r].pop_front());
      void'(vtx_taken[r].pop_front());
      take_pace(r, pace[r].pop_front());
      held[r].push_back('{slot, 32'(cycle + urange(free_min[r], free_max[r]))});
      held_flag[r][slot] = 1;
      bank[r][slot] = record;
      next_slot[r] = slot + 8'd1;
      if (read_after_take[r])
        read_plan[r].push_back('{32'(cycle + 1), slot});
      taken[r]++;
      delivered++;
      if (delivered == window_low)
        window_start = cycle;
      if (delivered == window_high)
        window_end = cycle;
      progress();
    end
  endfunction

  function automatic void drive_rasters(bit first);
    for (int r = 0; r < 4; r++) begin
      bit         ready;
      bit         release_slot;
      bit         read;
      logic [7:0] slot;
      int         due;
      int         freed;

      // responses due now
      due = cycle % 8;
      if (rsp_valid[r] !== rsp_due[r][due])
        fail($sformatf("attr%0d_rsp_valid is %0b, want %0b", r, rsp_valid[r], rsp_due[r][due]));
      else if (rsp_due[r][due] && rsp_known[r][due] && rsp_data[r] !== rsp_expect[r][due])
        fail($sformatf("attr%0d_rsp_data %h, want %h", r, rsp_data[r], rsp_expect[r][due]));
      rsp_due[r][due] = 0;

      // frees, oldest slot first
      release_slot = 0;
      freed = -1;
      if (first) begin
        release_slot = 1;
      end else if (spare_frees[r] > 0 && held[r].size() == 0 && expected[r].size() == 0) begin
        release_slot = 1;
        spare_frees[r]--;
      end else if (!free_hold[r] && held[r].size() != 0 && int'(held[r][0].free_at) <= cycle && chance(free_pct[r])) begin
        release_slot = 1;
        freed = int'(held[r][0].slot);
        held_flag[r][held[r][0].slot] = 0;
        void'(held[r].pop_front());
      end
      free_pulse[r] = release_slot;

      // read requests
      read = 1;
      if (read_plan[r].size() != 0 && int'(read_plan[r][0].at) == cycle) begin
        slot = read_plan[r][0].slot;
        void'(read_plan[r].pop_front());
      end
      else if (first)
        slot = 8'(rand32());
      else if (cycle >= burst_from[r] && cycle < burst_to[r])
        slot = held[r].size() != 0 && chance(75) ? held_slot(r) : 8'(rand32());
      else if (freed >= 0 && chance(read_pct[r]))
        slot = 8'(freed);
      else if (held[r].size() != 0 && chance(read_pct[r]))
        slot = held_slot(r);
      else if (chance(read_any_pct[r]))
        slot = 8'(rand32());
      else
        read = 0;
      req_valid[r] = read;
      req_slot[r] = read ? slot : 8'(rand32());
      if (read) begin
        due = (cycle + 5) % 8;
        rsp_due[r][due] = 1;
        rsp_known[r][due] = held_flag[r][slot] || int'(slot) == freed;
        rsp_expect[r][due] = bank[r][slot];
      end

      // descriptor offers
      if (first)
        ready = 1;
      else if (cycle >= block_from[r] && cycle < block_to[r])
        ready = 0;
      else
        ready = chance(ready_pct[r]);
      ras_ready[r] = ready;
      if (ras_valid[r])
        check_offer(r, ready);
    end
  endfunction

  // Inputs while the block is in reset or entering it: idle, or random when garbage is set.
  function automatic void drive_reset_inputs();
    bit all;
    all = garbage && rst_drive && high_count == 4;
    for (int i = 0; i < 4; i++) begin
      geo_valid[i] = garbage && (all || chance(60));
      geo_flit[i] = rand64();
      geo_side[i] = 8'(rand32());
      vtx_valid[i] = garbage && (all || chance(60));
      vtx_desc[i] = rand128();
      ras_ready[i] = garbage && (all || chance(50));
      req_valid[i] = garbage && (all || chance(50));
      req_slot[i] = 8'(rand32());
      free_pulse[i] = garbage && (all || chance(50));
      rsp_due[i][cycle % 8] = 0;
    end
  endfunction

  // CYCLE
  event cycle_done;

  // Inputs change and outputs are read in the middle of each cycle; the cycle's transfers
  // happen at the rising edge that ends it.
  task automatic step();
    bit first;

    @(negedge gclk);
    cycle++;
    rst_n = rst_drive;
    make_flits();

    if (rst_drive && high_count >= 5)
      phase = NORMAL;
    else if (low_count >= 5 || (high_count >= 1 && high_count < 5))
      phase = IN_RESET;
    else
      phase = ENTERING;
    first = phase == NORMAL && high_count == 5;

    if (phase == NORMAL) begin
      drive_sources(first);
      drive_vertex(first);
      drive_rasters(first);
      take_sources();
      take_vertex();
    end else begin
      drive_reset_inputs();
      progress();
    end

    if (rst_drive) begin
      high_count = high_count < 1000 ? high_count + 1 : high_count;
      low_count = 0;
    end else begin
      low_count = low_count < 1000 ? low_count + 1 : low_count;
      high_count = 0;
    end

    if (cycle - last_progress > stall_limit) begin
      fail($sformatf("no transfer for %0d cycles", stall_limit));
      report_outstanding();
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      report_outstanding();
      finish_run();
    end
  endtask

  function automatic void report_outstanding();
    for (int i = 0; i < 4; i++)
      $display("  link %0d: %0d flits to send; raster %0d: %0d records due, %0d vertex descriptors to send, %0d taken and unpaired, %0d slots held",
               i, source_queue[i].size() + geo_offer[i], i, expected[i].size(), vtx_queue[i].size() + vtx_offer[i],
               vtx_taken[i].size(), held[i].size());
  endfunction

  initial begin : cycles
    forever begin
      step();
      -> cycle_done;
    end
  end

  // Reset of the whole front end: the neighbour models restart with the block.
  task automatic apply_reset(int length, bit with_garbage);
    garbage = with_garbage;
    rst_drive = 0;
    clear_models();
    repeat (length)
      @(cycle_done);
    rst_drive = 1;
    while (high_count < 5)
      @(cycle_done);
  endtask

  // Run until every record has reached its raster, then check that nothing else comes out.
  task automatic run_traffic();
    while (!traffic_done())
      @(cycle_done);
    repeat (20)
      @(cycle_done);
    for (int s = 0; s < 4; s++)
      if (geo_ready[s] !== 1'b1)
        fail($sformatf("geo%0d_ready low with no packet left to move", s));
  endtask

  // Hold one source back until another link has taken nothing for a number of cycles.
  task automatic hold_until_quiet(int late, int busy, int quiet);
    int last;
    int since;
    source_start[late] = cycle + 100000;
    last = geo_taken[busy];
    since = cycle;
    while (cycle - since < quiet) begin
      @(cycle_done);
      if (geo_taken[busy] != last) begin
        last = geo_taken[busy];
        since = cycle;
      end
    end
  endtask

  task automatic run_for(int cycles);
    repeat (cycles)
      @(cycle_done);
  endtask

  task automatic wait_all_held(int count, int limit);
    int start;
    start = cycle;
    while (held[0].size() < count || held[1].size() < count || held[2].size() < count || held[3].size() < count) begin
      @(cycle_done);
      if (cycle - start > limit) begin
        fail($sformatf("rasters hold %0d %0d %0d %0d slots, want %0d each", held[0].size(), held[1].size(),
                       held[2].size(), held[3].size(), count));
        report_outstanding();
        finish_run();
      end
    end
  endtask

  // SETTINGS
  task automatic set_rasters(int ready, int reads, int any_reads, int free_low, int free_high);
    for (int r = 0; r < 4; r++) begin
      ready_pct[r] = ready;
      read_after_take[r] = 1;
      read_pct[r] = reads;
      read_any_pct[r] = any_reads;
      free_hold[r] = 0;
      free_pct[r] = 100;
      free_min[r] = free_low;
      free_max[r] = free_high;
    end
  endtask

  task automatic set_traffic(int low, int high, int multicast, int state, int bad, int empty, int prim_end);
    prims_min = low;
    prims_max = high;
    multicast_pct = multicast;
    full_mask_pct = 30;
    state_pct = state;
    bad_pct = bad;
    empty_pct = empty;
    end_on_prim_pct = prim_end;
    header_eob_pct = bad > 0 ? 30 : 0;
  endtask

  task automatic hold_all(bit hold);
    for (int r = 0; r < 4; r++)
      free_hold[r] = hold;
  endtask

  // TESTS
  task automatic test_workload();
    int batches;
    int base;
    int order[32];
    int pick;
    int swap;

    batches = 128;
    for (int n = 0; n < batches; n++) begin
      // eight primitives for each raster, in a random order
      for (int i = 0; i < 32; i++)
        order[i] = i % 4;
      for (int i = 31; i > 0; i--) begin
        pick = urange(0, i);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end

      for (int i = 0; i < 32; i++)
        add_prim(n % 4, 4'b0001 << order[i], i == 31, 0);
      next_batch++;
    end
    window_low = batches * 32 / 8;
    window_high = batches * 32 * 7 / 8;
    run_traffic();
    begin
      real figure;
      figure = real'(window_high - window_low) / real'(window_end - window_start);
      $display("FIGURE prims_per_cycle %0.3f", figure);
      if (figure < 1.9)
        fail($sformatf("%0.3f primitives per cycle in the steady state, below 1.9", figure));
    end

    // batches of eight, two for each raster, dealt in turn from a raster that differs per link
    base = delivered;
    batches = 512;
    for (int n = 0; n < batches; n++) begin
      for (int i = 0; i < 8; i++)
        add_prim(n % 4, 4'b0001 << ((i + n) % 4), i == 7, 0);
      next_batch++;
    end
    window_low = base + batches * 8 / 8;
    window_high = base + batches * 8 * 7 / 8;
    run_traffic();
    begin
      real figure;
      figure = real'(window_high - window_low) / real'(window_end - window_start);
      $display("batches of eight: %0.3f primitives per cycle", figure);
      if (figure < 1.9)
        fail($sformatf("%0.3f primitives per cycle in the steady state with batches of eight, below 1.9", figure));
    end
  endtask

  task automatic test_multicast();
    geo_gap_pct = 10;
    vtx_gap_pct = 10;
    set_rasters(85, 10, 2, 2, 20);
    set_traffic(0, 10, 80, 0, 0, 10, 50);
    full_mask_pct = 40;
    add_batches(300);
    run_traffic();
  endtask

  task automatic test_state();
    geo_gap_pct = 15;
    vtx_gap_pct = 10;
    set_rasters(90, 10, 0, 2, 10);
    set_traffic(0, 8, 30, 40, 0, 5, 40);
    add_batches(320);
    run_traffic();
  endtask

  task automatic test_bad_packets();
    geo_gap_pct = 15;
    vtx_gap_pct = 10;
    set_rasters(90, 10, 2, 2, 10);
    set_traffic(0, 6, 30, 15, 30, 10, 40);
    add_batches(400);
    run_traffic();
  endtask

  // Source 1 runs ahead by eight EMPTY batches and then a PRIM whose end needs boundary
  // credit at every output, while source 0 still owes batch 0.
  task automatic deadlock_case(logic [3:0] late_dest, logic [3:0] early_dest);
    source_start[0] = cycle + 80;
    for (int n = 0; n < 36; n++) begin
      int source;
      source = n % 4;
      next_batch++;
      if (n == 0)
        add_prim(0, late_dest, 1, 0);
      else if (n == 33)
        add_prim(1, early_dest, 1, 0);
      else
        add_empty(source, 1);
    end
    run_for(79);
    if (geo_taken[1] < 8 || geo_taken[2] < 8 || geo_taken[3] < 8)
      fail($sformatf("%0d, %0d and %0d EMPTY batches taken from sources 1 to 3 while batch 0 is owed, want 8 each",
                     geo_taken[1], geo_taken[2], geo_taken[3]));
    run_traffic();
  endtask

  // While one source owes its batch, the others must get their packets and batch ends into the
  // reorder buffers up to the room there (32 flits and 8 batch ends a source), and the join units
  // must take descriptors. Two sources fill their parts at every raster, the third sends EMPTY.
  task automatic slack_case(int late);
    int start;
    int fill_a;
    int fill_b;
    int ends;
    int earlier [4];

    fill_a = (late + 1) % 4;
    ends = (late + 2) % 4;
    fill_b = (late + 3) % 4;
    source_start[late] = cycle + 100;
    for (int s = 0; s < 4; s++)
      earlier[s] = s < late ? 1 : 0;

    for (int n = 0; n < 48; n++) begin
      int source;
      source = n % 4;
      next_batch++;
      if (n == late) begin
        add_prim(source, 4'b1111, 0, 0);
        add_prim(source, 4'b1111, 1, 0);
      end else if (n > late && n < late + 4 && source != ends) begin
        for (int i = 0; i < 20; i++)
          add_prim(source, 4'b1111, i == 19, 0);
      end else begin
        add_empty(source, 1);
      end
    end

    start = cycle;
    while (cycle < start + 99)
      @(cycle_done);
    if (geo_taken[fill_a] < 32 + earlier[fill_a] || geo_taken[fill_b] < 32 + earlier[fill_b] || geo_taken[ends] < 8 + earlier[ends])
      fail($sformatf("links stalled before the reorder buffers were full: %0d and %0d flits from sources %0d and %0d, %0d EMPTY from source %0d",
                     geo_taken[fill_a], geo_taken[fill_b], fill_a, fill_b, geo_taken[ends], ends));
    for (int r = 0; r < 4; r++)
      if (vtx_count[r] < 8)
        fail($sformatf("vtx%0d took %0d descriptors while its records wait, want at least 8", r, vtx_count[r]));
    run_traffic();
  endtask

  // Rasters held not ready until the regions, boundary queues and join queues behind them fill,
  // then sources that run ahead of a late one.
  task automatic test_credits();
    geo_gap_pct = 0;
    vtx_gap_pct = 0;
    set_rasters(100, 5, 0, 2, 8);
    stall_limit = 1200;

    // raster 0 stopped behind a long stream of its own records and runs of EMPTY
    set_traffic(14, 20, 20, 10, 0, 0, 50);
    block_from[0] = cycle;
    block_to[0] = cycle + 500;
    for (int n = 0; n < 12; n++) begin
      for (int i = 0; i < 20; i++)
        add_prim(next_batch % 4, chance(70) ? 4'b0001 : random_dest(), i == 19, 0);
      next_batch++;
    end
    add_empties(36, 100);
    add_batches(12);
    run_traffic();

    // raster 2 stopped while a long stretch of batches holds nothing for it
    block_from[2] = cycle + 20;
    block_to[2] = cycle + 420;
    add_fixed(8, 12, 4'b0100, 4'b1011);
    add_empties(40, 50);
    add_fixed(24, 4, 4'b1011, 4'b1011);
    add_batches(8);
    run_traffic();

    // sources ahead of a late one
    set_rasters(100, 0, 0, 2, 4);
    stall_limit = 300;
    apply_reset(8, 0);
    deadlock_case(4'b0001, 4'b0001);
    apply_reset(8, 0);
    deadlock_case(4'b1111, 4'b0001);
    apply_reset(8, 0);
    deadlock_case(4'b0001, 4'b1111);
    for (int late = 0; late < 4; late++) begin
      apply_reset(8, 0);
      slack_case(late);
    end
    apply_reset(8, 0);
    ends_ahead_case();
    apply_reset(8, 0);
    region_ahead_case();
  endtask

  // Sources 1 to 3 send sixteen batches each, back to back, while source 0 owes batch 0, a PRIM
  // for every raster. Their batches end on EMPTY, on EMPTY after a PRIM for every raster, or on
  // such a PRIM. A batch end past the boundary room would overwrite an older boundary that lies
  // before some records, so it shows as records out of order.
  task automatic ends_ahead_case();
    add_prim(0, 4'b1111, 1, 0);
    next_batch++;
    for (int n = 1; n < 64; n++) begin
      int source;
      source = n % 4;
      if (source == 0) begin
        add_empty(0, 1);
      end else begin
        case ((n / 4) % 3)
          0: add_empty(source, 1);
          1: begin
            add_prim(source, 4'b1111, 0, 0);
            add_empty(source, 1);
          end
          default: add_prim(source, 4'b1111, 1, 0);
        endcase
      end
      next_batch++;
    end

    // eight batch ends a source fit at every raster: 16 flits
    hold_until_quiet(0, 1, 40);
    $display("ends ahead: links 1 to 3 took %0d, %0d and %0d flits while batch 0 was owed", geo_taken[1], geo_taken[2],
             geo_taken[3]);
    for (int s = 1; s < 4; s++)
      if (geo_taken[s] < 16)
        fail($sformatf("geo%0d took %0d flits while batch 0 was owed, want the 16 of its first eight batches", s,
                       geo_taken[s]));
    source_start[0] = cycle;
    run_traffic();
  endtask

  // Source 1 fills its region at raster 0 with batch 1 and sends batch 5 behind it while
  // source 0 owes batch 0. No flit of batch 5 may overwrite batch 1.
  task automatic region_ahead_case();
    for (int n = 0; n < 8; n++) begin
      if (n == 1 || n == 5) begin
        for (int i = 0; i < (n == 1 ? 16 : 4); i++)
          add_prim(1, 4'b0001, n == 1 ? i == 15 : i == 3, 0);
      end else begin
        add_empty(n % 4, 1);
      end
      next_batch++;
    end
    hold_until_quiet(0, 1, 60);
    $display("region ahead: link 1 took %0d flits while batch 0 was owed", geo_taken[1]);
    if (geo_taken[1] < 32)
      fail($sformatf("geo1 took %0d flits while batch 0 was owed, want at least 32", geo_taken[1]));
    source_start[0] = cycle;
    run_traffic();
  endtask

  // Descriptor pace at one raster over the records now queued for it. The window opens at the
  // 64th record: until the other sources' regions fill, the source whose batch is read gets
  // only its round-robin share of the crossbar output.
  task automatic pace_phase(int r, int records);
    pace_on[r] = 1;
    pace_done[r] = 0;
    pace_count[r] = 0;
    pace_to[r] = records - 4;
    run_traffic();
    if (!pace_done[r])
      fail($sformatf("ras%0d: pace window of records %0d to %0d not reached", r, pace_from, pace_to[r]));
    pace_on[r] = 0;
  endtask

  // Each raster alone at full rate. One record a batch makes its reorder buffer change source
  // after every record, and every sixteenth batch of a source ends on the last flit of its
  // region. Then batches of one to three records, each followed by up to three batches with
  // nothing for the raster: EMPTY, STATE, a dropped PRIM or records for another raster.
  task automatic batch_end_pace();
    geo_gap_pct = 0;
    vtx_gap_pct = 0;
    mismatch_pct = 0;
    set_rasters(100, 0, 0, 2, 2);
    for (int r = 0; r < 4; r++)
      read_after_take[r] = 0;
    pace_from = 64;
    apply_reset(8, 0);

    for (int r = 0; r < 4; r++) begin
      for (int n = 0; n < 160; n++) begin
        add_prim(next_batch % 4, 4'b0001 << r, 1, 0);
        next_batch++;
      end
      pace_phase(r, 160);
    end

    for (int r = 0; r < 4; r++) begin
      int records;
      records = 0;
      repeat (128) begin
        int count;
        count = urange(1, 3);
        for (int i = 0; i < count; i++)
          add_prim(next_batch % 4, 4'b0001 << r, i == count - 1, 0);
        next_batch++;
        records += count;
        repeat (urange(0, 3)) begin
          case (urange(0, 3))
            0: add_empty(next_batch % 4, chance(50));
            1: add_same_state(next_batch % 4, 1);
            2: add_prim(next_batch % 4, 4'd0, 1, 0);
            default: add_prim(next_batch % 4, 4'b0001 << ((r + urange(1, 3)) % 4), 1, 0);
          endcase
          next_batch++;
        end
      end
      pace_phase(r, records);
    end
  endtask

  task automatic test_batch_end();
    geo_gap_pct = 20;
    vtx_gap_pct = 10;
    set_rasters(85, 10, 0, 2, 10);
    set_traffic(1, 4, 50, 10, 0, 5, 80);
    full_mask_pct = 40;
    add_batches(400);
    run_traffic();
    batch_end_frames();
    batch_end_pace();
  endtask

  // Batches that end on a PRIM's attribute flit, from the first cycle after reset: unicast,
  // multicast, two PRIMs with the second ending the batch, then one from every source. Each
  // record is read back, so a boundary between header and attribute flit shows as a wrong
  // record or a missing one.
  task automatic batch_end_frames();
    geo_gap_pct = 0;
    vtx_gap_pct = 0;
    mismatch_pct = 0;
    set_rasters(100, 0, 0, 2, 4);
    apply_reset(8, 0);
    for (int n = 0; n < 20; n++) begin
      case (n)
        0, 4: add_prim(0, 4'b0001, 1, 0);
        8: add_prim(0, 4'b0101, 1, 0);
        12: begin
          add_prim(0, 4'b0001, 0, 0);
          add_prim(0, 4'b0001, 1, 0);
        end
        16, 17, 18, 19: add_prim(n % 4, 4'b0001, 1, 0);
        default: add_empty(n % 4, 1);
      endcase
      next_batch++;
    end
    run_traffic();
  endtask

  task automatic test_bank();
    geo_gap_pct = 0;
    vtx_gap_pct = 0;
    set_rasters(100, 20, 0, 2, 6);
    stall_limit = 400;

    // frees while all slots are free, then every ring filled
    for (int r = 0; r < 4; r++)
      spare_frees[r] = 3;
    run_for(6);
    hold_all(1);
    add_rotating(34, 32);
    wait_all_held(256, 1500);
    run_for(60);
    hold_all(0);
    run_traffic();

    // reads in every cycle on rasters 1 and 3 stop their descriptors
    for (int r = 0; r < 4; r++) begin
      read_after_take[r] = 0;
      read_pct[r] = 30;
      read_any_pct[r] = 10;
    end
    add_rotating(12, 32);
    run_for(60);
    burst_from[1] = cycle + 1;
    burst_to[1] = cycle + 49;
    burst_from[3] = cycle + 1;
    burst_to[3] = cycle + 49;
    run_for(12);
    begin
      int before_1;
      int before_3;
      before_1 = taken[1];
      before_3 = taken[3];
      run_for(38);
      if (taken[1] != before_1 || taken[3] != before_3)
        fail($sformatf("descriptors taken while reads run in every cycle: %0d at raster 1, %0d at raster 3",
                       taken[1] - before_1, taken[3] - before_3));
      if (expected[1].size() == 0 || expected[3].size() == 0)
        fail("no records left behind the reads");
    end
    run_traffic();

    // frees after the rings drained, then full again
    for (int r = 0; r < 4; r++) begin
      spare_frees[r] = 4;
      read_pct[r] = 20;
      read_any_pct[r] = 0;
    end
    run_for(8);
    hold_all(1);
    add_rotating(33, 32);
    wait_all_held(256, 1500);
    run_for(30);
    hold_all(0);
    run_traffic();

    full_ring_case();
  endtask

  // A free in the first cycle after reset, while all slots are free, must be dropped: raster 0
  // then takes exactly 256 of 257 records and the last waits for a free. Every slot is read
  // back while the ring is full.
  task automatic full_ring_case();
    int count;
    int taken_before;
    apply_reset(8, 0);
    taken_before = taken[0];
    for (int r = 0; r < 4; r++) begin
      read_after_take[r] = 0;
      read_pct[r] = 0;
      read_any_pct[r] = 0;
    end
    hold_all(1);
    count = 0;
    while (count < 257) begin
      if (next_batch % 4 == 0) begin
        int prims;
        prims = 257 - count < 8 ? 257 - count : 8;
        for (int i = 0; i < prims; i++)
          add_prim(0, 4'b0001, i == prims - 1, 0);
        count += prims;
      end else begin
        add_empty(next_batch % 4, 1);
      end
      next_batch++;
    end

    begin
      int start;
      start = cycle;
      while (held[0].size() < 256 && cycle - start < 1500)
        @(cycle_done);
    end
    run_for(30);
    if (taken[0] - taken_before != 256 || expected[0].size() != 1)
      fail($sformatf("ras0 took %0d of 257 records with no slot freed, want 256", taken[0] - taken_before));
    for (int slot = 0; slot < 256; slot++)
      read_plan[0].push_back('{32'(cycle + 1 + slot), 8'(slot)});
    run_for(262);
    hold_all(0);
    run_traffic();
  endtask

  // Resets in mid-traffic with random inputs during each, and every port used in the first
  // cycle after it.
  task automatic test_reset();
    geo_gap_pct = 10;
    vtx_gap_pct = 10;
    set_rasters(80, 10, 5, 2, 30);
    set_traffic(2, 8, 30, 20, 10, 5, 50);
    for (int k = 0; k < 4; k++) begin
      add_batches(60);
      run_for(urange(120, 360));
      apply_reset(8 + 3 * k, 1);
    end

    // the rings must hold 256 records again after a reset with slots held
    set_rasters(100, 10, 0, 2, 6);
    hold_all(1);
    add_rotating(33, 32);
    wait_all_held(256, 1500);
    run_for(30);
    hold_all(0);
    run_traffic();
  endtask

  task automatic test_mismatch();
    geo_gap_pct = 10;
    vtx_gap_pct = 20;
    set_rasters(85, 10, 0, 2, 10);
    set_traffic(0, 8, 40, 10, 0, 5, 50);
    mismatch_pct = 30;
    add_batches(300);
    run_traffic();
  endtask

  task automatic test_random();
    geo_gap_pct = urange(0, 50);
    vtx_gap_pct = urange(0, 50);
    set_rasters(urange(40, 100), urange(0, 30), urange(0, 10), 2, urange(2, 40));
    set_traffic(0, urange(4, 14), urange(0, 60), urange(0, 30), urange(0, 20), urange(0, 20), urange(0, 100));
    mismatch_pct = urange(0, 10);
    for (int r = 0; r < 4; r++) begin
      ready_pct[r] = urange(40, 100);
      if (chance(50)) begin
        block_from[r] = cycle + urange(0, 600);
        block_to[r] = block_from[r] + urange(20, 200);
      end
      if (chance(30)) begin
        burst_from[r] = cycle + urange(0, 600);
        burst_to[r] = burst_from[r] + urange(10, 60);
      end
    end
    $display("random: gaps %0d %0d, prims %0d-%0d, multicast %0d, state %0d, bad %0d, empty %0d, prim end %0d",
             geo_gap_pct, vtx_gap_pct, prims_min, prims_max, multicast_pct, state_pct, bad_pct, empty_pct, end_on_prim_pct);
    add_batches(800);
    run_traffic();
  endtask

  // MAIN
  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    test = "workload";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    xorshift = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed) * 64'h0000_0100_0000_01b3;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;

    errors = 0;
    finished = 0;
    cycle = 0;
    rst_drive = 0;
    rst_n = 0;
    garbage = 0;
    low_count = 0;
    high_count = 0;
    phase = ENTERING;
    last_progress = 0;
    stall_limit = 300;
    max_cycles = 20000;
    scan_en = 0;
    scan_in = '0;
    geo_gap_pct = 0;
    vtx_gap_pct = 0;
    mismatch_pct = 0;
    next_id = rand32();
    delivered = 0;
    window_low = -1;
    window_high = -1;
    window_start = 0;
    window_end = 0;
    for (int i = 0; i < 4; i++) begin
      geo_valid[i] = 0;
      geo_flit[i] = '0;
      geo_side[i] = '0;
      vtx_valid[i] = 0;
      vtx_desc[i] = '0;
      ras_ready[i] = 0;
      req_valid[i] = 0;
      req_slot[i] = '0;
      free_pulse[i] = 0;
      taken[i] = 0;
      for (int slot = 0; slot < 256; slot++)
        bank[i][slot] = '0;
    end
    set_rasters(100, 0, 0, 2, 2);
    set_traffic(0, 8, 0, 0, 0, 0, 50);
    clear_models();

    fork
      forever begin
        #(high_ns) gclk = 1'b0;
        #(low_ns) gclk = 1'b1;
      end
    join_none

    // power-up reset, with random inputs in the reset test
    apply_reset(10, test == "reset");

    case (test)
      "workload":    test_workload();
      "multicast":   test_multicast();
      "state":       test_state();
      "bad_packets": test_bad_packets();
      "credits":     test_credits();
      "batch_end":   test_batch_end();
      "bank":        test_bank();
      "reset":       test_reset();
      "mismatch":    test_mismatch();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    @(posedge gclk);
    #(low_ns / 2.0);
    finish_run();
  end

endmodule
