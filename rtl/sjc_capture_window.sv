// ============================================================================
// sjc_capture_window.sv : window table access and sample windowing
// ============================================================================
module sjc_capture_window (
  input  logic              clk,
  input  logic              srst_n,

  // framed beats
  input  logic              beat_valid,
  input  logic              beat_start,
  input  logic              beat_dir,
  input  logic [8:0]        beat_word,
  input  logic [63:0]       beat_data,

  // table load path
  input  logic              win_req,
  input  logic              win_write,
  input  logic [8:0]        win_addr,
  input  logic [63:0]       win_wdata,
  output logic              win_ack,
  output logic              win_error,
  output logic [63:0]       win_rdata,

  // window macros
  output logic [1:0]        win_ce,
  output logic [1:0]        win_we,
  output logic [1:0][7:0]   win_mem_addr,
  output logic [1:0][63:0]  win_mem_wdata,
  input  logic [1:0][63:0]  win_mem_rdata,

  // windowed beats
  output logic              out_valid,
  output logic              out_start,
  output logic              out_dir,
  output logic [63:0]       out_data
);

  // ==========================================================================
  // Macro access
  // ==========================================================================
  logic       load_busy;
  logic       load_pending;
  logic       load_issue;
  logic [2:0] load_pipe;
  logic       load_macro;

  // Capture has priority, so a table access waits for a cycle in which the
  // sweep does not read the addressed macro.
  assign load_busy    = |load_pipe | win_ack;
  assign load_pending = win_req & ~load_busy;
  assign load_issue   = load_pending & ~(beat_valid & (beat_word[8] == win_addr[8]));

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (!srst_n) begin
        win_ce[m] <= 1'b0;
        win_we[m] <= 1'b0;
      end else begin
        win_ce[m] <= (beat_valid & (beat_word[8] == m[0])) | (load_issue & (win_addr[8] == m[0]));
        win_we[m] <= load_issue & (win_addr[8] == m[0]) & win_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (beat_valid & (beat_word[8] == m[0])) begin
        win_mem_addr[m] <= beat_word[7:0];
      end else begin
        win_mem_addr[m] <= win_addr[7:0];
      end
      win_mem_wdata[m] <= win_wdata;
    end
  end

  // ==========================================================================
  // Table load handshake
  // ==========================================================================
  // Complete sweeps keep one macro busy for at most 512 cycles in a row, but
  // start beats repeated within 256 beats in one direction keep it busy for
  // good. A request that has waited 1024 cycles is therefore acknowledged
  // with win_error set and no access.
  logic [9:0] load_wait;
  logic       load_abandon;

  assign load_abandon = load_pending & ~load_issue & (load_wait == 10'd1023);

  always_ff @(posedge clk) begin
    if (!srst_n | !load_pending) begin
      load_wait <= 10'd0;
    end else begin
      load_wait <= load_wait + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      load_pipe <= '0;
      win_ack   <= 1'b0;
      win_error <= 1'b0;
    end else begin
      load_pipe <= {load_pipe[1:0], load_issue};
      if (load_pipe[2] | load_abandon) begin
        win_ack   <= 1'b1;
        win_error <= load_abandon;
      end else if (!win_req) begin
        win_ack   <= 1'b0;
        win_error <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_issue) begin
      load_macro <= win_addr[8];
    end
  end

  // ==========================================================================
  // Beat pipeline
  // ==========================================================================
  logic              issue_valid;
  logic              issue_start;
  logic              issue_dir;
  logic              issue_macro;
  logic [63:0]       issue_data;
  logic              access_valid;
  logic              access_start;
  logic              access_dir;
  logic              access_macro;
  logic [63:0]       access_data;
  logic              read_valid;
  logic              read_start;
  logic              read_dir;
  logic              read_macro;
  logic [63:0]       read_data;
  logic [1:0][63:0]  read_coefficients;
  logic              select_valid;
  logic              select_start;
  logic              select_dir;
  logic [3:0][15:0]  select_samples;
  logic [3:0][15:0]  select_coefficients;
  logic [1:0]        multiply_valid;
  logic [1:0]        multiply_start;
  logic [1:0]        multiply_dir;
  logic [63:0]       coefficient_word;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      issue_valid    <= 1'b0;
      access_valid   <= 1'b0;
      read_valid     <= 1'b0;
      select_valid   <= 1'b0;
      multiply_valid <= '0;
    end else begin
      issue_valid    <= beat_valid;
      access_valid   <= issue_valid;
      read_valid     <= access_valid;
      select_valid   <= read_valid;
      multiply_valid <= {multiply_valid[0], select_valid};
    end
  end

  always_ff @(posedge clk) begin
    issue_start    <= beat_start;
    issue_dir      <= beat_dir;
    issue_macro    <= beat_word[8];
    issue_data     <= beat_data;
    access_start   <= issue_start;
    access_dir     <= issue_dir;
    access_macro   <= issue_macro;
    access_data    <= issue_data;
    read_start     <= access_start;
    read_dir       <= access_dir;
    read_macro     <= access_macro;
    read_data      <= access_data;
    select_start   <= read_start;
    select_dir     <= read_dir;
    multiply_start <= {multiply_start[0], select_start};
    multiply_dir   <= {multiply_dir[0], select_dir};
  end

  // macro read data, registered before any logic
  always_ff @(posedge clk) begin
    read_coefficients <= win_mem_rdata;
  end

  // Taken once, in the access's own cycle. Capture can read the macro again
  // before the register block samples the word.
  always_ff @(posedge clk) begin
    if (load_pipe[2]) begin
      win_rdata <= load_macro ? read_coefficients[1] : read_coefficients[0];
    end
  end

  // A backward sweep reads word 511 - b and also reverses the four lanes.
  assign coefficient_word = read_macro ? read_coefficients[1] : read_coefficients[0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      select_samples[i] <= read_data[16*i +: 16];
      if (read_dir) begin
        select_coefficients[i] <= coefficient_word[16*(3-i) +: 16];
      end else begin
        select_coefficients[i] <= coefficient_word[16*i +: 16];
      end
    end
  end

  // ==========================================================================
  // Multiplies
  // ==========================================================================
  for (genvar i = 0; i < 4; i++) begin : g_lane
    sjc_capture_multiply u_multiply (
      .clk         (clk),
      .sample      (select_samples[i]),
      .coefficient (select_coefficients[i]),
      .product     (out_data[16*i +: 16])
    );
  end

  assign out_valid = multiply_valid[1];
  assign out_start = multiply_start[1];
  assign out_dir   = multiply_dir[1];

endmodule
