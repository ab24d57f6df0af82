Power census of release 1.0.1
=============================

Release 1.0.1 draws 40.082 mW in the workload at the typical corner. The census below splits that figure
by group, by unit and by clock-tree level, and lists the clock trees' cells, loads, slews and wires, so
that every change of release 1.1 can be set against a measured figure. The figures come from the release
run of 1.0.1, commit 0ab1058's files: the base's sign-off folder of that run (``build/signoff/full``),
with its typical Liberty, its typical SPEF (``parasitics/typ_1p20V_25C.spef``) and the workload's
activity (``activity/activity.tcl``), and the run's routed database ``build/flow/final.odb``, which is
the same file byte for byte as sign-off's copy (``layout/final.odb``). Each register's unit comes from
the ``design.json`` and RTL of commit 0ab1058.

The census was run once on that build, with ``CENSUS_SIGNOFF`` and ``CENSUS_DB`` naming the two folders
above and ``CENSUS_SOURCE`` an export of commit 0ab1058's ``design.json`` and ``rtl/``::

    make -f tests/census.mk power-census CENSUS_SIGNOFF=... CENSUS_DB=... CENSUS_SOURCE=...

``flow/power_census.tcl`` runs in OpenROAD at one thread, once at each corner. It takes the libraries,
the SPEF and the activity file from sign-off's own scripts for the corner (``power/power.tcl`` at the
typical corner, ``timing/func/slow_1p08V_125C/sta.tcl`` at the slow corner) and the port loads from
``power/ports.sdc``, and defines no clocks, as sign-off's power script does. At the typical corner it
takes every instance's power as that script does and traces each clock tree from its port. A load that
passes the clock on by a combinational arc is a tree cell, a clock gate starts a gated branch, and
register and SRAM clock pins are sinks. The SRAM models give the clock a combinational arc to the read
data, so SRAM pins end the trace before any arc is followed. At the slow corner the trees are traced
again for their slews alone. ``flow/power_census.py`` then elaborates the RTL in Yosys to find the unit
that drives each register, gives each logic cell a unit by its connections and writes the tables.

The target took 48 s (typical session 32 s, slow session 13 s, Yosys and the tables 3 s) and 1.1 GB.
Its last line::

    POWER CENSUS PASS: 40.082 mW, sign-off's power_mw 40.082 mW

The census's power of every instance equals sign-off's ``power/instances.tsv`` on all 172,979
instances. The tree cells with the nets that they drive give sign-off's clock figure (14.851 mW), the
registers its sequential figure (21.588 mW), and the rest its combinational and macro figures (3.472
and 0.171 mW).

Power by group
--------------

A register or tree cell is behind a gate when an ``sg13g2_slgcp_1`` stands between it and the port. A
gate's own cell counts with the free-running tree, and the net that it drives with its branch.

===========================================  =============  =================  ==================  ==========
Group                                        Instances      Free-running (mW)  Behind a gate (mW)  Total (mW)
===========================================  =============  =================  ==================  ==========
Clock-tree cells, internal and leakage       3,135          7.468              0.036               7.504
Clock nets of levels 1 and below, switching  3,135          7.322              0.026               7.347
Registers                                    4,482 / 5,148  21.284             0.304               21.588
Combinational logic                          46,867                                                3.472
SRAMs                                        8                                                     0.171
Fill and antenna cells                       113,339                                               0.000
Total                                        172,979                                               40.082
===========================================  =============  =================  ==================  ==========

The port nets have no driving instance, so their switching (0.002 mW on ``core_clk`` at 1.20 V) lies
outside sign-off's figure and outside this table.

Registers and logic by unit
---------------------------

