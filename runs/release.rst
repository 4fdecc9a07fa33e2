Release 1.3
===========

Release 1.3 lays out both levels anew from one RTL, which holds the saturation counts of release 1.2 and the
command path that decodes every accepted word in the cycle after its acceptance edge (runs/accept_edge.rst). Its
``make signoff`` builds the two released levels only; the sat_count ECO of release 1.2 stays in eco/ outside
the build and runs at b426376.

Release 1.3 is commit 6fef88b. Its run, release-1.3, is one ``make signoff RUN=release-1.3`` in a clean clone
of that commit with an empty ``build/``, placed beside the specification's lock so that the lock check runs,
started at 16:11 UTC on 27 December, which ended with exit status 0 after 10,564 s (2 h 56 min), followed in the
same clone by ``signoff run signoff/NAME.toml --release --out build/signoff/NAME.release`` on both levels at
``-j 3``, each started as soon as its level's whole sign-off run in ``make signoff`` had ended (so they shared
the machine with the rest of the run). The commits after 6fef88b change records only.

- Every database of both kits, from synthesis to the final database and DEF, has the SHA-256 of
  runs/release-1.3.sha256, the list written from the development run accept-edge-2 (``sha256sum --check
  --strict``: 28 of 28 OK), so the figures of runs/accept_edge.rst are this run's.
- The rebuilt LEF and Liberty files of both kits are byte for byte the ones committed under views/, and the
  whole runs wrote runs/signoff.csv unchanged.
- The hand-off manifests in build/handoff/asap7/ and build/handoff/sg13g2/ name commit 6fef88b (without
  ``-dirty``) and run release-1.3.

make signoff
------------

.. code-block:: text

   SIGNOFF PASS ddc_asap7: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS ddc_sg13g2: 29 passed; not applicable: frozen, macros, levels, faults, record
   own checks asap7: clock_insertion, port_skew, utilization, vt_mix PASS; clock_slew NOT APPLICABLE
   own checks sg13g2: clock_insertion, port_skew, utilization, topmetal2_spacing PASS; clock_slew NOT APPLICABLE
   scan-flush: PASS asap7 8 chains, 1795 edges
   views_check asap7: PASS
   scan-flush: PASS sg13g2 8 chains, 1791 edges
   views_check sg13g2: PASS
   four-state: PASS
   formal: shift_load prove PASS as expected; shift_load stuck FAIL as expected
   formal: sat_count prove PASS as expected; sat_count stuck and flag FAIL as expected
   formal: reply_room prove PASS as expected; reply_room deep FAIL as expected
   drc_windows: 162 of 162 windows judged, 0 not (22 draws)

All 22 draws of ``make drc-coverage`` passed, with the new windows per draw of runs/drc_coverage.rst, and their
table of first draws is the one of runs/drc_windows.txt. The clock-slew own check is not applicable on either
level (no SDC sets a clock-path transition limit).

Wall time, 8 threads for ASAP7 and 4 for IHP, side by side (build/flow/KIT/stage_times.txt of the clone, in
seconds):

.. list-table::
   :header-rows: 1

   * - kit
     - synthesis to global route
     - detailed route
     - fill and ECO stage
     - ECO route
     - final and views
     - whole sign-off run
   * - ASAP7
     - 978
     - 1,434
     - 281
     - 1,437
     - 251
     - 1,141
   * - IHP
     - 544
     - 2,405
     - 167
     - 2,194
     - 250
     - 1,761

Release runs
------------

.. code-block:: text

   SIGNOFF PASS ddc_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults       (1,309 s)
   SIGNOFF PASS ddc_sg13g2: 30 passed; not applicable: frozen, macros, levels, faults              (1,428 s)

