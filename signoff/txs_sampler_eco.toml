# Perdita-TXS sampler, miss-all change on the spare cells of the released layout
include = "signoff/txs_sampler.limits.toml"
design = "build/txs_sampler_eco/src/design.json"
patience = 3

[vars]
layout = "build/txs_sampler_eco"
released = "build/txs_sampler"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Metal-only change: every cell of the released layout stays where it is,
# fill included, and only spare cells take new connections
[frozen]
start = "$released/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*"]
reason = "the change connects free spare cells, so their pins, and the clock leaves that feed the spare flops, join new nets"

[[mode]]
name = "func"
sdc = ["constraints/txs_sampler_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_sampler_shift.sdc"]

# Every port in both modes: driver, load, and at least 40% of the period
# outside, which covers the scan ports in both modes and the functional ports
# at the scan clock; the locked budgets bind the functional ports in func
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0
input_pct = [0, 40]
output_pct = [0, 40]

# SRAM: the kit's macro with the project's read-before-write model
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Ring strobe gates
[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_cfg_ring.u_shadow_gate.u_icg", "u_cfg_ring.out_shift_q", "u_cfg_ring.commit_request", "u_cfg_ring.frozen"]
modes = ["func"]
reason = "the ring synchronizer's asynchronously asserted output gates the ring's shift and commit strobes, as it gates ring_out_shift and ring_out_commit, so that a strobe at the first edge of a ring reset is ignored; it is released through the synchronizer's two flops, and the constraints bound the assertion's path to one ring period"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode takes the resets straight from the pins during scan shift"

# Commit handshake and the core's reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_ring.commit_request", "u_cfg_core.commit_acknowledge", "u_core_reset_sync.g_logic.stage3"]
reason = "the commit request, its acknowledge and the core's reset state each cross through a two-flop synchronizer"

# Configuration copy. The miss-all bits of the active sets are spare flops
# behind the same set clock gates.
[[crossing]]
scheme = "qualified"
from = ["u_cfg_ring.shadow"]
to = ["u_cfg_core.g_set*", "spare_*"]
reason = "the shadow stays frozen from the commit strobe until the acknowledge has returned, and an active set, its miss-all bit included, loads it only on the copy enable that follows the synchronized commit request"

# Reserved request bits
[[allow]]
what = "unread_input"
names = [
    "req_data[40]", "req_data[41]", "req_data[42]", "req_data[43]", "req_data[44]", "req_data[45]",
    "req_data[46]", "req_data[47]", "req_data[48]", "req_data[49]", "req_data[50]", "req_data[51]",
    "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]", "req_data[57]",
    "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]"
]
reason = "bits 63:40 of a request are reserved and ignored, as the specification states"

# A bench has twelve runs at most, so the change's run takes the place of the
# commit run among them, and the commit run counts here for coverage and
# mutants. Both read the cases that the changed generator writes.
[[extra_bench]]
top = "txs_sampler_tb"
files = ["$layout/src/tb/txs_port_checker.sv", "$layout/src/tb/txs_ring_checker.sv", "$layout/src/tb/txs_sampler_tb.sv"]
plusargs = ["+test=commit +cases=$layout/src/tests/cases"]

[power]
workload = "test=workload,cases=cases"