===================  =====  ==========  =====  =========  ===========  ==========  =========  ==========
Unit                 Gated  Gated (mW)  Free   Free (mW)  Logic cells  Logic (mW)  SRAM (mW)  Total (mW)
===================  =====  ==========  =====  =========  ===========  ==========  =========  ==========
u_correlator         832    0.243       842    4.281      10,886       2.483                  7.007
u_combiner           0      0.000       878    4.364      8,200        0.008                  4.372
u_aiding_port        0      0.000       323    1.855      1,210        0.516                  2.371
u_peak_search        740    0.003       407    2.018      5,942        0.003                  2.023
u_window_state       3,576  0.058       320    1.339      9,320        0.039                  1.437
u_sequencer          0      0.000       272    1.307      1,299        0.044                  1.351
u_replica_gen        0      0.000       246    1.109      2,380        0.098                  1.207
u_bank_accumulator   0      0.000       219    1.012      1,249        0.012                  1.024
u_code_access        0      0.000       189    0.796      619          0.021                  0.817
u_carrier_nco        0      0.000       106    0.545      1,440        0.142                  0.686
u_report_port        0      0.000       92     0.458      408          0.000                  0.458
u_record_ram1        0      0.000       65     0.329      414          0.001       0.001      0.330
u_record_ram2        0      0.000       65     0.329      478          0.001       0.001      0.330
u_record_ram0        0      0.000       65     0.328      431          0.000       0.001      0.329
u_ahb_regs           0      0.000       128    0.263      602          0.041                  0.304
u_code_ram0          0      0.000       65     0.252      655          0.017       0.031      0.300
u_code_ram1          0      0.000       65     0.252      446          0.015       0.031      0.298
u_sample_ram         0      0.000       17     0.085      164          0.021       0.095      0.201
u_bank_ram1          0      0.000       33     0.170      257          0.002       0.002      0.174
u_bank_ram0          0      0.000       33     0.133      305          0.005       0.009      0.148
u_sample_writer      0      0.000       42     0.015      113          0.004                  0.019
u_fabric_link_reset  0      0.000       2      0.013      0            0.000                  0.013
u_core_reset         0      0.000       2      0.013      1            0.000                  0.013
u_sample_link_reset  0      0.000       2      0.013      3            0.000                  0.013
u_core_link_reset    0      0.000       2      0.005      2            0.000                  0.005
u_sample_reset       0      0.000       2      0.001      0            0.000                  0.001
unattributed         0      0.000       0      0.000      43           0.000                  0.000
Total                5,148  0.304       4,482  21.284     46,867       3.472       0.171      25.231
===================  =====  ==========  =====  =========  ===========  ==========  =========  ==========

A register belongs to the unit whose RTL drives it. Synthesis names a register after one of the names
of its net, which for 1,955 registers is a net of the top level and for 39 the input of the unit that
reads it, so the name alone would misplace them. The elaborated RTL places 9,615 registers, the name's
own unit prefix places 14 state bits that synthesis re-encoded, and one unnamed register takes the unit
of its neighbours. ``reacq`` holds no registers of its own, so there is no ``top`` row. A logic cell
takes the unit of the nearest registers and memories that it feeds, by majority, and else that of its
drivers, so the logic columns are an estimate. The 43 unattributed cells are the tie cells of constant
report bits, the spare cells and the buffers that carry ``test_mode`` to the clock gates, and none of
them draws power in the workload. The SRAM column holds the macros alone. The read-data registers at
their pins count under each wrapper's unit.

Clock trees
-----------

The core tree by level, where level 0 is the port's net and the cells of a level drive its nets. Sinks
are the register and SRAM clock pins on the level's nets. The level 0 switching is in parentheses,
since it lies outside the total.

