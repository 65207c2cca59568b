Loop latency check
==================

The specification's loop-latency target counts from the interpolator sample register to the next tap-table
read, with a limit of 11 cycles. Its pipeline table gives 7 (E4 to E11). Until now the README reported
only what the bench measures at the ports, 11 cycles from read to read.

Check
-----

``tb/loop_latency_check.sv`` is bound into ``sawfish_tr`` and follows one sample at a time. It starts at the
edge at which the sample register loads a valid word, and moves on at each register's own enable through the
detector's difference, product and error stages, the loop filter and the NCO. It then counts the address
register and the read that samples it, on a rail whose read APB has not taken. One assertion holds the
interval to the limit, and another to the specified 7. A core reset or CONTROL.clear drops the sample in
flight, and so does an NCO update in open loop, whose step is FREQ_OVERRIDE. Cycles in which the NCO waits
for a valid word are counted apart, as the specification says. A run in which no interval is measured fails.

The assertion reads the RTL's own names, so it is not in the sign-off bench, which must not reach inside
the design and is repeated on netlists that have none of those names. It runs as the project's own check,
in Verilator and in the simulator of the tool include, over the eight runs that close the loop::

    make -f Makefile -f tb/loop_latency.mk loop-latency-check test-loop-latency-check

Both simulators run the RTL with the project's SRAM models and the kit's clock-gate model, and the
simulator runs in four states.

Results
-------

Every interval measured was 7 cycles, in both simulators.

=========================  ===========  =========  ===========  =========
Run                        Verilator               Simulator
                           intervals    waiting    intervals    waiting
=========================  ===========  =========  ===========  =========
test=workload              1,009        0          1,009        0
test=slips                 2,332        0          2,356        0
test=gaps                  864          3,171      863          3,171
test=training              1,843        56         1,841        56
test=capture               743          23,063     737          23,063
test=reset_core            1,887        0          1,887        0
test=reset_apb             2,016        85         2,016        90
test=reset_both +seed=3    1,276        49         1,274        49
=========================  ===========  =========  ===========  =========

Waiting is the most cycles that one sample spent with the NCO waiting for a valid word.

The counts differ a little between the simulators, because the bench's random draws differ. Each run
states the interval at the first measurement and sums up at its end (test=workload)::

    LOOP LATENCY 7 cycles from the interpolator sample register to the next tap-table read (limit 11)
    LOOP LATENCY CHECK PASS: 1009 intervals, longest 7 cycles, at most 0 cycles waiting for a word

The bad case, ``tests/cases/loop_limit_below_specified.args``, allows 6 cycles. Both simulators fail the
workload run on the first interval::

    LOOP LATENCY CHECK FAIL: 7 cycles from the interpolator sample register to the next tap-table read, limit 6

At the ports
------------

The workload run of the bench compares the outputs with models of 10, 11 and 12 cycles from read to read.
Only the 11-cycle model follows them (the 10-cycle one leaves at edge 46,127 and the 12-cycle one at 46,128
in Verilator). The sample register lies inside that loop, at least one register after the read, so the port
figure alone bounds the specified interval at 10 cycles. With the four registers from the read to the
sample register that the pipeline table gives, and that the bit-exact outputs confirm, it is 7.

What was not checked
--------------------

- test=tables and test=apb_errors keep the loop open and measure nothing, so they are left out.
- The NCO phase, the address register and the read have no enable, and the check counts them as one
  register each. A register added there would not be seen by the assertion, but it would move the port
  figure to 12 cycles.
- The check is not yet called by CI or by ``make signoff``.
