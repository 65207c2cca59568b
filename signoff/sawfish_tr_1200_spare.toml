include = "signoff/sawfish_tr_1200_spare.limits.toml"
name = "sawfish_tr_1200_spare"
design = "grade/sawfish_tr_1200.json"
patience = 2

# The grade's final netlist is the reference, so equiv proves the function unchanged by the spares.
[files]
synth = "build/grade_1200/results/asap7/sawfish_tr/base/6_final.v"
def = "build/spare_1200/results/asap7/sawfish_tr/base/6_final.def"
gds = "build/spare_1200/results/asap7/sawfish_tr/base/6_final.gds"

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
files = ["build/eco/source/model/sawfish_tr_model_pkg.sv", "build/eco/source/tb/sawfish_tr_tb_pkg.sv", "build/eco/source/tb/sawfish_tr_tb.sv"]
inc = ["build/eco/source/tb"]
plusargs = ["+test=slip_saturation"]

# The routed grade is the start. Every grade cell keeps its place, size and connections, and the clock
# tree its cells and sinks. The spare gates, tie cells and scan-link buffers change no grade function and
# no tree, so only the spare flops and the chains' outputs are listed.
[frozen]
start = "build/grade_1200/results/asap7/sawfish_tr/base/6_final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "release 2.1's base is the grade with spare cells in free sites, for metal-only changes"
except = [
  # spare flops, each a new sink of a balanced clk_core leaf and a new link at the tail of a clk_core chain
  "spare_g*_flop*",
  # the chains' scan outputs, which now come from the last spare flop of each chain's tail
  "scan_out*",
]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
