// ----------------------------------------------------------------------------
// scan_bad.v : netlist with lockup latches, one chain short and one cut
// ----------------------------------------------------------------------------
module uci_demux (clk_core, clk_dmp, clk_dec, scan_clk, rst_core_n, rst_dmp_n, rst_dec_n,
    scan_mode, scan_en, scan_in, scan_out, dmp_valid, dmp_ready, dmp_config, dmp_data,
    ldpc_valid, ldpc_ready, ldpc_data, ldpc_block, ldpc_position, ldpc_count, ldpc_last,
    ldpc_start, ldpc_abort, polar_valid, polar_ready, polar_data, polar_field, polar_index,
    polar_last, polar_start, polar_abort);
 input clk_core;
 input clk_dmp;
 input clk_dec;
 input scan_clk;
 input rst_core_n;
 input rst_dmp_n;
 input rst_dec_n;
 input scan_mode;
 input scan_en;
 input [31:0] scan_in;
 output [31:0] scan_out;
 input dmp_valid;
 output dmp_ready;
 input dmp_config;
 input [127:0] dmp_data;
 output ldpc_valid;
 input ldpc_ready;
 output [127:0] ldpc_data;
 output [3:0] ldpc_block;
 output [15:0] ldpc_position;
 output [4:0] ldpc_count;
 output ldpc_last;
 output ldpc_start;
 output ldpc_abort;
 output polar_valid;
 input polar_ready;
 output [191:0] polar_data;
 output [2:0] polar_field;
 output [5:0] polar_index;
 output polar_last;
 output polar_start;
 output polar_abort;

 wire clock;
 wire low;
 wire [2:0] chain0;
 wire [1:0] chain1;
 wire lockup0;
 wire lockup1;
 wire [1:0] chain2;

 BUFx4_ASAP7_75t_SL clock_buffer (.A(scan_clk), .Y(clock));
 TIELOx1_ASAP7_75t_L tie_low (.L(low));

 SDFHx1_ASAP7_75t_R chain0_0 (.CLK(clock), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0[0]));
 DLLx1_ASAP7_75t_L chain0_lockup (.CLK(clock), .D(chain0[0]), .Q(lockup0));
 SDFHx1_ASAP7_75t_L chain0_1 (.CLK(clock), .D(low), .SE(scan_en), .SI(lockup0), .QN(chain0[1]));
 SDFHx2_ASAP7_75t_SL chain0_2 (.CLK(clock), .D(low), .SE(scan_en), .SI(chain0[1]), .QN(chain0[2]));
 BUFx2_ASAP7_75t_R chain0_out (.A(chain0[2]), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R chain1_0 (.CLK(clock), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1[0]));
 DLLx1_ASAP7_75t_R chain1_lockup (.CLK(clock), .D(chain1[0]), .Q(lockup1));
 SDFHx1_ASAP7_75t_R chain1_1 (.CLK(clock), .D(low), .SE(scan_en), .SI(lockup1), .QN(chain1[1]));
 BUFx2_ASAP7_75t_R chain1_out (.A(chain1[1]), .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_R chain2_0 (.CLK(clock), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(chain2[0]));
 SDFHx1_ASAP7_75t_R chain2_1 (.CLK(clock), .D(low), .SE(scan_en), .SI(low), .QN(chain2[1]));
 BUFx2_ASAP7_75t_R chain2_out (.A(chain2[1]), .Y(scan_out[2]));

 BUFx2_ASAP7_75t_R tail_3 (.A(low), .Y(scan_out[3]));
 BUFx2_ASAP7_75t_R tail_4 (.A(low), .Y(scan_out[4]));
 BUFx2_ASAP7_75t_R tail_5 (.A(low), .Y(scan_out[5]));
 BUFx2_ASAP7_75t_R tail_6 (.A(low), .Y(scan_out[6]));
 BUFx2_ASAP7_75t_R tail_7 (.A(low), .Y(scan_out[7]));
 BUFx2_ASAP7_75t_R tail_8 (.A(low), .Y(scan_out[8]));
 BUFx2_ASAP7_75t_R tail_9 (.A(low), .Y(scan_out[9]));
 BUFx2_ASAP7_75t_R tail_10 (.A(low), .Y(scan_out[10]));
 BUFx2_ASAP7_75t_R tail_11 (.A(low), .Y(scan_out[11]));
 BUFx2_ASAP7_75t_R tail_12 (.A(low), .Y(scan_out[12]));
 BUFx2_ASAP7_75t_R tail_13 (.A(low), .Y(scan_out[13]));
 BUFx2_ASAP7_75t_R tail_14 (.A(low), .Y(scan_out[14]));
 BUFx2_ASAP7_75t_R tail_15 (.A(low), .Y(scan_out[15]));
 BUFx2_ASAP7_75t_R tail_16 (.A(low), .Y(scan_out[16]));
 BUFx2_ASAP7_75t_R tail_17 (.A(low), .Y(scan_out[17]));
 BUFx2_ASAP7_75t_R tail_18 (.A(low), .Y(scan_out[18]));
 BUFx2_ASAP7_75t_R tail_19 (.A(low), .Y(scan_out[19]));
 BUFx2_ASAP7_75t_R tail_20 (.A(low), .Y(scan_out[20]));
 BUFx2_ASAP7_75t_R tail_21 (.A(low), .Y(scan_out[21]));
 BUFx2_ASAP7_75t_R tail_22 (.A(low), .Y(scan_out[22]));
 BUFx2_ASAP7_75t_R tail_23 (.A(low), .Y(scan_out[23]));
 BUFx2_ASAP7_75t_R tail_24 (.A(low), .Y(scan_out[24]));
 BUFx2_ASAP7_75t_R tail_25 (.A(low), .Y(scan_out[25]));
 BUFx2_ASAP7_75t_R tail_26 (.A(low), .Y(scan_out[26]));
 BUFx2_ASAP7_75t_R tail_27 (.A(low), .Y(scan_out[27]));
 BUFx2_ASAP7_75t_R tail_28 (.A(low), .Y(scan_out[28]));
 BUFx2_ASAP7_75t_R tail_29 (.A(low), .Y(scan_out[29]));
 BUFx2_ASAP7_75t_R tail_30 (.A(low), .Y(scan_out[30]));
 BUFx2_ASAP7_75t_R tail_31 (.A(low), .Y(scan_out[31]));

endmodule
