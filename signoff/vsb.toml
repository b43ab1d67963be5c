include = "signoff/vsb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/vsb.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vsb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsb_shift.sdc"]

# Ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and reaches only the two-flop reset synchronizer of its own domain"

# Ring node handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge"]
reason = "request and acknowledge levels of the ring node's four-phase handshake, each through a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.*stage2"]
reason = "the core domain's synchronized reset, seen by the ring node so that it answers with an error while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_write", "u_ring.held_addr", "u_ring.held_wdata"]
gated_by = ["u_ring.u_request_sync.sync_stage2"]
reason = "request words held stable by the ring node until the acknowledge returns, taken by the core only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.answer_rdata", "u_ring.answer_error"]
gated_by = ["u_ring.u_acknowledge_sync.sync_stage2", "u_ring.u_core_reset_sync.sync_stage2"]
reason = "answer words written with the acknowledge and held until the request falls, taken by the ring node only once the synchronized acknowledge has risen"

# Line offsets
[[allow]]
what = "unread_input"
names = ["st_addr[0]", "st_addr[1]", "st_addr[2]", "st_addr[3]", "st_addr[4]", "st_addr[5]", "ld_addr[0]", "ld_addr[1]", "ld_addr[2]", "ld_addr[3]", "ld_addr[4]", "ld_addr[5]", "sn_addr[0]", "sn_addr[1]", "sn_addr[2]", "sn_addr[3]", "sn_addr[4]", "sn_addr[5]"]
reason = "byte offset within a 64-byte line: the store, load and snoop ports carry byte addresses, and the interface specification ignores bits 5 to 0"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement, and the RTL ties the scan outputs low"

# Power
[power]
mode = "func"
# Supply sources: give the grid's real feed points here once the power grid is built, as
# sources.VDD = [["M9", X, Y], ...] and sources.VSS = [["M9", X, Y], ...] in um on the top straps.
# Until then the nets are fed over their block pins.
