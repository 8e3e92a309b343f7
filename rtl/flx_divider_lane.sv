module flx_divider_lane
  import flx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [COUNT_W-1:0] in_count,
  input  logic [SUM_W-1:0]   in_sum,
  input  logic [DEAD_W-1:0]  in_dead_time,
  output logic               out_valid,
  output logic [FLUX_W-1:0]  out_flux
);

  localparam int LATENCY = 10;

  localparam int DIFFERENCE_W = SUM_W + 1;
  localparam int SHIFT_W = 5;
  localparam int SEED_W = 10;
  localparam int MANTISSA_W = 20;
  localparam int ERROR_PRODUCT_W = 22;
  localparam int ERROR_W = 12;
  localparam int SCALED_W = 30;
  localparam int TOP_W = 12;
  localparam int ESTIMATE_W = 31;
  localparam int FRACTION_W = 14;
  localparam int CHECK_W = SUM_W + 1;
  localparam int LOW_W = CHECK_W - FLUX_W;

  // estimate bias of 0.078, above the worst truncation of the top bits times the error
  localparam logic [ESTIMATE_W-1:0] BIAS = 1280;

  // valid pipeline
  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];

  // stage 1: D = sum - count * dead_time in carry-save form
  localparam int DIFFERENCE_ROWS = COUNT_W + 2;

  logic [DIFFERENCE_ROWS-1:0][DIFFERENCE_W-1:0] difference_rows;
  logic [DIFFERENCE_W-1:0] difference_sum;
  logic [DIFFERENCE_W-1:0] difference_carry;
  logic [DIFFERENCE_W-1:0] difference_sum1;
  logic [DIFFERENCE_W-1:0] difference_carry1;
  logic [COUNT_W-1:0]      count1;

  // each product row enters inverted, and the constant row adds back one per row
  always_comb begin
    for (int i = 0; i < COUNT_W; i++) begin
      difference_rows[i] = ~(DIFFERENCE_W'(in_dead_time & {DEAD_W{in_count[i]}}) << i);
    end
    difference_rows[COUNT_W] = DIFFERENCE_W'(in_sum);
    difference_rows[COUNT_W+1] = DIFFERENCE_W'(COUNT_W);
  end

  flx_carry_save #(
    .ROWS  (DIFFERENCE_ROWS),
    .WIDTH (DIFFERENCE_W)
  ) u_difference_tree (
    .rows  (difference_rows),
    .sum   (difference_sum),
    .carry (difference_carry)
  );

  always_ff @(posedge clk) begin
    difference_sum1 <= difference_sum;
    difference_carry1 <= difference_carry;
    count1 <= in_count;
  end

  // stage 2: D
  logic signed [DIFFERENCE_W-1:0] difference2;
  logic [COUNT_W-1:0]             count2;

  always_ff @(posedge clk) begin
    difference2 <= difference_sum1 + difference_carry1;
    count2 <= count1;
  end

  // stage 3: D and count shifted left until D has its leading one at bit 29
  logic [SHIFT_W-1:0] leading_zeros;
  logic [SUM_W-1:0]   divisor_by16;
  logic [SUM_W-1:0]   divisor_by8;
  logic [SUM_W-1:0]   divisor_by4;
  logic [SUM_W-1:0]   divisor_by2;
  logic [SUM_W-1:0]   divisor_by1;
  logic [SUM_W-1:0]   count_by16;
  logic [SUM_W-1:0]   count_by8;
  logic [SUM_W-1:0]   count_by4;
  logic [SUM_W-1:0]   count_by2;
  logic [SUM_W-1:0]   count_by1;
  logic               saturate;

  assign leading_zeros[4] = ~|difference2[29:14];
  assign divisor_by16 = leading_zeros[4] ? {difference2[13:0], 16'b0} : difference2[SUM_W-1:0];
  assign count_by16 = leading_zeros[4] ? {count2, 16'b0} : SUM_W'(count2);
  assign leading_zeros[3] = ~|divisor_by16[29:22];
  assign divisor_by8 = leading_zeros[3] ? {divisor_by16[21:0], 8'b0} : divisor_by16;
  assign count_by8 = leading_zeros[3] ? {count_by16[21:0], 8'b0} : count_by16;
  assign leading_zeros[2] = ~|divisor_by8[29:26];
  assign divisor_by4 = leading_zeros[2] ? {divisor_by8[25:0], 4'b0} : divisor_by8;
  assign count_by4 = leading_zeros[2] ? {count_by8[25:0], 4'b0} : count_by8;
  assign leading_zeros[1] = ~|divisor_by4[29:28];
  assign divisor_by2 = leading_zeros[1] ? {divisor_by4[27:0], 2'b0} : divisor_by4;
  assign count_by2 = leading_zeros[1] ? {count_by4[27:0], 2'b0} : count_by4;
  assign leading_zeros[0] = ~divisor_by2[29];
  assign divisor_by1 = leading_zeros[0] ? {divisor_by2[28:0], 1'b0} : divisor_by2;
  assign count_by1 = leading_zeros[0] ? {count_by2[28:0], 1'b0} : count_by2;

  // a quotient of 65535 or more needs D <= count
  assign saturate = difference2 <= $signed(DIFFERENCE_W'(count2));

  logic [SUM_W-1:0] divisor_pipe [3:8];
  logic [SUM_W-1:0] count_scaled3;
  logic [SUM_W-1:0] count_scaled4;
  logic             dark_pipe [3:9];
  logic             saturate_pipe [3:9];

  always_ff @(posedge clk) begin
    divisor_pipe[3] <= divisor_by1;
    count_scaled3 <= count_by1;
    dark_pipe[3] <= count2 == '0;
    saturate_pipe[3] <= saturate;
  end

  always_ff @(posedge clk) begin
    for (int s = 4; s <= 8; s++) begin
      divisor_pipe[s] <= divisor_pipe[s-1];
    end
    for (int s = 4; s <= 9; s++) begin
      dark_pipe[s] <= dark_pipe[s-1];
      saturate_pipe[s] <= saturate_pipe[s-1];
    end
    count_scaled4 <= count_scaled3;
  end

  // stage 4: seed R0 from the eight bits below the leading one
  logic [SEED_W-2:0] seed_low;
  logic [SEED_W-2:0] seed4;

  flx_reciprocal_table u_table (
    .index (divisor_pipe[3][28:21]),
    .seed  (seed_low)
  );

  always_ff @(posedge clk) begin
    seed4 <= seed_low;
  end

  // stage 5: (mantissa + 1 lsb) * R0 - 1 and count * 2^(shift - 10) * R0 in carry-save form
  localparam int ERROR_ROWS = SEED_W + 2;

  logic [SEED_W-1:0]     seed;
  logic [MANTISSA_W-1:0] mantissa;
  logic [SCALED_W-1:0]   count_top;
  logic [ERROR_ROWS-1:0][ERROR_PRODUCT_W-1:0] error_rows;
  logic [SEED_W-1:0][SCALED_W-1:0] scaled_rows;
  logic [ERROR_PRODUCT_W-1:0] error_sum;
  logic [ERROR_PRODUCT_W-1:0] error_carry;
  logic [SCALED_W-1:0]        scaled_sum;
  logic [SCALED_W-1:0]        scaled_carry;
  logic [ERROR_PRODUCT_W-1:0] error_sum5;
  logic [ERROR_PRODUCT_W-1:0] error_carry5;
  logic [SCALED_W-1:0]        scaled_sum5;
  logic [SCALED_W-1:0]        scaled_carry5;
  logic [LOW_W-1:0]           count_low_pipe [5:8];

  assign seed = {1'b1, seed4};
  assign mantissa = divisor_pipe[4][SUM_W-1 -: MANTISSA_W];
  assign count_top = SCALED_W'(count_scaled4[SUM_W-1:10]);

  // bits above 21 are left out because the product lies within 2^-8 of one
  always_comb begin
    for (int j = 0; j < SEED_W; j++) begin
      error_rows[j] = ERROR_PRODUCT_W'(mantissa & {MANTISSA_W{seed[j]}}) << j;
      scaled_rows[j] = (count_top & {SCALED_W{seed[j]}}) << j;
    end
    error_rows[SEED_W] = ERROR_PRODUCT_W'(seed);
    error_rows[SEED_W+1] = '1;
  end

  flx_carry_save #(
    .ROWS  (ERROR_ROWS),
    .WIDTH (ERROR_PRODUCT_W)
  ) u_error_tree (
    .rows  (error_rows),
    .sum   (error_sum),
    .carry (error_carry)
  );

  flx_carry_save #(
    .ROWS  (SEED_W),
    .WIDTH (SCALED_W)
  ) u_scaled_tree (
    .rows  (scaled_rows),
    .sum   (scaled_sum),
    .carry (scaled_carry)
  );

  always_ff @(posedge clk) begin
    error_sum5 <= error_sum;
    error_carry5 <= error_carry;
    scaled_sum5 <= scaled_sum;
    scaled_carry5 <= scaled_carry;
    count_low_pipe[5] <= count_scaled4[LOW_W-1:0];
  end

  always_ff @(posedge clk) begin
    for (int s = 6; s <= 8; s++) begin
      count_low_pipe[s] <= count_low_pipe[s-1];
    end
  end

  // stage 6: error e = 1 - m*R0 rounded down, and g = count * 2^(shift - 13) * R0
  logic [ERROR_PRODUCT_W-1:0] error_product;
  logic [ERROR_W-1:0] error6;
  logic [SCALED_W-1:0] scaled6;

  assign error_product = error_sum5 + error_carry5;

  always_ff @(posedge clk) begin
    error6 <= ~error_product[ERROR_PRODUCT_W-1 -: ERROR_W];
    scaled6 <= scaled_sum5 + scaled_carry5;
  end

  // stage 7: Newton-Raphson step on the quotient, g + g*e - bias in carry-save form
  localparam int ESTIMATE_ROWS = ERROR_W + 2;

  logic [TOP_W-1:0] scaled_top;
  logic [ESTIMATE_ROWS-1:0][ESTIMATE_W-1:0] estimate_rows;
  logic [ESTIMATE_W-1:0] estimate_sum;
  logic [ESTIMATE_W-1:0] estimate_carry;
  logic [ESTIMATE_W-1:0] estimate_sum7;
  logic [ESTIMATE_W-1:0] estimate_carry7;

  assign scaled_top = scaled6[SCALED_W-1 -: TOP_W];

  // the sign bit of e weighs -2^11, so its row enters inverted and the one goes into the constant
  always_comb begin
    estimate_rows[0] = {scaled6, 1'b0};
    for (int j = 0; j < ERROR_W - 1; j++) begin
      estimate_rows[j+1] = ESTIMATE_W'(scaled_top & {TOP_W{error6[j]}}) << j;
    end
    estimate_rows[ERROR_W] = ~(ESTIMATE_W'(scaled_top & {TOP_W{error6[ERROR_W-1]}}) << (ERROR_W - 1));
    estimate_rows[ERROR_W+1] = ESTIMATE_W'(1) - BIAS;
  end

  flx_carry_save #(
    .ROWS  (ESTIMATE_ROWS),
    .WIDTH (ESTIMATE_W)
  ) u_estimate_tree (
    .rows  (estimate_rows),
    .sum   (estimate_sum),
    .carry (estimate_carry)
  );

  always_ff @(posedge clk) begin
    estimate_sum7 <= estimate_sum;
    estimate_carry7 <= estimate_carry;
  end

  // stage 8: estimate q, at most one below the quotient and never above it
  logic [ESTIMATE_W-1:0] estimate_full;
  logic [FLUX_W-1:0]     estimate8;

  assign estimate_full = estimate_sum7 + estimate_carry7;

  always_ff @(posedge clk) begin
    estimate8 <= estimate_full[ESTIMATE_W-1] ? '0 : estimate_full[FRACTION_W +: FLUX_W];
  end

  // stage 9: (q + 1) * D * 2^shift - count * 2^(16 + shift) - 1 modulo 2^31
  localparam int CHECK_ROWS = FLUX_W + 2;

  logic [CHECK_ROWS-1:0][CHECK_W-1:0] check_rows;
  logic [CHECK_W-1:0] check_sum;
  logic [CHECK_W-1:0] check_carry;
  logic [CHECK_W-1:0] check_sum9;
  logic [CHECK_W-1:0] check_carry9;
  logic [FLUX_W-1:0]  estimate9;

  // q < 2^(shift + 1) and the normalized D is zero below bit shift, so a partial product
  // q[i]*D[j] with j < i is zero, and one with i + j > 30 falls outside the modulus
  always_comb begin
    for (int i = 0; i < FLUX_W; i++) begin
      check_rows[i] = (CHECK_W'(divisor_pipe[8]) & ({CHECK_W{1'b1}} << i) & {CHECK_W{estimate8[i]}}) << i;
    end
    check_rows[FLUX_W] = CHECK_W'(divisor_pipe[8]);
    check_rows[FLUX_W+1] = ~{count_low_pipe[8], 16'b0};
  end

  flx_carry_save #(
    .ROWS  (CHECK_ROWS),
    .WIDTH (CHECK_W)
  ) u_check_tree (
    .rows  (check_rows),
    .sum   (check_sum),
    .carry (check_carry)
  );

  always_ff @(posedge clk) begin
    check_sum9 <= check_sum;
    check_carry9 <= check_carry;
    estimate9 <= estimate8;
  end

  // stage 10: q + 1 when (q + 1) * D <= count * 2^16
  logic [CHECK_W-1:0] check;
  logic [FLUX_W-1:0]  estimate_next;

  assign check = check_sum9 + check_carry9;
  assign estimate_next = estimate9 + 1'b1;

  always_ff @(posedge clk) begin
    if (dark_pipe[9]) begin
      out_flux <= '0;
    end else if (saturate_pipe[9]) begin
      out_flux <= '1;
    end else if (check[CHECK_W-1]) begin
      out_flux <= estimate_next;
    end else begin
      out_flux <= estimate9;
    end
  end

endmodule
