// ============================================================================
// sjc_corrector_fifo.sv : rate-matching FIFO of split beats
// ============================================================================
module sjc_corrector_fifo #(
  parameter int DEPTH = 48,
  parameter int WIDTH = 76
) (
  input  logic             clk,
  input  logic             pipe_clock,
  input  logic             srst_n,
  input  logic             test_mode,

  input  logic             read_issue,
  output logic             read_credit,

  input  logic             write,
  input  logic [WIDTH-1:0] write_data,

  input  logic             issue,
  output logic             available,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  // ==========================================================================
  // Occupancy
  // ==========================================================================
  // A beat is issued to the rotation when its angle starts and popped three
  // advancing cycles later, when its data is needed. Reserved counts every
  // beat from its read issue until its pop, so the beats in the read and
  // split pipeline always find a free entry.
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [DEPTH-1:0]         read_select;
  logic [COUNT_WIDTH-1:0]   stored;
  logic [COUNT_WIDTH-1:0]   reserved;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_pointer <= '0;
      read_select   <= DEPTH'(1);
      stored        <= '0;
      reserved      <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      stored   <= stored + COUNT_WIDTH'(write) - COUNT_WIDTH'(issue);
      reserved <= reserved + COUNT_WIDTH'(read_issue) - COUNT_WIDTH'(pop);
    end
  end

  assign read_credit = (reserved < COUNT_WIDTH'(DEPTH));
  assign available   = (stored != '0);

  // ==========================================================================
  // Storage
  // ==========================================================================
  // Each entry runs on a clock gate of its own, so an entry holds without a
  // feedback multiplexer and the write data bus reaches every entry as is.
  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] selected;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] data;

    sjc_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write & (write_pointer == POINTER_WIDTH'(i))),
      .test_mode (test_mode),
      .gclk      (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= write_data;
    end

    assign entry[i] = data;
  end

  // one-hot read select
  always_comb begin
    selected = '0;
    for (int i = 0; i < DEPTH; i++) begin
      selected = selected | (entry[i] & {WIDTH{read_select[i]}});
    end
  end

  // The head moves with the rotation pipeline and takes the selected entry
  // at each of its steps.
  always_ff @(posedge pipe_clock) begin
    head_data <= selected;
  end

endmodule
