include = "signoff/sawfish_tr_1200_gated.limits.toml"
name = "sawfish_tr_1200_gated"
design = "gated/sawfish_tr_1200_gated.json"
patience = 2

# The RTL with all three patches, synthesized with the grade's settings and laid out with the derivative's.
[files]
synth = "build/gated/flow/synth/sawfish_tr.v"
def = "build/gated/flow/results/asap7/sawfish_tr/base/6_final.def"
gds = "build/gated/flow/results/asap7/sawfish_tr/base/6_final.gds"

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
files = ["build/gated/source/model/sawfish_tr_model_pkg.sv", "build/gated/source/tb/sawfish_tr_tb_pkg.sv", "build/gated/source/tb/sawfish_tr_tb.sv"]
inc = ["build/gated/source/tb"]
plusargs = ["+test=slip_saturation"]

# The tap-table read suppression, which the locked bench can't see, since every table write it makes in
# traffic rewrites the stored word: a new word at each held address, APB reads of other addresses, core
# resets while the address holds, long holds, steps and slips, training and capture after a long idle, a
# per-cycle comparison of each table's output with its stored word, and the APB handshake's timing.
[[extra_bench]]
top = "sawfish_tr_gated_tb"
files = ["build/gated/source/model/sawfish_tr_model_pkg.sv", "build/gated/source/tb/sawfish_tr_tb_pkg.sv", "tests/gated/gated_probe.sv", "tests/gated/sawfish_tr_gated_tb.sv"]
inc = ["tests/gated"]
plusargs = ["+test=write_held", "+test=read_other", "+test=reset_hold", "+test=steps", "+test=training_capture", "+test=handshake"]

# An extra bench does not count at a release, so the lost clear of the valid bit on an APB write is planted
# as a fault that the extra bench must fail.
[[fault]]
name = "drop_write_clear"
build = "sh tests/faults/drop_write_clear.sh"
command = "make gated-bench"
says = "gated bench: FAIL"
release = true

# Release 3.1 takes release 3.0's slot unchanged.
[frozen]
start = "build/compact/results/asap7/sawfish_tr/base/6_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "release 3.1 is a power-recovery release of the compact derivative, with release 3.0's outline, pins and pin order"

# POWER
# The workload is mostly the tap-table load over APB with the channel idle, where a compare that never
# skipped a read would still look good, so power is measured from the end of the load. With the bench's
# default seed, as the sign-off runs it, the last table write lands at 41,007.4 ns and the first channel word
# at 41,031.5 ns.
[power]
from_ns = 41020

# Release 3.0 drew 61.43 mW on this window (a power-only run of its layout, runs/power_gated.rst), and the
# release's own target is at most 70% of that.
[[goal]]
figure = "power_mw"
max = 43.0
