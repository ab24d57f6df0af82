Plan of the E1 reacquisition engine
===================================

The engine re-finds Galileo E1 satellites inside the narrow code and Doppler window that network aiding
supplies. Complex 2-bit samples arrive at 8.184 Msps and are stored a block of 1,024 samples at a time.
Twelve search windows take turns on one correlator of ``TAPS`` taps at quarter-chip spacing, each window
running over each block in 1,024 consecutive core cycles. Per-block partial sums are accumulated per
4 ms code epoch in two banks. The combiner wipes off the secondary code or the aided E1B symbols,
integrates four frequency bins coherently and then non-coherently, and the peak search reports a ranked
top eight per window with sub-tap interpolation. The engine is one flat block, ``reacq``, in IHP SG13G2.
What is seen at its ports and registers is given in the interface document.

Signal processing
-----------------

This section defines every figure that the reports depend on. The reference model follows it bit for
bit, at the level of the bank words, the records and the report beats.

Notation. ``sat(x, n)`` clamps ``x`` to the signed range of ``n`` bits, ``usat(x, n)`` to ``0`` to
``2^n - 1``. Division truncates toward zero. ``c[k]`` is chip ``k`` of the window's code slot as a value
``+1`` (bit 0) or ``-1`` (bit 1).

Carrier NCO and wipe-off
~~~~~~~~~~~~~~~~~~~~~~~~

Each window keeps a 32-bit phase ``P``, a 48-bit signed frequency ``F`` and a 16-bit signed rate ``R``.
Sample ``j`` of a pass is mixed with the phase held before it, and then::

    P = (P + (F >> 16)) mod 2^32      (arithmetic shift)
    F = (F + R) mod 2^48

The phase sector ``k = P[31:29]`` selects a cosine and sine from the table below (angles at the sector
centres, scaled to 2 and 1).

==========  ===  ===  ===  ===  ===  ===  ===  ===
``k``       0    1    2    3    4    5    6    7
==========  ===  ===  ===  ===  ===  ===  ===  ===
cos         2    1    -1   -2   -2   -1   1    2
sin         1    2    2    1    -1   -2   -2   -1
==========  ===  ===  ===  ===  ===  ===  ===  ===

For sample components ``i`` and ``q`` (values -3 to 3) the wiped-off sample is::

    wi = i cos + q sin
    wq = q cos - i sin

Both lie in -12 to 12 and are carried as 5-bit signed values.

Code NCO and replica
~~~~~~~~~~~~~~~~~~~~

The code phase ``C`` of the leading tap is 36 bits: chips in bits 35:24 (0 to 4,091) and a fraction in
bits 23:0. The rate ``V`` is 22 bits in 2^-24 chips per sample, below a quarter chip per sample. After each
sample::

    C = (C + V) mod (4092 * 2^24)

The quarter index of the leading tap is ``u = 4 C[35:24] + C[23:22]``, from 0 to 16,367. Tap ``k``
(0 to ``TAPS - 1``) lies ``k`` quarter chips behind the leading tap. With ``v = (u - k) mod 16368`` its
replica is::

    r[k] = c[v div 4] * (+1 if v mod 4 < 2 else -1)

which is the BOC(1,1) value of chip ``v div 4``, positive in the first half of the chip. Tap ``k`` takes
its replica from the chip that leads by ``0`` to ``8`` chips, so the replica unit keeps the leading chip
and the eight behind it and shifts one chip in when ``C[35:24]`` advances.

The chips are fed from a staging copy of one 64-chip code row, and the next row is read when the feed
leaves it. The row read has two cycles of latency, so a pass can end with the new row still on its way.
The window's state is then written back as unprimed, the late row is dropped at the switch, and the
replica is primed again from the code memory before the window's next pass, which waits for it.

Epochs
~~~~~~

