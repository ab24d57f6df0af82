Integration notes
=================

The engine is delivered as one hardened block, ``reacq``, with its GDS, LEF abstract, Liberty views,
netlist, SPEF and the SDC of both modes, built by ``make gds views`` into the flow's build folder. This
note gives what the top level must provide around it. The ports and registers are defined in the
interface document, and the budgets and floorplan in the plan.

Placement and power
-------------------

The block is 3,832 x 958 um. Its aiding, report and core clock pins are on the north edge, the sample
pins on the south edge in the west third, and the AHB-Lite, scan and reset pins on the west edge. After
the ECO the report stream moves to the east edge and every other pin stays.

VDD and VSS are TopMetal1 straps 3 um wide at a 60 um pitch across the whole block. The top level joins
them from TopMetal2, which the block leaves free. The block's IR-drop share is judged with feeds where
TopMetal2 straps at the kit's stock pitch of 75.6 um cross these straps, so a top grid that is sparser
than that leaves the block's share unproven. Signals inside the block use Metal1 to Metal5 only.

Clocks and resets
-----------------

=============  ==============================================================================
Signal         What the top level provides
=============  ==============================================================================
core_clk       117.5 MHz, shared with the measurement engine. The block's tree is built to
               2.7 ns of insertion, and the neighbours' port registers must be balanced to it.
sample_clk     8.184 MHz from the front end, asynchronous to the other clocks. Its tree is
               delayed at the pin to the same 2.7 ns of insertion, and the front end's
               registers must be balanced to it.
fabric_clk     50 MHz from the AHB-Lite fabric, asynchronous to the other clocks. Its tree is
               delayed at the pin to 2.7 ns of insertion, and the fabric's registers must be
               balanced to it.
core_rst_n     Asynchronous, active low. Synchronised inside the block.
sample_rst_n   Asynchronous, active low. Synchronised inside the block.
fabric_rst_n   The fabric's HRESETn, released in step with fabric_clk. It is not synchronised
               inside the block and is timed as an AHB input.
=============  ==============================================================================

Port budgets count from the mean arrival of each clock at the block's registers: samples 50% of the
sample period, AHB-Lite 45% of the fabric period, aiding and reports 40% of the core period in the base
(55% after the ECO). The aiding and report ports are registered at the pins, and drivers and loads are
taken as ``sg13g2_buf_2`` and 20 fF.

Streams
-------

Both streams are 64-bit valid/ready interfaces in the core clock domain, and both are framed by a first-
beat marker in bit 63, so either side finds the next message after a reset of the other. The block's
``aid_ready`` is high for at most one cycle at a time. The measurement engine must tag each descriptor
with the block number from the report headers or from the BLOCK register.

Test
----

``test_mode`` high bypasses the reset synchronisers and opens the clock gates. With ``scan_en`` high each
clock port is driven at 25 MHz and the eight chains shift: ``scan_in[5:0]`` and ``scan_out[5:0]`` belong
to the core clock, bit 6 to the fabric clock and bit 7 to the sample clock. The chains hold 1,562 or
1,563 cells in the core domain, 174 in the fabric domain and 43 in the sample domain. In functional use
``scan_en`` and ``test_mode`` are tied low.
