include = "signoff/sawfish_tr_1333.limits.toml"
name = "sawfish_tr_1333"
design = "grade_1333/sawfish_tr_1333.json"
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

# The insert counter's saturation needs four million words, which the gate-level repeats of the ordinary
# runs can't afford, so it is a run of its own that coverage and mutants count.
[[extra_bench]]
top = "sawfish_tr_tb"
files = ["build/grade_1333/source/model/sawfish_tr_model_pkg.sv", "build/grade_1333/source/tb/sawfish_tr_tb_pkg.sv", "build/grade_1333/source/tb/sawfish_tr_tb.sv"]
inc = ["build/grade_1333/source/tb"]
plusargs = ["+test=slip_saturation"]

# The crossing of the two-clock capture buffers, which the twelve runs of the bench can't hold: a buffer
# read in each clk_apb cycle after each kind of arm, aligned captures at many clock phases under a read loop,
# each reset alone during a capture with reads after it, a training arm whose block never comes, and the full
# read-out. Every run of these asserts at the register files' ports that no capture write falls within one
# clk_core period of an accepted read, which the bench's own runs can't, since they may not reach inside the
# design.
[[extra_bench]]
top = "sawfish_tr_tb"
files = ["build/grade_1333/source/model/sawfish_tr_model_pkg.sv", "build/grade_1333/source/tb/sawfish_tr_tb_pkg.sv", "build/grade_1333/source/tb/capture_port_probe.sv", "build/grade_1333/source/tb/sawfish_tr_tb.sv"]
inc = ["build/grade_1333/source/tb"]
plusargs = ["+test=buffer_after_arm", "+test=aligned_phases", "+test=buffer_resets", "+test=training_no_block", "+test=readout"]

# Release 3.1's extra bench, with its macro probe patched for the register files' two ports
# (make two-clock-gated-bench makes the copy)
[[extra_bench]]
top = "sawfish_tr_gated_tb"
files = ["build/grade_1333/source/model/sawfish_tr_model_pkg.sv", "build/grade_1333/source/tb/sawfish_tr_tb_pkg.sv", "build/two_clock_bench/gated_bench/gated_probe.sv", "build/two_clock_bench/gated_bench/sawfish_tr_gated_tb.sv"]
inc = ["build/two_clock_bench/gated_bench"]
plusargs = ["+test=write_held", "+test=read_other", "+test=reset_hold", "+test=steps", "+test=training_capture", "+test=handshake"]

# The retiming's own hazards: gaps and slips at the edges where a retimed register loads, tap-table accesses
# on those edges and in the read stage of a recoded coefficient, the loop's settings written in traffic at
# every position of the loop, and ACCUMULATOR reads during a run, each access held to its own clk_core edge
[[extra_bench]]
top = "sawfish_tr_retiming_tb"
files = ["build/grade_1333/source/model/sawfish_tr_model_pkg.sv", "build/grade_1333/source/tb/sawfish_tr_tb_pkg.sv", "tests/grade_1333/sawfish_tr_retiming_tb.sv"]
inc = ["tests/grade_1333"]
plusargs = ["+test=gaps_slips", "+test=table_steals", "+test=loop_writes", "+test=accumulator_reads"]

# An extra bench does not count at a release, so the NCO's step register made one edge late is planted as a
# fault that the retiming bench must fail: the accumulate then takes each new step one edge after release
# 3.2 did.
[[fault]]
name = "slip_step_register"
build = "sh tests/faults/slip_step_register.sh"
command = "make grade-1333-bench"
says = "retiming bench: FAIL"
release = true

# Release 3.2 keeps its slot: outline, pins and pin order stay those of its routed layout.
[frozen]
start = "build/two_clock/flow/results/asap7/sawfish_tr/base/6_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "release 4.0 is release 3.2 retimed and laid out again at 750 ps on release 3.2's slot"

# POWER
# The window opens between the end of the tap-table load and the first channel word, re-derived at the
# grade's simulated period (make power-window): the last table write lands by 41,008.7 ns and the first
# word after it from 41,031.1 ns at seeds 1 to 6, so release 3.1's start still lies in the gap.
[power]
from_ns = 41020

# Release 3.2's 39.24 mW on this window scaled by 1,333/1,200 is 43.6 mW, and the faster cells may take 5%
# more.
[[goal]]
figure = "power_mw"
max = 46.0
