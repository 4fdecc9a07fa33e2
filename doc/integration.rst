Integration notes
=================

The down-converter is delivered as one flat hard block for each kit, built from the same RTL (top module ``gnss_ddc``): level ``ddc_asap7`` on ASAP7 at 1.0 GHz and level ``ddc_sg13g2`` on IHP SG13G2 at 166 MHz. It has one clock, ``clk``, one reset, ``rst_n``, and no macros or memories. Its behaviour at the ports is given in the interface specification (*GNSS direct-RF down-converter interface*) and its design in the specification (*GNSS direct-RF down-converter specification*).

The figures below are those of release 1.3 (run release-1.3, commit 6fef88b), which ends in SIGNOFF PASS on both levels. Each table of figures names its run and the report that gave it. When a new layout is signed off, the tables are read again from the same reports.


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

The LEF and the three Liberty files are also committed in views/asap7/ and views/sg13g2/. Sign-off holds them to the ones just rebuilt (its ``rebuilt`` check, Liberty figures within 1% or 0.5 ps), so a committed view that no longer matches the layout fails the level. In run release-1.3 the committed views are byte for byte the rebuilt ones. ``make KIT=asap7 views-check`` (and ``KIT=sg13g2``) reads the views back: the LEF in OpenROAD with the kit's technology LEF, and the Liberty files in OpenSTA with the block linked as one cell.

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

Figures of run release-1.3:

=============  =============  ================  ==================================
corner         mean arrival   latest register   worst port register offset
=============  =============  ================  ==================================
ASAP7 SS       244.7 ps       300.2 ps          +23.2 ps (``adc_data_q[6]``)
ASAP7 TT       191.1 ps       not measured      +23.8 ps (``adc_data_q[6]``)
ASAP7 FF       160.9 ps       not measured      +25.1 ps (``adc_data_q[6]``)
IHP slow       1.964 ns       2.166 ns          -0.127 ns (``adc_mark_q``)
IHP typical    1.268 ns       not measured      +0.090 ns (``e6_i[0]``)
IHP fast       0.881 ns       not measured      +0.087 ns (``e6_i[0]``)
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

Figures of sign-off's ir and power checks, run release-1.3:

===============  ==========  ===================  ===================  ===================
kit              power       rail                 block's drop         left to the chip
===============  ==========  ===================  ===================  ===================
ASAP7            28.24 mW    VDD, limit 14.0 mV   6.91 mV (0.99%)      7.09 mV (1.01%)
ASAP7            28.24 mW    VSS, limit 14.0 mV   5.13 mV (0.73%)      8.87 mV (1.27%)
IHP              137.5 mW    VDD, limit 36.0 mV   2.00 mV (0.17%)      34.00 mV (2.83%)
IHP              137.5 mW    VSS, limit 36.0 mV   2.06 mV (0.17%)      33.94 mV (2.83%)
===============  ==========  ===================  ===================  ===================

The drops are the items ``drop/VDD`` and ``drop/VSS`` of the ir check and the power is the figure ``power_mw``, from the workload run of the testbench. A chip that runs the block at a higher activity scales the block's drop with its current.


Scan
----

The block has full scan in eight chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted at 200 MHz (ASAP7) and 50 MHz (IHP) with ``scan_en`` high, which also opens every clock gate. In functional mode ``scan_en`` must be held low. Sign-off holds ``scan_en`` by case analysis in both modes (low in ``func``, high in ``shift``), so its transitions are timed in neither. The test controller must change ``scan_en`` only while ``clk`` is stopped.

The chains are stitched by location after global placement (flow/scan.tcl). The scan flip-flops are split west to east into eight strips of equal count, chain 0 in the west. Each chain runs north through the west half of its strip and back south through the east half, row by row. No chain ends on the first stage of the reset synchronizer. The order of every chain is that of the final netlist, and build/flow/KIT/3_1_global_place.chains lists each chain's length and its first and last flip-flop.

===============================  =====================================  =====================================
item                             ASAP7 (release-1.3)                    IHP (release-1.3)
===============================  =====================================  =====================================
scan flip-flops                  10,264 (``SDFHx1``)                    10,232 (``sg13g2_sdfrbpq_1``)
chain length                     1,283 (every chain)                    1,279 (every chain)
shift period                     5.0 ns                                 20.0 ns
polarity                         every stage inverts                    no inversion
===============================  =====================================  =====================================

On ASAP7 the scan flip-flop ``SDFHx1`` has only an inverting output (QN), which drives the next stage's scan input. A pattern shifted through a chain of length L therefore leaves ``scan_out`` inverted when L is odd, and a value held in the flip-flop at position p (1 next to ``scan_in``) leaves inverted when L - p is even. ATPG takes the polarities from the final netlist. The scan flush test (``make KIT=asap7 scan-flush``, described in *Scan flush simulation*) passed through all eight chains of the final netlists of run release-1.3, over 1,795 and 1,791 shift edges.


Hold margin for chip timing
---------------------------

The block's hold slack is the margin that it leaves for chip timing. It includes the hold uncertainty (8 ps and 50 ps) and the 5% derate of the constraints.

Figures of sign-off's slack check, run release-1.3:

=====  ===========  ===========  ===========  ==================================================================
mode   corner       ASAP7        IHP          worst path
=====  ===========  ===========  ===========  ==================================================================
func   fast         +16.6 ps     +0.094 ns    ASAP7 ``u_lane_e5.u_fir_q.delayed[0][54]`` to ``delayed[0][69]``
                                              (D); IHP ``u_lane_e5.u_fir_q.g_term[5].field[6]`` to
                                              ``u_lane_e5.u_fir_q.delayed[0][29]`` (SCD)
shift  fast         +16.6 ps     +0.094 ns    the same paths
func   slow         +56.9 ps     +0.288 ns
=====  ===========  ===========  ===========  ==================================================================

On ASAP7 the worst hold paths are short hops between neighbouring registers, along a FIR delay line and from one flip-flop's output to the next one's scan input, and the ECO stage repairs hold to a 20 ps margin in the flow's own timing. On IHP they are scan hops. Note that flat chip timing, which reads the block's netlist and SPEF with the chip's, can read hold inside a block a few picoseconds worse than the block timed alone, so the chip's flat run must report the block's internal hold paths too. A miss there is mended on the block by an ECO (below). The IHP margin of 94 ps leaves ample room.


ECOs on a released database
---------------------------

A change to a released block can be made as an ECO on its released database, with the released RTL and flow scripts left as they are, so that make still rebuilds that database at the commit that the hand-off manifest names. The streamed GDS differs from run to run only in the dates in its headers, so a GDS is compared by its shapes (for example by a KLayout XOR), not by its SHA-256. ``make release-digest`` writes the SHA-256 of every database of a build, and ``make release-check`` checks a rebuild against that list (runs/release-1.3.sha256 for release 1.3).

Release 1.2 was made that way: the ECO sat_count on the release 1.1 databases of both kits, with levels ``ddc_asap7_eco_sat_count`` and ``ddc_sg13g2_eco_sat_count`` (runs/eco_sat_count.rst). Its patches, scripts and stages are in eco/ (eco/README.rst), its sign-off configurations in signoff/ and its views in views/asap7_eco_sat_count/ and views/sg13g2_eco_sat_count/, and they run at commit b426376. Release 1.3 holds the counts in its RTL and lays out both levels anew, so its databases carry no ECO.
