include = "signoff/rap_port.limits.toml"
design = "designs/rap_port.json"

[files]
synth = "build/synth/rap_port/rap_port.v"
def = "build/port/7_final.def"
gds = "build/port/rap_port.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rap_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rap_port_shift.sdc"]

# PORT BUDGETS
# The specification's partition budgets, derived from the top's 445 ps at the mesh stops, the
# south channel and the wires across the row.
[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["arb_*", "bc_*", "busy"]
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

# The px reset and the chain ends come over the same wires from the top's center as the broadcast.
[[timing.port]]
name = ["rst_px_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["ring_*", "rst_ring_n"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Shift mode times every pin against a fifth of the scan period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
# The bench holds the whole top, so its memories need their models here too.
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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into two chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the DLLx1 lockup latch where scan chain 1 passes from the clk_px tree to the clk_ring tree; it is transparent while clk_px is low and feeds only a scan input"

[[allow]]
what = "unread_input"
names = ["bc_data[521]", "bc_data[522]", "bc_data[523]", "bc_data[524]", "bc_data[525]", "bc_data[526]",
    "bc_data[527]", "mesh_req_data[0]", "mesh_req_data[1]", "mesh_req_data[2]", "mesh_req_data[3]",
    "mesh_req_data[4]", "mesh_req_data[5]", "mesh_req_data[58]", "mesh_req_data[59]", "mesh_req_data[60]",
    "mesh_req_data[61]", "mesh_req_data[62]", "mesh_req_data[63]", "mesh_req_data[64]", "mesh_req_data[65]",
    "mesh_req_data[66]", "mesh_req_data[67]", "mesh_req_data[68]", "mesh_req_data[69]", "mesh_req_data[70]",
    "mesh_req_data[71]", "mesh_req_data[72]", "mesh_req_data[73]", "mesh_req_data[74]", "mesh_req_data[75]",
    "mesh_req_data[76]", "mesh_req_data[77]", "mesh_req_data[78]", "mesh_req_data[79]", "mesh_req_data[80]",
    "mesh_req_data[81]", "mesh_req_data[82]", "mesh_req_data[83]", "mesh_req_data[84]", "mesh_req_data[85]",
    "mesh_req_data[86]", "mesh_req_data[87]", "mesh_req_data[88]", "mesh_req_data[89]", "mesh_req_data[90]",
    "mesh_req_data[91]", "mesh_req_data[92]", "mesh_req_data[93]", "mesh_req_data[94]", "mesh_req_data[95]"]
reason = "reserved and ignored fields of the interface: broadcast bits 527 to 521, request address bits 5 to 0 (within the line) and request bits 95 to 58; the partition stores and reads only the fields it uses"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_ring_n", "rst_px", "u_ring_node.u_px_reset_to_ring.*"]
to = ["u_ring_node.u_ring_reset_to_px.*", "u_ring_node.u_px_reset_to_ring.*", "u_ring_node.u_px_reset_echo.*"]
modes = ["func"]
reason = "each side's reset asserts the other side's reset synchronizer, whose output is sampled once more"

# The top releases rst_ring_n on clk_ring, so at the ring registers it is a synchronous reset; only its
# path into the px reset synchronizer crosses clocks.
[[crossing]]
scheme = "other"
from = ["rst_ring_n"]
modes = ["func"]
reason = "released by the top's reset synchronizer on clk_ring and timed against clk_ring at this pin"

# The last flop of scan chain 1 is a ring register, which the stitch by location picks. Its value
# reaches scan_out only while scan_en shifts the chain, and in mode func the pin carries no data.
[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out*"]
modes = ["func"]
reason = "scan chain output, used only in mode shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q", "u_ring_node.acknowledge_q"]
gated_by = ["u_ring_node.ring_hold_q", "u_ring_node.px_hold_q"]
reason = "request and acknowledge toggles of the ring node's handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write_q", "u_ring_node.address_q", "u_ring_node.write_data_q", "u_ring_node.read_data_q"]
reason = "request fields and read data held still until the toggle that follows them has been synchronized"
