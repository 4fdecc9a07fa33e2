Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. Each finding below gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Runs named ``+test=NAME`` are runs of the top-level testbench (tb/README.rst). S1 to S3 come from a second reading of the plan.

=====  ========  ================================================  ================================================  ===============================================
id     severity  failing case                                      fix                                               covered by
=====  ========  ================================================  ================================================  ===============================================
R1     serious   ``rsp_ready`` registered before use: a reply      ``rsp_ready`` drives the response output          ``+test=backpressure``: ``rsp_ready`` random and
                 word is sent twice, lost, or withdrawn.           registers' load enable directly, the one          toggling every clock, every reply word counted
                                                                   exception to input registration.                  once and in order
R2     serious   A two-entry command skid with registered          No command skid. Every accepted word is decoded   ``+test=commands``: back-to-back packets at full
                 ``cmd_valid`` overflows or halves the rate.       in the next cycle, and ``cmd_ready`` falls        rate under response back-pressure, the
                                                                   before the words in flight could overfill the     ``+test=backpressure`` runs and the held-reply
                                                                   four-entry reply queue.                           runs of the bench
R3     serious   HB3 clocked every second clock keeps one          Rate-gated groups are clocked at least as often   ``+test=alternating`` (x[n] = 100 (-1)^n) and the
                 sample parity; a FIR delay line clocked at        as their input arrives: HB3's delay line at       noise runs, bit-exact on every band
                 its output rate loses every second input.         full rate, the FIR's at half rate.
R4     serious   Sticky flags watch unreset or stale contents,     Each stage carries a reset valid bit; events      ``+test=saturation``; gate-level runs from random
                 set during refill or from a stopped band, and     are one-clock pulses on the stage's rate          starts; four-state Icarus run after reset
                 a held event undoes a clear.                      enable; the event wins over a clear.
R5     serious   A reserved opcode with a data word loses          A length bit in every header gives the packet's   ``+test=commands``: two-word reserved packet whose
                 framing; its data is taken as a header.           extent, reserved opcodes included.                data word decodes as a write, then a read
R6     serious   A band gate ahead of rate gates gives two gate    Exactly one gate level; each group's enable is    clock-tree trial of both kits; insertion delay
                 levels: about 480 ps (ASAP7) and 4.0 ns (IHP)     a register holding band enable AND rate phase.    script in ``make signoff``
                 of insertion against 350 ps and 2.7 ns.
R7     serious   Ungated port registers arrive one gate and its    The tree balances gated and ungated sinks until   clock-tree trial's port skew; sign-off's clocks
                 subtree early against the mean (about 180 ps      every port register is within the window.         check at every corner
                 and 1.7 ns, against 50 and 300 ps).
R8     serious   The stage budget left out clock OCV and scan      Every stage held to about 13 XOR2 levels; ASAP7   placed slow-corner timing of both kits in runs/;
                 flop overhead, and an ASAP7-depth stage misses    closes with LVT flops and tree, SLVT only in      Vt mix script after closure
                 IHP by 1.5 ns with nothing to repair it.          repair.
R9     minor     A fixed mark latency falls without valid in       L is a pipeline count independent of valid; the   ``+test=marks`` (marks in all four phases, every
                 three phases of four, and a restart returns       specification states the group delay, the         band) and ``+test=lo_sweep`` (restarts written in
                 "after exactly R" in one write phase only.        mark-to-valid relation and the first valid edge   each of the four phases)
                                                                   at or after a + R.
R10    minor     With a synchronized reset, ready and valid stay   The specification states the window (F + 2) and   ``+test=reset_traffic``: ``rst_n`` falling in each
                 high two or three clocks after ``rst_n`` falls,   that words accepted at F to F + 2 get no reply.   clock of a packet and of the valid period
                 and a word accepted then gets no reply.
R11    minor     IHP ``scan_replace`` after the power grid         Scan swap before the grid on both kits.           the flow's stage order, recorded in runs/
                 crashes.
R12    minor     Every IHP flop has a reset pin: about 6,000       Ties shared within the fanout limit of 8 and      first IHP synthesis and placement cell counts in
                 tie cells if each unreset flop gets its own.      counted in the size and the outline.              runs/
