// Per-primitive attribute and shading-rate router.
module par #(
  parameter int JOIN_DEPTH = 8,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         gclk,
  input  logic         rst_n,

  input  logic         geo0_valid,
  output logic         geo0_ready,
  input  logic [63:0]  geo0_flit,
  input  logic [7:0]   geo0_side,

  input  logic         geo1_valid,
  output logic         geo1_ready,
  input  logic [63:0]  geo1_flit,
  input  logic [7:0]   geo1_side,

  input  logic         geo2_valid,
  output logic         geo2_ready,
  input  logic [63:0]  geo2_flit,
  input  logic [7:0]   geo2_side,

  input  logic         geo3_valid,
  output logic         geo3_ready,
  input  logic [63:0]  geo3_flit,
  input  logic [7:0]   geo3_side,

  input  logic         vtx0_valid,
  output logic         vtx0_ready,
  input  logic [127:0] vtx0_desc,

  input  logic         vtx1_valid,
  output logic         vtx1_ready,
  input  logic [127:0] vtx1_desc,

  input  logic         vtx2_valid,
  output logic         vtx2_ready,
  input  logic [127:0] vtx2_desc,

  input  logic         vtx3_valid,
  output logic         vtx3_ready,
  input  logic [127:0] vtx3_desc,

  output logic         ras0_valid,
  input  logic         ras0_ready,
  output logic [159:0] ras0_desc,

  output logic         ras1_valid,
  input  logic         ras1_ready,
  output logic [159:0] ras1_desc,

  output logic         ras2_valid,
  input  logic         ras2_ready,
  output logic [159:0] ras2_desc,

  output logic         ras3_valid,
  input  logic         ras3_ready,
  output logic [159:0] ras3_desc,

  input  logic         attr0_req_valid,
  input  logic [7:0]   attr0_req_slot,
  input  logic         attr0_free,
  output logic         attr0_rsp_valid,
  output logic [127:0] attr0_rsp_data,

  input  logic         attr1_req_valid,
  input  logic [7:0]   attr1_req_slot,
  input  logic         attr1_free,
  output logic         attr1_rsp_valid,
  output logic [127:0] attr1_rsp_data,

  input  logic         attr2_req_valid,
  input  logic [7:0]   attr2_req_slot,
  input  logic         attr2_free,
  output logic         attr2_rsp_valid,
  output logic [127:0] attr2_rsp_data,

  input  logic         attr3_req_valid,
  input  logic [7:0]   attr3_req_slot,
  input  logic         attr3_free,
  output logic         attr3_rsp_valid,
  output logic [127:0] attr3_rsp_data,

  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // RESET TREE
  logic [3:0] input_rst;
  logic       xbar_rst;
  logic [3:0] rob_rst;
  logic [3:0] join_rst;
  logic [3:0] bank_rst;

  par_reset u_reset (
    .clk       (gclk),
    .rst_n     (rst_n),
    .input_rst (input_rst),
    .xbar_rst  (xbar_rst),
    .rob_rst   (rob_rst),
    .join_rst  (join_rst),
    .bank_rst  (bank_rst)
  );

  // Scan chains are stitched in the netlist.
  assign scan_out = 32'd0;

  // INPUT UNITS
  logic [3:0]            bound_ok;
  logic [3:0]            batch_end;
  logic [3:0][3:0]       offer_valid;
  logic [3:0][3:0]       offer_eob;
  logic [3:0][3:0]       allocate;
  logic [3:0][63:0]      header;
  logic [3:0][63:0]      attribute;

  par_input #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_input0 (
    .clk         (gclk),
    .rst         (input_rst[0]),
    .scan_en     (scan_en),
    .geo_valid   (geo0_valid),
    .geo_ready   (geo0_ready),
    .geo_flit    (geo0_flit),
    .geo_side    (geo0_side),
    .bound_ok        (bound_ok[0]),
    .batch_end       (batch_end[0]),
    .offer_valid     (offer_valid[0]),
    .offer_eob       (offer_eob[0]),
    .allocate        (allocate[0]),
    .header          (header[0]),
    .attribute       (attribute[0])
  );

  par_input #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_input1 (
    .clk         (gclk),
    .rst         (input_rst[1]),
    .scan_en     (scan_en),
    .geo_valid   (geo1_valid),
    .geo_ready   (geo1_ready),
    .geo_flit    (geo1_flit),
    .geo_side    (geo1_side),
    .bound_ok        (bound_ok[1]),
    .batch_end       (batch_end[1]),
    .offer_valid     (offer_valid[1]),
    .offer_eob       (offer_eob[1]),
    .allocate        (allocate[1]),
    .header          (header[1]),
    .attribute       (attribute[1])
  );

  par_input #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_input2 (
    .clk         (gclk),
    .rst         (input_rst[2]),
    .scan_en     (scan_en),
    .geo_valid   (geo2_valid),
    .geo_ready   (geo2_ready),
    .geo_flit    (geo2_flit),
    .geo_side    (geo2_side),
    .bound_ok        (bound_ok[2]),
    .batch_end       (batch_end[2]),
    .offer_valid     (offer_valid[2]),
    .offer_eob       (offer_eob[2]),
    .allocate        (allocate[2]),
    .header          (header[2]),
    .attribute       (attribute[2])
  );

  par_input #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_input3 (
    .clk         (gclk),
    .rst         (input_rst[3]),
    .scan_en     (scan_en),
    .geo_valid   (geo3_valid),
    .geo_ready   (geo3_ready),
    .geo_flit    (geo3_flit),
    .geo_side    (geo3_side),
    .bound_ok        (bound_ok[3]),
    .batch_end       (batch_end[3]),
    .offer_valid     (offer_valid[3]),
    .offer_eob       (offer_eob[3]),
    .allocate        (allocate[3]),
    .header          (header[3]),
    .attribute       (attribute[3])
  );

  // CROSSBAR
  logic [3:0]       xbar_valid;
  logic [3:0][1:0]  xbar_src;
  logic [3:0][63:0] xbar_flit;
  logic [3:0][3:0]  xbar_strobe;
  logic [3:0][3:0]  flit_return;
  logic [3:0][3:0]  bound_return;

  par_xbar u_xbar (
    .clk          (gclk),
    .rst          (xbar_rst),
    .scan_en      (scan_en),
    .batch_end    (batch_end),
    .bound_ok     (bound_ok),
    .offer_valid  (offer_valid),
    .offer_eob    (offer_eob),
    .allocate     (allocate),
    .header       (header),
    .attribute    (attribute),
    .out_valid    (xbar_valid),
    .out_src      (xbar_src),
    .out_flit     (xbar_flit),
    .out_strobe   (xbar_strobe),
    .flit_return  (flit_return),
    .bound_return (bound_return)
  );

  // REORDER BUFFERS
  logic [3:0]        rec_valid;
  logic [3:0][127:0] rec_data;
  logic [3:0]        rec_credit;

  par_rob #(
    .JOIN_DEPTH (JOIN_DEPTH)
  ) u_rob0 (
    .clk          (gclk),
    .rst          (rob_rst[0]),
    .scan_en      (scan_en),
    .in_valid     (xbar_valid[0]),
    .in_src       (xbar_src[0]),
    .in_flit      (xbar_flit[0]),
    .in_strobe    (xbar_strobe[0]),
    .flit_return  (flit_return[0]),
    .bound_return (bound_return[0]),
    .rec_valid    (rec_valid[0]),
    .rec_data     (rec_data[0]),
    .rec_credit   (rec_credit[0])
  );

  par_rob #(
    .JOIN_DEPTH (JOIN_DEPTH)
  ) u_rob1 (
    .clk          (gclk),
    .rst          (rob_rst[1]),
    .scan_en      (scan_en),
    .in_valid     (xbar_valid[1]),
    .in_src       (xbar_src[1]),
    .in_flit      (xbar_flit[1]),
    .in_strobe    (xbar_strobe[1]),
    .flit_return  (flit_return[1]),
    .bound_return (bound_return[1]),
    .rec_valid    (rec_valid[1]),
    .rec_data     (rec_data[1]),
    .rec_credit   (rec_credit[1])
  );

  par_rob #(
    .JOIN_DEPTH (JOIN_DEPTH)
  ) u_rob2 (
    .clk          (gclk),
    .rst          (rob_rst[2]),
    .scan_en      (scan_en),
    .in_valid     (xbar_valid[2]),
    .in_src       (xbar_src[2]),
    .in_flit      (xbar_flit[2]),
    .in_strobe    (xbar_strobe[2]),
    .flit_return  (flit_return[2]),
    .bound_return (bound_return[2]),
    .rec_valid    (rec_valid[2]),
    .rec_data     (rec_data[2]),
    .rec_credit   (rec_credit[2])
  );

  par_rob #(
    .JOIN_DEPTH (JOIN_DEPTH)
  ) u_rob3 (
    .clk          (gclk),
    .rst          (rob_rst[3]),
    .scan_en      (scan_en),
    .in_valid     (xbar_valid[3]),
    .in_src       (xbar_src[3]),
    .in_flit      (xbar_flit[3]),
    .in_strobe    (xbar_strobe[3]),
    .flit_return  (flit_return[3]),
    .bound_return (bound_return[3]),
    .rec_valid    (rec_valid[3]),
    .rec_data     (rec_data[3]),
    .rec_credit   (rec_credit[3])
  );

  // JOIN UNITS
  logic [3:0]        pair_valid;
  logic [3:0]        pair_ready;
  logic [3:0][127:0] pair_record;
  logic [3:0][127:0] pair_desc;
  logic [3:0]        pair_mismatch;

  par_join #(
    .JOIN_DEPTH (JOIN_DEPTH)
  ) u_join0 (
    .clk           (gclk),
    .rst           (join_rst[0]),
    .scan_en       (scan_en),
    .vtx_valid     (vtx0_valid),
    .vtx_ready     (vtx0_ready),
    .vtx_desc      (vtx0_desc),
    .rec_valid     (rec_valid[0]),
    .rec_data      (rec_data[0]),
    .rec_credit    (rec_credit[0]),
    .pair_valid    (pair_valid[0]),
    .pair_record   (pair_record[0]),
    .pair_desc     (pair_desc[0]),
    .pair_mismatch (pair_mismatch[0]),
    .pair_ready    (pair_ready[0])
  );

  par_join #(
    .JOIN_DEPTH (JOIN_DEPTH)
  ) u_join1 (
    .clk           (gclk),
    .rst           (join_rst[1]),
    .scan_en       (scan_en),
    .vtx_valid     (vtx1_valid),
    .vtx_ready     (vtx1_ready),
    .vtx_desc      (vtx1_desc),
    .rec_valid     (rec_valid[1]),
    .rec_data      (rec_data[1]),
    .rec_credit    (rec_credit[1]),
    .pair_valid    (pair_valid[1]),
    .pair_record   (pair_record[1]),
    .pair_desc     (pair_desc[1]),
    .pair_mismatch (pair_mismatch[1]),
    .pair_ready    (pair_ready[1])
  );

  par_join #(
    .JOIN_DEPTH (JOIN_DEPTH)
  ) u_join2 (
    .clk           (gclk),
    .rst           (join_rst[2]),
    .scan_en       (scan_en),
    .vtx_valid     (vtx2_valid),
    .vtx_ready     (vtx2_ready),
    .vtx_desc      (vtx2_desc),
    .rec_valid     (rec_valid[2]),
    .rec_data      (rec_data[2]),
    .rec_credit    (rec_credit[2]),
    .pair_valid    (pair_valid[2]),
    .pair_record   (pair_record[2]),
    .pair_desc     (pair_desc[2]),
    .pair_mismatch (pair_mismatch[2]),
    .pair_ready    (pair_ready[2])
  );

  par_join #(
    .JOIN_DEPTH (JOIN_DEPTH)
  ) u_join3 (
    .clk           (gclk),
    .rst           (join_rst[3]),
    .scan_en       (scan_en),
    .vtx_valid     (vtx3_valid),
    .vtx_ready     (vtx3_ready),
    .vtx_desc      (vtx3_desc),
    .rec_valid     (rec_valid[3]),
    .rec_data      (rec_data[3]),
    .rec_credit    (rec_credit[3]),
    .pair_valid    (pair_valid[3]),
    .pair_record   (pair_record[3]),
    .pair_desc     (pair_desc[3]),
    .pair_mismatch (pair_mismatch[3]),
    .pair_ready    (pair_ready[3])
  );

  // BANK WRITERS
  par_bank u_bank0 (
    .clk            (gclk),
    .rst            (bank_rst[0]),
    .scan_en        (scan_en),
    .pair_valid     (pair_valid[0]),
    .pair_ready     (pair_ready[0]),
    .pair_record    (pair_record[0]),
    .pair_desc      (pair_desc[0]),
    .pair_mismatch  (pair_mismatch[0]),
    .ras_valid      (ras0_valid),
    .ras_ready      (ras0_ready),
    .ras_desc       (ras0_desc),
    .attr_req_valid (attr0_req_valid),
    .attr_req_slot  (attr0_req_slot),
    .attr_free      (attr0_free),
    .attr_rsp_valid (attr0_rsp_valid),
    .attr_rsp_data  (attr0_rsp_data)
  );

  par_bank u_bank1 (
    .clk            (gclk),
    .rst            (bank_rst[1]),
    .scan_en        (scan_en),
    .pair_valid     (pair_valid[1]),
    .pair_ready     (pair_ready[1]),
    .pair_record    (pair_record[1]),
    .pair_desc      (pair_desc[1]),
    .pair_mismatch  (pair_mismatch[1]),
    .ras_valid      (ras1_valid),
    .ras_ready      (ras1_ready),
    .ras_desc       (ras1_desc),
    .attr_req_valid (attr1_req_valid),
    .attr_req_slot  (attr1_req_slot),
    .attr_free      (attr1_free),
    .attr_rsp_valid (attr1_rsp_valid),
    .attr_rsp_data  (attr1_rsp_data)
  );

  par_bank u_bank2 (
    .clk            (gclk),
    .rst            (bank_rst[2]),
    .scan_en        (scan_en),
    .pair_valid     (pair_valid[2]),
    .pair_ready     (pair_ready[2]),
    .pair_record    (pair_record[2]),
    .pair_desc      (pair_desc[2]),
    .pair_mismatch  (pair_mismatch[2]),
    .ras_valid      (ras2_valid),
    .ras_ready      (ras2_ready),
    .ras_desc       (ras2_desc),
    .attr_req_valid (attr2_req_valid),
    .attr_req_slot  (attr2_req_slot),
    .attr_free      (attr2_free),
    .attr_rsp_valid (attr2_rsp_valid),
    .attr_rsp_data  (attr2_rsp_data)
  );

  par_bank u_bank3 (
    .clk            (gclk),
    .rst            (bank_rst[3]),
    .scan_en        (scan_en),
    .pair_valid     (pair_valid[3]),
    .pair_ready     (pair_ready[3]),
    .pair_record    (pair_record[3]),
    .pair_desc      (pair_desc[3]),
    .pair_mismatch  (pair_mismatch[3]),
    .ras_valid      (ras3_valid),
    .ras_ready      (ras3_ready),
    .ras_desc       (ras3_desc),
    .attr_req_valid (attr3_req_valid),
    .attr_req_slot  (attr3_req_slot),
    .attr_free      (attr3_free),
    .attr_rsp_valid (attr3_rsp_valid),
    .attr_rsp_data  (attr3_rsp_data)
  );

endmodule
