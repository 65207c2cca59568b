Global route overflow
=====================

Every run ended with one to five gcell edges one track over the router's reserve on M6, in the gcells just
inside the east (pin) edge of the YI/YQ column, with free tracks and no edge short of tracks.

Cause
-----

Over a column M2 and M4 are blocked by the macro, so a net that crosses it runs on M6. The nets in the
congested gcells are register-file and repair nets with cells on both sides of the column near the joint of
the two tables (x 55 and x 69 to 77), and table read data going west and north:

::

    _21310_: _57391_/Y@(69.012,55.08) hold4584/A@(55.782,54.0)
    _07062_: u_tap_table_yi.u_ram/rd_out[5] ... _56254_/A1@(13.392,49.68)
    net398: rebuffer398/Y@(52.758,54.27) _45340_/A@(98.82,54.27)

The hot gcells hold the M6 supply straps (pitch 5.4 um), which is why their capacity is 4 to 8 tracks.

Tries
-----

=================================================  ======================
Change                                             Edges over the reserve
=================================================  ======================
platform reserve (25% on M2 to M7)                 4 to 5
M6 reserve 15%                                     2
M6 reserve 10% or 5%                               1 to 3
M6 15%, timing-driven routing off                  1
M6 reserve 0 in a region along the pin edges       262 (the region cuts)
full reroute after repair                          5
no repair at global route, hold margin 20 ps       2
the same with the tap-table offset                 5
M4 and M6 reserve 15%, repair at global route      1
=================================================  ======================

A lower reserve on M6 hardly changed the capacity of these gcells, since the straps and the macro set it.
The last setting is kept. The remaining edge has free tracks, and detailed routing closed with no
violation (``final_layout.rst``), so ``make route`` stops only on an edge short of tracks.

What is left
------------

The cure is in placement: the register file's logic belongs in the south, near the APB pins, and not
between the columns. That was not tried.

Cure
----

The register file and the bridge, with their own logic, now sit in a region below the tap tables by the
APB pins. The final global route has no gcell edge over the reserve, with the platform's 25% on every layer
(``closure_layout.rst``), and ``make route`` now stops on any edge over the reserve.