=====  ====  =============================================  =====  ==========  =========
Level  Nets  Driving cells                                  Sinks  Cells (mW)  Nets (mW)
=====  ====  =============================================  =====  ==========  =========
0      1     port                                           0      -           (0.002)
1      1     1 buf_8                                        0      0.009       0.004
2      1     1 buf_8                                        0      0.009       0.005
3      1     1 buf_8                                        0      0.009       0.007
4      1     1 buf_8                                        0      0.009       0.035
5      7     7 buf_8                                        0      0.060       0.059
6      9     7 buf_8, 2 buf_4                               0      0.069       0.046
7      10    8 buf_8, 2 dlygate4sd3_1                       0      0.080       0.073
8      12    8 buf_8, 2 buf_4, 2 dlygate4sd3_1              0      0.088       0.086
9      16    8 buf_8, 2 buf_4, 3 dlygate4sd3_1, 3 slgcp_1   0      0.098       0.077
10     21    11 buf_8, 10 buf_4                             0      0.124       0.059
11     27    5 buf_8, 7 buf_4, 3 dlygate4sd3_1, 12 slgcp_1  2      0.093       0.054
12     29    21 buf_8, 8 buf_4                              0      0.070       0.085
13     77    69 buf_8, 8 buf_4                              0      0.155       0.114
14     164   147 buf_8, 7 buf_4, 10 slgcp_1                 46     0.134       0.122
15     557   553 buf_8, 4 buf_4                             987    0.185       0.388
16     1321  1,321 buf_8                                    3104   1.147       1.758
17     758   758 buf_8                                      5105   4.991       4.265
18     10    10 slgcp_1                                     0      0.018       0.000
19     10    10 buf_8                                       0      0.000       0.000
20     40    40 buf_8                                       170    0.000       0.000
=====  ====  =============================================  =====  ==========  =========

Fanout counts every load pin. The load is the pin and wire capacitance that the driver sees, the slew is
the worst at each net's loads, at the typical corner and at the slow corner (sign-off's SPEF at 1.12
times the nominal capacitance), and the wire is the routed length. The core tree holds 494 mm of wire,
151 mm of it on the free-running part.

=====  =================  ==================  ==================  ================  ==================  =============
Level  Fanout mean / max  Load fF mean / max  Slew ps mean / max  Slow slew ps max  Wire um mean / max  Wire um total
=====  =================  ==================  ==================  ================  ==================  =============
0      1.0 / 1            13.0 / 13.0         36 / 36             57                55 / 55             55
1      1.0 / 1            24.1 / 24.1         26 / 26             41                114 / 114           114
2      1.0 / 1            31.8 / 31.8         29 / 29             47                137 / 137           137
3      1.0 / 1            42.6 / 42.6         35 / 35             56                166 / 166           166
4      7.0 / 7            204.5 / 204.5       125 / 125           193               1120 / 1120         1,120
5      1.3 / 2            49.9 / 64.6         43 / 50             80                340 / 521           2,378
6      1.1 / 2            30.1 / 55.6         31 / 43             68                178 / 331           1,603
7      1.3 / 3            43.1 / 101.1        41 / 68             110               231 / 629           2,311
8      1.3 / 4            42.3 / 193.0        42 / 120            188               251 / 1356          3,018
9      1.3 / 5            29.6 / 154.5        41 / 114            166               137 / 655           2,185
10     1.3 / 2            17.5 / 124.1        27 / 80             128               71 / 684            1,481
11     1.1 / 4            21.7 / 127.0        47 / 84             130               101 / 768           2,715
12     2.7 / 5            93.9 / 189.3        70 / 133            188               454 / 832           13,160
13     2.1 / 8            76.4 / 175.2        59 / 106            165               412 / 825           31,740
14     3.7 / 8            83.1 / 179.6        60 / 109            165               370 / 869           60,756
15     4.1 / 8            60.8 / 180.5        46 / 112            168               232 / 877           128,956
16     2.9 / 8            26.5 / 190.7        28 / 117            179               93 / 735            123,084
17     6.7 / 8            42.8 / 78.1         36 / 57             91                150 / 398           113,534
18     1.0 / 1            11.1 / 12.9         56 / 63             98                14 / 26             139
19     4.0 / 4            56.1 / 63.4         42 / 45             70                126 / 152           1,257
20     4.2 / 5            30.1 / 55.8         29 / 41             66                109 / 233           4,368
=====  =================  ==================  ==================  ================  ==================  =============

The core tree's cells by the names that the tree builder and the clock stage give them. The loads are
those of the free-running cells.

