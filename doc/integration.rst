Integration notes
=================

The down-converter is delivered as one flat hard block for each kit, built from the same RTL (top module ``gnss_ddc``): level ``ddc_asap7`` on ASAP7 at 1.0 GHz and level ``ddc_sg13g2`` on IHP SG13G2 at 166 MHz. It has one clock, ``clk``, one reset, ``rst_n``, and no macros or memories. Its behaviour at the ports is given in the interface specification (*GNSS direct-RF down-converter interface*) and its design in the specification (*GNSS direct-RF down-converter specification*).

The figures below are those of release 1.0 (run release-1.0, ``make signoff`` from a clean clone of bb48991, RTL 45f7a73), which ends in SIGNOFF PASS on both levels. Release 1.1 (run release-1.1, commit 8a398f9) rebuilt every database with the same SHA-256 and gave the same figures, so each table holds for both. Each table of figures names its run and the report that gave it. When a new layout is signed off, the tables are read again from the same reports.


Hand-off views
--------------

``make KIT=asap7 handoff`` and ``make KIT=sg13g2 handoff`` collect the views of the final database into build/handoff/KIT/:

==================================  ==============================================================================
file                                contents
==================================  ==============================================================================
``gnss_ddc.gds``                    the final layout
``gnss_ddc.lef``                    abstract: outline, signal and supply pins, obstructions on every layer used
``gnss_ddc_slow.lib``               timing model at the slow corner
``gnss_ddc_typical.lib``            timing model at the typical corner
``gnss_ddc_fast.lib``               timing model at the fast corner
``gnss_ddc.v``                      final netlist, with the scan chains stitched
``gnss_ddc_slow.spef``              extracted parasitics at the slow corner
``gnss_ddc_typical.spef``           extracted parasitics at the typical corner
``gnss_ddc_fast.spef``              extracted parasitics at the fast corner
``gnss_ddc_func.sdc``               constraints of the functional mode, scan ports included
``gnss_ddc_shift.sdc``              constraints of the scan shift mode
``manifest.txt``                    the commit, the run, and each file with its SHA-256 and corner or mode
==================================  ==============================================================================

=========  ===========================  ===============================
view       ASAP7                        IHP SG13G2
=========  ===========================  ===============================
slow       SS, 0.63 V, 100 C            slow_1p08V_125C
typical    TT, 0.70 V, 25 C             typ_1p20V_25C
fast       FF, 0.77 V, 0 C              fast_1p32V_m40C
=========  ===========================  ===============================

The kit has one set of extraction rules, so the three SPEF files hold the same parasitics. The timing models are written in the functional mode. Each Liberty file is written in an OpenROAD session that loads only its own corner, because with several corners loaded every view takes the slow corner's clock-to-output and hides hold misses at the chip. The constraints for the timing models leave out ``set_driving_cell``, so the clock tree arcs count from the ``clk`` pin and the chip's own clock driver is not counted twice.

The LEF and the three Liberty files are also committed in views/asap7/ and views/sg13g2/. Sign-off holds them to the ones just rebuilt (its ``rebuilt`` check, Liberty figures within 1% or 0.5 ps), so a committed view that no longer matches the layout fails the level. In run release-1.0 the committed views equal the rebuilt ones. ``make KIT=asap7 views-check`` (and ``KIT=sg13g2``) reads the views back: the LEF in OpenROAD with the kit's technology LEF, and the Liberty files in OpenSTA with the block linked as one cell.

The SDC files give port delays against the clock pin of a register inside the block whose arrival is the mean arrival (``-reference_pin``). They apply where the block's netlist and SPEF are read. With the Liberty views, the arcs already include the block's clock tree.

Pins, from the LEF of the released layouts:

==============================================  ===============  ===========  ===========
ports                                           edge             ASAP7        IHP
==============================================  ===============  ===========  ===========
``clk``                                         west, centre     M4           Metal3
``adc_data``, ``adc_mark``                      west             M4           Metal3
``e1_*``, ``e5_*``, ``e6_*``                    east             M4           Metal3
``cmd_*``                                       north, west      M5           Metal2
``rsp_*``                                       north, east      M5           Metal2
``rst_n``, ``scan_en``, ``scan_in``,            south            M5           Metal2
``scan_out``
``VDD``, ``VSS``                                vertical straps  M9           TopMetal1
==============================================  ===============  ===========  ===========

