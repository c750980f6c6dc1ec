`timescale 1ns/1ps

package par_tb_gates;

  // Eight gates a raster: crossbar output, RAM write, RAM read, header register, and the
  // boundary queues of sources 0 to 3.
  localparam int GATES = 32;

  int edges [GATES];                // rising edges of each gated clock
  int cells [GATES];                // gate cells found for each entry

  function automatic string gate_path(int g);
    int raster;
    raster = g / 8;
    case (g % 8)
      0: return $sformatf("u_xbar.g_output[%0d].u_icg.", raster);
      1: return $sformatf("u_rob%0d.u_write_icg.", raster);
      2: return $sformatf("u_rob%0d.u_read_icg.", raster);
      3: return $sformatf("u_rob%0d.u_header_icg.", raster);
      default: return $sformatf("u_rob%0d.g_source[%0d].u_bound_icg.", raster, g % 8 - 4);
    endcase
  endfunction

  function automatic string gate_name(int g);
    int raster;
    raster = g / 8;
    case (g % 8)
      0: return $sformatf("crossbar output %0d", raster);
      1: return $sformatf("reorder buffer %0d RAM write", raster);
      2: return $sformatf("reorder buffer %0d RAM read", raster);
      3: return $sformatf("reorder buffer %0d header register", raster);
      default: return $sformatf("reorder buffer %0d boundary queue of source %0d", raster, g % 8 - 4);
    endcase
  endfunction

  // Entry of a gate cell from its instance path, or -1 for gates that are not checked.
  function automatic int gate_index(string path);
    for (int g = 0; g < GATES; g++) begin
      string part;
      part = gate_path(g);
      for (int i = 0; i + part.len() <= path.len(); i++)
        if (path.substr(i, i + part.len() - 1) == part)
          return g;
    end
    return -1;
  endfunction

endpackage

// The wrappers are flattened in the mutant netlists, so edges are counted at the kit cell, whose
// instance path keeps the wrapper's name in both forms.
module par_tb_gate_edges (
  input logic gated
);

  int index;

  initial begin
    index = par_tb_gates::gate_index($sformatf("%m"));
    if (index >= 0)
      par_tb_gates::cells[index]++;
  end

  always @(posedge gated)
    if (index >= 0)
      par_tb_gates::edges[index]++;

endmodule

module par_tb_gate_check;

  import par_tb_gates::*;

  // WORK TAKEN AT THE LINKS
  int         records [4];          // PRIM copies for each raster
  int         batch_ends [4];       // batch ends from each source
  bit         in_packet [4];        // PRIM header taken, attribute flit next
  logic [3:0] packet_dest [4];
  logic       seen_ready [4];
  int         high_edges;
  bit         last_normal;
  bit         started;

  // GATE EDGES
  int edges_seen [GATES];
  int opened [GATES];               // edges that end a cycle out of reset
  bit reported [GATES];

  initial begin
    high_edges = 0;
    last_normal = 0;
    started = 0;
    for (int i = 0; i < 4; i++) begin
      records[i] = 0;
      batch_ends[i] = 0;
      in_packet[i] = 0;
      packet_dest[i] = '0;
      seen_ready[i] = 0;
    end
    for (int g = 0; g < GATES; g++) begin
      edges_seen[g] = 0;
      opened[g] = 0;
      reported[g] = 0;
    end
  end

  // Cycles that the traffic taken so far lets the gate open: a flit a cycle at the output, one
  // RAM write and one read for each flit, one header a record, one boundary a batch end.
  function automatic int allowed(int g);
    int raster;
    raster = g / 8;
    case (g % 8)
      0, 1, 2: return 2 * records[raster];
      3:       return records[raster];
      default: return batch_ends[g % 8 - 4];
    endcase
  endfunction

  // LINK TRAFFIC
  // A transfer ends a cycle with valid and ready high. Cycles from the first with rst_n low to
  // the fifth rising edge that samples it high again are left out, on both sides of the count.
  always @(posedge par_tb.gclk) begin
    bit normal;

    normal = par_tb.rst_n && high_edges >= 5;
    for (int s = 0; s < 4; s++) begin
      logic [7:0] side;

      side = par_tb.geo_side[s];
      if (!normal) begin
        in_packet[s] = 0;
      end else if (par_tb.geo_valid[s] && seen_ready[s]) begin
        if (in_packet[s]) begin
          for (int r = 0; r < 4; r++)
            if (packet_dest[s][r])
              records[r]++;
          if (side[7])
            batch_ends[s]++;
          in_packet[s] = 0;
        end else if (side[6:4] == 3'd1) begin
          packet_dest[s] = side[3:0];
          in_packet[s] = 1;
        end else if (side[7] || side[6:4] == 3'd3) begin
          batch_ends[s]++;
        end
      end
    end

    last_normal = normal;
    if (par_tb.rst_n)
      high_edges = high_edges < 1000 ? high_edges + 1 : high_edges;
    else
      high_edges = 0;
  end

  // GATE BUDGET
  // Edges at the rising edge that began this cycle belong to the cycle before it.
  always @(negedge par_tb.gclk) begin
    if (!started) begin
      started = 1;
      for (int g = 0; g < GATES; g++)
        if (cells[g] != 1)
          par_tb.fail($sformatf("%s: %0d clock gate cells found at %s, want 1", gate_name(g), cells[g], gate_path(g)));
    end

    for (int s = 0; s < 4; s++)
      seen_ready[s] = par_tb.geo_ready[s];

    for (int g = 0; g < GATES; g++) begin
      if (last_normal)
        opened[g] += edges[g] - edges_seen[g];
      edges_seen[g] = edges[g];
      if (!reported[g] && opened[g] > allowed(g)) begin
        reported[g] = 1;
        par_tb.fail($sformatf("%s: clock gate open in %0d of the cycles out of reset, the traffic taken allows %0d",
                              gate_name(g), opened[g], allowed(g)));
      end
    end
  end

endmodule

// Bound from here, so that the bench itself stays at the ports and runs on netlists.
bind par_tb par_tb_gate_check u_gate_check ();
bind ICGx2_ASAP7_75t_L par_tb_gate_edges u_gate_edges (.gated(GCLK));
