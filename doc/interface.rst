Interface of the E1 reacquisition engine
========================================

The engine ``reacq`` takes 2-bit complex samples from the front end, aiding descriptors from the
measurement engine and register accesses from the AHB-Lite fabric, and returns one report per
completed dwell of each search window. This document states what is seen at the ports and through
the registers, fully enough to verify the block from it. The processing behind the reports is defined
in the plan, section Signal processing.

Clocks and resets
-----------------

===============  ==========  ===========  ==================================================
Clock            Frequency   Period       Domain contents
===============  ==========  ===========  ==================================================
``core_clk``     117.5 MHz   8.51 ns      all processing, aiding and report ports
``sample_clk``   8.184 MHz   122.19 ns    sample writer, port A of the sample memory
``fabric_clk``   50 MHz      20 ns        AHB-Lite slave and its registers
===============  ==========  ===========  ==================================================

The three clocks are mutually asynchronous. In scan shift every clock port is driven at 25 MHz.

=============================  =========================================================================
Reset                          Behaviour
=============================  =========================================================================
``core_rst_n`` (active low)    Asserted asynchronously, released through a two-stage synchroniser in
                               ``core_clk``.
``sample_rst_n`` (active low)  Asserted asynchronously, released through a two-stage synchroniser in
                               ``sample_clk``.
``fabric_rst_n`` (active low)  The fabric's HRESETn, released in step with ``fabric_clk``. It resets the
                               AHB slave directly, without a synchroniser, so the first transfer after
                               release is served normally.
=============================  =========================================================================

Each reset is also synchronised into the other two domains, where it holds that domain's half of every
crossing in reset. That half is cleared at once by its own domain's reset, and on the second rising edge of
its own clock after another domain's reset falls, so that its clear reaches every register outside that
reset on a clock edge. A reset of another domain is caught however short it is, even when no edge of the
near clock meets it, because it first clears a flop asynchronously. The half leaves reset on the second
rising edge of its own clock after its own reset rises, and on the third after another domain's reset rises,
whichever is later. When ``test_mode`` is high every reset synchroniser is bypassed.

Reset crossings
~~~~~~~~~~~~~~~

A register whose data, load enable or clock gate enable comes from a register that another reset clears
can see that input change at any moment while the other reset is asserted. Every such reset crossing in
functional mode is listed below with the reason why it is safe, and ``make reset-crossings`` fails on a
crossing that no row takes and on a pattern that takes none. The resets of a register are those that reach
its asynchronous clear, directly or through the clear of another register. A register without a reset, and
a memory port, has the resets of its clock's own reset synchroniser (``core_rst_n`` in ``core_clk``,
``sample_rst_n`` and ``core_rst_n`` in ``sample_clk``) or, in ``fabric_clk``, ``fabric_rst_n``. Memory read
data has none. A reset port in the source column stands for its use as data. A register goes by the name
of its output highest in its top-level instance of the flattened RTL, and ``*`` matches any text.

=====================================  ======================================================  ============================================================
Source                                 Receiving registers                                     Reason
=====================================  ======================================================  ============================================================
``u_core_link_reset.catch_far``        ``u_core_link_reset.sync_stage``                        The far domain's reset clears the catch flop at once, however
                                                                                               short it is, and the flop is the data input of the first of
                                                                                               two stages on the near clock, so the near half of each
                                                                                               crossing enters and leaves reset in step with that clock.
``u_fabric_link_reset.catch_far``      ``u_fabric_link_reset.sync_stage``                      As for ``u_core_link_reset``.
``u_sample_link_reset.catch_far``      ``u_sample_link_reset.sync_stage``                      As for ``u_core_link_reset``.
``u_ahb_regs.ctrl_enable``             ``u_code_access.u_enable_sync.sync_stage``              ENABLE is a level with a two-stage synchroniser. A fabric
                                                                                               reset that clears it is taken by the core as ENABLE written
                                                                                               to 0.
``u_ahb_regs.win_enable``              ``u_code_access.g_window[*].u_window_sync.sync_stage``  Each WIN_ENABLE bit is a level with its own two-stage
                                                                                               synchroniser. The windows are independent, so bits that
                                                                                               change together may be seen a cycle apart.
``u_ahb_regs.start_power_shift``       ``u_code_access.taken_power_shift``,                    The slave's copy has no reset and changes only with a write
                                       ``u_sequencer.block_power_shift``                       that sets ENABLE. The core takes it only in the cycle after
                                                                                               the synchronised ENABLE rises, two core cycles or more after
                                                                                               that write and before the next one can come.
