Second whole sign-off
=====================

The second whole sign-off ran on the layout ``final_layout_frozen`` (flow at commit 7b4fd01, RTL frozen at
commit 9d12fac) with the bench of commit d33fe58, which looks at ``apb_pready`` in the first access cycle.
It took 13 minutes beside a run of the CI's function checks.

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for sawfish_tr: run once with --record, and commit it
   SIGNOFF FAIL sawfish_tr (not signed off): 28 passed; failed: record

Every check but record passed. record needs a first row in ``runs/signoff.csv``, which only a run with
``--record`` writes.

=====================  ==============  ==============
Figure                 First run       Second run
=====================  ==============  ==============
setup slack, SS        +23.0 ps        +17.8 ps
hold slack, worst      -23.4 ps        +13.3 ps
power                  49.2 mW         49.4 mW
IR drop                1.92%           1.92%
placed cells           46,268          45,603
checks failed          8               1
=====================  ==============  ==============

The mutation check passed its bars with five survivors: the scan-mode select of the clk_apb root mux,
one bit of the correlator's peak-search magnitude, the saturation of the insert counter, the correlator's
reference-word step, and one constant in the bridge's core-side handshake. They are answered in the bench
or listed in the README.
