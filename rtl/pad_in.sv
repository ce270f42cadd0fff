// Input pads, one kit input cell a bit.
module pad_in #(
  parameter int WIDTH = 1
) (
  input  wire [WIDTH-1:0] pad,
  output wire [WIDTH-1:0] to_core
);

  // CELLS
  // The supply pins are left to the layout, as in the cells' timing views.
  // A pad whose input nothing reads yet (the top's own scan inputs, before
  // the chains are stitched) must stay, so every cell is kept.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
    (* keep *)
    sg13g2_IOPadIn u_cell (
      .pad(pad[bit_index]),
      .p2c(to_core[bit_index])
    );
  end

endmodule
