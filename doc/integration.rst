Integration notes
=================

The engine is one hardened block, ``reacq``, of 3,832 x 958 um in IHP SG13G2, and it ships in two
revisions. The base keeps the pins of the present floorplan. The report-pin ECO (``reacq_eco``) is made
on the routed base for the stepping in which the measurement engine sits at the east end. It moves the
report stream to the east edge and tightens the aiding and report budgets to 55%. The outline, the
SRAMs, the clock trees, the supply straps and every other pin are the same in both. Both revisions keep
the cell name ``reacq``, so a top level links exactly one of them. What is seen at the ports and
registers is given in the interface document.

Pins
----

Pin centres are in um from the block's lower-left corner and lie 0.36 um inside the die edge. The pin
placer ordered each group by its connections, not by bit index. The hand-off's pin order file gives
every pin.

Base (``reacq``):

============  ==================================================  =====  =====  ======  ========================  ==========
Group         Pins                                                Count  Edge   Layer   Centres (um)              Pitch (um)
============  ==================================================  =====  =====  ======  ========================  ==========
Aiding        ``aid_data[63:0]``, ``aid_valid``, ``aid_ready``    66     north  Metal4  x = 1,570.56 to 1,632.96  0.96
Core clock    ``core_clk``                                        1      north  Metal4  x = 1,653.12
Reports       ``rpt_data[63:0]``, ``rpt_valid``, ``rpt_ready``    66     north  Metal4  x = 2,942.40 to 3,004.80  0.96
Samples       ``fe_*``, ``sample_clk``, ``sample_rst_n``          7      south  Metal4  x = 842.88 to 848.64      0.96
AHB-Lite      ``ahb_*`` except ``ahb_htrans[0]``,                 94     west   Metal3  y = 440.16 to 518.28      0.84
              ``fabric_clk``, ``fabric_rst_n``,
              ``core_rst_n``, ``test_mode``
Unread AHB    ``ahb_htrans[0]``                                   1      west   Metal3  y = 738.36
Scan inputs   ``scan_in[7:0]``, ``scan_en``                       9      west   Metal3  y = 730.80 to 737.52      0.84
Scan outputs  ``scan_out[7:0]``                                   8      west   Metal3  y = 218.40 to 224.28      0.84
============  ==================================================  =====  =====  ======  ========================  ==========

Report-pin ECO (``reacq_eco``):

============  ==================================================  =====  =====  ======  ========================  ==========
Group         Pins                                                Count  Edge   Layer   Centres (um)              Pitch (um)
============  ==================================================  =====  =====  ======  ========================  ==========
Aiding        ``aid_data[63:0]``, ``aid_valid``, ``aid_ready``    66     north  Metal4  x = 1,570.56 to 1,632.96  0.96
Core clock    ``core_clk``                                        1      north  Metal4  x = 1,653.12
Reports       ``rpt_data[63:0]``, ``rpt_valid``, ``rpt_ready``    66     east   Metal3  y = 609.42 to 718.62      1.68
Samples       ``fe_*``, ``sample_clk``, ``sample_rst_n``          7      south  Metal4  x = 842.88 to 848.64      0.96
AHB-Lite      ``ahb_*`` except ``ahb_htrans[0]``,                 94     west   Metal3  y = 440.16 to 518.28      0.84
              ``fabric_clk``, ``fabric_rst_n``,
              ``core_rst_n``, ``test_mode``
Unread AHB    ``ahb_htrans[0]``                                   1      west   Metal3  y = 738.36
Scan inputs   ``scan_in[7:0]``, ``scan_en``                       9      west   Metal3  y = 730.80 to 737.52      0.84
Scan outputs  ``scan_out[7:0]``                                   8      west   Metal3  y = 218.40 to 224.28      0.84
============  ==================================================  =====  =====  ======  ========================  ==========

The ECO keeps the order of the report pins, so the pin furthest west in the base is furthest north on
the east edge. The group ends below the north-east SRAM, within the height of the logic band.
``ahb_htrans[0]`` is not read by the block and stands apart from the other AHB pins. The clock, reset
and test pins are placed as follows in both revisions.

================  =====  ======  ============
Pin               Edge   Layer   Centre (um)
================  =====  ======  ============
``core_clk``      north  Metal4  x = 1,653.12
``sample_clk``    south  Metal4  x = 844.80
``sample_rst_n``  south  Metal4  x = 843.84
``fabric_clk``    west   Metal3  y = 499.80
``fabric_rst_n``  west   Metal3  y = 448.56
``core_rst_n``    west   Metal3  y = 498.96
``test_mode``     west   Metal3  y = 443.52
``scan_en``       west   Metal3  y = 737.52
================  =====  ======  ============

