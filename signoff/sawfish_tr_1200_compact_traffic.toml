# Release 3.0 as signed off, with release 3.1's power window. This configuration serves only to measure
# release 3.0's power on that window (signoff run --only power), never as a sign-off of its own.
include = "signoff/sawfish_tr_1200_compact.limits.toml"
name = "sawfish_tr_1200_compact_traffic"
design = "eco/sawfish_tr_1200_insert_eco.json"
patience = 2

# The RTL with both patches, synthesized with the grade's settings, is the netlist that the derivative lays
# out again.
[files]
synth = "build/insert/flow/synth/sawfish_tr.v"
def = "build/compact/results/asap7/sawfish_tr/base/6_final.def"
gds = "build/compact/results/asap7/sawfish_tr/base/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sawfish_tr_1200.sdc", "constraints/sawfish_tr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sawfish_tr.shift.sdc"]

# Scan flops replace the plain ones after the floorplan and are stitched after global placement.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The slave registers its response, so the setup cycle alone starts a transfer and the access phase follows
# by protocol.
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the response is registered, so it always falls in the access phase that follows the setup cycle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous resets, asserted at the reset synchronizers and released through them"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_register_file.interrupt"]
reason = "four-phase handshake levels and the interrupt level, each through a two-stage sync_cell"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.released"]
reason = "the core reset level, carried to clk_apb by u_core_reset_flag_sync as the core-reset flag of the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.core_address", "u_apb_bridge.core_write", "u_apb_bridge.core_write_data"]
reason = "APB payload, held stable while the request is up and taken only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.result_data", "u_apb_bridge.result_error"]
reason = "core result, held while the acknowledge is up and taken only after the synchronized acknowledge"

# The insert counter's saturation needs four million words, which the gate-level repeats of the ordinary
# runs can't afford, so it is a run of its own that coverage and mutants count.
[[extra_bench]]
top = "sawfish_tr_tb"
files = ["build/insert/source/model/sawfish_tr_model_pkg.sv", "build/insert/source/tb/sawfish_tr_tb_pkg.sv", "build/insert/source/tb/sawfish_tr_tb.sv"]
inc = ["build/insert/source/tb"]
plusargs = ["+test=slip_saturation"]

# Release 2.1's routed layout is the slot that the derivative replaces. The outline is smaller and the pins
# stand at new positions, so only each pin's edge and its place in the order along that edge stay.
[frozen]
start = "build/insert/flow/results/asap7/sawfish_tr/base/6_final.def"
keep = ["pin_order"]
reason = "the compact derivative keeps release 2.1's pin edges and order, so a hub changes only the slot's size and the pin positions"

# The window opens between the last tap-table write of the load (41,007.4 ns) and the first channel word
# (41,031.5 ns) of the workload as the sign-off runs it, and stays open to the end of the run.
[power]
from_ns = 41020
