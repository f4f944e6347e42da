// ============================================================================
// tap_driver.svh : TAP scan tasks for testbenches
// ============================================================================
// The including module declares tck, tms, tdi (driven here), tdo and the
// half period TCK_HALF. TMS and TDI change while tck is low, and TDO is
// sampled just before the rising edge.

// one tck cycle
task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
  tms = tms_value;
  tdi = tdi_value;
  #(TCK_HALF);
  tdo_value = tdo;
  tck = 1'b1;
  #(TCK_HALF);
  tck = 1'b0;
endtask

// state moves with TDI low, TDO ignored
task automatic tap_move(input int count, input logic tms_value);
  logic ignored;
  repeat (count) begin
    tap_clock(tms_value, 1'b0, ignored);
  end
endtask

// five cycles with TMS high, then Run-Test/Idle
task automatic tap_reset();
  tap_move(5, 1'b1);
  tap_move(1, 1'b0);
endtask

// from Run-Test/Idle back to Run-Test/Idle, returning the captured bits
task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
  tap_move(2, 1'b1);
  tap_move(2, 1'b0);

  for (int i = 0; i < 4; i++) begin
    tap_clock(i == 3, instruction[i], captured[i]);
  end

  tap_move(1, 1'b1);
  tap_move(1, 1'b0);
endtask

// from Run-Test/Idle back to Run-Test/Idle, least significant bit first
task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
  data_out = '0;
  tap_move(1, 1'b1);
  tap_move(2, 1'b0);

  for (int i = 0; i < length; i++) begin
    tap_clock(i == length - 1, data_in[i], data_out[i]);
  end

  tap_move(1, 1'b1);
  tap_move(1, 1'b0);
endtask
