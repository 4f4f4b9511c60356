# The implementation's part of every sign-off configuration: signoff/zcmp.toml and signoff/zcmp_eco.toml
# of the 1.0 GHz grade, and signoff/zcmp_fast.toml of the 1.1 GHz grade.

# s_axil_aclk is the parent's in-phase divide-by-two of clk.
related_clocks = [["clk", "s_axil_aclk"]]

# The modes, which carry the grade's core clock period, are in signoff/zcmp_modes.toml (1.0 GHz)
# and signoff/zcmp_fast_modes.toml (1.1 GHz).

# SCAN PORTS IN FUNCTIONAL MODE
# The specification budgets the scan ports in shift mode only. In functional mode scan_en holds
# every scan flop on its data input, and scan_in gets half the core period so that it is timed.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

# UNUSED PORT BITS
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "the AXI4-Lite slave answers every transfer with OKAY, as the interface specification gives"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
         "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
         "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]",
         "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]",
         "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]",
         "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]",
         "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "addresses are word aligned with bits [1:0] ignored, and the only writable bits are CONTROL[0] and COUNTER_CLEAR[4:0], so the register file reads wdata[4:0] and wstrb[0] alone"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the reset synchronizers for its scan twin and stitches eight chains after the first placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through the two-stage zcmp_reset_sync of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "test_mode hands both resets to the tester past the synchronizers, and the tester drives them as inputs timed to 4.0 ns"
