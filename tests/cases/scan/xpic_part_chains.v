// Four short chains (5, 5, 5 and 4 flops) in the shape of a stitched partition netlist. Chain 0
// alternates between the root clock and a leaf two buffers down, chain 1 sits behind a clock
// gate opened by scan_en, and chain 2 passes a repair buffer between two flops.
module xpic_part (clk,
    rst_n,
    scan_en,
    test_mode,
    wsp_rst_n,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input wsp_rst_n;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire clock_trunk;
 wire clock_leaf;
 wire clock_gated;
 wire gate_off;
 wire tie_high;
 wire scan_enable;
 wire functional_data;
 wire chain0_in;
 wire chain0_q1;
 wire chain0_q2;
 wire chain0_q3;
 wire chain0_q4;
 wire chain0_q5;
 wire chain1_in;
 wire chain1_q1;
 wire chain1_q2;
 wire chain1_q3;
 wire chain1_q4;
 wire chain1_q5;
 wire chain2_in;
 wire chain2_q1;
 wire chain2_q2;
 wire chain2_q2_repaired;
 wire chain2_q3;
 wire chain2_q4;
 wire chain2_q5;
 wire chain3_in;
 wire chain3_q1;
 wire chain3_q2;
 wire chain3_q3;
 wire chain3_q4;

 sg13g2_buf_8 clock_root (.A(clk),
    .X(clock_trunk));
 sg13g2_buf_8 clock_branch (.A(clock_trunk),
    .X(clock_leaf));
 sg13g2_tielo gate_tie (.L_LO(gate_off));
 sg13g2_slgcp_1 clock_gate (.GATE(gate_off),
    .SCE(scan_enable),
    .CLK(clk),
    .GCLK(clock_gated));
 sg13g2_tiehi reset_tie (.L_HI(tie_high));
 sg13g2_buf_4 scan_enable_buffer (.A(scan_en),
    .X(scan_enable));
 sg13g2_nand3_1 functional_logic (.A(rst_n),
    .B(wsp_rst_n),
    .C(test_mode),
    .Y(functional_data));

 sg13g2_buf_2 scan_in_buffer_0 (.A(scan_in[0]),
    .X(chain0_in));
 sg13g2_sdfrbpq_1 chain0_flop1 (.CLK(clock_leaf),
    .D(functional_data),
    .Q(chain0_q1),
    .RESET_B(tie_high),
    .SCD(chain0_in),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 chain0_flop2 (.CLK(clk),
    .D(chain0_q1),
    .Q(chain0_q2),
    .RESET_B(tie_high),
    .SCD(chain0_q1),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 chain0_flop3 (.CLK(clock_leaf),
    .D(functional_data),
    .Q(chain0_q3),
    .RESET_B(tie_high),
    .SCD(chain0_q2),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 chain0_flop4 (.CLK(clock_trunk),
    .D(chain0_q3),
    .Q(chain0_q4),
    .RESET_B(tie_high),
    .SCD(chain0_q3),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_2 chain0_flop5 (.CLK(clock_leaf),
    .D(functional_data),
    .Q(chain0_q5),
    .RESET_B(tie_high),
    .SCD(chain0_q4),
    .SCE(scan_enable));
 sg13g2_buf_2 scan_out_buffer_0 (.A(chain0_q5),
    .X(scan_out[0]));

 sg13g2_buf_2 scan_in_buffer_1 (.A(scan_in[1]),
    .X(chain1_in));
 sg13g2_sdfrbpq_1 chain1_flop1 (.CLK(clock_gated),
    .D(functional_data),
    .Q(chain1_q1),
    .RESET_B(tie_high),
    .SCD(chain1_in),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 chain1_flop2 (.CLK(clock_gated),
    .D(chain1_q1),
    .Q(chain1_q2),
    .RESET_B(tie_high),
    .SCD(chain1_q1),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 chain1_flop3 (.CLK(clk),
    .D(functional_data),
    .Q(chain1_q3),
    .RESET_B(tie_high),
    .SCD(chain1_q2),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 chain1_flop4 (.CLK(clock_gated),
    .D(chain1_q3),
    .Q(chain1_q4),
    .RESET_B(tie_high),
    .SCD(chain1_q3),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 chain1_flop5 (.CLK(clock_gated),
    .D(functional_data),
    .Q(chain1_q5),
    .RESET_B(tie_high),
    .SCD(chain1_q4),
    .SCE(scan_enable));
 sg13g2_buf_2 scan_out_buffer_1 (.A(chain1_q5),
    .X(scan_out[1]));

 sg13g2_buf_2 scan_in_buffer_2 (.A(scan_in[2]),
    .X(chain2_in));
 sg13g2_sdfrbpq_1 chain2_flop1 (.CLK(clk),
    .D(functional_data),
    .Q(chain2_q1),
    .RESET_B(tie_high),
    .SCD(chain2_in),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 chain2_flop2 (.CLK(clk),
    .D(chain2_q1),
    .Q(chain2_q2),
    .RESET_B(tie_high),
    .SCD(chain2_q1),
    .SCE(scan_enable));
 sg13g2_buf_1 repair_buffer (.A(chain2_q2),
    .X(chain2_q2_repaired));
 sg13g2_sdfrbpq_1 chain2_flop3 (.CLK(clk),
    .D(functional_data),
    .Q(chain2_q3),
    .RESET_B(tie_high),
    .SCD(chain2_q2_repaired),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 chain2_flop4 (.CLK(clk),
    .D(chain2_q3),
    .Q(chain2_q4),
    .RESET_B(tie_high),
    .SCD(chain2_q3),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 chain2_flop5 (.CLK(clk),
    .D(functional_data),
    .Q(chain2_q5),
    .RESET_B(tie_high),
    .SCD(chain2_q4),
    .SCE(scan_enable));
 sg13g2_buf_2 scan_out_buffer_2 (.A(chain2_q5),
    .X(scan_out[2]));

 sg13g2_buf_2 scan_in_buffer_3 (.A(scan_in[3]),
    .X(chain3_in));
 sg13g2_sdfrbpq_1 chain3_flop1 (.CLK(clk),
    .D(functional_data),
    .Q(chain3_q1),
    .RESET_B(tie_high),
    .SCD(chain3_in),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 chain3_flop2 (.CLK(clk),
    .D(chain3_q1),
    .Q(chain3_q2),
    .RESET_B(tie_high),
    .SCD(chain3_q1),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 chain3_flop3 (.CLK(clk),
    .D(functional_data),
    .Q(chain3_q3),
    .RESET_B(tie_high),
    .SCD(chain3_q2),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 chain3_flop4 (.CLK(clk),
    .D(chain3_q3),
    .Q(chain3_q4),
    .RESET_B(tie_high),
    .SCD(chain3_q3),
    .SCE(scan_enable));
 sg13g2_buf_2 scan_out_buffer_3 (.A(chain3_q4),
    .X(scan_out[3]));
endmodule
