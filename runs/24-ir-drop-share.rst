24: the IR-drop bar at the block's share
========================================

The specification's limits now hold each level's static IR drop to 2% per
rail (``ir_drop_pct = 2`` in ``signoff/mxu_seq.limits.toml``,
``mxu_seq_lp``, ``mxu_seq_narrow`` and ``mxu_seq_w256``, which the other
levels include), in place of the whole 3%. The block and the chip's grid
above its M9 pins share the 3%, because their drops add, and the chip's
grid has the other 1%. No RTL, constraint, flow script or database
changed, so the run rebuilt every level and ran its whole sign-off with the
new bar.

Runs
----

==========  =======================  ========  ====  ===================================
attempt     commit, clean clone      time      exit  outcome
==========  =======================  ========  ====  ===================================
1           a5b7f44                  86 min    2     six levels SIGNOFF PASS; the metal
                                                     fix and revision 2 stopped before
                                                     their sign-off
2           9bc15f2                  124 min   0     all eight levels SIGNOFF PASS, every
                                                     own check and views check passed
==========  =======================  ========  ====  ===================================

Both ran ``make release`` (``--release`` bars) with an empty HOME after
``.ci/run``, whose virtual environment comes first in PATH. In the first,
the metal fix and revision 2 stopped at ``build/w256_m1/mask_layers.txt``:
``scripts/mask_layers.py`` imports ``klayout.db``, and the ``python3`` that
PATH gave was the system's, without that module::

  ModuleNotFoundError: No module named 'klayout'
  make[3]: *** [eco/metal_fix.mk:194: build/w256_m1/mask_layers.txt] Error 1
  make[2]: *** [Makefile:162: signoff-mxu_seq_w256_m1] Error 2

Commit d33e444 names the interpreter of the scripts that read GDS,
``KLAYOUT_PYTHON``: the machine's ``PYTHON_EXE`` where it is set, else
``python3``. The second attempt ran with ``PYTHON_EXE`` set, as this
machine sets it.

Drops
-----

Static drop at TT on the sign-off workload, each net fed over its M9 pin
shapes as ideal supplies, against the bar of 2%. The figures equal those of
each level's earlier run, named in the last column, because every database
came out byte for byte the same.

=====================  ===============  ===============  ==================
level                  VDD              VSS              earlier run
=====================  ===============  ===============  ==================
``mxu_seq``            1.6866% (11.8    1.7146% (12.0    14
                       mV)              mV)
``mxu_seq_eco``        1.7294% (12.1    1.7583% (12.3    17
                       mV)              mV)
``mxu_seq_1ghz``       1.8650% (13.1    1.8966% (13.3    16
                       mV)              mV)
``mxu_seq_w256``       1.2571% (8.80    1.2679% (8.88    19
                       mV)              mV)
``mxu_seq_w256_m1``    1.2571% (8.80    1.2679% (8.88    19
                       mV)              mV)
``mxu_seq_w256_b2``    1.2573% (8.80    1.2679% (8.88    20
                       mV)              mV)
``mxu_seq_lp``         0.9690% (6.78    0.9819% (6.87    22
                       mV)              mV)
``mxu_seq_narrow``     0.8334% (5.83    0.8863% (6.20    23
                       mV)              mV)
=====================  ===============  ===============  ==================

The worst is the second stepping at 1.00 ns on VSS, 1.90%, which leaves
0.10% of the block's share. A chip whose grid drops 1% above the M9 pins
takes that rail to 2.90% of the 3%.

The ``ir`` items of ``mxu_seq_1ghz`` in the second attempt's
``build/signoff/mxu_seq_1ghz/report.json``, and the verdicts of its log::

  drop/VDD pass 1.865 % (at most 2), 13.1 mV at u_inst_queue.bank[0].u_sram.u_macro (72.18, 168.096)
  drop/VSS pass 1.8966 % (at most 2), 13.3 mV at u_inst_queue.bank[0].u_sram.u_macro (72.18, 167.712)
  SIGNOFF PASS mxu_seq: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS mxu_seq_eco: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS mxu_seq_1ghz: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS mxu_seq_w256: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS mxu_seq_w256_m1: 31 passed; not applicable: lock, antenna, levels
  SIGNOFF PASS mxu_seq_w256_b2: 31 passed; not applicable: lock, antenna, levels
  SIGNOFF PASS mxu_seq_lp: 31 passed; not applicable: lock, antenna, levels
  SIGNOFF PASS mxu_seq_narrow: 31 passed; not applicable: lock, antenna, levels

A clean clone has no locked copy of the limits beside it, so its ``lock``
check reads not applicable, as in every earlier release run. ``signoff run
--only lock`` in the working checkout at 9bc15f2, where the locked copy
stands, passed at all eight levels.

Checksums
---------

The synthesized netlists, DEFs and routed netlists of both attempts equal
release 1.8's (md5 51b3fc5c, 6c0e08f7 and 81c1c0e3 for the first stepping,
04aeb9e2, 78d02244 and a302e7ac for the derivative, e4cb43a0, 27a77401 and
926d700c for the low-power revision, 69c6c641 and aa71c8e3 for the
narrower outline's DEF and routed netlist). In the second attempt the
second stepping (defbebbd, b2923b92), the metal fix (38938122, 75aaff0d,
04d61339) and revision 2 (2fbbc0f7, 7026f342, 2b716b84) did too, and all
48 committed view files equal the rebuilt ones. ``make port-arrivals``
gave +4.2, +4.5, +4.9, +1.3 and +3.0 ps at worst, as in release 1.8, and
``make views-check`` passed at all eight levels.