``u_ahb_regs.start_bin_step``          ``u_code_access.taken_bin_step``,                       As for POWER_SHIFT.
                                       ``u_sequencer.block_bin_step``
``u_ahb_regs.access_address``          ``u_code_access.capture_address``                       The slave holds the address and direction of a core access,
                                                                                               with no reset, from the request until the next access, and
                                                                                               the core takes them when the synchronised request starts the
                                                                                               service.
``u_ahb_regs.access_write``            ``u_code_access.capture_write``                         As for the address.
``u_ahb_regs.access_write_data``       ``u_code_access.host_write_data``                       As for the address.
``u_code_access.request_toggle``       ``u_code_access.u_request_sync.sync_stage``             The request toggle changes once an access and passes three
                                                                                               stages before it can start a service. A fabric reset clears
                                                                                               it at once and the core's half of the handshake two core
                                                                                               edges later, so the clear is never taken as a request.
``u_code_access.ack_toggle``           ``u_code_access.u_ack_sync.sync_stage``                 The acknowledge toggle has a two-stage synchroniser, and the
                                                                                               slave sees it only through ``access_done``, one register
                                                                                               later. A core reset clears it at once and the fabric half
                                                                                               two fabric edges later, so the clear never completes an
                                                                                               access.
``u_code_access.response``             ``u_code_access.access_read_data``                      The response has no reset and is steady from the acknowledge
                                                                                               until the next request. The slave loads it only in the cycle
                                                                                               in which the synchronised acknowledge matches its request.
``u_code_access.event_toggle``         ``u_code_access.g_event[*].u_event_sync.sync_stage``    Each event toggle is held for eight core cycles, more than
                                                                                               two fabric cycles, and has a two-stage synchroniser, and the
                                                                                               slave sees an event one register later. A core reset clears
                                                                                               the toggle at once and the fabric half two fabric edges
                                                                                               later, so the clear sets no interrupt.
``u_sample_writer.sample_block_gray``  ``u_sequencer.u_gray_sync0.sync_stage``,                The block count is a 2-bit Gray code with a two-stage
                                       ``u_sequencer.u_gray_sync1.sync_stage``                 synchroniser on each bit, so one bit changes at each block,
                                                                                               and ``block_done`` follows one register later. A sample
                                                                                               reset clears the count at once and the core's half two core
                                                                                               edges later, so the clear counts no block.
=====================================  ======================================================  ============================================================

Ports
-----

=====================  ===  =====  ============  ==============================================
Port                   Dir  Width  Clock         Function
=====================  ===  =====  ============  ==============================================
``fe_sample_i``        in   2      sample_clk    in-phase sample, sign (bit 1) and magnitude
``fe_sample_q``        in   2      sample_clk    quadrature sample, same coding
``fe_sample_valid``    in   1      sample_clk    a sample is present in this cycle
``ahb_hsel``           in   1      fabric_clk    AHB-Lite slave select
``ahb_haddr``          in   16     fabric_clk    byte address
``ahb_htrans``         in   2      fabric_clk    transfer type (only NONSEQ and SEQ start a transfer)
``ahb_hwrite``         in   1      fabric_clk    write transfer
``ahb_hsize``          in   3      fabric_clk    transfer size, must be 2 (32 bits)
``ahb_hwdata``         in   32     fabric_clk    write data
``ahb_hready``         in   1      fabric_clk    previous transfer on the bus has ended
``ahb_hrdata``         out  32     fabric_clk    read data
``ahb_hreadyout``      out  1      fabric_clk    this slave's transfer has ended
``ahb_hresp``          out  1      fabric_clk    error response
``ahb_irq``            out  1      fabric_clk    interrupt, active high, level
``aid_data``           in   64     core_clk      aiding descriptor beat
``aid_valid``          in   1      core_clk      beat valid
``aid_ready``          out  1      core_clk      beat accepted when valid and ready are both high
``rpt_data``           out  64     core_clk      report beat
``rpt_valid``          out  1      core_clk      beat valid
``rpt_ready``          in   1      core_clk      beat taken when valid and ready are both high
``scan_en``            in   1      shift clocks  scan shift enable, low in functional mode
``test_mode``          in   1      static        test mode, low in functional mode
``scan_in``            in   8      shift clocks  scan chain inputs
``scan_out``           out  8      shift clocks  scan chain outputs, low until scan is inserted
=====================  ===  =====  ============  ==============================================