The release bars count the design's own bench alone: control mutants stand at 85% against the 70% bar on both
levels, with three survivors: 90 and 93 (a lane's ``gate_full`` stuck at 1, power only), which the gate bench
catches in the whole runs as in the earlier releases, and 96 (a count that passes 0xFFFF), which no bench run
reaches and ``make formal``'s stuck copy of the count stop catches. The release runs' ASAP7 DRC is the default
draw; the whole die was judged by ``make drc-coverage`` in the same run. The IHP extra rules were left out as
sign-off does for a release of this size, and the kits' density rules were not run.

Release 1.2
===========

Release 1.2 adds the saturation counts as the ECO sat_count on the release 1.1 layouts of both kits
(runs/eco_sat_count.rst). ``make signoff`` now rebuilds release 1.1 first, checks every database against the
SHA-256 list of run release-1.1 (runs/release-1.1.sha256, written by ``make release-digest`` from that run's
build), then makes the ECO on both kits and signs off all four levels, with the own checks, scan flush, views
and hand-off folders of both releases, the four-state check on the released and the patched RTL, ``make
formal`` and ``make drc-coverage`` on the released and the ECO layouts.

Release 1.2 is commit b426376. Its run, release-1.2, is one ``make signoff RUN=release-1.2`` in a clean clone
of that commit with an empty ``build/``, started at 21:46 UTC on 26 December, which ended with exit status 0 after 16,206 s (4 h 30 min), followed in the same
clone by ``signoff run signoff/NAME.toml --release`` on the four levels at ``-j 3``, each started as soon as
its level's whole sign-off run in ``make signoff`` had ended (so they shared the machine with the rest of the
run). The commits after b426376 change records only.

- Release 1.1 rebuilds first, and every database of both kits has the SHA-256 of run release-1.1
  (``make release-check`` in the run: every line OK).
- Every ECO database of the run, from the patched synthesis netlist through every stage to the final database
  and DEF, has the same SHA-256 as in the development runs eco-sat-count-asap7-4 and eco-sat-count-ihp-5
  (runs/eco_sat_count.rst), so the figures there are the run's.
- The lock check is not applicable in the clean clone, which has no copy of the specification's lock beside
  it; ``signoff run signoff/NAME.toml --only lock`` on the four levels in the working checkout, whose locked
  files are those of b426376, passed.

make signoff
------------

.. code-block:: text

   SIGNOFF PASS ddc_asap7: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS ddc_sg13g2: 28 passed; not applicable: lock, frozen, macros, levels, faults, record
   SIGNOFF PASS ddc_asap7_eco_sat_count: 28 passed; not applicable: lock, macros, antenna, levels, faults, record
   SIGNOFF PASS ddc_sg13g2_eco_sat_count: 29 passed; not applicable: lock, macros, levels, faults, record
   own checks asap7, asap7 ECO: clock_insertion, port_skew, utilization, vt_mix PASS
   own checks sg13g2, sg13g2 ECO: clock_insertion, port_skew, utilization, topmetal2_spacing PASS
   scan-flush: PASS asap7 8 chains, 1781 edges
   scan-flush: PASS asap7 8 chains, 1789 edges (ECO)
   scan-flush: PASS sg13g2 8 chains, 1777 edges
   scan-flush: PASS sg13g2 8 chains, 1785 edges (ECO)
   views_check asap7: PASS (both levels)
   views_check sg13g2: PASS (both levels)
   four-state: PASS (released and patched RTL)
   formal: shift_load prove PASS as expected; shift_load stuck FAIL as expected
   formal: sat_count prove PASS as expected; sat_count stuck and flag FAIL as expected
   drc_windows: 162 of 162 windows judged, 0 not (released layout, 17 draws)
   drc_windows: 162 of 162 windows judged, 0 not (ECO layout, 17 draws)

The clock-slew own check is not applicable on every level (no SDC sets a clock-path transition limit). The
hand-off manifests in build/handoff/KIT/ and build/handoff/KIT_eco_sat_count/ name commit b426376 (without
``-dirty``) and run release-1.2. The whole sign-off runs wrote runs/signoff.csv, equal to the one committed
after the development runs. Wall time of the ECO stages: ASAP7 3,572 s to views and 1,116 s of sign-off (8
threads), IHP 2,042 s and 1,921 s (7 threads); the release levels took as in release 1.1 (runs/make_signoff.rst).

Release runs
------------

.. code-block:: text

   SIGNOFF PASS ddc_asap7: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults       (1,273 s)
   SIGNOFF PASS ddc_sg13g2: 29 passed; not applicable: lock, frozen, macros, levels, faults              (1,469 s)
   SIGNOFF PASS ddc_asap7_eco_sat_count: 29 passed; not applicable: lock, macros, antenna, levels, faults (1,381 s)
   SIGNOFF PASS ddc_sg13g2_eco_sat_count: 30 passed; not applicable: lock, macros, levels, faults        (1,592 s)

