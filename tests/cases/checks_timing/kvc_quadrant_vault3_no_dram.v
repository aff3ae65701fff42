module kvc_quadrant (ck_core, enable, tsv0_ck, tsv0_wdata, tsv1_ck, tsv1_wdata, tsv2_ck, tsv2_wdata, tsv3_ck, tsv3_wdata);
  input ck_core;
  input enable;
  output tsv0_ck;
  output tsv0_wdata;
  output tsv1_ck;
  output tsv1_wdata;
  output tsv2_ck;
  output tsv2_wdata;
  output tsv3_ck;
  output tsv3_wdata;

  wire top_clock;
  wire top_slow_qn;
  wire top_fast_qn;

  BUFx2_ASAP7_75t_R top_clock_buffer (.A(ck_core), .Y(top_clock));
  DFFHQNx1_ASAP7_75t_R top_slow_q (.CLK(top_clock), .D(top_fast_qn), .QN(top_slow_qn));
  DFFHQNx1_ASAP7_75t_R top_fast_q (.CLK(ck_core), .D(top_slow_qn), .QN(top_fast_qn));
  kvc_vault u_vault0 (.ck_core(ck_core), .enable(enable), .tsv_ck(tsv0_ck), .tsv_wdata(tsv0_wdata));
  kvc_vault u_vault1 (.ck_core(ck_core), .enable(enable), .tsv_ck(tsv1_ck), .tsv_wdata(tsv1_wdata));
  kvc_vault u_vault2 (.ck_core(ck_core), .enable(enable), .tsv_ck(tsv2_ck), .tsv_wdata(tsv2_wdata));
  kvc_vault_no_dram u_vault3 (.ck_core(ck_core), .enable(enable), .tsv_ck(tsv3_ck), .tsv_wdata(tsv3_wdata));
endmodule

module kvc_vault_no_dram (ck_core, enable, tsv_ck, tsv_wdata);
  input ck_core;
  input enable;
  output tsv_ck;
  output tsv_wdata;
  wire dram_clock;
  wire core_qn;
  wire data_qn;
  wire low;

  TIELOx1_ASAP7_75t_R tie_low (.L(low));
  ICGx1_ASAP7_75t_R \u_clock.u_gate.u_icg  (.CLK(ck_core), .ENA(enable), .SE(low), .GCLK(dram_clock));
  DFFHQNx1_ASAP7_75t_R core_q (.CLK(ck_core), .D(data_qn), .QN(core_qn));
  DFFHQNx1_ASAP7_75t_R data_q (.CLK(ck_core), .D(core_qn), .QN(data_qn));
  BUFx2_ASAP7_75t_R clock_buffer (.A(dram_clock), .Y(tsv_ck));
  BUFx2_ASAP7_75t_R data_buffer (.A(data_qn), .Y(tsv_wdata));
endmodule
