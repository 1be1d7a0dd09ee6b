// Two-input NOR cell, behavioural model

module NOR2x1_ASAP7_75t_L (output Y, input A, input B);
  assign Y = ~(A | B);
endmodule
