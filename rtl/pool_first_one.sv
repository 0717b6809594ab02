module pool_first_one #(
  parameter int WIDTH = 64,
  parameter bit HIGHEST = 1'b0
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);

  // pairwise tree, one level per index bit
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    logic [(WIDTH >> l)-1:0]             any;
    logic [(WIDTH >> l)-1:0][LEVELS-1:0] position;

    if (l == 0) begin : leaf
      assign any = bits;
      assign position = '0;
    end else begin : node
      for (genvar n = 0; n < (WIDTH >> l); n++) begin : pair
        logic take_upper;

        if (HIGHEST) begin : upper_first
          assign take_upper = level[l-1].any[2*n+1];
        end else begin : lower_first
          assign take_upper = !level[l-1].any[2*n];
        end

        assign any[n] = level[l-1].any[2*n] | level[l-1].any[2*n+1];
        assign position[n] = take_upper ? (level[l-1].position[2*n+1] | LEVELS'(1 << (l-1)))
                                        : level[l-1].position[2*n];
      end
    end
  end

  assign found = level[LEVELS].any[0];
  assign index = level[LEVELS].position[0];

endmodule