A sample component is ``(1 - 2 s) (1 + 2 m)`` for sign bit ``s`` and magnitude bit ``m``, so it takes the
values -3, -1, +1 and +3. Every stream port is registered at the pin: ``aid_ready``, ``rpt_data`` and
``rpt_valid`` come straight from flip-flops, ``aid_data`` and ``aid_valid`` go straight into flip-flops,
and ``rpt_ready`` drives only the load enables of the report port's output flip-flops.

Samples
-------

A sample is taken on each rising edge of ``sample_clk`` at which ``fe_sample_valid`` is high. Samples
are counted in blocks of 1,024. Block numbers are kept by the core as an 8-bit count that wraps: the
first block completed after ``core_rst_n`` is released is block 0, and every later block that the writer
completes takes the next number, whether or not the engine processes it. Samples taken while the sample
domain is in reset are discarded. The writer is held in reset by ``sample_rst_n`` and by ``core_rst_n``,
through a two-stage synchroniser in ``sample_clk``, so it takes no sample on the first two rising edges of
``sample_clk`` after the later of the two is released. The first valid sample after that is the first
sample of a new block.

Samples arrive at 8,184 per block period of the core, so the engine handles a block in 14,701.9 core
cycles on average. Within a block the windows of the run set take their passes in ascending index order,
one pass of 1,024 consecutive samples each. A block that completes while the engine is still processing the block before it is
an overrun. The engine then abandons the rest of the block in progress, counts one overrun, sets the
overrun interrupt and starts the block that has just completed.

Aiding descriptors
------------------

A descriptor is four beats on ``aid_data``. Bit 63 of every beat is the first-beat marker: it is 1 in
beat 0 and 0 in beats 1 to 3. A descriptor gives the state of one window at sample 0 of the block
whose number it carries (the tag). Reserved bits must be 0 and are ignored.

=====  =======  =================  ========================================================================
Beat   Bits     Field              Meaning
=====  =======  =================  ========================================================================
0      63       first              1
0      59:56    window             window index, 0 to 11
0      55:48    tag                block number at whose sample 0 the phases hold
0      47       signal             0 for E1B (aided symbols), 1 for E1C (secondary code)
0      46:43    slot               code slot, 0 to 15
0      42:38    coherent_epochs    epochs per coherent interval, 1 to 25
0      37:30    intervals          coherent intervals per dwell, 1 to 255
0      29:25    wipe_index         secondary-code or symbol index of the first whole epoch, 0 to 24
0      24:0     symbols            E1B symbols, bit k for wipe index k (1 inverts); ignored for E1C
1      63       first              0
1      31:0     carrier_phase      carrier phase, unsigned, in 2^-32 cycles
1      47:32    carrier_rate       frequency rate, signed, in 2^-48 cycles per sample per sample
2      63       first              0
2      47:0     carrier_frequency  carrier frequency, signed, in 2^-48 cycles per sample
3      63       first              0
3      35:0     code_phase         leading tap's code phase: chips in bits 35:24 (0 to 4,091), fraction in 23:0
3      57:36    code_rate          code rate, unsigned, in 2^-24 chips per sample (below 0.25)
=====  =======  =================  ========================================================================

Framing. A beat with the marker set always starts a new descriptor, and a descriptor that it cuts short
is discarded and counted as malformed. A beat without the marker that arrives when beat 0 is expected is
discarded and counted as malformed. A descriptor whose window is above 11, whose ``coherent_epochs`` is 0
or above 25, whose ``intervals`` is 0, whose ``wipe_index`` is above 24 or whose chip count is above 4,091
is discarded whole and counted as malformed. Each malformed count sets the aiding interrupt.
Beat 3 of a descriptor whose beat 0 is out of range is taken at once. A descriptor whose only fault is
the chip count is held like a valid one, and counted as malformed, not late, when its beat 3 is taken.

Acceptance. Beats 0 to 2 are accepted as they arrive. Beat 3 is held (``aid_ready`` low) until the
descriptor can be written within 5 core cycles and the next pass of the named window will be over the
tagged block. The run set of a block is the set of windows that are enabled and loaded (or being loaded)
when the block starts. The next pass of window ``w`` is over block ``N(w)``:

* while block ``b`` is in progress, ``N(w) = b`` if ``w`` is in the run set of ``b`` and its pass has not
  started, and ``N(w) = b + 1`` otherwise;