The ASAP7 block obstructs M1 to M9 over its whole outline (179.28 x 89.64 um). The IHP block obstructs Metal1 to TopMetal1 (2,010.96 x 1,005.48 um) and leaves TopMetal2 to the chip.


Clock
-----

``clk`` enters at the centre of the west edge and drives one tree with a single level of clock gates. The port budgets count from the mean clock arrival over all register clock pins, so the chip balances the block by that mean arrival, not by its latest register. Offsets are the arrival of the worst port register less the mean, positive when later.

Figures of run release-1.0:

=============  =============  ================  ==================================
corner         mean arrival   latest register   worst port register offset
=============  =============  ================  ==================================
ASAP7 SS       249.4 ps       309.9 ps          +24.0 ps (``e1_i[1]``)
ASAP7 TT       195.3 ps       not measured      +25.5 ps (``adc_data_q[26]``)
ASAP7 FF       164.8 ps       not measured      +28.0 ps (``adc_data_q[26]``)
IHP slow       1.892 ns       2.129 ns          -0.186 ns (``rsp_data[19]``)
IHP typical    1.225 ns       not measured      -0.121 ns (``rsp_data[19]``)
IHP fast       0.852 ns       not measured      +0.114 ns (``e6_mark``)
=============  =============  ================  ==================================

The mean arrival and the port register offsets come from sign-off's clocks check (report.json, figures ``clock_arrival_clk_func_CORNER_ns`` and items ``port_skew/func/CORNER/clk``). The latest register is the late arrival with the constraints' 5% derate, from the own check ``clock_insertion`` (*Own layout checks*, section Results), which measures the slow corner only. The limits are 350 ps and 2.7 ns on the latest register at the slow corner, and 50 ps and 0.3 ns on the port register offset at every corner.


Port budgets
------------

The constraints of both modes time every port except ``scan_en`` against the mean clock arrival, with a ``BUFx4_ASAP7_75t_R`` (ASAP7) or ``sg13g2_buf_4`` (IHP) driving every input, ``clk`` included, and 5 fF (ASAP7) or 15 fF (IHP) on every output. An input budget is the time from the mean arrival in which the chip must deliver the data at the pin. An output budget is the time that the chip may use outside the pin, up to and including its capture register's setup. Minimum delays are zero on every port.

====================  ============================================  =========  =========
interface             ports                                         ASAP7      IHP
====================  ============================================  =========  =========
converter bus         ``adc_data``, ``adc_mark`` in                 400 ps     2.4 ns
band outputs          ``e1_*``, ``e5_*``, ``e6_*`` out              500 ps     3.0 ns
command stream        ``cmd_data``, ``cmd_valid`` in,               550 ps     3.3 ns
                      ``cmd_ready`` out
response stream       ``rsp_data``, ``rsp_valid`` out,              550 ps     3.3 ns
                      ``rsp_ready`` in
reset                 ``rst_n`` in                                  400 ps     2.41 ns
scan                  ``scan_in`` in, ``scan_out`` out              400 ps     2.41 ns
                      (40% of the period)
scan enable           ``scan_en`` in                                not timed  not timed
====================  ============================================  =========  =========

In the shift mode every other port has 40% of the shift period: 2.0 ns on ASAP7 and 8.0 ns on IHP. ``rsp_ready`` is the one input that is not registered first. It drives the load enable of the response output registers, so the host's ready must meet the response budget directly.


Reset
-----

``rst_n`` is active low and may be asserted and released at any time. It enters a two-flop synchronizer (``reset_sync``) built from plain flip-flops without a reset pin, and the synchronized reset acts synchronously on control state only. Reset therefore acts only while ``clk`` runs, and ``rst_n`` must be low for at least 3 clock cycles (3 ns on ASAP7, 18.1 ns on IHP), so that two edges sample it low even when it falls just before an edge. The interface specification gives the cycles in which the outputs are held low and the first edge at which a command is accepted (section Reset at the interface).

The synchronizer's first stage is the only place where ``rst_n`` is sampled. Its input is constrained like a synchronous input (above), which matters only where the chip drives ``rst_n`` from ``clk``.


