// ============================================================================
// sjc_cordic.sv : 16-iteration CORDIC on 8 stages, vectoring or rotation
// ============================================================================
module sjc_cordic #(
  parameter int TAG_WIDTH = 5
) (
  input  logic                  clk,
  input  logic                  srst_n,

  input  logic                  vector_valid,
  input  logic [TAG_WIDTH-1:0]  vector_tag,
  input  logic signed [23:0]    vector_x,
  input  logic signed [23:0]    vector_y,
  input  logic [23:0]           vector_angle,

  input  logic                  rotate_valid,
  input  logic [TAG_WIDTH-1:0]  rotate_tag,
  input  logic signed [23:0]    rotate_x,
  input  logic signed [23:0]    rotate_y,
  input  logic [23:0]           rotate_angle,

  output logic                  out_valid,
  output logic                  out_rotate,
  output logic [TAG_WIDTH-1:0]  out_tag,
  output logic signed [23:0]    out_x,
  output logic signed [23:0]    out_y,
  output logic [23:0]           out_angle
);

  localparam int STAGES = 16;

  // --------------------------------------------------------------------------
  // Arctangent table, 2^-24 turn
  // --------------------------------------------------------------------------
  localparam logic [STAGES-1:0][23:0] ARCTANGENT = {
    24'd81,     24'd163,    24'd326,    24'd652,
    24'd1304,   24'd2608,   24'd5215,   24'd10430,
    24'd20860,  24'd41718,  24'd83416,  24'd166669,
    24'd332050, 24'd654136, 24'd1238021, 24'd2097152
  };

  localparam int STAGES_HALF = STAGES / 2;

  logic [STAGES_HALF-1:0]                valid;
  logic [STAGES_HALF-1:0]                second;
  logic [STAGES_HALF-1:0]                rotate;
  logic [STAGES_HALF-1:0][TAG_WIDTH-1:0] tag;
  logic [STAGES_HALF-1:0][23:0]          x;
  logic [STAGES_HALF-1:0][23:0]          y;
  logic [STAGES_HALF-1:0][23:0]          angle;
  logic [STAGES_HALF-1:0][23:0]          next_x;
  logic [STAGES_HALF-1:0][23:0]          next_y;
  logic [STAGES_HALF-1:0][23:0]          next_angle;

  // --------------------------------------------------------------------------
  // Iterations
  // --------------------------------------------------------------------------
  // Stage k runs iteration k on the first pass and k + 8 on the second.
  for (genvar k = 0; k < STAGES_HALF; k++) begin : g_stage
    logic               clockwise;
    logic signed [23:0] x_now;
    logic signed [23:0] y_now;
    logic signed [23:0] x_shifted;
    logic signed [23:0] y_shifted;
    logic [23:0]        arctangent;

    assign x_now      = x[k];
    assign y_now      = y[k];
    assign x_shifted  = second[k] ? (x_now >>> (k + STAGES_HALF)) : (x_now >>> k);
    assign y_shifted  = second[k] ? (y_now >>> (k + STAGES_HALF)) : (y_now >>> k);
    assign arctangent = second[k] ? ARCTANGENT[k + STAGES_HALF] : ARCTANGENT[k];
    assign clockwise  = rotate[k] ? angle[k][23] : ~y_now[23];

    assign next_x[k]     = clockwise ? x_now + y_shifted : x_now - y_shifted;
    assign next_y[k]     = clockwise ? y_now - x_shifted : y_now + x_shifted;
    assign next_angle[k] = clockwise ? angle[k] + arctangent : angle[k] - arctangent;

    if (k > 0) begin : g_shift
      always_ff @(posedge clk) begin
        if (!srst_n) begin
          valid[k] <= 1'b0;
        end else begin
          valid[k] <= valid[k-1];
        end
      end

      always_ff @(posedge clk) begin
        second[k] <= second[k-1];
        rotate[k] <= rotate[k-1];
        tag[k]    <= tag[k-1];
        x[k]      <= next_x[k-1];
        y[k]      <= next_y[k-1];
        angle[k]  <= next_angle[k-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input and second pass
  // --------------------------------------------------------------------------
  // A value that ends its first pass goes back to stage 0, so a new input may
  // never follow another by exactly eight cycles. The two sources never
  // overlap, the update runs only after the last fit term.
  logic turn;

  assign turn = valid[STAGES_HALF-1] & ~second[STAGES_HALF-1];

  a_no_collision : assert property (@(posedge clk) disable iff (!srst_n) !(turn && (vector_valid || rotate_valid)));

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= turn | vector_valid | rotate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (turn) begin
      second[0] <= 1'b1;
      rotate[0] <= rotate[STAGES_HALF-1];
      tag[0]    <= tag[STAGES_HALF-1];
      x[0]      <= next_x[STAGES_HALF-1];
      y[0]      <= next_y[STAGES_HALF-1];
      angle[0]  <= next_angle[STAGES_HALF-1];
    end else begin
      second[0] <= 1'b0;
      rotate[0] <= rotate_valid;
      tag[0]    <= rotate_valid ? rotate_tag : vector_tag;
      x[0]      <= rotate_valid ? rotate_x : vector_x;
      y[0]      <= rotate_valid ? rotate_y : vector_y;
      angle[0]  <= rotate_valid ? rotate_angle : vector_angle;
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------
  // The last iteration is not registered here, so users register it.
  assign out_valid  = valid[STAGES_HALF-1] & second[STAGES_HALF-1];
  assign out_rotate = rotate[STAGES_HALF-1];
  assign out_tag    = tag[STAGES_HALF-1];
  assign out_x      = next_x[STAGES_HALF-1];
  assign out_y      = next_y[STAGES_HALF-1];
  assign out_angle  = next_angle[STAGES_HALF-1];

endmodule