* while block ``b`` is being abandoned because a later block has completed, ``N(w)`` is the number of the
  last block completed by the writer, for every window;
* while no block is in progress, ``N(w)`` is the number of the block that will start next: the last block
  completed by the writer if it has not been started, else one more than that (0 before any block has
  completed).

With ``d = (tag - N(w)) mod 256``, the descriptor is accepted when ``d = 0``, held while
``1 <= d <= 127``, and accepted and dropped when ``d >= 128`` (its block has passed). A dropped descriptor
is counted and sets the aiding interrupt. Beat 3 is also held while window ``w`` is in its pass or in the
write-back at its end. While beat 3 is held, a beat with the marker set is not taken either.

Handshake. ``aid_ready`` is high for at most one cycle at a time, so the port takes at most one beat every
two cycles. A descriptor is accepted in the cycle in which its beat 3 is taken.

Application. An accepted descriptor is written into the window's state within 5 core cycles of the beat
that completes it. The window is then loaded. Its counters restart: the next epoch boundary opens its
first whole epoch, with epoch index 0, interval 0 and dwell count 0, and its saturation flag is clear. The
correlation from the tagged block's sample 0 up to that boundary is discarded. A pass of ``w`` does not
start while a descriptor for ``w`` is being written. A window runs in a block only when it is both
enabled (``WIN_ENABLE``) and loaded. A loaded window keeps running over later dwells with the same
settings until a new descriptor replaces them, for as long as it takes a pass over every block.

Loss of aiding. A window's phases hold only for the block after its last pass, so a loaded window that
misses a block is unloaded. This happens to a loaded window when:

* a block starts and the window is not in its run set (``ENABLE`` or its ``WIN_ENABLE`` bit is 0);
* the block in progress is abandoned (an overrun, ``ENABLE`` cleared or a sample reset) before the
  window's pass has started;
* a completed block is never started, because a later block completes first (an overrun while the
  engine waits, or while an abandoned block finishes its pass in progress);
* a reset of the sample domain is seen in the core domain (``BLOCK`` bit 9 rises), which unloads every
  window.

An unloaded window takes no pass until a new descriptor loads it. Its ``LOADED`` bit clears, and the
aiding interrupt is set when a loaded window is unloaded. A descriptor for the window whose beat 3 was
taken in or before the cycle of the event and which is written after it is dropped, whether or not the
window was loaded. Such a drop sets the aiding interrupt and is not counted. A descriptor whose beat 3 is
taken after the event is judged against the block numbering after it. Epochs that closed before the event are still combined, and a dwell that they complete
is still reported. A window must therefore be enabled before its first descriptor is sent, and a window
that is disabled for a block must be aided again.

Reports
-------

A report is one header beat followed by eight peak beats, ranked from the highest power. Bit 63 marks the
header. Reports of one window come in the order of its dwells. Reports of different windows come in the
order in which their scans start, which the receiver must not rely on.

=======  =======  ===============  =======================================================================
Beat     Bits     Field            Meaning
=======  =======  ===============  =======================================================================
header   63       first            1
header   59:56    window           window index
header   55:48    block            number of the block in whose pass the dwell's last epoch ended
header   47:40    dwell            dwells completed by this window since its descriptor, minus 1, mod 256
header   39       saturated        some sum of this dwell saturated (bank, coherent or power)
header   31:0     reserved         0
peak     63       first            0
peak     62:60    rank             0 (highest power) to 7
peak     57:56    bin              frequency bin, 0 to 3
peak     55:51    tap              tap index, 0 to TAPS - 1
peak     47:40    offset           signed sub-tap offset in 1/128 tap
peak     19:0     power            non-coherent power
=======  =======  ===============  =======================================================================

All other bits are 0. Once ``rpt_valid`` is high it stays high, with ``rpt_data`` unchanged, until the
beat is taken. Beats of a report follow each other with no gap when ``rpt_ready`` stays high. No report
waits behind the one in the port: the next scan starts once the last beat of the report before has entered
the port, and a completed dwell waits in its records until its scan starts. When a window's dwell
completes while its previous report has not been scanned, and the window's next dwell reaches the end of
its first coherent interval before that scan starts, the older report is dropped and counted and the
report interrupt is set.

Registers
---------

The slave answers 32-bit accesses (``ahb_hsize`` of 2) to word-aligned addresses. Any other size, an
unaligned address or an unmapped address gets the two-cycle ERROR response and changes nothing. Registers
in the fabric domain answer with no wait state. Core registers and the code memory are reached through a
request and acknowledge handshake, with ``ahb_hreadyout`` low until the core has served the access.

