// ============================================================================
// tb_tracker.sv : self-checking testbench of the mirror tracker
// ============================================================================
`timescale 1ns / 1ps

module tb_tracker #(
  parameter int LANES = 2
);

  localparam int MAX_CYCLES  = 1 << 21;
  localparam int MAX_FITS    = 2048;
  localparam int MAX_WRITES  = 1 << 16;
  localparam int LATENCY_MAX = 42;

  logic clk = 1'b0;
  logic srst_n = 1'b0;

  always #0.357 clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [119:0] cycles [MAX_CYCLES];
  logic [95:0]  fits   [MAX_FITS];
  logic [51:0]  writes [MAX_WRITES];
  logic [45:0]  final_ref [64];
  logic [31:0]  counts [3];
  string        folder;

  initial begin
    if (!$value$plusargs("VECTORS=%s", folder)) begin
      folder = "vectors";
    end
    $readmemh({folder, "/cycles.hex"}, cycles);
    $readmemh({folder, "/fits.hex"}, fits);
    $readmemh({folder, "/writes.hex"}, writes);
    $readmemh({folder, "/final.hex"}, final_ref);
    $readmemh({folder, "/counts.hex"}, counts);
  end

  // ==========================================================================
  // Unit and reference macros
  // ==========================================================================
  logic               spec_we;
  logic               spec_half;
  logic [8:0]         spec_word;
  logic [63:0]        spec_wdata;
  logic [5:0]         spec_exp_even;
  logic [5:0]         spec_exp_odd;
  logic               spec_first;
  logic               spec_last;
  sjc_pkg::sjc_desc_t spec_desc;
  logic [1:0]         ref_ren;
  logic [1:0]         ref_wen;
  logic [1:0][4:0]    ref_raddr;
  logic [1:0][4:0]    ref_waddr;
  logic [1:0][45:0]   ref_wdata;
  logic [1:0][45:0]   ref_rdata;
  logic               fit_valid;
  logic [2:0]         fit_tag;
  logic               fit_apply;
  logic [23:0]        fit_phase0;
  logic [23:0]        fit_slope;
  logic [9:0]         res_peak_bin;
  logic [23:0]        res_phase;
  logic [23:0]        res_slope;
  logic [31:0]        res_peak_power;
  logic               res_dir;
  logic               ev_fit;

  sjc_tracker #(
    .LANES (LANES)
  ) u_dut (
    .clk            (clk),
    .srst_n         (srst_n),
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

  fakeregfile_32x46 u_ref_0 (
    .wclk      (clk),
    .wen_in    (ref_wen[0]),
    .waddr_in  (ref_waddr[0]),
    .wdata_in  (ref_wdata[0]),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .ren_in    (ref_ren[0]),
    .raddr_in  (ref_raddr[0]),
    .rdata_out (ref_rdata[0])
  );

  fakeregfile_32x46 u_ref_1 (
    .wclk      (clk),
    .wen_in    (ref_wen[1]),
    .waddr_in  (ref_waddr[1]),
    .wdata_in  (ref_wdata[1]),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .ren_in    (ref_ren[1]),
    .raddr_in  (ref_raddr[1]),
    .rdata_out (ref_rdata[1])
  );

  // ==========================================================================
  // Spectrum write bus
  // ==========================================================================
  int          cycle_count;
  int          errors;
  logic [119:0] beat;
  int          last_cycle [MAX_FITS];
  int          sweeps_written;

  initial begin
    spec_we       = 1'b0;
    spec_half     = 1'b0;
    spec_word     = '0;
    spec_wdata    = '0;
    spec_exp_even = '0;
    spec_exp_odd  = '0;
    spec_first    = 1'b0;
    spec_last     = 1'b0;
    spec_desc     = '0;
    errors        = 0;
    sweeps_written = 0;
    if (counts[0] > MAX_CYCLES) begin
      $fatal(1, "%0d vector cycles, more than the %0d the bench holds", counts[0], MAX_CYCLES);
    end
    repeat (10) @(posedge clk);
    srst_n <= 1'b1;
    repeat (10) @(posedge clk);

    for (cycle_count = 0; cycle_count < int'(counts[0]); cycle_count++) begin
      beat = cycles[cycle_count];
      spec_we       <= beat[116];
      spec_first    <= beat[115];
      spec_last     <= beat[114];
      spec_desc     <= beat[113:85];
      spec_exp_odd  <= beat[84:79];
      spec_exp_even <= beat[78:73];
      spec_word     <= beat[72:64];
      spec_wdata    <= beat[63:0];
      if (beat[116] && beat[115]) begin
        spec_half <= ~spec_half;
      end
      @(posedge clk);
    end
    spec_we <= 1'b0;
    repeat (4) @(posedge clk);
    finish_test();
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int cycle_now;
  int fits_seen;
  int writes_seen;
  int latency_worst;
  logic [95:0] expected_fit;
  logic        check_status;

  initial begin
    cycle_now     = 0;
    fits_seen     = 0;
    writes_seen   = 0;
    latency_worst = 0;
    check_status  = 1'b0;
  end

  always @(posedge clk) begin
    cycle_now <= cycle_now + 1;

    if (spec_we && spec_last) begin
      last_cycle[sweeps_written] <= cycle_now;
      sweeps_written <= sweeps_written + 1;
    end

    if (fit_valid) begin
      expected_fit = fits[fits_seen];
      if (cycle_now - last_cycle[fits_seen] > latency_worst) begin
        latency_worst <= cycle_now - last_cycle[fits_seen];
      end
      if (cycle_now - last_cycle[fits_seen] > LATENCY_MAX) begin
        $display("ERROR sweep %0d: fit %0d cycles after its last write, limit %0d", fits_seen, cycle_now - last_cycle[fits_seen], LATENCY_MAX);
        errors++;
      end
      if ({fit_tag, fit_apply, fit_phase0, fit_slope} !== {expected_fit[94:92], expected_fit[90:42]}) begin
        $display("ERROR sweep %0d: fit tag %0d apply %0d phase0 %06h slope %06h, expected tag %0d apply %0d phase0 %06h slope %06h",
                 fits_seen, fit_tag, fit_apply, fit_phase0, fit_slope,
                 expected_fit[94:92], expected_fit[90], expected_fit[89:66], expected_fit[65:42]);
        errors++;
      end
      check_status <= 1'b1;
    end else begin
      check_status <= 1'b0;
    end

    if (check_status) begin
      if ({res_dir, res_peak_bin, res_peak_power, res_phase, res_slope} !==
          {expected_fit[91], expected_fit[41:0], fit_phase0, fit_slope}) begin
        $display("ERROR sweep %0d: status dir %0d peak bin %0d power %0d, expected dir %0d bin %0d power %0d",
                 fits_seen, res_dir, res_peak_bin, res_peak_power, expected_fit[91], expected_fit[41:32], expected_fit[31:0]);
        errors++;
      end
      if (!ev_fit) begin
        $display("ERROR sweep %0d: fit event missing", fits_seen);
        errors++;
      end
      fits_seen <= fits_seen + 1;
    end

    for (int d = 0; d < 2; d++) begin
      if (ref_wen[d]) begin
        if ({d[0], ref_waddr[d], ref_wdata[d]} !== writes[writes_seen]) begin
          $display("ERROR reference write %0d: direction %0d address %0d data %012h, expected direction %0d address %0d data %012h",
                   writes_seen, d, ref_waddr[d], ref_wdata[d], writes[writes_seen][51], writes[writes_seen][50:46], writes[writes_seen][45:0]);
          errors++;
        end
        writes_seen++;
      end
    end
  end

  task automatic finish_test();
    for (int i = 0; i < 32; i++) begin
      if (u_ref_0.mem[i] !== final_ref[i]) begin
        $display("ERROR final forward reference bin %0d: %012h, expected %012h", i, u_ref_0.mem[i], final_ref[i]);
        errors++;
      end
      if (u_ref_1.mem[i] !== final_ref[32 + i]) begin
        $display("ERROR final backward reference bin %0d: %012h, expected %012h", i, u_ref_1.mem[i], final_ref[32 + i]);
        errors++;
      end
    end
    if ($isunknown(counts[1]) || (counts[1] == 32'd0)) begin
      $display("ERROR no fits in the vectors of %s", folder);
      errors++;
    end
    if (fits_seen != int'(counts[1])) begin
      $display("ERROR %0d fits seen, %0d expected", fits_seen, counts[1]);
      errors++;
    end
    if (writes_seen != int'(counts[2])) begin
      $display("ERROR %0d reference writes seen, %0d expected", writes_seen, counts[2]);
      errors++;
    end
    $display("FIGURE tracker_latency %0d", latency_worst);
    if (errors != 0) begin
      $display("FAIL tb_tracker: %0d errors", errors);
      $fatal(1, "tracker unit test failed");
    end
    $display("PASS tb_tracker: %0d fits, %0d reference writes, worst latency %0d cycles", fits_seen, writes_seen, latency_worst);
    $finish;
  endtask

endmodule
