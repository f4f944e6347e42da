// ============================================================================
// tb_capture.sv : capture unit testbench
// ============================================================================
`timescale 1ns/1ps
module tb_capture;
  import sjc_pkg::*;

  // ==========================================================================
  // Clock and vectors
  // ==========================================================================
  localparam int MAX_LINES    = 40000;
  localparam int MAX_SWEEPS   = 40;

  logic clk = 1'b0;
  logic srst_n = 1'b0;
  always #0.357 clk = ~clk;

  logic [127:0] stimulus [MAX_LINES];
  logic [63:0]  window_table [512];
  logic [31:0]  holds [64];
  logic [63:0]  expected [MAX_SWEEPS * 513];
  logic [31:0]  summary [7];
  string        directory;

  // ==========================================================================
  // Unit
  // ==========================================================================
  logic              s_axis_tvalid;
  logic [63:0]       s_axis_tdata;
  logic [1:0]        s_axis_tuser;
  logic              cfg_enable;
  logic [9:0]        cfg_window_start;
  logic [3:0]        cfg_update_shift;
  logic              cfg_update_en;
  logic              cfg_correct_en;
  logic [3:0]        cfg_fit_threshold;
  logic [1:0]        cfg_clear_pulse;
  logic              bist_active;
  logic              win_req;
  logic              win_write;
  logic [8:0]        win_addr;
  logic [63:0]       win_wdata;
  logic              win_ack;
  logic              win_error;
  logic [63:0]       win_rdata;
  logic [1:0]        win_ce;
  logic [1:0]        win_we;
  logic [1:0][7:0]   win_mem_addr;
  logic [1:0][63:0]  win_mem_wdata;
  logic [1:0][63:0]  win_mem_rdata;
  logic [3:0]        swb_ce;
  logic [3:0]        swb_we;
  logic [3:0][7:0]   swb_addr;
  logic [3:0][63:0]  swb_wdata;
  logic              sweep_ready;
  logic              sweep_half;
  sjc_desc_t         sweep_desc;
  logic              sweep_release;
  logic              release_half;
  logic [31:0]       cnt_accepted;
  logic [31:0]       cnt_dropped;
  logic [31:0]       cnt_framing;
  logic              ev_drop;
  logic              ev_framing;

  sjc_capture dut (.*);

  for (genvar m = 0; m < 2; m++) begin : g_window
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (win_ce[m]),
      .we_in   (win_we[m]),
      .addr_in (win_mem_addr[m]),
      .wd_in   (win_mem_wdata[m]),
      .rd_out  (win_mem_rdata[m])
    );
  end

  // ==========================================================================
  // Sweep buffer and FFT stand-in
  // ==========================================================================
  logic [63:0] sweep_buffer [4][256];
  logic [1:0]  fft_owned = 2'b00;
  int          cycle = -1000000;
  int          handoffs = 0;
  int          errors = 0;
  int          release_cycle [2] = '{-1, -1};
  int          drop_events = 0;
  int          framing_events = 0;
  logic        ev_drop_seen = 1'b0;
  logic        ev_framing_seen = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Unit outputs are read and inputs driven in the middle of each cycle, clear
  // of the unit's flops in every simulator.
  task automatic monitor_cycle();
    for (int h = 0; h < 2; h++) begin
      if (release_cycle[h] == cycle - 1) begin
        fft_owned[h] = 1'b0;
      end
    end

    for (int m = 0; m < 4; m++) begin
      if (swb_ce[m] && swb_we[m]) begin
        if (fft_owned[m / 2]) begin
          fail($sformatf("write to macro %0d of a half the FFT owns", m));
        end
        sweep_buffer[m][swb_addr[m]] = swb_wdata[m];
      end
      if (swb_ce[m] != swb_we[m]) begin
        fail("capture read the sweep buffer");
      end
    end

    if (sweep_ready) begin
      check_sweep(handoffs);
      fft_owned[sweep_half] = 1'b1;
      release_cycle[sweep_half] = cycle + int'(holds[handoffs % int'(summary[4])]);
      handoffs++;
    end

    if (ev_drop && !ev_drop_seen) drop_events++;
    if (ev_framing && !ev_framing_seen) framing_events++;
    ev_drop_seen    = ev_drop;
    ev_framing_seen = ev_framing;
  endtask

  task automatic check_sweep(input int index);
    logic [63:0] header;
    int          base;
    base   = index * 513;
    header = expected[base];
    if (index >= int'(summary[1])) begin
      fail($sformatf("unexpected hand-off %0d", index));
      return;
    end
    if (cycle != int'(header[63:32])) begin
      fail($sformatf("hand-off %0d in cycle %0d, expected %0d", index, cycle, header[63:32]));
    end
    if (sweep_half !== header[31] || sweep_desc !== header[28:0]) begin
      fail($sformatf("hand-off %0d half %0d descriptor %h, expected %0d %h", index, sweep_half, sweep_desc,
                     header[31], header[28:0]));
    end
    for (int b = 0; b < 512; b++) begin
      if (sweep_buffer[2 * sweep_half + b / 256][b % 256] !== expected[base + 1 + b]) begin
        fail($sformatf("hand-off %0d word %0d is %h, expected %h", index, b,
                       sweep_buffer[2 * sweep_half + b / 256][b % 256], expected[base + 1 + b]));
      end
    end
  endtask

  // ==========================================================================
  // Table load path
  // ==========================================================================
  task automatic table_access(input logic write, input int address, input logic [63:0] data,
                              output logic [63:0] read_data);
    @(negedge clk);
    win_req   = 1'b1;
    win_write = write;
    win_addr  = address[8:0];
    win_wdata = data;
    do @(negedge clk); while (!win_ack);
    read_data = win_rdata;
    if (win_error) fail($sformatf("table access to word %0d refused on a free port", address));
    win_req = 1'b0;
    do @(negedge clk); while (win_ack);
  endtask

  // ==========================================================================
  // Table accesses from the stimulus
  // ==========================================================================
  int scheduled_accesses = 0;
  int refused_accesses = 0;
  int access_phases [2] = '{0, 0};

  function automatic string table_word_name(input logic [63:0] data);
    for (int w = 0; w < 512; w++) begin
      if (window_table[w] === data) return $sformatf("table word %0d", w);
    end
    return "no table word";
  endfunction

  // Beats of the refusal case never read the address of the refused word, so
  // an enable with that address, or any write enable, is the table access.
  function automatic logic macro_touched(input logic [8:0] word);
    return (win_ce[word[8]] && win_mem_addr[word[8]] == word[7:0]) || win_we[word[8]];
  endfunction

  // The register block samples win_rdata at the first aclk edge after win_ack
  // rises, which is in the first or the second cycle of win_ack, so both are
  // checked. The acknowledge cycle proves the access was made in the gap, or
  // given up exactly at the wait limit.
  task automatic scheduled_access(input int request_cycle, input logic write, input logic refused,
                                  input logic [8:0] word, input int delay);
    logic [63:0] data;
    logic [63:0] at_ack;
    logic [63:0] after_ack;
    logic        error_at_ack;
    string       kind;
    string       name;
    int          waited;
    int          touched;

    kind      = "read";
    if (write) kind = "write";
    name      = $sformatf("%s of word %0d from cycle %0d", kind, word, request_cycle);
    data      = ~window_table[word];
    win_req   = 1'b1;
    win_write = write;
    win_addr  = word;
    win_wdata = data;
    waited    = 0;
    touched   = 0;

    // bounded past the 1024-cycle wait limit of the window table
    do begin
      @(negedge clk);
      waited++;
      touched += int'(macro_touched(word));
    end while (!win_ack && waited < delay + 1100);
    if (!win_ack) begin
      fail($sformatf("%s not acknowledged", name));
      win_req = 1'b0;
      return;
    end
    if (waited != delay) begin
      fail($sformatf("%s acknowledged after %0d cycles, expected %0d", name, waited, delay));
    end
    if (win_error !== refused) begin
      fail($sformatf("%s acknowledged with win_error %b, expected %b", name, win_error, refused));
    end

    at_ack       = win_rdata;
    error_at_ack = win_error;
    @(negedge clk);
    after_ack = win_rdata;
    win_req = 1'b0;
    if (!refused && !write) begin
      if (at_ack !== window_table[word]) begin
        fail($sformatf("%s, win_rdata in the first cycle of win_ack is %h (%s), expected %h", name, at_ack,
                       table_word_name(at_ack), window_table[word]));
      end
      if (after_ack !== window_table[word]) begin
        fail($sformatf("%s, win_rdata one cycle after win_ack rose is %h (%s), expected %h", name, after_ack,
                       table_word_name(after_ack), window_table[word]));
      end
    end
    if (!refused && write) begin
      window_table[word] = data;
    end

    while (win_ack) begin
      if (win_error !== error_at_ack) fail($sformatf("%s, win_error changed while win_ack was high", name));
      touched += int'(macro_touched(word));
      @(negedge clk);
    end
    if (win_error !== 1'b0) fail($sformatf("%s, win_error still high after win_ack fell", name));
    if (refused && touched != 0) begin
      fail($sformatf("%s was refused but reached the macro (%0d enabled cycles)", name, touched));
    end

    scheduled_accesses++;
    refused_accesses += int'(refused);
    access_phases[(request_cycle + waited) % 2]++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [63:0] read_data;
    int          lines;

    if (!$value$plusargs("CASE=%s", directory)) begin
      $fatal(1, "no +CASE directory given");
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/window.hex"}, window_table);
    $readmemh({directory, "/holds.hex"}, holds);
    $readmemh({directory, "/expected.hex"}, expected);
    $readmemh({directory, "/summary.hex"}, summary);
    foreach (summary[i]) begin
      if ($isunknown(summary[i])) $fatal(1, "%s/summary.hex is missing or short", directory);
    end
    lines = int'(summary[0]);

    s_axis_tvalid   = 1'b0;
    s_axis_tdata    = '0;
    s_axis_tuser    = '0;
    cfg_enable      = 1'b0;
    cfg_clear_pulse = '0;
    bist_active     = 1'b0;
    sweep_release   = 1'b0;
    release_half    = 1'b0;
    win_req         = 1'b0;
    win_write       = 1'b0;
    win_addr        = '0;
    win_wdata       = '0;
    {cfg_window_start, cfg_update_shift, cfg_update_en, cfg_correct_en, cfg_fit_threshold} = '0;

    // reset
    repeat (10) @(negedge clk);
    srst_n = 1'b1;

    // load and read back the window
    for (int w = 0; w < 512; w++) begin
      table_access(1'b1, w, window_table[w], read_data);
    end
    for (int w = 0; w < 512; w += 37) begin
      table_access(1'b0, w, '0, read_data);
      if (read_data !== window_table[w]) begin
        fail($sformatf("table word %0d read %h, expected %h", w, read_data, window_table[w]));
      end
    end

    // stimulus, one line a cycle, with table reads in the background
    fork
      begin
        for (int c = 0; c < lines; c++) begin
          logic [127:0] line;
          @(negedge clk);
          cycle = c;
          monitor_cycle();
          line = stimulus[c];
          s_axis_tdata      = line[63:0];
          s_axis_tvalid     = line[64];
          s_axis_tuser      = {line[66], line[65]};
          cfg_enable        = line[67];
          bist_active       = line[68];
          cfg_clear_pulse   = line[70:69];
          cfg_window_start  = line[80:71];
          cfg_update_shift  = line[84:81];
          cfg_update_en     = line[85];
          cfg_correct_en    = line[86];
          cfg_fit_threshold = line[90:87];
          if (line[91]) begin
            fork
              automatic int          request_cycle = c;
              automatic logic        write         = line[112];
              automatic logic        refused       = line[113];
              automatic logic [8:0]  word          = line[100:92];
              automatic int          delay         = int'(line[111:101]);
              scheduled_access(request_cycle, write, refused, word, delay);
            join_none
          end
          sweep_release     = 1'b0;
          for (int h = 0; h < 2; h++) begin
            if (release_cycle[h] == c) begin
              sweep_release = 1'b1;
              release_half  = h[0];
            end
          end
        end
      end
      begin
        for (int k = 0; k < 60 && summary[6] == 0; k++) begin
          int word;
          repeat (97) @(posedge clk);
          word = (k * 53) % 512;
          table_access(1'b0, word, '0, read_data);
          if (read_data !== window_table[word]) begin
            fail($sformatf("background read of word %0d gave %h", word, read_data));
          end
        end
      end
    join

    if (handoffs != int'(summary[1])) fail($sformatf("%0d hand-offs, expected %0d", handoffs, summary[1]));
    if (cnt_accepted != summary[5]) fail($sformatf("cnt_accepted %0d, expected %0d", cnt_accepted, summary[5]));
    if (cnt_dropped != summary[2]) fail($sformatf("cnt_dropped %0d, expected %0d", cnt_dropped, summary[2]));
    if (cnt_framing != summary[3]) fail($sformatf("cnt_framing %0d, expected %0d", cnt_framing, summary[3]));
    if (drop_events != int'(summary[2])) fail($sformatf("%0d drop events, expected %0d", drop_events, summary[2]));
    if (framing_events != int'(summary[3])) fail($sformatf("%0d framing events", framing_events));
    if (scheduled_accesses != int'(summary[6])) begin
      fail($sformatf("%0d table accesses ended, expected %0d", scheduled_accesses, summary[6]));
    end
    if (scheduled_accesses > 1 && (access_phases[0] == 0 || access_phases[1] == 0)) begin
      fail("every table access was acknowledged at the same aclk phase");
    end
    if (summary[6] != 0) begin
      $display("%0d table accesses, %0d refused, %0d acknowledged in even and %0d in odd cycles",
               scheduled_accesses, refused_accesses, access_phases[0], access_phases[1]);
    end

    if (errors == 0) begin
      $display("PASS %s: %0d sweeps, %0d dropped, %0d framing errors", directory, handoffs, cnt_dropped,
               cnt_framing);
    end else begin
      $error("FAIL %s: %0d errors", directory, errors);
    end
    $finish;
  end

endmodule