The centre tap is tap ``TAPS / 2``. Its quarter index is ``uc = (u - TAPS / 2) mod 16368``. A code
epoch ends between samples ``j`` and ``j + 1`` when the update after sample ``j`` makes ``uc`` smaller
than it was: sample ``j`` is then the last of the old epoch. Since ``V`` is below a quarter chip, ``uc``
wraps at most once a sample.

Correlation and dumps
~~~~~~~~~~~~~~~~~~~~~

Each tap sums ``r[k] wi`` and ``r[k] wq`` over a segment of a pass. A segment ends at the last sample of
a pass or at the last sample of an epoch, and its sums are then dumped. A pass of 1,024 samples thus gives
one or two dumps. Each sum fits 16 bits signed, since ``1024 * 12 = 12,288``.

A dump adds into the bank of the window's epoch parity, at word ``32 w + k`` for window ``w`` and tap
``k``, holding I in bits 31:16 and Q in bits 15:0. The first dump of an epoch writes the sums. Each later
dump writes ``sat(old + sum, 16)`` for I and Q. A saturation sets the window's bank flag for that epoch.
Dumps before the window's first epoch boundary after its descriptor are discarded. The parity of the
first whole epoch is 0 and alternates with each epoch.

Combiner
~~~~~~~~

Each closed epoch of a window is combined after its closing dump is in the bank. The window's counters
at that epoch are its epoch index ``e`` (0 to ``E - 1`` for ``E`` coherent epochs), its interval index
``n`` (0 to ``N - 1`` for ``N`` intervals) and its wipe index ``x``. They start at 0, 0 and the
descriptor's ``wipe_index`` for the first whole epoch. After each epoch ``x = (x + 1) mod 25`` and ``e``
advances. When ``e`` reaches ``E`` it returns to 0 and ``n`` advances, and when ``n`` reaches ``N`` the
dwell is complete and ``n`` returns to 0.

The wipe-off sign ``s`` is bit ``x`` of the E1C secondary code ``0011100000001010110110010`` (bit 0 on the
left) for E1C, or bit ``x`` of the descriptor's symbols for E1B. A 1 inverts the bank word. The counters,
the sign, the signal type, the block number, and ``POWER_SHIFT`` and ``BIN_STEP`` as taken at the start of
that block, travel with each closed epoch from the pass that closed it, so a descriptor accepted after
that pass changes neither how the epoch is combined nor the report of a dwell that the epoch completes.

Bin ``b`` (0 to 3) lies at ``(2b - 3) / 2`` bin steps, and ``BIN_STEP`` gives the bin step in 2^-8
cycles per epoch. The phase of bin ``b`` in 2^-9 cycles and its phasor at epoch index ``e`` are::

    phi = (e * (2b - 3) * BIN_STEP) mod 512
    m   = ((phi + 32) >> 6) mod 8

======  =====  =====  =====  =====  =====  =====  =====  =====
``m``   0      1      2      3      4      5      6      7
======  =====  =====  =====  =====  =====  =====  =====  =====
pc      1      1      0      -1     -1     -1     0      1
ps      0      1      1      1      0      -1     -1     -1
======  =====  =====  =====  =====  =====  =====  =====  =====

For the signed bank word ``(I, Q)`` the rotated value is::

    yi = s (I pc + Q ps)
    yq = s (Q pc - I ps)

with ``s`` as +1 or -1. A record holds, for one window, bin and tap, a coherent I and Q of 22 bits signed
and a power of 20 bits unsigned, in one 64-bit word: I in bits 63:42, Q in bits 41:20 and the power in
bits 19:0. A rotated epoch is at most 65,536 in size (both words at -32,768), so 25 epochs reach
1,638,400, which a 22-bit sum holds and a 20-bit sum would not. For each tap and bin::

    if e == 0:   ci, cq = yi, yq
    else:        ci, cq = sat(ci + yi, 22), sat(cq + yq, 22)
    if e == E - 1:
        add   = (ci^2 + cq^2) >> POWER_SHIFT
        power = usat(add, 20)            if n == 0
                usat(power + add, 20)    otherwise
        ci, cq = 0, 0

