// ============================================================================
// tb_lanes1.sv : one-lane top-level sweeps against the model
// ============================================================================
`timescale 1ns / 1ps

module tb_lanes1;

  // ==========================================================================
  // Limits and register map
  // ==========================================================================
  localparam int MAX_SWEEPS     = 16;
  localparam int BEATS          = 512;
  localparam int SWEEP_SPACING  = 1024;
  localparam int DRAIN_CYCLES   = 4000;
  localparam int TIMEOUT_CYCLES = 200000;
  localparam int BIST_CYCLES    = 2565;
  localparam real TCK_HALF      = 10.0;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_WINDOW       = 12'h008;
  localparam logic [11:0] REG_UPDATE       = 12'h00C;
  localparam logic [11:0] REG_CLEAR        = 12'h010;
  localparam logic [11:0] REG_CNT_ACCEPTED = 12'h020;
  localparam logic [11:0] REG_CNT_DROPPED  = 12'h024;
  localparam logic [11:0] REG_CNT_OUTPUT   = 12'h02C;
  localparam logic [11:0] REG_TABLE_ADDR   = 12'h040;
  localparam logic [11:0] REG_TABLE_LO     = 12'h044;
  localparam logic [11:0] REG_TABLE_HI     = 12'h048;
  localparam logic [11:0] REG_TABLE_CMD    = 12'h04C;

  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [63:0] window_words [BEATS];
  logic [31:0] sine_words [256];
  logic [63:0] input_words [MAX_SWEEPS * BEATS];
  logic [63:0] expected_words [MAX_SWEEPS * BEATS];
  logic [7:0]  user_words [MAX_SWEEPS];
  logic [31:0] config_words [4];
  string       directory;
  int          sweeps;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // aclk toggles with every rising edge of clk in the same time step, so the
  // two stay aligned without a delta between them.
  logic clk  = 1'b0;
  logic aclk = 1'b0;
  logic tck  = 1'b0;
  int   cycle = 0;

  initial begin
    forever begin
      #0.357;
      clk  = 1'b1;
      aclk = ~aclk;
      #0.357;
      clk  = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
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
  logic [15:0] scan_out;

  sjc #(
    .LANES (1)
  ) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    if (cycle > TIMEOUT_CYCLES) begin
      $fatal(1, "time-out after %0d cycles", cycle);
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // Requests change at the falling edge of clk after an aclk edge, and every
  // handshake is sampled at the aclk edge.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    @(negedge clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_bready  = 1'b1;
    address_done   = 1'b0;
    data_done      = 1'b0;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      address_done |= s_axil_awvalid & s_axil_awready;
      data_done    |= s_axil_wvalid & s_axil_wready;
      @(negedge clk);
      s_axil_awvalid = !address_done;
      s_axil_wvalid  = !data_done;
    end
    do begin
      @(posedge aclk);
    end while (!s_axil_bvalid);
    if (s_axil_bresp != 2'b00) begin
      fail($sformatf("write of %03h answered %b", address, s_axil_bresp));
    end
    @(negedge clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    s_axil_rready  = 1'b1;
    do begin
      @(posedge aclk);
    end while (!s_axil_arready);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    do begin
      @(posedge aclk);
    end while (!s_axil_rvalid);
    data = s_axil_rdata;
    if (s_axil_rresp != 2'b00) begin
      fail($sformatf("read of %03h answered %b", address, s_axil_rresp));
    end
    @(negedge clk);
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    axil_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s reads %0h, expected %0h", name, data, value));
    end
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================
  // tms and tdi change while tck is low, and tdo is sampled before the
  // rising edge.
  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic tap_steps(input logic [7:0] path, input int count);
    logic unused;
    for (int i = 0; i < count; i++) begin
      tap_clock(path[i], 1'b0, unused);
    end
  endtask

  // Run-Test/Idle to Run-Test/Idle
  task automatic tap_instruction(input logic [3:0] code);
    logic unused;
    tap_steps(8'b0011, 4);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], unused);
    end
    tap_steps(8'b01, 2);
  endtask

  task automatic tap_data(input int length, input logic [47:0] value, output logic [47:0] captured);
    captured = '0;
    tap_steps(8'b001, 3);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, value[i], captured[i]);
    end
    tap_steps(8'b01, 2);
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  // With one lane three delay-line macros are absent, and the run must still
  // report a pass with every fail bit clear.
  task automatic run_bist();
    logic [47:0] status;
    logic [47:0] unused;
    int          scans;
    tap_steps(8'b011111, 6);
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, 48'd1, unused);
    tap_instruction(IR_BIST_STATUS);
    scans = 0;
    do begin
      tap_data(48, 48'd0, status);
      scans++;
    end while (!status[0] && scans < 20);
    if (!status[0]) begin
      fail("BIST not done after 20 status scans");
    end
    if (!status[1] || status[21:2] != 20'd0 || status[37:22] != 16'(BIST_CYCLES)) begin
      fail($sformatf("BIST status pass %b fail %05h cycles %0d", status[1], status[21:2], status[37:22]));
    end
    $display("BIST: pass %b, fail bits %05h, %0d cycles", status[1], status[21:2], status[37:22]);
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, 48'd0, unused);
    tap_steps(8'b0, 4);
  endtask

  // ==========================================================================
  // Tables and settings
  // ==========================================================================
  task automatic load_tables();
    axil_write(REG_TABLE_ADDR, 32'd0);
    for (int w = 0; w < BEATS; w++) begin
      axil_write(REG_TABLE_LO, window_words[w][31:0]);
      axil_write(REG_TABLE_HI, window_words[w][63:32]);
      axil_write(REG_TABLE_CMD, 32'd1);
    end
    axil_write(REG_TABLE_ADDR, 32'h0001_0000);
    for (int i = 0; i < 256; i++) begin
      axil_write(REG_TABLE_LO, sine_words[i]);
      axil_write(REG_TABLE_CMD, 32'd1);
    end
  endtask

  // ==========================================================================
  // Input stream
  // ==========================================================================
  int start_cycle [MAX_SWEEPS];
  bit input_done = 1'b0;

  task automatic send_sweeps();
    for (int s = 0; s < sweeps; s++) begin
      for (int b = 0; b < SWEEP_SPACING; b++) begin
        @(negedge clk);
        s_axis_tvalid = (b < BEATS);
        s_axis_tdata  = (b < BEATS) ? input_words[s * BEATS + b] : 64'd0;
        s_axis_tuser  = {user_words[s][1], b == 0};
        if (b == 0) begin
          start_cycle[s] = cycle;
        end
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    input_done    = 1'b1;
  endtask

  // ==========================================================================
  // Output checker
  // ==========================================================================
  int out_sweep = 0;
  int out_beat  = 0;
  int first_cycle [MAX_SWEEPS];

  always @(posedge clk) begin
    logic [7:0] user;
    if (m_axis_tvalid && m_axis_tready) begin
      if (out_sweep >= sweeps) begin
        fail("beat after the last sweep");
      end else begin
        if (out_beat == 0) begin
          first_cycle[out_sweep] = cycle;
        end
        user = {user_words[out_sweep][7:1], out_beat == 0};
        if (m_axis_tdata !== expected_words[out_sweep * BEATS + out_beat]) begin
          fail($sformatf("sweep %0d beat %0d data %h, expected %h", out_sweep, out_beat, m_axis_tdata,
                         expected_words[out_sweep * BEATS + out_beat]));
        end
        if (m_axis_tuser !== user) begin
          fail($sformatf("sweep %0d beat %0d tuser %h, expected %h", out_sweep, out_beat, m_axis_tuser, user));
        end
        if (m_axis_tlast !== (out_beat == BEATS - 1)) begin
          fail($sformatf("sweep %0d beat %0d tlast %b", out_sweep, out_beat, m_axis_tlast));
        end
        if (out_beat == BEATS - 1) begin
          out_beat = 0;
          out_sweep++;
        end else begin
          out_beat++;
        end
      end
    end
  end

  // ==========================================================================
  // Noise sweeps
  // ==========================================================================
  // With noise bins between two reflectors nothing moves from sweep to sweep,
  // so every output bin outside window bins 8 to 18, whose phases change,
  // must equal the clear first sweep's within 10% and two exponent units.
  localparam real NOISE_TOLERANCE = 0.1;

  logic [63:0] noise_words [BEATS];
  logic [63:0] noise_reference [BEATS];
  int          noise_reference_eout;

  function automatic real bin_part(input logic [63:0] word, input int bin, input int part, input int eout);
    logic [15:0] value;
    value = word[32 * (bin % 2) + 16 * part +: 16];
    return real'($signed(value)) * (2.0 ** eout);
  endfunction

  task automatic noise_judge(input int sweep, input int eout);
    int start;
    int differing;
    start = int'(config_words[3]) - 1;
    if (sweep == 0) begin
      noise_reference      = noise_words;
      noise_reference_eout = eout;
      return;
    end
    differing = 0;
    for (int bin = 0; bin < 2 * BEATS; bin++) begin
      real re_difference;
      real im_difference;
      real magnitude;
      if (bin >= start + 8 && bin <= start + 18) begin
        continue;
      end
      re_difference = bin_part(noise_words[bin / 2], bin, 0, eout)
                      - bin_part(noise_reference[bin / 2], bin, 0, noise_reference_eout);
      im_difference = bin_part(noise_words[bin / 2], bin, 1, eout)
                      - bin_part(noise_reference[bin / 2], bin, 1, noise_reference_eout);
      magnitude     = $sqrt(bin_part(noise_reference[bin / 2], bin, 0, noise_reference_eout) ** 2
                            + bin_part(noise_reference[bin / 2], bin, 1, noise_reference_eout) ** 2);
      if ($sqrt(re_difference ** 2 + im_difference ** 2)
          > NOISE_TOLERANCE * magnitude + 2.0 * (2.0 ** eout + 2.0 ** noise_reference_eout)) begin
        differing++;
      end
    end
    if (differing > 0) begin
      fail($sformatf("sweep %0d: %0d output bins differ from the clear sweep at window start %0d", sweep,
                     differing, start));
    end
  endtask

  int noise_sweep = 0;
  int noise_beat  = 0;

  always @(posedge clk) begin
    if (config_words[3] != 0 && m_axis_tvalid && m_axis_tready) begin
      noise_words[noise_beat] = m_axis_tdata;
      if (noise_beat == BEATS - 1) begin
        noise_judge(noise_sweep, int'($signed(m_axis_tuser[7:2])));
        noise_sweep++;
        noise_beat = 0;
      end else begin
        noise_beat++;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors= folder given");
    end
    $readmemh({directory, "/config.hex"}, config_words);
    $readmemh({directory, "/window.hex"}, window_words);
    $readmemh({directory, "/sine.hex"}, sine_words);
    $readmemh({directory, "/input.hex"}, input_words);
    $readmemh({directory, "/expected.hex"}, expected_words);
    $readmemh({directory, "/user.hex"}, user_words);
    sweeps = int'(config_words[0]);
    if (sweeps < 1 || sweeps > MAX_SWEEPS) begin
      $fatal(1, "%0d sweeps in %s, the bench holds 1 to %0d", sweeps, directory, MAX_SWEEPS);
    end

    rst_n          = 1'b0;
    aresetn        = 1'b0;
    trst_n         = 1'b0;
    tms            = 1'b1;
    tdi            = 1'b0;
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tuser   = '0;
    m_axis_tready  = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b0;
    repeat (20) @(negedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    trst_n  = 1'b1;
    repeat (20) @(negedge clk);

    run_bist();
    expect_register(REG_ID, 32'h534A_0100, "ID");
    load_tables();
    axil_write(REG_WINDOW, config_words[1]);
    axil_write(REG_UPDATE, config_words[2]);
    axil_write(REG_CTRL, 32'h7);
    axil_write(REG_CLEAR, 32'h3);
    repeat (20) @(negedge clk);
    $display("tables loaded at cycle %0d", cycle);

    send_sweeps();
    repeat (DRAIN_CYCLES) @(negedge clk);

    if (out_sweep != sweeps) begin
      fail($sformatf("%0d of %0d sweeps out, beat %0d of the next", out_sweep, sweeps, out_beat));
    end
    expect_register(REG_CNT_ACCEPTED, 32'(sweeps), "CNT_ACCEPTED");
    expect_register(REG_CNT_DROPPED, 32'd0, "CNT_DROPPED");
    expect_register(REG_CNT_OUTPUT, 32'(sweeps), "CNT_OUTPUT");
    for (int s = 0; s < out_sweep; s++) begin
      $display("sweep %0d direction %0d: start beat to first output beat %0d cycles",
               s, user_words[s][1], first_cycle[s] - start_cycle[s]);
    end

    if (errors == 0) begin
      $display("lanes1: %0d sweeps, %0d beats checked", sweeps, sweeps * BEATS);
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "one-lane top-level test failed");
    end
  end

endmodule
