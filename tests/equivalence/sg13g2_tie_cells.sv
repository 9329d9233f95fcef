// Tie cells of the metal revision field, for proofs that read every RTL file.
module sg13g2_tiehi (
    output logic L_HI
);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (
    output logic L_LO
);
  assign L_LO = 1'b0;
endmodule
