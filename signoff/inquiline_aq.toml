include = "signoff/inquiline_aq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/inquiline_aq/1_synth.v"
odb = "build/inquiline_aq/6_eco.odb"
gds = "build/inquiline_aq/6_eco.gds"

# RELEASED VIEWS
# Every clean rebuild must equal the views committed for release 1.3.2
# (Liberty figures within the command's tolerance).
[[rebuilt]]
committed = "views/1.3.2/base/inquiline_aq.v"
built = "build/inquiline_aq/views/inquiline_aq.v"

[[rebuilt]]
committed = "views/1.3.2/base/inquiline_aq.lef"
built = "build/inquiline_aq/views/inquiline_aq.lef"

[[rebuilt]]
committed = "views/1.3.2/base/inquiline_aq_*.lib"
built = "build/inquiline_aq/views/inquiline_aq_*.lib"

[[rebuilt]]
committed = "views/1.3.2/base/inquiline_aq_*.sdc"
built = "build/inquiline_aq/views/inquiline_aq_*.sdc"

[[rebuilt]]
committed = "views/1.3.2/base/inquiline_aq_spares.txt"
built = "build/inquiline_aq/views/inquiline_aq_spares.txt"

[[rebuilt]]
committed = "views/1.3.2/base/inquiline_aq_placement.txt"
built = "build/inquiline_aq/views/inquiline_aq_placement.txt"

[[rebuilt]]
committed = "views/1.3.2/base/inquiline_aq_layers.txt"
built = "build/inquiline_aq/views/inquiline_aq_layers.txt"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

# RECIPROCAL BENCH
# The released bench and its cases stay as they are. This bench of the same top
# programs reciprocals with bit 31 set below the mean's saturation.
[[extra_bench]]
top = "aq_reciprocal_tb"
files = ["tests/reciprocal/aq_reciprocal_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset pin reaches only the first stage of its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset pin reaches only the first stages of its ring and core synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the synchronizers so that the tester drives both resets directly"

# RING HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_q", "u_context.ack_q", "u_core_reset.stage3_q"]
reason = "request, acknowledge and the synchronized core reset each enter the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_write_q", "u_ring.held_addr_q", "u_ring.held_wdata_q", "u_context.resp_data_q", "u_context.resp_retry_q"]
reason = "the request and response registers hold while the handshake is high and are taken only behind the synchronized req or ack"

# SCAN
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL has only the ports with the outputs tied low"

# OWN CHECKS, EACH SEEN TO FAIL
[[fault]]
patch = "tests/faults/record_valid_no_reset.patch"
command = "bash tests/xcheck/run.sh"
says = "XCHECK FAIL"
