// Four-by-four multicast crossbar with round-robin outputs and credit tracking.
module par_xbar (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [3:0]            batch_end,      // by source
  output logic [3:0]            bound_ok,       // by source

  input  logic [3:0][3:0]       offer_valid,    // by source, then output
  input  logic [3:0][3:0]       offer_eob,
  input  logic [3:0][3:0][63:0] offer_flit,
  output logic [3:0][3:0]       offer_grant,    // by source, then output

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

  function automatic logic [1:0] encode(input logic [3:1] one_hot);
    encode = {one_hot[3] || one_hot[2], one_hot[3] || one_hot[1]};
  endfunction

  logic [3:0][3:0] flit_credit_ok;        // by source, then output: at least two flit credits
  logic [3:0][3:0] bound_credit_nonzero;  // by source, then output, after this cycle
  logic [3:0]      bound_credit_ok;       // by source: a boundary credit at every output
  logic [3:0]      strobe;                // by source
  logic [3:0][3:0] request;               // by output, then source
  logic [3:0][3:0] grant;                 // by output, then source
  logic [3:0][3:0] lock_select;           // by output: source whose attribute flit goes next
  logic [3:0]      locked;                // by output: attribute flit goes next, kept as its own flop

  // REQUESTS
  // Every term is a register, so the arbiter starts early in the cycle. A record
  // that ends a batch waits for a boundary credit at all four outputs before its
  // first copy, so its strobe never has to wait once the copies have gone.
  for (genvar o = 0; o < 4; o++) begin : g_request
    for (genvar s = 0; s < 4; s++) begin : g_source
      assign request[o][s] = offer_valid[s][o] && flit_credit_ok[s][o] && !locked[o] && (!offer_eob[s][o] || bound_credit_ok[s]);
      assign offer_grant[s][o] = grant[o][s];
    end
  end

  // STROBE
  // The input unit raises the batch end from registers alone, in the cycle the
  // entry that ends the batch leaves.
  assign strobe = batch_end;
  assign bound_ok = bound_credit_ok;

  for (genvar s = 0; s < 4; s++) begin : g_bound
    always_ff @(posedge clk) begin
      if (rst)
        bound_credit_ok[s] <= 1'b1;
      else
        bound_credit_ok[s] <= &bound_credit_nonzero[s];
    end
  end

  // CREDITS
  // Both outcomes of a grant are prepared from registers, so the grant only
  // selects between them.
  for (genvar s = 0; s < 4; s++) begin : g_credit_source
    for (genvar o = 0; o < 4; o++) begin : g_credit_output
      logic [5:0] flit_credit;          // 0..32
      logic [5:0] flit_sum;
      logic [3:0] bound_credit;         // 0..8
      logic [3:0] bound_next;

      assign flit_sum = flit_credit + {5'd0, flit_return[o][s]};
      assign bound_next = bound_credit + {3'd0, bound_return[o][s]} - {3'd0, strobe[s]};
      assign bound_credit_nonzero[s][o] = (bound_next != 4'd0);

      always_ff @(posedge clk) begin
        if (rst) begin
          flit_credit <= 6'd32;
          flit_credit_ok[s][o] <= 1'b1;
        end else if (grant[o][s]) begin
          flit_credit <= flit_sum - 6'd2;
          flit_credit_ok[s][o] <= (flit_sum >= 6'd4);
        end else begin
          flit_credit <= flit_sum;
          flit_credit_ok[s][o] <= (flit_sum >= 6'd2);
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

  // ARBITERS AND OUTPUT REGISTERS
  for (genvar o = 0; o < 4; o++) begin : g_output
    logic [3:0]  upper;                 // sources at or after the round-robin pointer
    logic [3:0]  masked;
    logic [63:0] flit_next;
    logic        output_clk;
    logic [1:0]  src_q;
    logic [63:0] flit_q;

    assign masked = request[o] & upper;
    assign grant[o] = (|masked) ? lowest_set(masked) : lowest_set(request[o]);

    always_ff @(posedge clk) begin
      if (rst)
        upper <= 4'b1111;
      else if (|grant[o])
        upper <= {|grant[o][2:0], |grant[o][1:0], grant[o][0], 1'b0};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lock_select[o] <= 4'b0000;
        locked[o] <= 1'b0;
      end else begin
        lock_select[o] <= grant[o];
        locked[o] <= |request[o];
      end
    end

    // header of the granted source, or attribute flit of the locked one
    assign flit_next = ({64{grant[o][0] || lock_select[o][0]}} & offer_flit[0][o])
                     | ({64{grant[o][1] || lock_select[o][1]}} & offer_flit[1][o])
                     | ({64{grant[o][2] || lock_select[o][2]}} & offer_flit[2][o])
                     | ({64{grant[o][3] || lock_select[o][3]}} & offer_flit[3][o]);

    par_icg u_icg (
      .clk     (clk),
      .en      ((|request[o]) || locked[o] || rst),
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
        out_valid[o] <= (|request[o]) || locked[o];
        out_strobe[o] <= strobe;
      end
    end
  end

endmodule
