Design review
=============

The plan was reviewed before design work by working concrete cases through it: ordinary operation (O),
limits, errors and mode changes (L), and the budgets (B). A second reading of the plan against the
requirements added the R rows. Each finding below was shown with a failing
case. The plan carries every fix, and the table names the test or run that covers it. A run named in the
last column is a run of the top-level testbench unless it says otherwise. Some runs play several
generated cases in turn (``single``, ``pair``, ``retag`` and ``strong25`` in one, ``rowend``, ``retag_wrap``
and ``edgesat`` in another, ``closing_reset``, ``closing_write`` and ``ctrl_switch`` in a third), and the
table names the case.

====  ========  =======================================================  ============================================  ==============================
ID    Severity  Failing case                                             Fix, or reason for none                       Covered by
====  ========  =======================================================  ============================================  ==============================
O1    high      A register holding one 64-chip row cannot serve taps     The replica is a 9-chip shift register fed    ``single`` (code wrap and row
                on both sides of a row boundary. With the leading tap    from a 64-chip staging row. The next row is   boundaries), ``workload``
                at chip 66.0, taps 9 to 31 need row 0 while row 1 is     fetched when the feed leaves the staging
                loaded. Row 63 holds only 60 chips.                      row, and row 63 continues at row 0 after
                                                                         bit 59.
