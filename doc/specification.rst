Sawfish-TR specification
========================

Sawfish-TR recovers symbol timing and per-rail skew for one 2.25 GBd digital subcarrier of the hub receiver. It takes four rails (XI, XQ, YI, YQ) of 7-bit samples from the channelizer at four samples per rail per cycle, resamples them with a polyphase interpolator steered by a timing loop, and hands 8-bit samples at two samples per symbol to the equalizer. A training correlator measures the integer symbol offset and the residual skew of each rail, and firmware reaches everything over APB.

The block is one flat level, ``sawfish_tr``, in ASAP7. clk_core runs at 1.125 GHz (889 ps), which is the ADC rate of 72 GS/s divided by 64. Ports and registers are specified in the interface document (Sawfish-TR interface); this document gives the function, the pipeline and the implementation targets.

Number formats
--------------

All samples, taps and loop quantities are two's complement.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - unit
   * - input sample ``x``
     - 7
     - ADC code
   * - tap ``c``
     - 8
     - 1/64 (64 is unity gain)
   * - interpolated sample ``y``
     - 8
     - ADC code times two
   * - detector error ``err``
     - 20
     - product of samples
   * - integrator ``integ``
     - 24
     - 2^-28 sample per cycle
   * - loop step ``step``
     - 16
     - 2^-20 sample per cycle
   * - NCO phase ``phase``
     - 23
     - 2^-20 sample, range -2 to +2 samples
   * - rail skew ``skew``
     - 10
     - 1/256 sample, range -2 to +2 samples

``>>>`` is an arithmetic shift right (rounding towards minus infinity). ``sat_N(v)`` clamps v to the range of an N-bit signed number.

Data flow
---------

Each cycle with ``chn_valid`` high delivers one word: four samples on each rail, sample 0 the oldest. A cycle with ``chn_valid`` low delivers nothing. Words are numbered by the clk_core edge ``k`` at which the input register captures them. Every stage below carries the word's valid bit, and the stages that hold loop state are enabled only by it.

Input window
~~~~~~~~~~~~

The window holds the last five valid words of each rail, W0 (oldest) to W4 (newest), as 20 samples numbered 0 (W0 sample 0) to 19 (W4 sample 3). Word k enters W4 at edge k+3, and only if it is valid. The window registers reset to zero.

NCO and slip
~~~~~~~~~~~~

The NCO phase is the read point relative to window sample 8, in units of 2^-20 sample. It is updated at edge k+1 for word k, and only if word k is valid::

    sum = phase + step_used                      (24 bits)
    if   sum >=  2^21 : phase = sum - 2^21 ; insert = 1
    elif sum <  -2^21 : phase = sum + 2^21 ; discard = 1
    else              : phase = sum

``step_used`` is the loop filter's ``step`` register, or the FREQ_OVERRIDE register while CONTROL.loop_open is 1. The accumulate and both comparisons complete in one cycle.

A phase beyond +2 samples means that the leaf is slower than nominal and the read point has run one symbol ahead. Moving it back by two samples repeats the previous symbol, so word k's slot 0 is sent invalid (insert). A phase below -2 samples means that the leaf is faster than nominal, and moving the read point forward skips one symbol (discard). A discard increments the discard counter, sets IRQ_STATUS.discard and is flagged with the word to the correlator and capture. Both slots of a discarded word are valid. From release 2.1 an insert also sets IRQ_STATUS.insert. The NCO flags a slip at its update for word k (edge k+1), and the slip counters count it, and IRQ_STATUS.insert or .discard is set, at the next edge (k+2).

Tap-table address
~~~~~~~~~~~~~~~~~

At edge k+2 each rail r forms its address from the phase after the update for word k::

    coarse    = phase >>> 12                     (11 bits, 1/256 sample)
    position  = coarse + skew[r]                 (12 bits)
    address   = position[7:0]
    offset    = position[11:8]                   (signed, -4 to +3)