Power
-----

The supply pins are vertical straps over the whole height of the block. Every strap of a net is one pin shape, and sign-off's drop figures take every shape as an ideal source, so the chip must connect every one.

=====  ===========================================================  ==========================================
net    ASAP7, M9                                                    IHP, TopMetal1
=====  ===========================================================  ==========================================
VDD    19 straps 1.6 um wide, 9 um apart, and 2 edge shapes         27 straps 2.2 um wide, 75.6 um apart
VSS    20 straps 1.6 um wide, 9 um apart, and 2 edge shapes         27 straps 2.2 um wide, 75.6 um apart
=====  ===========================================================  ==========================================

The specification holds the static IR drop of each rail to 2% (ASAP7, 0.7 V) and 3% (IHP, 1.2 V) at the workload's power, fed at the block pins (the locked ``ir_drop_pct`` of each level). The chip's drop up to the block's pins adds to the block's own. Where the chip holds a rail to the same limit from its supply to the block's cells, its own grid may drop at most the remainder at the block's pins, at the block's workload power.

Figures of sign-off's ir and power checks, run release-1.0:

===============  ==========  ===================  ===================  ===================
kit              power       rail                 block's drop         left to the chip
===============  ==========  ===================  ===================  ===================
ASAP7            28.10 mW    VDD, limit 14.0 mV   9.10 mV (1.30%)      4.90 mV (0.70%)
ASAP7            28.10 mW    VSS, limit 14.0 mV   5.06 mV (0.72%)      8.94 mV (1.28%)
IHP              136.3 mW    VDD, limit 36.0 mV   1.64 mV (0.14%)      34.36 mV (2.86%)
IHP              136.3 mW    VSS, limit 36.0 mV   1.75 mV (0.15%)      34.25 mV (2.85%)
===============  ==========  ===================  ===================  ===================

The drops are the items ``drop/VDD`` and ``drop/VSS`` of the ir check and the power is the figure ``power_mw``, from the workload run of the testbench. A chip that runs the block at a higher activity scales the block's drop with its current.


Scan
----

The block has full scan in eight chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted at 200 MHz (ASAP7) and 50 MHz (IHP) with ``scan_en`` high, which also opens every clock gate. In functional mode ``scan_en`` must be held low. Sign-off holds ``scan_en`` by case analysis in both modes (low in ``func``, high in ``shift``), so its transitions are timed in neither. The test controller must change ``scan_en`` only while ``clk`` is stopped.

The chains are stitched by location after global placement (flow/scan.tcl). The scan flip-flops are split west to east into eight strips of equal count, chain 0 in the west. Each chain runs north through the west half of its strip and back south through the east half, row by row. No chain ends on the first stage of the reset synchronizer. The order of every chain is that of the final netlist, and build/flow/KIT/3_1_global_place.chains lists each chain's length and its first and last flip-flop.

===============================  =====================================  =====================================
item                             ASAP7 (release-1.0)                    IHP (release-1.0)
===============================  =====================================  =====================================
scan flip-flops                  10,149 (``SDFHx1``)                    10,117 (``sg13g2_sdfrbpq_1``)
chain length                     1,268 (chains 0, 2, 5),                1,264 (chains 0, 2, 5),
                                 1,269 (chains 1, 3, 4, 6, 7)           1,265 (chains 1, 3, 4, 6, 7)
shift period                     5.0 ns                                 20.0 ns
polarity                         every stage inverts                    no inversion
===============================  =====================================  =====================================

On ASAP7 the scan flip-flop ``SDFHx1`` has only an inverting output (QN), which drives the next stage's scan input. A pattern shifted through a chain of length L therefore leaves ``scan_out`` inverted when L is odd, and a value held in the flip-flop at position p (1 next to ``scan_in``) leaves inverted when L - p is even. ATPG takes the polarities from the final netlist. The scan flush test (``make KIT=asap7 scan-flush``, described in *Scan flush simulation*) passed through all eight chains of the final netlists of run release-1.0, over 1,781 and 1,777 shift edges.


Hold margin for chip timing
---------------------------

The block's hold slack is the margin that it leaves for chip timing. It includes the hold uncertainty (8 ps and 50 ps) and the 5% derate of the constraints.