O2    high      A descriptor accepted at cycle 3,000 of a block applies  Each descriptor carries an 8-bit block tag.   ``retag`` (on-time, early and
                in that block, and at cycle 9,000 in the next one. The   Beat 3 is accepted only when the window's     late tags), ``framing``
                measurement engine cannot tell which, and a block is     next pass is over that block. A passed tag
                128 chips of code phase.                                 is dropped and counted. The block number is
                                                                         in every report header and in BLOCK.
O3    medium    A pass-end dump drains into bank 1 until cycle 64, the   The epoch is queued for the combiner after    ``pair``
                next window wraps at cycle 20 with parity 0 and is       the last write of its closing dump.
                combined at once, before its closing dump arrives.
O4    medium    25 saturated 16-bit bank words rotated with a gain up    Coherent I and Q of 22 bits, power of 20      ``strong25``
                to the square root of 2 reach 819,175, which a 20-bit    bits with POWER_SHIFT, every sum saturating
                coherent field wraps after about 17 epochs.              with a flag in the report header.
O5    medium    ``cells = 66000`` lets a netlist of 99,000 cells pass    Not adopted. The size check is a ceiling      first synthesis, runs/
                the size check.                                          against runaway synthesis. The size is set
                                                                         by TAPS after the first synthesis and
                                                                         reported from the cell table.
L1    high      With one window enabled, its preload is read before the  The preload takes the write-back value when   ``single``, ``pair``
                write-back of the same pass, so every block restarts     both name one window, and a block's first
                from the same phases.                                    preload is taken after its last write-back.
L2    high      A core reset after two beats of a descriptor leaves the  A first-beat marker in descriptor beat 0 and  ``reset_core``
                neighbour's beat 2 to be taken as beat 0, and every      in the report header. After a core reset the
                later descriptor is out of step. A cut report does the   aiding port discards beats until a marked
                same to the receiver.                                    one. A cut message is dropped whole.
L3    high      A descriptor accepted while the engine waits is          A pass start for a window waits while a       ``retag`` (race descriptor)
                overtaken by the window's pass start one cycle later     descriptor for it may be taken or is being
                and lost at the next write-back.                         written, and a descriptor also updates the
                                                                         preload of its window.
L4    high      With a synchroniser on the slave's reset, a write in     ``fabric_rst_n`` drives the slave directly    ``reset_fabric``
                the first cycle after the reset ends completes with      and is timed as an AHB input. Only its
                OKAY and is lost.                                        copies into the core and sample domains are
                                                                         synchronised.
B1    high      If the ECO's 55% budgets stand in the ECO                The ECO's budgets stand in a limits file of   ``signoff run`` of the ECO
                configuration's own tables, the base's 40% entry binds   its own, included ahead of the base limits.   configuration, whose sdc check
                first and an ECO constrained at 40% passes.                                                            failed on every aid/rpt port
                                                                                                                       with the 40% constraints
B2    high      The correlator needs about 0.24 mm2 of cells in a        Revised strip arrangement, four correlator    floorplan check on the placed
                planned 0.18 mm2 group, and the band west of the banks   groups with registered input copies, and a    design
                reached about 75% after repair.                          60% cap on every 500 um stretch of the band.
B3    medium    The limits bound neither the 0.6 ns skew nor the         The project's clock script measures both      ``make clock-check`` on every
                2.7 ns insertion.                                        over every core sink and fails outside        routed run
                                                                         2.55 to 2.85 ns or beyond 0.6 ns of skew.
B4    medium    A block is 14,701.9 cycles, so 16.0% spare leaves 61     The plan states 61 and counts dump stalls,    ``workload`` (FIGURE
                overhead cycles, and dump stalls may average 24.         and the workload spans a whole epoch.         spare_pct, FIGURE overruns)
R1    high      A window's feed leaves code row r at the last sample     The write-back marks the replica unprimed     ``rowend`` (row exits at the
                of its pass, and the read of row r+1 lands after the     when a row is still on its way, the late      last four samples of a pass,
                switch. Left in staging, the old row would feed 64 of    row is dropped at the switch, and the         row 63 to row 0, each in two
                the next pass's chips, in every block at that            replica is primed again before the next       windows)
                alignment.                                               pass.
R2    high      After a sample reset or an overrun, windows carry on     A loaded window that misses a block is        ``unload``, ``reset_sample``,
                with phases that are a whole block stale, correlate      unloaded: it takes no pass and sends no       ``events``
                noise into the same dwell and report it as valid.        report until it is aided again, and the
                                                                         aiding interrupt is set.
R3    high      Only the core tree is built to 2.7 ns. A fabric tree     The sample and fabric trees are delayed at    ``make clock-check`` on each
                near 0.8 ns launches AHB outputs about 1.4 ns before     their pins to the same 2.7 ns, and the        of the three clocks
                the fabric, balanced to 2.7 ns, captures the previous    clock script holds all three trees to the
                values, and block-level hold passes.                     same limits.
R4    medium    A descriptor accepted just after a window's pass could   Already so: each closed epoch carries its     ``retag_wrap``
                lend its signal type, symbols and counters to the        sign, counters, block and dwell from the
                epoch that the pass closed, while the combiner is        pass that closed it, so a later descriptor
                still working on it.                                     changes neither the epoch nor its report.
R5    medium    The memory table gives the record as 20, 20 and 24       The record word is coherent I in bits 63:42,  ``strong25``, model check of the
                bits, which saturates a coherent sum of 750,000 and      Q in 41:20 and power in 19:0, given once in   22-bit coherent range
                ties the neighbouring taps that set the sub-chip         the specification and used by the combiner,
                offset.                                                  the peak search and the model.
====  ========  =======================================================  ============================================  ==============================

Release 1.1: power recovery
---------------------------

The plan for the power recovery of release 1.1 was reviewed in the same way before work on it began,
against the kit's Liberty. Both findings below hold, and the plan carries each fix.

====  ========  =======================================================  ============================================  ==============================
ID    Severity  Failing case                                             Fix, or reason for none                       Covered by
====  ========  =======================================================  ============================================  ==============================
P1    high      Leaves of 20 to 30 registers on ``buf_2`` or ``buf_4``   Every clock net keeps at most eight loads.    Sign-off's electrical check
                break the kit's fanout limit of eight, which sign-off    The saving comes from the leaf cell's size:   (fanout, slew, capacitance)
                checks on clock nets too: 9,449 sinks in leaves of 25    each leaf stands on the smallest buffer that  on the clock nets, and the
                give about 378 violations, and a ``buf_4`` driving 25    holds 0.2 ns of slew at the slow corner.      tree tables of the power
                clock pins keeps its 0.2 ns slew over only about                                                       census and of run record
                200 um of leaf wire.                                                                                   "Release run 1.1"
P2    high      One clock gate per group of 16 bits or more cannot       A gate drives at most eight loads: its        Sign-off's electrical check on
                drive its group: ``sg13g2_slgcp_1`` has one size, a      flip-flops for a group of eight or fewer,     every gate's output net and
                fanout limit of eight and about 29 fF for 0.2 ns of      else the buffers of its own sub-tree, which   its clock-gating checks on
                slew, so a 32-bit register puts fanout 32 on it and a    the clock stage builds below it. Each         every gate enable, in the
                300-bit one 0.8 pF. Buffers must then stand below the    enable is timed at the gate's real arrival.   release 1.1 run
                gate, about 1 ns for 300 flip-flops, and the enable
                loses that time.
====  ========  =======================================================  ============================================  ==============================

Decisions in the specification
------------------------------

The following choices were made while writing the specification, each to close a case that the plan left
open. They carry no review finding of their own.

* The code rate is below a quarter chip per sample, so chip crossings are at least four samples apart and a
  row fetch from the code memory always arrives before the staging row runs out.
* A descriptor clears the replica of its window, which is read again from the code memory before the
  window's next pass. A pass of that window waits for it.
* ``aid_ready`` is high for at most one cycle at a time. The port therefore always knows which beat comes
  next when it decides whether beat 3 may be taken, with no logic between the pins and their flip-flops.
* A core reset also restarts the sample writer, since the writer's block count is the near half of the
  crossing into the core.
