// ============================================================================
// sjc_xcheck_tb.sv : four-state check of the control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module sjc_xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real CLK_PERIOD_NS   = 0.714;
  localparam int  RST_CLK_CYCLES  = 8;
  localparam int  RST_ACLK_CYCLES = 8;
  localparam real TRST_NS         = 10.0;
  localparam int  IDLE_CYCLES     = 400;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_TABLE_ADDR = 12'h040;
  localparam logic [11:0] REG_TABLE_LO   = 12'h044;
  localparam logic [11:0] REG_TABLE_CMD  = 12'h04C;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk;
  logic        aclk;
  logic        tck;
  logic        rst_n;
  logic        aresetn;
  logic        trst_n;
  logic        s_axis_tvalid;
  logic [63:0] s_axis_tdata;
  logic [1:0]  s_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [7:0]  m_axis_tuser;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        irq;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_en;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  sjc dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // aclk is toggled in the process of clk so that the rising edges coincide.
  initial begin
    clk  = 1'b0;
    aclk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk  = 1'b1;
      aclk = ~aclk;
      #(CLK_PERIOD_NS / 2.0);
      clk  = 1'b0;
    end
  end

  // ==========================================================================
  // Fault selection
  // ==========================================================================
  // +fault=rst_not_asserted keeps rst_n high from the start, and
  // +fault=bready_unknown leaves s_axil_bready unknown; both must fail.
  string fault;
  int    error_count;
  bit    checking;

  function automatic void fail(input string message);
    error_count++;
    $error("XCHECK FAIL [%0.3f ns] %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Control output check
  // ==========================================================================
  // Sampled at the falling edge of clk, between the rising edges of both
  // functional clocks. Each output is reported once, with the span of
  // cycles in which it was unknown.
  localparam int OUTPUTS = 11;

  string  output_names [OUTPUTS] = '{"m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "s_axil_awready",
                                     "s_axil_wready", "s_axil_arready", "s_axil_bvalid", "s_axil_rvalid",
                                     "irq", "tdo", "tdo_en"};
  int     unknown_cycles [OUTPUTS];
  longint first_unknown [OUTPUTS];
  longint last_unknown [OUTPUTS];
  longint checked_cycles;

  function automatic bit output_unknown(input int index);
    case (index)
      0:       return $isunknown(m_axis_tvalid);
      1:       return $isunknown(m_axis_tlast);
      2:       return $isunknown(m_axis_tuser);
      3:       return $isunknown(s_axil_awready);
      4:       return $isunknown(s_axil_wready);
      5:       return $isunknown(s_axil_arready);
      6:       return $isunknown(s_axil_bvalid);
      7:       return $isunknown(s_axil_rvalid);
      8:       return $isunknown(irq);
      9:       return $isunknown(tdo);
      default: return $isunknown(tdo_en);
    endcase
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (output_unknown(i)) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = checked_cycles;
          end
          last_unknown[i] = checked_cycles;
          unknown_cycles[i]++;
        end
      end
      checked_cycles++;
    end
  end

  task automatic report_outputs();
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] != 0) begin
        fail($sformatf("%s unknown in %0d of %0d clk cycles after the resets, first in cycle %0d, last in cycle %0d",
                       output_names[i], unknown_cycles[i], checked_cycles, first_unknown[i], last_unknown[i]));
      end
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // Handshakes are counted at the aclk edge, and requests change at the
  // falling edge of clk that follows it.
  int          aw_count;
  int          w_count;
  int          b_count;
  int          ar_count;
  int          r_count;
  logic [31:0] r_data;

  always @(posedge aclk) begin
    if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) aw_count <= aw_count + 1;
    if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1)   w_count  <= w_count + 1;
    if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1)   b_count  <= b_count + 1;
    if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) ar_count <= ar_count + 1;
    if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1) begin
      r_count <= r_count + 1;
      r_data  <= s_axil_rdata;
    end
  end

  task automatic aclk_step();
    @(posedge aclk);
    @(negedge clk);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int aw_before;
    int w_before;
    int b_before;
    int cycles;
    aclk_step();
    aw_before      = aw_count;
    w_before       = w_count;
    b_before       = b_count;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    if (fault != "bready_unknown") begin
      s_axil_bready = 1'b1;
    end
    cycles = 0;
    while (b_count == b_before && cycles < 200) begin
      aclk_step();
      if (aw_count != aw_before) begin
        s_axil_awvalid = 1'b0;
      end
      if (w_count != w_before) begin
        s_axil_wvalid = 1'b0;
      end
      cycles++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = (fault == "bready_unknown") ? 1'bx : 1'b0;
    if (cycles >= 200) begin
      fail($sformatf("write 0x%03h has no response", address));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int ar_before;
    int r_before;
    int cycles;
    aclk_step();
    ar_before      = ar_count;
    r_before       = r_count;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    s_axil_rready  = 1'b1;
    cycles = 0;
    while (r_count == r_before && cycles < 200) begin
      aclk_step();
      if (ar_count != ar_before) begin
        s_axil_arvalid = 1'b0;
      end
      cycles++;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    data           = r_data;
    if (cycles >= 200) begin
      fail($sformatf("read 0x%03h has no response", address));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] data;

    error_count = 0;
    checking    = 1'b0;
    aw_count    = 0;
    w_count     = 0;
    b_count     = 0;
    ar_count    = 0;
    r_count     = 0;
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end

    // every input driven, tck stopped
    tck            = 1'b0;
    tms            = 1'b1;
    tdi            = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tuser   = '0;
    m_axis_tready  = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = (fault == "bready_unknown") ? 1'bx : 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b0;

    // minimum reset lengths
    rst_n   = (fault == "rst_not_asserted") ? 1'b1 : 1'b0;
    aresetn = 1'b0;
    trst_n  = 1'b0;
    #(TRST_NS);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n   = 1'b0;
    aresetn = 1'b0;
    if (fault == "rst_not_asserted") begin
      rst_n = 1'b1;
    end
    repeat (RST_CLK_CYCLES) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    repeat (2 * RST_ACLK_CYCLES - RST_CLK_CYCLES) begin
      @(negedge clk);
    end
    aresetn = 1'b1;
    $display("[%0.3f ns] resets released, fault %s", $realtime, fault);

    // idle inputs
    checked_cycles = 0;
    checking       = 1'b1;
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
    end

    // a few register accesses
    read_register(REG_ID, data);
    if (data !== 32'h534A_0100) begin
      fail($sformatf("ID reads 0x%08h", data));
    end
    write_register(REG_CTRL, 32'h7);
    write_register(REG_IRQ_ENABLE, 32'hF);
    read_register(REG_STATUS, data);
    if (data[0] !== 1'b1) begin
      fail($sformatf("STATUS reads 0x%08h, clk_ready expected", data));
    end
    write_register(REG_TABLE_ADDR, 32'h0001_0005);
    write_register(REG_TABLE_LO, 32'h1234_5678);
    write_register(REG_TABLE_CMD, 32'h1);
    write_register(REG_TABLE_ADDR, 32'h0001_0005);
    write_register(REG_TABLE_CMD, 32'h2);
    read_register(REG_TABLE_LO, data);
    if (data !== 32'h1234_5678) begin
      fail($sformatf("sine entry 5 reads back 0x%08h", data));
    end
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
    end
    report_outputs();

    if (error_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
