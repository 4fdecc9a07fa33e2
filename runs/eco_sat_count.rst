ECO sat_count (release 1.2)
===========================

Release 1.2 adds the three output-saturation counts (E1_SAT_COUNT to E6_SAT_COUNT at 0x18 to 0x1A) and ID
revision 0x02 to the release 1.1 layouts of both kits, as an ECO on the released final databases
(eco/sat_count/, stages in eco/README.rst). The runs below were made in the working checkout at the commits
named, with build/flow/KIT/ holding the release 1.1 databases, whose SHA-256 equal run release-1.1's
(``make release-check``). Each ECO run starts again from those databases.

The patch
---------

The RTL patch changes ddc_regs alone (78 lines added, one changed). Each count steps a nibble at a time, with a
register per nibble (``sat_count_full``) that always equals "the nibble is 0xF", so that no path holds more than
one nibble's carry; and the clear of ``sat_out`` loads one register per band (``sat_count_clear``, with the
event of its edge in ``sat_count_event``), so that the late write decode drives three flip-flops and no count
bit. Until the edge after a clear the count reads as that clear's own event, and at that edge the count
register restarts from it; a read therefore sees the count that the interface defines at every edge, which
``make formal`` proves at the block's read port. That makes 66 new flip-flops: 48 count bits, 12 nibble flags,
3 clears and 3 events.

Synthesis of the patched copy with the release's script gives the netlists that sign-off's equivalence check
compares against. The netlist stage compares every register's fan-in cone in the two netlists; on ASAP7
3,189 and on IHP 4,522 registers were proved unchanged by ABC's ``cec``.

=========================================================  ==============  ==============
netlist stage (make eco-netlist)                           ASAP7           IHP
=========================================================  ==============  ==============
registers with a new fan-in cone                           106             106
of them new                                                66              66
gates copied from the patched netlist                      515             648
tie cells added                                            0               9
released gates removed (drove only replaced cones)         139             142
new leaf buffers                                           1               7
clock leaves that took new flip-flops                      11              8
``scan_en`` nets that took new flip-flops                  17              35
chain lengths before and after                             1268/1269,      1264/1265,
                                                           1276/1277       1272/1273
nets whose pins changed                                    821             992
=========================================================  ==============  ==============