The release bars count the design's own bench alone: on the ECO levels the control mutants stand at 80%
against the 70% bar, with four survivors: 90 and 93 (a lane's ``gate_full`` stuck at 1, power only), which
the gate bench catches in the whole runs as in release 1.1, and 95 and 101 of the counts, which no bench run
reaches and ``make formal``'s copies of them catch. On the released levels they stand at 90%, survivors 90 and
93, as in release 1.1.

Release 1.1
===========

Release 1.1 is commit 8a398f9 on the RTL frozen at 45f7a73. Its flow scripts are those of release 1.0; it adds
``make formal`` (the proof that the surviving shift mutant changes no port value, tb/README.rst) and ``make
drc-coverage`` (the ASAP7 DRC deck on every window, runs/drc_coverage.rst) to ``make signoff``, and the hand-off
manifest no longer counts the sign-off run's own runs/signoff.csv as a change to the checkout. Its run,
release-1.1, is one ``make signoff RUN=release-1.1`` in a clean clone of that commit with an empty ``build/``,
which ended with exit status 0 after 7,995 s (runs/make_signoff.rst), followed in the same clone by ``signoff run
signoff/ddc_asap7.toml --release`` and ``signoff run signoff/ddc_sg13g2.toml --release``, both at ``-j 4``.

Every database of both kits, from synthesis to the final one, has the same SHA-256 as in run release-1.0, and
the streamed GDS files differ only in their header dates (same length, 1,112 and 512 bytes differ). In the
hand-off folders the LEF, Liberty, netlist and SDC files are identical to release-1.0's, and the SPEF files
differ only in their ``*DATE`` line. The whole runs' figures equal release-1.0's but for
the RTL simulation time, so runs/signoff.csv was written again unchanged, and the own checks give the same
verdicts and figures.

make signoff
------------

.. code-block:: text

   SIGNOFF PASS ddc_asap7: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS ddc_sg13g2: 29 passed; not applicable: frozen, macros, levels, faults, record
   own checks asap7: clock_insertion, port_skew, utilization, vt_mix PASS; clock_slew NOT APPLICABLE
   own checks sg13g2: clock_insertion, port_skew, utilization, topmetal2_spacing PASS; clock_slew NOT APPLICABLE
   scan-flush: PASS asap7 8 chains, 1781 edges
   views_check asap7: PASS
   scan-flush: PASS sg13g2 8 chains, 1777 edges
   views_check sg13g2: PASS
   four-state: PASS
   formal: shift_load prove PASS as expected
   formal: shift_load stuck FAIL as expected
   drc_windows: 162 of 162 windows judged, 0 not

The 15 draws of ``make drc-coverage`` all passed, and their table of first draws is the one of runs/drc_windows.txt.
The hand-off manifests in build/handoff/asap7/ and build/handoff/sg13g2/ name commit 8a398f9 (without
``-dirty``) and run release-1.1.

Release runs
------------

ASAP7, 914 s, and IHP, 1,012 s (the lines that carry a note or a time; every other check passed):

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        30 of 30 items passed, 393 s
   PASS  clocks       10 of 10 items passed, 550 s
   PASS  coverage     3 of 3 items passed, 632 s
   PASS  drc          3 of 3 items passed, 858 s
           note: the deck ran on 36 of the die's 162 windows; --seed draws others
           note: 15234 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 906 s
           note: survivor 90 (control): rtl/lane_sequencer.sv:62: u_lane_e5.u_sequencer.gate_full stuck at 1
           note: survivor 93 (control): rtl/lane_sequencer.sv:62: u_lane_e1.u_sequencer.gate_full stuck at 1
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ddc_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 490 s
   PASS  slack        30 of 30 items passed, 678 s
   PASS  drc          3 of 3 items passed, 699 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  clocks       10 of 10 items passed, 848 s
   PASS  lvs          8 of 8 items passed, 890 s
   PASS  mutants      2 of 2 items passed, 993 s
           note: survivor 90 (control): rtl/lane_sequencer.sv:62: u_lane_e5.u_sequencer.gate_full stuck at 1
           note: survivor 93 (control): rtl/lane_sequencer.sv:62: u_lane_e1.u_sequencer.gate_full stuck at 1
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ddc_sg13g2: 30 passed; not applicable: frozen, macros, levels, faults

The release bars count the design's own bench alone, so the gate bench's catches of mutants 90 and 93 do not
count, and control mutants stand at 90% against the 70% bar, as in release 1.0. The release run's ASAP7 DRC is
the default draw; the whole die was judged by ``make drc-coverage`` in the same run. What neither release run
judged is as for release 1.0 below, except that the ASAP7 windows are now all judged.


Release 1.0
===========

Release 1.0 is commit bb48991 on the RTL frozen at 45f7a73. Its run, release-1.0, is one ``make signoff
RUN=release-1.0`` in a clean clone of that commit with an empty ``build/`` (runs/make_signoff.rst), followed
in the same clone by ``signoff run signoff/ddc_asap7.toml --release`` and ``signoff run
signoff/ddc_sg13g2.toml --release``. The layouts are those of run eco-1 (runs/eco.rst), rebuilt byte for byte
in their databases.

make signoff
------------

Both whole runs end in SIGNOFF PASS, with their figures written to runs/signoff.csv (``--record``):

.. code-block:: text

   SIGNOFF PASS ddc_asap7: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS ddc_sg13g2: 29 passed; not applicable: frozen, macros, levels, faults, record

The steps after them all pass: the own checks of both kits (clock insertion, port skew, utilization, ASAP7 Vt
mix, IHP TopMetal2; the clock-slew check is not applicable, as no SDC sets a clock-path transition limit),

.. code-block:: text

   scan-flush: PASS asap7 8 chains, 1781 edges
   views_check asap7: PASS
   scan-flush: PASS sg13g2 8 chains, 1777 edges
   views_check sg13g2: PASS
   four-state: PASS

and the hand-off folders build/handoff/asap7/ and build/handoff/sg13g2/. Their manifests name the commit as
``bb48991-dirty``, because the whole runs had written runs/signoff.csv in the clone by then. No other file of the
clone changed.

Release runs
------------

A release run applies the release bars: nothing may be open, and the coverage and mutant figures count the
design's own bench alone. ASAP7, ``-j 4``, 873 s:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        30 of 30 items passed, 311 s
   PASS  clocks       10 of 10 items passed, 552 s
   PASS  coverage     3 of 3 items passed, 557 s
   PASS  drc          3 of 3 items passed, 834 s
           note: the deck ran on 36 of the die's 162 windows; --seed draws others
           note: 15234 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 873 s
           note: survivor 90 (control): rtl/lane_sequencer.sv:62: u_lane_e5.u_sequencer.gate_full stuck at 1
           note: survivor 93 (control): rtl/lane_sequencer.sv:62: u_lane_e1.u_sequencer.gate_full stuck at 1
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ddc_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The two survivors are the clock gates held open that the gate bench catches in the whole runs (tb/README.rst).
A release does not count that bench, so control mutants stand at 90% against the 70% bar.

IHP, ``-j 6``, about 650 s:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        30 of 30 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  antenna      1 of 1 items passed, 162 s
   PASS  clocks       10 of 10 items passed, 293 s
   PASS  drc          3 of 3 items passed, 516 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 558 s
           note: survivor 90 (control): rtl/lane_sequencer.sv:62: u_lane_e5.u_sequencer.gate_full stuck at 1
           note: survivor 93 (control): rtl/lane_sequencer.sv:62: u_lane_e1.u_sequencer.gate_full stuck at 1
   PASS  lvs          8 of 8 items passed, 647 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ddc_sg13g2: 30 passed; not applicable: frozen, macros, levels, faults

What neither release run judged: the ASAP7 DRC deck ran on the 36 windows of the default draw only (further
draws in runs/drc_coverage.rst), the IHP extra rules were left out as sign-off does for a release of this size
(the whole run of ``make signoff`` printed no such note and passed), the kits' density rules were not run in
either (sign-off's note "density was not checked" on IHP; the configurations do not ask for them), and the gate
bench does not count.
