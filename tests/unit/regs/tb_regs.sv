// ============================================================================
// tb_regs.sv : register block unit testbench
// ============================================================================
`timescale 1ns/1ps
module tb_regs;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk  = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  always #0.357 clk = ~clk;
  always @(posedge clk) aclk <= ~aclk;

  logic clk_arst_n;
  logic clk_srst_n;
  logic aclk_arst_n;
  logic aclk_srst_n;
  logic clk_ready;

  sjc_reset u_clk_reset  (.clk(clk),  .rst_n(rst_n),   .test_mode(1'b0), .arst_n(clk_arst_n),  .srst_n(clk_srst_n));
  sjc_reset u_aclk_reset (.clk(aclk), .rst_n(aresetn), .test_mode(1'b0), .arst_n(aclk_arst_n), .srst_n(aclk_srst_n));

  always_ff @(posedge clk or negedge clk_arst_n) begin
    if (!clk_arst_n) clk_ready <= 1'b0;
    else             clk_ready <= clk_srst_n;
  end

  // ==========================================================================
  // Unit
  // ==========================================================================
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        irq;
  logic        cfg_enable;
  logic [9:0]  cfg_window_start;
  logic [3:0]  cfg_update_shift;
  logic        cfg_update_en;
  logic        cfg_correct_en;
  logic [3:0]  cfg_fit_threshold;
  logic [1:0]  cfg_clear_pulse;
  logic        win_req;
  logic        win_write;
  logic [8:0]  win_addr;
  logic [63:0] win_wdata;
  logic        win_ack;
  logic        win_error = 1'b0;
  logic [63:0] win_rdata;
  logic        sin_req;
  logic        sin_write;
  logic [7:0]  sin_addr;
  logic [31:0] sin_wdata;
  logic        sin_ack;
  logic        sin_error = 1'b0;
  logic [31:0] sin_rdata;
  logic [31:0] cnt_accepted   = 32'h1111_0001;
  logic [31:0] cnt_dropped    = 32'h2222_0002;
  logic [31:0] cnt_framing    = 32'h3333_0003;
  logic [31:0] cnt_output     = 32'h4444_0004;
  logic [9:0]  res_peak_bin   = 10'h2A5;
  logic [23:0] res_phase      = 24'hABCDEF;
  logic [23:0] res_slope      = 24'hFEDCBA;
  logic [31:0] res_peak_power = 32'h5555_AAAA;
  logic        res_dir        = 1'b1;
  logic        bist_active    = 1'b0;
  logic        ev_sweep_done  = 1'b0;
  logic        ev_fit         = 1'b0;
  logic        ev_drop        = 1'b0;
  logic        ev_framing     = 1'b0;

  sjc_regs dut (
    .aclk   (aclk),
    .arst_n (aclk_arst_n),
    .srst_n (aclk_srst_n),
    .*
  );

  // ==========================================================================
  // Table responders on the clk side
  // ==========================================================================
  logic [63:0] window_table [512];
  logic [31:0] sine_table [256];
  int          ack_delay = 3;
  logic        refuse_window = 1'b0;
  logic        refuse_sine = 1'b0;
  int          refusals = 0;

  // A refused access is acknowledged with its error bit and no access, and
  // the read data then carry a word that the register block must not take.
  localparam logic [63:0] REFUSED_WINDOW_DATA = 64'hBAD0_BAD0_BAD0_BAD0;
  localparam logic [31:0] REFUSED_SINE_DATA   = 32'hBAD1_BAD1;

  initial begin
    for (int i = 0; i < 512; i++) window_table[i] = {32'hC0DE_0000 | i, 32'h0000_BEEF ^ i};
    for (int i = 0; i < 256; i++) sine_table[i] = 32'h5100_0000 | i;
  end

  task automatic respond_window();
    forever begin
      @(negedge clk);
      if (!clk_srst_n) begin
        win_ack <= 1'b0;
      end else if (win_req && !win_ack) begin
        repeat (ack_delay) begin
          @(negedge clk);
          if (!clk_srst_n) break;
        end
        if (clk_srst_n) begin
          if (refuse_window) begin
            refusals++;
            win_rdata <= REFUSED_WINDOW_DATA;
            win_error <= 1'b1;
          end else begin
            if (win_write) window_table[win_addr] = win_wdata;
            win_rdata <= window_table[win_addr];
          end
          win_ack <= 1'b1;
          do @(negedge clk); while (win_req && clk_srst_n);
          win_ack   <= 1'b0;
          win_error <= 1'b0;
        end else begin
          win_ack <= 1'b0;
        end
      end else if (!win_req) begin
        win_ack <= 1'b0;
      end
    end
  endtask

  task automatic respond_sine();
    forever begin
      @(negedge clk);
      if (!clk_srst_n) begin
        sin_ack <= 1'b0;
      end else if (sin_req && !sin_ack) begin
        repeat (ack_delay) @(negedge clk);
        if (refuse_sine) begin
          refusals++;
          sin_rdata <= REFUSED_SINE_DATA;
          sin_error <= 1'b1;
        end else begin
          if (sin_write) sine_table[sin_addr] = sin_wdata;
          sin_rdata <= sine_table[sin_addr];
        end
        sin_ack <= 1'b1;
        do @(negedge clk); while (sin_req && clk_srst_n);
        sin_ack   <= 1'b0;
        sin_error <= 1'b0;
      end
    end
  endtask

  initial begin
    win_ack = 1'b0;
    sin_ack = 1'b0;
    fork
      respond_window();
      respond_sine();
    join_none
  end

  // ==========================================================================
  // Outputs sampled before each aclk edge
  // ==========================================================================
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  // Sampling on the clk falling edge keeps the master free of races with the
  // unit's flops in every simulator.
  always @(negedge clk) begin
    awready_q <= s_axil_awready;
    wready_q  <= s_axil_wready;
    arready_q <= s_axil_arready;
    bvalid_q  <= s_axil_bvalid;
    bresp_q   <= s_axil_bresp;
    rvalid_q  <= s_axil_rvalid;
    rdata_q   <= s_axil_rdata;
    rresp_q   <= s_axil_rresp;
  end

  // ==========================================================================
  // Checks at every aclk edge
  // ==========================================================================
  int errors = 0;
  int clear_cycles [2] = '{0, 0};
  logic bvalid_seen = 1'b0;
  logic rvalid_seen = 1'b0;
  logic bready_seen = 1'b0;
  logic rready_seen = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) $display("ERROR %0t: %s", $time, message);
  endtask

  // The readies see clk_ready through two aclk stages and their own flop,
  // so they may stay high for three aclk edges after it falls.
  logic [2:0] clk_ready_aclk = 3'b000;

  always @(posedge aclk) begin
    clk_ready_aclk <= {clk_ready_aclk[1:0], clk_ready};
  end

  always @(negedge clk) begin
    if ((s_axil_awready || s_axil_wready || s_axil_arready) && (!clk_ready_aclk[2] || !aclk_srst_n)) begin
      fail("ready high while a domain is in reset");
    end
  end

  logic [1:0] clear_q;
  logic       aclk_srst_q;

  always @(negedge clk) begin
    clear_q     <= cfg_clear_pulse;
    aclk_srst_q <= aclk_srst_n;
  end

  always @(posedge aclk) begin
    if (aclk_srst_q && bvalid_seen && !bvalid_q && !bready_seen) fail("write response withdrawn");
    if (aclk_srst_q && rvalid_seen && !rvalid_q && !rready_seen) fail("read response withdrawn");
    bvalid_seen <= bvalid_q;
    rvalid_seen <= rvalid_q;
    bready_seen <= s_axil_bready;
    rready_seen <= s_axil_rready;
    for (int d = 0; d < 2; d++) begin
      if (clear_q[d]) clear_cycles[d]++;
    end
  end

  // ==========================================================================
  // Master
  // ==========================================================================
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Every master action happens in the middle of an aclk cycle, clear of the
  // unit's flops in every simulator.
  task automatic tick();
    @(posedge aclk);
    @(negedge clk);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected_response);
    s_axil_awvalid <= 1'b1;
    s_axil_awaddr  <= address;
    s_axil_wvalid  <= 1'b1;
    s_axil_wdata   <= data;
    s_axil_wstrb   <= strobe;
    s_axil_bready  <= 1'b1;
    fork
      begin
        while (!s_axil_awready) tick();
        tick();
        s_axil_awvalid <= 1'b0;
      end
      begin
        while (!s_axil_wready) tick();
        tick();
        s_axil_wvalid <= 1'b0;
      end
    join
    while (!s_axil_bvalid) tick();
    if (s_axil_bresp !== expected_response) begin
      fail($sformatf("write %h response %b, expected %b", address, s_axil_bresp, expected_response));
    end
    tick();
    s_axil_bready <= 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected,
                               input logic [1:0] expected_response);
    s_axil_arvalid <= 1'b1;
    s_axil_araddr  <= address;
    s_axil_rready  <= 1'b1;
    while (!s_axil_arready) tick();
        tick();
    s_axil_arvalid <= 1'b0;
    while (!s_axil_rvalid) tick();
    if (s_axil_rdata !== expected || s_axil_rresp !== expected_response) begin
      fail($sformatf("read %h gave %h %b, expected %h %b", address, s_axil_rdata, s_axil_rresp, expected,
                     expected_response));
    end
    tick();
    s_axil_rready <= 1'b0;
  endtask

  task automatic pulse_event(input int index);
    @(negedge clk);
    case (index)
      0: ev_sweep_done <= 1'b1;
      1: ev_fit        <= 1'b1;
      2: ev_drop       <= 1'b1;
      default: ev_framing <= 1'b1;
    endcase
    repeat (2) @(negedge clk);
    {ev_framing, ev_drop, ev_fit, ev_sweep_done} <= 4'b0000;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] value;

    repeat (12) tick();
    rst_n   <= 1'b1;
    aresetn <= 1'b1;
    repeat (8) tick();

    // reset values and read-only registers
    read_register(12'h000, 32'h534A_0100, OKAY);
    read_register(12'h004, 32'h0000_0006, OKAY);
    read_register(12'h008, 32'h0000_0000, OKAY);
    read_register(12'h00C, 32'h0000_0404, OKAY);
    read_register(12'h010, 32'h0000_0000, OKAY);
    read_register(12'h014, 32'h0000_0001, OKAY);
    read_register(12'h020, cnt_accepted, OKAY);
    read_register(12'h024, cnt_dropped, OKAY);
    read_register(12'h028, cnt_framing, OKAY);
    read_register(12'h02C, cnt_output, OKAY);
    read_register(12'h030, 32'h00AB_CDEF, OKAY);
    read_register(12'h034, 32'h00FE_DCBA, OKAY);
    read_register(12'h038, 32'h0001_02A5, OKAY);
    read_register(12'h03C, 32'h5555_AAAA, OKAY);
    read_register(12'h040, 32'h0000_0000, OKAY);
    write_register(12'h000, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_register(12'h000, 32'h534A_0100, OKAY);

    // byte strobes and field masks
    write_register(12'h004, 32'hFFFF_FFF9, 4'hF, OKAY);
    read_register(12'h004, 32'h0000_0001, OKAY);
    if (!cfg_enable || cfg_correct_en || cfg_update_en) fail("CTRL outputs wrong");
    write_register(12'h008, 32'hFFFF_FFFF, 4'b0001, OKAY);
    read_register(12'h008, 32'h0000_00FF, OKAY);
    write_register(12'h008, 32'h0000_0200, 4'b0010, OKAY);
    read_register(12'h008, 32'h0000_02FF, OKAY);
    if (cfg_window_start != 10'h2FF) fail("window start output wrong");
    write_register(12'h00C, 32'hFFFF_FFFF, 4'b0010, OKAY);
    read_register(12'h00C, 32'h0000_0F04, OKAY);
    if (cfg_fit_threshold != 4'hF || cfg_update_shift != 4'h4) fail("UPDATE outputs wrong");

    // unmapped addresses
    read_register(12'h050, 32'h0000_0000, SLVERR);
    read_register(12'hFFC, 32'h0000_0000, SLVERR);
    write_register(12'h800, 32'h1234_5678, 4'hF, SLVERR);

    // clear pulses, one aclk cycle each
    write_register(12'h010, 32'h0000_0003, 4'hF, OKAY);
    write_register(12'h010, 32'h0000_0002, 4'hF, OKAY);
    write_register(12'h010, 32'h0000_0003, 4'b1110, OKAY);
    if (clear_cycles[0] != 1 || clear_cycles[1] != 2) fail($sformatf("clear pulses %0d %0d", clear_cycles[0],
                                                                      clear_cycles[1]));

    // interrupt status and enable
    pulse_event(2);
    pulse_event(0);
    repeat (2) tick();
    read_register(12'h018, 32'h0000_0005, OKAY);
    if (irq) fail("irq without enable");
    write_register(12'h01C, 32'h0000_0004, 4'hF, OKAY);
    repeat (2) tick();
    if (!irq) fail("irq missing");
    write_register(12'h018, 32'h0000_0004, 4'hF, OKAY);
    repeat (2) tick();
    if (irq) fail("irq after W1C");
    read_register(12'h018, 32'h0000_0001, OKAY);
    pulse_event(1);
    pulse_event(3);
    repeat (2) tick();
    read_register(12'h018, 32'h0000_000B, OKAY);
    write_register(12'h018, 32'h0000_000F, 4'hF, OKAY);
    read_register(12'h018, 32'h0000_0000, OKAY);

    // window table write and read
    write_register(12'h040, 32'h0000_0105, 4'hF, OKAY);
    write_register(12'h044, 32'h89AB_CDEF, 4'hF, OKAY);
    write_register(12'h048, 32'h0123_4567, 4'hF, OKAY);
    write_register(12'h04C, 32'h0000_0001, 4'hF, OKAY);
    if (window_table[9'h105] !== 64'h0123_4567_89AB_CDEF) fail("window table write lost");
    read_register(12'h040, 32'h0000_0106, OKAY);
    write_register(12'h040, 32'h0000_0007, 4'hF, OKAY);
    write_register(12'h04C, 32'h0000_0002, 4'hF, OKAY);
    read_register(12'h044, 32'h0000_BEEF ^ 32'd7, OKAY);
    read_register(12'h048, 32'hC0DE_0007, OKAY);
    read_register(12'h040, 32'h0000_0008, OKAY);

    // sine table write and read, address wraps in 8 bits
    write_register(12'h040, 32'h0001_01FF, 4'hF, OKAY);
    write_register(12'h044, 32'h7FFF_0001, 4'hF, OKAY);
    write_register(12'h04C, 32'h0000_0001, 4'hF, OKAY);
    if (sine_table[8'hFF] !== 32'h7FFF_0001) fail("sine table write lost");
    read_register(12'h040, 32'h0001_0000, OKAY);
    write_register(12'h04C, 32'h0000_0002, 4'hF, OKAY);
    read_register(12'h044, 32'h5100_0000, OKAY);

    // window commands refused at the wait limit
    write_register(12'h040, 32'h0000_0150, 4'hF, OKAY);
    write_register(12'h044, 32'h1357_9BDF, 4'hF, OKAY);
    write_register(12'h048, 32'h2468_ACE0, 4'hF, OKAY);
    refuse_window = 1'b1;
    ack_delay     = 1024;
    write_register(12'h04C, 32'h0000_0001, 4'hF, SLVERR);
    if (refusals != 1) fail("refused window write not seen by the table port");
    read_register(12'h040, 32'h0000_0150, OKAY);
    read_register(12'h044, 32'h1357_9BDF, OKAY);
    read_register(12'h048, 32'h2468_ACE0, OKAY);
    write_register(12'h04C, 32'h0000_0002, 4'hF, SLVERR);
    if (refusals != 2) fail("refused window read not seen by the table port");
    read_register(12'h040, 32'h0000_0150, OKAY);
    read_register(12'h044, 32'h1357_9BDF, OKAY);
    read_register(12'h048, 32'h2468_ACE0, OKAY);

    // accepted window commands right after a refusal
    refuse_window = 1'b0;
    ack_delay     = 3;
    write_register(12'h04C, 32'h0000_0002, 4'hF, OKAY);
    read_register(12'h040, 32'h0000_0151, OKAY);
    read_register(12'h044, 32'h0000_BEEF ^ 32'h150, OKAY);
    read_register(12'h048, 32'hC0DE_0150, OKAY);
    refuse_window = 1'b1;
    ack_delay     = 1024;
    write_register(12'h04C, 32'h0000_0001, 4'hF, SLVERR);
    refuse_window = 1'b0;
    ack_delay     = 3;
    write_register(12'h04C, 32'h0000_0001, 4'hF, OKAY);
    if (window_table[9'h151] !== {32'hC0DE_0150, 32'h0000_BEEF ^ 32'h150}) fail("window write after a refusal lost");
    read_register(12'h040, 32'h0000_0152, OKAY);

    // sine commands refused at the wait limit
    write_register(12'h040, 32'h0001_0040, 4'hF, OKAY);
    write_register(12'h044, 32'h0ACE_0040, 4'hF, OKAY);
    write_register(12'h048, 32'h0BED_0040, 4'hF, OKAY);
    refuse_sine = 1'b1;
    ack_delay   = 64;
    write_register(12'h04C, 32'h0000_0001, 4'hF, SLVERR);
    if (refusals != 4) fail("refused sine write not seen by the table port");
    read_register(12'h040, 32'h0001_0040, OKAY);
    read_register(12'h044, 32'h0ACE_0040, OKAY);
    write_register(12'h04C, 32'h0000_0002, 4'hF, SLVERR);
    if (refusals != 5) fail("refused sine read not seen by the table port");
    read_register(12'h040, 32'h0001_0040, OKAY);
    read_register(12'h044, 32'h0ACE_0040, OKAY);
    read_register(12'h048, 32'h0BED_0040, OKAY);

    // accepted sine commands right after a refusal
    refuse_sine = 1'b0;
    ack_delay   = 3;
    write_register(12'h04C, 32'h0000_0002, 4'hF, OKAY);
    read_register(12'h040, 32'h0001_0041, OKAY);
    read_register(12'h044, 32'h5100_0040, OKAY);
    read_register(12'h048, 32'h0BED_0040, OKAY);
    refuse_sine = 1'b1;
    ack_delay   = 64;
    write_register(12'h04C, 32'h0000_0001, 4'hF, SLVERR);
    refuse_sine = 1'b0;
    ack_delay   = 3;
    write_register(12'h04C, 32'h0000_0001, 4'hF, OKAY);
    if (sine_table[8'h41] !== 32'h5100_0040) fail("sine write after a refusal lost");
    read_register(12'h040, 32'h0001_0042, OKAY);
    if (refusals != 6) fail($sformatf("%0d refusals given, expected 6", refusals));

    // command and data read in the same cycle: the write goes first
    write_register(12'h040, 32'h0000_0020, 4'hF, OKAY);
    ack_delay = 20;
    fork
      write_register(12'h04C, 32'h0000_0002, 4'hF, OKAY);
      read_register(12'h044, 32'h0000_BEEF ^ 32'h20, OKAY);
    join
    ack_delay = 3;

    // clk reset alone in the middle of a table command
    ack_delay = 40;
    fork
      write_register(12'h04C, 32'h0000_0002, 4'hF, SLVERR);
      begin
        repeat (6) tick();
        rst_n <= 1'b0;
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
      end
    join
    ack_delay = 3;
    read_register(12'h040, 32'h0000_0021, OKAY);
    wait (clk_ready);
    s_axil_arvalid <= 1'b1;
    s_axil_araddr  <= 12'h014;
    s_axil_rready  <= 1'b1;
    while (!s_axil_arready) tick();
        tick();
    s_axil_arvalid <= 1'b0;
    while (!s_axil_rvalid) tick();
    if (s_axil_rdata !== 32'h1) fail("STATUS after the clk reset");
    tick();
    s_axil_rready <= 1'b0;
    write_register(12'h04C, 32'h0000_0002, 4'hF, OKAY);
    read_register(12'h048, 32'hC0DE_0021, OKAY);

    // a write held off by the clk reset completes once it ends
    fork
      begin
        @(posedge clk);
        rst_n <= 1'b0;
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (2) tick();
        write_register(12'h008, 32'h0000_0123, 4'hF, OKAY);
      end
    join
    read_register(12'h008, 32'h0000_0123, OKAY);

    // aclk reset alone in the middle of a table command
    ack_delay = 30;
    fork
      begin
        s_axil_awvalid <= 1'b1;
        s_axil_awaddr  <= 12'h04C;
        s_axil_wvalid  <= 1'b1;
        s_axil_wdata   <= 32'h1;
        s_axil_wstrb   <= 4'hF;
        s_axil_bready  <= 1'b1;
        repeat (6) tick();
        aresetn <= 1'b0;
        {s_axil_awvalid, s_axil_wvalid, s_axil_bready} <= 3'b000;
        repeat (8) tick();
        aresetn <= 1'b1;
      end
    join
    ack_delay = 3;
    if (s_axil_bvalid || win_req) fail("aclk reset left a response or request");

    // access in the first cycle after the aclk reset ends
    wait (aclk_srst_n);
    s_axil_arvalid <= 1'b1;
    s_axil_araddr  <= 12'h004;
    s_axil_rready  <= 1'b1;
    while (!s_axil_arready) tick();
        tick();
    s_axil_arvalid <= 1'b0;
    while (!s_axil_rvalid) tick();
    if (s_axil_rdata !== 32'h6) fail("CTRL after the aclk reset");
    tick();
    s_axil_rready <= 1'b0;
    read_register(12'h008, 32'h0000_0000, OKAY);
    write_register(12'h040, 32'h0000_0030, 4'hF, OKAY);
    write_register(12'h04C, 32'h0000_0002, 4'hF, OKAY);
    read_register(12'h044, 32'h0000_BEEF ^ 32'h30, OKAY);

    // both resets together
    rst_n   <= 1'b0;
    aresetn <= 1'b0;
    repeat (8) tick();
    rst_n   <= 1'b1;
    aresetn <= 1'b1;
    wait (aclk_srst_n && clk_ready);
    write_register(12'h004, 32'h0000_0001, 4'hF, OKAY);
    read_register(12'h004, 32'h0000_0001, OKAY);

    if (errors == 0) $display("PASS tb_regs");
    else             $error("FAIL tb_regs: %0d errors", errors);
    $finish;
  end

endmodule
