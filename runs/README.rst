Flow runs
=========

Each row is one run of the flow on the RTL named, with the scripts of the commit named. Rows up to placement
have ideal clocks and placement parasitics. Clock-tree trial rows have the propagated tree but no repair
after it. Routed rows give sign-off's figures from extracted parasitics: setup slack in the functional mode
at the slow corner, hold slack at the fast corner, the worst of both modes; TNS is the flow's functional
figure at the final stage. Overflow is that of global routing, DRC the router's count and then the deck's
judged markers. Cell counts include taps, ties, clock and repair buffers but not fill. Leakage is at TT 25 C.

.. list-table::
   :header-rows: 1

   * - run
     - kit
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - cells
     - leakage (mW)
     - record
   * - place-1
     - ASAP7
     - working tree before 245fbd0
     - placement
     - -0.061
     - -97.3
     - 0.005
     - --
     - --
     - 9,817
     - 62,338
     - --
     - first_placement.rst
   * - place-1
     - IHP
     - working tree before 245fbd0
     - placement
     - 0.051
     - 0
     - 0.049
     - --
     - --
     - 1,220,674
     - 72,779
     - --
     - first_placement.rst
   * - place-2
     - ASAP7
     - working tree before 245fbd0
     - placement
     - 0.075
     - 0
     - 0.006
     - --
     - --
     - 9,691
     - 62,173
     - --
     - first_placement.rst
   * - place-3
     - ASAP7
     - 45f7a73
     - placement
     - 0.090
     - 0
     - 0.008
     - --
     - --
     - 9,212
     - 58,880
     - --
     - first_placement.rst
   * - place-3
     - IHP
     - 45f7a73
     - placement
     - 0.055
     - 0
     - 0.088
     - --
     - --
     - 1,173,071
     - 69,166
     - --
     - first_placement.rst
   * - cts-3
     - ASAP7
     - 45f7a73
     - clock-tree trial
     - -0.077
     - -0.14
     - -0.023
     - --
     - --
     - 9,582
     - 61,268
     - --
     - clock_tree_trial.rst
   * - cts-3
     - IHP
     - 45f7a73
     - clock-tree trial
     - -0.811
     - -6.5
     - -0.149
     - --
     - --
     - 1,279,101
     - 71,880
     - --
     - clock_tree_trial.rst
   * - route-1
     - ASAP7
     - 45f7a73, flow bb75cfd
     - detailed route, stopped at the 14th iteration (figures of global route)
     - 0.018
     - 0
     - 0.006
     - 0
     - 528 (router)
     - 9,599
     - 61,589
     - --
     - asap7_power_grid.rst
   * - route-1
     - IHP
     - 45f7a73, flow bb75cfd
     - GDS; whole sign-off without a verdict (DRC unfinished)
     - 0.222
     - 0
     - 0.074
     - 0
     - 0 / 8 of 9 deck parts clean
     - 1,283,960
     - 72,165
     - --
     - ddc_sg13g2_signoff.rst
   * - freeze-1
     - ASAP7
     - 45f7a73, flow e798032
     - GDS; SIGNOFF FAIL (drc, clocks, record)
     - 0.026
     - 0
     - 0.006
     - 0
     - 0 / 8,256
     - 9,558
     - 59,922
     - 0.088
     - ddc_asap7_signoff.rst
   * - freeze-1
     - IHP
     - 45f7a73, flow 928f5b3
     - GDS; SIGNOFF FAIL (record only)
     - 0.176
     - 0
     - 0.082
     - 0
     - 0 / 0
     - 1,275,630
     - 71,829
     - 0.017
     - ddc_sg13g2_signoff.rst
   * - freeze-2
     - ASAP7
     - 45f7a73, flow 7610b3b
     - GDS; SIGNOFF FAIL (drc)
     - 0.050
     - 0
     - 0.006
     - 0
     - 0 / 8,256
     - 9,556
     - 59,894
     - 0.088
     - ddc_asap7_signoff.rst
   * - freeze-2
     - IHP
     - 45f7a73, flow 9fcc3e1
     - GDS; SIGNOFF PASS
     - 0.176
     - 0
     - 0.082
     - 0
     - 0 / 0
     - 1,275,630
     - 71,829
     - 0.017
     - ddc_sg13g2_signoff.rst
   * - freeze-3
     - ASAP7
     - 45f7a73, flow fb13bd9
     - GDS; SIGNOFF PASS
     - 0.052
     - 0
     - 0.004
     - 0
     - 0 / 0
     - 9,556
     - 59,888
     - 0.088
     - ddc_asap7_signoff.rst
   * - eco-1
     - ASAP7
     - 45f7a73, flow bb48991
     - GDS with the ECO stage; SIGNOFF FAIL on record only (run without ``--record``, figures differ from freeze-3)
     - 0.039
     - 0
     - 0.012
     - 0
     - 0 / 0
     - 9,593
     - 60,403
     - 0.013
     - eco.rst
   * - eco-1
     - IHP
     - 45f7a73, flow bb48991
     - GDS with the ECO stage; SIGNOFF PASS (not recorded)
     - 0.153
     - 0
     - 0.086
     - 0
     - 0 / 0
     - 1,275,990
     - 71,851
     - 0.017
     - eco.rst
   * - release-1.0
     - ASAP7
     - 45f7a73, flow bb48991
     - ``make signoff`` from a clean clone; SIGNOFF PASS, ``--release`` PASS
     - 0.039
     - 0
     - 0.012
     - 0
     - 0 / 0
     - 9,593
     - 60,403
     - 0.013
     - release.rst
   * - release-1.0
     - IHP
     - 45f7a73, flow bb48991
     - ``make signoff`` from a clean clone; SIGNOFF PASS, ``--release`` PASS
     - 0.153
     - 0
     - 0.086
     - 0
     - 0 / 0
     - 1,275,990
     - 71,851
     - 0.017
     - release.rst
   * - release-1.1
     - ASAP7
     - 45f7a73, flow 8a398f9
     - ``make signoff`` from a clean clone, databases equal to release-1.0's; SIGNOFF PASS, ``--release`` PASS
     - 0.039
     - 0
     - 0.012
     - 0
     - 0 / 0
     - 9,593
     - 60,403
     - 0.013
     - release.rst
   * - release-1.1
     - IHP
     - 45f7a73, flow 8a398f9
     - ``make signoff`` from a clean clone, databases equal to release-1.0's; SIGNOFF PASS, ``--release`` PASS
     - 0.153
     - 0
     - 0.086
     - 0
     - 0 / 0
     - 1,275,990
     - 71,851
     - 0.017
     - release.rst
   * - eco-sat-count-asap7-2
     - ASAP7
     - 45f7a73 with the first sat_count patch (one 16-bit increment), stages of 45ef63b
     - ECO sat_count on release-1.1's database, routed held-wire; SIGNOFF PASS
     - 0.027
     - 0
     - 0.012
     - --
     - 0 / 0
     - 9,648
     - 60,865
     - 0.014
     - eco_sat_count.rst
   * - eco-sat-count-ihp-1
     - IHP
     - 45f7a73 with the first sat_count patch (one 16-bit increment), stages of d253bc4
     - ECO sat_count on release-1.1's database, routed held-wire; SIGNOFF OPEN on slack (eco-sat-count-ihp-2)
     - -2.203
     - -50.5
     - 0.096
     - --
     - 0 / 0
     - 1,285,306
     - 72,442
     - 0.018
     - eco_sat_count.rst
   * - eco-sat-count-asap7-4
     - ASAP7
     - 45f7a73 with the sat_count patch of 205098a (nibble counts, registered clear), stages of 205098a and
       ac0a079, configuration and views of cfa394a
     - ECO sat_count on release-1.1's database, routed held-wire, Vt swaps in the fill stage; SIGNOFF PASS
       (eco-sat-count-asap7-3 on the same layout had failed only ``rebuilt``, the committed views being those of
       the first patch)
     - 0.037
     - 0
     - 0.010
     - --
     - 0 / 0
     - 9,665
     - 60,989
     - 0.013
     - eco_sat_count.rst
   * - eco-sat-count-ihp-3
     - IHP
     - 45f7a73 with the sat_count patch of 205098a (nibble counts, registered clear), stages of 205098a and
       ac0a079, configuration and views of 3654020
     - ECO sat_count on release-1.1's database, routed held-wire; SIGNOFF OPEN on slack (the copied write decode
       and read mux)
     - -0.986
     - -14.9
     - 0.093
     - --
     - 0 / 0
     - 1,287,014
     - 72,601
     - 0.018
     - eco_sat_count.rst
   * - eco-sat-count-ihp-4
     - IHP
     - 45f7a73 with the sat_count patch of 205098a, stages of 86bf99d (the ECO's cells placed again by
       place.tcl)
     - ECO sat_count on release-1.1's database, routed held-wire; SIGNOFF OPEN on slack (4 endpoints, the copied
       write decode)
     - -0.135
     - -0.322 (sign-off)
     - 0.095
     - --
     - 0 / 0
     - 1,286,234
     - 72,561
     - 0.018
     - eco_sat_count.rst
   * - eco-sat-count-ihp-5
     - IHP
     - 45f7a73 with the sat_count patch of 205098a, netlist stage of 86bf99d, repair to a 0.4 ns margin of
       b426376 (script differing in a comment only)
     - ECO sat_count on release-1.1's database, routed held-wire; every setup and hold item passes; SIGNOFF
       FAIL only on the pending row that b426376 removes
     - 0.131
     - 0
     - 0.095
     - --
     - 0 / 0
     - 1,286,286
     - 72,563
     - 0.018
     - eco_sat_count.rst
   * - release-1.2
     - ASAP7
     - 45f7a73 with the sat_count patch, flow and ECO scripts of b426376
     - ``make signoff`` from a clean clone: release-1.1 rebuilt with equal databases (SIGNOFF PASS, ``--release``
       PASS), then the ECO level with databases equal to eco-sat-count-asap7-4's; SIGNOFF PASS, ``--release``
       PASS
     - 0.037
     - 0
     - 0.010
     - --
     - 0 / 0
     - 9,665
     - 60,989
     - 0.013
     - release.rst
   * - release-1.2
     - IHP
     - 45f7a73 with the sat_count patch, flow and ECO scripts of b426376
     - ``make signoff`` from a clean clone: release-1.1 rebuilt with equal databases (SIGNOFF PASS, ``--release``
       PASS), then the ECO level with databases equal to eco-sat-count-ihp-5's; SIGNOFF PASS, ``--release``
       PASS
     - 0.131
     - 0
     - 0.095
     - --
     - 0 / 0
     - 1,286,286
     - 72,563
     - 0.018
     - release.rst
   * - accept-edge-1
     - ASAP7
     - fc7133b, flow scripts of release 1.1
     - routed, ECO stage, whole sign-off run: every group passed but ``record`` (not recorded); setup missed the
       +30 ps goal on ``rsp_ready`` to ``reply_held[2]``
     - 0.016
     - 0
     - 0.017
     - 0
     - 0 / 0
     - 9,655
     - 60,729
     - 0.013
     - accept_edge.rst
   * - accept-edge-1
     - IHP
     - fc7133b, flow scripts of release 1.1
     - routed, ECO stage, whole sign-off run: every group passed but ``record`` (not recorded)
     - 0.208
     - 0
     - 0.100
     - 0
     - 0 / 0
     - 1,282,122
     - 72,049
     - 0.017
     - accept_edge.rst
   * - accept-edge-2
     - ASAP7
     - 7daf7aa, flow scripts of release 1.1
     - routed, ECO stage, whole sign-off run with ``--record``: SIGNOFF PASS (the layout of release 1.3)
     - 0.038
     - 0
     - 0.017
     - 0
     - 0 / 0
     - 9,659
     - 60,897
     - 0.014
     - accept_edge.rst
   * - accept-edge-2
     - IHP
     - 7daf7aa, flow scripts of release 1.1
     - routed, ECO stage, whole sign-off run with ``--record``: SIGNOFF PASS (the layout of release 1.3)
     - 0.205
     - 0
     - 0.094
     - 0
     - 0 / 0
     - 1,285,758
     - 72,327
     - 0.018
     - accept_edge.rst
   * - release-1.3
     - ASAP7
     - 7daf7aa, flow scripts of release 1.1, commit 6fef88b
     - ``make signoff`` from a clean clone, databases equal to accept-edge-2's; SIGNOFF PASS, ``--release`` PASS
     - 0.038
     - 0
     - 0.017
     - 0
     - 0 / 0
     - 9,659
     - 60,897
     - 0.014
     - release.rst
   * - release-1.3
     - IHP
     - 7daf7aa, flow scripts of release 1.1, commit 6fef88b
     - ``make signoff`` from a clean clone, databases equal to accept-edge-2's; SIGNOFF PASS, ``--release`` PASS
     - 0.205
     - 0
     - 0.094
     - 0
     - 0 / 0
     - 1,285,758
     - 72,327
     - 0.018
     - release.rst

