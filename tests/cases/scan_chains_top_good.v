module cdr_top (clk_core, rst_core_n, clk_apb, rst_apb_n, rx_samples, up_valid, up_data, up_last,
    up_ready, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready,
    apb_pslverr, scan_en, scan_mode, scan_in, scan_out);
  input clk_core, rst_core_n, clk_apb, rst_apb_n, up_ready, apb_psel, apb_penable, apb_pwrite;
  input scan_en, scan_mode;
  input [159:0] rx_samples;
  input [11:0] apb_paddr;
  input [31:0] apb_pwdata;
  input [32:0] scan_in;
  output up_valid, up_last, apb_pready, apb_pslverr;
  output [63:0] up_data;
  output [31:0] apb_prdata;
  output [32:0] scan_out;
  wire low;

  sg13g2_tielo tie_low (.L_LO(low));

  // PARTITION CHAINS
  cdr_partition u_partition0 (.clk_core(clk_core), .rst_core_n(rst_core_n),
    .rx_samples(rx_samples[39:0]), .cfg_lane_enable({low, low, low, low, low}),
    .cfg_fault_parity({low, low, low, low, low}), .cfg_fault_integral({low, low, low, low, low}),
    .ctl_restart(low), .ctl_align(low), .ctl_read(low), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(scan_in[4:0]), .scan_out(scan_out[4:0]));
  cdr_partition u_partition1 (.clk_core(clk_core), .rst_core_n(rst_core_n),
    .rx_samples(rx_samples[79:40]), .cfg_lane_enable({low, low, low, low, low}),
    .cfg_fault_parity({low, low, low, low, low}), .cfg_fault_integral({low, low, low, low, low}),
    .ctl_restart(low), .ctl_align(low), .ctl_read(low), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(scan_in[9:5]), .scan_out(scan_out[9:5]));
  cdr_partition u_partition2 (.clk_core(clk_core), .rst_core_n(rst_core_n),
    .rx_samples(rx_samples[119:80]), .cfg_lane_enable({low, low, low, low, low}),
    .cfg_fault_parity({low, low, low, low, low}), .cfg_fault_integral({low, low, low, low, low}),
    .ctl_restart(low), .ctl_align(low), .ctl_read(low), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(scan_in[14:10]), .scan_out(scan_out[14:10]));
  cdr_partition u_partition3 (.clk_core(clk_core), .rst_core_n(rst_core_n),
    .rx_samples(rx_samples[159:120]), .cfg_lane_enable({low, low, low, low, low}),
    .cfg_fault_parity({low, low, low, low, low}), .cfg_fault_integral({low, low, low, low, low}),
    .ctl_restart(low), .ctl_align(low), .ctl_read(low), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(scan_in[19:15]), .scan_out(scan_out[19:15]));

  // TOP CHAINS
  // Three for each partition's counter group on clk_core, and one on clk_apb.
  wire q20_0, q20_1;
  sg13g2_sdfrbpq_2 chain20_0 (.Q(q20_0), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[20]), .SCE(scan_en));
  sg13g2_sdfrbpq_2 chain20_1 (.Q(q20_1), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(q20_0), .SCE(scan_en));
  assign scan_out[20] = q20_1;
  wire q21_0, q21_1;
  sg13g2_sdfrbpq_2 chain21_0 (.Q(q21_0), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[21]), .SCE(scan_en));
  sg13g2_sdfrbpq_2 chain21_1 (.Q(q21_1), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(q21_0), .SCE(scan_en));
  assign scan_out[21] = q21_1;
  wire q22_0, q22_1;
  sg13g2_sdfrbpq_2 chain22_0 (.Q(q22_0), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[22]), .SCE(scan_en));
  sg13g2_sdfrbpq_2 chain22_1 (.Q(q22_1), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(q22_0), .SCE(scan_en));
  assign scan_out[22] = q22_1;
  wire q23_0, q23_1;
  sg13g2_sdfrbpq_2 chain23_0 (.Q(q23_0), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[23]), .SCE(scan_en));
  sg13g2_sdfrbpq_2 chain23_1 (.Q(q23_1), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(q23_0), .SCE(scan_en));
  assign scan_out[23] = q23_1;
  wire q24_0, q24_1;
  sg13g2_sdfrbpq_2 chain24_0 (.Q(q24_0), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[24]), .SCE(scan_en));
  sg13g2_sdfrbpq_2 chain24_1 (.Q(q24_1), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(q24_0), .SCE(scan_en));
  assign scan_out[24] = q24_1;
  wire q25_0, q25_1;
  sg13g2_sdfrbpq_2 chain25_0 (.Q(q25_0), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[25]), .SCE(scan_en));
  sg13g2_sdfrbpq_2 chain25_1 (.Q(q25_1), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(q25_0), .SCE(scan_en));
  assign scan_out[25] = q25_1;
  wire q26_0, q26_1;
  sg13g2_sdfrbpq_2 chain26_0 (.Q(q26_0), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[26]), .SCE(scan_en));
  sg13g2_sdfrbpq_2 chain26_1 (.Q(q26_1), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(q26_0), .SCE(scan_en));
  assign scan_out[26] = q26_1;
  wire q27_0, q27_1;
  sg13g2_sdfrbpq_2 chain27_0 (.Q(q27_0), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[27]), .SCE(scan_en));
  sg13g2_sdfrbpq_2 chain27_1 (.Q(q27_1), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(q27_0), .SCE(scan_en));
  assign scan_out[27] = q27_1;
  wire q28_0, q28_1;
  sg13g2_sdfrbpq_2 chain28_0 (.Q(q28_0), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[28]), .SCE(scan_en));
  sg13g2_sdfrbpq_2 chain28_1 (.Q(q28_1), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(q28_0), .SCE(scan_en));
  assign scan_out[28] = q28_1;
  wire q29_0, q29_1;
  sg13g2_sdfrbpq_2 chain29_0 (.Q(q29_0), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[29]), .SCE(scan_en));
  sg13g2_sdfrbpq_2 chain29_1 (.Q(q29_1), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(q29_0), .SCE(scan_en));
  assign scan_out[29] = q29_1;
  wire q30_0, q30_1;
  sg13g2_sdfrbpq_2 chain30_0 (.Q(q30_0), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[30]), .SCE(scan_en));
  sg13g2_sdfrbpq_2 chain30_1 (.Q(q30_1), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(q30_0), .SCE(scan_en));
  assign scan_out[30] = q30_1;
  wire q31_0, q31_1;
  sg13g2_sdfrbpq_2 chain31_0 (.Q(q31_0), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[31]), .SCE(scan_en));
  sg13g2_sdfrbpq_2 chain31_1 (.Q(q31_1), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(q31_0), .SCE(scan_en));
  assign scan_out[31] = q31_1;
  wire q32_0, q32_1;
  sg13g2_sdfrbpq_2 chain32_0 (.Q(q32_0), .CLK(clk_apb), .D(low), .RESET_B(rst_apb_n), .SCD(scan_in[32]), .SCE(scan_en));
  sg13g2_sdfrbpq_2 chain32_1 (.Q(q32_1), .CLK(clk_apb), .D(low), .RESET_B(rst_apb_n), .SCD(q32_0), .SCE(scan_en));
  assign scan_out[32] = q32_1;
endmodule
