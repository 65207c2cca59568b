Sawfish-TR interface
====================

This document gives what is seen at the ports and registers of ``sawfish_tr``. The function behind them, the pipeline and the reset rules are in the Sawfish-TR specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - description
   * - clk_core
     - in
     - 1
     -
     - southwest corner
     - core clock, 1.125 GHz
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - southwest corner
     - core reset, active low
   * - chn_xi, chn_xq, chn_yi, chn_yq
     - in
     - 28 each
     - clk_core
     - west
     - four 7-bit samples, sample 0 (oldest) in bits 6 to 0
   * - chn_valid
     - in
     - 1
     - clk_core
     - west
     - the cycle carries a word
   * - eq_xi, eq_xq, eq_yi, eq_yq
     - out
     - 32 each
     - clk_core
     - east
     - four 8-bit samples, sample 0 in bits 7 to 0, zero in an invalid slot
   * - eq_sym_valid
     - out
     - 2
     - clk_core
     - east
     - bit 0 marks samples 0 and 1, bit 1 samples 2 and 3
   * - clk_apb
     - in
     - 1
     -
     - south
     - APB clock, 200 MHz, asynchronous to clk_core
   * - apb_presetn
     - in
     - 1
     - asynchronous
     - south
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - clk_apb
     - south
     - APB control
   * - apb_paddr
     - in
     - 14
     - clk_apb
     - south
     - byte address
   * - apb_pwdata
     - in
     - 32
     - clk_apb
     - south
     - write data
   * - apb_prdata
     - out
     - 32
     - clk_apb
     - south
     - read data, zero outside the cycle that completes a read
   * - apb_pready
     - out
     - 1
     - clk_apb
     - south
     - high only in the cycle that completes an access
   * - apb_pslverr
     - out
     - 1
     - clk_apb
     - south
     - error, high only with apb_pready
   * - apb_irq
     - out
     - 1
     - clk_apb
     - south
     - interrupt, level
   * - scan_clk
     - in
     - 1
     -
     - south, west end
     - test clock, shift mode only
   * - scan_mode, scan_en
     - in
     - 1 each
     - static
     - south, west end
     - test controls, 0 in functional mode
   * - scan_in
     - in
     - 8
     - scan_clk
     - south, west end
     - chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - south, west end
     - chain outputs (tied low before stitching)

APB transfers
-------------

The slave follows APB3. A transfer starts with ``apb_psel`` high and ``apb_penable`` low, and completes in the first access cycle with ``apb_pready`` high. Every transfer has wait states while it crosses to clk_core and back, 5 to 7 clk_apb cycles from setup to completion, more where a memory access waits. ``apb_pslverr`` is high in the completing cycle of a transfer that fails. From release 3.2 a capture-buffer read does not cross: it takes three clk_apb cycles (one wait state), or two when it fails.

A transfer that crosses is carried by a four-phase handshake, and a new one starts only once the core side has dropped the acknowledge of the one before. A transfer set up in the cycle after the previous one completes therefore takes one clk_apb cycle more than one set up after an idle gap. With clk_core at 833 ps and clk_apb at 5 ns, a register read or write in the bench takes 5 clk_apb edges from the setup-phase edge to the completing edge after an idle gap, and 6 when set up right after another transfer.

A transfer fails, and has no effect, when:

- its address is not in the register map, or ``apb_paddr[1:0]`` is not zero;
- it writes a read-only location;
- the core domain is in reset when the transfer starts or while it waits (a write may still land in the second case).

A failed read returns 0.

Reserved bits read as zero and ignore writes.

Register map
------------