A saturation of a coherent sum or of the power sets the window's combiner flag. The report's saturated
bit is the OR, over the epochs of the dwell, of the bank flag and the combiner flag.

Peak search
~~~~~~~~~~~

When a dwell is complete, the ``4 TAPS`` powers of the window are scanned bin by bin, taps ascending.
Each power ``P`` at tap ``t`` is a candidate with its neighbours ``L`` at ``t - 1`` and ``R`` at ``t + 1``
in the same bin. The candidates are ranked by power, the higher first, and between equal powers the
earlier scanned first. The first eight are reported. The offset of an entry is 0 at tap 0 and tap
``TAPS - 1``, and otherwise::

    den = 2P - L - R
    offset = 0                                      if den <= 0
             min(127, max(-128, (64 (R - L)) / den))  otherwise

in 1/128 tap, positive toward higher tap indices. A tap is a quarter chip, so the code phase of a peak
lies ``(t + offset / 128) / 4`` chips behind the leading tap at the start of the tagged block, advanced
by the code phase that the aiding predicts.

Units and pipeline
------------------

=============================  ===============================  =======  ==========================
Unit                           Modules                          Domain   Function
=============================  ===============================  =======  ==========================
Sample writer                  ``sample_writer``                sample   packs samples, Gray count
Sequencer and window state     ``sequencer``, ``window_state``  core     passes, preload, write-back
Carrier NCO and wipe-off       ``carrier_nco``                  core     phase loop, mixer
Code NCO and replica           ``replica_gen``                  core     code phase, staging row
Correlator                     ``correlator``,                  core     taps, dump chain
                               ``correlator_tap``
Bank accumulator               ``bank_accumulator``             core     dump adds, combiner reads
Combiner                       ``combiner``                     core     wipe-off, bins, records
Peak search                    ``peak_search``                  core     ranking, interpolation
Aiding and report ports        ``aiding_port``,                 core     framing, acceptance
                               ``report_port``
Registers and code access      ``ahb_regs``, ``code_access``    fabric,  AHB slave, crossings
                                                                core
=============================  ===============================  =======  ==========================

SRAMs, clock gates and synchronisers sit behind wrappers (``sram_512x64``, ``sram_512x32``,
``sram_dual_512x16``, ``clock_gate``, ``sync_bit``, ``reset_sync``, ``reset_link``). Each SRAM wrapper registers the
macro's read data at its pins, so a read issued in one cycle is available from the wrapper two cycles
later, and nothing else shares the cycle after the macro's clock edge.

Clock gating
~~~~~~~~~~~~

A group of registers in one unit that share one load enable takes its clock from a ``clock_gate`` of its
own when it holds 16 bits or more and its enable is high in less than half of its clock's cycles over the
testbench's workload run. The gate's enable is the group's load enable together with every synchronous
clear of the group, so a gated register changes in exactly the cycles in which it changed before, and its
hold multiplexer is left out. Asynchronous resets act on gated registers as before. The test enable of
every gate is ``test_mode``, so every register is clocked in ``shift`` mode. Groups in the sample and
fabric domains are gated on their own clock.

The enable duties below come from the enable census (``flow/enable_census.py``), which reads the RTL in
Yosys, groups the flip-flops by their load enable and counts, in a simulation of the workload run, the
cycles of each clock in which each enable is high. Release 1.0.1 had 35 gates in front of 5,172 of the
RTL's 9,857 flip-flops (the window records, the peak-search entries and pending scans, and the correlator
shadows). The 52 gates of the table add 2,257 flip-flops, so 7,429 are gated. In the release 1.0.1 run the
flip-flops of these groups took 10.05 mW of internal power in the workload at the typical corner, while
their enables were high in at most 22.35% of the cycles.

