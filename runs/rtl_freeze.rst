RTL freeze
==========

The RTL was frozen at commit 45f7a73 (``rtl/`` and ``rtl/asap7/``, ``rtl/sg13g2/``). After the freeze an RTL
change needs a reason from a report, a review or a failing test, and each such change is listed here with its
report line. The outline stays as fixed at the freeze.

============  ===============================================  ==============================================
commits       change                                           reason
============  ===============================================  ==============================================
0780127       the saturation counts and ID revision 0x02 of    release 1.2, made as the ECO sat_count on the
              release 1.2 (eco/sat_count/rtl.patch) applied    release 1.1 layouts (runs/eco_sat_count.rst),
              to rtl/ddc_regs.sv                               laid out again here with the next change
f626f2a,      every accepted command word decoded in the       reads and writes behind two held replies took
fc7133b,      cycle after its edge, four reply places, no      effect late; ``+test=held_replies`` fails on
7daf7aa       command skid                                     0780127 (runs/accept_edge.rst)
============  ===============================================  ==============================================

Why this commit
---------------

- ``FIR_TAPS`` is 22, the shortest channel FIR that meets the specification's 48 dB alias rejection and the
  0.1 dB pass-band droop (``make model-check``, :doc:`model_checks`).
- The bench passes its 11 runs on RTL and on the netlists of both kits, coverage is 100% of lines and
  branches, and the mutant bars are met on both levels (README's targets table names the runs).
- The first whole sign-off run of the IHP level (:doc:`ddc_sg13g2_signoff`) asked for no RTL change: its one
  failure, gate-level simulation, was a bench fault, fixed in the bench alone.

Outline
-------

The outline follows the frozen cell area after scan swap and tie sharing, taps excluded, as the own
utilization check counts it on ``2_floorplan.odb`` of 45f7a73 (flow of b6567d3). It is fixed in
``flow/asap7.tcl`` and ``flow/sg13g2.tcl`` as ``cell_area_um2``; ``flow/floorplan.tcl`` solves for a 2:1
east-west die whose core, one margin inside, holds that area at the target, and rounds the height up to a
whole pair of rows.

.. list-table::
   :header-rows: 1

   * - kit
     - frozen cell area
     - target
     - die, width x height
     - die area
     - core, width x height
     - core utilization
   * - ASAP7
     - 9,264.2 um2
     - 60%
     - 179.280 x 89.640 um
     - 16,070.7 um2
     - 177.120 x 87.480 um
     - 59.79%
   * - IHP
     - 1,145,465.2 um2
     - 58%
     - 2,010.960 x 1,005.480 um
     - 2.022 mm2
     - 2,003.040 x 997.920 um
     - 57.31%

Die and core are those of the floorplan databases of the freeze runs (sign-off's figures ``die_width_um``,
``core_width_um`` and so on; the IHP core is rounded down to whole sites, 0.48 um, so it is 0.36 um narrower
than the die less its margins). The utilization is the own check ``utilization`` on ``2_floorplan.odb``
(runs/own_checks.rst).

The earlier outline (184.68 x 92.34 um and 2,056.32 x 1,028.16 um) followed the cell area at 24 taps and left
the floorplan utilization at 56.3% and 54.8%.
