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
  logic [1:0][4:0]  bin_slot;
  logic [1:0][4:0]  partner_slot;
  logic [1:0]       hit_bin;
  logic [1:0]       hit_partner;
  logic [1:0][37:0] bin_data;

  // A word holds Z[2w] and Z[2w+1] with two lanes, and Z[w] and Z[w+512]
  // with one. Window bin k lives in slot k mod 32, whatever the window start.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      bin_number[e]     = (LANES == 2) ? {snoop_word, e[0]} : {e[0], snoop_word};
      bin_offset[e]     = bin_number[e] - snoop_start;
      partner_offset[e] = 10'd0 - snoop_start - bin_number[e];
      bin_slot[e]       = bin_number[e][4:0];
      partner_slot[e]   = 5'd0 - bin_number[e][4:0];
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
      deposit_bin[i]     = (hit_bin[0] & (bin_slot[0] == i[4:0])) | (hit_bin[1] & (bin_slot[1] == i[4:0]));
      deposit_partner[i] = (hit_partner[0] & (partner_slot[0] == i[4:0])) | (hit_partner[1] & (partner_slot[1] == i[4:0]));
    end
  end

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------
  // Slots 1 and 31 are the only ones that the next sweep can reach just after
  // this sweep completes them, so they keep a second bank for sweeps of parity
  // 1. A bank is cleared by the first word of a sweep of its own parity.
  localparam logic [SLOTS-1:0] TWIN = SLOTS'((1 << 1) | (1 << 31));

  logic [SLOTS-1:0] owner;
  logic [SLOTS-1:0] have_bin;
  logic [SLOTS-1:0] have_partner;
  logic [SLOTS-1:0] issued;
  logic [SLOTS-1:0] twin_write;
  logic [SLOTS-1:0] twin_read;
  logic [SLOTS-1:0] claim;
  logic [1:0]       twin_have_bin;
  logic [1:0]       twin_have_partner;
  logic [1:0]       twin_issued;
  logic [1:0]       twin_deposit_bin;
  logic [1:0]       twin_deposit_partner;
  logic [1:0]       twin_chosen;
  logic [1:0]       twin_ready;
  logic [SLOTS-1:0] chosen;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      twin_write[i] = TWIN[i] & snoop_parity;
      twin_read[i]  = TWIN[i] & issue_parity;
      claim[i]      = TWIN[i] ? (snoop_first & ~snoop_parity)
                              : ((deposit_bin[i] | deposit_partner[i]) & (owner[i] != snoop_parity));
    end
    twin_deposit_bin     = {deposit_bin[31], deposit_bin[1]} & {2{snoop_parity}};
    twin_deposit_partner = {deposit_partner[31], deposit_partner[1]} & {2{snoop_parity}};
    twin_chosen          = {chosen[31], chosen[1]} & {2{issue_parity}};
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      owner             <= '0;
      have_bin          <= '0;
      have_partner      <= '0;
      issued            <= '0;
      twin_have_bin     <= '0;
      twin_have_partner <= '0;
      twin_issued       <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (claim[i]) begin
          owner[i]        <= snoop_parity;
          have_bin[i]     <= deposit_bin[i] & ~twin_write[i];
          have_partner[i] <= deposit_partner[i] & ~twin_write[i];
          issued[i]       <= 1'b0;
        end else begin
          have_bin[i]     <= have_bin[i] | (deposit_bin[i] & ~twin_write[i]);
          have_partner[i] <= have_partner[i] | (deposit_partner[i] & ~twin_write[i]);
          issued[i]       <= issued[i] | (chosen[i] & ~twin_read[i]);
        end
      end
      if (snoop_first && snoop_parity) begin
        twin_have_bin     <= twin_deposit_bin;
        twin_have_partner <= twin_deposit_partner;
        twin_issued       <= 2'b00;
      end else begin
        twin_have_bin     <= twin_have_bin | twin_deposit_bin;
        twin_have_partner <= twin_have_partner | twin_deposit_partner;
        twin_issued       <= twin_issued | twin_chosen;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pick of a complete pair
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0] ready;
  logic [4:0]       chosen_index;
  logic [4:0]       pick_slot;

  // A pair picked eight cycles after another would meet it where the CORDIC
  // turns values back for their second pass, so it waits a cycle.
  logic [7:0] pick_history;
  logic       pick_allowed;

  assign pick_allowed = issue_enable & ~pick_history[7];
  assign twin_ready   = twin_have_bin & twin_have_partner & ~twin_issued;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      ready[i] = have_bin[i] & have_partner[i] & ~issued[i] & (TWIN[i] ? ~issue_parity : (owner[i] == issue_parity));
    end
    ready[1]  = ready[1] | (twin_ready[0] & issue_parity);
    ready[31] = ready[31] | (twin_ready[1] & issue_parity);
    ready     = ready & {SLOTS{pick_allowed}};
    chosen    = ready & (~ready + 1'b1);
    chosen_index = 5'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if (chosen[i]) begin
        chosen_index = i[4:0];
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
    pick_slot <= chosen_index;
  end

  assign pick_index = pick_slot - issue_start[4:0];

  // --------------------------------------------------------------------------
  // Pair store
  // --------------------------------------------------------------------------
  // Data lands one cycle after the presence bits, so a pair picked in the cycle its
  // slot is claimed by the next sweep is still read intact.
  logic [1:0]             store_hit_bin;
  logic [1:0]             store_hit_partner;
  logic                   store_parity;
  logic [1:0][4:0]        store_bin_slot;
  logic [1:0][4:0]        store_partner_slot;
  logic [1:0][37:0]       store_data;
  logic [SLOTS-1:0][37:0] bin_store;
  logic [SLOTS-1:0][37:0] partner_store;
  logic [1:0][37:0]       twin_bin_store;
  logic [1:0][37:0]       twin_partner_store;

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
    store_parity <= snoop_parity;
    for (int e = 0; e < 2; e++) begin
      store_bin_slot[e]     <= bin_slot[e];
      store_partner_slot[e] <= partner_slot[e];
      store_data[e]         <= bin_data[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int e = 0; e < 2; e++) begin
        if (store_hit_bin[e] && (store_bin_slot[e] == i[4:0]) && !(TWIN[i] && store_parity)) begin
          bin_store[i] <= store_data[e];
        end
        if (store_hit_partner[e] && (store_partner_slot[e] == i[4:0]) && !(TWIN[i] && store_parity)) begin
          partner_store[i] <= store_data[e];
        end
      end
    end
    for (int t = 0; t < 2; t++) begin
      for (int e = 0; e < 2; e++) begin
        if (store_hit_bin[e] && (store_bin_slot[e] == (t[0] ? 5'd31 : 5'd1)) && store_parity) begin
          twin_bin_store[t] <= store_data[e];
        end
        if (store_hit_partner[e] && (store_partner_slot[e] == (t[0] ? 5'd31 : 5'd1)) && store_parity) begin
          twin_partner_store[t] <= store_data[e];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pair read
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0][37:0] read_bin;
  logic [SLOTS-1:0][37:0] read_partner;

  always_comb begin
    read_bin         = bin_store;
    read_partner     = partner_store;
    if (issue_parity) begin
      read_bin[1]      = twin_bin_store[0];
      read_bin[31]     = twin_bin_store[1];
      read_partner[1]  = twin_partner_store[0];
      read_partner[31] = twin_partner_store[1];
    end
  end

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
    pair_bin_data     <= read_bin[pick_slot];
    pair_partner_data <= read_partner[pick_slot];
  end

endmodule