====================  ==================================================  ==============  =============  ============================================
Unit                  Gated registers                                     Flops           Enable high    Loaded at
                                                                                          (% of cycles)
====================  ==================================================  ==============  =============  ============================================
``sram_512x64``       ``read_data`` of ``u_code_ram0``, 1                 64 each         0.10, 0.05     a macro read
``sram_512x64``       ``read_data`` of ``u_record_ram0`` to 2             64 each         0.13           a macro read
``sram_512x32``       ``read_data`` of ``u_bank_ram0``, 1                 32 each         1.61, 0.02     a macro read
``sram_dual_512x16``  ``read_data``                                       16              18.17          a sample word read
``sample_writer``     ``sample_write_data``                               16              22.35          every fourth sample
``ahb_regs``          ``ahb_hrdata``                                      32              9.94           a read transfer
``ahb_regs``          ``access_write_data``                               32              10.50          a code or status access
``code_access``       ``access_read_data``                                32              10.50          the acknowledge
``code_access``       ``capture_*``, ``host_write_data``                  45              4.47           the start of a service
``code_access``       ``response``                                        32              4.23           a status or code read
``aiding_port``       descriptor fields, one gate for each beat           60, 48, 48, 58  below 0.01     their descriptor beat
``aiding_port``       ``status_aid_late``, ``status_aid_malformed``       16 each         below 0.01     a count, up to saturation
``bank_accumulator``  ``tag_*``                                           32              0.07           a dump start
``bank_accumulator``  ``word_i``, ``word_q``, ``word_index``              37              1.67           a word from the chain
``bank_accumulator``  ``write_word``, ``write_index``                     37              1.67           a bank write
``bank_accumulator``  ``entry_*``                                         31              below 0.01     a combiner entry
``bank_accumulator``  ``bank_read_data``                                  32              0.05           a combiner read
``carrier_nco``       ``rate``                                            16              0.07           a pass load
``combiner``          entry fields                                        33              below 0.01     a new entry
``combiner``          ``word_head``, ``word_next``, one gate              32 each         0.10           the word queue
``combiner``          ``coherent_*``, ``power_old``                       68              0.19           a record read
``combiner``          ``power_hold_1``                                    20              0.19           a record read
``combiner``          ``square_i``, ``power_hold_2``                      64              0.19           an I square
``combiner``          ``magnitude``                                       44              0.19           a Q square
``combiner``          ``power_new``                                       20              0.19           a magnitude
``combiner``          ``scan_power``                                      20              0.19           a peak-search read
``combiner``          ``dwell_*``                                         21              below 0.01     a completed dwell
``peak_search``       ``header_*``                                        17              below 0.01     a scan start
``peak_search``       ``rpt_dropped``                                     16              below 0.01     a dropped report
``peak_search``       ``history_near``, ``history_far``                   40              0.19           a power read
``peak_search``       ``picked_*``                                        65              0.02           each entry's division
``peak_search``       ``divisor``, ``quotient``                           36              0.15           a division step
``peak_search``       ``remainder``                                       26              0.05           a division step that fits
``peak_search``       ``entry_offset``                                    64              0.02           a division result
``peak_search``       ``beat_data``                                       64              0.02           a report beat
``replica_gen``       ``code_rate``, ``slot``                             26              0.07           a pass load
``replica_gen``       ``staging``                                         64              0.21           a pass load or row fetch
``replica_gen``       ``prime_slot``, ``prime_chip``                      16              below 0.01     a priming start
``replica_gen``       ``host_read_data``                                  32              below 0.01     a host read
``sequencer``         ``signal``, ``epochs``, ``intervals``, ``symbols``  39              0.07           a pass load
``sequencer``         epoch and dwell counters                            30              0.08           a pass load or segment end
``sequencer``         ``dump_*``, ``close_*``                             32              0.07           a segment end
``sequencer``         ``status_overruns``                                 16              below 0.01     a count, up to saturation
``window_state``      ``preload``                                         300             0.14           a preload, write-back, descriptor or priming
====================  ==================================================  ==============  =============  ============================================