Figures of sign-off's slack check, run release-1.0:

=====  ===========  ===========  ===========  ==================================================================
mode   corner       ASAP7        IHP          worst path
=====  ===========  ===========  ===========  ==================================================================
func   fast         +12.2 ps     +0.086 ns    ASAP7 ``adc_mark`` to ``adc_mark_q``; IHP ``rsp_data[8]`` to
                                              ``u_lane_e1.u_fir_q.delayed[2][22]`` (SCD)
shift  fast         +12.2 ps     +0.086 ns    the same paths
func   slow         +48.2 ps     +0.314 ns
=====  ===========  ===========  ===========  ==================================================================

On ASAP7 the worst hold paths are the port inputs (``adc_mark``, ``cmd_data``), which have a minimum input delay of zero against the mean arrival, and the ECO stage repairs hold to a 20 ps margin in the flow's own timing. On IHP they are scan hops from one flip-flop's output to the next one's scan input. Note that flat chip timing, which reads the block's netlist and SPEF with the chip's, can read hold inside a block a few picoseconds worse than the block timed alone, so the chip's flat run must report the block's internal hold paths too. A miss there is mended on the block by an ECO (below). The IHP margin of 86 ps leaves ample room.


ECOs on the released database
-----------------------------

The released RTL and flow scripts are never edited for an ECO, so that make still rebuilds the released database (build/flow/KIT/6_final.odb) at the commit that the hand-off manifest names. ``make signoff`` checks every database of that rebuild against the SHA-256 list of run release-1.1 (runs/release-1.1.sha256, ``make release-check``), and the ECO then starts from it. The streamed GDS differs from run to run only in the dates in its headers, so a GDS is compared by its shapes (for example by a KLayout XOR), not by its SHA-256.

An ECO has a short name and a folder eco/NAME/ with its patches (rtl.patch, tests.patch, for ``patch -p1``) and the scripts that change the database. ``make eco-source`` copies rtl/, tb/, model/, tests/ and designs/ to build/eco/NAME/source/ and applies the patches there, and the copied design descriptions name the copied files. The stages and their scripts are listed in eco/README.rst. The sign-off configuration of an ECO on one kit is signoff/ddc_KIT_eco_NAME.toml, which includes the locked limits file of the same name and repeats the release's modes, scan, crossing and power tables. Its ``design`` is the copied design description, ``files.synth`` the netlist of the patched RTL, and a ``[frozen]`` table holds the result to the released final database.

==================================================  ================================================================
target                                              action
==================================================  ================================================================
``make KIT=asap7 ECO_NAME=sat_count eco``           every stage from the synthesis of the patched copy to the final
                                                    database, GDS, SPEF and views in build/eco/sat_count/KIT/
``make KIT=asap7 ECO_NAME=sat_count eco-signoff``   the whole sign-off run of the ECO level with ``--record``
``eco-own-checks``, ``eco-scan-flush``,             the own checks and the scan flush (renewed chain list) on the
``eco-views-check``, ``eco-handoff``                ECO database, the read-back of its committed views in
                                                    views/KIT_eco_NAME/, its hand-off folder in
                                                    build/handoff/KIT_eco_NAME/
==================================================  ================================================================

Release 1.2: sat_count
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds the saturation counts E1_SAT_COUNT, E5_SAT_COUNT and E6_SAT_COUNT (0x18 to 0x1A) and reads ID revision 0x02 (*Interface*). It is the ECO sat_count on the release 1.1 databases of both kits. Its levels are ``ddc_asap7_eco_sat_count`` and ``ddc_sg13g2_eco_sat_count``, and its hand-off views are committed in views/asap7_eco_sat_count/ and views/sg13g2_eco_sat_count/. The record is runs/eco_sat_count.rst.

