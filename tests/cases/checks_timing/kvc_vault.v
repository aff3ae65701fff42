module kvc_vault (ck_core, enable, tsv_ck, tsv_wdata);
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
  DFFHQNx1_ASAP7_75t_R data_q (.CLK(dram_clock), .D(core_qn), .QN(data_qn));
  BUFx2_ASAP7_75t_R clock_buffer (.A(dram_clock), .Y(tsv_ck));
  BUFx2_ASAP7_75t_R data_buffer (.A(data_qn), .Y(tsv_wdata));
endmodule