The 40 released registers with a new cone are the packet decoder's ``header_mapped`` and
``header_read_only`` and the response path's ``entry_value``, ``entry_status[8:9]`` and ``entry_has_value``
of both entries, which see the new read data and the new read-only decode. The copied cones hold their whole
decode, so that more gates come in than go out. Where no released leaf within reach of a new flip-flop (the
90th percentile of the released leaves' span, 9.8 um on ASAP7 and 33.3 um on IHP) has room under the fanout
limit (31 loads, the most loaded released leaf, on ASAP7; Liberty's 8 on IHP), a new leaf buffer hangs from an
ungated net that already drives leaf buffers: one ``BUFx24_ASAP7_75t_L`` for one flip-flop on ASAP7
(``clknet_2_3__leaf_clk_regs``) and seven ``sg13g2_buf_16`` on IHP. They are exceptions of the frozen clock
tree. Every new cell starts at RVT on ASAP7.

Count logic: three forms
------------------------

The first patch (the records of f142c0c) counted with one 16-bit increment and cleared the count bits from the
write decode directly. The release's synthesis script (ABC's area script under a 6.024 ns target on IHP) maps
that increment and the stop at 0xFFFF as a ripple of about 20 NAND and NOR gates, and IHP missed setup at the
slow corner by 2.203 ns (run eco-sat-count-ihp-2; ASAP7 run eco-sat-count-asap7-2 passed at +27.1 ps).

==========================================================  ===========================  ======================
form, and where it was judged                               IHP, setup at the slow       ASAP7
                                                            corner, functional
==========================================================  ===========================  ======================
1. one 16-bit increment, clear on the count bits;           -2.203 ns                    +27.1 ps
   whole sign-off runs
2. nibble flags, clear on the count bits; repair on         -1.308 ns, skid state        --
   placement estimates (5_2)                                through the copied decode
                                                            to a count bit
3. nibble flags and a registered clear; repair on           +0.033 ns                    -7.8 ps
   placement estimates (5_2)
==========================================================  ===========================  ======================

In a full synthesis of the design with the release's script, the worst count path of form 3 holds 5 logic
stages on IHP, against 20 for form 1 (the flat netlist timed alone with 30 fF on every net). Placement
estimates read released paths worse than sign-off did in release 1.1 (IHP ``sat_flags`` at -0.047 ns against
at least +0.153 ns), so they rank the forms and are not sign-off figures.

The netlist stage can also stop a copied cone at a released net that ``cec`` proves equal (cut points,
eco/sat_count/reuse.py): on IHP 508 nets of the changed cones were proved equal to released nets and 112 of
them became cut points. Both kits copy every gate instead, since the new loads on the released write decode
cost setup:

==========================================================  ===========================  ======================
form 3, worst functional setup at the slow corner           IHP                          ASAP7
==========================================================  ===========================  ======================
cut points, repair on placement estimates (5_2)             -0.338 ns                    -101.3 ps (released
                                                                                         ``scratch[21]``)
every gate copied, the same                                 +0.033 ns                    -7.8 ps
cut points, repair on extracted parasitics (5_4)            -0.576 ns; released          --
                                                            ``scratch`` and
                                                            ``sat_flags`` at -0.3 ns
every gate copied, the same                                 -0.524 ns; the worst         +22.1 ps
                                                            endpoints are ECO registers
==========================================================  ===========================  ======================

IHP: placement of the ECO's cells
---------------------------------

The netlist stage (edit.py) puts each new cell at the mean of its neighbours' places and legalizes all of them
at once. On IHP the 730 new cells need a region of about 220 x 430 um among the released cells, and that
single legalization scattered the copied write decode and read mux over it: in run eco-sat-count-ihp-3 their
nets came out 60 to 210 um long on routes of one or two loads, and setup missed the slow corner by 0.986 ns.
Since 86bf99d the IHP netlist stage ends with eco/sat_count/place.tcl: every filler lifted, every released
cell locked, global placement of the ECO's cells alone (target density 0.8), legalization and
``improve_placement``, then every filler put back where no ECO cell lies. ASAP7 keeps edit.py's placement, and
its stage keys are unchanged. Trials on the same netlist database (the one of eco-sat-count-ihp-3), functional
setup at the slow corner on placement estimates before any repair:

==========================================================  ==================  ======================
placement of the 730 new IHP cells                          setup, estimates    ECO nets' half-
                                                                                perimeter wirelength
==========================================================  ==================  ======================
edit.py (mean of neighbours, one legalization)              -0.989 ns           102,739 um
global placement, density 0.8, then legalization            -0.394 ns           63,575 um
the same, then ``improve_placement`` (place.tcl)            -0.159 ns           61,693 um
routability-driven global placement, then the same          -0.129 ns           62,181 um
density 0.6, then legalization and ``improve_placement``    -0.531 ns           62,573 um
timing-driven global placement                              stopped, EST-0104   --
==========================================================  ==================  ======================

Timing-driven global placement of the installed OpenROAD stops on EST-0104 (inconsistent parasitics state)
with and without ``-keep_resize_below_overflow 0``, and without that option it keeps the resizer's changes to
the netlist, which the ECO cannot allow on released cells; the routability-driven run added no inflation and
differed from the plain one by 30 ps, so the plain one was kept. On the timing-driven trial's database every
released cell was compared place by place with the netlist stage's, and none had moved; sign-off's frozen check
compares every place of the ECO layouts. With the compact placement the held-wire routes
need one round each and take 433 s and 110 s at seven threads, against 2,544 s and 5,992 s at four threads
before, and the whole IHP ECO runs in about 25 minutes.

Route of the changed nets (review finding C1)
---------------------------------------------

The route trials below were made with the first patch; the method that served there (attempt 3 on IHP,
attempt 4 on ASAP7) routed the ECO of the final patch too, as the last part of this section gives. The
held-wire route was tried first on stand-ins made from the released databases (the wires of the
register block's 249 ASAP7 and 301 IHP nets destroyed and four buffers added), then on the ECO databases.
Every attempt holds each unlisted net as special wiring in a scratch session read from the DEF, routes the
listed nets with the release's router settings, and copies their wires into the database.

.. list-table::
   :header-rows: 1

   * - attempt
     - database
     - nets routed (held)
     - router's end
     - result
   * - stand-in trials
     - stand-ins of both released databases (runs/eco_sat_count_route.rst)
     - ASAP7 249 (60,195), IHP 301 (71,003)
     - 0 violations; IHP 2 antenna nets mended by 1 jumper and 3 diodes
     - clean; held nets byte for byte as released; frozen passes (``nets_rerouted`` 171 and 209)
   * - 1. the changed nets alone
     - ECO databases after the netlist stage and the first repair
     - ASAP7 761, IHP 880
     - ASAP7 10 to 9 violations through 16 iterations; IHP 638 after 11 (539 Metal2 shorts, 98 Metal2
       spacing)
     - stopped: faults between new nets and held nets at the new cells' pins
   * - 2. with the released nets whose pin-layer wiring lies over an ECO cell or beside its pins
     - the same
     - ASAP7 1,003 (242 of them released), IHP 1,253 (373)
     - ASAP7 0 violations in 585 s; IHP 1 Metal2 spacing fault between ``_029607_`` (routed) and
       ``_036337_`` (held) through 40 iterations
     - ASAP7 clean; IHP stopped
   * - 3. as 2, in rounds, a held net named by a fault routed in the next round
     - the IHP ECO database of the runs below
     - first route 1,432 (463 released), second route 831 (255)
     - 0 violations; the first route needed a second round for one held net and one diode round
     - clean; the wiring compare and sign-off's frozen check below
   * - 4. ASAP7: as 3, with M2 held clear of the ECO cells' whole outlines, and a fault against a supply net
       releasing the held nets within ten tracks of it
     - the ASAP7 ECO database of the runs below
     - first route 1,041 (296 released), second route 463 (240), then 488 in a second round
     - 0 violations; the second route's first round ended on one M3 short between a new net and VDD, which
       the second round cleared with the 25 held nets around it routed too
     - clean; the wiring compare and sign-off's frozen check below

The first attempt on the ECO databases showed the cause of the remaining faults in the router's reports:
shorts and spacing faults between a new net and a held net on the lowest routing layer, at the pins of new
cells that stand where fill was. A held wire there leaves the pin no access, and the router cannot move it:

.. code-block:: text

   violation type: Short
           srcs: net:eco_sat_count_net_35 net:u_lane_e5.u_fir_q.delayed\[2\]\[68\]
           bbox = (789.0200, 705.0350) - (789.2200, 705.3250) on Layer Metal2
   Viol/Layer      Metal2 Metal3
   Metal Spacing       98      1
   Short              539      0

The second attempt therefore routes, with the changed nets, every released net whose wiring on the pin layer
lies over an ECO cell or whose wiring on the cut and first routing layer lies within one track of one of its
pins (eco/sat_count/route_clear.py). That cleared ASAP7. On IHP one Metal2 spacing fault between a routed and
a held net stayed through 60 iterations; the third attempt routes in rounds, and a held net that a fault of
one round names is routed with the others in the next (eco/sat_count/route_rounds.py). It served IHP. On
ASAP7 the router came out clean, but sign-off's routing check found three M2 end-of-line keep-out faults
between the held net ``_50557_`` and the new flip-flop ``u_control.u_regs.sat_count[1][13]``: the keep-out
reaches from the cell's own shapes beyond its pins. The fourth attempt, on ASAP7 only, holds M2 clear of the
ECO cells' whole outlines, and a fault against a supply net or a cell releases the held nets within ten tracks
of it for the next round.

With the final patch, the same stages routed on ASAP7 1,233 nets in one round of the first route (383 released
wires destroyed, 725 s at 8 threads) and 564 in the second (955 s), both ending with 0 violations; on IHP the
first route took 1,696 nets, then a second round with the one held net that a fault named (``_036337_``, as in
attempt 3), 2,544 s at 4 threads, and the second route took three rounds (its first two rounds' faults named 26 and then 14 held nets, the last routed 859 nets to the end), 5,992 s, ending with 0 violations. The wiring compare before fill found 59,392 held nets of
ASAP7 and 70,284 of IHP the same byte for byte, with no supply net changed.

Timing repair
-------------

Repair runs twice on the ECO's own cells and changed nets, every other cell and net being set
``dont_touch``: once on placement estimates before the first route, and once on parasitics extracted from
the routed layout (in a session of its own, since extraction drops the router's min-area patches from the
wires in memory). Before each repair, new loads on a released net go behind a buffer of their own beside the
released driver where the net would break the fanout cap or the loads lie more than 10 um (ASAP7) or 40 um
(IHP) away. Setup is repaired by sizes and Vt only (``-skip_buffering -skip_pin_swap -skip_gate_cloning``):
buffering strung 22 buffers onto a count flip-flop's output on placement estimates in the first patch's runs,
and on extracted parasitics it stopped with RSZ-0074 and a pin swap tried to rewire a released cell
(ODB-0370). Hold is mended by a buffer (``BUFx2_ASAP7_75t_R``, ``sg13g2_buf_1``) in front of every endpoint
under the margin of the release's ECO stage (20 ps, 0.1 ns), released endpoints included.

The setup margin is the release's ECO stage's on ASAP7 (40 ps). On IHP it is 0.4 ns since b426376 (0 before):
sign-off's extraction of the slow corner takes the nominal rules' capacitance times 1.12, and it read the worst
ECO path 0.356 ns (eco-sat-count-ihp-3) and 0.219 ns (eco-sat-count-ihp-4) slower than the flow's nominal
extraction. IHP also calls the repair again while a call gains, at most six times: on the placement of
86bf99d without a margin, a second call took the placement-estimate setup from -0.086 ns to +0.261 ns (a trial
on that stage's database); with the margin, the first call reaches +0.261 ns and the second gains nothing.

On ASAP7 the fill stage then swaps cells of the worst setup path to their faster-Vt twin (RVT to LVT, LVT to
SLVT; same footprint, pins and wires) on parasitics extracted from the routed layout, until the flow's own
setup reaches +36 ps, taking back a swap that lowers hold. The released write decode to ``scratch`` and
``band_lo`` had come out at +13.3 ps after the second route against +51.1 ps on the same path in release 1.1:
the new cones load the skid register's output (75.7 against 68.3 ps) and the decode nets rerouted around the
new cells are longer. Four swaps took it to +37.3 ps: the released buffers ``place1610`` and ``place1357``
(``BUFx2`` RVT to LVT), the ECO's new-load buffer ``eco_sat_count_fanout_35422`` (``BUFx4`` RVT to LVT) and
the released ``_72253_`` (``AND3x1`` LVT to SLVT). The three released cells are the frozen check's
``cells_resized``.

=========================================================  ==============  ==============  ==============
repair (flow's own timing)                                 ASAP7           IHP, ihp-3      IHP, ihp-5
=========================================================  ==============  ==============  ==============
placement of the ECO's cells                               edit.py         edit.py         place.tcl
new-load buffers before the first repair                   23              116             90
setup, slow corner, before and after the first repair      -23.2 / -7.8    -0.854 /        +0.067 /
(estimates)                                                ps              +0.033 ns       +0.261 ns
setup, slow corner, before and after the second repair     +12.8 / +22.1   -1.449 /        +0.319 /
                                                           ps              -0.524 ns       +0.319 ns
hold buffers of the second repair                          114             3               3
hold, fast corner, after the second repair                 +20.0 ps        +0.084 ns       +0.102 ns
setup after the second route, before and after Vt swaps    +13.3 / +37.3   --              --
                                                           ps
setup on the final layout, flow's nominal extraction       +37.3 ps (Vt    -0.630 ns       +0.320 ns
                                                           swap stage)                     (released
                                                                                           ``e5_i[4]``)
=========================================================  ==============  ==============  ==============

Sign-off
--------

Each ECO level's whole sign-off run (``make KIT=KIT eco-signoff``, with ``--record``) reads the final database,
GDS and netlist of the ECO, the patched design description and the ECO's committed views. The ``[frozen]``
table starts from the released final database and keeps ports, pins, pin order, outline, placement and clock
tree, with ASAP7 M8, V8 and M9 and IHP TopMetal1, TopVia2 and TopMetal2; its exceptions are the removed gates
(by name), the new flip-flops and the new leaf buffers. The removed gates and the ``nets_rerouted`` goal are
written into each configuration by eco/sat_count/frozen.py from the ECO's own lists once the route stages have
run and before the sign-off run: the nets of the two route lists (5_6_eco_fill.routed) plus the nets that went
with the removed gates, which the frozen check counts as rerouted.

ASAP7 (the stages of 205098a, with the fill stage of ac0a079). Run eco-sat-count-asap7-3, 743 s at ``-j 6``:
every check but ``rebuilt`` passed; ``rebuilt`` failed because the committed ECO views were still those of the
first patch's layout. With the views of this layout committed (cfa394a), run eco-sat-count-asap7-4, 796 s:
SIGNOFF PASS, 29 checks passed. Setup +37.3 ps at SS, hold +10.2 ps at FF in both modes, router violations 0,
DRC 0 judged (the run's own draw), LVS, IR drop 1.30%, port registers within 27.7 ps of the mean arrival,
mutants 30 of 30 and 18 of 20 (the two survivors of the patched bench, see the bench notes), coverage 100%;
frozen: ``cells_added`` 725, ``cells_removed`` 139, ``cells_resized`` 3, ``cells_moved`` 0, ``nets_rerouted``
1,725 (goal 1,775: the 1,636 nets of the two route lists and the 139 removed with their gates). The own checks,
the scan flush of all eight chains (1,789 edges), the read-back of the committed views and the hand-off folder
pass on the same database.

IHP (the stages of 205098a; fill, final and views rerun with ac0a079's fill stage, whose IHP branch is as
before; configuration and views of 3654020). Run eco-sat-count-ihp-3, 1,643 s at ``-j 8``: SIGNOFF OPEN, 29 checks
passed, open: slack. Setup at the slow corner is -0.986 ns, in 48 of 20,375 endpoints: the skid state
``u_control.u_skid.slot0_full`` through the write decode copied from the patched netlist (16 gates, new cells
beside the register block, with loads of up to 54 fF) to the registered clear ``sat_count_clear[2]`` (-0.986 ns)
and ``[0]`` (-0.784 ns), and the copied read mux to the response register ``entry_value`` (-0.63 ns). The new
leaf buffer that clocks the clear registers arrives 0.17 ns before the skid register's leaf. Everything else
passes: hold +0.093 ns, gate simulation, equivalence, mutants (30 of 30, 18 of 20), coverage 100%, DRC with the
extra rules, LVS, antenna, IR drop 0.15%, port registers within 0.164 ns; frozen: ``cells_added`` 881,
``cells_removed`` 142, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 1,844 (goal 1,899: the 1,757
nets of the two route lists and the 142 removed with their gates). The own checks, the scan flush of all eight
chains (1,785 edges), the read-back of the committed views and the hand-off folder pass on the same database.
The released write decode met the clock in release 1.1; the misses are in the ECO's copies, which setup repair
by sizes and Vt did not recover.

IHP with the ECO's cells placed by place.tcl (the stages of 86bf99d). Run eco-sat-count-ihp-4, at ``-j 8``:
SIGNOFF OPEN, 29 checks passed, open: slack. Setup at the slow corner is -0.135 ns in 4 of 20,375 endpoints,
the worst again ``slot0_full`` to ``sat_count_clear[2]``, where the flow's nominal extraction had read
+0.084 ns; hold +0.095 ns; frozen: ``cells_added`` 851, ``cells_removed`` 142, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 1,774 (goal 1,818); every other check as in eco-sat-count-ihp-3.

IHP with the setup repair of b426376 (0.4 ns margin, repeated calls; the netlist stage of 86bf99d, the stages
from the first repair on run from a repair script that differs from b426376's in a comment only). Run
eco-sat-count-ihp-5, at ``-j 8``: every one of the 30 setup and hold items passes, setup +0.131 ns at the slow
corner (the worst paths are released: ``u_lane_e1.hb3_i[10]``, ``e5_i[4]``, ``scratch[17]``) and hold
+0.095 ns at the fast corner; the verdict is SIGNOFF FAIL on one item alone, the pending row of the IHP ECO
level's slack, which the run read at its start and b426376 removes ("nothing fails under the pending row").
Frozen: ``cells_added`` 851, ``cells_removed`` 142, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 1,772 (goal 1,816: the 1,674 nets of the two route lists and the 142 removed with their
gates); router violations 0, DRC 0, LVS, antenna, IR drop 0.15%, port registers within 0.177 ns, mutants 30 of
30 and 18 of 20, coverage 100%, every other check passing.

Release run release-1.2 (``make signoff`` in a clean clone of b426376, runs/release.rst) made both ECOs again
from release 1.1's rebuilt databases: every ECO database, from the patched synthesis netlist to the final
database and DEF, has the same SHA-256 as in eco-sat-count-asap7-4 and eco-sat-count-ihp-5, and both ECO levels
end in SIGNOFF PASS there (ASAP7 28 checks passed, IHP 29), and in SIGNOFF PASS with ``--release``.

The first patch's runs (f142c0c's records): ASAP7 eco-sat-count-asap7-2 SIGNOFF PASS at +27.1 ps; IHP
eco-sat-count-ihp-2 SIGNOFF OPEN on slack, -2.203 ns in the counts, every other check and goal passing.

Before and after
----------------

Release 1.1 is run release-1.1; release 1.2 is run release-1.2, whose ECO databases equal those of the ECO
runs above (ASAP7 eco-sat-count-asap7-4, IHP eco-sat-count-ihp-5), with the own checks (``make KIT=KIT eco-own-checks``) and the scan flush (``make KIT=KIT
eco-scan-flush``) on the same final databases.

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7 1.1
     - ASAP7 1.2
     - IHP 1.1
     - IHP 1.2
   * - setup, func, slow corner
     - +38.9 ps
     - +37.3 ps
     - +0.153 ns
     - +0.131 ns
   * - hold, fast corner, both modes
     - +12.2 ps
     - +10.2 ps
     - +0.086 ns
     - +0.095 ns
   * - clock insertion, slow corner (own check)
     - 309.9 ps
     - 310.4 ps
     - 2.129 ns
     - 2.129 ns
   * - port registers from the mean arrival, worst corner
     - 28.0 ps
     - 27.7 ps
     - 0.186 ns
     - 0.177 ns
   * - workload power
     - 28.10 mW
     - 28.27 mW
     - 136.3 mW
     - 137.3 mW
   * - leakage, TT 25 C
     - 0.0133 mW
     - 0.0134 mW
     - 0.017 mW
     - 0.018 mW
   * - Vt mix (SLVT, RVT)
     - 0.03%, 96.74%
     - 0.03%, 96.75%
     - one Vt
     - one Vt
   * - static IR drop
     - 1.30%
     - 1.30%
     - 0.15%
     - 0.15%
   * - placed cells
     - 60,403
     - 60,989
     - 71,851
     - 72,563
   * - registers
     - 10,149
     - 10,215
     - 10,117
     - 10,183
   * - chain lengths
     - 1268, 1269
     - 1276, 1277
     - 1264, 1265
     - 1272, 1273
   * - scan flush, 8 chains
     - pass
     - pass (1,789 edges)
     - pass
     - pass (1,785 edges)

Layouts
-------

Each routed ECO layout with the ECO's cells in red (``make KIT=KIT eco-picture``, from the final DEF, the
grid's top layers left out): every new, resized or moved cell of the three stages that place cells lies in the
cluster beside the register block, except the buffers in front of released hold endpoints and beside released
drivers.

.. image:: ddc_asap7_eco_sat_count_route.png

.. image:: ddc_sg13g2_eco_sat_count_route.png

Wall time
---------

Seconds per stage of the runs above, from build/eco/sat_count/KIT/stage_times.txt (ASAP7 eco-sat-count-asap7-4
at 8 threads; IHP at 4 threads for eco-sat-count-ihp-3, at 7 for eco-sat-count-ihp-5, whose stages from the
first repair on and whose sign-off run shared the machine with other runs, and whose synthesis and netlist
stage are those of the runs before it). The route stages include the scratch session's pin access, global and detailed route
and, on IHP, the diode rounds.

==============================================  ==============  ==============  ==============
stage                                           ASAP7           IHP, ihp-3      IHP, ihp-5
==============================================  ==============  ==============  ==============
synthesis of the patched copy                   239             136             136
netlist: registers, edit, place (IHP), check    48 + 25 + -- +  68 + 17 + -- +  60 + 14 + 64 +
                                                15              14              13
repair on placement estimates                   255             194             146
route list, route, splice                       17 + 725 + 8    16 + 2,544 + 6  18 + 472 + 7
extraction, repair on extracted parasitics      44 + 356        32 + 230        31 + 194
route list, route, splice                       17 + 955 + 7    19 + 5,992 + 5  15 + 107 + 5
wiring compare, extraction, Vt swaps and fill   33 + 44 + 95    28 + -- + 15    29 + -- + 14
final, views                                    89 + 189        68 + 149        65 + 154
whole sign-off run                              796             1,643           1,593
==============================================  ==============  ==============  ==============

Open
----

- ASAP7 hold at the fast corner is +10.2 ps, 0.2 ps over the release's +10 ps goal.
- IHP setup at the slow corner is +0.131 ns against release 1.1's +0.153 ns; the worst paths are released
  (``u_lane_e1.hb3_i[10]``, ``e5_i[4]``), slowed by the ECO's loads on the clock leaves and rerouted nets beside
  the new cells, and were not repaired, since the ECO touches only its own cells.
- The two mutants that survive the patched bench (95, a count that passes 0xFFFF, and 101, E5's third nibble
  flag loaded on the wrong edges) are caught only by ``make formal``'s copies of them; a bench run that
  saturates E5 for 15,360 clocks would catch 101 at a cost of about a third more netlist simulation.
- The repair's own hold buffers on released endpoints (114 on ASAP7, 3 on IHP) change released nets, which the
  bound counts; a hold margin set per endpoint from the release's own slack would touch fewer.
- The interface's row for a status read at the edge of an event (released) and the new row for a count read
  at an event's edge are worded from different edges; they are not reconciled.
