// ============================================================================
// tb_corrector.sv : self-checking testbench of the corrector
// ============================================================================
`timescale 1ns / 1ps

module tb_corrector
  import sjc_pkg::*;
#(
  parameter int LANES = 2
);

  // ==========================================================================
  // Limits and vectors
  // ==========================================================================
  localparam int MAX_SWEEPS      = 64;
  localparam int FIELDS          = 12;
  localparam int LIMIT_SPECTRUM  = 60;
  localparam int LIMIT_FIT       = 16;
  localparam int LONG_STALL      = 700;
  localparam int TIMEOUT_CYCLES  = 200000;

  logic [63:0] spectrum_words [MAX_SWEEPS * 512];
  logic [63:0] expected_beats [MAX_SWEEPS * 512];
  logic [5:0]  exponent_values [MAX_SWEEPS * 16];
  logic [31:0] sweep_fields [MAX_SWEEPS * FIELDS];
  logic [31:0] table_words [512];

  string directory;
  int    sweeps;
  int    count_file;

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================
  logic clk = 1'b0;
  int   cycle = 0;

  always #0.357 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Device under test and macros
  // ==========================================================================
  logic              srst_n;
  logic              arst_n;
  logic              spec_last;
  logic              spec_half;
  sjc_desc_t         spec_desc;
  logic [15:0][5:0]  spec_exps;
  logic              spec_release;
  logic              spec_release_half;
  logic [3:0]        spb_ce;
  logic [3:0][7:0]   spb_addr;
  logic [3:0][63:0]  spb_rdata;
  logic              fit_valid;
  logic [2:0]        fit_tag;
  logic              fit_apply;
  logic [23:0]       fit_phase0;
  logic [23:0]       fit_slope;
  logic [1:0]        sin_ce;
  logic [1:0]        sin_we;
  logic [1:0][7:0]   sin_mem_addr;
  logic [1:0][31:0]  sin_mem_wdata;
  logic [1:0][31:0]  sin_mem_rdata;
  logic              sin_req;
  logic              sin_write;
  logic [7:0]        sin_addr;
  logic [31:0]       sin_wdata;
  logic              sin_ack;
  logic              sin_error;
  logic [31:0]       sin_rdata;
  logic              m_axis_tvalid;
  logic              m_axis_tready;
  logic [63:0]       m_axis_tdata;
  logic              m_axis_tlast;
  logic [7:0]        m_axis_tuser;
  logic [31:0]       cnt_output;
  logic              ev_sweep_done;

  sjc_corrector #(
    .LANES (LANES)
  ) u_dut (
    .clk               (clk),
    .srst_n            (srst_n),
    .arst_n            (arst_n),
    .test_mode         (1'b0),
    .spec_last         (spec_last),
    .spec_half         (spec_half),
    .spec_desc         (spec_desc),
    .spec_exps         (spec_exps),
    .spec_release      (spec_release),
    .spec_release_half (spec_release_half),
    .spb_ce            (spb_ce),
    .spb_addr          (spb_addr),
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

  // spectrum writes share the macros as at the top level
  logic [3:0]       write_enable;
  logic [8:0]       write_word;
  logic [63:0]      write_data;
  logic [3:0]       macro_ce;
  logic [3:0][7:0]  macro_addr;

  for (genvar m = 0; m < 4; m++) begin : g_spectrum
    assign macro_ce[m]   = spb_ce[m] | write_enable[m];
    assign macro_addr[m] = write_enable[m] ? write_word[8:1] : spb_addr[m];

    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce[m]),
      .we_in   (write_enable[m]),
      .addr_in (macro_addr[m]),
      .wd_in   (write_data),
      .rd_out  (spb_rdata[m])
    );
  end

  for (genvar l = 0; l < 2; l++) begin : g_table
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (sin_ce[l]),
      .we_in   (sin_we[l]),
      .addr_in (sin_mem_addr[l]),
      .wd_in   (sin_mem_wdata[l]),
      .rd_out  (sin_mem_rdata[l])
    );
  end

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

  function automatic logic [31:0] field(input int sweep, input int index);
    return sweep_fields[sweep * FIELDS + index];
  endfunction

  // ==========================================================================
  // Sine table loader
  // ==========================================================================
  int table_request = 0;
  int out_sweep     = 0;
  int table_loaded  = -1;
  int load_index    = 0;
  int load_state    = 0;
  int check_index   = 0;
  int check_table   = 0;
  int request_cycle = 0;
  int refused       = 0;

  // A request is served within LOAD_WAIT cycles, acknowledged four cycles
  // after its access, or refused with sin_error exactly LOAD_WAIT cycles
  // after it was raised. A refused access is repeated.
  localparam int LOAD_WAIT = 64;

  localparam int CHECKS = 4;
  int check_address [CHECKS] = '{0, 37, 128, 255};

  // Drives and samples on the falling edge, as every bench process does.
  always @(negedge clk) begin
    if (!srst_n) begin
      sin_req    <= 1'b0;
      load_state <= 0;
    end else begin
      case (load_state)
        0: begin
          if (table_loaded != table_request) begin
            load_index  <= 0;
            check_index <= 0;
            check_table <= table_request;
            load_state  <= 1;
          end else if (table_loaded >= 0 && out_sweep < sweeps && field(out_sweep, 6) != 0) begin
            // table reads while the stream stalls must leave every beat intact
            load_index  <= 256;
            check_index <= 0;
            check_table <= table_loaded;
            load_state  <= 1;
          end
        end
        1: begin
          request_cycle <= cycle;
          sin_req    <= 1'b1;
          sin_write  <= (load_index < 256);
          sin_addr   <= (load_index < 256) ? 8'(load_index) : 8'(check_address[check_index]);
          sin_wdata  <= table_words[check_table * 256 + load_index % 256];
          load_state <= 2;
        end
        2: begin
          if (sin_ack && sin_error) begin
            if (cycle - request_cycle != LOAD_WAIT) begin
              fail($sformatf("table access refused after %0d cycles", cycle - request_cycle));
            end
            refused    <= refused + 1;
            sin_req    <= 1'b0;
            load_state <= 4;
          end else if (sin_ack) begin
            if (cycle - request_cycle > LOAD_WAIT + 4) begin
              fail($sformatf("table access acknowledged after %0d cycles", cycle - request_cycle));
            end
            if (!sin_write && sin_rdata != table_words[check_table * 256 + int'(sin_addr)]) begin
              fail($sformatf("table read of entry %0d gave %h", sin_addr, sin_rdata));
            end
            sin_req    <= 1'b0;
            load_state <= 3;
          end
        end
        3: begin
          if (!sin_ack) begin
            if (load_index < 256) begin
              load_index <= load_index + 1;
              load_state <= 1;
            end else if (check_index < CHECKS - 1) begin
              check_index <= check_index + 1;
              load_state  <= 1;
            end else begin
              table_loaded <= check_table;
              load_state   <= 0;
            end
          end
        end
        4: begin
          if (!sin_ack) begin
            load_state <= 1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Spectrum writer
  // ==========================================================================
  // Writes a sweep in the FFT's order, into a half only after the corrector
  // has released it. Two lanes write word 2 bitrev8(c) + p in cycle c of pass
  // p. One lane writes word 4 bitrev7(m) + p in cycle 2m + 1 of pass p.
  int  write_sweep   = 0;
  int  write_index   = 0;
  int  gap_count     = 0;
  int  hold_cycles   [MAX_SWEEPS];
  int  last_cycle    [MAX_SWEEPS];
  logic       writing = 1'b0;
  logic       idle_slot = 1'b0;
  logic [1:0] busy    = 2'b00;
  logic       half    = 1'b0;

  function automatic logic [8:0] write_order(input int index);
    logic [7:0] c;
    logic [7:0] reversed;
    logic [6:0] m;
    logic [6:0] reversed_m;
    c = 8'(index % 256);
    m = 7'(index % 128);
    for (int b = 0; b < 8; b++) begin
      reversed[b] = c[7 - b];
    end
    for (int b = 0; b < 7; b++) begin
      reversed_m[b] = m[6 - b];
    end
    if (LANES == 1) begin
      return {reversed_m, 2'(index / 128)};
    end
    return {reversed, 1'(index / 256)};
  endfunction

  always @(negedge clk) begin
    logic [8:0] word;
    logic       waited;

    write_enable <= 4'b0000;
    spec_last    <= 1'b0;

    // start as soon as the gap, the table and the half allow
    if (srst_n && write_sweep < sweeps && !writing) begin
      waited = (gap_count >= int'(field(write_sweep, 7)));
      if (waited && int'(field(write_sweep, 8)) != table_request && cnt_output == 32'(write_sweep)) begin
        table_request = int'(field(write_sweep, 8));
      end
      if (waited && table_loaded == int'(field(write_sweep, 8))) begin
        if (busy[half]) begin
          hold_cycles[write_sweep]++;
        end else begin
          busy[half]  = 1'b1;
          writing     = 1'b1;
          write_index = 0;
        end
      end
      gap_count++;
    end

    if (writing && LANES == 1) begin
      idle_slot = !idle_slot;
    end

    if (writing && !idle_slot) begin
      word = write_order(write_index);
      write_word   <= word;
      write_data   <= spectrum_words[write_sweep * 512 + int'(word)];
      write_enable <= 4'b0001 << {half, word[0]};
      if (write_index == 511) begin
        spec_last            <= 1'b1;
        spec_half            <= half;
        spec_desc            <= '0;
        spec_desc.tag        <= 3'(field(write_sweep, 10));
        spec_desc.dir        <= 1'(field(write_sweep, 0));
        spec_desc.correct_en <= 1'(field(write_sweep, 1));
        for (int i = 0; i < 16; i++) begin
          spec_exps[i] <= exponent_values[write_sweep * 16 + i];
        end
        last_cycle[write_sweep] = cycle;
        half        = !half;
        writing     = 1'b0;
        gap_count   = 0;
        write_sweep++;
      end
      write_index++;
    end

    // a release seen now frees the half from the next cycle on
    if (spec_release) begin
      busy[spec_release_half] = 1'b0;
    end
  end

  // ==========================================================================
  // Fits
  // ==========================================================================
  int fit_sweep = 0;
  int fit_cycle [MAX_SWEEPS];

  always @(negedge clk) begin
    fit_valid <= 1'b0;
    if (fit_sweep < write_sweep && cycle == last_cycle[fit_sweep] + int'(field(fit_sweep, 5))) begin
      fit_valid  <= 1'b1;
      fit_tag    <= 3'(field(fit_sweep, 10));
      fit_apply  <= 1'(field(fit_sweep, 2));
      fit_phase0 <= 24'(field(fit_sweep, 3));
      fit_slope  <= 24'(field(fit_sweep, 4));
      fit_cycle[fit_sweep] = cycle;
      fit_sweep <= fit_sweep + 1;
    end
  end

  // ==========================================================================
  // Output checker
  // ==========================================================================
  int          out_beat      = 0;
  int          stall_left    = 0;
  int          first_valid   [MAX_SWEEPS];
  int          done_pulses   = 0;
  logic        last_valid    = 1'b0;
  logic        last_ready    = 1'b0;
  logic [63:0] last_data;
  logic [7:0]  last_user;
  logic        last_tlast;
  int          seed_value;

  always @(negedge clk) begin
    logic ready;
    logic [7:0] user;

    // ready for this cycle
    ready = 1'b1;
    if (out_sweep < sweeps) begin
      case (int'(field(out_sweep, 6)))
        1: ready = ($urandom % 100) < 65;
        2: begin
          if (out_beat == 100 && stall_left == 0 && m_axis_tvalid) begin
            stall_left = LONG_STALL;
          end
          if (stall_left > 1) begin
            ready = 1'b0;
            stall_left--;
          end
        end
        default: begin
        end
      endcase
    end
    m_axis_tready <= ready;

    // stream rules
    if (srst_n && last_valid && !last_ready) begin
      if (!m_axis_tvalid || m_axis_tdata != last_data || m_axis_tuser != last_user || m_axis_tlast != last_tlast) begin
        fail("output changed while valid and not ready");
      end
    end

    if (srst_n && m_axis_tvalid && out_sweep < sweeps) begin
      if (out_beat == 0 && first_valid[out_sweep] < 0) begin
        first_valid[out_sweep] = cycle;
      end
      if (ready) begin
        user = {6'(field(out_sweep, 9)), 1'(field(out_sweep, 0)), out_beat == 0};
        if (m_axis_tdata != expected_beats[out_sweep * 512 + out_beat]) begin
          fail($sformatf("sweep %0d beat %0d data %h, expected %h", out_sweep, out_beat, m_axis_tdata,
                         expected_beats[out_sweep * 512 + out_beat]));
        end
        if (m_axis_tuser != user) begin
          fail($sformatf("sweep %0d beat %0d tuser %h, expected %h", out_sweep, out_beat, m_axis_tuser, user));
        end
        if (m_axis_tlast != (out_beat == 511)) begin
          fail($sformatf("sweep %0d beat %0d tlast %b", out_sweep, out_beat, m_axis_tlast));
        end
        if (out_beat == 511) begin
          out_beat  = 0;
          out_sweep++;
          stall_left = 0;
        end else begin
          out_beat++;
        end
      end
    end else if (srst_n && m_axis_tvalid) begin
      fail("beat after the last sweep");
    end

    if (ev_sweep_done) begin
      done_pulses++;
    end

    last_valid = m_axis_tvalid;
    last_ready = ready;
    last_data  = m_axis_tdata;
    last_user  = m_axis_tuser;
    last_tlast = m_axis_tlast;
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/corrector/vectors";
    end
    count_file = $fopen({directory, "/count.txt"}, "r");
    if (count_file == 0) begin
      $fatal(1, "no vectors in %s", directory);
    end
    void'($fscanf(count_file, "%d", sweeps));
    $fclose(count_file);
    $readmemh({directory, "/spectrum.hex"}, spectrum_words);
    $readmemh({directory, "/expected.hex"}, expected_beats);
    $readmemh({directory, "/exponents.hex"}, exponent_values);
    $readmemh({directory, "/sweeps.hex"}, sweep_fields);
    $readmemh({directory, "/tables.hex"}, table_words);
    for (int n = 0; n < MAX_SWEEPS; n++) begin
      first_valid[n] = -1;
      hold_cycles[n] = 0;
      last_cycle[n]  = 0;
      fit_cycle[n]   = 0;
    end

    write_enable = 4'b0000;
    spec_last    = 1'b0;
    fit_valid    = 1'b0;
    sin_req      = 1'b0;
    srst_n       = 1'b0;
    arst_n       = 1'b0;
    repeat (4) @(negedge clk);
    arst_n = 1'b1;
    repeat (4) @(negedge clk);
    srst_n = 1'b1;

    while (out_sweep < sweeps && cycle < TIMEOUT_CYCLES) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    report();
  end

  task automatic report();
    int worst_spectrum;
    int worst_fit;
    if (out_sweep < sweeps) begin
      fail($sformatf("time-out with %0d of %0d sweeps out", out_sweep, sweeps));
    end
    if (cnt_output != 32'(sweeps)) begin
      fail($sformatf("cnt_output %0d, expected %0d", cnt_output, sweeps));
    end
    if (done_pulses != 2 * sweeps) begin
      fail($sformatf("ev_sweep_done high for %0d cycles, expected %0d", done_pulses, 2 * sweeps));
    end

    // latency of sweeps output without stalls
    worst_spectrum = 0;
    worst_fit      = 0;
    for (int n = 0; n < sweeps; n++) begin
      int from_spectrum;
      int from_fit;
      from_spectrum = first_valid[n] - last_cycle[n];
      from_fit      = first_valid[n] - fit_cycle[n];
      $display("sweep %0d dir %0d fit %2d: spec_last to first beat %3d, fit_valid to first beat %3d, hold %0d",
               n, field(n, 0), field(n, 5), from_spectrum, from_fit, hold_cycles[n]);
      if (field(n, 6) == 0 && (n == 0 || field(n, 7) > 60)) begin
        worst_spectrum = (from_spectrum > worst_spectrum) ? from_spectrum : worst_spectrum;
        if (from_spectrum > LIMIT_SPECTRUM) begin
          fail($sformatf("sweep %0d: %0d cycles from spec_last", n, from_spectrum));
        end
        if (field(n, 5) >= 12) begin
          worst_fit = (from_fit > worst_fit) ? from_fit : worst_fit;
          if (from_fit > LIMIT_FIT) begin
            fail($sformatf("sweep %0d: %0d cycles from fit_valid", n, from_fit));
          end
        end
      end
      if (n > 6 && n < 16 && hold_cycles[n] != 0) begin
        fail($sformatf("sweep %0d held %0d cycles at full rate", n, hold_cycles[n]));
      end
    end
    $display("FIGURE corrector_latency_spectrum %0d", worst_spectrum);
    $display("FIGURE corrector_latency_fit %0d", worst_fit);
    $display("table accesses refused %0d", refused);

    if (errors == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "corrector testbench failed");
    end
  endtask

endmodule
