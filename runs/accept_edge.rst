Release 1.3: the command path mend, laid out again
==================================================

A read waiting behind two held replies sampled its register when a reply place freed, and a write waiting there
took effect late, because the packet decoder took a word from the two-slot command skid only when the response
path had room. The interface times both from the acceptance edge a alone (*GNSS direct-RF down-converter
interface*, Command and response streams). The bench missed it because it left reads and writes unchecked for
eight edges after any stall.

The mend (f626f2a, fc7133b, 7daf7aa) takes every accepted word into the decoder in the cycle after its edge. The
skid is gone (cmd_skid.sv became cmd_input.sv, the input register alone), the reply queue holds four entries,
and ``cmd_ready`` falls while the replies held before the edge, the push at the edge and a word that
``cmd_ready`` may accept there leave no place for one more word. ``make formal`` proves that the queue never takes
a push with four entries held (tests/formal/reply_room.sv); a copy of cmd_input that counts a fifth place fails
at step 7. The bench's new run ``+test=held_replies`` and its restored checks fail on the release 1.2 RTL and
pass on the mended one (tb/README.rst).

The change went into new layouts of both levels rather than an ECO on the release 1.2 databases. The RTL of
release 1.2 (the sat_count patch) is now the main RTL (0780127), so both levels are built by the flow scripts
of release 1.1 unchanged, and the scripts of the sat_count ECO stay in eco/ and run at b426376.

Runs
----

Both runs build both levels with ``make KIT=KIT THREADS=N ECO=1 views`` (ASAP7 at 8 threads, IHP at 4, side by
side) in a copy of the commit's tree, then ``signoff run signoff/ddc_KIT.toml`` on the final databases.

accept-edge-1 (RTL fc7133b, flow scripts of release 1.1). Every group of both whole sign-off runs passed except
``record``, whose figures moved from the release 1.1 row beyond its tolerances (the run was not recorded). The
worst ASAP7 setup path was new:

.. code-block:: text

   Startpoint: rsp_ready (input port clocked by clk)
   Endpoint: u_control.reply_held[2]$_SDFF_PN0_
                     0.5500    0.8174 v input external delay
       ... ten gates: load, finish, the add of the push and the subtract of the finish
                               1.1518   data arrival time
                               1.1680   data required time
                               0.0162   slack (MET)

The next path was +36.7 ps (``band_sat_event[17]``), so only the held count missed the +30 ps goal of the ASAP7
setup slack at SS. rsp_path then kept a count of pushed and of finished replies, one bit wider than the index,
and ``held`` became their difference, taken from registers alone, so ``rsp_ready`` reaches only the enable of the
read count (7daf7aa).

accept-edge-2 (RTL 7daf7aa, flow scripts of release 1.1): the flow's own timing after the ECO stage read
+40.1 ps of ASAP7 setup at SS, against +17.2 ps in accept-edge-1, with the Vt recovery ending at 0.15% SLVT. Its
databases are those of release 1.3 (runs/release-1.3.sha256, ``make release-digest``). They were copied into
build/ of the working checkout, where make found every stage up to date by the hash of its inputs, and the
steps of ``make signoff`` were run there one by one: ``make KIT=KIT ECO=1 signoff-flow`` (the whole sign-off run
with ``--record``), ``make own-checks-all``, ``make KIT=KIT scan-flush``, ``make KIT=KIT views-check``, ``make
four-state``, ``make formal`` and ``make drc-coverage``.

.. code-block:: text

   SIGNOFF PASS ddc_asap7: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS ddc_sg13g2: 29 passed; not applicable: frozen, macros, levels, faults, record
   own checks asap7: clock_insertion, port_skew, utilization, vt_mix PASS; clock_slew NOT APPLICABLE
   own checks sg13g2: clock_insertion, port_skew, utilization, topmetal2_spacing PASS; clock_slew NOT APPLICABLE
   scan-flush: PASS asap7 8 chains, 1795 edges
   scan-flush: PASS sg13g2 8 chains, 1791 edges
   views_check asap7: PASS
   views_check sg13g2: PASS
   four-state: PASS
   formal: PASS
   drc_windows: 162 of 162 windows judged, 0 not (22 draws, runs/drc_coverage.rst)

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7 accept-edge-1
     - ASAP7 accept-edge-2
     - IHP accept-edge-1
     - IHP accept-edge-2
   * - setup slack, func, slow corner
     - +16.2 ps (``reply_held[2]``)
     - +38.5 ps (``rsp_data[27]``)
     - +0.208 ns
     - +0.205 ns
   * - hold slack, fast corner
     - +17.1 ps
     - +16.6 ps
     - +0.100 ns
     - +0.094 ns
   * - placed cells
     - 60,729
     - 60,897
     - 72,049
     - 72,327
   * - workload power
     - 28.29 mW
     - 28.24 mW
     - 137.7 mW
     - 137.5 mW
   * - wire length
     - 203,079 um
     - 200,155 um
     - 2,720,928 um
     - 2,687,320 um

Wall time of accept-edge-2's flow (seconds, with both kits, the bench and mutation runs and a CI dry run
sharing the machine): ASAP7 6,658 in all, of which detailed route 2,260 and the ECO stage's route 1,947; IHP
8,180 in all, of which detailed route 3,474 and the ECO stage's route 3,228. The ASAP7 whole sign-off run took
1,545 s.

``signoff run signoff/ddc_KIT.toml --release`` then passed on both levels (ASAP7 29 passed, IHP 30 passed; with
the design's own bench alone, mutants 100% and control mutants 85%, mutants 90, 93 and 96 surviving).

The 17 draws of ``make drc-coverage`` judged 157 of the 162 windows; five more draws, chosen as before, judged
the other five (runs/drc_coverage.rst).

A ``make signoff`` in a clean clone of d61a043, started at 13:17 UTC, rebuilt every database of both kits with
the SHA-256 of runs/release-1.3.sha256 (``sha256sum --check --strict``: 28 of 28 OK at 15:33 UTC) and was stopped
before its sign-off steps ended; its ``make drc-coverage`` held the 17 draws of d61a043, which leave the five
windows above unjudged. Release 1.3's own run is release-1.3, on 6fef88b, whose Makefile holds all 22 draws
(runs/release.rst).
