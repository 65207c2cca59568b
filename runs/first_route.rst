First route
===========

``make route`` after the first tree in the flow. The repair after the tree left setup at +5.8 ps and hold
at +10.0 ps on placement estimates, with 2,134 hold buffers. The worst hold before repair was on the tap
tables (``u_tap_table_yq.u_ram/wd_in[6]``, -128.7 ps).

Global routing ended with four gcell edges over its reserve on M6, all with free tracks, at the east edge
of the YI/YQ column:

::

    M6              312453         89407           28.61%             1 /  0 /  5
    violation type: Horizontal congestion
        srcs: net:_03326_ net:_03335_ net:_25221_ net:_25546_ net:_26721_ net:_26864_ net:net1185
        comment: capacity:6 usage:7 congestion:1
        bbox = (66.1200, 53.5800) - (66.6900, 54.1500) on Layer -

The route did not go on to detailed routing. The cause is taken up in ``global_route_overflow.rst``.
