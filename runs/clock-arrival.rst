Clock arrival figures of release 1.0
====================================

The release run gives two figures for the mean insertion of ``core_clk`` at the slow corner on the
same routed base database. The clock check reads 2.678 ns, and the integration notes give that figure
to the neighbours. The sign-off command reads 2.775 ns, and the port budgets of its functional and
shift timing count from that arrival. The sample and fabric clocks differ the same way (2.749 against
2.822 ns and 2.756 against 2.787 ns), and so does the report-pin ECO.

Cause
-----

The difference is the parasitics. The sign-off command extracts the routed database once with the
kit's nominal rules and writes its slow and fast SPEF from that extraction with the capacitance unit
scaled, so its slow corner times every wire of the trees with 12% more capacitance. The flow writes the
views' SPEF with the same rules and no scaling, and the clock check reads the slow view's SPEF. Apart
from the date, the two files differ in one line::

    IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

    *C_UNIT 1.12 PF      sign-off, slow_1p08V_125C.spef
    *C_UNIT 1 PF         views, reacq_slow.spef

Sign-off's typical SPEF is the views' slow SPEF apart from the date, so at the typical corner the two
counts agree. The views' fast SPEF is nominal as well, while sign-off's is scaled by 0.88.

The way each tool counts the sinks does not matter here. Both take the midpoint of the early and late
arrival of the rising clock at each sink and average over the sinks. The clock check walks the tree from
the pin and counts the SRAM clock pins (8 on ``core_clk``, 1 on ``sample_clk``), while the sign-off
procedure takes the timer's registers and leaves macros out. The 35 clock gates (``sg13g2_slgcp_1``) on
``core_clk`` are part of the tree in both counts. Every one of the 9,630 registers is clocked on the
rising edge, and the design contains no latch, so no negative-edge register or lockup latch is counted
differently. The derates of 0.95 and 1.05 cancel in the midpoint to within 1 fs, because they scale
delays and leave slews alone. The cell Liberty of the flow platform (revision 0.1.3), which sign-off
reads, adds 0.6 ps over the kit's (revision 0.1.4), which the clock check reads.

From the clock check of the release run and from sign-off's report and timing facts::

    PASS insertion delay 2.678 ns mean, 2.382 to 2.814 ns over the sinks, limits 2.550 to 2.850 ns
    PASS skew 0.433 ns, limit 0.600 ns
    clock_arrival_core_clk_func_slow_1p08V_125C_ns 2.7754695889857537
    reference  core_clk  preload_span[3]$_DFFE_PP_/CLK  2.775464

Measurement
-----------

Both counts were run on the release run's base and ECO databases, read-only, in OpenROAD sessions of
their own with the functional constraints, changing one factor at a time. The sign-off procedure
(``::clock_arrival::measure`` and ``at_mean_arrival``) comes from the command's SDC library, which the
constraints source. With sign-off's Liberty and SPEF, the per-register latencies match the sink rows of
sign-off's timing facts to within 1 fs on all 9,630 registers, at every corner and on both revisions.
Figures are in ns at the slow corner, and each row keeps the changes above it.

=================================  ========  ==========  ==========  =============
Step                               core_clk  sample_clk  fabric_clk  core_clk, ECO
=================================  ========  ==========  ==========  =============
clock check as run                 2.6782    2.7489      2.7558      2.6782
SRAM clock pins left out           2.6783    2.7487      2.7558      2.6784
active edge of each register       2.6783    2.7487      2.7558      2.6784
sign-off's procedure               2.6783    2.7487      2.7558      2.6784
platform copy of the cell Liberty  2.6789    2.7490      2.7561      2.6789
sign-off's slow SPEF               2.7755    2.8225      2.7868      2.7755
derates of 1.0                     2.7755    2.8225      2.7868      not run
sign-off's figure (report)         2.7755    2.8225      2.7868      2.7755
=================================  ========  ==========  ==========  =============

The parasitics alone, with the kit's Liberty and the sign-off procedure, account for 96.6 ps of the
97.3 ps on ``core_clk``:

=================================  ========  ==========  ==========
Parasitics alone                   core_clk  sample_clk  fabric_clk
=================================  ========  ==========  ==========
views' SPEF, kit Liberty           2.6783    2.7487      2.7558
sign-off's slow SPEF, kit Liberty  2.7749    2.8225      2.7864
=================================  ========  ==========  ==========

Arrivals by clock and corner
----------------------------

The tables give, for each clock and corner with sign-off's Liberty and SPEF, the mean arrival that the
port budgets are set against (a), the arrival at the register that ``at_mean_arrival`` names as the
reference pin (b), and the insertion to every sink as minimum, mean and maximum (c), for the registers
alone and with the SRAM clock pins and the clock gates added. The rows marked views' SPEF are the clock
check's setting (kit Liberty, views' SPEF). The input and output delays are applied at the reference
register, so the budgets count from b, which is within 1 ps of a everywhere.

Base:

==============  =================  =======  ===============  =====================  ===========================
Clock           Corner             Mean, a  At reference, b  Registers, c           With SRAM pins and gates, c
==============  =================  =======  ===============  =====================  ===========================
``core_clk``    slow               2.7755   2.7755           2.467 / 2.775 / 2.928  1.398 / 2.772 / 2.928
``core_clk``    typ                1.7208   1.7208           1.523 / 1.721 / 1.807  0.867 / 1.719 / 1.807
``core_clk``    fast               1.1294   1.1294           0.991 / 1.129 / 1.177  0.569 / 1.128 / 1.177
``core_clk``    slow, views' SPEF  2.6783   2.6783           2.382 / 2.678 / 2.814  1.344 / 2.675 / 2.814
``sample_clk``  slow               2.8225   2.8225           2.813 / 2.822 / 2.837  2.813 / 2.823 / 2.837
``sample_clk``  typ                1.7373   1.7371           1.729 / 1.737 / 1.749  1.729 / 1.737 / 1.749
``sample_clk``  fast               1.1321   1.1330           1.125 / 1.132 / 1.141  1.125 / 1.132 / 1.144
``sample_clk``  slow, views' SPEF  2.7487   2.7486           2.740 / 2.749 / 2.762  2.740 / 2.749 / 2.762
``fabric_clk``  slow               2.7868   2.7868           2.773 / 2.787 / 2.807  2.773 / 2.787 / 2.807
``fabric_clk``  typ                1.7387   1.7387           1.730 / 1.739 / 1.753  1.730 / 1.739 / 1.753
``fabric_clk``  fast               1.1683   1.1683           1.162 / 1.168 / 1.178  1.162 / 1.168 / 1.178
``fabric_clk``  slow, views' SPEF  2.7558   2.7559           2.743 / 2.756 / 2.774  2.743 / 2.756 / 2.774
==============  =================  =======  ===============  =====================  ===========================

On the ECO the figures of every clock are the base's to within 0.1 ps, and the core clock's maximum
is 2.923, 1.804 and 1.176 ns at the three corners. Only the core clock's reference registers differ.

Reference registers of the base:

==============  ======  =========================================================
Clock           Corner  Reference register
==============  ======  =========================================================
``core_clk``    slow    ``preload_span[3]$_DFFE_PP_/CLK``
``core_clk``    typ     ``u_correlator.chain_in_q[50]$_DFF_P_/CLK``
``core_clk``    fast    ``dwell_count[7]$_DFFE_PN0P_/CLK``
``sample_clk``  slow    ``sample_write_data[14]$_DFFE_PP_/CLK``
``sample_clk``  typ     ``sample_write_data[5]$_DFFE_PP_/CLK``
``sample_clk``  fast    ``sample_write_data[3]$_DFFE_PP_/CLK``
``fabric_clk``  slow    ``u_code_access.g_event[2].u_event_sync.q$_DFF_PN0_/CLK``
``fabric_clk``  typ     ``access_start$_DFF_PN0_/CLK``
``fabric_clk``  fast    ``access_write$_DFFE_PN0P_/CLK``
==============  ======  =========================================================

Reference registers of the ECO:

==============  ======  =========================================================
Clock           Corner  Reference register
==============  ======  =========================================================
``core_clk``    slow    ``record2_write_data[15]$_DFF_P_/CLK``
``core_clk``    typ     ``u_window_state.g_window[8].record[241]$_DFF_P_/CLK``
``core_clk``    fast    ``u_combiner.word_next[18]$_DFFE_PP_/CLK``
``sample_clk``  slow    ``sample_write_data[14]$_DFFE_PP_/CLK``
``sample_clk``  typ     ``sample_write_data[5]$_DFFE_PP_/CLK``
``sample_clk``  fast    ``sample_write_data[3]$_DFFE_PP_/CLK``
``fabric_clk``  slow    ``u_code_access.g_event[2].u_event_sync.q$_DFF_PN0_/CLK``
``fabric_clk``  typ     ``access_start$_DFF_PN0_/CLK``
``fabric_clk``  fast    ``access_write$_DFFE_PN0P_/CLK``
==============  ======  =========================================================

Under sign-off's slow parasitics the clock check's own sinks give 2.775 ns of mean insertion and
0.461 ns of skew on the base (0.457 ns on the ECO), against 0.433 and 0.429 ns from the views' SPEF.
Both stay inside 2.55 to 2.85 ns and under 0.6 ns.

Change
------

The flow now writes each view's SPEF with the capacitance unit that sign-off uses at that corner (1.12
at slow, 1 at typical, 0.88 at fast, setting ``view_capacitance_scale``). The slow view then holds
sign-off's slow parasitics, so the clock check, the port check and the hand-off models and constraints
count from the same arrival as the port budgets of sign-off. The figure that the budgets count from is
therefore about 2.78 ns on ``core_clk``, 0.075 ns above the 2.7 ns to which the tree was built, while it
stays inside 2.55 to 2.85 ns. The tree was built against the nominal wires, and moving it is left for a
later revision. The release 1.0.1 run gives the renewed figures.

Not run
-------

The sign-off command was not run again, and the shift mode was not measured (its figures in the report
equal the functional ones). The clock check's count at the typical and fast corners comes from these
sessions only, because the check itself runs at the slow corner alone. No file of the flow, the checks
or the documents was changed for this record.
