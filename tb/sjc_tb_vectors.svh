// ============================================================================
// sjc_tb_vectors.svh : vector files and schedule entry fields
// ============================================================================

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [63:0]  template_words [0:MAX_TEMPLATES*BEATS-1];
  logic [63:0]  window_words_a [0:BEATS-1];
  logic [63:0]  window_words_b [0:BEATS-1];
  logic [31:0]  sine_words     [0:255];
  logic [127:0] sweep_table    [0:MAX_SWEEPS];
  logic [31:0]  expect_table   [0:MAX_EXPECTED-1];
  logic [63:0]  expect_beats   [0:MAX_EXPECTED*BEATS-1];
  logic [127:0] expect_fit     [0:MAX_EXPECTED-1];

  int sweep_count;
  int expect_count;

  // table changes during traffic, with each sweep's output under the new word
  logic [127:0] change_table [0:MAX_CHANGES];
  logic [31:0]  alt_table    [0:MAX_EXPECTED-1];
  logic [63:0]  alt_beats    [0:MAX_EXPECTED*BEATS-1];

  int change_count = 0;

  // source 2 is the flat table, every coefficient 65535
  function automatic logic [63:0] window_word(input int source, input int word);
    if (source == 2) begin
      return '1;
    end
    return (source == 0) ? window_words_a[word] : window_words_b[word];
  endfunction

  // A missing or short file leaves the header zero, which every run rejects.
  task automatic load_vectors(input string run);
    sweep_table[0] = '0;
    $readmemh({vector_dir, "/templates.hex"}, template_words);
    $readmemh({vector_dir, "/window_a.hex"},  window_words_a);
    $readmemh({vector_dir, "/window_b.hex"},  window_words_b);
    $readmemh({vector_dir, "/sine.hex"},      sine_words);
    $readmemh({vector_dir, "/", run, "_sweeps.hex"}, sweep_table);
    $readmemh({vector_dir, "/", run, "_expect.hex"}, expect_table);
    $readmemh({vector_dir, "/", run, "_out.hex"},    expect_beats);
    $readmemh({vector_dir, "/", run, "_fit.hex"},    expect_fit);
    sweep_count  = sweep_table[0][15:0];
    expect_count = sweep_table[0][31:16];
    if (sweep_table[0][127:96] !== 32'h5343_4A31 || sweep_count == 0 || sweep_count >= MAX_SWEEPS
        || expect_count > MAX_EXPECTED) begin
      fail($sformatf("vectors of run %s missing or malformed in %s", run, vector_dir));
      finish_run();
    end
    note($sformatf("vectors: %0d sweeps, %0d expected outputs", sweep_count, expect_count));
  endtask

  task automatic load_changes(input string run);
    change_table[0] = '0;
    $readmemh({vector_dir, "/", run, "_changes.hex"},    change_table);
    $readmemh({vector_dir, "/", run, "_alt_expect.hex"}, alt_table);
    $readmemh({vector_dir, "/", run, "_alt_out.hex"},    alt_beats);
    change_count = change_table[0][7:0];
    if (change_table[0][127:96] !== 32'h5343_4A43 || change_count == 0 || change_count > MAX_CHANGES) begin
      change_count = 0;
      fail($sformatf("table changes of run %s missing or malformed in %s", run, vector_dir));
      finish_run();
    end
  endtask

  function automatic logic [63:0] change_value(input int change);  return change_table[change][63:0];   endfunction
  function automatic int          change_address(input int change); return change_table[change][72:64]; endfunction
  function automatic bit          change_sine(input int change);    return change_table[change][80];    endfunction
  function automatic int          change_first(input int change);   return change_table[change][95:88]; endfunction
  function automatic int          change_after(input int change);   return change_table[change][103:96]; endfunction

  function automatic int expect_change(input int entry);
    return (change_count > 0) ? int'(alt_table[entry][11:8]) : 0;
  endfunction

  function automatic logic [5:0] alt_eout(input int entry);
    return alt_table[entry][5:0];
  endfunction

  // ==========================================================================
  // Sweep entry fields
  // ==========================================================================
  localparam int EVENT_NONE       = 0;
  localparam int EVENT_RST        = 1;
  localparam int EVENT_ARESET     = 2;
  localparam int EVENT_TRST       = 3;
  localparam int EVENT_ALL_RESETS = 4;
  localparam int EVENT_STALL      = 5;

  function automatic int entry_template(input int index);   return sweep_table[index][7:0];     endfunction
  function automatic bit entry_dir(input int index);        return sweep_table[index][8];       endfunction
  function automatic bit entry_config(input int index);     return sweep_table[index][9];       endfunction
  function automatic int entry_window(input int index);     return sweep_table[index][19:10];   endfunction
  function automatic int entry_shift(input int index);      return sweep_table[index][23:20];   endfunction
  function automatic int entry_threshold(input int index);  return sweep_table[index][27:24];   endfunction
  function automatic bit entry_update_en(input int index);  return sweep_table[index][28];      endfunction
  function automatic bit entry_correct_en(input int index); return sweep_table[index][29];      endfunction
  function automatic int entry_clear(input int index);      return sweep_table[index][31:30];   endfunction
  function automatic int entry_idle(input int index);       return sweep_table[index][47:32];   endfunction
  function automatic bit entry_gaps(input int index);       return sweep_table[index][48];      endfunction
  function automatic bit entry_dir_noise(input int index);  return sweep_table[index][49];      endfunction
  function automatic int entry_abort(input int index);      return sweep_table[index][59:50];   endfunction
  function automatic int entry_outside(input int index);    return sweep_table[index][67:60];   endfunction
  function automatic int entry_event(input int index);      return sweep_table[index][71:68];   endfunction
  function automatic bit entry_after_reset(input int index); return sweep_table[index][72];     endfunction
  function automatic bit entry_drain(input int index);      return sweep_table[index][73];      endfunction
  function automatic bit entry_disabled(input int index);   return sweep_table[index][74];      endfunction
  function automatic bit entry_gap_lead(input int index);   return sweep_table[index][75];      endfunction
  function automatic int entry_parameter(input int index);  return sweep_table[index][95:80];   endfunction
  function automatic int entry_gap_beat(input int index);   return sweep_table[index][105:96];  endfunction

  // beat at which the next entry's settings are asked for
  function automatic int entry_settings_beat(input int index);
    return (sweep_table[index][114:106] != 0) ? int'(sweep_table[index][114:106]) : 200;
  endfunction

  function automatic logic [31:0] ctrl_value(input int index);
    return {29'd0, entry_update_en(index), entry_correct_en(index), !entry_disabled(index)};
  endfunction

  function automatic logic [31:0] update_value(input int index);
    return {20'd0, entry_threshold(index)[3:0], 4'd0, entry_shift(index)[3:0]};
  endfunction
