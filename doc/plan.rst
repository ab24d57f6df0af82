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

The wipe-off sign ``s`` is bit ``x`` of the E1C secondary code ``0011100000001010110110010`` (bit 0 on
the left) for E1C, or bit ``x`` of the descriptor's symbols for E1B. A 1 inverts the bank word.

Bin ``b`` (0 to 3) lies at ``(2b - 3) / 2`` bin steps. With ``BIN_STEP`` in 2^-9 cycles per epoch, its
phase and phasor at epoch index ``e`` are::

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
and a power of 20 bits unsigned. For each tap and bin::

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
``sram_dual_512x16``, ``clock_gate``, ``sync_bit``, ``reset_sync``). Each SRAM wrapper registers the
macro's read data at its pins, so a read issued in one cycle is available from the wrapper two cycles
later, and nothing else shares the cycle after the macro's clock edge.
