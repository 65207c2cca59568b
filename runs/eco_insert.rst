Insert interrupt as a metal-only ECO
====================================

``make insert-layout`` runs ``eco/insert_eco.tcl`` on the routed spare database (``runs/spare_cells.rst``)
and leaves ``build/insert/flow``. The RTL and model of the change are the second patch,
``eco/insert_interrupt.patch``, applied by ``make insert-source`` after the capture patch.

Mapping
-------

Every net of the change is found by its place in the grade's logic, and the script stops unless each
query finds exactly one object (``eco.log``, ECO-0011 and ECO-0012):

- the IRQ_STATUS write strobe (low in a write cycle to IRQ_STATUS): the one input that the next-state gates
  of all three IRQ_STATUS flops share, other than register outputs (``_28062_``),
- the IRQ_ENABLE strobe in both senses, from the next-state gates of the three IRQ_ENABLE flops
  (``_28055_`` and ``_28054_``),
- the IRQ_STATUS and IRQ_ENABLE word decodes (complemented): the partners of IRQ_STATUS[2] and
  IRQ_ENABLE[2] in the bit-2 read gate (``net1235``, ``_23101_``),
- the state selection: of the inputs two gates after the bit-2 read gate, the net that reaches the most
  read-data bits (``net1076``), and the selection gate of bits 3 and 1 (``_62073_``, ``_61989_``),
- the bit-0 gate that takes the ID word's decode together with CONTROL.loop_open (``_61851_``, an OA211),
- registers by name: the core reset, slip_insert, core_write_data[3], loop_open, core_address[2].

The gates of the change, as mapped (``eco_gates.txt``):

==================  ======  =====================  =====  ============================================
Entry               Kind    Spare                  Group  Function
==================  ======  =====================  =====  ============================================
status              flop    spare_g52_flop1        g52    IRQ_STATUS.insert
enable              flop    spare_g53_flop0        g53    IRQ_ENABLE.insert
reset               INV     spare_g59_inv1         g59    reset from the core reset flop's QN
status_clear        NOR2    spare_g64_nor1         g64    write of 1 to bit 3 of IRQ_STATUS
status_hold         OR2     spare_g64_or           g64
status_keep_n       AND2    spare_g57_and          g57
status_next         NOR2    spare_g57_nor1         g57    next state of IRQ_STATUS.insert
enable_mux          OAI22   spare_g57_oai          g57    write data or hold
enable_next_n       NAND2   spare_g59_nand1        g59
enable_next         INV     spare_g52_inv1         g52    next state of IRQ_ENABLE.insert
interrupt_any_n     OR2     spare_g52_or           g52
interrupt_old_n     INV     spare_g64_inv1         g64
interrupt_next      OAI22   spare_g64_oai          g64    the interrupt flop's new D
bit3_term_n         OAI22   spare_g76_oai          g76    bit 3 at IRQ_STATUS and IRQ_ENABLE
bit3_term           INV     spare_g76_inv1         g76
bit3_map            AND2    spare_g76_and          g76    into ``_62073_``/A2
id_word_n           NAND2   spare_g76_nand0        g76    ID word decode
bit1_map            AND2    spare_g54_and          g54    into ``_61989_``/A3
control_bit         NOR2    spare_g76_nor0         g76    CONTROL bit 0 alone, into ``_61851_``/A1
==================  ======  =====================  =====  ============================================

19 spares in seven groups: 2 SDFHx1, 3 NOR2x1, 2 OR2x2, 3 AND2x2, 2 NAND2x1, 4 INVx1 and 3 OAI22x1. The
read-data entries sit in the LVT group g76 beside the read multiplexer, except ``bit1_map``, since that
group has one AND2. ``_61851_``/A2, the ID word's decode, moves to the tie-low net, so that ID bit 0
reads 0. No gate clears it alone, because the same OA211 also gives CONTROL bit 0, which ``control_bit``
(loop_open and core_address[2], from both flops' inverting outputs) now brings in at A1. No cell is added,
removed, moved or resized.

The script maps in two passes: first each gate at the centre of its sources and its load, then each again
at the centre of those and of the entries that read it. A first run, before the second pass and with
``control_bit`` as an AND2 of the positive nets, put that gate 24 um from the bit-0 gate and gave
core_read_data[0] -40.4 ps at SS with placement parasitics. The second pass and the NOR2 on the flops'
outputs in the LVT group took that to -16.2 ps with the same estimate, and to +46.5 ps extracted.

Budget and slack
----------------

Slack of every endpoint that the change reaches, before the ECO on the spare database and after it, each
with extracted parasitics and the functional constraints (``make insert-endpoints``):

========================  =========  =========  =========  =========  =====================================
Endpoint                  setup SS   setup SS   hold FF    hold FF    worst setup path after, from
                          before     after      before     after
========================  =========  =========  =========  =========  =====================================
core_read_data[3]/D       +67.5 ps   +23.0 ps   +53.9 ps   +53.9 ps   core_address[3] (the crossing)
core_read_data[0]/D       +53.5 ps   +46.5 ps   +71.4 ps   +71.5 ps   core_address[2] (the crossing)
core_read_data[1]/D       +77.0 ps   +76.7 ps   +44.9 ps   +46.2 ps   core_address[8] (the crossing)
interrupt/D               +436.9 ps  +343.1 ps  +70.2 ps   +63.5 ps   core reset
IRQ_STATUS.insert/D       (new)      +163.6 ps  (new)      +60.8 ps   core_address[2]
IRQ_ENABLE.insert/D       (new)      +197.2 ps  (new)      +63.4 ps   core_address[3]
========================  =========  =========  =========  =========  =====================================

The plan's budget for an OR of two spare gates was 35 to 50 ps. Bit 3 took the AND at the selection gate's
input with the most slack and lost 44.5 ps, within the 67.5 ps that it had, so the crossing bound of one
clk_core period holds without a longer bound. Hold at FF needed no spare buffer.

Routing
-------

42 nets gained or lost a pin (``eco_rerouted_nets.txt``): the 17 spare gate outputs, 16 grade nets that
gain a spare input or lose a pin to one, the two spare flops' outputs, and 7 tie-low nets. They were routed
again on M2 to M7, and the detailed router ended with no violation after two iterations (8 after the first). The layout's
DEF differs from the spare database's in 50 nets: the 42 and 8 neighbours that the router ripped up. The
configuration's goal allows a quarter more than the 42, 53, as for release 1.1.

The GDS layers that differ from the spare database's (``make insert-gds-layers``, KLayout region XOR):

=======  ============  ==================
Layer    Polygons      XOR area (um2)
=======  ============  ==================
M2       814           1.379
V1       119           0.039
V2       268           0.087
M3       663           2.508
V3       181           0.078
M4       560           4.259
V4       109           0.063
M5       349           2.363
V5       76            0.058
M6       172           7.340
V6       45            0.046
M7       68            2.084
=======  ============  ==================

M1, M8, M9, V7, V8 and every base layer are equal. The M1 layer holds 17 more shapes, the M1 enclosures of
new VIA12 cuts, but all lie inside the cell pins they land on, so its region is unchanged.

Equivalence
-----------

The project's own check proves the ECO netlist equal to the RTL with both patches (``make insert-checks``,
equivalent, a full proof). It pairs registers by name, so its copy of the netlist names the two spare flops
of the change by the registers that synthesis gives the RTL (``eco_registers.txt``). Without that it ended
inconclusive after 14 minutes, finding no relation between the registers. The sign-off's equiv proves the
ECO netlist equal to the synthesized RTL with both patches.
