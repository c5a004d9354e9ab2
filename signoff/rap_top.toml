include = ["signoff/rap_top.limits.toml", "flow/top/power_sources.toml"]
design = "design.json"
# The top's routing check reruns the router's rule check on a strip in smaller tiles, and that has
# run for hours at this size: every tool's time-out is doubled.
patience = 2

# STATIC IR DROP
# The chiplet's bumps feed the grid: flow/top/power_sources.toml holds their feed points on M9, which
# the grid stage writes and checks. The drop is analysed at SS, as the specification's power budget says.
power.corner = "SS"

[files]
synth = "build/top/synth/rap_top.v"
def = "build/top/6_final.def"
gds = "build/top/rap_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rap_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rap_top_shift.sdc"]

# CLOCKS IN THE OTHER MODE
# Every clock pin carries its clock in both modes, and the root muxes stop the one not selected. The
# specification's values hold for them too.
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_px"
modes = ["shift"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_d2d"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
# While scan_en is 0 the chain ends are ordinary flop pins, held to the mesh stops' 445 ps.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Shift mode times every data pin against a fifth of the scan period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# MACROS
[[macro]]
name = "rap_port"
lef = "build/port/final/rap_port.lef"
gds = "build/port/rap_port.gds"
lib = { SS = "build/port/final/rap_port_SS.lib", TT = "build/port/final/rap_port_TT.lib", FF = "build/port/final/rap_port_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, at both levels; each partition's scan inputs are rewired to the end of a top chain, read only while scan_en is 1, and held at 0 for the comparison"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches of the scan chains, one wherever a chain passes from one clock tree to another and one before each partition's scan input; each is transparent while its launching clock is low and feeds only a scan input"

# RESERVED BITS OF THE REMOTE LINK
[[allow]]
what = "constant_output"
names = ["rmt_req_data[51]", "rmt_req_data[52]", "rmt_req_data[53]", "rmt_req_data[54]", "rmt_req_data[55]",
    "rmt_req_data[56]", "rmt_req_data[57]", "rmt_req_data[58]", "rmt_req_data[59]", "rmt_req_data[60]",
    "rmt_req_data[61]", "rmt_req_data[62]", "rmt_req_data[63]", "rmt_req_data[64]", "rmt_req_data[65]",
    "rmt_req_data[66]", "rmt_req_data[67]", "rmt_req_data[68]", "rmt_req_data[69]", "rmt_req_data[70]",
    "rmt_req_data[71]", "rmt_req_data[72]", "rmt_req_data[73]", "rmt_req_data[74]", "rmt_req_data[75]",
    "rmt_req_data[76]", "rmt_req_data[77]", "rmt_req_data[78]", "rmt_req_data[79]", "rmt_req_data[80]",
    "rmt_req_data[81]", "rmt_req_data[82]", "rmt_req_data[83]", "rmt_req_data[84]", "rmt_req_data[85]",
    "rmt_req_data[86]", "rmt_req_data[87]", "rmt_req_data[88]", "rmt_req_data[89]", "rmt_req_data[90]",
    "rmt_req_data[91]", "rmt_req_data[92]", "rmt_req_data[93]", "rmt_req_data[94]", "rmt_req_data[95]"]
reason = "reserved bits 95:51 of the remote request message, driven 0 as the interface specifies"

[[allow]]
what = "unread_input"
names = ["rmt_inv_data[56]", "rmt_inv_data[57]", "rmt_inv_data[58]", "rmt_inv_data[59]", "rmt_inv_data[60]",
    "rmt_inv_data[61]", "rmt_inv_data[62]", "rmt_inv_data[63]", "rmt_rsp_data[271]"]
reason = "reserved bits of the invalidation (63:56) and response (271) messages, which the interface says are ignored"

# CROSSINGS
# The remote unit's list, the top ring node and the partitions' ring_wake. Every synchronizer of the
# remote unit is cleared by the reset levels that the other side's reset leaves in its own domain.
# The ring reset leaves the top's synchronizer on clk_ring. In each partition it clears the ring node
# and reaches the px side only through the ring node's own reset synchronizer, which the partition's
# configuration lists.
[[crossing]]
scheme = "other"
from = ["u_ring_reset_sync.stage2"]
to = ["u_port*.rst_ring_n"]
modes = ["func"]
reason = "synchronized ring reset into the partitions, synchronized again inside each before it reaches clk_px"

[[crossing]]
scheme = "reset"
from = ["rst_px_n", "rst_d2d_n", "rst_ring_n", "u_px_reset_sync.stage2", "u_ring_reset_sync.stage2",
    "u_top_regs.u_node.u_px_reset_to_ring.stage2"]
modes = ["func"]
reason = "reset pins and the synchronized resets assert asynchronously into the reset synchronizers of their own and the other domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_remote.u_issue.u_write_pointer.gray", "u_remote.u_issue.u_read_pointer.gray",
    "u_remote.u_return.u_header_pointer.gray", "u_remote.u_return.u_complete_pointer.gray",
    "u_remote.u_return.u_consumed_pointer.gray", "u_remote.u_invalidation.u_push_pointer.gray",
    "u_remote.u_invalidation.u_release_pointer.gray", "u_remote.u_reset.drained"]
gated_by = ["u_remote.u_reset.u_d2d_reset_level.sync_out", "u_remote.u_reset.u_px_reset_level.sync_out",
    "u_remote.u_reset.d2d_reset_early", "u_remote.u_reset.px_reset_early"]
reason = "Gray pointers of the request, return and invalidation crossings and the drained level, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_remote.u_return.header_array", "u_remote.u_invalidation.entry_array"]
reason = "return headers and invalidation entries held in flops, captured only after their pointer has been synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.u_node.request_q", "u_top_regs.u_node.acknowledge_q"]
gated_by = ["u_top_regs.u_node.ring_hold_q", "u_top_regs.u_node.px_hold_q"]
reason = "request and acknowledge toggles of the top ring node's handshake"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.u_node.write_q", "u_top_regs.u_node.address_q", "u_top_regs.u_node.write_data_q",
    "u_top_regs.u_node.read_data_q"]
