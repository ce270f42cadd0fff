// Output pads, one kit 16 mA output cell a bit.
module pad_out #(
  parameter int WIDTH = 1
) (
  input  wire [WIDTH-1:0] from_core,
  output wire [WIDTH-1:0] pad
);

  // CELLS
  // The 16 mA driver settles a 15 pF board load in 5.1 ns at the slow corner,
  // against 8.6 ns for the 4 mA one, which leaves room in the 20 ns ring
  // output budget.
  // The supply pins are left to the layout, as in the cells' timing views.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
    sg13g2_IOPadOut16mA u_cell (
      .pad(pad[bit_index]),
      .c2p(from_core[bit_index])
    );
  end

endmodule