=======  ===============  ======  ====  ================================================================
Offset   Name             Access  Dom.  Contents
=======  ===============  ======  ====  ================================================================
0x000    ID               R       fab.  0x4531_5241
0x004    CTRL             RW      fab.  bit 0 ENABLE; bits 12:8 POWER_SHIFT; bits 23:16 BIN_STEP
                                        (bin step in 2^-8 cycles per epoch)
0x008    WIN_ENABLE       RW      fab.  bits 11:0, one per window
0x00C    IRQ_STATUS       R/W1C   fab.  bit 0 overrun, bit 1 aiding, bit 2 report dropped
0x010    IRQ_ENABLE       RW      fab.  bits 2:0, as IRQ_STATUS
0x100    BLOCK            R       core  bits 7:0 last block completed by the writer; bit 8 a block
                                        has completed since the core reset; bit 9 sample domain in
                                        reset; bit 10 a block is in progress
0x104    OVERRUNS         R       core  bits 15:0, saturating
0x108    AID_LATE         R       core  bits 15:0, saturating, descriptors dropped because their
                                        block had passed
0x10C    AID_MALFORMED    R       core  bits 15:0, saturating, beats or descriptors discarded by the
                                        framing rules
0x110    RPT_DROPPED      R       core  bits 15:0, saturating, reports dropped
0x114    LOADED           R       core  bits 11:0, windows that are loaded
0x118    BUSY_CYCLES      R       core  core cycles in which a block was in progress, wrapping
0x8000   CODE             RW      core  code memory, to 0x9FFF
=======  ===============  ======  ====  ================================================================

All registers reset to 0. Bits not listed read as 0, and writes to them are ignored. A write to a
read-only register ends with OKAY and changes nothing. During ``fabric_rst_n`` the slave holds
``ahb_hreadyout`` high and ``ahb_hresp`` low. ``ENABLE``, ``POWER_SHIFT``, ``BIN_STEP`` and ``WIN_ENABLE``
are taken by the core at the start of each block. A block starts one ``sample_clk`` period and 4 to 5 core
cycles after the edge that takes its last sample, or later while the engine finishes the block before it
or writes a descriptor. A ``CTRL`` or ``WIN_ENABLE`` write whose data phase ends 4 or more core cycles
before a block starts is taken by that block, one that ends after the start by the next, and one in
between by either. Clearing ``ENABLE`` stops the engine after the pass in progress. ``POWER_SHIFT`` and
``BIN_STEP`` must only change while ``ENABLE`` is 0, and the core takes them as written with the write
that sets ``ENABLE``. ``ahb_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not 0. Writing 1 to an
``IRQ_STATUS`` bit clears it; an event in the same cycle sets it again. The counters count from the core
reset and are not cleared by a read.

The code memory holds 16 slots of 4,092 chips. Chip ``c`` of slot ``s`` is bit ``c mod 64`` of row
``c div 64``, and row ``r`` of slot ``s`` is the 64-bit word at offset ``0x8000 + 512 s + 8 r`` (bits
31:0) and ``+ 4`` (bits 63:32). A chip bit of 1 stands for a chip value of -1. Row 63 holds chips 4,032 to
4,091 in bits 59:0. Its bits 63:60 are stored and read back, and never used. A write to a slot that an
enabled window uses changes that window's replica at an unspecified sample.

Reset of one domain alone
-------------------------

===========  ==============================================================================================
Domain       Effect
===========  ==============================================================================================
core         Every window is unloaded, and the correlator, bank accumulator, combiner, peak search and both
             stream ports return to idle. The unloading sets no IRQ_STATUS bit. ``aid_ready`` and
             ``rpt_valid`` are low during the reset. A descriptor or report cut by the reset is dropped
             whole: after the release the aiding port discards beats until one carries the marker, and the
             report port starts with a header.
             Memory contents are kept but not used: the first dump of each epoch and the first power of
             each dwell write instead of adding. Block numbering restarts, and the sample writer restarts
             with a new block, because its block count is the sample half of the crossing into the core.
             The counters and BLOCK clear.
             An AHB access to a core register or the code memory that is waiting for the core when the
             reset arrives ends with ERROR, however short the reset. A write that ends so may have been
             performed. Accesses during the reset and after its release are answered as
             given in Release of the resets.