reason = "request fields and read data held still until the toggle that follows them has been synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_port*.ring_wake"]
reason = "each partition's ring_wake level, synchronized into clk_px in the clock control"

# SCAN LINKS
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_port*.scan_in*"]
modes = ["func"]
reason = "lockup latches at the end of a top chain feed a partition's scan input, which is read only while scan_en is 1"

[[crossing]]
scheme = "other"
from = ["u_port*.scan_out*"]
to = ["scan_out*"]
modes = ["func"]
reason = "chain ends of the partitions, used only in mode shift"

# LOOKUP RATE
# The lookup's one request per cycle, held for a one-bank stream over eight sets as the plan's eight
# set images gave it. With four images a bank pair the RTL falls short, which signoff/pending lists.
[[goal]]
figure = "bench_burst_eight_sets_rate"   # FIGURE burst_eight_sets_rate of the burst run
min = 0.99

# The same rate for new lines in random banks and sets, draw by draw. A run of new lines in one bank
# can fill its pair's images and hold L0, so some draws take more than 255 cycles, which
# signoff/pending lists.
[[goal]]
figure = "bench_burst_random_banks_missed"   # FIGURE burst_random_banks_missed of the burst run
max = 0

# GATES IN IDLE
# The main bench may not reach inside the design, and the mutants' flattened copy of it has no clock
# control module to bind to, though it keeps the gate cells with their instance names. This bench
# adds the idle check of the regional clock gates, bound into the gate cell, so a gate held open fails
# a run here.
[[extra_bench]]
top = "rap_tb"
files = ["tb/rap_tb_pkg.sv", "tb/rap_mesh_stop.sv", "tb/rap_remote_home.sv", "tb/rap_ring_ctrl.sv",
    "tb/rap_ref_model.sv", "tb/rap_tb.sv", "tb/rap_gate_cells.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=idle_wake +seed=1 +gate_cells"]
