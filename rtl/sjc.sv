// ============================================================================
// sjc.sv : Mayenite-SJC top level
// ============================================================================
module sjc
  import sjc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,

  input  logic        s_axis_tvalid,
  input  logic [63:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tuser,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic clk_arst_n;
  logic clk_srst_n;
  logic aclk_arst_n;
  logic aclk_srst_n;
  logic clk_ready;

  sjc_reset u_clk_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .arst_n    (clk_arst_n),
    .srst_n    (clk_srst_n)
  );

  sjc_reset u_aclk_reset (
    .clk       (aclk),
    .rst_n     (aresetn),
    .test_mode (test_mode),
    .arst_n    (aclk_arst_n),
    .srst_n    (aclk_srst_n)
  );

  // clk side released, seen by the register block
  always_ff @(posedge clk or negedge clk_arst_n) begin
    if (!clk_arst_n) begin
      clk_ready <= 1'b0;
    end else begin
      clk_ready <= clk_srst_n;
    end
  end

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // ==========================================================================
  // Register block
  // ==========================================================================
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
  logic        win_error;
  logic [63:0] win_rdata;
  logic        sin_req;
  logic        sin_write;
  logic [7:0]  sin_addr;
  logic [31:0] sin_wdata;
  logic        sin_ack;
  logic        sin_error;
  logic [31:0] sin_rdata;

  logic [31:0] cnt_accepted;
  logic [31:0] cnt_dropped;
  logic [31:0] cnt_framing;
  logic [31:0] cnt_output;
  logic        ev_drop;
  logic        ev_framing;
  logic        ev_fit;
  logic        ev_sweep_done;
  logic [9:0]  res_peak_bin;
  logic [23:0] res_phase;
  logic [23:0] res_slope;
  logic [31:0] res_peak_power;
  logic        res_dir;
  logic        bist_active;
  logic        bist_status;

  // The BIST flag clears at once on rst_n, so STATUS reads a copy that
  // changes only at clk edges, which the aclk side can time.
  always_ff @(posedge clk) begin
    bist_status <= bist_active;
  end

  sjc_regs u_regs (
    .aclk              (aclk),
    .arst_n            (aclk_arst_n),
    .srst_n            (aclk_srst_n),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .irq               (irq),
    .clk_ready         (clk_ready),
    .cfg_enable        (cfg_enable),
    .cfg_window_start  (cfg_window_start),
    .cfg_update_shift  (cfg_update_shift),
    .cfg_update_en     (cfg_update_en),
    .cfg_correct_en    (cfg_correct_en),
    .cfg_fit_threshold (cfg_fit_threshold),
    .cfg_clear_pulse   (cfg_clear_pulse),
    .win_req           (win_req),
    .win_write         (win_write),
    .win_addr          (win_addr),
    .win_wdata         (win_wdata),
    .win_ack           (win_ack),
    .win_error         (win_error),
    .win_rdata         (win_rdata),
    .sin_req           (sin_req),
    .sin_write         (sin_write),
    .sin_addr          (sin_addr),
    .sin_wdata         (sin_wdata),
    .sin_ack           (sin_ack),
    .sin_error         (sin_error),
    .sin_rdata         (sin_rdata),
    .cnt_accepted      (cnt_accepted),
    .cnt_dropped       (cnt_dropped),
    .cnt_framing       (cnt_framing),
    .cnt_output        (cnt_output),
    .res_peak_bin      (res_peak_bin),
    .res_phase         (res_phase),
    .res_slope         (res_slope),
    .res_peak_power    (res_peak_power),
    .res_dir           (res_dir),
    .bist_active       (bist_status),
    .ev_sweep_done     (ev_sweep_done),
    .ev_fit            (ev_fit),
    .ev_drop           (ev_drop),
    .ev_framing        (ev_framing)
  );

  // ==========================================================================
  // Memory ports
  // ==========================================================================
  // window coefficients
  logic [1:0]        win_ce;
  logic [1:0]        win_we;
  logic [1:0][7:0]   win_mem_addr;
  logic [1:0][63:0]  win_mem_wdata;
  logic [1:0][63:0]  win_mem_rdata;

  // sweep buffer, capture writes and the FFT reads
  logic [3:0]        cap_swb_ce;
  logic [3:0]        cap_swb_we;
  logic [3:0][7:0]   cap_swb_addr;
  logic [3:0][63:0]  cap_swb_wdata;
  logic [3:0]        fft_swb_ce;
  logic [3:0][7:0]   fft_swb_addr;
  logic [3:0]        swb_ce;
  logic [3:0][7:0]   swb_addr;
  logic [3:0][63:0]  swb_rdata;

  // FFT delay lines
  logic [LANES-1:0]        d128_ren;
  logic [LANES-1:0]        d128_wen;
  logic [LANES-1:0][6:0]   d128_raddr;
  logic [LANES-1:0][6:0]   d128_waddr;
  logic [LANES-1:0][63:0]  d128_wdata;
  logic [LANES-1:0][63:0]  d128_rdata;
  logic [LANES-1:0]        d64_ren;
  logic [LANES-1:0]        d64_wen;
  logic [LANES-1:0][5:0]   d64_raddr;
  logic [LANES-1:0][5:0]   d64_waddr;
  logic [LANES-1:0][63:0]  d64_wdata;
  logic [LANES-1:0][63:0]  d64_rdata;
  logic [LANES-1:0]        dsb_ren;
  logic [LANES-1:0]        dsb_wen;
  logic [LANES-1:0][5:0]   dsb_raddr;
  logic [LANES-1:0][5:0]   dsb_waddr;
  logic [LANES-1:0][63:0]  dsb_wdata;
  logic [LANES-1:0][63:0]  dsb_rdata;

  // spectrum buffer, the FFT writes and the corrector reads
  logic              spec_we;
  logic              spec_half;
  logic [8:0]        spec_word;
  logic [63:0]       spec_wdata;
  logic [5:0]        spec_exp_even;
  logic [5:0]        spec_exp_odd;
  logic              spec_first;
  logic              spec_last;
  sjc_desc_t         spec_desc;
  logic [15:0][5:0]  spec_exps;
  logic              spec_release;
  logic              spec_release_half;
  logic [3:0]        spb_rd_ce;
  logic [3:0][7:0]   spb_rd_addr;
  logic [3:0]        spb_ce;
  logic [3:0]        spb_we;
  logic [3:0][7:0]   spb_addr;
  logic [3:0][63:0]  spb_rdata;

  // running references
  logic [1:0]        ref_ren;
  logic [1:0]        ref_wen;
  logic [1:0][4:0]   ref_raddr;
  logic [1:0][4:0]   ref_waddr;
  logic [1:0][45:0]  ref_wdata;
  logic [1:0][45:0]  ref_rdata;

  // sine and cosine tables
  logic [1:0]        sin_ce;
  logic [1:0]        sin_we;
  logic [1:0][7:0]   sin_mem_addr;
  logic [1:0][31:0]  sin_mem_wdata;
  logic [1:0][31:0]  sin_mem_rdata;

  // ==========================================================================
  // Capture
  // ==========================================================================
  logic      sweep_ready;
  logic      sweep_half;
  sjc_desc_t sweep_desc;
  logic      sweep_release;
  logic      release_half;

  sjc_capture u_capture (
    .clk               (clk),
    .srst_n            (clk_srst_n),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .cfg_enable        (cfg_enable),
    .cfg_window_start  (cfg_window_start),
    .cfg_update_shift  (cfg_update_shift),
    .cfg_update_en     (cfg_update_en),
    .cfg_correct_en    (cfg_correct_en),
    .cfg_fit_threshold (cfg_fit_threshold),
    .cfg_clear_pulse   (cfg_clear_pulse),
    .bist_active       (bist_active),
    .win_req           (win_req),
    .win_write         (win_write),
    .win_addr          (win_addr),
    .win_wdata         (win_wdata),
    .win_ack           (win_ack),
    .win_error         (win_error),
    .win_rdata         (win_rdata),
    .win_ce            (win_ce),
    .win_we            (win_we),
    .win_mem_addr      (win_mem_addr),
    .win_mem_wdata     (win_mem_wdata),
    .win_mem_rdata     (win_mem_rdata),
    .swb_ce            (cap_swb_ce),
    .swb_we            (cap_swb_we),
    .swb_addr          (cap_swb_addr),
    .swb_wdata         (cap_swb_wdata),
    .sweep_ready       (sweep_ready),
    .sweep_half        (sweep_half),
    .sweep_desc        (sweep_desc),
    .sweep_release     (sweep_release),
    .release_half      (release_half),
    .cnt_accepted      (cnt_accepted),
    .cnt_dropped       (cnt_dropped),
    .cnt_framing       (cnt_framing),
    .ev_drop           (ev_drop),
    .ev_framing        (ev_framing)
  );

  // ==========================================================================
  // FFT
  // ==========================================================================
  sjc_fft #(
    .LANES (LANES)
  ) u_fft (
    .clk               (clk),
    .srst_n            (clk_srst_n),
    .test_mode         (test_mode),
    .sweep_ready       (sweep_ready),
    .sweep_half        (sweep_half),
    .sweep_desc        (sweep_desc),
    .sweep_release     (sweep_release),
    .release_half      (release_half),
    .swb_ce            (fft_swb_ce),
    .swb_addr          (fft_swb_addr),
    .swb_rdata         (swb_rdata),
    .d128_ren          (d128_ren),
    .d128_wen          (d128_wen),
    .d128_raddr        (d128_raddr),
    .d128_waddr        (d128_waddr),
    .d128_wdata        (d128_wdata),
    .d128_rdata        (d128_rdata),
    .d64_ren           (d64_ren),
    .d64_wen           (d64_wen),
    .d64_raddr         (d64_raddr),
    .d64_waddr         (d64_waddr),
    .d64_wdata         (d64_wdata),
    .d64_rdata         (d64_rdata),
    .dsb_ren           (dsb_ren),
    .dsb_wen           (dsb_wen),
    .dsb_raddr         (dsb_raddr),
    .dsb_waddr         (dsb_waddr),
    .dsb_wdata         (dsb_wdata),
    .dsb_rdata         (dsb_rdata),
    .fft_gclk_enable   (),
    .spec_we           (spec_we),
    .spec_half         (spec_half),
    .spec_word         (spec_word),
    .spec_wdata        (spec_wdata),
    .spec_exp_even     (spec_exp_even),
    .spec_exp_odd      (spec_exp_odd),
    .spec_first        (spec_first),
    .spec_last         (spec_last),
    .spec_desc         (spec_desc),
    .spec_exps         (spec_exps),
    .spec_release      (spec_release),
    .spec_release_half (spec_release_half)
  );

  // ==========================================================================
  // Mirror tracker
  // ==========================================================================
  logic        fit_valid;
  logic [2:0]  fit_tag;
  logic        fit_apply;
  logic [23:0] fit_phase0;
  logic [23:0] fit_slope;

  sjc_tracker #(
    .LANES (LANES)
  ) u_tracker (
    .clk            (clk),
    .srst_n         (clk_srst_n),
    .spec_we        (spec_we),
    .spec_half      (spec_half),
    .spec_word      (spec_word),
    .spec_wdata     (spec_wdata),
    .spec_exp_even  (spec_exp_even),
    .spec_exp_odd   (spec_exp_odd),
    .spec_first     (spec_first),
    .spec_last      (spec_last),
    .spec_desc      (spec_desc),
    .ref_ren        (ref_ren),
    .ref_wen        (ref_wen),
    .ref_raddr      (ref_raddr),
    .ref_waddr      (ref_waddr),
    .ref_wdata      (ref_wdata),
    .ref_rdata      (ref_rdata),
    .fit_valid      (fit_valid),
    .fit_tag        (fit_tag),
    .fit_apply      (fit_apply),
    .fit_phase0     (fit_phase0),
    .fit_slope      (fit_slope),
    .res_peak_bin   (res_peak_bin),
    .res_phase      (res_phase),
    .res_slope      (res_slope),
    .res_peak_power (res_peak_power),
    .res_dir        (res_dir),
    .ev_fit         (ev_fit)
  );

  // ==========================================================================
  // Corrector
  // ==========================================================================
  sjc_corrector #(
    .LANES (LANES)
  ) u_corrector (
    .clk               (clk),
    .srst_n            (clk_srst_n),
    .arst_n            (clk_arst_n),
    .test_mode         (test_mode),
    .spec_last         (spec_last),
    .spec_half         (spec_half),
    .spec_desc         (spec_desc),
    .spec_exps         (spec_exps),
    .spec_release      (spec_release),
    .spec_release_half (spec_release_half),
    .spb_ce            (spb_rd_ce),
    .spb_addr          (spb_rd_addr),
    .spb_rdata         (spb_rdata),
    .fit_valid         (fit_valid),
    .fit_tag           (fit_tag),
    .fit_apply         (fit_apply),
    .fit_phase0        (fit_phase0),
    .fit_slope         (fit_slope),
    .sin_ce            (sin_ce),
    .sin_we            (sin_we),
    .sin_mem_addr      (sin_mem_addr),
    .sin_mem_wdata     (sin_mem_wdata),
    .sin_mem_rdata     (sin_mem_rdata),
    .sin_req           (sin_req),
    .sin_write         (sin_write),
    .sin_addr          (sin_addr),
    .sin_wdata         (sin_wdata),
    .sin_ack           (sin_ack),
    .sin_error         (sin_error),
    .sin_rdata         (sin_rdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser),
    .cnt_output        (cnt_output),
    .ev_sweep_done     (ev_sweep_done)
  );

  // ==========================================================================
  // Shared buffer ports
  // ==========================================================================
  // Ownership of each half is exclusive, so the two sides never drive one
  // macro in the same cycle and an OR of the enables is enough.
  for (genvar index = 0; index < 4; index++) begin : g_buffer_port
    assign swb_ce[index]   = cap_swb_ce[index] | fft_swb_ce[index];
    assign swb_addr[index] = cap_swb_ce[index] ? cap_swb_addr[index] : fft_swb_addr[index];

    assign spb_ce[index]   = spb_rd_ce[index] | spb_we[index];
    assign spb_we[index]   = spec_we & (spec_half == index[1]) & (spec_word[0] == index[0]);
    assign spb_addr[index] = spb_we[index] ? spec_word[8:1] : spb_rd_addr[index];
  end

  // ==========================================================================
  // Test access port and memory BIST
  // ==========================================================================
  logic        tck_arst_n;
  logic        bist_start_tck;
  logic        bist_done;
  logic [19:0] bist_fail;
  logic [15:0] bist_cycles;

  assign tck_arst_n = trst_n | test_mode;

  logic [11:0]       bist_1rw_ce;
  logic [11:0]       bist_1rw_we;
  logic [11:0][7:0]  bist_1rw_addr;
  logic [11:0][63:0] bist_1rw_wdata;
  logic [11:0][63:0] bist_1rw_rdata;
  logic [7:0]        bist_rf_ren;
  logic [7:0][6:0]   bist_rf_raddr;
  logic [7:0]        bist_rf_wen;
  logic [7:0][6:0]   bist_rf_waddr;
  logic [7:0][63:0]  bist_rf_wdata;
  logic [7:0][63:0]  bist_rf_rdata;

  sjc_tap u_tap (
    .tck            (tck),
    .trst_n         (tck_arst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .bist_start     (bist_start_tck),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_cycles    (bist_cycles)
  );

  // With one lane the lane-1 delay lines (BIST 1R1W index 1, 3 and 5) do not
  // exist, so the BIST leaves them out and reports them as passing.
  localparam logic [7:0] BIST_RF_PRESENT = (LANES == 2) ? 8'hFF : 8'hD5;

  sjc_mbist #(
    .RF_PRESENT (BIST_RF_PRESENT)
  ) u_mbist (
    .clk            (clk),
    .srst_n         (clk_srst_n),
    .arst_n         (clk_arst_n),
    .start_level_tck(bist_start_tck),
    .bist_active    (bist_active),
    .ram_ce         (bist_1rw_ce),
    .ram_we         (bist_1rw_we),
    .ram_addr       (bist_1rw_addr),
    .ram_wdata      (bist_1rw_wdata),
    .ram_rdata      (bist_1rw_rdata),
    .rf_ren         (bist_rf_ren),
    .rf_raddr       (bist_rf_raddr),
    .rf_wen         (bist_rf_wen),
    .rf_waddr       (bist_rf_waddr),
    .rf_wdata       (bist_rf_wdata),
    .rf_rdata       (bist_rf_rdata),
    .done           (bist_done),
    .fail           (bist_fail),
    .cycles         (bist_cycles)
  );

  // ==========================================================================
  // Macros
  // ==========================================================================
  // BIST order: win 0-1, swb 0-3, spb 0-3, sin 0-1 (1RW index 0-11),
  // d128 0-1, d64 0-1, dsb 0-1, ref 0-1 (1R1W index 0-7)
  sjc_sram_1rw #(.WORDS(256), .BITS(64)) u_win_0 (
    .clk (clk), .test_mode (test_mode), .ce (win_ce[0]), .we (win_we[0]), .addr (win_mem_addr[0]), .wdata (win_mem_wdata[0]), .rdata (win_mem_rdata[0]),
    .bist_sel (bist_active), .bist_ce (bist_1rw_ce[0]), .bist_we (bist_1rw_we[0]), .bist_addr (bist_1rw_addr[0]), .bist_wdata (bist_1rw_wdata[0])
  );
  sjc_sram_1rw #(.WORDS(256), .BITS(64)) u_win_1 (
    .clk (clk), .test_mode (test_mode), .ce (win_ce[1]), .we (win_we[1]), .addr (win_mem_addr[1]), .wdata (win_mem_wdata[1]), .rdata (win_mem_rdata[1]),
    .bist_sel (bist_active), .bist_ce (bist_1rw_ce[1]), .bist_we (bist_1rw_we[1]), .bist_addr (bist_1rw_addr[1]), .bist_wdata (bist_1rw_wdata[1])
  );
  assign bist_1rw_rdata[0] = win_mem_rdata[0];
  assign bist_1rw_rdata[1] = win_mem_rdata[1];

  sjc_sram_1rw #(.WORDS(256), .BITS(64)) u_swb_0 (
    .clk (clk), .test_mode (test_mode), .ce (swb_ce[0]), .we (cap_swb_we[0]), .addr (swb_addr[0]), .wdata (cap_swb_wdata[0]), .rdata (swb_rdata[0]),
    .bist_sel (bist_active), .bist_ce (bist_1rw_ce[2]), .bist_we (bist_1rw_we[2]), .bist_addr (bist_1rw_addr[2]), .bist_wdata (bist_1rw_wdata[2])
  );
  sjc_sram_1rw #(.WORDS(256), .BITS(64)) u_swb_1 (
    .clk (clk), .test_mode (test_mode), .ce (swb_ce[1]), .we (cap_swb_we[1]), .addr (swb_addr[1]), .wdata (cap_swb_wdata[1]), .rdata (swb_rdata[1]),
    .bist_sel (bist_active), .bist_ce (bist_1rw_ce[3]), .bist_we (bist_1rw_we[3]), .bist_addr (bist_1rw_addr[3]), .bist_wdata (bist_1rw_wdata[3])
  );
  sjc_sram_1rw #(.WORDS(256), .BITS(64)) u_swb_2 (
    .clk (clk), .test_mode (test_mode), .ce (swb_ce[2]), .we (cap_swb_we[2]), .addr (swb_addr[2]), .wdata (cap_swb_wdata[2]), .rdata (swb_rdata[2]),
    .bist_sel (bist_active), .bist_ce (bist_1rw_ce[4]), .bist_we (bist_1rw_we[4]), .bist_addr (bist_1rw_addr[4]), .bist_wdata (bist_1rw_wdata[4])
  );
  sjc_sram_1rw #(.WORDS(256), .BITS(64)) u_swb_3 (
    .clk (clk), .test_mode (test_mode), .ce (swb_ce[3]), .we (cap_swb_we[3]), .addr (swb_addr[3]), .wdata (cap_swb_wdata[3]), .rdata (swb_rdata[3]),
    .bist_sel (bist_active), .bist_ce (bist_1rw_ce[5]), .bist_we (bist_1rw_we[5]), .bist_addr (bist_1rw_addr[5]), .bist_wdata (bist_1rw_wdata[5])
  );
  assign bist_1rw_rdata[2] = swb_rdata[0];
  assign bist_1rw_rdata[3] = swb_rdata[1];
  assign bist_1rw_rdata[4] = swb_rdata[2];
  assign bist_1rw_rdata[5] = swb_rdata[3];

  sjc_sram_1rw #(.WORDS(256), .BITS(64)) u_spb_0 (
    .clk (clk), .test_mode (test_mode), .ce (spb_ce[0]), .we (spb_we[0]), .addr (spb_addr[0]), .wdata (spec_wdata), .rdata (spb_rdata[0]),
    .bist_sel (bist_active), .bist_ce (bist_1rw_ce[6]), .bist_we (bist_1rw_we[6]), .bist_addr (bist_1rw_addr[6]), .bist_wdata (bist_1rw_wdata[6])
  );
  sjc_sram_1rw #(.WORDS(256), .BITS(64)) u_spb_1 (
    .clk (clk), .test_mode (test_mode), .ce (spb_ce[1]), .we (spb_we[1]), .addr (spb_addr[1]), .wdata (spec_wdata), .rdata (spb_rdata[1]),
    .bist_sel (bist_active), .bist_ce (bist_1rw_ce[7]), .bist_we (bist_1rw_we[7]), .bist_addr (bist_1rw_addr[7]), .bist_wdata (bist_1rw_wdata[7])
  );
  sjc_sram_1rw #(.WORDS(256), .BITS(64)) u_spb_2 (
    .clk (clk), .test_mode (test_mode), .ce (spb_ce[2]), .we (spb_we[2]), .addr (spb_addr[2]), .wdata (spec_wdata), .rdata (spb_rdata[2]),
    .bist_sel (bist_active), .bist_ce (bist_1rw_ce[8]), .bist_we (bist_1rw_we[8]), .bist_addr (bist_1rw_addr[8]), .bist_wdata (bist_1rw_wdata[8])
  );
  sjc_sram_1rw #(.WORDS(256), .BITS(64)) u_spb_3 (
    .clk (clk), .test_mode (test_mode), .ce (spb_ce[3]), .we (spb_we[3]), .addr (spb_addr[3]), .wdata (spec_wdata), .rdata (spb_rdata[3]),
    .bist_sel (bist_active), .bist_ce (bist_1rw_ce[9]), .bist_we (bist_1rw_we[9]), .bist_addr (bist_1rw_addr[9]), .bist_wdata (bist_1rw_wdata[9])
  );
  assign bist_1rw_rdata[6] = spb_rdata[0];
  assign bist_1rw_rdata[7] = spb_rdata[1];
  assign bist_1rw_rdata[8] = spb_rdata[2];
  assign bist_1rw_rdata[9] = spb_rdata[3];

  sjc_sram_1rw #(.WORDS(256), .BITS(32)) u_sin_0 (
    .clk (clk), .test_mode (test_mode), .ce (sin_ce[0]), .we (sin_we[0]), .addr (sin_mem_addr[0]), .wdata (sin_mem_wdata[0]), .rdata (sin_mem_rdata[0]),
    .bist_sel (bist_active), .bist_ce (bist_1rw_ce[10]), .bist_we (bist_1rw_we[10]), .bist_addr (bist_1rw_addr[10]), .bist_wdata (bist_1rw_wdata[10][31:0])
  );
  sjc_sram_1rw #(.WORDS(256), .BITS(32)) u_sin_1 (
    .clk (clk), .test_mode (test_mode), .ce (sin_ce[1]), .we (sin_we[1]), .addr (sin_mem_addr[1]), .wdata (sin_mem_wdata[1]), .rdata (sin_mem_rdata[1]),
    .bist_sel (bist_active), .bist_ce (bist_1rw_ce[11]), .bist_we (bist_1rw_we[11]), .bist_addr (bist_1rw_addr[11]), .bist_wdata (bist_1rw_wdata[11][31:0])
  );
  assign bist_1rw_rdata[10] = {32'd0, sin_mem_rdata[0]};
  assign bist_1rw_rdata[11] = {32'd0, sin_mem_rdata[1]};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_macros
    sjc_rf_1r1w #(.WORDS(128), .BITS(64)) u_d128 (
      .clk (clk), .test_mode (test_mode), .ren (d128_ren[lane]), .raddr (d128_raddr[lane]), .rdata (d128_rdata[lane]),
      .wen (d128_wen[lane]), .waddr (d128_waddr[lane]), .wdata (d128_wdata[lane]),
      .bist_sel (bist_active), .bist_ren (bist_rf_ren[lane]), .bist_raddr (bist_rf_raddr[lane]),
      .bist_wen (bist_rf_wen[lane]), .bist_waddr (bist_rf_waddr[lane]), .bist_wdata (bist_rf_wdata[lane])
    );
    sjc_rf_1r1w #(.WORDS(64), .BITS(64)) u_d64 (
      .clk (clk), .test_mode (test_mode), .ren (d64_ren[lane]), .raddr (d64_raddr[lane]), .rdata (d64_rdata[lane]),
      .wen (d64_wen[lane]), .waddr (d64_waddr[lane]), .wdata (d64_wdata[lane]),
      .bist_sel (bist_active), .bist_ren (bist_rf_ren[2 + lane]), .bist_raddr (bist_rf_raddr[2 + lane][5:0]),
      .bist_wen (bist_rf_wen[2 + lane]), .bist_waddr (bist_rf_waddr[2 + lane][5:0]), .bist_wdata (bist_rf_wdata[2 + lane])
    );
    sjc_rf_1r1w #(.WORDS(64), .BITS(64)) u_dsb (
      .clk (clk), .test_mode (test_mode), .ren (dsb_ren[lane]), .raddr (dsb_raddr[lane]), .rdata (dsb_rdata[lane]),
      .wen (dsb_wen[lane]), .waddr (dsb_waddr[lane]), .wdata (dsb_wdata[lane]),
      .bist_sel (bist_active), .bist_ren (bist_rf_ren[4 + lane]), .bist_raddr (bist_rf_raddr[4 + lane][5:0]),
      .bist_wen (bist_rf_wen[4 + lane]), .bist_waddr (bist_rf_waddr[4 + lane][5:0]), .bist_wdata (bist_rf_wdata[4 + lane])
    );
    assign bist_rf_rdata[lane]     = d128_rdata[lane];
    assign bist_rf_rdata[2 + lane] = d64_rdata[lane];
    assign bist_rf_rdata[4 + lane] = dsb_rdata[lane];
  end

  for (genvar lane = LANES; lane < 2; lane++) begin : g_absent_lane
    assign bist_rf_rdata[lane]     = '0;
    assign bist_rf_rdata[2 + lane] = '0;
    assign bist_rf_rdata[4 + lane] = '0;
  end

  sjc_rf_1r1w #(.WORDS(32), .BITS(46)) u_ref_0 (
    .clk (clk), .test_mode (test_mode), .ren (ref_ren[0]), .raddr (ref_raddr[0]), .rdata (ref_rdata[0]),
    .wen (ref_wen[0]), .waddr (ref_waddr[0]), .wdata (ref_wdata[0]),
    .bist_sel (bist_active), .bist_ren (bist_rf_ren[6]), .bist_raddr (bist_rf_raddr[6][4:0]),
    .bist_wen (bist_rf_wen[6]), .bist_waddr (bist_rf_waddr[6][4:0]), .bist_wdata (bist_rf_wdata[6][45:0])
  );
  sjc_rf_1r1w #(.WORDS(32), .BITS(46)) u_ref_1 (
    .clk (clk), .test_mode (test_mode), .ren (ref_ren[1]), .raddr (ref_raddr[1]), .rdata (ref_rdata[1]),
    .wen (ref_wen[1]), .waddr (ref_waddr[1]), .wdata (ref_wdata[1]),
    .bist_sel (bist_active), .bist_ren (bist_rf_ren[7]), .bist_raddr (bist_rf_raddr[7][4:0]),
    .bist_wen (bist_rf_wen[7]), .bist_waddr (bist_rf_waddr[7][4:0]), .bist_wdata (bist_rf_wdata[7][45:0])
  );
  assign bist_rf_rdata[6] = {18'd0, ref_rdata[0]};
  assign bist_rf_rdata[7] = {18'd0, ref_rdata[1]};

endmodule
