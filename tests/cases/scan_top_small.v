// ----------------------------------------------------------------------------
// scan_top_small.v
// Two-level scan netlist of the top's shape
// ----------------------------------------------------------------------------

module dsa_part (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire clk_leaf;
 wire se_leaf;
 wire q00;
 wire q01;
 wire q10;
 wire q10_buf;
 wire q11;
 wire q12;
 wire q20;
 wire q30;
 wire q31;
 wire logic_a;
 wire logic_b;
 wire \u_collector.held[3]$_DFF_P_.qn ;

 BUFx4_ASAP7_75t_R clkbuf_leaf (.A(clk),
    .Y(clk_leaf));
 BUFx2_ASAP7_75t_L scan_en_buf (.A(scan_en),
    .Y(se_leaf));
 SDFHx1_ASAP7_75t_R \u_map.page[0]$_DFF_P_  (.CLK(clk_leaf),
    .QN(q00),
    .D(logic_b),
    .SE(se_leaf),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_map.page[1]$_DFF_P_  (.CLK(clk_leaf),
    .QN(q01),
    .D(q00),
    .SE(se_leaf),
    .SI(q00));
 AND2x2_ASAP7_75t_R logic_and (.A(q00),
    .B(q01),
    .Y(logic_a));
 INVx1_ASAP7_75t_SL logic_inv (.A(q00),
    .Y(logic_b));
 SDFHx2_ASAP7_75t_R u_flop10 (.CLK(clk_leaf),
    .QN(q10),
    .D(logic_a),
    .SE(se_leaf),
    .SI(scan_in[1]));
 BUFx2_ASAP7_75t_R scan_buf (.A(q10),
    .Y(q10_buf));
 SDFHx1_ASAP7_75t_SL u_flop11 (.CLK(clk_leaf),
    .QN(q11),
    .D(1'b0),
    .SE(se_leaf),
    .SI(q10_buf));
 SDFHx1_ASAP7_75t_R u_flop12 (.CLK(clk_leaf),
    .QN(q12),
    .D(q11),
    .SE(se_leaf),
    .SI(q11));
 SDFHx1_ASAP7_75t_R u_flop20 (.CLK(clk_leaf),
    .QN(q20),
    .D(logic_b),
    .SE(se_leaf),
    .SI(scan_in[2]));
 INVx2_ASAP7_75t_R scan_inv (.A(q20),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R \u_collector.held[3]$_DFF_P_  (.CLK(clk_leaf),
    .QN(q30),
    .D(q12),
    .SE(se_leaf),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R u_flop31 (.CLK(clk_leaf),
    .QN(q31),
    .D(q30),
    .SE(se_leaf),
    .SI(\u_collector.held[3]$_DFF_P_.qn ));
 assign \u_collector.held[3]$_DFF_P_.qn  = q30;
 assign scan_out[0] = q01;
 assign scan_out[1] = q12;
 assign scan_out[3] = q31;
endmodule

module dsa_top (clk,
    aclk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input aclk;
 input scan_en;
 input [17:0] scan_in;
 output [17:0] scan_out;

 wire clk_root;
 wire aclk_gated;
 wire se_root;
 wire [3:0] part1_scan_in;
 wire [3:0] part1_scan_out;
 wire t0;
 wire t1;
 wire t2;
 wire a0;
 wire a1;

 BUFx6f_ASAP7_75t_R clkbuf_root (.A(clk),
    .Y(clk_root));
 BUFx4_ASAP7_75t_R scan_en_root (.A(scan_en),
    .Y(se_root));
 ICGx1_ASAP7_75t_R u_aclk_gate (.CLK(aclk),
    .ENA(1'b0),
    .SE(se_root),
    .GCLK(aclk_gated));

 dsa_part u_part0 (.clk(clk_root),
    .scan_en(se_root),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]));
 BUFx2_ASAP7_75t_R part1_in_buf0 (.A(scan_in[4]),
    .Y(part1_scan_in[0]));
 BUFx2_ASAP7_75t_R part1_in_buf3 (.A(scan_in[7]),
    .Y(part1_scan_in[3]));
 dsa_part u_part1 (.clk(clk_root),
    .scan_en(se_root),
    .scan_in({part1_scan_in[3],
    scan_in[6],
    scan_in[5],
    part1_scan_in[0]}),
    .scan_out(part1_scan_out));
 BUFx2_ASAP7_75t_R part1_out_buf2 (.A(part1_scan_out[2]),
    .Y(scan_out[6]));
 assign scan_out[4] = part1_scan_out[0];
 assign scan_out[5] = part1_scan_out[1];
 assign scan_out[7] = part1_scan_out[3];
 dsa_part u_part2 (.clk(clk_root),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]));
 dsa_part u_part3 (.clk(clk_root),
    .scan_en(se_root),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]));

 SDFHx1_ASAP7_75t_R \u_alloc.free[0]$_DFF_P_  (.CLK(clk_root),
    .QN(t0),
    .D(1'b1),
    .SE(se_root),
    .SI(scan_in[16]));
 SDFHx1_ASAP7_75t_R \u_alloc.free[1]$_DFF_P_  (.CLK(clk_root),
    .QN(t1),
    .D(t0),
    .SE(se_root),
    .SI(t0));
 SDFHx1_ASAP7_75t_R \u_alloc.free[2]$_DFF_P_  (.CLK(clk_root),
    .QN(t2),
    .D(t1),
    .SE(se_root),
    .SI(t1));
 SDFHx1_ASAP7_75t_R \u_csr.ctrl[0]$_DFF_P_  (.CLK(aclk_gated),
    .QN(a0),
    .D(1'b0),
    .SE(se_root),
    .SI(scan_in[17]));
 SDFHx1_ASAP7_75t_R \u_csr.ctrl[1]$_DFF_P_  (.CLK(aclk_gated),
    .QN(a1),
    .D(a0),
    .SE(se_root),
    .SI(a0));
 assign scan_out[16] = t2;
 assign scan_out[17] = a1;
endmodule
