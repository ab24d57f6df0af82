First routed block
==================

The placed database of placement trial run 3 (24 taps, before scan insertion) was taken through the
clock tree, global and detailed routing, fill, GDS and the hand-off views, and the full sign-off was run
on it. Timing is the slow corner with 5% OCV and 3% setup uncertainty, hold the fast corner, as in the
placement trial. The scan chains were not in this database, so every figure below is of the functional
netlist alone.

.. image:: route-first.png

Clock tree
----------

The tree builder alone gave a core tree of 3,600 ``sg13g2_buf_16`` at 3.08 ns mean insertion and
0.72 ns of skew at placement. Its latency balancer delays the free registers and the memories to match
the branches behind the 35 clock gates, and with 100 um between buffers the register tree was 17 levels
deep::

    FAIL insertion delay 3.084 ns mean, 2.817 to 3.538 ns over the sinks, limits 2.550 to 2.850 ns
    FAIL skew 0.722 ns, limit 0.600 ns

With ``sg13g2_buf_4`` and ``sg13g2_buf_8``, 200 um between buffers and the memories clustered two at a
time, the same tree came to about 2.6 ns, but whole gated branches still sat up to 0.3 ns early or late.
The clock stage now measures each gated branch against the free tree after the tree builder, adds a
buffer behind an early gate and moves a late gate one level up the tree, three passes at most. It then
builds the trunk, four ``sg13g2_buf_8`` from the ``core_clk`` pin on the north edge down the pocket's
east column into the band and on to the roots, and splits any clock net above the fanout limit of 8
(the fabric root had 32 loads). The trunk needed no padding, since the tree below already gave the
insertion that the neighbours are balanced to::

    core clock trunk: 4 stages, 0 delay buffers, mean insertion 2.793 ns over 9336 sinks
    PASS insertion delay 2.773 ns mean, 2.543 to 2.942 ns over the sinks, limits 2.550 to 2.850 ns
    PASS skew 0.399 ns, limit 0.600 ns

On the routed database with the extracted slow SPEF the project's clock check gave 2.635 ns and
0.421 ns, both within their limits.

Routing
-------

Global routing had no overflow, with 46.1% of Metal2, 39.8% of Metal3, 10.8% of Metal4 and 5.4% of
Metal5 in use. Setup read -0.300 ns at global route and was repaired there to +0.053 ns. Detailed routing
took 31 minutes on 8 threads and ended with no violation. Antenna repair before detailed routing left
37 nets, one round after it left 2, and those two stand in the sign-off::

    fail nets: 2 nets break an antenna rule: record0_write_data[23] on Metal3 at place20805/A
    (ratio 316.43, at most 200.00), record0_write_data[29] on Metal3 at place20823/A (ratio 233.57)

The route stage now repeats the antenna round up to three times.

Sign-off
--------

Routing, LVS, crossings, placement, the grid, the clocks, slew, capacitance and fanout pass. The kit's
front-end, back-end and well rules found no marker in the GDS. With feed
points where the top level's TopMetal2 straps cross the block's TopMetal1 pins, the static drop is
0.89 mV on VDD (0.07%) and 0.76 mV on VSS, at a workload power of about 47 mW.

Setup is met in both modes at every corner (func +0.489 ns at the slow corner). Hold misses by up to 0.141 ns at the fast corner, 0.127 ns at the
slow corner and 0.119 ns at the typical corner, all on the data inputs of ``u_record_ram0``::

    u_combiner.power_new[13]$_SDFFCE_PP1P_/CLK  1.0426   (free register tree)
    u_record_ram0.u_macro/A_CLK                 1.2293   (memory tree, eight delay buffers)
    library hold time                           0.3823
    slack (VIOLATED)                           -0.1413

The memory tree reaches this memory about 0.19 ns after the registers that feed it, and the memory's
hold time is 0.38 ns at the fast corner (1.03 ns at the slow one). The flow's hold repair works on
estimated parasitics and left these paths 0.044 ns short at global route, and extraction made them worse.
43 of 10,180 endpoints miss at the fast corner, by 1.853 ns in all, and the shift mode gives the same
paths.

=============================  =====================  ====================
Figure                         Placement trial run 3  First routed block
=============================  =====================  ====================
Setup, func, slow (ns)         +0.519 (-0.035 at      +0.489 (sign-off)
                               global route)
Hold, func, fast (ns)          not run                -0.141 (sign-off)
Core insertion, mean (ns)      ideal clock            2.635 (extracted)
Core skew (ns)                 ideal clock            0.421 (extracted)
Overflow                       0                      0
Router violations              not run                0
DRC markers                    not run                0
LVS                            not run                clean
Antenna nets                   not run                2
Cell area (um2)                886,897                1,975,598 with the
                                                      memories, 56%
=============================  =====================  ====================

Not run or not met
------------------

The database has no scan chains, so the structure check fails on the tied ``scan_out`` and the unread
``scan_in`` and ``scan_en``, and scan could not be checked. The gate-level bench passes on the final
netlist, and the final netlist equals its synthesis, but 188 of 9,587 registers differ in next state
from the RTL. That synthesis predates the register stage that the peak search's divider gained after
placement trial run 3, and the differing registers start in the peak search, so the layout is older than
the RTL. The kit's extra DRC rules had
not finished when this record was written. The hand-off Liberty views were first timed
from the extraction held in the session, which read 0.6 ns faster on the clock tree than the same SPEF
read back, so the views are now timed from the SPEF as written. The same stages on the scan netlist gave a
core tree of 3.13 ns mean insertion at the clock stage, over the 2.85 ns limit: the tree builder put four
delay buffers ahead of the register tree and the register tree is 13 levels deep, so the next attempt
has to shorten the tree rather than the trunk.