=================================  =====  =====  =============  =======  =====  =============  ===============  =========  ==================
Origin                             buf_8  buf_4  dlygate4sd3_1  slgcp_1  All    Behind a gate  Free loads mean  Free (mW)  Behind a gate (mW)
=================================  =====  =====  =============  =======  =====  =============  ===============  =========  ==================
tree builder, leaf buffers         1,964                                 1,964  1,377          7.3              9.381      0.042
tree builder, level buffers        927                                   927    771            4.1              3.489      0.017
clock stage, memory branches       19     38     10                      67     0              1.1              0.587      0.000
clock gates of the RTL                                          35       35     0              1.0              0.062      0.000
clock stage, fanout split          34                                    34     18             8.0              0.518      0.002
tree builder, delay buffers        28                                    28     0              1.1              0.387      0.000
clock stage, gated-branch balance         12                             12     12                              0.000      0.001
clock stage, trunk                 4                                     4      0              2.5              0.087      0.000
tree builder, register root        1                                     1      0              1.0              0.011      0.000
Total                              2,977  50     10             35       3,072  2,178          5.8              14.521     0.062
=================================  =====  =====  =============  =======  =====  =============  ===============  =========  ==================

The sample and fabric trees:

==========  ==================================  ======  =====  ==========  ======================  =======  ==========
Tree        Cells                               Levels  Sinks  Fanout max  Slew ps typ / slow max  Wire um  Power (mW)
==========  ==================================  ======  =====  ==========  ======================  =======  ==========
sample_clk  14 buf_8, 4 buf_4, 2 dlygate4sd3_1  10      45     8           314 / 525               2,701    0.018
fabric_clk  37 buf_8, 3 buf_4, 3 dlygate4sd3_1  9       180    8           123 / 204               3,722    0.251
==========  ==================================  ======  =====  ==========  ======================  =======  ==========

The clock gates of the RTL, by name with the generate indices dropped. A gate is open for the share of
the clock's edges that it passes on in the workload.

================================================  =====  =========  =================  ===============================
Gate                                              Gates  Registers  Open % mean / max  Gate, branch and registers (mW)
================================================  =====  =========  =================  ===============================
u_correlator.g_group[*].u_shadow_gate.u_cell      3      832        1.879 / 1.879      0.307
u_peak_search.g_entry[*].u_entry_gate.u_cell      8      536        0.033 / 0.050      0.018
u_peak_search.g_pending[*].u_pending_gate.u_cell  12     204        0.000 / 0.000      0.021
u_window_state.g_window[*].u_clock_gate.u_cell    12     3,576      0.006 / 0.006      0.083
================================================  =====  =========  =================  ===============================

What the figures show
---------------------

The free-running clock and its registers take 36.074 mW of the 40.082 mW: 21.284 mW in 4,482 registers
(4.75 µW each on average), 7.468 mW in the tree cells and 7.322 mW on the clock nets. Behind the 35
gates, 5,148 registers and 2,178 tree cells draw 0.366 mW together. Combinational logic takes 3.472 mW,
of which the correlator has 2.483 mW, and the SRAMs 0.171 mW.

The earlier counts of 3,028 ``sg13g2_buf_8``, 57 ``buf_4`` and 15 delay cells in the core tree hold for
the three trees together. The core tree has 3,072 cells: 2,977 ``buf_8``, 50 ``buf_4``, 10
``dlygate4sd3_1`` and the 35 gates. The design's other 70 ``buf_8`` drive data nets.

The clock stage's fanout split is not what makes the tree large. It added 38 ``buf_8`` in the design, 34
of them in the core tree, and 18 of those stand behind gates. The tree builder placed 2,920 of the core
tree's ``buf_8``: 1,964 leaf buffers, 927 level buffers, 28 delay buffers and the register root.

Most of these buffers cost little. 1,377 of the leaf buffers and 771 of the level buffers stand in the
gated branches, where the gates are open in at most 1.9% of the cycles, and together they draw 0.059 mW.
The clock network's power lies in the 894 free-running cells. The 587 free-running leaf buffers average
7.3 loads against the limit of eight and draw 9.381 mW with their nets, the 156 free-running level
buffers 3.489 mW, and the trunk, memory branches, delay buffers, split buffers, register root and gate
cells the other 1.651 mW. Fewer leaves on the free-running sinks would save little, since those leaves
are already nearly full. What the figures leave room for is the size of the cell that drives each
free-running leaf, and the level buffers above the leaves.

