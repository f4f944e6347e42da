// ============================================================================
// sjc_regs.sv : AXI4-Lite register block
// ============================================================================
module sjc_regs (
  input  logic        aclk,
  input  logic        arst_n,
  input  logic        srst_n,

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

  input  logic        clk_ready,

  output logic        cfg_enable,
  output logic [9:0]  cfg_window_start,
  output logic [3:0]  cfg_update_shift,
  output logic        cfg_update_en,
  output logic        cfg_correct_en,
  output logic [3:0]  cfg_fit_threshold,
  output logic [1:0]  cfg_clear_pulse,

  output logic        win_req,
  output logic        win_write,
  output logic [8:0]  win_addr,
  output logic [63:0] win_wdata,
  input  logic        win_ack,
  input  logic        win_error,
  input  logic [63:0] win_rdata,
  output logic        sin_req,
  output logic        sin_write,
  output logic [7:0]  sin_addr,
  output logic [31:0] sin_wdata,
  input  logic        sin_ack,
  input  logic        sin_error,
  input  logic [31:0] sin_rdata,

  input  logic [31:0] cnt_accepted,
  input  logic [31:0] cnt_dropped,
  input  logic [31:0] cnt_framing,
  input  logic [31:0] cnt_output,
  input  logic [9:0]  res_peak_bin,
  input  logic [23:0] res_phase,
  input  logic [23:0] res_slope,
  input  logic [31:0] res_peak_power,
  input  logic        res_dir,
  input  logic        bist_active,
  input  logic        ev_sweep_done,
  input  logic        ev_fit,
  input  logic        ev_drop,
  input  logic        ev_framing
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [9:0]  ADDR_ID            = 10'h000;
  localparam logic [9:0]  ADDR_CTRL          = 10'h001;
  localparam logic [9:0]  ADDR_WINDOW        = 10'h002;
  localparam logic [9:0]  ADDR_UPDATE        = 10'h003;
  localparam logic [9:0]  ADDR_CLEAR         = 10'h004;
  localparam logic [9:0]  ADDR_STATUS        = 10'h005;
  localparam logic [9:0]  ADDR_IRQ_STATUS    = 10'h006;
  localparam logic [9:0]  ADDR_IRQ_ENABLE    = 10'h007;
  localparam logic [9:0]  ADDR_CNT_ACCEPTED  = 10'h008;
  localparam logic [9:0]  ADDR_CNT_DROPPED   = 10'h009;
  localparam logic [9:0]  ADDR_CNT_FRAMING   = 10'h00A;
  localparam logic [9:0]  ADDR_CNT_OUTPUT    = 10'h00B;
  localparam logic [9:0]  ADDR_FIT_PHASE     = 10'h00C;
  localparam logic [9:0]  ADDR_FIT_SLOPE     = 10'h00D;
  localparam logic [9:0]  ADDR_FIT_PEAK      = 10'h00E;
  localparam logic [9:0]  ADDR_FIT_POWER     = 10'h00F;
  localparam logic [9:0]  ADDR_TABLE_ADDR    = 10'h010;
  localparam logic [9:0]  ADDR_TABLE_DATA_LO = 10'h011;
  localparam logic [9:0]  ADDR_TABLE_DATA_HI = 10'h012;
  localparam logic [9:0]  ADDR_TABLE_CMD     = 10'h013;

  localparam logic [31:0] ID_VALUE           = 32'h534A_0100;
  localparam logic [1:0]  RESP_OKAY          = 2'b00;
  localparam logic [1:0]  RESP_SLVERR        = 2'b10;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    for (int i = 0; i < 4; i++) begin
      if (strobe[i]) begin
        old[8*i +: 8] = data[8*i +: 8];
      end
    end
    return old;
  endfunction

  // ==========================================================================
  // Write address and data
  // ==========================================================================
  logic        awready_reg;
  logic        wready_reg;
  logic        aw_held;
  logic        w_held;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        aw_accept;
  logic        w_accept;
  logic        write_execute;
  logic        table_wait;
  logic        table_done;
  logic        table_made;
  logic        table_error;
  logic        b_accept;
  logic        write_open;
  logic        command_blocked;
  logic        clk_ready_seen;

  // The clk reset asserts at any time, so the aclk side sees clk_ready only
  // through its own synchronizer, and every flop here acts on it at one edge.
  sjc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_clk_ready_sync (
    .clk    (aclk),
    .arst_n (arst_n),
    .d      (clk_ready),
    .q      (clk_ready_seen)
  );

  assign s_axil_awready = awready_reg;
  assign s_axil_wready  = wready_reg;

  assign aw_accept     = s_axil_awvalid & s_axil_awready;
  assign w_accept      = s_axil_wvalid & s_axil_wready;
  assign write_execute = aw_held & w_held & ~command_blocked;
  assign b_accept      = s_axil_bvalid & s_axil_bready;

  // A table command waits until the acknowledge of the previous one has fallen.
  assign command_blocked = aw_held & w_held & (write_address == ADDR_TABLE_CMD) & clk_ready_seen & (win_ack | sin_ack);

  always_ff @(posedge aclk) begin
    if (!srst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
    end else begin
      if (aw_accept) begin
        aw_held <= 1'b1;
      end else if (write_execute) begin
        aw_held <= 1'b0;
      end
      if (w_accept) begin
        w_held <= 1'b1;
      end else if (write_execute) begin
        w_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_accept) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (w_accept) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // one write outstanding until its response is taken
  assign write_open = ~s_axil_bvalid | b_accept;

  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n) begin
      awready_reg <= 1'b0;
      wready_reg  <= 1'b0;
    end else if (!srst_n) begin
      awready_reg <= 1'b0;
      wready_reg  <= 1'b0;
    end else begin
      awready_reg <= ~(aw_held | aw_accept) & ~write_execute & ~table_wait & write_open & clk_ready_seen;
      wready_reg  <= ~(w_held | w_accept) & ~write_execute & ~table_wait & write_open & clk_ready_seen;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [31:0] ctrl;
  logic [31:0] window;
  logic [31:0] update;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [8:0]  table_address;
  logic        table_select;
  logic [31:0] table_data_lo;
  logic [31:0] table_data_hi;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic        write_mapped;
  logic        table_command;
  logic        table_write;
  logic [31:0] table_address_merged;

  always_comb begin
    case (write_address)
      ADDR_ID, ADDR_CTRL, ADDR_WINDOW, ADDR_UPDATE, ADDR_CLEAR, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE,
      ADDR_CNT_ACCEPTED, ADDR_CNT_DROPPED, ADDR_CNT_FRAMING, ADDR_CNT_OUTPUT, ADDR_FIT_PHASE, ADDR_FIT_SLOPE,
      ADDR_FIT_PEAK, ADDR_FIT_POWER, ADDR_TABLE_ADDR, ADDR_TABLE_DATA_LO, ADDR_TABLE_DATA_HI,
      ADDR_TABLE_CMD: write_mapped = 1'b1;
      default:        write_mapped = 1'b0;
    endcase
  end

  // Command bits act only in an enabled byte lane. A write command wins over
  // a read command given in the same write.
  assign table_command = write_execute & (write_address == ADDR_TABLE_CMD) & write_strobe[0]
                       & (write_data[0] | write_data[1]);
  assign table_write   = write_data[0];

  assign table_address_merged = merge({15'd0, table_select, 7'd0, table_address}, write_data, write_strobe);

  assign irq_set   = {ev_framing, ev_drop, ev_fit, ev_sweep_done};
  assign irq_clear = (write_execute & (write_address == ADDR_IRQ_STATUS) & write_strobe[0]) ? write_data[3:0] : 4'd0;

  always_ff @(posedge aclk) begin
    if (!srst_n) begin
      ctrl            <= 32'h0000_0006;
      window          <= 32'h0000_0000;
      update          <= 32'h0000_0404;
      irq_status      <= 4'd0;
      irq_enable      <= 4'd0;
      table_address   <= 9'd0;
      table_select    <= 1'b0;
      cfg_clear_pulse <= 2'b00;
      irq             <= 1'b0;
    end else begin
      cfg_clear_pulse <= 2'b00;
      irq_status      <= (irq_status & ~irq_clear) | irq_set;
      irq             <= |(irq_status & irq_enable);

      if (write_execute) begin
        case (write_address)
          ADDR_CTRL:          ctrl <= merge(ctrl, write_data, write_strobe) & 32'h0000_0007;
          ADDR_WINDOW:        window <= merge(window, write_data, write_strobe) & 32'h0000_03FF;
          ADDR_UPDATE:        update <= merge(update, write_data, write_strobe) & 32'h0000_0F0F;
          ADDR_IRQ_ENABLE:    irq_enable <= write_strobe[0] ? write_data[3:0] : irq_enable;
          ADDR_CLEAR:         cfg_clear_pulse <= write_strobe[0] ? write_data[1:0] : 2'b00;
          ADDR_TABLE_ADDR: begin
            table_select  <= table_address_merged[16];
            table_address <= table_address_merged[8:0];
          end
          default:            ;
        endcase
      end

      if (table_made) begin
        table_address <= table_address + 9'd1;
      end
    end
  end

  // Table data registers are also loaded by a completed table read.
  always_ff @(posedge aclk) begin
    if (!srst_n) begin
      table_data_lo <= '0;
      table_data_hi <= '0;
    end else if (write_execute & (write_address == ADDR_TABLE_DATA_LO)) begin
      table_data_lo <= merge(table_data_lo, write_data, write_strobe);
    end else if (write_execute & (write_address == ADDR_TABLE_DATA_HI)) begin
      table_data_hi <= merge(table_data_hi, write_data, write_strobe);
    end else if (table_made & ~win_write & ~table_select) begin
      table_data_lo <= win_rdata[31:0];
      table_data_hi <= win_rdata[63:32];
    end else if (table_made & ~sin_write & table_select) begin
      table_data_lo <= sin_rdata;
    end
  end

  assign cfg_enable        = ctrl[0];
  assign cfg_correct_en    = ctrl[1];
  assign cfg_update_en     = ctrl[2];
  assign cfg_window_start  = window[9:0];
  assign cfg_update_shift  = update[3:0];
  assign cfg_fit_threshold = update[11:8];

  // ==========================================================================
  // Table requests
  // ==========================================================================
  logic table_ack;
  logic table_refused;
  logic table_start;

  // A clk reset ends a table access with SLVERR, and so does an access that
  // the clk side gave up for want of a free cycle. The error bit is read
  // only together with its acknowledge.
  assign table_ack     = table_select ? sin_ack : win_ack;
  assign table_refused = table_select ? sin_error : win_error;
  assign table_start   = table_command & clk_ready_seen;
  assign table_done    = table_wait & table_ack & clk_ready_seen;
  assign table_made    = table_done & ~table_refused;
  assign table_error   = (table_wait | table_command) & ~clk_ready_seen;

  always_ff @(posedge aclk) begin
    if (!srst_n) begin
      table_wait <= 1'b0;
      win_req    <= 1'b0;
      sin_req    <= 1'b0;
    end else if (table_start) begin
      table_wait <= 1'b1;
      win_req    <= ~table_select;
      sin_req    <= table_select;
    end else if (table_done | table_error) begin
      table_wait <= 1'b0;
      win_req    <= 1'b0;
      sin_req    <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (table_start) begin
      win_write <= table_write;
      win_addr  <= table_address;
      win_wdata <= {table_data_hi, table_data_lo};
      sin_write <= table_write;
      sin_addr  <= table_address[7:0];
      sin_wdata <= table_data_lo;
    end
  end

  // ==========================================================================
  // Write response
  // ==========================================================================
  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n) begin
      s_axil_bvalid <= 1'b0;
    end else if (!srst_n) begin
      s_axil_bvalid <= 1'b0;
    end else if ((write_execute & ~table_command) | table_done | table_error) begin
      s_axil_bvalid <= 1'b1;
    end else if (b_accept) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (!srst_n) begin
      s_axil_bresp <= RESP_OKAY;
    end else if (write_execute & ~table_command) begin
      s_axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (table_done) begin
      s_axil_bresp <= table_refused ? RESP_SLVERR : RESP_OKAY;
    end else if (table_error) begin
      s_axil_bresp <= RESP_SLVERR;
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================
  logic        arready_reg;
  logic        ar_held;
  logic [9:0]  read_address;
  logic        ar_accept;
  logic        read_execute;
  logic        r_accept;
  logic [31:0] read_value;
  logic        read_mapped;

  assign s_axil_arready = arready_reg;
  assign ar_accept      = s_axil_arvalid & s_axil_arready;
  assign r_accept       = s_axil_rvalid & s_axil_rready;

  // A read waits for a write that executes in the same cycle and for a table
  // command in flight, so it returns the state after that write.
  assign read_execute = ar_held & ~write_execute & ~table_wait & (~s_axil_rvalid | r_accept);

  always_ff @(posedge aclk) begin
    if (!srst_n) begin
      ar_held <= 1'b0;
    end else if (ar_accept) begin
      ar_held <= 1'b1;
    end else if (read_execute) begin
      ar_held <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (ar_accept) begin
      read_address <= s_axil_araddr[11:2];
    end
  end

  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n) begin
      arready_reg <= 1'b0;
    end else if (!srst_n) begin
      arready_reg <= 1'b0;
    end else begin
      arready_reg <= ~(ar_held | ar_accept) & (~s_axil_rvalid | r_accept) & clk_ready_seen;
    end
  end

  always_comb begin
    read_mapped = 1'b1;
    case (read_address)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CTRL:          read_value = ctrl;
      ADDR_WINDOW:        read_value = window;
      ADDR_UPDATE:        read_value = update;
      ADDR_CLEAR:         read_value = 32'd0;
      ADDR_STATUS:        read_value = {30'd0, bist_active, clk_ready_seen};
      ADDR_IRQ_STATUS:    read_value = {28'd0, irq_status};
      ADDR_IRQ_ENABLE:    read_value = {28'd0, irq_enable};
      ADDR_CNT_ACCEPTED:  read_value = cnt_accepted;
      ADDR_CNT_DROPPED:   read_value = cnt_dropped;
      ADDR_CNT_FRAMING:   read_value = cnt_framing;
      ADDR_CNT_OUTPUT:    read_value = cnt_output;
      ADDR_FIT_PHASE:     read_value = {8'd0, res_phase};
      ADDR_FIT_SLOPE:     read_value = {8'd0, res_slope};
      ADDR_FIT_PEAK:      read_value = {15'd0, res_dir, 6'd0, res_peak_bin};
      ADDR_FIT_POWER:     read_value = res_peak_power;
      ADDR_TABLE_ADDR:    read_value = {15'd0, table_select, 7'd0, table_address};
      ADDR_TABLE_DATA_LO: read_value = table_data_lo;
      ADDR_TABLE_DATA_HI: read_value = table_data_hi;
      ADDR_TABLE_CMD:     read_value = 32'd0;
      default: begin
        read_value  = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (!srst_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_execute) begin
      s_axil_rvalid <= 1'b1;
    end else if (r_accept) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (!srst_n) begin
      s_axil_rdata <= '0;
      s_axil_rresp <= RESP_OKAY;
    end else if (read_execute) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
