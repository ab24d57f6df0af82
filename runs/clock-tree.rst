Clock trees at 2.7 ns
=====================

The scan rebuild of the routed block reached a clean detailed route, but its core tree measured
3.133 ns of mean insertion against the 2.55 to 2.85 ns that the neighbours' port registers are balanced
to. The sample and fabric trees were built by the tree builder alone and measured well under 1 ns. Both
were run again at the clock stage on the placement of commit 2b3d1af, with the flow of commit e2db883.

Cause
-----

The tree builder spaced the register tree's buffers 200 um apart. Across a 3.8 mm band that gave a path
of 12 to 13 buffers below the trunk, so the tree alone was already 0.3 ns over the target, and no
padding could bring it back::

    [INFO CTS-0018]     Created 777 clock buffers.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 12.
    [INFO CTS-0013]     Maximum number of buffers in the clock path: 13.
    core clock trunk: 4 stages, 0 delay buffers, mean insertion 3.137 ns over 9401 sinks

The sample and fabric trees need no balancing of their own, so nothing brought them near 2.7 ns. Their
port budgets count from their own mean arrival, while the front end's and the fabric's registers are
balanced to 2.7 ns, so a short tree launches AHB outputs early enough to break hold at the fabric
(review row R3).

Fix
---

The register tree's buffers stand 400 um apart. The clock stage then pads each tree at its root, with
``sg13g2_dlygate4sd3_1`` cells while the shortfall is over 0.75 ns and ``sg13g2_buf_4`` for the rest,
until the mean insertion is within 0.05 ns of 2.7 ns. The sample and fabric delay cells stand in the
band next to their pins. The clock check now runs on all three trees with the same limits.

::

    [INFO CTS-0018]     Created 721 clock buffers.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 6.
    [INFO CTS-0013]     Maximum number of buffers in the clock path: 7.
    core_clk: 0 cells at the root, mean insertion 2.741 ns over 9401 sinks
    sample_clk: 8 cells at the root, mean insertion 2.747 ns over 45 sinks
    fabric_clk: 6 cells at the root, mean insertion 2.673 ns over 180 sinks

Results
-------

``make clock-check`` on the clock stage's database, slow corner, placement parasitics:

==========  ======================  ======================  ======================
Clock       Mean insertion (ns)     Spread (ns)             Skew (ns)
==========  ======================  ======================  ======================
core_clk    3.133 before, 2.734     2.495 to 2.908          0.409 before, 0.413
sample_clk  2.842                   2.826 to 2.866          0.040
fabric_clk  2.695                   2.681 to 2.709          0.029
==========  ======================  ======================  ======================

The sample tree grew from 2.747 ns when padded to 2.842 ns once its delay cells had been legalised in
the sample pin's 60 um gap between two SRAMs, which left only 8 ps to the limit. The cells were then
moved into the band next to the pin (commit 7564730). That change was not run on its own; its figures
are those of the full run.

Setup at the clock stage was +0.101 ns and hold +0.036 ns with placement parasitics.

A first attempt stopped with ``[ERROR EST-0104] inconsistent parasitics state``. The balancing of gated
branches moves a clock gate up one level by a direct database edit, which leaves the estimator's
parasitics stale, and the resizer refuses its next command. The edit is now followed by a new estimate.
