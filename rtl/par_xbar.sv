// Four-by-four multicast crossbar with a one-cycle-ahead allocator and credit tracking.
module par_xbar (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [3:0]            batch_end,      // by source
  output logic [3:0]            bound_ok,       // by source

  input  logic [3:0][3:0]       offer_valid,    // by source, then output
  input  logic [3:0][3:0]       offer_eob,
  output logic [3:0][3:0]       allocate,       // by source, then output: grant in the next cycle
  input  logic [3:0][63:0]      header,         // by source: flit of the granted entry
  input  logic [3:0][63:0]      attribute,      // by source: flit of the entry granted a cycle ago

  output logic [3:0]            out_valid,      // by output
  output logic [3:0][1:0]       out_src,
  output logic [3:0][63:0]      out_flit,
  output logic [3:0][3:0]       out_strobe,     // by output, then source
  input  logic [3:0][3:0]       flit_return,    // by output, then source
  input  logic [3:0][3:0]       bound_return    // by output, then source
);

  function automatic logic [3:0] lowest_set(input logic [3:0] bits);
    lowest_set[0] = bits[0];
    lowest_set[1] = bits[1] && !bits[0];
    lowest_set[2] = bits[2] && !(|bits[1:0]);
    lowest_set[3] = bits[3] && !(|bits[2:0]);
  endfunction

  function automatic logic [3:0] round_robin(input logic [3:0] bits, input logic [3:0] upper);
    round_robin = (|(bits & upper)) ? lowest_set(bits & upper) : lowest_set(bits);
  endfunction

  function automatic logic [1:0] encode(input logic [3:1] one_hot);
    encode = {one_hot[3] || one_hot[2], one_hot[3] || one_hot[1]};
  endfunction

  logic [3:0][3:0] flit_credit_ok;        // by source, then output: at least two flit credits
  logic [3:0][3:0] flit_credit_ok_next;
  logic [3:0][3:0] bound_credit_nonzero;  // by source, then output, after this cycle
  logic [3:0]      bound_credit_ok;       // by source: a boundary credit at every output
  logic [3:0][3:0] bound_credit_spare;   // by source, then output: two or more after this cycle
  logic [3:0]      bound_spare;           // by source: two boundary credits at every output
  logic [3:0]      strobe;                // by source
  logic [3:0][3:0] request;               // by output, then source, for the next cycle
  logic [3:0][3:0] grant;                 // by output, then source
  logic [3:0][3:0] lock_select;           // by output: source whose attribute flit goes now
  logic [3:0][3:0] upper;                 // by output: sources at or after the round-robin pointer
  logic [1:0]      first_output;          // allocation order, turned every cycle

  // STROBE
  // The input unit raises the batch end from registers alone, in the cycle the
  // entry that ends the batch leaves.
  assign strobe = batch_end;
  assign bound_ok = bound_credit_ok;

  for (genvar s = 0; s < 4; s++) begin : g_bound
    always_ff @(posedge clk) begin
      if (rst) begin
        bound_credit_ok[s] <= 1'b1;
        bound_spare[s] <= 1'b1;
      end else begin
        bound_credit_ok[s] <= &bound_credit_nonzero[s];
        bound_spare[s] <= &bound_credit_spare[s];
      end
    end
  end

  // CREDITS
  for (genvar s = 0; s < 4; s++) begin : g_credit_source
    for (genvar o = 0; o < 4; o++) begin : g_credit_output
      logic [5:0] flit_credit;          // 0..32
      logic [5:0] flit_sum;
      logic [3:0] flit_at_least;        // flit_credit at least 1, 2, 3 and 4
      logic [3:0] bound_credit;         // 0..8
      logic [3:0] bound_next;

      assign flit_sum = flit_credit + {5'd0, flit_return[o][s]};
      assign bound_next = bound_credit + {3'd0, bound_return[o][s]} - {3'd0, strobe[s]};
      assign bound_credit_nonzero[s][o] = (bound_next != 4'd0);
      assign bound_credit_spare[s][o] = (bound_next >= 4'd2);

      // Thresholds kept as flops, so that the next cycle's credit check is a few gates.
      assign flit_credit_ok_next[s][o] = grant[o][s] ? (flit_at_least[3] || (flit_at_least[2] && flit_return[o][s]))
                                                     : (flit_at_least[1] || (flit_at_least[0] && flit_return[o][s]));

      always_ff @(posedge clk) begin
        if (rst) begin
          flit_credit <= 6'd32;
          flit_credit_ok[s][o] <= 1'b1;
          flit_at_least <= 4'b1111;
        end else begin
          flit_credit <= grant[o][s] ? flit_sum - 6'd2 : flit_sum;
          flit_credit_ok[s][o] <= flit_credit_ok_next[s][o];
          for (int k = 0; k < 4; k++) begin
            flit_at_least[k] <= (grant[o][s] ? flit_sum - 6'd2 : flit_sum) >= 6'(k + 1);
          end
        end
      end

      always_ff @(posedge clk) begin
        if (rst)
          bound_credit <= 4'd8;
        else
          bound_credit <= bound_next;
      end
    end
  end

  // REQUESTS
  // Requests are for the next cycle. An output granted now sends its attribute
  // flit then, so it takes no request. A record that ends a batch waits for a
  // boundary credit at all four outputs before its first copy, so its strobe
  // never has to wait once the copies have gone. It may be offered in the
  // cycle in which the batch end ahead of it strobes, so it asks for two.
  for (genvar o = 0; o < 4; o++) begin : g_request
    for (genvar s = 0; s < 4; s++) begin : g_source
      assign request[o][s] = offer_valid[s][o] && !(|grant[o]) && flit_credit_ok_next[s][o]
                             && (!offer_eob[s][o] || bound_spare[s]);
    end
  end

  // ALLOCATOR
  // Outputs take sources in turn, starting from a different output every cycle,
  // and each source goes to one output at most, so that it reads one header a
  // cycle. Each output picks among the sources left by round robin.
  logic [3:0][3:0][3:0] order_grant;    // by first output, then output, then source

  for (genvar first = 0; first < 4; first++) begin : g_order
    always_comb begin
      logic [3:0] taken;
      taken = 4'd0;
      for (int k = 0; k < 4; k++) begin
        order_grant[first][(first + k) % 4] = round_robin(request[(first + k) % 4] & ~taken, upper[(first + k) % 4]);
        taken = taken | order_grant[first][(first + k) % 4];
      end
    end
  end

  logic [3:0][3:0] allocation;          // by output, then source

  assign allocation = order_grant[first_output];

  for (genvar s = 0; s < 4; s++) begin : g_allocate
    for (genvar o = 0; o < 4; o++) begin : g_output_bit
      assign allocate[s][o] = allocation[o][s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      first_output <= 2'd0;
    else
      first_output <= first_output + 2'd1;
  end

  // OUTPUT REGISTERS
  for (genvar o = 0; o < 4; o++) begin : g_output
    logic [63:0] flit_next;
    logic        output_clk;
    logic [1:0]  src_q;
    logic [63:0] flit_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        upper[o] <= 4'b1111;
        grant[o] <= 4'b0000;
        lock_select[o] <= 4'b0000;
      end else begin
        if (|allocation[o])
          upper[o] <= {|allocation[o][2:0], |allocation[o][1:0], allocation[o][0], 1'b0};
        grant[o] <= allocation[o];
        lock_select[o] <= grant[o];
      end
    end

    // header of the granted source, or attribute flit of the locked one
    assign flit_next = ({64{grant[o][0]}} & header[0]) | ({64{lock_select[o][0]}} & attribute[0])
                     | ({64{grant[o][1]}} & header[1]) | ({64{lock_select[o][1]}} & attribute[1])
                     | ({64{grant[o][2]}} & header[2]) | ({64{lock_select[o][2]}} & attribute[2])
                     | ({64{grant[o][3]}} & header[3]) | ({64{lock_select[o][3]}} & attribute[3]);

    par_icg u_icg (
      .clk     (clk),
      .en      ((|grant[o]) || (|lock_select[o]) || rst),
      .test_en (scan_en),
      .gclk    (output_clk)
    );

    always_ff @(posedge output_clk) begin
      src_q <= encode(grant[o][3:1] | lock_select[o][3:1]);
      flit_q <= flit_next;
    end

    assign out_src[o] = src_q;
    assign out_flit[o] = flit_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid[o] <= 1'b0;
        out_strobe[o] <= 4'd0;
      end else begin
        out_valid[o] <= (|grant[o]) || (|lock_select[o]);
        out_strobe[o] <= strobe;
      end
    end
  end

endmodule
