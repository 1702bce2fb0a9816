# Reedmace-XBAR sign-off configuration

include = ["signoff/reedmace_xbar.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/8_final.odb"
gds = "build/flow/results/8_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# VOQ memories, with the project's own model (the shipped one has other ports)
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# coverage
[[coverage.exclude]]
module = "sync_reset"
text = ["assign rst_n = scan_mode ? rst_pin_n : sync_n;"]
reason = "the pin bypass acts only in shift mode, where no port shows the reset path; the scan shift simulation drives it"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_out is gated by scan_mode in functional mode"

# drivers of the clock and reset pins, which the specification's port entries leave out
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# every port in shift mode, on scan_clk; the test budgets are the project's own
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# structure
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "HASH_SEL and INIT_CREDITS hold no bits there, so those write data bits and their strobes have nothing to write"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_ingress.commit_gray", "g_link[*].u_ingress.error_flags", "g_link[*].u_ingress.hold_ack", "g_link[*].u_ingress.lnk_reset", "g_link[*].u_read.flush_done", "g_link[*].u_read.read_gray", "g_link[*].u_read.read_pointer", "u_core_reset.rst", "u_ctl_regs.hash_toggle"]
reason = "Gray-coded commit counts and read pointers, level handshakes of the link and core resets, sticky error levels and the HASH_SEL toggle, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ctl_n"]
to = ["u_ctl_regs.u_sync_reset.meta_n", "u_ctl_regs.u_sync_reset.sync_n"]
modes = ["func"]
reason = "an outside reset pin, asserted at once and released through the synchronizer on clk_ctl"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.u_sync_reset.meta_n", "u_core_reset.u_sync_reset.sync_n"]
modes = ["func"]
reason = "an outside reset pin, asserted at once and released through the synchronizer on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_lnk*_n"]
to = ["g_link[*].u_ingress.u_reset_sync.meta_n", "g_link[*].u_ingress.u_reset_sync.sync_n"]
modes = ["func"]
reason = "outside reset pins, each asserted at once and released through the synchronizer on its link clock"

[[crossing]]
scheme = "qualified"
from = ["g_link[*].u_ingress.head_len"]
to = ["u_allocator.head_length"]
reason = "a head-length entry is written before its packet's commit count crosses, and the allocator reads it only behind the synchronized count"

[[crossing]]
scheme = "qualified"
from = ["g_link[*].u_ingress.commit_slot"]
to = ["g_link[*].u_read.flush_done", "g_link[*].u_read.read_gray", "g_link[*].u_read.read_pointer"]
reason = "committed slot pointers hold still while the link is in reset, and the core reads them only during the flush that the synchronized link reset starts"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_regs.field_a", "u_ctl_regs.field_b"]
to = ["g_link[*].u_ingress.hash_sample", "g_link[*].u_ingress.hash_field_a", "g_link[*].u_ingress.hash_field_b"]
reason = "HASH_SEL is stable before its toggle is launched, and no write is accepted for three clk_ctl cycles after a change, so the field holds still while each link loads its copy on the synchronized toggle; in reset a link also samples HASH_SEL each cycle, and that sample reaches the copy six link cycles after the last one, with no credit returned before, by when the toggle of any change that the sample caught in flight has reloaded both"

# Release goals since 1.3, each against release 1.2 (run r20)
# The spares may take up to 2% of 1.2's cell area, the setup slack keeps the
# headroom that a metal-only fix will need, and no hold slack may fall below
# release 1.1's. The area without the spares, the hold-buffer count and the
# clk_core insertion are held by the project's own checks.
[[goal]]
figure = "cell_area_um2"
max = 13050.0

[[goal]]
figure = "power_mw"
max = 145.5

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.004894

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.004894

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.007209