Clocks and resets
-----------------

Each clock has its own tree in the block. The trees were built and padded to a mean insertion of 2.7 ns
from the clock pin to the sinks at the slow corner, with the wires' capacitance 12% above nominal as
sign-off reads that corner, and with at most 0.6 ns of skew. The SRAM clock pins count among the core
clock's sinks. The port budgets count from the arrival at each corner. The table gives that arrival for
each clock and corner. It is the arrival at the register that sign-off takes as the reference for the
clock, which lies within 1 ps of the mean over the clock's registers. The top level must bring each clock
to the block's pin so that the neighbour's port registers are clocked this long after the pin, at each
corner, and both ends of every port path are then clocked together.

==============  =========  ======================  ==========  ==========  ==========  ====================
Clock           Frequency  Neighbour               Slow (ns)   Typ (ns)    Fast (ns)   Port skew, slow (ns)
==============  =========  ======================  ==========  ==========  ==========  ====================
``core_clk``    117.5 MHz  measurement engine      2.663       1.642       1.068       0.279
``sample_clk``  8.184 MHz  front end               2.700       1.662       1.090       0.048
``fabric_clk``  50 MHz     AHB-Lite fabric         2.702       1.685       1.129       0.076
==============  =========  ======================  ==========  ==========  ==========  ====================

The arrivals and the skews over each clock's port registers are sign-off's figures for the base of
release 1.3 (run record "Release run 1.3"). The ECO leaves the trees unchanged; its figures equal the
base's except the core clock's, 2.664, 1.642 and 1.068 ns with a port skew of 0.280 ns. The three clocks
are mutually asynchronous.

``core_rst_n`` and ``sample_rst_n`` can be asserted at any time. They carry no budget, because each is
released through a synchroniser in every domain that it resets. The block bounds its own paths from
them to one core period (8.51 ns). Each also clears the first flop of one other domain's reset chain
asynchronously, so that a pulse of any length is caught there, and the block's constraints give it an input
delay of 0 on that domain's clock (``core_rst_n`` on ``fabric_clk``, ``sample_rst_n`` on ``core_clk``) to
time that flop's recovery. ``fabric_rst_n`` is the fabric's HRESETn and resets the AHB slave
directly. It must be released in step with ``fabric_clk`` and is timed as an AHB input.

Port budgets
------------

A budget is the share of the clock period left outside the block. It is applied as the maximum input
delay of an input and the maximum output delay of an output, counted from the mean arrival of the clock
at the block's registers. Because of the balancing above, that is also the arrival at the neighbour's
port registers. The minimum input and output delays are 0 on every port. Inputs are taken as driven by
``sg13g2_buf_2`` and outputs as loaded with 20 fF.

=====================================  ==========================================  ===============  ===============
Ports                                  Clock                                       Base             ECO
=====================================  ==========================================  ===============  ===============
``fe_*``                               ``sample_clk``                              50% (61.095 ns)  50% (61.095 ns)
``ahb_*``, ``fabric_rst_n``            ``fabric_clk``                              45% (9.00 ns)    45% (9.00 ns)
``aid_*``                              ``core_clk``                                40% (3.404 ns)   55% (4.681 ns)
``rpt_*``                              ``core_clk``                                40% (3.404 ns)   55% (4.681 ns)
``scan_*``, ``test_mode`` in ``func``  ``core_clk``, chains 6 and 7 their own      40%              40%
every port in ``shift``                its domain's clock at 40 ns                 40% (16.00 ns)   40% (16.00 ns)
=====================================  ==========================================  ===============  ===============

Each revision's functional SDC and Liberty models carry its own budgets. Two modes are constrained,
``func`` and ``shift``, and no capture mode is. The hand-off SDC is plain SDC, one file for each mode and
corner, because each port delay carries the clock's arrival at that corner as a figure. The figure is
the arrival at the register that sign-off takes as the reference for that clock, the register nearest
the mean arrival over all registers, with its late arrival added to maximum delays and its early arrival
to minimum delays (subtracted for outputs). Each file names the register and both figures in a comment
above the ports of that clock. Read with the netlist, the SPEF of the same corner and the cell Liberty
that sign-off uses, the hand-off files give sign-off's worst setup and hold slack of every mode and
corner to within 10 ps.

Supply
------

The block's supply pins are TopMetal1 straps 3 um wide that run north to south over the whole height,
VSS from x = 25.08 um and VDD from x = 55.08 um, each rail at a 60 um pitch. The grid inside the block
uses Metal5 and TopMetal1, and signals use Metal1 to Metal5. TopMetal2 is left to the top level, whose
straps feed the block where they cross the TopMetal1 straps. The block's IR drop is judged with sources
at these crossings, assuming the kit's stock TopMetal2 grid of straps 2.2 um wide at a 75.6 um pitch
running east to west, VDD from y = 13.6 um and VSS half a pitch above.

