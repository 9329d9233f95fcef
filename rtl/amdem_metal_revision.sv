// Metal revision field built from tie-cell pairs.
module amdem_metal_revision (
    output logic [7:0] revision
);

  // TIE PAIRS
  // Every bit has one high and one low tie cell, and its net is on one of
  // them. A metal-only change steps the field by moving a bit's net to the
  // other cell of its pair, so both cells are kept even when unloaded.
  logic [7:0] high;
  logic [7:0] low;

  (* keep *) sg13g2_tiehi u_bit0_high (.L_HI(high[0]));
  (* keep *) sg13g2_tielo u_bit0_low (.L_LO(low[0]));
  (* keep *) sg13g2_tiehi u_bit1_high (.L_HI(high[1]));
  (* keep *) sg13g2_tielo u_bit1_low (.L_LO(low[1]));
  (* keep *) sg13g2_tiehi u_bit2_high (.L_HI(high[2]));
  (* keep *) sg13g2_tielo u_bit2_low (.L_LO(low[2]));
  (* keep *) sg13g2_tiehi u_bit3_high (.L_HI(high[3]));
  (* keep *) sg13g2_tielo u_bit3_low (.L_LO(low[3]));
  (* keep *) sg13g2_tiehi u_bit4_high (.L_HI(high[4]));
  (* keep *) sg13g2_tielo u_bit4_low (.L_LO(low[4]));
  (* keep *) sg13g2_tiehi u_bit5_high (.L_HI(high[5]));
  (* keep *) sg13g2_tielo u_bit5_low (.L_LO(low[5]));
  (* keep *) sg13g2_tiehi u_bit6_high (.L_HI(high[6]));
  (* keep *) sg13g2_tielo u_bit6_low (.L_LO(low[6]));
  (* keep *) sg13g2_tiehi u_bit7_high (.L_HI(high[7]));
  (* keep *) sg13g2_tielo u_bit7_low (.L_LO(low[7]));

  // BASE LAYERS: REVISION 1
  assign revision = {low[7:1], high[0]};

endmodule
