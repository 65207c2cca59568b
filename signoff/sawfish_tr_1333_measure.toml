# Release 4.0 as signed off, without the locked run aligned_meet, which fails on the grade at any clk_core
# period near 750 ps, and without the extra benches, which a release does not count. This configuration
# serves only to measure the coverage and mutants of the grade's own bench (signoff run --only
# coverage,mutants), never as a sign-off of its own: with that run failing, the grade's own configuration
# can measure neither.
include = "signoff/sawfish_tr_1333.limits.toml"
name = "sawfish_tr_1333_measure"
design = "grade_1333/sawfish_tr_1333_measure.json"
patience = 2

# The RTL with all five patches, synthesized at 750 ps with the grade's settings and laid out with release
# 3.2's.
[files]
synth = "build/grade_1333/flow/synth/sawfish_tr.v"
def = "build/grade_1333/flow/results/asap7/sawfish_tr/base/6_final.def"
gds = "build/grade_1333/flow/results/asap7/sawfish_tr/base/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sawfish_tr_1333.sdc", "constraints/sawfish_tr.func.sdc"]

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

# The APB side reads a capture buffer only while this level shows that no capture can write. The crossing
# through the register-file arrays is not judged here, since the check does not look inside a macro. The bench
# tests it (the specification, Two-clock capture buffers, Crossing).
[[crossing]]
scheme = "synchroniser"
from = ["u_capture_control.capture_quiet"]
gated_by = ["apb_reset"]
reason = "capture's quiet level through a two-stage sync_cell_clear, whose second stage the APB reset clears to not quiet; the buffer reads are qualified by it"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.core_address", "u_apb_bridge.core_write", "u_apb_bridge.core_write_data"]
reason = "APB payload, held stable while the request is up and taken only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.result_data", "u_apb_bridge.result_error"]
reason = "core result, held while the acknowledge is up and taken only after the synchronized acknowledge"