sample       The writer restarts with a new block. The core finishes the pass in progress, abandons the
             rest of the block in progress and the block being written when the reset arrived, and counts
             no overrun for them. Every window is unloaded (see loss of aiding). BLOCK bit 9 is set
             while the reset is seen in the core domain. A block whose last sample is taken less than
             one ``sample_clk`` period and 3 core cycles before the reset may be lost with it and take
             no number.
fabric       Every register returns to 0, so ENABLE and every window enable fall: the core ends the pass in
             progress and then idles. A code or core-register access waiting for the core is ended by the
             reset: if its request had not reached the core domain it is not performed, and if it had, it
             completes in the core domain and its acknowledge is discarded. The first transfer after the
             release is served normally, and a core access waits as given in Release of the resets.
===========  ==============================================================================================

Release of the resets
---------------------

The fabric half of every crossing leaves reset on the second rising edge of ``fabric_clk`` after
``fabric_rst_n`` rises and on the third after ``core_rst_n`` rises, whichever is later. The core half leaves
reset on the second rising edge of ``core_clk`` after ``core_rst_n`` rises and on the third after
``fabric_rst_n`` rises.
Edges are counted below from the first rising edge after a release, which is edge 1. An address phase on
edge k is the one whose address the slave samples on edge k. A release within the recovery or removal time
of an edge can be taken by a synchroniser one edge early or late, which moves the edges given here by one.

An access to a core register or the code memory starts on the rising edge of ``fabric_clk`` after its
address phase, but not before edge 7 after ``fabric_rst_n`` rises, and ``ahb_hreadyout`` stays low until
the access ends. The access is served if it starts on edge 7 or later after the later of the two releases.
If it starts earlier, or while ``core_rst_n`` is low, it ends with ERROR and is not performed. The
fabric registers answer from edge 1 after ``fabric_rst_n`` rises, with no wait state.

==============================================  =======================================================
Release                                         Accesses to core registers and the code memory
==============================================  =======================================================
``fabric_rst_n`` alone                          every access is served, none starting before edge 7
``core_rst_n`` before ``fabric_rst_n``, or      every access from edge 1 after ``fabric_rst_n`` is
after it but before its edge 1                  served, even one whose address phase came while
                                                ``core_rst_n`` was low
``core_rst_n`` alone, or after edge 1 of        ERROR with the address phase on edges 1 to 5 after
``fabric_rst_n``                                ``core_rst_n`` rises or earlier, served from edge 6
==============================================  =======================================================

The overrun, aiding and report-drop events of the core domain are counted in the core registers whatever
the state of the fabric domain. An event sets its ``IRQ_STATUS`` bit only if it arises on edge 3 of
``core_clk`` after ``fabric_rst_n`` rises, or later. An event that arises while ``fabric_rst_n`` is low, or
on edge 1 or 2 after it rises, sets no bit. At the aiding port this means that a malformed or late beat taken
on edge 2 of ``core_clk`` after the release, or later, sets the aiding bit, and one taken earlier does not.
When ``core_rst_n`` rises after ``fabric_rst_n``, no event is lost, because the core domain leaves reset
together with its half of the crossings.

Shared resources and order of requests
--------------------------------------

==================  ================================  ==========================================================
Resource            Requesters                        Outcome
==================  ================================  ==========================================================
code memory         replica fetch, priming of a       Replica fetches win, then priming. An AHB access is served
                    descriptor's replica, AHB         in the next cycle that neither needs, so it waits at most
                                                      a few cycles and never disturbs a pass.
bank memory         dump (read, add, write) and       A dump wins every cycle it needs. The combiner reads an
                    combiner reads                    epoch only after the last write of that epoch's closing
                                                      dump, so it never reads a partial sum.
record memory       combiner (read, add, write) and   The combiner wins. A scan does not start on a window
                    peak search reads                 while the combiner is writing that window's power, and
                                                      the combiner waits for a scan of the same window.
window state        write-back at pass end,           The write-back and the descriptor write never meet,
                    descriptor write, preload         because beat 3 is held during the window's pass and
                                                      write-back. A preload of the window being written back
                                                      takes the write-back value. A descriptor for the window
                                                      that is preloaded also updates the preload.
pass start and      sequencer, aiding port            A pass of window ``w`` waits while a descriptor for
descriptor write                                      ``w`` is being written or its replica is being primed.
report port         peak search                       One report at a time; pending scans start lowest window
                                                      index first.
IRQ_STATUS bit      event and W1C write in one cycle  The event wins: the bit stays set.
==================  ================================  ==========================================================