ASAP7 leakage recovery
----------------------

Before is the closed design as routed (the fill stage of the flow of bb48991, the same as freeze-3), after is
the ECO stage's Vt recovery in run eco-1. Leakage is the own check vt_mix at TT 25 C; slack is sign-off's, worst
of both modes.

.. list-table::
   :header-rows: 1

   * - design
     - SLVT
     - LVT
     - RVT
     - leakage, TT 25 C (mW)
     - setup, SS (ps)
     - hold, FF (ps)
   * - as routed (freeze-3)
     - 8.93%
     - 20.87%
     - 70.20%
     - 0.0868
     - +52.4
     - +3.8
   * - eco-1
     - 0.03%
     - 3.23%
     - 96.74%
     - 0.0133
     - +38.9
     - +12.2

Other records: accept_edge.rst (release 1.3, the command path mend and the new layouts), release.rst (releases 1.3, 1.2, 1.1 and 1.0, their make signoff and release runs), eco.rst (the ECO stage and its
failed route attempts), drc_coverage.rst (ASAP7 DRC on every window, ``make drc-coverage``; drc_windows.txt is its table), views_check.rst
(read-back of the committed views), rtl_freeze.rst (freeze commit and outline), make_signoff.rst (wall time per
stage), clock_tree.rst and clock_tree_trial.rst (tree settings), asap7_power_grid.rst (grid, rail stacks and
strap pitch), own_checks.rst, scan_flush.rst, four_state.rst, model_checks.rst and floorplan_check.rst.
signoff.csv holds the main figures of the recorded whole runs (written by ``signoff run --record``, last by
release-1.3 for ddc_asap7 and ddc_sg13g2, with the figures of accept-edge-2), and ddc_asap7_route.png and ddc_sg13g2_route.png are the routed
layouts of accept-edge-2 (``make pictures``, from flow/layout_picture.py); the two pictures named
ddc_KIT_eco_sat_count_route.png are the ECO layouts of release 1.2.
