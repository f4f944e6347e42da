// ============================================================================
// sjc_tracker_capture.sv : window pair store of the mirror tracker
// ============================================================================
module sjc_tracker_capture #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               srst_n,

  input  logic               spec_we,
  input  logic [8:0]         spec_word,
  input  logic [63:0]        spec_wdata,
  input  logic [5:0]         spec_exp_even,
  input  logic [5:0]         spec_exp_odd,
  input  logic               spec_first,
  input  sjc_pkg::sjc_desc_t spec_desc,

  output logic               first_seen,
  output logic               first_parity,
  output sjc_pkg::sjc_desc_t first_desc,

  input  logic               issue_enable,
  input  logic               issue_parity,
  input  logic [9:0]         issue_start,

  output logic               pick_valid,
  output logic [4:0]         pick_index,

  output logic               pair_valid,
  output logic [4:0]         pair_index,
  output logic [9:0]         pair_bin,
  output logic [37:0]        pair_bin_data,
  output logic [37:0]        pair_partner_data
);

  localparam int SLOTS = 32;

  // --------------------------------------------------------------------------
  // Snoop register
  // --------------------------------------------------------------------------
  logic               snoop_we;
  logic               snoop_first;
  logic [8:0]         snoop_word;
  logic [63:0]        snoop_data;
  logic [5:0]         snoop_exp_even;
  logic [5:0]         snoop_exp_odd;
  logic [9:0]         snoop_start;
  logic               snoop_parity;
  logic               write_parity;
  sjc_pkg::sjc_desc_t snoop_desc;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      snoop_we     <= 1'b0;
      snoop_first  <= 1'b0;
      write_parity <= 1'b0;
    end else begin
      snoop_we    <= spec_we;
      snoop_first <= spec_we & spec_first;
      if (spec_we && spec_first) begin
        write_parity <= ~write_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    snoop_word     <= spec_word;
    snoop_data     <= spec_wdata;
    snoop_exp_even <= spec_exp_even;
    snoop_exp_odd  <= spec_exp_odd;
    snoop_desc     <= spec_desc;
    snoop_start    <= (spec_desc.window_start > 10'd992) ? 10'd992 : spec_desc.window_start;
    snoop_parity   <= spec_first ? ~write_parity : write_parity;
  end

  assign first_seen   = snoop_first;
  assign first_parity = snoop_parity;
  assign first_desc   = snoop_desc;

  // --------------------------------------------------------------------------
  // Window and partner decode
  // --------------------------------------------------------------------------
  logic [1:0][9:0]  bin_number;
  logic [1:0][9:0]  bin_offset;
  logic [1:0][9:0]  partner_offset;
  logic [1:0]       hit_bin;
  logic [1:0]       hit_partner;
  logic [1:0][37:0] bin_data;

  // A word holds Z[2w] and Z[2w+1] with two lanes, and Z[w] and Z[w+512]
  // with one.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      bin_number[e]     = (LANES == 2) ? {snoop_word, e[0]} : {e[0], snoop_word};
      bin_offset[e]     = bin_number[e] - snoop_start;
      partner_offset[e] = 10'd0 - snoop_start - bin_number[e];
      hit_bin[e]        = snoop_we & (bin_offset[e][9:5] == 5'd0);
      hit_partner[e]    = snoop_we & (partner_offset[e][9:5] == 5'd0);
    end
    bin_data[0] = {snoop_exp_even, snoop_data[31:16], snoop_data[15:0]};
    bin_data[1] = {snoop_exp_odd, snoop_data[63:48], snoop_data[47:32]};
  end

  logic [SLOTS-1:0] deposit_bin;
  logic [SLOTS-1:0] deposit_partner;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      deposit_bin[i]     = (hit_bin[0] & (bin_offset[0][4:0] == i[4:0])) | (hit_bin[1] & (bin_offset[1][4:0] == i[4:0]));
      deposit_partner[i] = (hit_partner[0] & (partner_offset[0][4:0] == i[4:0])) | (hit_partner[1] & (partner_offset[1][4:0] == i[4:0]));
    end
  end

  // --------------------------------------------------------------------------
  // Pick of a complete pair
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0] owner;
  logic [SLOTS-1:0] have_bin;
  logic [SLOTS-1:0] have_partner;
  logic [SLOTS-1:0] issued;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] odd_bins;
  logic [SLOTS-1:0] candidates;
  logic [SLOTS-1:0] chosen;
  logic [4:0]       chosen_index;

  // A pair picked eight cycles after another would meet it where the CORDIC
  // turns values back for their second pass, so it waits a cycle.
  logic [7:0] pick_history;
  logic       pick_allowed;

  assign pick_allowed = issue_enable & ~pick_history[7];

  // Pairs whose window bin is odd go first, because only they can meet a word of the next sweep early.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      ready[i]    = have_bin[i] & have_partner[i] & ~issued[i] & (owner[i] == issue_parity) & pick_allowed;
      odd_bins[i] = issue_start[0] ^ i[0];
    end
    candidates = (|(ready & odd_bins)) ? (ready & odd_bins) : ready;
    chosen     = candidates & (~candidates + 1'b1);
    chosen_index = 5'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if (chosen[i]) begin
        chosen_index = i[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      owner        <= '0;
      have_bin     <= '0;
      have_partner <= '0;
      issued       <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if ((deposit_bin[i] | deposit_partner[i]) && (owner[i] != snoop_parity)) begin
          owner[i]        <= snoop_parity;
          have_bin[i]     <= deposit_bin[i];
          have_partner[i] <= deposit_partner[i];
          issued[i]       <= 1'b0;
        end else begin
          have_bin[i]     <= have_bin[i] | deposit_bin[i];
          have_partner[i] <= have_partner[i] | deposit_partner[i];
          issued[i]       <= issued[i] | chosen[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pick_valid   <= 1'b0;
      pick_history <= 8'd0;
    end else begin
      pick_valid   <= |chosen;
      pick_history <= {pick_history[6:0], |chosen};
    end
  end

  always_ff @(posedge clk) begin
    pick_index <= chosen_index;
  end

  // --------------------------------------------------------------------------
  // Pair store
  // --------------------------------------------------------------------------
  // Data lands one cycle after the presence bits, so a pair picked in the cycle its
  // slot is claimed by the next sweep is still read intact.
  logic [1:0]             store_hit_bin;
  logic [1:0]             store_hit_partner;
  logic [1:0][4:0]        store_bin_offset;
  logic [1:0][4:0]        store_partner_offset;
  logic [1:0][37:0]       store_data;
  logic [SLOTS-1:0][37:0] bin_store;
  logic [SLOTS-1:0][37:0] partner_store;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      store_hit_bin     <= 2'b00;
      store_hit_partner <= 2'b00;
    end else begin
      store_hit_bin     <= hit_bin;
      store_hit_partner <= hit_partner;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      store_bin_offset[e]     <= bin_offset[e][4:0];
      store_partner_offset[e] <= partner_offset[e][4:0];
      store_data[e]           <= bin_data[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int e = 0; e < 2; e++) begin
        if (store_hit_bin[e] && (store_bin_offset[e] == i[4:0])) begin
          bin_store[i] <= store_data[e];
        end
        if (store_hit_partner[e] && (store_partner_offset[e] == i[4:0])) begin
          partner_store[i] <= store_data[e];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pair read
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_index        <= pick_index;
    pair_bin          <= issue_start + {5'd0, pick_index};
    pair_bin_data     <= bin_store[pick_index];
    pair_partner_data <= partner_store[pick_index];
  end

endmodule
