// One bit of the metal revision, a tie-high and a tie-low cell side by side with the output on one.
module swd_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // Both cells stay in every build, so that a change of Metal1, Metal2 and Via1 at the pair
  // moves the output from one to the other.
  logic high;
  logic low;

  (* dont_touch = "true" *) sg13g2_tiehi u_high (
    .L_HI(high)
  );

  (* dont_touch = "true" *) sg13g2_tielo u_low (
    .L_LO(low)
  );

  assign value = VALUE ? high : low;

endmodule
