// Lane input stage that passes a rising edge later than a falling one.
(* dont_touch = "true" *)
module edge_trim (
  input  wire in,
  output wire out
);

  // STACKED PAIRS
  // The input pad falls slower than it rises. Each pair sends a rising edge
  // through a stacked pull-down and then a stacked pull-up, and a falling
  // edge through the single transistors, so a rising edge comes out later.
  // Each gate holds its spare inputs at their non-controlling values with a
  // tie cell of its own, so that no constant net spans the lane.
  wire [3:0] chain;
  wire [2:0] middle;
  wire [2:0] high;
  wire [2:0] low;

  assign chain[0] = in;

  for (genvar pair = 0; pair < 3; pair++) begin : gen_pair
    sg13g2_tiehi u_high (
      .L_HI(high[pair])
    );

    sg13g2_nand4_1 u_slow_fall (
      .A(high[pair]),
      .B(high[pair]),
      .C(high[pair]),
      .D(chain[pair]),
      .Y(middle[pair])
    );

    sg13g2_tielo u_low (
      .L_LO(low[pair])
    );

    sg13g2_nor4_1 u_slow_rise (
      .A(middle[pair]),
      .B(low[pair]),
      .C(low[pair]),
      .D(low[pair]),
      .Y(chain[pair+1])
    );
  end

  // DRIVER
  sg13g2_buf_2 u_driver (
    .A(chain[3]),
    .X(out)
  );

endmodule