Two gates serve two enable groups each. The preload register has two, since priming loads only its
replica part (bits 73:0), and it keeps one gate because priming is rare and a second gate would split the
register. The combiner's word queue loads either its head or its next word from one decision, so both
share one gate that opens when either may load, and each keeps its hold condition. The epoch counters
take ``wipe`` (5 bits) under their gate as well, since it is loaded in the same cycles or fewer.

Some groups are left on the free-running clock:

- registers loaded with nearly every sample, whose enables are high in 72.65% to 72.69% of the core
  cycles: the correlator accumulators, the carrier phase and frequency, the code phase and replica, the
  sample word and the busy counter;
- the report port's output and skid registers, whose load enables take ``rpt_ready`` from its pin, which
  a gate would receive at its early clock arrival;
- synchroniser stages, and every group under 16 bits.

A gate's output drives at most eight loads, as every clock net does. A group of eight flip-flops or fewer
hangs directly on its gate, and a larger group gets a sub-tree of its own, which the clock stage builds
below the gate: ``ceil(n / 8)`` leaf buffers for ``n`` flip-flops, and one more level when there are more
than eight leaves. The 52 new gates thus need 293 leaf buffers, and 9 more above the leaves of the three
groups of 65 to 300 flip-flops (the preload register takes 38 leaves under 5 buffers). The gate stands at
the root of its sub-tree, so its clock arrives earlier than its flip-flops' by the sub-tree's delay, and
the enable is timed at that real arrival. Two enables come from input ports: ``ahb_hrdata``'s from the
address phase (45% budget) and ``sample_write_data``'s from ``fe_sample_valid`` (50%). These paths run
from the port budget to the gate's early arrival, in periods of 20 ns and 122.19 ns.

Clocks and timing budgets
-------------------------

===============  =========  =========  =========================  ==================================
Clock            Period     Setup      Port budget outside        Inside the block, less uncertainty
                            unc.       the block
===============  =========  =========  =========================  ==================================
core_clk         8.51 ns    0.256 ns   40%: 3.404 ns (55%:        5.106 - 0.256 = 4.850 ns (55%:
                                       4.681 ns after the ECO)    3.830 - 0.256 = 3.574 ns)
sample_clk       122.19 ns  3.666 ns   50%: 61.10 ns              61.10 - 3.67 = 57.43 ns
fabric_clk       20 ns      0.6 ns     45%: 9.00 ns               11.00 - 0.60 = 10.40 ns
shift (all)      40 ns      1.2 ns     40%: 16.00 ns              24.00 - 1.20 = 22.80 ns
===============  =========  =========  =========================  ==================================

Hold uncertainty is 0.05 ns everywhere, and every path carries 5% on-chip variation, early and late, on
cells and nets. Budgets count from the mean arrival of the clock at the block's registers, because the
neighbours' port registers are balanced to the core insertion delay of 2.7 ns. Each tree's mean arrival
at the slow corner, with the wires' capacitance 12% above nominal as sign-off extracts it, lies within
2.65 to 2.75 ns, with at most 0.6 ns of skew over every core sink, SRAM clock pins included. The core SRAM
clock pins are not part of the register tree. Each column of SRAMs has its own branch from the end of the
trunk, delayed at each clock pin to 0.1 ns ahead of the registers' mean arrival, and the read paths out
of the SRAMs use that 0.1 ns. The sample and fabric trees are delayed at their pins to the same insertion
and held to the same limits.