Every clock net has at most eight loads. The core tree's worst slew is 133 ps at the typical corner
(level 12) and 193 ps at the slow corner (level 4, where one ``buf_8`` drives seven loads over 1,120 µm
of wire). The sample tree's slowest edge is at the last of its root pads, where a ``dlygate4sd3_1``
drives 75 fF with 314 ps at the typical corner and 525 ps at the slow corner.

The gated branches of the RTL are barely used in the workload. The window-state gates are open in
0.006% of the cycles and the peak-search entry gates in at most 0.05%. The twelve pending-scan gates
passed fewer than one clock edge in 100,000. The correlator's shadow gates are open in 1.9% of the
cycles. Among the free-running registers, the combiner (878, 4.364 mW) and the correlator (842,
4.281 mW) lead. The 408 registers in the SRAM wrappers (read data and its pending bit) draw 1.878 mW.

Register groups with a shared load enable
-----------------------------------------

Every group of eight or more register bits that shares one load enable, from ``flow/enable_census.py``
on the RTL of commit 0ab1058. The script elaborates the RTL in Yosys, groups the registers by their
enable, simulates the locked testbench's ``workload`` run in Verilator (592,016 core, 41,231 sample and
251,903 fabric cycles, the window of sign-off's power figure) and counts the cycles in which each enable
is high at its clock's edge. For a group behind a gate the gate's enable is counted. A row with copies
above one stands for the instances of a generate loop. The flop power is the registers' internal power
in sign-off's ``power/instances.tsv``. The script measures neither data toggles nor the registers that
synthesis merges or adds.