Addresses are byte addresses. Every register resets with ``core_rst_n`` and keeps its value through an APB reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x53540003
     - block identifier and version. [31:16] 0x5354, [15:0] the functional release: 0x0001 for releases 1.0 to 2.0, 0x0002 for releases 2.1 to 3.1, 0x0003 for release 3.2
   * - 0x004
     - CONTROL
     - RW
     - 0x0
     - [0] loop_open: the NCO adds FREQ_OVERRIDE in place of the loop step. [1] clear: writing 1 zeroes phase, integrator and step, reads 0
   * - 0x008
     - LOOP_GAIN
     - RW
     - 0x402
     - [3:0] kp_shift, [11:8] ki_shift
   * - 0x00C
     - FREQ_OVERRIDE
     - RW
     - 0x0
     - [15:0] signed step in 2^-20 sample per cycle
   * - 0x010, 0x014, 0x018, 0x01C
     - SKEW_XI, SKEW_XQ, SKEW_YI, SKEW_YQ
     - RW
     - 0x0
     - [9:0] signed skew in 1/256 sample
   * - 0x020
     - PHASE
     - RO
     - 0x0
     - [22:0] NCO phase, sign-extended
   * - 0x024
     - FREQUENCY
     - RO
     - 0x0
     - [23:0] integrator, sign-extended
   * - 0x028
     - SLIP_COUNT
     - RW
     - 0x0
     - [15:0] inserts, [31:16] discards, each saturating. A write of any value clears both
   * - 0x02C
     - IRQ_STATUS
     - W1C
     - 0x0
     - [0] discard, [1] training done, [2] capture done, [3] insert (from release 2.1)
   * - 0x030
     - IRQ_ENABLE
     - RW
     - 0x1
     - [3:0] enables for IRQ_STATUS ([3] from release 2.1, reset 0)
   * - 0x040
     - TRAIN_CONTROL
     - RW
     - 0xE400
     - [5:0] leaf, [9:8] XI component, [11:10] XQ component, [13:12] YI component, [15:14] YQ component. [30] capture (from release 1.1): an accepted arm with this bit at 1 also arms capture, aligned to the correlator's symbol 0. Writing 1 to [31] arms, and [31] reads 0
   * - 0x044
     - TRAIN_STATUS
     - RO
     - 0x0
     - [0] busy, [1] done, [2] invalid. Done and invalid clear at an arm
   * - 0x048, 0x04C, 0x050, 0x054
     - TRAIN_PEAK_XI to TRAIN_PEAK_YQ
     - RO
     - 0x0
     - [4:0] peak bin, [31:16] signed peak value
   * - 0x060
     - CAPTURE_CONTROL
     - RW
     - 0x0
     - writing 1 to [0] arms. Reads [0] busy, [1] done, [2] invalid, [3] from_training (from release 1.1). Done and invalid clear at an arm. from_training is set when capture takes an arm from TRAIN_CONTROL and cleared when it takes an arm through this register
   * - 0x800 + 0x80 r + 4 b
     - ACCUMULATOR
     - RO
     - 0x0
     - rail r (0 XI, 1 XQ, 2 YI, 3 YQ), bin b = 2 lag + phase (0 to 31), signed 16-bit value sign-extended
   * - 0x1000 + 0x400 r + 4 a
     - TAP_TABLE
     - RW
     - none
     - rail r, phase a (0 to 255): tap t in bits 8t+7 to 8t
   * - 0x2000 + 0x800 p + 8 w + 4 h
     - REFERENCE
     - RW
     - none
     - polarization p (0 X, 1 Y), word w (0 to 255), half h (0 bits 31 to 0, 1 bits 63 to 32)
   * - 0x3000 + 0x400 p + 8 m + 4 h
     - CAPTURE
     - RO
     - none
     - polarization p, word m (0 to 127), half h

From release 3.1 a tap table is read only at an edge where its output might not hold the word at the
address that its rail presents: an APB access of that table, the first edge after core reset or after an
access, and any edge at which the address differs from the last one read for the rail. The words on the
outputs are those of a read at every edge, so firmware can't tell release 3.1 from 3.0. After scan shift,
a core reset and a reload of the tap tables are required before functional use.

