// ============================================================================
// sjc_corrector_read.sv : spectrum read schedule and sweep exponents
// ============================================================================
module sjc_corrector_read
  import sjc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  srst_n,

  input  logic                  spec_last,
  input  logic                  spec_half,
  input  sjc_desc_t             spec_desc,
  input  logic [15:0][5:0]      spec_exps,
  output logic                  spec_release,
  output logic                  spec_release_half,

  output logic [3:0]            spb_ce,
  output logic [3:0][7:0]       spb_addr,
  input  logic [3:0][63:0]      spb_rdata,

  input  logic                  read_credit,
  output logic                  read_issue,

  output logic                  beat_valid,
  output logic                  beat_half,
  output logic [8:0]            beat_index,
  output logic [31:0]           own_even,
  output logic [31:0]           own_odd,
  output logic [31:0]           partner_even,
  output logic [31:0]           partner_odd,

  output logic [1:0][15:0][4:0] half_shift,
  output logic [1:0][5:0]       half_eout,
  output logic [1:0][2:0]       half_tag,
  output logic [1:0]            half_dir,
  output logic [1:0]            half_correct
);

  // ==========================================================================
  // Pending halves
  // ==========================================================================
  logic       reading;
  logic       read_half;
  logic [8:0] read_beat;
  logic [1:0] pending_count;
  logic [1:0] pending_half;

  logic       candidate;
  logic       candidate_half;
  logic [8:0] candidate_beat;
  logic       from_pending;
  logic       direct_start;
  logic       push_pending;
  logic       pop_pending;
  logic       partner_read;

  always_comb begin
    candidate      = 1'b0;
    candidate_half = read_half;
    candidate_beat = read_beat;
    from_pending   = 1'b0;
    if (reading) begin
      candidate = 1'b1;
    end else if (pending_count != 2'd0) begin
      candidate      = 1'b1;
      candidate_half = pending_half[0];
      candidate_beat = 9'd0;
      from_pending   = 1'b1;
    end else if (spec_last) begin
      candidate      = 1'b1;
      candidate_half = spec_half;
      candidate_beat = 9'd0;
    end
  end

  assign read_issue   = candidate & read_credit & !partner_read;
  assign direct_start = read_issue & !reading & (pending_count == 2'd0);
  assign push_pending = spec_last & !direct_start;
  assign pop_pending  = read_issue & from_pending;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reading       <= 1'b0;
      read_half     <= 1'b0;
      read_beat     <= 9'd0;
      pending_count <= 2'd0;
    end else begin
      if (read_issue) begin
        reading   <= (candidate_beat != 9'd511);
        read_half <= candidate_half;
        read_beat <= candidate_beat + 9'd1;
      end

      case ({push_pending, pop_pending})
        2'b10: begin
          pending_half[pending_count[0]] <= spec_half;
          pending_count                  <= pending_count + 2'd1;
        end
        2'b01: begin
          pending_half[0] <= pending_half[1];
          pending_count   <= pending_count - 2'd1;
        end
        2'b11: begin
          pending_half[0] <= (pending_count == 2'd1) ? spec_half : pending_half[1];
          pending_half[1] <= spec_half;
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Spectrum reads
  // ==========================================================================
  if (LANES == 2) begin : g_two_lanes
    assign partner_read = 1'b0;

    // ------------------------------------------------------------------------
    // Macro addresses
    // ------------------------------------------------------------------------
    // Own word c and partner word 511 - c have opposite parity, so each macro
    // of the half is read once a cycle.
    logic [7:0] own_address;
    logic [7:0] partner_address;

    assign own_address     = candidate_beat[8:1];
    assign partner_address = 8'd255 - candidate_beat[8:1];

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        spb_ce            <= 4'b0000;
        spec_release      <= 1'b0;
        spec_release_half <= 1'b0;
      end else begin
        spb_ce            <= read_issue ? (candidate_half ? 4'b1100 : 4'b0011) : 4'b0000;
        spec_release      <= read_issue & (candidate_beat == 9'd511);
        spec_release_half <= candidate_half;
      end
    end

    always_ff @(posedge clk) begin
      if (read_issue) begin
        spb_addr[0] <= candidate_beat[0] ? partner_address : own_address;
        spb_addr[1] <= candidate_beat[0] ? own_address : partner_address;
        spb_addr[2] <= candidate_beat[0] ? partner_address : own_address;
        spb_addr[3] <= candidate_beat[0] ? own_address : partner_address;
      end
    end

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------
    logic        access_valid;
    logic        access_half;
    logic [8:0]  access_beat;
    logic        output_valid;
    logic        output_half;
    logic [8:0]  output_beat;
    logic        data_valid;
    logic        data_half;
    logic [8:0]  data_beat;
    logic [3:0][63:0] read_data;

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        access_valid <= 1'b0;
        output_valid <= 1'b0;
        data_valid   <= 1'b0;
      end else begin
        access_valid <= read_issue;
        output_valid <= access_valid;
        data_valid   <= output_valid;
      end
    end

    always_ff @(posedge clk) begin
      access_half <= candidate_half;
      access_beat <= candidate_beat;
      output_half <= access_half;
      output_beat <= access_beat;
      data_half   <= output_half;
      data_beat   <= output_beat;
      read_data   <= spb_rdata;
    end

    // ------------------------------------------------------------------------
    // Own and partner words
    // ------------------------------------------------------------------------
    logic [63:0] own_word;
    logic [63:0] partner_word;
    logic [31:0] previous_partner;

    assign own_word     = read_data[{data_half, data_beat[0]}];
    assign partner_word = read_data[{data_half, !data_beat[0]}];

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        beat_valid <= 1'b0;
      end else begin
        beat_valid <= data_valid;
      end
    end

    // Z[1024 - 2c] is the even bin of the partner word read for beat c - 1.
    // Beat 0 pairs Z[0] with itself.
    always_ff @(posedge clk) begin
      if (data_valid) begin
        previous_partner <= partner_word[31:0];
      end
      beat_half    <= data_half;
      beat_index   <= data_beat;
      own_even     <= own_word[31:0];
      own_odd      <= own_word[63:32];
      partner_even <= (data_beat == 9'd0) ? own_word[31:0] : previous_partner;
      partner_odd  <= partner_word[63:32];
    end

  end else begin : g_one_lane

    // ------------------------------------------------------------------------
    // Macro addresses
    // ------------------------------------------------------------------------
    // Beat c reads words 2c and 2c+1 in its first cycle and the partner words
    // 1024-2c and 1023-2c in its second, all mod 512. Each pair holds one even
    // and one odd word, so both macros of the half are read in both cycles.
    logic [8:0] partner_beat;

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        partner_read      <= 1'b0;
        spb_ce            <= 4'b0000;
        spec_release      <= 1'b0;
        spec_release_half <= 1'b0;
      end else begin
        partner_read      <= read_issue;
        spb_ce            <= read_issue ? (candidate_half ? 4'b1100 : 4'b0011)
                           : partner_read ? (read_half ? 4'b1100 : 4'b0011) : 4'b0000;
        spec_release      <= partner_read & (partner_beat == 9'd511);
        spec_release_half <= read_half;
      end
    end

    always_ff @(posedge clk) begin
      if (read_issue) begin
        partner_beat <= candidate_beat;
        spb_addr[0]  <= candidate_beat[7:0];
        spb_addr[1]  <= candidate_beat[7:0];
        spb_addr[2]  <= candidate_beat[7:0];
        spb_addr[3]  <= candidate_beat[7:0];
      end else if (partner_read) begin
        spb_addr[0]  <= 8'd0 - partner_beat[7:0];
        spb_addr[1]  <= ~partner_beat[7:0];
        spb_addr[2]  <= 8'd0 - partner_beat[7:0];
        spb_addr[3]  <= ~partner_beat[7:0];
      end
    end

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------
    logic        access_valid;
    logic        access_partner;
    logic        access_half;
    logic [8:0]  access_beat;
    logic        output_valid;
    logic        output_partner;
    logic        output_half;
    logic [8:0]  output_beat;
    logic        data_valid;
    logic        data_partner;
    logic        data_half;
    logic [8:0]  data_beat;
    logic [3:0][63:0] read_data;

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        access_valid <= 1'b0;
        output_valid <= 1'b0;
        data_valid   <= 1'b0;
      end else begin
        access_valid <= read_issue | partner_read;
        output_valid <= access_valid;
        data_valid   <= output_valid;
      end
    end

    always_ff @(posedge clk) begin
      access_partner <= partner_read;
      access_half    <= partner_read ? read_half : candidate_half;
      access_beat    <= partner_read ? partner_beat : candidate_beat;
      output_partner <= access_partner;
      output_half    <= access_half;
      output_beat    <= access_beat;
      data_partner   <= output_partner;
      data_half      <= output_half;
      data_beat      <= output_beat;
      read_data      <= spb_rdata;
    end

    // ------------------------------------------------------------------------
    // Own and partner words
    // ------------------------------------------------------------------------
    // Z[2c] and Z[2c+1] are high halves from beat 256 on, Z[1023-2c] up to
    // beat 255 and Z[1024-2c] for beats 1 to 256. Beat 0 pairs Z[0] with
    // itself, the low half of word 0.
    logic [63:0] even_word;
    logic [63:0] odd_word;
    logic        own_high;
    logic        partner_even_high;
    logic        partner_odd_high;

    assign even_word         = read_data[{data_half, 1'b0}];
    assign odd_word          = read_data[{data_half, 1'b1}];
    assign own_high          = data_beat[8];
    assign partner_even_high = (data_beat != 9'd0) & (!data_beat[8] | (data_beat[7:0] == 8'd0));
    assign partner_odd_high  = !data_beat[8];

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        beat_valid <= 1'b0;
      end else begin
        beat_valid <= data_valid & data_partner;
      end
    end

    always_ff @(posedge clk) begin
      if (data_valid && !data_partner) begin
        own_even <= own_high ? even_word[63:32] : even_word[31:0];
        own_odd  <= own_high ? odd_word[63:32] : odd_word[31:0];
      end
      if (data_valid && data_partner) begin
        partner_even <= partner_even_high ? even_word[63:32] : even_word[31:0];
        partner_odd  <= partner_odd_high ? odd_word[63:32] : odd_word[31:0];
      end
      beat_half  <= data_half;
      beat_index <= data_beat;
    end

  end

  // ==========================================================================
  // Sweep exponents
  // ==========================================================================
  logic             exps_valid;
  logic             group_valid;
  logic             max_valid;
  logic             exps_half;
  logic [15:0][5:0] exps;
  logic [3:0][5:0]  group_max;
  logic [5:0]       exp_max;

  function automatic logic [5:0] larger(input logic [5:0] a, input logic [5:0] b);
    return ($signed(a) > $signed(b)) ? a : b;
  endfunction

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      exps_valid  <= 1'b0;
      group_valid <= 1'b0;
      max_valid   <= 1'b0;
    end else begin
      exps_valid  <= spec_last;
      group_valid <= exps_valid;
      max_valid   <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (spec_last) begin
      exps      <= spec_exps;
      exps_half <= spec_half;
      half_tag[spec_half]     <= spec_desc.tag;
      half_dir[spec_half]     <= spec_desc.dir;
      half_correct[spec_half] <= spec_desc.correct_en;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      group_max[g] <= larger(larger(exps[4*g], exps[4*g+1]), larger(exps[4*g+2], exps[4*g+3]));
    end
    exp_max <= larger(larger(group_max[0], group_max[1]), larger(group_max[2], group_max[3]));
  end

  // shifts of the half
  logic [15:0][6:0] difference;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      difference[i] = {exp_max[5], exp_max} - {exps[i][5], exps[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (max_valid) begin
      for (int i = 0; i < 16; i++) begin
        half_shift[exps_half][i] <= (difference[i][6:5] != 2'b00) ? 5'd31 : difference[i][4:0];
      end
      half_eout[exps_half] <= exp_max + 6'd1;
    end
  end

endmodule
