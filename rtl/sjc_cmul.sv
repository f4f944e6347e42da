// ============================================================================
// sjc_cmul.sv : three-stage complex multiply with rounding
// ============================================================================
module sjc_cmul #(
  parameter int A_WIDTH   = 18,
  parameter int DIGITS    = 8,
  parameter int OUT_WIDTH = 19,
  parameter int SHIFT     = 14
) (
  input  logic                        clk,
  input  logic signed [A_WIDTH-1:0]   a_re,
  input  logic signed [A_WIDTH-1:0]   a_im,
  input  logic [DIGITS-1:0][2:0]      b_re,
  input  logic [DIGITS-1:0][2:0]      b_difference,
  input  logic [DIGITS-1:0][2:0]      b_sum,
  output logic signed [OUT_WIDTH-1:0] p_re,
  output logic signed [OUT_WIDTH-1:0] p_im
);

  // ==========================================================================
  // Widths
  // ==========================================================================
  // The product is formed with three multiplies, k1 = br (ar + ai),
  // k2 = ar (bi - br) and k3 = ai (br + bi), so re = k1 - k3 and im = k1 + k2.
  // The twiddle arrives one cycle after a, as radix-4 Booth digits of br,
  // bi - br and br + bi, each {negative, two, one}. Only the bits up to the
  // rounded result are formed, because the result is taken modulo
  // 2^OUT_WIDTH.
  localparam int DATA_WIDTH = A_WIDTH + 1;
  localparam int WIDTH      = SHIFT + OUT_WIDTH;
  localparam int ROWS       = DIGITS + 1;
  localparam int LAST_CARRY = 2 * DIGITS - 2;

  // rounding half, less the sign bits of every row
  function automatic logic [WIDTH-1:0] row_constant();
    logic [WIDTH-1:0] value;
    value = WIDTH'(1) << (SHIFT - 1);
    for (int k = 0; k < 2 * DIGITS; k++) begin
      value = value - (WIDTH'(1) << (2 * (k % DIGITS) + DATA_WIDTH));
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = row_constant();

  // The +1 of the last row of k1 is placed in the constant row.
  if (CONSTANT[LAST_CARRY]) begin : g_constant_clash
    $error("sjc_cmul: the constant row has bit %0d set", LAST_CARRY);
  end

  // ==========================================================================
  // Operands
  // ==========================================================================
  logic signed [DATA_WIDTH-1:0] x_re;
  logic signed [DATA_WIDTH-1:0] x_im;
  logic signed [DATA_WIDTH-1:0] x_sum;

  always_ff @(posedge clk) begin
    x_re  <= DATA_WIDTH'(a_re);
    x_im  <= DATA_WIDTH'(a_im);
    x_sum <= DATA_WIDTH'(a_re) + DATA_WIDTH'(a_im);
  end

  // ==========================================================================
  // Booth rows
  // ==========================================================================
  // A row holds its multiple inverted when the digit is negative, with the
  // sign bit flipped for the row constant. The +1 of a negative row goes
  // into the spare low bits of the next row.
  function automatic logic [WIDTH-1:0] booth_row(
    input logic [DATA_WIDTH-1:0] x,
    input logic [2:0]            digit,
    input logic                  negate,
    input int                    k,
    input logic                  previous_negative
  );
    logic                negative;
    logic [DATA_WIDTH:0] multiple;
    logic [WIDTH-1:0]    row;
    negative = digit[2] ^ negate;
    multiple = digit[0] ? {x[DATA_WIDTH-1], x} : (digit[1] ? {x, 1'b0} : '0);
    multiple = multiple ^ {(DATA_WIDTH+1){negative}};
    multiple[DATA_WIDTH] = !multiple[DATA_WIDTH];
    row = WIDTH'(multiple) << (2 * k);
    if (k > 0) begin
      row[2*k-2] = previous_negative;
    end
    return row;
  endfunction

  // k1, k2 and -k3, with the row constant in k1
  logic [ROWS-1:0][WIDTH-1:0] common_rows;
  logic [ROWS-1:0][WIDTH-1:0] im_rows;
  logic [ROWS-1:0][WIDTH-1:0] re_rows;

  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      common_rows[k] = booth_row(x_sum, b_re[k], 1'b0, k, k > 0 && b_re[k-1][2]);
      im_rows[k]     = booth_row(x_re, b_difference[k], 1'b0, k, k > 0 && b_difference[k-1][2]);
      re_rows[k]     = booth_row(x_im, b_sum[k], 1'b1, k, k > 0 && !b_sum[k-1][2]);
    end
    common_rows[DIGITS] = CONSTANT | (WIDTH'(b_re[DIGITS-1][2]) << LAST_CARRY);
    im_rows[DIGITS]     = WIDTH'(b_difference[DIGITS-1][2]) << LAST_CARRY;
    re_rows[DIGITS]     = WIDTH'(!b_sum[DIGITS-1][2]) << LAST_CARRY;
  end

  // ==========================================================================
  // Carry-save trees
  // ==========================================================================
  // Each product is reduced on its own, so k1 is reduced once for both
  // parts, and the trees of nine rows take four levels where one tree of
  // nineteen rows for each part took six. The two parts join their sum and
  // carry words in the third cycle.
  function automatic logic [1:0][WIDTH-1:0] compress(
    input logic [WIDTH-1:0] first,
    input logic [WIDTH-1:0] second,
    input logic [WIDTH-1:0] third
  );
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [1:0][WIDTH-1:0] reduce(input logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [ROWS-1:0][WIDTH-1:0] tree;
    int                         count;
    int                         next;
    int                         i;
    tree  = rows;
    count = ROWS;
    for (int level = 0; level < ROWS; level++) begin
      if (count > 2) begin
        next = 0;
        for (i = 0; i + 2 < count; i += 3) begin
          {tree[next+1], tree[next]} = compress(tree[i], tree[i+1], tree[i+2]);
          next += 2;
        end
        for (; i < count; i++) begin
          tree[next] = tree[i];
          next++;
        end
        count = next;
      end
    end
    return {tree[1], tree[0]};
  endfunction

  // The carry words are zero below bit 4, so those bits get no flops.
  localparam int CARRY_LOW = 4;

  logic [1:0][WIDTH-1:0]         common_tree;
  logic [1:0][WIDTH-1:0]         im_tree;
  logic [1:0][WIDTH-1:0]         re_tree;
  logic [WIDTH-1:0]              common_sum;
  logic [WIDTH-1:CARRY_LOW]      common_carry;
  logic [WIDTH-1:0]              im_sum;
  logic [WIDTH-1:CARRY_LOW]      im_carry;
  logic [WIDTH-1:0]              re_sum;
  logic [WIDTH-1:CARRY_LOW]      re_carry;

  assign common_tree = reduce(common_rows);
  assign im_tree     = reduce(im_rows);
  assign re_tree     = reduce(re_rows);

  always_ff @(posedge clk) begin
    common_sum   <= common_tree[0];
    common_carry <= common_tree[1][WIDTH-1:CARRY_LOW];
    im_sum       <= im_tree[0];
    im_carry     <= im_tree[1][WIDTH-1:CARRY_LOW];
    re_sum       <= re_tree[0];
    re_carry     <= re_tree[1][WIDTH-1:CARRY_LOW];
  end

  // ==========================================================================
  // Sums and rounding
  // ==========================================================================
  logic [1:0][WIDTH-1:0] joined_re;
  logic [1:0][WIDTH-1:0] joined_im;
  logic [WIDTH-1:0]      total_re;
  logic [WIDTH-1:0]      total_im;

  always_comb begin
    joined_re = compress(common_sum, {common_carry, CARRY_LOW'(0)}, re_sum);
    joined_re = compress(joined_re[0], joined_re[1], {re_carry, CARRY_LOW'(0)});
    joined_im = compress(common_sum, {common_carry, CARRY_LOW'(0)}, im_sum);
    joined_im = compress(joined_im[0], joined_im[1], {im_carry, CARRY_LOW'(0)});
  end

  assign total_re = joined_re[0] + joined_re[1];
  assign total_im = joined_im[0] + joined_im[1];

  always_ff @(posedge clk) begin
    p_re <= total_re[WIDTH-1:SHIFT];
    p_im <= total_im[WIDTH-1:SHIFT];
  end

endmodule