Every clock net, gate outputs included, drives at most eight loads, the kit's fanout limit. Each leaf
buffer, which drives only registers, SRAM pins or clock gates, stands on the smallest cell that keeps the
slew at its loads within 0.2 ns at the slow corner: ``sg13g2_buf_2`` for a compact leaf and ``buf_4`` for
a spread one. The levels above the leaves keep ``buf_8``, since with ``buf_2`` throughout the core tree's
mean arrival rose to 3.85 ns, beyond what a pad can take back. The trunk runs from the pin into the band
in stages 300 um apart. The trees are built, sized and padded on clock wires of 0.65 mohm/um and
0.145 fF/um times 1.12, the slow corner's capacitance as sign-off extracts it. On the closure run's core
tree the nominal values read a mean insertion of 2.618 ns against 2.614 ns extracted, and a tree padded
on them came out 0.075 ns late at sign-off's slow corner. The core tree's pad stands at the trunk's start
and goes in after the memory branches, so that it delays the registers and the memories alike. A pad
that would take the mean further from 2.7 ns than it was is left out, and the last pad takes the buffer
size (``buf_4``, ``buf_2`` or ``buf_1``) that brings the mean nearest 2.7 ns.

The sample and fabric budgets also count from their own mean arrival, and the front end's and the
fabric's registers are balanced to 2.7 ns like the rest of the chip, so a short tree in this block
would launch ``ahb_hrdata`` and ``ahb_hreadyout`` about 1.4 ns before the fabric captures the previous
values, which no block-level check sees.

An SRAM read leaves its data 6.4 to 6.5 ns after the clock edge at the slow corner. With 5% late derate,
0.256 ns of uncertainty and the capture register's setup, about 1.4 ns of the 8.51 ns cycle is left, which
is why every SRAM output goes straight into a register near its pins. A read-data pin whose register
stands more than 25 um away drives a buffer at the pin, since the routed wire alone can exceed the
macro's 64 fF output limit.

The aiding and report ports are built as registers at the pins, so most of their paths inside the block
are one flip-flop and a buffer. The exception is ``rpt_ready``, which reaches the load enables of the
64 report data registers through about seven cells of logic and buffering. The ports are closed in the
base against the 55% budgets as well, so the ECO only has to absorb the longer wires to the east edge.
For ``rpt_ready`` it does so by sizing up the weak gates of every report-input path left with less than
0.45 ns once the pins have moved.

The block is flat, so the sign-off's own timing is the flat timing of the block.

Throughput
----------

A block lasts ``1024 / 8.184 MHz * 117.5 MHz = 14,701.9`` core cycles. Twelve passes take 12,288 cycles,
83.58% of a block. A 16.0% spare needs ``0.16 * 14,701.9 = 2,352.3`` idle cycles, so at most 61 cycles
a block are left for every overhead together.

==================================  ===========================================================
Overhead                            Cycles a block
==================================  ===========================================================
window switch                       0, since the next window is preloaded during the current pass
sample memory read                  0, since the next pass's first word is prefetched
dump stall                          at most 64 a window per epoch, so at most
                                    ``12 * 64 / 32 = 24`` averaged over an epoch of 32 blocks
descriptor write                    0 in normal use, since descriptors go to idle windows
block synchronisation               0, taken while the engine waits for the block
==================================  ===========================================================

The workload run of the testbench covers a whole code epoch with all twelve windows and prints
``FIGURE spare_pct`` (idle cycles over all cycles, from the first to the last full block) and
``FIGURE overruns``.

Memories
--------

======================  ================================  ==================  ===========================================
Instance                Macro                             Use                 Organisation
======================  ================================  ==================  ===========================================
``u_sample_ram``        RM_IHPSG13_2P_512x16_c2_bm_bist   sample buffer       2 halves of 256 words of 4 samples
``u_code_ram0``, 1      RM_IHPSG13_1P_512x64_c2_bm_bist   primary codes       8 slots each, 64 rows of 64 chips
``u_bank_ram0``, 1      RM_IHPSG13_1P_512x32_c2_bm_bist   epoch partial sums  bank by epoch parity, 12 x 32 words of I, Q
``u_record_ram0`` to 2  RM_IHPSG13_1P_512x64_c2_bm_bist   combiner records    4 windows x 4 bins x 32 taps each
======================  ================================  ==================  ===========================================