======  =====================================  ======================================  ===========
Rail    Block straps (TopMetal1)               Top-level straps (TopMetal2)            Feed points
======  =====================================  ======================================  ===========
VDD     63, x = 55.08 to 3,775.08 um           13, y = 13.6 to 920.8 um                819
VSS     64, x = 25.08 to 3,805.08 um           12, y = 51.4 to 883.0 um                768
======  =====================================  ======================================  ===========

A top grid with other positions or a larger pitch leaves the block's figures unproven, and the block's
analysis must then be repeated with sources at its real crossings. Static IR drop is limited to 3% per
rail. Because the drops of the two levels add, the top level's drop to the feed points and the block's
own drop share the 3%.

======  =====  ===================  =====================
Rail    Limit  Block's measured     Left to the top level
======  =====  ===================  =====================
VDD     3%     0.052%               2.948%
VSS     3%     0.048%               2.952%
======  =====  ===================  =====================

The block's figures come from the sign-off of both revisions of release 1.3 (run record "Release run
1.3"), which read the same drop on each and 23.59 mW (base) and 23.60 mW (ECO) for the workload at the
typical corner.

Scan and test
-------------

Each of the eight scan chains in the netlist lies within one clock domain and needs no lockup latch.
Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.

=======  ==========================================  ==============
Chains   Ports                                       Clock
=======  ==========================================  ==============
0 to 5   ``scan_in[5:0]``, ``scan_out[5:0]``         ``core_clk``
6        ``scan_in[6]``, ``scan_out[6]``             ``fabric_clk``
7        ``scan_in[7]``, ``scan_out[7]``             ``sample_clk``
=======  ==========================================  ==============

The chains shift with ``scan_en`` and ``test_mode`` both high and every clock pin driven at 25 MHz.
``test_mode`` bypasses every reset synchroniser, so each reset pin reaches its flip-flops directly, and
it opens every clock gate. The reset pins must therefore be held high while the chains shift. The first
stages of the synchronisers are plain flip-flops outside the chains. In functional use ``scan_en`` and
``test_mode`` are tied low.

Hand-off
--------

``make handoff`` builds both revisions from the checkout and collects them in ``build/handoff/reacq``
and ``build/handoff/reacq_eco``. None of these files is kept in the repository. Each folder holds the
same set of files, made from that revision's final database.

============================================================  ===================================================
File                                                          Contents
============================================================  ===================================================
``reacq.gds``                                                 layout with filler cells, without density fill
``reacq.lef``                                                 abstract, with every layer that the block uses
                                                              blocked in full, so only TopMetal2 is free above it
``reacq_slow.lib``, ``reacq_typ.lib``, ``reacq_fast.lib``     timing models at 1.08 V and 125 C, 1.20 V and 25 C,
                                                              and 1.32 V and -40 C
``reacq_slow.spef``, ``reacq_typ.spef``, ``reacq_fast.spef``  parasitics, one file per corner, with capacitance
                                                              scaled by 1.12, 1 and 0.88
``reacq.v``                                                   routed netlist, with the scan chains
``reacq_MODE_CORNER.sdc``                                     constraints of ``func`` and ``shift`` at each corner,
                                                              plain SDC
``reacq.pins``                                                pin order, one line a pin: name, edge, layer, and
                                                              centre x and y in um
============================================================  ===================================================

The fast models take the SRAMs at 1.32 V and -55 C, the fast corner of the kit's SRAM libraries. The
timing models are made with propagated clocks and without the inputs' driving cell. The pin order also
lists the boxes of the TopMetal1 supply straps under ``VDD`` and ``VSS``.

The kit's extraction rules are nominal only, so the slow and fast parasitics are the nominal extraction
with its capacitance scaled by 1.12 and 0.88, which is what sign-off reads at those corners. The SDC files
are generated from the design's constraints and the final database by ``flow/handoff_sdc.tcl``; the first
lines of each file say so and give the commit of the checkout and the time at which it was written, and
list the late and early clock arrival that its port delays carry. ``make handoff`` then reads every set (netlist, SPEF, cell Liberty and SDC of one mode and corner) in a
plain ``sta`` session and compares the worst slacks with sign-off's (``build/handoff/plain_sta.txt``).
That comparison uses the cell Liberty of the flow platform, revision 0.1.3, which sign-off reads. The
kit's own cell Liberty, revision 0.1.4, which the flow and the timing models use, times the same block
0.06 to 0.17 ns slower in setup and 0.02 to 0.035 ns in hold, as measured on the release 1.0 databases.
