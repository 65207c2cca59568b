include = "signoff/sawfish_tr.limits.toml"
name = "sawfish_tr_capture_eco"
design = "eco/sawfish_tr_capture_eco.json"
patience = 2

[files]
synth = "build/eco/flow/synth/sawfish_tr.v"
def = "build/eco/flow/results/asap7/sawfish_tr/base/6_final.def"
gds = "build/eco/flow/results/asap7/sawfish_tr/base/6_final.gds"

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
sdc = ["constraints/sawfish_tr.func.sdc"]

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

# The release 1.0 routed layout is the start. Pins, their order, the outline, the placement of every
# cell that the ECO keeps and the clock tree stay as they were.
[frozen]
start = "build/flow/results/asap7/sawfish_tr/base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the new flops are new sinks of the ungated clk_core tree, and the cells of the replaced cones are removed as dead logic"
except = [
  # new flops, hung on the nearest leaf of the ungated clk_core tree
  "u_register_file.training_capture*",
  "u_capture_control.training_delay*",
  "u_capture_control.from_training*",
  # cells of the read-data, capture-control and capture gate enable cones that the new cones replace, swept
  # as dead logic by the ECO script, which lists them in eco_removed_cells.txt
  "_45325_", "_45326_", "_58575_", "_60737_", "_61114_", "_61115_", "_61116_", "_61117_", "_61118_",
  "_61119_", "_61120_", "_61121_", "_61122_", "_61123_", "_61124_", "_61125_", "_61126_", "_61127_",
  "_61128_", "_61129_", "_61130_", "_61131_", "_61133_", "_61135_", "_61136_", "_61137_", "_61138_",
  "_61139_", "_61140_", "_61141_", "_61142_", "_61143_", "_61144_", "_61145_", "_61146_", "_61147_",
  "_61148_", "_61149_", "_61150_", "_61151_", "_61152_", "_61153_", "_61154_", "_61155_", "_61156_",
  "_61157_", "_61158_", "_61159_", "_61160_", "_61161_", "_61162_", "_61163_", "_61164_", "_61165_",
  "_61166_", "_61167_", "_61168_", "_61169_", "_61170_", "_61171_", "_61172_", "_61173_", "_61174_",
  "_61175_", "_61176_", "_61177_", "_61178_", "_61179_", "_61180_", "_61181_", "_61182_", "_61183_",
  "_61184_", "_61185_", "_61186_", "_61187_", "_61188_", "_61189_", "_61190_", "_61191_", "_61192_",
  "_61193_", "_62329_", "_62330_", "_62331_", "_62332_", "_62333_", "_62334_", "_62335_", "_62336_",
  "_62337_", "_62338_", "_62339_", "_62340_", "_76454_", "_76455_", "_76457_", "_76458_", "_76459_",
  "_76462_", "_76463_", "_76465_", "_76466_", "_76467_", "_76469_", "_76470_", "_76471_", "_76473_",
  "_76474_", "_76476_", "_76477_", "_76486_", "_77564_", "_77565_", "_77569_", "_77572_", "_77574_",
  "_77575_", "_77594_", "hold7921", "load_slew3647", "rebuffer1411", "rebuffer1555",
]

# ECO SIZE
# Bounds from the ECO's own count before its first sign-off run: 588 cells added (522 copied or new, 66 from
# the repair of the new logic), 123 removed as dead, none of release 1.0 moved or resized, 1,137 nets that
# gained or lost a pin routed again, and a quarter more (1,421) for neighbours that the router rips up.
[[goal]]
figure = "cells_added"
max = 620

[[goal]]
figure = "cells_removed"
max = 130

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1421
