// ============================================================================
// sjc_cordic.sv : 16-stage CORDIC, vectoring or rotation
// ============================================================================
module sjc_cordic #(
  parameter int TAG_WIDTH = 6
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

  logic [STAGES:0]                 valid;
  logic [STAGES:0]                 rotate;
  logic [STAGES:0][TAG_WIDTH-1:0]  tag;
  logic [STAGES:0][23:0]           x;
  logic [STAGES:0][23:0]           y;
  logic [STAGES:0][23:0]           angle;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  // The two sources never overlap, the update runs only after the last fit term.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= vector_valid | rotate_valid;
    end
  end

  always_ff @(posedge clk) begin
    rotate[0] <= rotate_valid;
    tag[0]    <= rotate_valid ? rotate_tag : vector_tag;
    x[0]      <= rotate_valid ? rotate_x : vector_x;
    y[0]      <= rotate_valid ? rotate_y : vector_y;
    angle[0]  <= rotate_valid ? rotate_angle : vector_angle;
  end

  // --------------------------------------------------------------------------
  // Iterations
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic               clockwise;
    logic signed [23:0] x_now;
    logic signed [23:0] y_now;
    logic signed [23:0] x_shifted;
    logic signed [23:0] y_shifted;

    assign x_now     = x[i];
    assign y_now     = y[i];
    assign x_shifted = x_now >>> i;
    assign y_shifted = y_now >>> i;
    assign clockwise = rotate[i] ? angle[i][23] : ~y_now[23];

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        valid[i+1] <= 1'b0;
      end else begin
        valid[i+1] <= valid[i];
      end
    end

    always_ff @(posedge clk) begin
      rotate[i+1] <= rotate[i];
      tag[i+1]    <= tag[i];
      x[i+1]      <= clockwise ? x_now + y_shifted : x_now - y_shifted;
      y[i+1]      <= clockwise ? y_now - x_shifted : y_now + x_shifted;
      angle[i+1]  <= clockwise ? angle[i] + ARCTANGENT[i] : angle[i] - ARCTANGENT[i];
    end
  end

  assign out_valid  = valid[STAGES];
  assign out_rotate = rotate[STAGES];
  assign out_tag    = tag[STAGES];
  assign out_x      = x[STAGES];
  assign out_y      = y[STAGES];
  assign out_angle  = angle[STAGES];

endmodule
