First placement of the full RTL
===============================

The flow was run from synthesis to detailed placement on the full RTL, first at 32 taps and then at the
committed 24 taps. Timing is the slow corner (slow_1p08V_125C with the memories' slow Liberty), 5% OCV
derates and 3% setup uncertainty, with ideal clocks. Congestion is the global router's, with the layer
adjustments that the routing stage will use (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5).

The first run missed setup by 1.19 ns on two endpoints, both in the core's copy of the fabric reset::

    Startpoint: fabric_rst_n (input port clocked by fabric_clk)
    Endpoint: u_fabric_link_reset.sync_out$_DFF_PN0_
                                9.000    9.000 ^ input external delay
                                8.510    8.510   max_delay
                                        -1.192   slack (VIOLATED)

The fabric reset is an AHB input, so its arrival already holds the 9 ns input budget, and the fabric to
core crossing bound of one core period then left it no time inside the block. That path alone now has
its own bound, the AHB budget plus one core period (17.51 ns). Every other fabric to core path keeps the
8.51 ns bound. The second run met timing at placement.

The third run is at 24 taps. Synthesis gave 56,121 cells, of which 11,397 are ABC buffers that the
floorplan removes, and 9,552 flip-flops. The outline follows from 851,690 um2 of cells and 998,433 um2 of
memories at 52%: core 3,811.68 x 933.66 um, die 3,832 x 958 um (4:1), starting utilization 51.99%.

=====  ======  =================  ===============  ================  ==========  ==========
Run    TAPS    Die (um)           Placed WNS/TNS   Global route      Overflow    Metal2 use
                                  (ns)             WNS/TNS (ns)
=====  ======  =================  ===============  ================  ==========  ==========
1      32      3,908 x 977        -1.192 / -2.384  -1.209 / -2.418   0           46.4%
2      32      3,904 x 976        met (+0.231)     -0.184 / -2.299   0           46.5%
3      24      3,832 x 958        met (+0.519)     -0.035 / -0.035   0           44.3%
=====  ======  =================  ===============  ================  ==========  ==========

In run 3 the worst path after global routing is a step of the peak search's divider
(``u_peak_search.pick[2]`` to ``u_peak_search.remainder[11]``, 19 levels of logic), 35 ps short. The router
used 44.3% of Metal2, 35.5% of Metal3, 9.1% of Metal4 and 3.9% of Metal5, with no overflow, and the
placer's final weighted congestion was 1.019. Cell area after repair is 1,885,330 um2 with the
memories (53% of the core).

No 500 um stretch of the band exceeds the 60% limit of the design review (item B2):

=======  ============  ===========
Stretch  x (um)        Utilization
=======  ============  ===========
0        10 to 510     35.5%
1        510 to 1010   47.5%
2        1010 to 1510  46.5%
3        1510 to 2010  46.6%
4        2010 to 2510  41.6%
5        2510 to 3010  42.3%
6        3010 to 3510  19.3%
7        3510 to 3822  4.6%
=======  ============  ===========

The densest 500 um window starts at 770 um and holds 48.2%. The east end stays light, since the report
port and the spare gates are all that is placed east of the record memories.

The floorplan check passes on the placed database, and ``signoff run --early`` on it passes sdc (22 of 22),
constrained (19 of 19) and exceptions (3 of 3).

Not run: clock tree, routing, extraction, hold at the fast corner, IR drop and scan. Every constant input
gets a tie cell of its own, mostly the reset pins of flip-flops without a reset (8,255 sg13g2_tiehi and
1,021 sg13g2_tielo). The sign-off's cell count leaves them aside, but the placement carries them.
