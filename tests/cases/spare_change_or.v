// ============================================================================
// spare_change_or.v  OR of request bits for the spare exercise
// ============================================================================

module spare_change_or (
  input  bank3_read,
  input  bank1_read,
  output bank3_read_any
);

  OR2x2_ASAP7_75t_R u_or (.A(bank3_read), .B(bank1_read), .Y(bank3_read_any));

endmodule
