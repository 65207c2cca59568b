Router violations
=================

The first detailed route after the global-route changes ended with 16 violations after 12 rounds:

::

    [INFO DRT-0199]   Number of violations = 16.
    violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (4.5600, 6.9600) - (136.5600, 7.3600) on Layer M8
    violation type: Metal Spacing
        srcs: net:_06993_ inst:u_tap_table_xq.u_ram
        bbox = (28.4780, 56.0640) - (28.5020, 56.1120) on Layer M4

Cause and fix
-------------

- 14 on M8 and M9: each VDD and VSS strap pair (1.6 um wide) stood 0.4 um apart, and the technology LEF
  asks 1 um beside wires of 1 um and wider. The spacing in ``flow/pdn.tcl`` is now 1 um.
- 2 on M4: the upper tap table of each column abutted the lower one, and the wire into its lowest pin
  (``rd_out[0]``, 48 nm above its edge) broke the spacing to the lower table's obstruction (the router had
  warned that both pins could be entered only too near a blockage). ``flow/macro_place.tcl`` now leaves three M4 tracks (0.144 um) between them.

The flow ran again from the macro placement. Detailed routing then ended with no violation.