The table is read with this address at edge k+3 (from release 3.1 the table takes that edge only when its output does not already hold that address's word, section "Gated SRAM clocks and tap-table reads"). The coefficient register captures the read word at edge k+4, and the selected samples of rail r are registered at the same edge: output sample ``j`` (0 to 3) of word k multiplies tap ``t`` (0 to 3, bits 8t+7 to 8t of the table word) with window sample ``7 + offset + j + t``. The window used is its content after edge k+3.

Tap-table access from APB
~~~~~~~~~~~~~~~~~~~~~~~~~

An APB read or write of a tap table takes that table's port for exactly one cycle, at some edge k+3 within the access. Word k of that rail then reuses the coefficient register's previous value, and its offset is the rail's previous offset plus the slip step of word k (minus two for an insert, plus two for a discard, else zero). The coefficient register and the offset load at every edge, valid word or not. The other three rails are not affected. The read point thus stays within the fraction of a sample that the previous coefficients describe, including at a phase wrap and in a slip cycle.

Interpolator
~~~~~~~~~~~~

For each rail and output sample j::

    product[t] = x[7 + offset + j + t] * c[t]             edge k+5 (15 bits)
    sum        = product[0] + ... + product[3]            edge k+6 (17 bits)
    y[j]       = sat_8((sum + 16) >>> 5)                   edge k+7

The sample register at edge k+7 holds ``y`` for all 16 outputs with the word's valid, insert and discard flags.

Output
~~~~~~

At edge k+8 the output register drives ``eq_*`` and ``eq_sym_valid``. Slot 0 (samples 0 and 1) is valid if word k is valid and not an insert. Slot 1 (samples 2 and 3) is valid if word k is valid. The samples of an invalid slot are driven to zero. Port latency is therefore eight cycles from ``chn_*`` to ``eq_*``.

Timing detector
~~~~~~~~~~~~~~~

The detector uses the Gardner form of the symbol-rate spectral line, at two samples per symbol. Samples 0 and 2 of each word are on time, samples 1 and 3 are the midpoints after them. For each rail r, with ``previous2`` and ``previous3`` the samples 2 and 3 of the rail's last valid word (zero after reset)::

    edge k+8  difference_a = previous2 - y[0]     middle_a = previous3
              difference_b = y[0] - y[2]          middle_b = y[1]
              previous2 = y[2]  previous3 = y[3]
    edge k+9  product_a = middle_a * difference_a    product_b = middle_b * difference_b
    edge k+10 err = sum over the four rails of (product_a + product_b)

Every register of the detector loads only when word k is valid. A positive ``err`` means that the samples are taken early. The detector runs on every valid word, including an insert, whose repeated slot contributes a product near zero.

Loop filter
~~~~~~~~~~~

At edge k+11, if word k is valid::

    integ = sat_24(integ + (err >>> LOOP_GAIN.ki_shift))
    step  = sat_16((err >>> LOOP_GAIN.kp_shift) + (integ >>> 8))

where the new ``integ`` is used for ``step``. ``step`` is the register that the NCO adds at edge k'+1 for every later valid word k'. Writing 1 to CONTROL.clear sets ``phase``, ``integ`` and ``step`` to zero in one cycle. At that edge the clear replaces the NCO and filter updates, so no slip is decided there.

Loop latency
~~~~~~~~~~~~

The NCO update at edge k+12, for word k+11, is the first to use word k's error. Counting from the table read:

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - k+3 (E0)
     - table read, window shift
   * - k+4 (E1)
     - coefficient and selected-sample registers
   * - k+5 (E2)
     - products
   * - k+6 (E3)
     - tap sums
   * - k+7 (E4)
     - interpolator sample register
   * - k+8 to k+10 (E5 to E7)
     - detector stages
   * - k+11 (E8)
     - loop filter
   * - k+12 (E9)
     - NCO phase and slip flags
   * - k+13 (E10)
     - tap-table address
   * - k+14 (E11)
     - next table read

The loop-latency target counts from the interpolator sample register (E4) to the next table read (E11), which is 7 cycles (from release 3.1, E11 is the edge at which the table output equals a fresh read of the address that the loop formed) against the limit of 11. From read to read the loop is 11 cycles. Cycles in which the NCO waits for a valid word after a gap in ``chn_valid`` are not counted, because the loop takes the new step with the next valid word. The input and its valid bit reach the NCO two cycles ahead of the window, so that the accumulate for a word is enabled by that word's own valid bit.

Training correlator
-------------------

Firmware arms the correlator with a leaf index (0 to 63) and a reference component for each rail. It then correlates the next 143 valid symbols of all four rails against the leaf's 128-symbol training block, at 16 symbol-spaced lags, with the on-time and the midpoint sample of each symbol.

Symbols are the valid slots at the output register, in order, slot 0 before slot 1. Symbol ``n`` (from 0) of rail r has an on-time sample (sample 0 or 2 of its word) and a midpoint sample (sample 1 or 3). Invalid slots are not counted. Counting starts with the slots that the output register drives at the second clk_core edge after the correlator takes the arm, so every word that enters ``chn_*`` after the arming APB write has completed is counted.

The reference banks hold the training blocks, one bank per polarization. Leaf L uses words 4L to 4L+3. Bit 2i of word 4L+w is the I component of symbol 32w+i, and bit 2i+1 the Q component. A bit of 0 stands for +1 and a bit of 1 for -1. The four components are numbered 0 (X bank, I), 1 (X bank, Q), 2 (Y bank, I) and 3 (Y bank, Q), and ``reference[c][m]`` is component c of symbol m, taken as zero outside 0 to 127. For each rail r with component ``select[r]``, lag L (0 to 15) and phase p (0 on time, 1 midpoint)::

    accumulator[r][2L+p] = sum over n = 0 to 142 of reference[select[r]][n-L] * sample_p(r, n)

Each accumulator is 16 bits, which holds the largest sum (128 x 128) without overflow. After symbol 142 the correlator searches each rail's 32 bins for the largest absolute value, taking the lowest bin on a tie, and reports the bin and its signed value. Until done is set, TRAIN_PEAK shows the search's running result. It then sets TRAIN_STATUS.done and IRQ_STATUS.training, at most 64 clk_core cycles after the output register drove symbol 142. IRQ_STATUS.training is set at the edge after TRAIN_STATUS.done.

- A discarded symbol inside the window shifts the rest of the block by one lag. A word that carries the discard flag and holds at least one counted symbol sets TRAIN_STATUS.invalid, the words of the first and the last symbol included. The bit is set at that word, while the unit is busy.
- The bins are one input sample apart. The fractional skew of a rail is found by firmware from the peak bin b and its neighbours, which are all readable: ``delta = (A[b+1] - A[b-1]) / (2 * (2*A[b] - A[b-1] - A[b+1]))`` samples, added to b. The difference between two rails' results is their residual skew.
- Before carrier and polarization recovery a rail can hold any of the four transmitted components with either sign. Firmware repeats the measurement over up to four training blocks with the selections rotated, and keeps for each rail the selection with the largest absolute peak. The sign of the peak gives the sign of the component.
- An arm while the correlator is busy is ignored. An accepted arm clears the accumulators and the peak results, and the accumulators hold partial sums while the correlator is busy.
- The correlator reads each bank at most once per 16 valid symbols, and only while armed.

Capture
-------

An arm of capture stores the next 256 valid symbols of each polarization, packed two to a 64-bit word, into the capture buffer of that polarization. It starts with the slots that the output register drives at the clk_core edge at which capture takes the arm, so every word that enters ``chn_*`` after the arming APB write has completed is captured. A symbol of polarization X is 32 bits: XI on time in bits 7 to 0, XI midpoint in 15 to 8, XQ on time in 23 to 16 and XQ midpoint in 31 to 24 (Y alike). Symbol 2m goes to bits 31 to 0 of word m and symbol 2m+1 to bits 63 to 32. A word is written once both its symbols are known. Capture then sets CAPTURE_CONTROL.done and IRQ_STATUS.capture, at most 64 clk_core cycles after the output register drove symbol 255. IRQ_STATUS.capture is set at the edge after CAPTURE_CONTROL.done. A word that carries the discard flag and holds at least one captured symbol sets CAPTURE_CONTROL.invalid. The bit is set at that word, while the unit is busy. An arm while capture is busy is ignored.

Capture with training
~~~~~~~~~~~~~~~~~~~~~

From release 1.1, a training arm can also arm capture, so that the capture buffers hold exactly the symbols that the correlator counts. Firmware can then correlate that one block against the other three components in software, and needs a single training block where release 1.0 needs up to four.

- The arm is a TRAIN_CONTROL write with [31] and [30] (``capture``) both 1. Let the correlator take it at clk_core edge A. Capture takes its part at edge A+2, the edge after which the output register drives the correlator's first counted slots, so capture symbol n is correlator symbol n for n from 0 to 142. This holds whatever the word driven at A+2 is (both slots valid, an insert or a gap), since both count only valid slots.
- From then on the capture runs as after a CAPTURE_CONTROL arm: 256 symbols, its own done, invalid and interrupt. CAPTURE_CONTROL.from_training is set at edge A+2.
- A training arm that the correlator ignores because it is busy arms no capture.
- Capture ignores its part if it is still busy at edge A+2, that is if CAPTURE_CONTROL.done of the running capture is not set by edge A+1. Training runs, and from_training keeps the value of the running capture. A capture can end while the TRAIN_CONTROL write crosses from APB, so firmware reads CAPTURE_CONTROL.done and from_training together after the training is done.
- A capture arm through CAPTURE_CONTROL clears from_training when capture takes it. Two APB writes take at least one full handshake each, so a CAPTURE_CONTROL arm never reaches capture in the same cycle as an arm from training.
- A discard inside both windows sets TRAIN_STATUS.invalid and CAPTURE_CONTROL.invalid, each by its own rule above.
- ``core_rst_n`` clears ``capture`` and from_training and stops both measurements, also between edges A and A+2. ``apb_presetn`` changes none of them.
- With ``capture`` at 0 both units behave as in release 1.0.

With capture word m holding symbols 2m and 2m+1, firmware computes the accumulators of any other component c' from the captured samples with the formula above, with ``select[r]`` replaced by c'. For the selected components these equal the ACCUMULATOR registers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - clk_core
     - sampling PLL, southwest corner
     - 0.889 ns
     - datapath, SRAMs, register file, core side of the APB bridge
   * - clk_apb
     - control-plane fabric
     - 5.0 ns
     - APB slave and the APB side of the bridge, asynchronous to clk_core
   * - scan_clk
     - tester
     - 10.0 ns
     - every flop in shift mode

A clock multiplexer at each root selects scan_clk while ``scan_mode`` is 1. The correlator and capture logic are clocked through clock gates whose enable is the unit's busy state or the core reset, so that they see clock edges while reset is asserted. The gates pass every edge while ``scan_en`` is 1.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - scan_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - clk_core, clk_apb
   * - shift
     - 1
     - 1
     - scan_clk through both root multiplexers

Eight scan chains are stitched after placement. Seven carry clk_core flops with lengths within 10% of each other, and the eighth, shorter one carries the clk_apb flops. Reset and clock-domain synchronizers are not on a chain. ASAP7 scan flops have only an inverted output, so every chain inverts at each stage. In shift mode the synchronized resets are held inactive.

Resets
------

Each domain has its own active-low reset. It is asserted asynchronously at the reset synchronizer, released through two synchronizer stages, and then distributed through two register stages. Every other flop resets synchronously or not at all, because ASAP7 scan flops have no asynchronous reset.

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` low clears the datapath state (window, valid flags, phase, integrator, step, detector history), returns every register to its reset value, stops the correlator and capture, clears the counters and IRQ_STATUS, and drives ``eq_sym_valid`` and the ``eq_*`` samples to zero. SRAM contents are kept. The APB side learns of the core reset through a level synchronizer. While it sees the core in reset, it ends a waiting access with ``apb_pslverr`` and answers every new access with ``apb_pslverr`` at once. A write in flight when the reset arrives may land, and still returns ``apb_pslverr``. An acknowledge that the APB side sees in the same cycle as the flag still completes the access with its true result. The flag releases two clk_core and two to three clk_apb edges after ``core_rst_n`` rises, and an access that starts before then still fails. After its own reset, the core side accepts a request only once it has seen the request low.

Words captured at the input register from the sixth clk_core edge after ``core_rst_n`` rises are processed normally. Words captured earlier may be dropped, and are then sent with both slots invalid.

APB reset alone
~~~~~~~~~~~~~~~

``apb_presetn`` low ends any access without a response, drops the request to the core side, and drives ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and ``apb_irq`` low. The reset reaches the APB side through its synchronizer and two register stages, so these outputs are low from the third clk_apb edge after ``apb_presetn`` falls, and an access may still complete before that edge. An access that starts while the reset is being released waits and is answered once it ends. The datapath, registers, SRAMs and counters are not affected, and an interrupt still pending in the core domain shows again on ``apb_irq`` after the reset. A write whose request rose before the reset reached the APB side (the third clk_apb edge after ``apb_presetn`` falls) may land. After its reset the APB side raises a request only once it sees the acknowledge low.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - covers
   * - core_rst_n
     - 3 clk_apb + 4 clk_core periods (18.6 ns)
     - the APB side's two-stage synchronizer of the core reset with one cycle of margin, and the core's two distribution stages with two gated clock edges
   * - apb_presetn
     - 4 clk_apb periods (20 ns)
     - the two-stage release and two distribution stages on clk_apb

Both resets may be asserted together and in any order.

APB bridge
----------

APB transfers cross to the core domain through one four-phase request and acknowledge handshake. The address, write data and direction are held stable while the request is up, and the read data and error while the acknowledge is up. These payload registers have no reset and load only for a new transfer, so a read whose acknowledge was captured before a core reset returns its true data. The interrupt crosses as a level (high while any IRQ_STATUS bit is set together with its IRQ_ENABLE bit) through a synchronizer to ``apb_irq``.

Implementation targets
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - clk_core period
     - 0.889 ns, setup at SS 0.63 V 100 C with extracted parasitics and 5% OCV, hold at SS and FF
   * - clock uncertainty
     - 25 ps setup, 8 ps hold
   * - channelizer input delay
     - 320 ps
   * - equalizer output delay
     - 355 ps
   * - APB input and output delay
     - 2.5 ns
   * - other ports, and every port in shift
     - 25% of the clock period
   * - port driver and load
     - BUFx4_ASAP7_75t_R, 4 fF
   * - clk_core insertion delay
     - 350 ps at most from the corner pin, before intentional offsets
   * - clk_core skew
     - 80 ps, excluding intentional offsets
   * - intentional offsets
     - each under 100 ps, listed with its path
   * - loop latency
     - 11 cycles at most from the interpolator sample register to the next table read
   * - hold buffers
     - under 8% of standard-cell area
   * - SLVT cells
     - at most 28% of cells
   * - starting utilization
     - 53%
   * - static IR drop
     - 3% per rail, with 1.5 mW per 256x32, 2.5 mW per 256x64 and 2.0 mW per 128x64 SRAM
   * - throughput
     - 2 symbols per polarization per cycle at the nominal rate
   * - routing
     - signals on M1 to M7, power on M8 and M9

The 1,200 MHz grade
~~~~~~~~~~~~~~~~~~~

Release 2.0 is a speed grade for hubs built on a 76.8 GS/s converter, whose subcarriers run at 2.4 GBd.
At two symbols per polarization per cycle the slice then needs clk_core at 1.2 GHz (0.833 ns), the
converter rate divided by 64. The grade implements the release 1.1 function (the frozen RTL with the
capture patch) again from synthesis, on the same outline, pins and pin order, so it drops into the same
hub slot. Its targets are those above, with two changes:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 and 1.1
     - 1,200 MHz grade
   * - clk_core period
     - 0.889 ns
     - 0.833 ns
   * - SRAM power for IR drop
     - 1.5 mW per 256x32, 2.5 mW per 256x64, 2.0 mW per 128x64
     - 1.6 mW per 256x32, 2.67 mW per 256x64, 2.14 mW per 128x64

An SRAM's dynamic power grows with its clock, so the grade's SRAM figures are the ones above scaled by
1.2/1.125 and rounded up, 16.02 mW for the eight macros against 15.0 mW. Like those, they are estimates.
Every bound that follows from the clk_core period (the scan-port and reset budgets and the bound on the
crossings) follows the grade's period. clk_apb, scan_clk, the modes, the port budgets in ps and every
other target stay as they are.

The insert interrupt (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hub firmware follows each leaf's clock offset through its slips. Up to release 2.0 a discard raised
IRQ_STATUS.discard, but an insert was only counted in SLIP_COUNT, so firmware had to poll for it. Release
2.1 adds IRQ_STATUS[3] (insert) and IRQ_ENABLE[3], and changes the ID:

- Every insert sets IRQ_STATUS.insert, by the same rule as the other bits. A write of 1 clears it, and a
  write of 1 in the cycle that sets it leaves it set.
- IRQ_ENABLE.insert resets to 0, so the interrupt output of a hub that does not enable the bit is that of
  release 2.0.
- ID reads 0x53540002. Releases 1.0 to 2.0 all read 0x53540001. From release 2.1 on, ID[15:0] changes with
  every functional release, and ID[31:16] stays 0x5354.
- Both new bits clear with ``core_rst_n``. The interrupt output is high while any IRQ_STATUS bit is set
  together with its IRQ_ENABLE bit, now over bits 3 to 0.

At a leaf offset of 100 ppm an insert comes about every 5,000 cycles, so an enabled IRQ_STATUS.insert
raises the interrupt every few microseconds. The bit is a wake-up, as the discard bit is: firmware clears
IRQ_ENABLE.insert in its handler and reads SLIP_COUNT for the count.

Release 2.1 is the grade (0.833 ns) with this change made in its metal layers on spare cells. Its targets
are those of the grade.

The compact derivative (release 3.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hub carries 16 slices, so the slice's area is paid 16 times. Release 3.0 is the release 2.1 function
(both patches, ID 0x53540002) laid out again from synthesis at 0.833 ns on a smaller outline, for hubs that
place the slices in a tighter array. The core is sized as release 1.0's was, from the synthesized cell area
with every flop counted as its scan twin plus the macro area, but at a starting utilization of 65% instead
of 53%, rounded up to two rows and ten sites, with the same 2.16 um margin.

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.0 to 2.1
     - release 3.0
   * - starting utilization
     - 53%
     - 65%
   * - core (um)
     - 137.16 x 137.16
     - 124.20 x 124.20
   * - die (um)
     - 141.48 x 141.48
     - 128.52 x 128.52
   * - die area
     - 20,017 um2
     - 16,517 um2, at most 16,800 um2

The clocks, modes, ports, port budgets, period, crossing bound and every other target are the grade's.
The pins keep their edges and their order along each edge, so a hub changes only the slot's size and the
pin positions (integration notes, Release 3.0). The derivative's utilization after routing is held to 70%
instead of 65%, since its global route was seen clean at that density (Sawfish-TR layout flow, Compact
derivative).

Gated SRAM clocks and tap-table reads (release 3.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1 is the release 3.0 function, ports, outline and pins with each SRAM's clock gated. Nothing
changes at the ports, cycle for cycle: the ID stays 0x53540002, the loop latency 7 cycles, and firmware
can't tell release 3.1 from 3.0.

*Macro clock gates.* Each of the eight macros takes clk_core through its own integrated clock gate, whose
test enable is ``scan_en``. In shift mode ``scan_en`` opens every gate, so the macros see scan_clk as
before.

*Reference banks and capture buffers.* The gate's enable is the registered chip enable that the
correlator and the capture control already drive to the macro, so each takes exactly the edges at which
it was selected before; the chip enable stays connected.

*When a tap table is read.* A tap table's output holds the word of its last read until its next read, and
a write does not change the output. Per table there is a last-read address (8 bits) and a valid bit. At
each clk_core edge:

- The table takes the edge (its gate is open) if an APB read or write of that table is made at that edge,
  or the valid bit is low, or the table's address register differs from the last-read address.
- If an APB access of that table is made at that edge, or core reset is asserted, the valid bit is
  cleared and the last-read address keeps its value. The clear wins over any load on an access edge.
- Otherwise (an edge that reads for the rail) the valid bit is set and the last-read address loads the
  table's address register.

The word on each table's output after every edge that reads for the rail is therefore the word stored
at the address that the rail presents, exactly as with a read at every edge: a read that is skipped would
have returned the word already on the output. The first edge after core reset and the first after any
APB access read afresh. Every input of the enable is a register.

*After shift.* Shift loads the valid bits and last-read addresses from the scan chains while the tables
may be read or written on every scan_clk edge, so the two are unrelated afterwards. A core reset and a
reload of the tap tables are required after shift and before functional use; core reset clears every
valid bit.

*Loop latency.* The endpoint of the loop latency (E11, the next table read) is the edge at which the
table output equals a fresh read of the address that the loop formed, whether or not the table takes
that edge.

Two-clock capture buffers (release 3.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.2 is the release 3.1 function with each capture buffer on a two-port register file
(fakeregfile_128x64), written on clk_core by capture and read on clk_apb by the APB slave. The ID is
0x53540003. The tap tables and reference banks, their gates, the datapath and the loop latency are those
of release 3.1.

*Write port.* Capture packs and writes words as before. Each buffer's write strobe is a register on the
free clk_core tree, and it opens the buffer's write gate (an integrated clock gate with its test enable on
``scan_en``) for the next edge, at which the register file stores the whole word (``wmask_in`` is tied to
all ones). The write address and data are registered on the capture clock at the same edge as the strobe.

*Read port.* A read of a CAPTURE address no longer crosses the handshake. The APB slave answers it on
clk_apb with one wait state:

.. list-table::
   :header-rows: 1

   * - clk_apb edge
     - action
   * - S, the setup-phase edge
     - If the read may be answered with data (below), the word, half and polarization are registered
       with the read strobe of that buffer.
   * - S+1
     - The read strobe opens the buffer's read gate, so ``rclk`` takes this edge and the register file
       drives the word. ``apb_pready`` rises, and ``apb_prdata`` comes from the register file's output
       through the read multiplexer, whose select was registered at S.
   * - S+2
     - The transfer completes.

A buffer read therefore takes three clk_apb cycles, and a full read-out of both buffers (512 transfers)
takes 1,536. The read-out is measured in the bench.

*Quiet level.* ``capture_quiet`` is a single register on the free clk_core tree, high while no capture
can write a buffer. Core reset sets it. It clears at the edge at which capture takes a CAPTURE_CONTROL arm,
and at the edge A at which the correlator takes a training arm with TRAIN_CONTROL.capture at 1. It sets
again at the edge at which the register files take the last word of a capture, unless an arm from training
is then on its way to capture (between edges A and A+2). A training arm whose part capture ignores because
capture is busy leaves the level to the running capture, which sets it at its own last word. The register
is not behind the capture clock gate, whose clock stops on the edge after busy clears and would miss the
correlator's edge A, and it is not formed from the units' states.

*Crossing.* The quiet level crosses to clk_apb through a two-stage synchronizer whose second stage an APB
reset clears to "not quiet". The APB side answers a buffer read as follows:

- While the core-reset flag is high, the read completes at once with ``apb_pslverr`` and data 0, as every
  access of core-side state does.
- In the first two clk_apb edges after an APB reset, the read waits until the synchronizer has taken two
  edges, and is then answered by the level.
- While the synchronized level shows "not quiet", the read completes at once (two clk_apb cycles) with
  ``apb_pslverr`` and data 0.
- Otherwise it is answered with data as above.

No hold-off is needed after an arm. An arm is an APB write. The register holding the arm pulse loads at
clk_core edge K+2 of the access, and at K+3 the core side raises the acknowledge while capture, or the
correlator, takes the arm and the quiet level falls. Both levels cross through two-stage synchronizers of
the same depth, so the quiet level is seen on clk_apb no later than one edge after the acknowledge (the
one edge allows for the resolution of either first stage). The APB side registers ``apb_pready`` at the
edge after it sees the acknowledge, and the write completes at the edge after that. The next transfer's
setup-phase edge comes later still, so it finds the level low with at least one edge to spare. In the other
direction the first read after a capture has its ``rclk`` edge at least three clk_apb edges after the last
write (two synchronizer stages and the read strobe), far more than the one clk_core period that the
register file needs between a write and a read of the same word. The bench asserts this rule for every read
and every write, independent of the address.

*Outcome of a buffer read.*

.. list-table::
   :header-rows: 1

   * - state
     - outcome
   * - no capture since core reset, or after a capture is done
     - data, three clk_apb cycles
   * - capture armed through CAPTURE_CONTROL, waiting for symbols or writing
     - ``apb_pslverr``, data 0
   * - training armed with capture, from the correlator's arm until capture's last word
     - ``apb_pslverr``, data 0
   * - training armed with capture, with no valid symbols coming
     - ``apb_pslverr`` until the capture has run or a core reset ends it; the same holds for a
       CAPTURE_CONTROL arm without symbols
   * - training arm with capture that capture ignores as busy
     - as for the running capture
   * - during core reset, and until the core-reset flag releases
     - ``apb_pslverr``, data 0
   * - after core reset
     - data; the buffers keep their words, and a capture stopped by the reset leaves the words it wrote
   * - APB reset alone
     - the read waits for the synchronizer's two edges, then as for the level; the capture and the
       buffers are not affected
   * - after scan shift
     - data, undefined until a capture has run; a core reset is required before functional use

*After shift.* In shift mode both ports of each register file take every scan_clk edge with shift data on
their strobes and addresses, so the buffers' contents are undefined afterwards. The register-file model's
collision check is turned off in the shift simulation for that reason, and any other model message fails it.

The 1,333 MHz grade (release 4.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 is release 3.2 for hubs whose converter runs at 85.33 GS/s and carries 2.67 GBd subcarriers.
At two symbols per polarization per cycle the slice then needs clk_core at 1,333 MHz (0.750 ns). The
function at the ports is release 3.2's, cycle for cycle: the ID stays 0x53540003, the port latency 8 cycles,
the loop latency 7 cycles, the APB handshake's edges and the buffer read in one wait state. The outline,
pins and pin order are release 3.2's, so the grade drops into the same slot. Its targets are release 3.2's
with these changes:

.. list-table::
   :header-rows: 1

   * - item
     - release 3.2
     - release 4.0
   * - clk_core period (constraints, limits, timing target)
     - 0.833 ns
     - 0.750 ns
   * - clk_core period in simulation
     - 0.833 ns
     - 0.746 ns
   * - SRAM and register-file power for IR drop
     - 1.6 mW per 256x32, 2.67 mW per 256x64, 2.14 mW per 128x64 register file
     - 1.78 mW per 256x32, 2.97 mW per 256x64, 2.38 mW per 128x64 register file (17.82 mW in all)
   * - power on the traffic window (goal, TT)
     - at most 43.0 mW
     - at most 46.0 mW

The macro powers are release 3.2's scaled by 1,333/1,200 and rounded up, and like those they are estimates.
The power goal is release 3.2's 39.24 mW scaled by frequency (43.6 mW) with 5% for the faster cells.

*Simulated period.* The benches make clk_apb at exactly 5.000 ns. At 0.750 ns its edges would meet clk_core
at only three phases (5,000 = 6 x 750 + 500), so the crossings would be simulated at three phases. The
benches' time grid is 1 ps and they toggle clk_core every half period, so a period with an odd number of ps
(0.749 ns, half period 374.5 ps) is not made exactly and its edges fall at few phases as well. The grade is
therefore simulated at 0.746 ns: its half period of 373 ps lies on the grid, and 746 and 5,000 share only the
factor 2, so clk_apb's edges visit 373 clk_core phases. 0.746 ns lies within 1% of the timing target.

*Retimed registers.* Each register that moved takes the value that it would have formed from the values of
its old inputs, so no port and no register that a check binds to by name changes its value at any edge.

.. list-table::
   :header-rows: 1

   * - unit
     - release 3.2
     - release 4.0
   * - interpolator, read stage
     - ``coefficient``, the table word (32 flops a rail)
     - the four taps as radix-4 digits (``plus_one``, ``minus_one``, ``plus_two``, ``minus_two``) and a 9-bit
       ``correction`` that holds the rounding constant 16, the ones of the negative digits and the rows'
       bias; held with the word when APB takes the table read (69 flops a rail)
   * - interpolator, product stage
     - ``product``, sixteen 15-bit products (240 flops a rail)
     - ``partial_sum``, ``partial_carry`` and ``partial_third``: each output's four products, the correction
       and the rounding constant compressed to three carry-save rows, only the bits that can change (144
       flops a rail)
   * - interpolator, tap-sum stage
     - ``tap_sum``, four 17-bit sums (68 flops a rail)
     - ``scaled``, the three rows added and shifted, (sum + 16) >>> 5 in 12 bits (48 flops a rail);
       ``interpolated`` saturates it as before
   * - timing detector, difference stage
     - ``difference_a``, ``difference_b``, 9-bit differences
     - each difference as five radix-4 digits (negate, once, twice; 14 flops)
   * - timing detector, error stage
     - ``error``, the 20-bit sum
     - ``proportional_error`` and ``integral_error``: the sum shifted by KP and KI of the LOOP_GAIN value
       that the loop filter's update will use (the register's next value at that edge)
   * - loop filter
     - shifts and two adds
     - two adds and the saturations, from the shifted errors
   * - NCO
     - ``step_used``, a multiplexer of FREQ_OVERRIDE and the loop step
     - ``step_used``, a register loaded at every edge with the choice that CONTROL.loop_open, FREQ_OVERRIDE
       and the loop step will hold after the edge
   * - correlator
     - the window terms and a three-operand add in the accumulate
     - each rail's and phase's two-symbol sum and difference registered one stage earlier; the accumulate is
       a one-hot choice of one term, negated by carry-in, and a two-operand add
   * - register file and correlator, APB reads
     - ``core_read_data`` from a multiplexer on the held address
     - the held address (12 flops) and the accumulator index (7 flops) taken into clk_core registers at the
       edge that accepts the request; ``core_read_data`` and the correlator's ``accumulator_value`` loaded
       from multiplexers of clk_core registers at the edge where release 3.2 loaded ``core_read_data``

The interpolator's retimed stages hold 768 flops over the four rails, against 1,232 product and tap-sum flops
in release 3.2. The stage valids, the detector's valids, the loop's settings and every macro pin are release
3.2's, with the same names.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - count
     - written by
     - read by
   * - tap tables, one per rail
     - fakeram7_256x32
     - 4
     - APB
     - the rail's address, every cycle (from release 3.1 only when the address changes, see above)
   * - reference banks, one per polarization
     - fakeram_256x64
     - 2
     - APB
     - correlator, and APB
   * - capture buffers, one per polarization
     - fakeram7_128x64
     - 2
     - capture
     - APB

The project models each macro itself: a plain write, no initial contents, and a read port that holds its word in cycles without a read. The kit's models OR a write into the old word, and fakeram7_128x64 has none. Every SRAM is on clk_core (from release 3.1 through its own clock gate).

Size
----

The sizing parameter is ``TAPS``, the taps per phase (4, within the accepted 3 to 6). A table word holds TAPS taps of 8 bits, so 4 keeps the 256x32 macros.

RTL freeze
----------

The RTL is frozen at commit 9d12fac, with TAPS = 4. The outline was fixed then from the synthesized area
at the starting utilization of 53% (Sawfish-TR layout flow, Outline), and never grows.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 141.48
     - 141.48
     - 20,017
   * - core
     - 137.16
     - 137.16
     - 18,813

Any later RTL change needs a reason from a report, a review or a failing test, and is recorded with it.

