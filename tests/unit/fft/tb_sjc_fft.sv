// ============================================================================
// tb_sjc_fft.sv : self-checking testbench of the FFT unit
// ============================================================================
`timescale 1ps/1ps

module tb_sjc_fft;
  import sjc_pkg::*;

  parameter int LANES         = 2;
  parameter int FIRST_LATENCY = (LANES == 2) ? 353 : 354;
  parameter int LAST_LATENCY  = 352;

  localparam int MAX_SWEEPS = 16;
  localparam int WORDS      = 512;
  localparam int PERIOD     = 1024 / LANES;
  localparam int TIMEOUT    = 40000;

  // ==========================================================================
  // Clock, reset and vectors
  // ==========================================================================
  logic clk;
  logic srst_n;
  int   cycle;

  initial begin
    clk = 1'b0;
    forever #357 clk = !clk;
  end

  string       vectors;
  int          sweeps;
  logic [31:0] count [1];
  logic [63:0] input_words [MAX_SWEEPS * WORDS];
  logic [31:0] descs       [MAX_SWEEPS];
  logic [31:0] gaps        [MAX_SWEEPS];
  logic [31:0] releases    [MAX_SWEEPS];
  logic [95:0] exps        [MAX_SWEEPS];
  logic [63:0] expect_data [MAX_SWEEPS * WORDS];
  logic [23:0] expect_tag  [MAX_SWEEPS * WORDS];

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR");
    end
    count[0] = '0;
    $readmemh({vectors, "/count.hex"}, count);
    if ($isunknown(count[0]) || count[0] == 0 || count[0] > MAX_SWEEPS) begin
      $fatal(1, "no sweeps in %s", vectors);
    end
    sweeps = int'(count[0]);
    $readmemh({vectors, "/input.hex"}, input_words);
    $readmemh({vectors, "/desc.hex"}, descs);
    $readmemh({vectors, "/gap.hex"}, gaps);
    $readmemh({vectors, "/release.hex"}, releases);
    $readmemh({vectors, "/exps.hex"}, exps);
    $readmemh({vectors, "/expect_data.hex"}, expect_data);
    $readmemh({vectors, "/expect_tag.hex"}, expect_tag);
    if ($isunknown(expect_tag[sweeps * WORDS - 1]) || $isunknown(descs[sweeps - 1])) begin
      $fatal(1, "vectors in %s hold fewer than %0d sweeps", vectors, sweeps);
    end
    srst_n = 1'b0;
    repeat (8) @(posedge clk);
    srst_n <= 1'b1;
  end

  always @(posedge clk) begin
    cycle <= (srst_n === 1'b1) ? cycle + 1 : 0;
  end

  // ==========================================================================
  // Unit and macros
  // ==========================================================================
  logic                   sweep_ready;
  logic                   sweep_half;
  sjc_desc_t              sweep_desc;
  logic                   sweep_release;
  logic                   release_half;
  logic [3:0]             fft_ce;
  logic [3:0][7:0]        fft_addr;
  logic [3:0][63:0]       swb_rdata;
  logic [3:0]             write_ce;
  logic [7:0]             write_addr;
  logic [63:0]            write_data;
  logic [LANES-1:0]       d128_ren;
  logic [LANES-1:0]       d128_wen;
  logic [LANES-1:0][6:0]  d128_raddr;
  logic [LANES-1:0][6:0]  d128_waddr;
  logic [LANES-1:0][63:0] d128_wdata;
  logic [LANES-1:0][63:0] d128_rdata;
  logic [LANES-1:0]       d64_ren;
  logic [LANES-1:0]       d64_wen;
  logic [LANES-1:0][5:0]  d64_raddr;
  logic [LANES-1:0][5:0]  d64_waddr;
  logic [LANES-1:0][63:0] d64_wdata;
  logic [LANES-1:0][63:0] d64_rdata;
  logic [LANES-1:0]       dsb_ren;
  logic [LANES-1:0]       dsb_wen;
  logic [LANES-1:0][5:0]  dsb_raddr;
  logic [LANES-1:0][5:0]  dsb_waddr;
  logic [LANES-1:0][63:0] dsb_wdata;
  logic [LANES-1:0][63:0] dsb_rdata;
  logic                   fft_gclk_enable;
  logic                   spec_we;
  logic                   spec_half;
  logic [8:0]             spec_word;
  logic [63:0]            spec_wdata;
  logic [5:0]             spec_exp_even;
  logic [5:0]             spec_exp_odd;
  logic                   spec_first;
  logic                   spec_last;
  sjc_desc_t              spec_desc;
  logic [15:0][5:0]       spec_exps;
  logic                   spec_release;
  logic                   spec_release_half;

  sjc_fft #(
    .LANES (LANES)
  ) u_fft (
    .clk               (clk),
    .srst_n            (srst_n),
    .test_mode         (1'b0),
    .sweep_ready       (sweep_ready),
    .sweep_half        (sweep_half),
    .sweep_desc        (sweep_desc),
    .sweep_release     (sweep_release),
    .release_half      (release_half),
    .swb_ce            (fft_ce),
    .swb_addr          (fft_addr),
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
    .fft_gclk_enable   (fft_gclk_enable),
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

  for (genvar m = 0; m < 4; m++) begin : g_sweep_buffer
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (fft_ce[m] | write_ce[m]),
      .we_in   (write_ce[m]),
      .addr_in (write_ce[m] ? write_addr : fft_addr[m]),
      .wd_in   (write_data),
      .rd_out  (swb_rdata[m])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fakeregfile_128x64 u_d128 (
      .wclk      (clk),
      .wen_in    (d128_wen[l]),
      .waddr_in  (d128_waddr[l]),
      .wdata_in  (d128_wdata[l]),
      .wmask_in  ({64{1'b1}}),
      .rclk      (clk),
      .ren_in    (d128_ren[l]),
      .raddr_in  (d128_raddr[l]),
      .rdata_out (d128_rdata[l])
    );

    fakeregfile_64x64 u_d64 (
      .wclk      (clk),
      .wen_in    (d64_wen[l]),
      .waddr_in  (d64_waddr[l]),
      .wdata_in  (d64_wdata[l]),
      .wmask_in  ({64{1'b1}}),
      .rclk      (clk),
      .ren_in    (d64_ren[l]),
      .raddr_in  (d64_raddr[l]),
      .rdata_out (d64_rdata[l])
    );

    fakeregfile_64x64 u_dsb (
      .wclk      (clk),
      .wen_in    (dsb_wen[l]),
      .waddr_in  (dsb_waddr[l]),
      .wdata_in  (dsb_wdata[l]),
      .wmask_in  ({64{1'b1}}),
      .rclk      (clk),
      .ren_in    (dsb_ren[l]),
      .raddr_in  (dsb_raddr[l]),
      .rdata_out (dsb_rdata[l])
    );
  end

  // ==========================================================================
  // Capture side
  // ==========================================================================
  // Writes sweep s into half s mod 2 one beat a cycle, as soon as that half
  // is released and the sweep's gap has passed, and flags it with the last beat.
  int   write_sweep;
  int   beat;
  int   gap_count;
  logic [1:0] writable;
  int   ready_cycle [MAX_SWEEPS];
  int   release_cycle [MAX_SWEEPS];
  int   release_count;

  always @(posedge clk) begin
    if (srst_n !== 1'b1) begin
      write_sweep   = 0;
      beat          = -1;
      gap_count     = gaps[0];
      writable      = 2'b11;
      release_count = 0;
      write_ce    <= '0;
      sweep_ready <= 1'b0;
    end else begin
      if (sweep_release) begin
        writable[release_half] = 1'b1;
        release_cycle[release_count] = cycle;
        release_count++;
      end
      write_ce    <= '0;
      sweep_ready <= 1'b0;
      if (beat < 0 && write_sweep < sweeps) begin
        if (gap_count > 0) begin
          gap_count--;
        end else if (writable[write_sweep % 2]) begin
          writable[write_sweep % 2] = 1'b0;
          beat = 0;
        end
      end
      if (beat >= 0) begin
        write_ce[2 * (write_sweep % 2) + beat / 256] <= 1'b1;
        write_addr <= 8'(beat % 256);
        write_data <= input_words[write_sweep * WORDS + beat];
        if (beat == WORDS - 1) begin
          sweep_ready <= 1'b1;
          sweep_half  <= 1'(write_sweep % 2);
          sweep_desc  <= sjc_desc_t'(descs[write_sweep]);
          ready_cycle[write_sweep] = cycle + 1;
          write_sweep++;
          beat = -1;
          gap_count = (write_sweep < sweeps) ? gaps[write_sweep] : 0;
        end else begin
          beat++;
        end
      end
    end
  end

  // ==========================================================================
  // Corrector side
  // ==========================================================================
  // Releases a half the sweep's release delay after its last spectrum write.
  int   release_due [2];

  always @(posedge clk) begin
    if (srst_n !== 1'b1) begin
      release_due[0] = -1;
      release_due[1] = -1;
      spec_release      <= 1'b0;
      spec_release_half <= 1'b0;
    end else begin
      spec_release <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        if (release_due[h] == cycle + 1) begin
          spec_release      <= 1'b1;
          spec_release_half <= 1'(h);
          release_due[h] = -1;
        end
      end
    end
  end

  // ==========================================================================
  // Checker
  // ==========================================================================
  // A half is owned by the corrector from its last spectrum write until the
  // release, and no write may reach it in between.
  logic [1:0] owned;
  int   errors;
  int   check_sweep;
  int   check_word;
  int   first_cycle [MAX_SWEEPS];
  int   last_cycle  [MAX_SWEEPS];
  logic expected_half;

  always @(posedge clk) begin
    if (srst_n !== 1'b1) begin
      errors        = 0;
      check_sweep   = 0;
      check_word    = 0;
      expected_half = 1'b0;
      owned         = 2'b00;
    end else if (spec_we) begin
      int          n;
      logic [23:0] tag;
      n   = check_sweep * WORDS + check_word;
      tag = expect_tag[n];
      if (check_sweep >= sweeps) begin
        $error("cycle %0d: write of word %0d after the last sweep", cycle, spec_word);
        errors++;
      end else begin
        if (spec_word !== tag[8:0] || spec_wdata !== expect_data[n]
            || spec_exp_even !== tag[14:9] || spec_exp_odd !== tag[20:15]) begin
          $error("sweep %0d write %0d: word %0d data %h exp %0d/%0d, expected word %0d data %h exp %0d/%0d",
                 check_sweep, check_word, spec_word, spec_wdata, spec_exp_even, spec_exp_odd,
                 tag[8:0], expect_data[n], tag[14:9], tag[20:15]);
          errors++;
        end
        if (spec_first !== (check_word == 0) || spec_last !== (check_word == WORDS - 1)) begin
          $error("sweep %0d write %0d: first %b last %b", check_sweep, check_word, spec_first, spec_last);
          errors++;
        end
        if (spec_half !== expected_half || owned[spec_half]) begin
          $error("sweep %0d write %0d: half %b, expected %b, owned %b", check_sweep, check_word,
                 spec_half, expected_half, owned);
          errors++;
        end
        if (spec_desc !== sjc_desc_t'(descs[check_sweep])) begin
          $error("sweep %0d: descriptor %h, expected %h", check_sweep, spec_desc, descs[check_sweep]);
          errors++;
        end
        if (check_word == 0) begin
          first_cycle[check_sweep] = cycle;
        end
        if (check_word == WORDS - 1) begin
          last_cycle[check_sweep] = cycle;
          if (spec_exps !== exps[check_sweep]) begin
            $error("sweep %0d: exponents %h, expected %h", check_sweep, spec_exps, exps[check_sweep]);
            errors++;
          end
          release_due[spec_half] = cycle + releases[check_sweep];
          owned[spec_half] = 1'b1;
          check_sweep++;
          check_word    = 0;
          expected_half = !expected_half;
        end else begin
          check_word++;
        end
      end
    end
    if (srst_n === 1'b1 && spec_release) begin
      owned[spec_release_half] = 1'b0;
    end
  end

  // ==========================================================================
  // Latency, rate and end of test
  // ==========================================================================
  // Holds are seen on the sweep-buffer side: a read stands still while a
  // sweep is being read.
  int   hold_cycles;
  logic reading;

  always @(posedge clk) begin
    if (srst_n !== 1'b1) begin
      hold_cycles = 0;
      reading     = 1'b0;
    end else begin
      if (|fft_ce) begin
        reading = 1'b1;
      end
      if (sweep_release) begin
        reading = 1'b0;
      end
      if (reading && !(|fft_ce)) begin
        hold_cycles++;
      end
    end
  end

  initial begin
    wait (srst_n === 1'b1);
    while (check_sweep < sweeps && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (check_sweep < sweeps) begin
      $error("time-out: %0d of %0d sweeps written after %0d cycles", check_sweep, sweeps, cycle);
      errors++;
    end else begin
      if (first_cycle[0] - ready_cycle[0] != FIRST_LATENCY) begin
        $error("sweep_ready to first write %0d cycles, expected %0d", first_cycle[0] - ready_cycle[0], FIRST_LATENCY);
        errors++;
      end
      for (int s = 0; s < sweeps; s++) begin
        if (last_cycle[s] - release_cycle[s] != LAST_LATENCY) begin
          $error("sweep %0d: last read to last write %0d cycles, expected %0d", s, last_cycle[s] - release_cycle[s], LAST_LATENCY);
          errors++;
        end
      end
      // the first sweeps run back to back with a corrector that keeps pace
      for (int s = 1; s < 4; s++) begin
        if (first_cycle[s] - first_cycle[s-1] != PERIOD) begin
          $error("sweeps %0d and %0d start %0d cycles apart, expected %0d", s - 1, s, first_cycle[s] - first_cycle[s-1], PERIOD);
          errors++;
        end
      end
      if (hold_cycles == 0) begin
        $error("no hold within a sweep: the slow releases did not reach the sweep buffer");
        errors++;
      end
      $display("lanes %0d: %0d sweeps, first write %0d cycles after sweep_ready, last write %0d after the last read, period %0d, %0d cycles held mid-sweep",
               LANES, sweeps, first_cycle[0] - ready_cycle[0], last_cycle[0] - release_cycle[0], first_cycle[1] - first_cycle[0], hold_cycles);
    end
    $display("%0d passed, %0d failed", (errors == 0) ? sweeps : 0, (errors == 0) ? 0 : sweeps);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
