module pfb_late_select #(
  parameter bit INVERT = 1'b0
) (
  input  logic late,
  input  logic taken,
  input  logic held,
  output logic next
);

  // one AND-OR gate, or its inverse, with the late input on the AND
  logic selected;

  assign selected = held || (late && taken);

  assign next = INVERT ? !selected : selected;

endmodule
