module kvc_quadrant (ck_link, ck_core, flag, status);
  input ck_link;
  input ck_core;
  input flag;
  output status;

  wire flag_qn;
  wire divider_qn;
  wire sync_qn;

  DFFHQNx1_ASAP7_75t_R link_up (.CLK(ck_link), .D(flag), .QN(flag_qn));
  DFFHQNx1_ASAP7_75t_R divider (.CLK(ck_core), .D(divider_qn), .QN(divider_qn));
  DFFHQNx1_ASAP7_75t_R link_up_sync (.CLK(divider_qn), .D(flag_qn), .QN(sync_qn));
  DFFHQNx1_ASAP7_75t_R core_copy (.CLK(ck_core), .D(flag_qn), .QN(status));
endmodule
