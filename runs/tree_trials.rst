Clock tree trials
=================

The tree was first built in scratch sessions on ``3_place.odb``, with the SRAM clock pins off the tree and
hung on it afterwards, to choose its structure. Figures are clk_core insertion and skew over the
rising-edge registers and SRAM pins, midway between early and late, on placement estimates.

Own trunk with a list of nets
-----------------------------

The root mux went to the corner pin, three LVT BUFx16f buffers ran to the core centre, and the builder was
given the trunk's last net, the two gated nets and the clk_apb net.

::

    trunk slow: insertion 508.8 skew 195.8  min 313.0 u_interpolator_xi.product[0][2][6]$_DFF_P_/CLK
                max u_training_correlator.next_y[42]$_DFFE_PP_/CLK

The gated registers came about 170 ps after the free ones, since with a list of nets the builder builds
each net's tree on its own and balances none against the others. The latest sinks are all behind
``u_correlator_clock_gate``.

Stock builder through the trunk
-------------------------------

Without the list, the builder takes each clock from its source, passes the fixed trunk and balances the
gated branches against the free ones. With LVT cells it still missed insertion. The path showed two
buffers added on the port net ahead of the mux (34 ps), an RVT mux (62 ps) and an SRAM hung on a leaf 46 um
away (81 ps of wire). The port nets were made dont_touch, the muxes and clock cells SLVT, the trunk cut to
two buffers, and each SRAM given a copy of the nearest leaf buffer at its pin.

==================================  ===============  ==========  ===============  ==========
Tree                                SS insertion     SS skew     FF insertion     FF skew
==================================  ===============  ==========  ===============  ==========
own trunk, list of nets, LVT        508.8            195.8       301.8            119.8
stock through 3-buffer trunk, LVT   445.0            99.5        284.3            84.9
stock through 2-buffer trunk, SLVT  275.2            26.9        177.1            25.2
==================================  ===============  ==========  ===============  ==========

The last one is the flow's tree. A skew limit of 60 ps gave the same tree as none, and the flow asks for no
skew on purpose. The H-tree with gates at its taps was not tried, because an always-enabled gate leaves its
registers untimed in the flow's timer.
