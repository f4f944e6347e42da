// ============================================================================
// sjc_corrector_output.sv : output buffer, stream register and counters
// ============================================================================
module sjc_corrector_output #(
  parameter int DEPTH = 12
) (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        arst_n,

  input  logic        beat_issue,
  output logic        output_credit,

  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        write_first,
  input  logic        write_last,
  input  logic        write_dir,
  input  logic [5:0]  write_eout,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tuser,

  output logic [31:0] cnt_output,
  output logic        ev_sweep_done
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam int WIDTH         = 73;

  // ==========================================================================
  // Buffer
  // ==========================================================================
  // Outstanding counts a beat from its issue into the rotation until it
  // leaves the buffer, so the buffer can never overflow.
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   stored;
  logic [COUNT_WIDTH-1:0]   outstanding;
  logic [WIDTH-1:0]         entry [DEPTH];
  logic [WIDTH-1:0]         head;
  logic                     take;

  assign take          = (stored != '0) & (!m_axis_tvalid | m_axis_tready);
  assign output_credit = (outstanding < COUNT_WIDTH'(DEPTH));

  // The pointer never leaves the entries, so the select is written as a
  // match on each entry rather than as an index.
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_WIDTH'(i)) begin
        head = entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      outstanding   <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored      <= stored + COUNT_WIDTH'(write) - COUNT_WIDTH'(take);
      outstanding <= outstanding + COUNT_WIDTH'(beat_issue) - COUNT_WIDTH'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_pointer] <= {write_eout, write_dir, write_first, write_last, write_data};
    end
  end

  // ==========================================================================
  // Stream register
  // ==========================================================================
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (!srst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (!m_axis_tvalid | m_axis_tready) begin
      m_axis_tvalid <= (stored != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      m_axis_tdata <= head[63:0];
      m_axis_tlast <= head[64];
      m_axis_tuser <= {head[72:67], head[66], head[65]};
    end
  end

  // ==========================================================================
  // Sweep counter and event
  // ==========================================================================
  logic sweep_done;
  logic done_delay;

  assign sweep_done = m_axis_tvalid & m_axis_tready & m_axis_tlast;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cnt_output    <= 32'd0;
      done_delay    <= 1'b0;
      ev_sweep_done <= 1'b0;
    end else begin
      if (sweep_done) begin
        cnt_output <= cnt_output + 32'd1;
      end
      done_delay    <= sweep_done;
      ev_sweep_done <= sweep_done | done_delay;
    end
  end

endmodule
