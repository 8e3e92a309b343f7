module flx_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int NEXT_ROWS = ROWS - GROUPS;

  if (ROWS == 1) begin : single
    assign sum = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : pair
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // one row of full adders per group of three rows
    for (genvar g = 0; g < GROUPS; g++) begin : adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = rows[3*g];
      assign b = rows[3*g+1];
      assign c = rows[3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign next_rows[2*g] = a ^ b ^ c;
      assign next_rows[2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : pass
      assign next_rows[r-GROUPS] = rows[r];
    end

    flx_carry_save #(
      .ROWS  (NEXT_ROWS),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
