include = "signoff/ilkn_tx.limits.toml"
design = "design.json"

# About 100,000 cells and 134,000 fill cells, flat.
patience = 4

# The database can be pointed at an earlier stage (-D database=...) to judge
# the crossings and structure before routing.
[vars]
database = "build/pnr/final.odb"

[files]
synth = "build/synth/results/asap7/ilkn_tx/base/1_2_yosys.v"
odb = "$database"
gds = "build/pnr/final.gds"

# MACROS
# The kit gives LEF, GDS and a typical Liberty view. The models are the
# project's own, since the kit's fakeram model ORs writes and its
# fakeregfile models have other ports.

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# MODES

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# PORTS
# pcs_half_phase is a clk_core register that copies clk_half as data, as
# sw_qtr_phase does for clk_qtr under the switch budget.
[[timing.port]]
name = "pcs_half_phase"
modes = ["func"]
output_pct = [0, 50]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched by the flow after global placement"

[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock tree to another"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_ring/req"]
reason = "ring request into clk_core through the two-flop synchronizer in the register block"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/ack"]
reason = "register block acknowledge into ring_clk through the two-flop synchronizer in the ring slave"

[[crossing]]
scheme = "qualified"
from = ["u_ring/req_addr", "u_ring/req_wdata", "u_ring/req_write"]
reason = "held while the request is up, and copied in clk_core under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs/ack_rdata", "u_regs/ack_status"]
reason = "held while the acknowledge is up, and loaded in ring_clk until the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the reset synchronizers of the clocking unit"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan shift every reset synchronizer is clocked by clk_core through the test clock muxes"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held for a whole test and set by case analysis in each mode"