S1     serious   A multicycle path whose assertion checks only     No multicycle or false path is used. Every        sign-off's exceptions check on the committed SDC
                 that the source holds lets STA accept two         register loads at its own group's edges and       (none listed)
                 periods where the capture comes one period        every path is timed in one period.
                 after launch.
S2     serious   Reset between a write header and its data         Reset ends both streams' packets: the host        ``+test=reset_traffic``: reset between header and
                 makes the pending data word a header after        withdraws a pending word and discards a partial   data, then a normal packet
                 release.                                          reply, and the first word after reset is a
                                                                   header.
S3     serious   The length of an error reply and the outcome of   Every error reply is one status word with the     ``+test=commands``: unmapped read then ID read,
                 a write without data were open, so the host       error code in it; a write without data or a       write without data, read with data
                 could lose alignment.                             read with data is an error with no effect.
=====  ========  ================================================  ================================================  ===============================================

Also checked and not a fault: the ASAP7 drop with M9 straps at most 20 um apart per net (about 0.8% at 2.2 W/mm2), the IHP drop, the pins per edge, the layers and the outlines.

Change 1: saturation counts (release 1.2)
-----------------------------------------

The plan of the sat_count change, made as an ECO on the released databases, was read against the requirements, the plan and the released specification in the same way. Runs named in the last column are recorded in runs/eco_sat_count.rst. The rows on the ECO levels (C1 to C4 and C7) cover release 1.2, whose ECO stages and checks run at b426376; release 1.3 lays the counts out with the rest of the RTL.

=====  ========  ================================================  ================================================  ===============================================
id     severity  failing case                                      fix                                               covered by
=====  ========  ================================================  ================================================  ===============================================
C1     serious   Routing only the changed nets on the released     The held-wire route: every other net becomes      route trials on both released databases with
                 databases broke untouched nets or crashed in      special wiring in a scratch session read from     the router's violations and the frozen check's
                 the release's own ECO stage, and a full re-lay    the DEF, the changed nets are routed, and their   ``nets_rerouted``; the ECO levels' goal on
                 fails a rerouted-net bound.                       wires are spliced into the database.              ``nets_rerouted``
C2     serious   48 counter flops appended to the nearest chains   The new flops spread over the eight chains,       the floorplan and scan check of the ECO levels;
                 give a spread of 25 flops and a detour to the     each group where its chain passes nearest the     ``make eco-scan-flush`` with the renewed chain
                 north strip and back.                             new flops, lengths within one (66 new flops:      list
                                                                   eight or nine to a chain).
C3     serious   IHP leaves hold at most 8 sinks, and new leaf     New flops on ungated leaves with room; new leaf   sign-off's electrical, clocks and frozen checks
                 buffers fail a frozen clock tree that excepts     buffers from an ungated parent with a free        and the own insertion and port-skew checks on
                 only flops.                                       slot, listed as frozen exceptions.                the IHP ECO layout
C4     serious   The ECO configurations included the released      Locked limits files named after each ECO level,   ``signoff run --only lock,design,bench,mutants,
                 level's limits file, against the lock rule.       which include the released level's limits.        coverage`` on both ECO levels in CI
C5     minor     A read followed at once by a clearing write       A count covers the time from its clear to its     ``+test=saturation`` of the bench: reads        
                 loses the events counted at the two edges in      read; the interface gives the read-then-clear     and clears back to back from each word phase
                 between.                                          outcome.                                          while E6 saturates, against the model
C6     minor     The bench's saturation run reaches about 6,500    A proof on the register block of the stop at      ``make formal`` (sat_count prove, and its stuck
                 events, so a count that wraps instead of          0xFFFF, of a clear with an event and of reset.    and flag copies that must fail), in CI and make
                 stopping passes every run.                                                                          signoff
C7     minor     IHP ``scan_replace`` crashes once the grid        New flops are created as the kit's scan flop on   the scan-flop count of the floorplan and scan
                 exists.                                           both kits, scan enable on ``scan_en``, IHP        check on the IHP ECO database
                                                                   reset ties shared within the fanout limit.
=====  ========  ================================================  ================================================  ===============================================