==================  =======================================================  =====  ======  ==========  ========  ===============  ===============  =========================================
Unit                Registers                                                Width  Copies  Domain      Gate now  Enable high (%)  Flop power (mW)  Release 1.1
==================  =======================================================  =====  ======  ==========  ========  ===============  ===============  =========================================
u_ahb_regs          access_address                                           12     1       fabric_clk  no        10.50            0.025            kept, under 16 bits
u_ahb_regs          access_write_data                                        32     1       fabric_clk  no        10.50            0.056            gated
u_ahb_regs          ahb_hrdata                                               32     1       fabric_clk  no        9.94             0.066            gated
u_aiding_port       desc_code_phase, desc_code_rate                          58     1       core_clk    no        0.00             0.285            gated
u_aiding_port       desc_epochs, desc_intervals, desc_signal, ...            60     1       core_clk    no        0.00             0.301            gated
u_aiding_port       desc_frequency                                           48     1       core_clk    no        0.00             0.237            gated
u_aiding_port       desc_phase, desc_rate                                    48     1       core_clk    no        0.00             0.238            gated
u_aiding_port       status_aid_late                                          16     1       core_clk    no        0.00             0.081            gated
u_aiding_port       status_aid_malformed                                     16     1       core_clk    no        0.00             0.081            gated
u_bank_accumulator  bank_flag                                                12     1       core_clk    no        0.07             0.060            kept, under 16 bits
u_bank_accumulator  bank_read_data                                           32     1       core_clk    no        0.05             0.159            gated
u_bank_accumulator  entry_window, entry_sign, entry_saturated, ...           31     1       core_clk    no        0.00             0.155            gated
u_bank_accumulator  request_parity, request_address                          10     1       core_clk    no        0.05             0.049            kept, under 16 bits
u_bank_accumulator  tag_window, tag_sign, tag_parity, ...                    31     1       core_clk    no        0.07             0.143            gated
u_bank_accumulator  word_q, word_index, word_i                               37     1       core_clk    no        1.67             0.150            gated
u_bank_accumulator  write_word                                               32     1       core_clk    no        1.67             0.129            gated
u_bank_ram0         read_data                                                32     1       core_clk    no        1.61             0.128            gated
u_bank_ram1         read_data                                                32     1       core_clk    no        0.02             0.164            gated
u_carrier_nco       corr_wi, corr_wq                                         10     1       core_clk    no        72.65            0.061            kept, under 16 bits
u_carrier_nco       frequency, phase                                         80     1       core_clk    no        72.65            0.371            kept, enable high half the cycles or more
u_carrier_nco       rate                                                     16     1       core_clk    no        0.07             0.072            gated
u_code_access       access_read_data                                         32     1       fabric_clk  no        10.50            0.066            gated
u_code_access       cfg_bin_step, cfg_power_shift                            13     1       core_clk    no        5.61             0.065            kept, under 16 bits
u_code_access       host_upper, host_row, capture_address, ...               45     1       core_clk    no        4.47             0.191            gated
u_code_access       response                                                 32     1       core_clk    no        4.23             0.153            gated
u_code_ram0         read_data                                                64     1       core_clk    no        0.10             0.247            gated
u_code_ram1         read_data                                                64     1       core_clk    no        0.05             0.247            gated
u_combiner          bank_q, bank_i                                           32     1       core_clk    no        0.05             0.158            gated
u_combiner          bank_read_address, bank_read_parity                      10     1       core_clk    no        0.05             0.049            kept, under 16 bits
u_combiner          block, done, dwell, ...                                  33     1       core_clk    no        0.00             0.164            gated
u_combiner          coherent_clamp_i, coherent_clamp_q, coherent_raw_i, ...  68     1       core_clk    no        0.19             0.333            gated
u_combiner          dwell_block, dwell_count, dwell_saturated, ...           21     1       core_clk    no        0.00             0.105            gated
u_combiner          dwell_flag                                               12     1       core_clk    no        0.00             0.060            kept, under 16 bits
u_combiner          magnitude                                                44     1       core_clk    no        0.19             0.220            gated
u_combiner          power_hold_1                                             20     1       core_clk    no        0.19             0.101            gated
u_combiner          power_hold_2, square_i                                   64     1       core_clk    no        0.19             0.322            gated
u_combiner          power_new                                                20     1       core_clk    no        0.19             0.100            gated
u_combiner          scan_power                                               20     1       core_clk    no        0.19             0.100            gated
u_combiner          slot_address, slot_ram                                   11     1       core_clk    no        0.19             0.053            kept, under 16 bits
u_combiner          word_next                                                32     1       core_clk    no        0.09             0.158            gated
u_correlator        chain_in_i, chain_in_q                                   32     2       core_clk    yes       1.88             0.012            gated before
u_correlator        accumulator_q, accumulator_i                             32     24      core_clk    no        72.65            3.687            kept, enable high half the cycles or more
u_correlator        shadow_i, shadow_q                                       32     23      core_clk    yes       1.88             0.216            gated before
u_correlator        shadow_q, shadow_i                                       32     1       core_clk    yes       99.93            0.012            gated before
u_peak_search       arrival_tap, received                                    13     1       core_clk    no        0.20             0.065            kept, under 16 bits
u_peak_search       beat_data                                                64     1       core_clk    no        0.02             0.220            gated
u_peak_search       divisor, quotient                                        36     1       core_clk    no        0.15             0.180            gated
u_peak_search       entry_bin, entry_left, entry_power, ...                  67     8       core_clk    yes       0.01-0.05        0.002            gated before
u_peak_search       entry_offset                                             64     1       core_clk    no        0.02             0.312            gated
u_peak_search       entry_valid                                              8      1       core_clk    no        0.20             0.038            kept, under 16 bits
u_peak_search       granted, scan_tap                                        13     1       core_clk    no        0.20             0.065            kept, under 16 bits
u_peak_search       header_block, header_dwell, header_saturated             17     1       core_clk    no        0.00             0.085            gated
u_peak_search       history_far, history_near                                40     1       core_clk    no        0.19             0.200            gated
u_peak_search       pending_block, pending_dwell, pending_saturated          17     12      core_clk    yes       0.00             0.000            gated before
u_peak_search       picked_left, picked_power, picked_right, ...             65     1       core_clk    no        0.02             0.321            gated
u_peak_search       remainder                                                26     1       core_clk    no        0.05             0.129            gated
u_peak_search       rpt_dropped                                              16     1       core_clk    no        0.00             0.081            gated
u_record_ram0       read_data                                                64     1       core_clk    no        0.13             0.322            gated
u_record_ram1       read_data                                                64     1       core_clk    no        0.13             0.324            gated
u_record_ram2       read_data                                                64     1       core_clk    no        0.13             0.324            gated
u_replica_gen       chip_cross, code_next, code_quarter, ...                 46     1       core_clk    no        72.65            0.200            kept, enable high half the cycles or more
u_replica_gen       code_rate, slot                                          26     1       core_clk    no        0.07             0.106            gated
u_replica_gen       corr_replica                                             24     1       core_clk    no        72.65            0.116            kept, enable high half the cycles or more
u_replica_gen       host_read_data                                           32     1       core_clk    no        0.00             0.162            gated
u_replica_gen       prime_chip, row_b, prime_slot                            16     1       core_clk    no        0.00             0.076            gated
u_replica_gen       prime_span                                               9      1       core_clk    no        0.00             0.033            kept, under 16 bits
u_replica_gen       span                                                     9      1       core_clk    no        9.15             0.029            kept, under 16 bits
u_replica_gen       staging                                                  64     1       core_clk    no        0.21             0.246            gated
u_replica_gen       tail_a                                                   8      1       core_clk    no        0.00             0.029            kept, under 16 bits
u_report_port       rpt_data                                                 64     1       core_clk    no        0.02             0.220            kept, stream port skid or synchroniser
u_report_port       skid_data                                                64     1       core_clk    no        0.00             0.228            kept, stream port skid or synchroniser
u_sample_ram        read_data                                                16     1       core_clk    no        18.17            0.074            gated
u_sample_writer     sample_write_data                                        16     1       sample_clk  no        22.35            0.005            gated
u_sample_writer     word                                                     8      1       sample_clk  no        22.35            0.002            kept, under 16 bits
u_sequencer         block_half, block_number                                 9      1       core_clk    no        0.01             0.038            kept, under 16 bits
u_sequencer         block_seen, last_block, pending_half                     10     1       core_clk    no        0.01             0.042            kept, under 16 bits
u_sequencer         close_block, close_done, close_dwell, ...                32     1       core_clk    no        0.07             0.152            gated
u_sequencer         discard, dwell, epoch, ...                               24     1       core_clk    no        0.08             0.121            gated
u_sequencer         epochs, intervals, signal, ...                           39     1       core_clk    no        0.07             0.183            gated
u_sequencer         head_sample, current_word                                16     1       core_clk    no        72.65            0.092            kept, enable high half the cycles or more
u_sequencer         position                                                 10     1       core_clk    no        72.65            0.050            kept, under 16 bits
u_sequencer         sample_read_address                                      9      1       core_clk    no        18.17            0.038            kept, under 16 bits
u_sequencer         status_busy_cycles                                       32     1       core_clk    no        72.69            0.149            kept, enable high half the cycles or more
u_sequencer         status_overruns                                          16     1       core_clk    no        0.00             0.081            gated
u_window_state      preload                                                  73     1       core_clk    no        0.14             0.273            gated
u_window_state      preload                                                  226    1       core_clk    no        0.14             0.963            gated
u_window_state      records                                                  300    12      core_clk    yes       0.01             0.056            gated before
==================  =======================================================  =====  ======  ==========  ========  ===============  ===============  =========================================

The rule of release 1.1 gates a group of 16 bits or more, not yet gated, whose enable is high in less
than half of the cycles, and leaves out synchroniser stages and the report port's skid registers, which
take ``rpt_ready`` from the pin. 54 groups of 2,244 flops qualify, and in release 1.0.1 their flops drew
10.05 mW of internal power. The largest free-running group, the correlator's 768 accumulator bits
(3.69 mW), stays free-running, because its enable is high in 72.65% of the cycles. So do the carrier
phase and frequency, the code phase, the replica and the busy counter, whose enables follow the same
sample issue.

Not checked
-----------

The ECO revision was not measured. The SRAM figure rests on the kit's typical SRAM models and is an
estimate, as is the split of logic by unit. The slews come from sessions without clocks, as sign-off's
power script runs, and were not compared with sign-off's own slew report.