A write of the low half of a REFERENCE word is held in a staging register of that bank, and the write of the high half writes the whole word. The staging register has no reset, so it keeps its value through both resets and is undefined after power-up. Reads return each half from the bank. The SRAMs have no initial contents, so a location read before it is written returns unknown data.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB access to a tap table while the rail reads it
     - The access takes the table's port for one cycle. That rail's word in that cycle reuses its previous coefficients and offset, corrected by the word's slip step (specification, Tap-table access from APB).
   * - APB write of a new word at the address that a rail is reading, with the phase held (from release 3.1)
     - The write clears that table's valid bit, so the table reads afresh at the next edge that reads for
       the rail. The rail's words use the new word exactly as in release 3.0 (specification, Gated SRAM
       clocks and tap-table reads).
   * - APB access to a reference bank while the correlator reads it
     - The correlator reads first. The APB access waits for a cycle in which the correlator does not read that bank.
   * - REFERENCE write to a word of the leaf being measured
     - The measurement uses the old or the new word (free). Firmware writes a leaf only while the correlator is not armed with it.
   * - APB read of a capture buffer while capture is armed (to release 3.1)
     - Capture writes first. The read waits for a cycle without a capture write to that buffer, so it can wait until capture is done. The data read is the word as it stands at that cycle.
   * - APB read of a capture buffer while a capture is armed or running (from release 3.2)
     - The read completes at once with ``apb_pslverr`` and data 0. Firmware reads the buffers after CAPTURE_CONTROL shows done. A capture armed from training or through CAPTURE_CONTROL that gets no valid symbols keeps the buffers unreadable until it has run or a core reset ends it.
   * - APB read of a capture buffer right after the arming write completes (from release 3.2)
     - Already refused: the capture's quiet level reaches the APB side before the arming write completes (specification, Two-clock capture buffers, Crossing).
   * - APB read of a capture buffer in the first two clk_apb edges after an APB reset (from release 3.2)
     - The read waits until the quiet level's synchronizer has taken two edges, and is then answered by that level: data when no capture is armed or running, ``apb_pslverr`` otherwise.
   * - APB access while core_rst_n is asserted
     - ``apb_pslverr`` without effect, except a write already in flight, which may land.
   * - APB access while apb_presetn is asserted
     - Not accepted. ``apb_pready`` stays low from the third clk_apb edge after ``apb_presetn`` falls until the reset ends, and an access that starts meanwhile is answered after it.
   * - ``apb_presetn`` during an aligned capture (from release 1.1)
     - The capture runs on, and the words that it takes, its done, invalid and interrupt do not depend on the
       reset. It takes 256 valid symbols, 128 clk_core cycles in traffic without gaps, so a CAPTURE_CONTROL read
       after the reset finds it running (0x9) or ended (0xA) as the clock ratio decides, with from_training
       set in both. The read returns the value at its own sampling edge (Release 4.0).
   * - training arm while training is busy
     - Ignored. The running measurement completes with the fields latched at its own arm. The write still stores the new fields, which read back and are used at the next accepted arm.
   * - capture arm while capture is busy
     - Ignored.
   * - training arm with TRAIN_CONTROL.capture at 1 while training is busy (from release 1.1)
     - Ignored by both units. The fields are stored as for any training arm.
   * - training arm with TRAIN_CONTROL.capture at 1 while capture is busy (from release 1.1)
     - Training runs. Capture takes the arm two clk_core edges after the correlator, if it is no longer busy then, and ignores it otherwise, keeping from_training. A capture whose done is set at the edge after the correlator's arm or earlier is followed by the aligned capture, one whose done is set later is not.
   * - CAPTURE_CONTROL arm while an aligned capture runs (from release 1.1)
     - Ignored, as any capture arm while busy. from_training stays 1.
   * - CAPTURE_CONTROL arm and an arm from training in the same cycle (from release 1.1)
     - Can't occur, since each arm comes from its own APB write and two writes are at least one handshake apart.
   * - ``core_rst_n`` between the correlator's arm and capture's (from release 1.1)
     - Both measurements stop and capture takes no arm.
   * - CONTROL.clear, a skew, gain or override write during traffic
     - Takes effect at one clk_core edge within the access. The order against the datapath within the access is free. Before release 3.2 every access of core-side state acts, or is sampled, at one clk_core edge within the access; releases 3.2 and 4.0 fix that edge (Release 4.0).
   * - IRQ_STATUS write of 1 in the cycle that sets the same bit
     - The bit stays set.
   * - SLIP_COUNT write in the cycle of a slip
     - The counter is cleared and that slip is not counted.
   * - IRQ_STATUS write of 1 to bit 3 in the cycle of an insert (from release 2.1)
     - The bit stays set.
   * - IRQ_ENABLE write in the cycle of an insert (from release 2.1)
     - The enable takes the written value, and IRQ_STATUS.insert is set. The interrupt output follows both
       at the next edge.
   * - SLIP_COUNT write in the cycle of an insert (from release 2.1)
     - The counter is cleared and that insert is not counted, and IRQ_STATUS.insert is still set.

