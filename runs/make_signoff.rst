make signoff: wall time per stage
=================================

Two uninterrupted runs of ``make signoff``, each in a clean clone with an empty ``build/``:

- release-1.0: ``make signoff RUN=release-1.0`` on bb48991, started at 22:00 UTC on 25 December, exit status 0
  after 6,750 s (1 h 53 min).
- release-1.1: ``make signoff RUN=release-1.1`` on 8a398f9, started at 02:25 UTC on 26 December, exit status 0
  after 7,995 s (2 h 13 min).
- release-1.2: ``make signoff RUN=release-1.2`` on b426376, started at 21:46 UTC on 26 December, exit status 0
  after 16,206 s (4 h 30 min), with the sat_count ECO on both kits, their sign-off runs and ``make
  drc-coverage`` on the ECO layout; the four ``--release`` runs shared the machine from 23:10 UTC. The ECO
  stages' totals are in runs/release.rst; its stages are not in the table below.

Each builds both levels side by side (ASAP7 at 8 threads, IHP at 4, each whole sign-off run at ``-j 4``), then
runs the own checks on both final databases, the scan flush of both final netlists, the read-back of the
committed views, the hand-off folders and the four-state check; release-1.1 adds ``make formal`` and ``make
drc-coverage``. Each flow stage appends its wall time to ``build/flow/KIT/stage_times.txt``, from which the
table is taken (seconds). The machine has 15 cores and 47 GB. In release-1.1, a CI dry run and the ASAP7
``--release`` run shared the machine with the IHP whole sign-off run from 03:45 UTC.

.. list-table::
   :header-rows: 1

   * - stage
     - ASAP7 1.0
     - ASAP7 1.1
     - IHP 1.0
     - IHP 1.1
   * - synthesis (Yosys, then the database)
     - 211 + 17
     - 220 + 15
     - 113 + 11
     - 124 + 13
   * - floorplan, scan swap, pins, taps, grid
     - 14
     - 14
     - 5
     - 6
   * - global placement and scan stitch
     - 360
     - 303
     - 90
     - 91
   * - detailed placement and repair
     - 52
     - 47
     - 48
     - 50
   * - clock tree and repair
     - 124
     - 106
     - 77
     - 72
   * - global route and repair
     - 105
     - 98
     - 115
     - 110
   * - detailed route (IHP with antenna repair)
     - 1,413
     - 1,191
     - 2,189
     - 2,010
   * - fill
     - 24
     - 24
     - 14
     - 13
   * - ECO: repair, port registers, Vt recovery (ASAP7)
     - 225
     - 202
     - 98
     - 107
   * - ECO: detailed route of every wire, fill
     - 1,268
     - 1,250
     - 1,515
     - 1,517
   * - final odb, DEF, GDS, SPEF
     - 85
     - 80
     - 64
     - 74
   * - views: slow, typical, fast, func, shift
     - 59 + 51 + 45 + 15 + 11
     - 49 + 48 + 48 + 15 + 13
     - 45 + 40 + 41 + 9 + 8
     - 44 + 42 + 42 + 9 + 9
   * - to GDS and views
     - 4,079 (68 min)
     - 3,723 (62 min)
     - 4,482 (75 min)
     - 4,333 (72 min)
   * - whole ``signoff run``
     - 844
     - 866
     - 1,734
     - 1,593
   * - level done
     - 4,923 (82 min)
     - 4,589 (76 min)
     - 6,216 (104 min)
     - 5,926 (99 min)

After the levels, the own checks, scan flushes, views read-back, hand-off and four-state check took 534 s in
release-1.0 and 545 s in release-1.1 (with ``make formal``, 12 s), and ``make drc-coverage`` took 1,522 s in
release-1.1 (15 draws, five at a time at three cores each). The ECO stage adds a second detailed route to each
kit (runs/eco.rst), about 25 minutes on IHP, which sets the time of the levels.

Every stage's database of release-1.0 equals the one of run eco-1, built from the same scripts in the working
checkout, and every database of release-1.1 equals release-1.0's (runs/release.rst): synthesis netlists and all
databases have the same SHA-256 on both kits, and every sign-off figure but the RTL simulation time agrees. The
streamed GDS files differ only in the dates of their library and structure headers (same length).
