// Bond pad: a bare metal pad with no logic.
module bondpad_70x70 (
  input wire pad
);
endmodule
