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
  localparam int ROWS       = 2 * DIGITS + 3;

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

  logic [WIDTH-1:0] rows_re [ROWS];
  logic [WIDTH-1:0] rows_im [ROWS];

  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      rows_re[k]        = booth_row(x_sum, b_re[k], 1'b0, k, k > 0 && b_re[k-1][2]);
      rows_re[DIGITS+k] = booth_row(x_im, b_sum[k], 1'b1, k, k > 0 && !b_sum[k-1][2]);
      rows_im[k]        = rows_re[k];
      rows_im[DIGITS+k] = booth_row(x_re, b_difference[k], 1'b0, k, k > 0 && b_difference[k-1][2]);
    end
    rows_re[2*DIGITS]   = CONSTANT;
    rows_re[2*DIGITS+1] = WIDTH'(b_re[DIGITS-1][2]) << (2 * DIGITS - 2);
    rows_re[2*DIGITS+2] = WIDTH'(!b_sum[DIGITS-1][2]) << (2 * DIGITS - 2);
    rows_im[2*DIGITS]   = CONSTANT;
    rows_im[2*DIGITS+1] = rows_re[2*DIGITS+1];
    rows_im[2*DIGITS+2] = WIDTH'(b_difference[DIGITS-1][2]) << (2 * DIGITS - 2);
  end

  // ==========================================================================
  // Carry-save trees
  // ==========================================================================
  logic [WIDTH-1:0] save_re [2];
  logic [WIDTH-1:0] save_im [2];

  always_comb begin
    logic [WIDTH-1:0] tree_re [ROWS];
    logic [WIDTH-1:0] tree_im [ROWS];
    int               count;
    int               next;
    int               i;
    tree_re = rows_re;
    tree_im = rows_im;
    count   = ROWS;
    for (int level = 0; level < ROWS; level++) begin
      if (count > 2) begin
        next = 0;
        for (i = 0; i + 2 < count; i += 3) begin
          {tree_re[next], tree_re[next+1]} = compress(tree_re[i], tree_re[i+1], tree_re[i+2]);
          {tree_im[next], tree_im[next+1]} = compress(tree_im[i], tree_im[i+1], tree_im[i+2]);
          next += 2;
        end
        for (; i < count; i++) begin
          tree_re[next] = tree_re[i];
          tree_im[next] = tree_im[i];
          next++;
        end
        count = next;
      end
    end
    save_re = '{tree_re[0], tree_re[1]};
    save_im = '{tree_im[0], tree_im[1]};
  end

  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] first,
    input logic [WIDTH-1:0] second,
    input logic [WIDTH-1:0] third
  );
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum, carry};
  endfunction

  // ==========================================================================
  // Sums and rounding
  // ==========================================================================
  // The bits below the rounding point are added at once and leave only
  // their carry.
  logic [SHIFT:0]         low_re;
  logic [SHIFT:0]         low_im;
  logic [OUT_WIDTH-1:0]   high_re [2];
  logic [OUT_WIDTH-1:0]   high_im [2];
  logic                   carry_re;
  logic                   carry_im;

  assign low_re = (SHIFT+1)'(save_re[0][SHIFT-1:0]) + (SHIFT+1)'(save_re[1][SHIFT-1:0]);
  assign low_im = (SHIFT+1)'(save_im[0][SHIFT-1:0]) + (SHIFT+1)'(save_im[1][SHIFT-1:0]);

  always_ff @(posedge clk) begin
    high_re  <= '{save_re[0][WIDTH-1:SHIFT], save_re[1][WIDTH-1:SHIFT]};
    high_im  <= '{save_im[0][WIDTH-1:SHIFT], save_im[1][WIDTH-1:SHIFT]};
    carry_re <= low_re[SHIFT];
    carry_im <= low_im[SHIFT];
  end

  always_ff @(posedge clk) begin
    p_re <= high_re[0] + high_re[1] + OUT_WIDTH'(carry_re);
    p_im <= high_im[0] + high_im[1] + OUT_WIDTH'(carry_im);
  end

endmodule