Registers whose next state the patch changes are found by comparing each register's fan-in cone in the released and the patched netlists (structure, then random simulation, then ABC's ``cec``). Besides the 66 new flip-flops (the 48 count bits ``sat_count``, a flag per nibble ``sat_count_full`` that equals "the nibble is 0xF", and per band the registered clear ``sat_count_clear`` and the event of its edge ``sat_count_event``) these are 40 registers of the command path: the packet decoder's ``header_mapped`` and ``header_read_only``, and the response path's ``entry_value``, ``entry_status[8:9]`` and ``entry_has_value`` of both entries. Their cones are copied in from the patched netlist, and the released gates that then drive nothing are removed. The netlist stage can instead stop a cone at a released net that ``cec`` proves equal (eco/sat_count/reuse.py, switch ``ECO_REUSE_KIT`` in eco/eco.mk); both kits copy every cone gate, since the new loads on the released write decode cost more setup than the copies (runs/eco_sat_count.rst). The new flip-flops are the kits' scan flip-flops (ASAP7 ``SDFHx1_ASAP7_75t_R``, IHP ``sg13g2_sdfrbpq_1``), placed in free sites beside the register block without moving a released cell. On IHP, where the ECO's 730 cells need a region of about 220 x 430 um, they are then placed again by global placement of the ECO's cells alone among the locked released cells, legalization and ``improve_placement`` (eco/sat_count/place.tcl), which keeps the copied write decode and read mux together.

The counts step a nibble at a time and the clear from the write decode loads one flip-flop per band, because the release's synthesis script maps a 16-bit increment as a ripple of about 20 gates, which missed the IHP clock by 2.2 ns, and because the write decode arrives late in the cycle. Until the edge after a clear the count reads as that clear's own event, and at that edge the count register restarts from it, so a read sees the count that the interface defines at every edge (``make formal`` proves it at the read port).

Each chain takes eight or nine new flip-flops where it passes nearest the register block, so that the chains stay within one flip-flop of each other:

==========  ======================  ======================
kit         chain lengths, 1.1      chain lengths, 1.2
==========  ======================  ======================
ASAP7       1268 and 1269           1276 and 1277
IHP         1264 and 1265           1272 and 1273
==========  ======================  ======================

The chain order of release 1.2 is given by the ECO's chain list (build/eco/sat_count/KIT/5_1_eco_netlist.chains, index, length, first and last flip-flop of each chain), which the scan flush of ``make eco-scan-flush`` reads. The new flip-flops hang on ungated clock leaves near the register block with room under the fanout limit. Where no leaf within reach has room, a new leaf buffer (``eco_sat_count_clock_leaf_*``) hangs from an ungated parent net with a free slot: one on ASAP7 (``BUFx24_ASAP7_75t_L``, for one flip-flop beyond 9.8 um of every leaf with room under 31 loads) and seven on IHP (``sg13g2_buf_16``, no leaf within 33.3 um having room under 8 loads).

Only the changed nets are routed again. Every other net is held as special wiring in a scratch session read from the DEF, the changed nets are routed there, and their wires are copied into the database. Released nets whose wiring on the pin layers (ASAP7 M1 to M2, IHP Metal1 to Metal2) lies over a new cell or beside one of its pins are routed with them, since the router cannot reach a pin under held wiring; on ASAP7, M2 is held clear of the new cells' whole outlines, because its end-of-line keep-out reaches from a cell's own shapes. A held net that a remaining violation names, or that lies within ten tracks of a violation against a supply net, is routed in a further round. The frozen check's ``nets_rerouted`` counts all of them.

Each repair runs on the ECO's own cells and changed nets only. New loads on a released net go behind a buffer of their own beside the released driver where they would break the fanout cap or lie far from the driver, setup is repaired by sizes and Vt (on IHP to a 0.4 ns margin, since sign-off's extraction of the slow corner reads the ECO's paths 0.2 to 0.36 ns slower than the flow's nominal one), and hold by a buffer in front of each endpoint under the release's margin (20 ps on ASAP7, 0.1 ns on IHP), released endpoints included, since the new flip-flops on the clock leaves delay the capture of their neighbours by a few picoseconds. The frozen table's goal on ``nets_rerouted`` is the number of nets in the two route lists plus the nets that went with the removed gates, which the frozen check counts as rerouted.

On ASAP7 the fill stage swaps the cells of the last setup misses to their faster-Vt twin on extracted parasitics (four cells in release 1.2, three of them released, which the frozen check counts as resized). On IHP the ECO's cells are placed again by place.tcl and setup is repaired to a 0.4 ns margin; the IHP ECO level meets setup at the slow corner at +0.131 ns, on released paths (run release-1.2, runs/release.rst).
