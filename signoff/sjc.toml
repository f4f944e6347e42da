# ============================================================================
# sjc.toml : sign-off configuration of the sjc block
# ============================================================================
include = ["signoff/sjc.limits.toml", "signoff/sjc.bumps.toml"]
design  = "design.json"

# aclk is divided synchronously from the source of clk, rising edges aligned
related_clocks = [["clk", "aclk"]]

# The block is large (about 170,000 cells): every sign-off tool gets three
# times its default time-out. In a whole run the RTL comparison shares the
# machine with the other checks and reads the RTL far slower than alone.
patience = 3

# the flow's folder; another run can be judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth/sjc.v"
def   = "$flow/final/sjc.def"
gds   = "$flow/final/sjc.gds"

# ============================================================================
# Further top-level runs
# ============================================================================
# The main bench holds the most runs that the sign-off takes, so the run of
# table accesses at their wait limits stands here. It counts for coverage
# and mutants, and make -f tb/Makefile sim runs it with the others.
[[extra_bench]]
top       = "sjc_tb"
files     = ["rtl/models/fakeram7_256x32.v", "rtl/models/fakeram_256x64.v", "rtl/models/fakeregfile_128x64.v",
             "rtl/models/fakeregfile_32x46.v", "rtl/models/fakeregfile_64x64.v", "tests/models/ICGx1_ASAP7_75t_R.v",
             "tb/sjc_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=limits"]

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/sjc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sjc_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sjc_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/sjc_bist.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the layout flow, and the test enable of inferred clock gates is tied to test_mode there"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between the clk, aclk and tck trees on the scan chains"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset of an AXI4-Lite address is ignored"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done", "u_tap.bist_start"]
reason = "BIST start level from tck into clk and done from clk into tck, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.cycles", "u_mbist.g_ram[*].u_macro.fail", "u_mbist.g_rf[*].g_macro.u_macro.fail"]
to     = ["u_tap.status_shift"]
reason = "BIST results are stable once done is set, and the TAP captures them only after its synchronized copy of done"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 TRST: the TAP state, instruction, start level and done synchronizer clear asynchronously so that the TAP resets with tck stopped; at release tck is idle in Test-Logic-Reset"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
to     = ["u_clk_reset.u_sync.*", "u_clk_reset.distribution_reg", "u_clk_reset.srst_n_reg",
          "u_aclk_reset.u_sync.*", "u_aclk_reset.distribution_reg", "u_aclk_reset.srst_n_reg"]
stages = 4
reason = "each reset asserts asynchronously on the release chain of its own domain, a two-stage synchronizer and two distribution stages"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
to     = ["u_mbist.u_start_sync.*", "u_regs.u_clk_ready_sync.*"]
stages = 2
reason = "each reset clears the two-stage synchronizers of its own domain, the BIST start level on clk and clk_ready on aclk"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["clk_ready", "u_corrector.u_output.m_axis_tvalid", "u_mbist.bist_active"]
reason = "rst_n clears the output handshake flop, the BIST select and clk_ready of its own domain at once; each is released while its data input is held low by the synchronized clk reset, and the aclk side sees clk_ready only through its own synchronizer"

[[crossing]]
scheme = "other"
from   = ["aresetn"]
to     = ["u_regs.awready_reg", "u_regs.wready_reg", "u_regs.arready_reg", "u_regs.s_axil_bvalid", "u_regs.s_axil_rvalid"]
reason = "aresetn clears the AXI4-Lite ready and valid flops of its own domain at once; they are released while their data input is held low by the synchronized aclk reset"

# ============================================================================
# Power
# ============================================================================
# The workload's window leaves out the table loading at the start of the run.
[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# ============================================================================
# Faults
# ============================================================================
# Each fault damages one built file or patches the RTL in the copy, whose
# build is reached by relative paths. The build is far over 3 GB, so every
# large file that a check reads is listed under needs.
[[fault]]
name    = "chain_scan_enable"
build   = "python3 tests/faults/plant.py scan-enable build/flow/8_detail/sjc.v build/flow/6_cts/chains.tsv --chain 5 --position 1000"
command = "make -f tests/netlist/Makefile chains"
says    = "SHIFT FAIL 1 of 16 chains"
needs   = ["build/flow/8_detail/sjc.v", "build/flow/6_cts/chains.tsv"]
release = true

[[fault]]
name    = "bist_write_bit"
build   = "python3 tests/faults/plant.py write-data build/flow/8_detail/sjc.v --macro u_swb_2 --bit 5"
command = "make -f tests/netlist/Makefile bist"
says    = "BIST FAIL macro 4 (u_swb_2) fail bit 1"
needs   = ["build/flow/8_detail/sjc.v"]
release = true

[[fault]]
name    = "netlist_aresetn_open"
build   = "python3 tests/faults/plant.py open-input build/flow/8_detail/sjc.v --port aresetn"
command = "make -f tests/netlist/Makefile xcheck"
says    = "s_axil_awready unknown"
needs   = ["build/flow/8_detail/sjc.v"]
release = true

[[fault]]
patch   = "tests/faults/stream_sideband_reset.patch"
command = "make -f tests/xcheck/Makefile"
says    = "m_axis_tlast unknown"
release = true

[[fault]]
patch   = "tests/faults/late_fit.patch"
command = "make latency"
says    = "sweep 0: latency"
release = true

# make -o keeps the routed stage from being rebuilt. Its stamp would change
# in the copy, which lacks the inputs of detailed routing.
[[fault]]
name    = "scan_link_spurs"
build   = "python3 tests/faults/plant.py scan-spur build/flow/8_detail/sjc.def --length-um 1"
command = "make scan-wire -o build/flow/8_detail/sjc.odb"
says    = "scan wire is"
needs   = ["build/flow/8_detail/sjc.def"]
release = true

[[fault]]
name    = "floorplan_cell_area"
build   = "python3 tests/faults/plant.py plan-area build/flow/2_floorplan/plan.tcl --scale 0.9"
command = "make targets CHECK_JOBS=2"
says    = "FAIL utilization: synthesized cells and macros"
needs   = ["build/flow/final/sjc.def", "build/flow/8_detail/sjc.spef", "build/flow/8_detail/sjc.v"]
release = true

# tdo_en tied low in the routed netlist: the netlist BIST run through the TAP
# must see it low in the shift states.
[[fault]]
name    = "netlist_tdo_en_low"
build   = "python3 tests/faults/plant.py tie-output build/flow/8_detail/sjc.v --port tdo_en"
command = "make -f tests/netlist/Makefile bist"
says    = "BIST FAIL tdo_en wrong"
needs   = ["build/flow/8_detail/sjc.v"]
release = true