Release 3.2
-----------

Release 3.2 changes three things at the ports, and firmware can tell it by ID 0x53540003:

- A capture-buffer read is answered on the clk_apb side in three cycles, so a full read-out of both
  buffers takes 1,536 clk_apb cycles, against 5 to 7 or more cycles a word through the handshake before.
- A capture-buffer read while a capture is armed or running, as the clk_apb side knows it, completes at
  once with ``apb_pslverr`` and data 0, where release 3.1 waited for a cycle without a capture write. The
  wait is not kept, since an aligned capture armed from training may wait indefinitely for its training
  block and the bus would hang.
- A read in the first two clk_apb edges after an APB reset waits for the quiet level's synchronizer, so a
  read right after an APB reset alone returns data when no capture is armed.

A buffer read during core reset, or before the core-reset flag releases, still fails, as every access of
core-side state does. The buffers keep their words through either reset, and after scan shift their
contents are undefined. The timing and the outcome in every state are given in the specification (Two-clock
capture buffers, release 3.2).

Release 4.0
-----------

Release 4.0, the 1,333 MHz grade, has release 3.2's ports, register map, ID (0x53540003) and behaviour
cycle for cycle, with clk_core at 750 ps. A transfer that crosses takes the same number of clk_core edges
as in release 3.2, so with clk_core faster it takes the same or fewer clk_apb cycles. Every access of
core-side state acts, or is sampled, at a fixed clk_core edge of the access, counted from the first
clk_core edge after the clk_apb edge at which the request rises (the request edge). That is the
access-phase edge, or the edge after it for a transfer set up in the cycle after one that crossed. With R
the request edge:

========================================================  ==============================================
access                                                    edge
========================================================  ==============================================
register write                                            the register takes the value at R+4
write through a pulse (CONTROL.clear, TRAIN_CONTROL arm)  acts at R+5
tap-table read or write                                   takes the table's port at R+5
register read                                             returns the register's value after R+3
SLIP_COUNT and IRQ_STATUS read                            returns the value after R+3, which holds the
                                                          slips of NCO updates at R+2 or earlier
ACCUMULATOR read                                          holds the symbols that the output register
                                                          drove at R+0 or earlier
========================================================  ==============================================

The edges hold for releases 3.2 and 4.0. They were measured on release 3.2, and the grade's retiming bench
holds every access of the grade to them, so a setting written in traffic (LOOP_GAIN, FREQ_OVERRIDE,
CONTROL.loop_open or CONTROL.clear) reaches the same loop update as in release 3.2, and a read returns the same value.

Aligned arm against the channelizer's words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edges of an accepted TRAIN_CONTROL arm with capture at 1 follow from the table above, the port latency
of 8 cycles and the correlator's rule that it counts from the slots driven at the second edge after it
takes the arm. They hold in release 3.2 as in release 4.0.

======================  ========================================================================
edge after the request  event
======================  ========================================================================
-1                      the input register takes the first chn_* word that can be counted
5 (A)                   the correlator takes the arm
7 (A+2)                 capture takes its part, and the output register drives the word of edge -1
                        (the first counted slots)
======================  ========================================================================

Edge -1 is the last clk_core edge at or before the clk_apb edge at which the request rises. The first
counted word F is the first valid word taken at or after it. The number of words between a clk_apb edge and F therefore
depends on the clock ratio and phase, and a block placed from a clk_apb edge moves by a word or more
between 833 ps and 746 ps.

A training block peaks at the lag of its first symbol among the counted symbols, and the correlator's 143
symbols hold a 128-symbol block at lags 0 to 15. The output word of valid word k is read around window
sample 8, which is sample 0 of valid word k-2, moved by the rail's read point p (phase plus skew, -4 to +4
samples). A block whose first symbol is symbol e (0 or 1) of valid word F+d therefore peaks at lag
2d + 4 + e - p/2, between 2d + 2 + e and 2d + 6 + e. Its first symbol must be placed in valid words F-1 to
F+4 to fall inside the window at any read point, and a block that starts with symbol 0 of F+3 peaks at lag
8 to 12.
