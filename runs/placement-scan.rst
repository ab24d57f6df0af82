Placement with scan
===================

Scan flops replace every flip-flop after the floorplan, and the eight chains are stitched by location
after global placement. The run is at 24 taps, slow corner, 5% OCV, 3% setup uncertainty, ideal clocks.

.. image:: placement-scan.png

The first run with scan missed setup by 8.56 ns (TNS -479.4 ns)::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: sample_write_data[12]$_DFFE_PP_
                                        -8.344   slack (VIOLATED)

The flow's SDC leaves ``scan_en`` and ``test_mode`` free, so that repair buffers the 9,590 scan enables and
fixes hold on the shift paths. They then took the core clock's input budget and were timed against core
and sample registers alike, and placement repair spent its effort on a path that exists only between
shift and capture. They change at the 40 ns shift rate, so the flow SDC now bounds them by the shift
mode's budget inside the block (22.8 ns) and leaves their hold to the shift pass. The sign-off's func and
shift modes keep their own case analysis. An earlier attempt had also given ``scan_in[7]`` a core clock
budget, although its chain is in the sample domain; each chain's ports now take their own clock.

=====================================  ==================  ==================
Figure                                 First run           After the fix
=====================================  ==================  ==================
WNS / TNS, placement parasitics (ns)   -8.563 / -479.361   0.000 / 0.000
WNS / TNS, global-route parasitics     -8.301 / -478.890   -0.374 / -1.916
Global-route overflow                  0                   0
Design area (um2, with memories)       2,040,663 (57%)     2,037,475 (57%)
Densest 500 um stretch of the band     51.8%               51.6%
=====================================  ==================  ==================

Chains: six core chains of 1,562 cells (one of 1,563), one fabric chain of 174 and one sample chain of
43, 9,590 scan cells in all. The 27 first stages of the synchronisers stay plain flip-flops outside the
chains. The shift simulation of the placed netlist returns the pattern through all eight chains at the
right lengths, and the floorplan check passes (utilization at start 51.99%, the band's stretches 48.0,
51.5, 50.9, 49.0, 46.6, 47.9, 24.2 and 20.2% from west to east). Global routing uses 58.3% of Metal2,
44.1% of Metal3, 14.6% of Metal4 and 4.4% of Metal5.

The stream ports checked against the 55% budgets of the ECO: worst slack 2.700 ns on the aiding inputs,
2.065 ns on ``aid_ready``, 0.468 ns from ``rpt_ready`` into the report port's load enables and 2.503 ns
on the report outputs.

Not run here: clock tree, routing, extraction and hold. The worst path after global routing was not
printed by this run.
