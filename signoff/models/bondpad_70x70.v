// Bond pad of the pad ring, a pin with no logic.
module bondpad_70x70 (
  input pad
);

endmodule
