# ============================================================================
# sjc_tdo_enable.toml : sign-off of the release 1.1 ECO
# ============================================================================
include = ["signoff/sjc.limits.toml", "signoff/sjc.bumps.toml"]
design  = "build/eco/tdo_enable/src/design.json"
name    = "sjc_tdo_enable"

# aclk is divided synchronously from the source of clk, rising edges aligned
related_clocks = [["clk", "aclk"]]

[vars]
eco = "build/eco/tdo_enable"

# The patched RTL's synthesis is the reference, and the layout is the ECO's.
[files]
synth = "$eco/1_synth/sjc.v"
def   = "$eco/final/sjc.def"
gds   = "$eco/final/sjc.gds"

# ============================================================================
# Frozen layout
# ============================================================================
[frozen]
start  = "build/flow/8_detail/sjc.def"
keep   = ["outline", "pins", "pin_order", "placement", "clock_tree"]
# The pin order compares each start pin's neighbour on its edge, and names the
# pin whose neighbour changed as the failure prints it: test_mode, whose
# neighbour on the south edge is now tdo_en. Its shape stays under "pins"
# (which allows the one change tdo_en), and make eco-pins checks that every
# start pin keeps its shape, place and order among the start pins.
except = ["u_tap.tdo_en*", "tdo_en", "test_mode"]
reason = "the ECO adds the tdo_en flop, a new sink of the falling-edge tck net that clocks the tdo flop, and the tdo_en pin between tdo and test_mode, which makes tdo_en the south-edge neighbour of test_mode in the pin order; test_mode itself keeps its shape and place"

# The ECO's own bounds, derived in the ECO plan. Fill cells are not counted.
# The flop, its scan multiplexer, four decode and output gates, the port buffer.
[[goal]]
figure = "cells_added"
max    = 8

# No cell is taken out; fill under the new cells does not count.
[[goal]]
figure = "cells_removed"
max    = 0

# No start cell moves.
[[goal]]
figure = "cells_moved"
max    = 0

# Eight new nets and nine existing nets that gain or lose a pin.
[[goal]]
figure = "nets_rerouted"
max    = 17

# ============================================================================
# RTL comparison
# ============================================================================
# The comparison of this configuration reads the corrector split stage's
# two-dimensional part registers as one vector for each lane (first_part[l]
# bit 76), while the netlist keeps one register for each part
# (first_part[l][2] bit 24), so 448 of them find no partner and the products
# that they feed are left to the random runs. Equivalence checking proves the
# ECO netlist equal to the patched RTL's synthesis, and that equal to the
# patched RTL.
[[retimed]]
registers = ["u_corrector.u_split.first_part", "u_corrector.u_split.second_part", "u_corrector.u_split.third_part"]
reason    = "the RTL reading names these part registers as one vector for each lane, and the netlist as one register for each part; make eco-equiv and make eco-equiv-synth prove the registers through the synthesized netlist"

# ============================================================================
# Further top-level runs
# ============================================================================
[[extra_bench]]
top       = "sjc_tb"
files     = ["rtl/models/fakeram7_256x32.v", "rtl/models/fakeram_256x64.v", "rtl/models/fakeregfile_128x64.v",
             "rtl/models/fakeregfile_32x46.v", "rtl/models/fakeregfile_64x64.v", "tests/models/ICGx1_ASAP7_75t_R.v",
             "build/eco/tdo_enable/src/tb/sjc_tb.sv"]
inc       = ["build/eco/tdo_enable/src/tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=limits"]

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["build/eco/tdo_enable/src/constraints/sjc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/tdo_enable/src/constraints/sjc_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["build/eco/tdo_enable/src/constraints/sjc_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["build/eco/tdo_enable/src/constraints/sjc_bist.sdc"]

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
scheme = "other"
from   = ["aresetn", "rst_n"]
reason = "each reset asserts asynchronously on its domain's synchronizer and on the port handshake flops (AXI4-Lite readies clear on either reset); those flops are released while their data input is held low by the synchronized domain reset"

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
# tdo_en tied low in the routed ECO netlist: the netlist BIST run through the
# TAP must see it low in the shift states. The netlist Makefile is called
# directly, so that no ECO stage is rebuilt in the copy.
[[fault]]
name    = "eco_tdo_en_low"
build   = "python3 tests/faults/plant.py tie-output build/eco/tdo_enable/2_eco/sjc.v --port tdo_en"
command = "make -f build/eco/tdo_enable/src/tests/netlist/Makefile HERE=build/eco/tdo_enable/src/tests/netlist NETLIST=build/eco/tdo_enable/2_eco/sjc.v CHAIN_TABLE=build/eco/tdo_enable/chains.tsv BUILD=build/eco/tdo_enable/netsim bist"
says    = "BIST FAIL tdo_en wrong"
needs   = ["build/eco/tdo_enable/2_eco/sjc.v"]
release = true

