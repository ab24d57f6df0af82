Hold ECO on the routed block
============================

The first routed block missed hold by 0.141 ns on u_record_ram0's data inputs, although the routing
stage had repaired hold against global-route parasitics with a 0.05 ns margin. The repair on the routed
database was developed on the scan rebuild's routed block (flow of commit 2b3d1af), which misses hold on
u_record_ram2's inputs the same way.

Cause
-----

The SRAM data pins bind, and at the slow corner rather than the fast one. The macro's hold time there is
0.73 to 0.91 ns and grows as the data slew sharpens, while the SRAM's clock pin arrives about 0.4 ns after
the launching registers. Global-route parasitics gave these nets slower edges than extraction does, so
the routing stage saw margin that was not there. From the extracted parasitics of the routed block::

    u_record_ram2.u_macro/A_DIN[63]   required 4.14   arrival 3.92   -0.22 (VIOLATED)
    u_record_ram2.u_macro/A_DIN[53]   required 4.11   arrival 4.02   -0.09 (VIOLATED)
    u_record_ram2.u_macro/A_DIN[52]   required 4.08   arrival 3.99   -0.09 (VIOLATED)

Attempts
--------

Each attempt reads the parasitics extracted from the routed database in a session of its own, since
extraction rewrites the router's patches and the router then stops on them
(``[ERROR DRT-1010] Unsupported non-orthogonal wire``). Existing cells are locked, new cells are legalised,
the nets that they touch are routed again, and the result is extracted afresh.

==========================================  ===================  ==============  ================
Attempt                                     Cells added          Hold (ns)       Router, antennas
==========================================  ===================  ==============  ================
none (extracted routed block)               0                    -0.221          0, 0
resizer hold repair, margin 0.05 ns         81 buffers           -0.077          0, not checked
delay cell at each pin under 0.02 ns        34 delay cells       -0.167          0, 2 nets
as above, SRAM inputs under 0.25 ns         348 delay cells      +0.009          0, 16 nets then
                                                                                 0 after repair
==========================================  ===================  ==============  ================

The resizer left u_record_ram2's A_DIN[52] untouched at -0.077 ns and judged its own buffers by
estimated wires. With a delay cell at every pin under 0.02 ns, A_DIN[44] went from +0.125 to -0.167 ns
without a cell of its own: the router had moved its wire, the capacitance fell from 0.163 to 0.069 pF,
the data slew sharpened from 0.382 to 0.179 ns and the SRAM's hold time rose from 0.730 to 0.908 ns.
SRAM inputs are therefore held to 0.25 ns, other endpoints to 0.02 ns, and each cell is placed only
where setup leaves at least 1 ns. A cell is ``sg13g2_dlygate4sd3_1`` below -0.1 ns of slack and
``sg13g2_dlygate4sd1_1`` otherwise. The rerouted nets go through the same antenna repair as the routing
stage.

Two attempts crashed the session in ``sta::Path::vertex`` while reading the paths of
``find_timing_paths``: an insertion, and also a query of a pin's setup slack, leaves the listed paths
stale. The endpoints are now read in full before either.

Setup on the last attempt's extracted block was +0.230 ns (+0.229 ns before any change). The full
run's figures for this stage are in the sign-off record.