BIST pins are tied off and A_DLY and B_DLY are tied high, as the macros' datasheets ask.

Scan
----

Eight chains, each within one clock domain: six in the core domain, one in the fabric domain and one in
the sample domain, so no lockup latch is needed. ``test_mode`` bypasses the reset synchronisers and
enables the clock gates. Synchroniser first stages and the reset links' catch flops stay plain flops
outside the chains, so no chain ends on one. The scan ports stand in the RTL,
with ``scan_out`` tied low until the chains are stitched after placement.

Floorplan
---------

The outline is derived from the synthesised area. At 24 taps the netlist holds 851,690 um2 of cells after
the synthesis buffers are removed, and the eight memories 998,433 um2 (five 512x64 of 784.48 x 191.34 um,
two 512x32 of 416.64 x 191.34 um and the two-port 512x16 of 402.61 x 219.77 um). At 52% starting
utilization the core needs 3.558 mm2, which a 4:1 die of 3,832 x 958 um gives with a 10 um margin: the
core is 3,811.68 x 933.66 um and starts at 51.99%.

The memories block Metal1 to Metal4 and have all their pins on one long edge, so they stand in two strips
along the long edges with their pins facing the logic band between them. The north strip is placed R0
and the south strip MX. The band is about 550 um high between the strips.

======  ==========================================================================================
Strip   West to east, in um from the core's west edge
======  ==========================================================================================
North   code_ram0 at 0; the aiding pocket (window state, aiding pins, core_clk pin) of 884 um;
        bank_ram0 at 1,668; a 58 um gap; record_ram0 at 2,143; the 100 um report pin gap;
        record_ram2 at 3,027 to the east edge
South   code_ram1 at 0; the 60 um sample pin gap; sample_ram at 845; bank_ram1 at 1,668; a 58 um gap;
        record_ram1 at 2,143; free to the east edge
======  ==========================================================================================

The data flows west to east along the band: registers and code access at the west end, the window state,
replica and carrier NCO above the sample memory, the correlator groups on both sides of the banks, the
bank accumulator between the two banks, the combiner among the record memories, and the peak search and
report port under the report pin gap. Gaps between memories narrower than 60 um get soft placement
blockages, and every memory has a 15 um halo. No 500 um stretch of the band may exceed 60% utilization
after repair. Every flop without a reset holds its RESET_B pin with a tie cell, and the flow shares each
tie between up to eight loads in a 40 um square, within the kit's fanout limit of 8: one tie per pin cost
the register-heavy stretch from 1,010 to 1,510 um 3.9% of its rows. Slew and capacitance are repaired
again at global routing, with 20% and 10% margin. East of the report port the band keeps a 50% density cap, built from 20 um strips of
placement blockage, and 16 spare gates for the ECO.

The grid uses Metal1 rails, TopMetal1 straps 3 um wide at a 60 um pitch across the die, which are the
block's supply pins, and Metal5 straps over the memory strips that cross the memories' Metal4 supply pins.
Signals use Metal1 to Metal5, and TopMetal2 is left to the top level. IR drop is judged with sources where
the top level's TopMetal2 straps, at the kit's stock pitch of 75.6 um, cross the TopMetal1 pins.

=============  =============================  =========================================================
Interface      Edge                           Pins
=============  =============================  =========================================================
Samples        south, in the sample pin gap   ``fe_*``, ``sample_clk``, ``sample_rst_n``
AHB-Lite       west                           ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``
Scan, resets   west                           ``scan_*``, ``test_mode``, ``core_rst_n``
Aiding         north, over the aiding pocket  ``aid_*``
Core clock     north, east end of the pocket  ``core_clk``
Reports        north, in the report pin gap   ``rpt_*`` (east edge after the ECO)
=============  =============================  =========================================================
