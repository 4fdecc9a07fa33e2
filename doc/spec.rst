GNSS direct-RF down-converter specification
============================================

The down-converter takes four 8-bit real samples per clock from the converter back end and delivers three complex baseband streams, E1, E5 and E6, each at one sample per four clocks. Each band has its own mixer, whose local oscillator (LO) is a configured multiple of one sixteenth of the sample rate, followed by three half-band decimators, a decimating channel FIR and an output requantizer. Configuration arrives as packets on a 32-bit command stream and replies leave on a 32-bit response stream, both in the main clock domain. The ports, packets and registers are given in the interface specification (*GNSS direct-RF down-converter interface*).

This specification describes release 1.3. Releases 1.2 and 1.3 have the saturation counts (`Saturation counts`_) and read ID revision 0x02. Release 1.1 has no counts and reads revision 0x01.

One RTL, top module ``gnss_ddc``, is hardened twice:

========================  ==========================  ==========================
item                      ASAP7                       IHP SG13G2
========================  ==========================  ==========================
level                     ``ddc_asap7``               ``ddc_sg13g2``
clock ``clk``             1.000 ns (1.0 GHz)          6.024 ns (166 MHz)
sample rate Fs            4.0 GS/s                    664 MS/s
output rate Fs/16         250 MS/s per band           41.5 MS/s per band
scan shift clock          5.0 ns (200 MHz)            20.0 ns (50 MHz)
slow corner               SS, 0.63 V, 100 C           slow, 1.08 V, 125 C
planned placed cells      45,000                      29,000
========================  ==========================  ==========================

Both levels are flat, with no macros and no memories. Timing sign-off of each level is therefore already flat, and no hierarchy exists to time across.


Rates and sample numbering
--------------------------

Every clock the converter delivers one word of four samples on ``adc_data``. Sample 0, in bits 7:0, is the oldest, and sample j is in bits 8j+7:8j. A common phase counter, reset to zero, sets every decimation phase and every LO phase, so all bands stay aligned.

Edges are numbered from the end of reset. Let E be the first rising edge of ``clk`` at which ``rst_n`` is sampled high after a reset. Edge k is the rising edge E + 1 + k. The word captured at edge k is word k, and its sample j has the index n = 4k + j. The phase counter reads k mod 4 after edge k.

======================  =================  ==========================================
stage                   rate               samples kept
======================  =================  ==========================================
input, mixer            4 per clock        every n
HB1 output              2 per clock        n odd (n = 4k + 1 and 4k + 3)
HB2 output              1 per clock        n = 4k + 3
HB3 output              1 per 2 clocks     n = 8q + 7 (k odd)
channel FIR output      1 per 4 clocks     n = 16m + 15 (k = 4m + 3)
======================  =================  ==========================================

Output sample m of a band is the FIR output whose newest input sample is n = 16m + 15.


Requantizer
-----------

Every stage ends in the same requantizer. RQ(v, s, W) takes the exact integer result v of the stage, divides it by 2\ :sup:`s` with rounding half away from zero, and saturates it to W-bit two's complement:

- r = sign(v) * floor((\|v\| + 2\ :sup:`s-1`) / 2\ :sup:`s`) for s > 0, and r = v for s = 0.
- The result is r clipped to the range -2\ :sup:`W-1` to 2\ :sup:`W-1` - 1.
- A saturation event occurs when r lies outside that range.

Rounding is symmetric, so RQ(-v, s, W) = -RQ(v, s, W) whenever neither saturates. In hardware the rounding constant is 2\ :sup:`s-1` - 1 for a negative v and 2\ :sup:`s-1` otherwise, followed by an arithmetic shift.

The I and Q components of every complex stage are requantized separately and identically.


Datapath
--------

All filter arithmetic is exact integer arithmetic, with accumulators wide enough that no intermediate sum overflows. Coefficients are fixed, realised as canonical signed digits (CSD) on shifted copies of the data, with symmetric taps pre-added. Terms are summed in carry-save form ahead of one carry-propagate adder.

Mixer
~~~~~

For band LO multiple k (0 to 15) the LO index of sample n is p = (k * n) mod 16. The LO table holds C(p) = round(256 cos(2 pi p / 16)) and S(p) = round(256 sin(2 pi p / 16)):

=====  ======  ======  =====  ======  ======
p      C(p)    S(p)    p      C(p)    S(p)
=====  ======  ======  =====  ======  ======
0      256     0       8      -256    0
1      237     98      9      -237    -98
2      181     181     10     -181    -181
3      98      237     11     -98     -237
4      0       256     12     0       -256
5      -98     237     13     98      -237
6      -181    181     14     181     -181
7      -237    98      15     237     -98
=====  ======  ======  =====  ======  ======

The mixer output of sample x[n] (8-bit) is

- mI[n] = RQ(x[n] * C(p), 4, 12)
- mQ[n] = RQ(-x[n] * S(p), 4, 12)

The magnitudes 98, 181, 237 and 256 are formed once for each of the four sample positions, shared by all bands, as CSD sums: 98 = 2\ :sup:`7` - 2\ :sup:`5` + 2\ :sup:`1`, 181 = 2\ :sup:`8` - 2\ :sup:`6` - 2\ :sup:`4` + 2\ :sup:`2` + 2\ :sup:`0`, 237 = 2\ :sup:`8` - 2\ :sup:`4` - 2\ :sup:`1` - 2\ :sup:`0`, 256 = 2\ :sup:`8`. Each band then selects and signs the rounded products for its LO index. Because rounding is symmetric this equals the formula above. The mixer output saturates only for x = -128 with C(p) = -256 (I) or S(p) = 256 (Q), giving 2047.

Half-band decimators
~~~~~~~~~~~~~~~~~~~~

HB1 and HB2 use the 7-tap half-band h7 = (-1, 0, 9, 16, 9, 0, -1) / 32, and HB3 the 11-tap half-band h11 = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3) / 512. Their CSD forms are 9 = 2\ :sup:`3` + 2\ :sup:`0`, 3 = 2\ :sup:`2` - 2\ :sup:`0`, 25 = 2\ :sup:`5` - 2\ :sup:`3` + 2\ :sup:`0` and 150 = 2\ :sup:`7` + 2\ :sup:`4` + 2\ :sup:`3` - 2\ :sup:`1`. With a[n] the input of a stage (mixer output for HB1), and integer coefficients H:

======  ==========================================================  ===================  ======
stage   exact sum v[n], for the kept n                              output               width
======  ==========================================================  ===================  ======
HB1     sum over i = 0..6 of H7[i] * m[n - i], n odd                RQ(v, 4, 13)         13
HB2     sum over i = 0..6 of H7[i] * y1[n - 2i], n = 4k + 3         RQ(v, 4, 14)         14
HB3     sum over i = 0..10 of H11[i] * y2[n - 4i], n = 8q + 7       RQ(v, 8, 15)         15
======  ==========================================================  ===================  ======

Channel FIR
~~~~~~~~~~~

The channel FIR has ``FIR_TAPS`` = N taps, an even number from 16 to 40, with symmetric integer coefficients hF[i] scaled by 2\ :sup:`14` (their sum is exactly 16384). It decimates by 2:

- y4[n] = RQ(sum over i = 0..N-1 of hF[i] * y3[n - 8i], 14, 15), for n = 16m + 15.

The coefficients follow one rule, implemented by the model's FIR design script: a Kaiser-windowed half-band sinc, hF[i] = 0.5 sinc(0.5 (i - (N - 1)/2)) w[i], normalised to unit sum. The window's beta follows the Kaiser formulas for the attenuation A = 2.285 (N - 1) 2 pi 0.15 + 7.95 dB estimated for a transition of 0.15 of the FIR input rate. The taps are rounded half away from zero at 2\ :sup:`14`, and the rounding error of the sum is put on the two centre taps. The table for the chosen N is in `Channel FIR coefficients`_.

Output requantizer
~~~~~~~~~~~~~~~~~~

With the band's output shift s (0 to 7), the port value of output sample m is

- eX_i = RQ(y4I[16m + 15], 7 - s, 8), and eX_q alike.

This is a left shift by s followed by rounding of the 7 fractional bits and saturation to 8 bits. At s = 0 a real tone of amplitude 127 on the LO frequency gives a complex output of amplitude about 64 (127 for k = 0 and k = 8, where the LO is real).

Scaling through the chain
~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ======  ==========================  =========================
signal          width   fraction bits (input LSB)   full scale (input +-128)
==============  ======  ==========================  =========================
input x         8       0                           +-128
mixer m         12      4                           +-2048
HB1 y1          13      5                           +-4096
HB2 y2          14      6                           +-8192
HB3 y3          15      7                           +-16384
FIR y4          15      7                           +-16384
output          8       7 - s                       +-128 at s = 0
==============  ======  ==========================  =========================

HB1 and HB2 can saturate since the sum of their coefficient magnitudes is 36/32, HB3 since its step response overshoots by 4%, and the FIR since its step response overshoots by about 9%. The output requantizer saturates whenever the shift is too large for the signal.


Alias rejection and tap counts
------------------------------

The channel passband is 0.35 of the output rate, \|f\| <= 0.35 Fs/16 (complex baseband). Every component that folds into it on decimation, which lies at 0.65 of the output rate or above for the channel FIR and in the matching bands of the half-bands, must be rejected by at least 48 dB, the dynamic range of the 8-bit output. Each stage is the shortest of its family that meets this:

=========  ==================  ===========================  =========  ==============================
stage      input rate          band that folds in           rejection  shorter filter
=========  ==================  ===========================  =========  ==============================
HB1        Fs                  0.478 to 0.5 of input rate   83.5 dB    3 taps: 23 dB
HB2        Fs/2                0.456 to 0.5                 59.6 dB    3 taps: 34.5 dB
HB3        Fs/4                0.413 to 0.5                 48.9 dB    7 taps: 36.2 dB
FIR        Fs/8                0.325 to 0.5                 see below  see below
=========  ==================  ===========================  =========  ==============================

For the channel FIR, the rule above gives this rejection with quantized coefficients:

==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
N           16     18     20     22     24     26     28     30     32     40
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
rejection   38.3   43.4   47.2   51.0   56.4   60.0   64.3   68.4   71.2   74.3
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The requirement therefore holds for N from 22 to 40. The parameter range stays 16 to 40, and the value in use was chosen once, from the first synthesis, so that the placed cell counts come nearest the plan on both kits. Every length gave more cells than planned on both kits, so ``FIR_TAPS`` = 22, the shortest length that meets the rejection (the counts are in runs/README.rst). Over the whole chain, the least rejection of any band that folds onto the output passband (j Fs/16 +- 0.35 Fs/16, j = 1 to 8) is 52.0 dB for N = 22. The passband droop of the whole chain at 0.35 of the output rate is 0.069 dB for N = 22 and under 0.1 dB for every N from 22 up. The model prints these figures and fails on a rejection under 48 dB or a droop over 0.1 dB (``make model-check``).


Pipeline and latency
--------------------

The pipeline is the same in every band, so latency is equal across bands by construction. Registers load at these edges, for the word captured at edge k:

====================  ===================================  ========================
unit                  register stages                      loads at edge
====================  ===================================  ========================
input register        1, ungated                           k
LO products           2, ungated, shared                   k + 1, k + 2
band mixer            1, full rate                         k + 3
HB1                   3, full rate                         k + 4 to k + 6
HB2                   3, full rate                         k + 7 to k + 9
HB3                   4, half rate (k odd)                 k + 10, 12, 14, 16
channel FIR           5, quarter rate (k = 4m + 3)         k + 17, 21, 25, 29, 33
output register       1, ungated, at live valid edges      k + 34
====================  ===================================  ========================

The latency is L = 34 clocks. Output sample m (newest input sample from word 4m + 3) is on the band port in the cycle after edge 4m + 37, and ``eX_valid`` is high in that cycle. ``eX_valid`` is therefore high only in cycles that follow edges k with k mod 4 = 1, one cycle in four.

The time mark travels beside the data. When ``adc_mark`` is sampled high at edge S, ``eX_mark`` of every live band (see `Band start and refill`_) is high in the cycle after edge S + 34, whatever the phase of S. A mark can therefore fall in a cycle without ``eX_valid``.

The filter chain's group delay is G = 3 + 6 + 20 + 4 (N - 1) input samples, 113 samples for N = 22. Output sample m is centred on input sample 16m + 15 - G. To find a marked word, the receiver counts d, the number of clocks from ``eX_mark`` to the next ``eX_valid`` (0 to 3, zero when both are high together). The marked word is 4m + 3 - d, where m is the output delivered with that ``eX_valid``. Its sample 0 lies G - 3 - 4d input samples after the centre of output m.


Band start and refill
---------------------

A band starts when its configuration register is written with the enable bit set. That is a write while the band is stopped, or any write to the configuration of a running band, which restarts it. Let a be the edge that accepts the last word of the write packet. Then:

- the register holds the new value from edge a + 1, and the band's lane configuration stage loads it at edge a + 2;
- every word from word a + 1 on (captured at edge a + 1) is mixed with the new configuration;
- ``eX_valid`` and ``eX_mark`` of the band are low in every cycle after edge a + 3;
- the band becomes live at its first valid edge at or after a + R, with R = 128, and ``eX_valid`` and ``eX_mark`` resume from there.

Samples delivered at edges a + 1 and a + 2 belong to the previous configuration and use its output shift.

R covers the receptive field of one output sample, 2 (N - 1) + 15 words (57 for N = 22, 93 for N = 40), and the pipeline of 34 clocks, counted from word a + 1. The first output computed only from words taken since the start reaches the port at edge a + 49 + 2 (N - 1) at the earliest, which is a + 91 for N = 22 and a + 127 for N = 40, so R = 128 holds across the whole range. A write with the enable bit clear stops the band: ``eX_valid`` and ``eX_mark`` are low after edge a + 3, the band's gated clocks stop, and its datapath registers keep stale contents that are never delivered.

A band is live from that first valid edge until edge a' + 3 of its next configuration write a', or until reset. ``eX_valid`` is high after each live edge k with k mod 4 = 1, and ``eX_mark`` after each live edge S + 34 whose S sampled ``adc_mark`` high. The band's output registers ``eX_i`` and ``eX_q`` load a new sample at each live edge k with k mod 4 = 1. They change only at such edges, and at edge F + 2 of a reset (`Reset`_) that falls on one, where the sample due there loads while ``eX_valid`` is low. They hold their value in between.


Saturation flags
----------------

Each band has six sticky saturation flags, one for each requantizer: mixer, HB1, HB2, HB3, FIR and output (bits 0 to 5 of its status register). A stage's flag is set when the requantizer saturates the I or the Q component of a counted sample. A sample is counted only when every word in its receptive field was captured at or after edge a + 1 of the start under which it is computed, so unreset or stale contents, refill and a stopped band clock never set a flag.

A stage's flag is set three edges after the stage's last register loads the saturated sample. That is edge k + 6 (mixer), k + 9 (HB1), k + 12 (HB2), k + 19 (HB3) or k + 36 (FIR), where k is the word that holds the sample's newest input sample, and edge 4m + 39 for ``sat_out`` and output sample m. A sample of the previous configuration that a stage's last register loads by edge a' + 2 of a configuration write a' still sets that stage's flag, and a later one never does.

In hardware each stage carries a valid bit, reset and on the ungated clock, that travels with its data and clears on a restart, and the event is a one-clock pulse taken on that stage's rate enable. An output-stage event counts only for a sample delivered with ``eX_valid``. Clearing is by writing one to the flag. The interface specification gives the outcome of a clear and an event in the same clock.


Saturation counts
-----------------

Each band has a read-only 16-bit saturation count, E1_SAT_COUNT, E5_SAT_COUNT and E6_SAT_COUNT at addresses 0x18 to 0x1A. Each counts the events of its band's output requantizer, which are the events that set ``sat_out``, so a sample counts once when its I, its Q or both saturate, and only when it is delivered with ``eX_valid``. Output sample m, on the port in the cycle after edge 4m + 37, is counted at edge 4m + 39, the edge at which it also sets ``sat_out``. A sample delivered with ``eX_valid`` up to edge a' + 2 of a configuration write a' still sets ``sat_out`` and is counted at its edge 4m + 39.

- Each event adds one, and the count stops at 0xFFFF.
- A write of one to ``sat_out`` clears the count at the same edge as the flag. The interface specification gives the outcome where a clear or a read meets an event.
- Reset clears every count. A configuration write, which stops or restarts the band, leaves the count as it is, as it leaves the flags.

In hardware the counters sit in the register block and take the same registered event pulse as the ``sat_out`` flags. The bench cannot reach 0xFFFF in a run of reasonable length (65,535 saturated samples take 262,140 clocks), so the stop, a clear with an event at its edge and reset are proved on the register block instead (``make formal``).


Reset
-----

``rst_n`` is asynchronous, active low, and enters a two-flop synchronizer (wrapper ``reset_sync``). The synchronized reset acts synchronously on control state only: the phase counter, stage valid bits, refill counters, mark pipeline, gate enables, command input, packet decoder, response path and registers. Datapath registers have no reset.

Let F be the first rising edge at which ``rst_n`` is sampled low. Reset takes effect at edge F + 2: from the cycle after it, ``cmd_ready``, ``rsp_valid``, every ``eX_valid`` and every ``eX_mark`` are low, ``rsp_data`` is zero, and every band is stopped with its registers at their reset values. ``cmd_ready`` and ``rsp_valid`` still show their old values up to edge F + 2, so a command word accepted at edge F, F + 1 or F + 2 is discarded with no reply, and a reply word transferred at one of those edges may be the first half of a two-word reply, which the host discards.

Reset ends both streams' packets. The host must withdraw any pending command word while reset is asserted and discard a partial reply, and the first command word accepted after reset is taken as a header.

With E the first edge at which ``rst_n`` is sampled high again, the internal reset is released after edge E + 1. ``cmd_ready`` rises at edge E + 2, so the first command word can be accepted at edge E + 3, and not earlier. Word numbering restarts with word 0 at edge E + 1.

The minimum reset is ``rst_n`` low for 3 clock cycles, so that at least two edges sample it low even when it falls just before an edge. One edge of internal reset clears every control register, since all are reset in parallel and none is a counter that must run out.


Clocking and clock gating
-------------------------

There is one clock, ``clk``, which enters at the centre of the west edge. The band clocks are branches of ``clk`` behind clock gates in the wrapper ``clock_gate`` (ASAP7 ``ICG`` family, IHP ``sg13g2_slgcp_1``), with ``scan_en`` on the test enable. There is exactly one gate level. Each band has three gated groups:

==================  ========================================================  ===================
group               registers                                                 clocked at edges k
==================  ========================================================  ===================
full rate           mixer output, HB1, HB2, HB3 delay line                    every k
half rate           HB3 arithmetic and output, FIR delay line                 k odd
quarter rate        FIR arithmetic                                            k mod 4 = 0
==================  ========================================================  ===================

Each gate's enable is a register on the ungated clock holding the band's enable AND the group's rate phase. The input register, LO products, port registers, phase counter, valid and mark logic and the control block are on the ungated clock. Every gate hangs off the root tree at the same depth.

No path needs a timing exception. Every register in a gated group loads at its own group's edges, and each register-to-register path is timed in one clock period, which is conservative where source and destination load less often. Configuration reaches each lane through one register stage and is static while the lane runs.


Test
----

Full scan with eight chains, ``scan_in[i]`` to ``scan_out[i]``, shifted at 200 MHz (ASAP7) and 50 MHz (IHP) with ``scan_en`` high, which also opens every clock gate. The chains are stitched by location after global placement and no chain ends on the reset synchronizer's first stage. ASAP7 scan flip-flops have an inverting output only, so its chains invert. The scan ports are present in the RTL, with ``scan_out`` tied low, and are rewired by the flow.


Floorplan and power
-------------------

The outline is a 2:1 east-west rectangle sized at RTL freeze for 60% (ASAP7) and 58% (IHP) utilization of the frozen cell area, then fixed. The first estimates were 150 x 75 um and 1,500 x 750 um. The design came out larger than planned. The RTL was frozen at commit 45f7a73, whose cell area after scan swap and tie sharing, taps excluded, is 9,264.2 um2 (ASAP7) and 1,145,465.2 um2 (IHP). The outline stays fixed for every later RTL. The core is one margin (1.08 um and 3.78 um) inside the die, and its height is rounded up to a whole pair of rows:

=======  =======================  =======================  =====================
kit      die (um)                 core (um)                utilization of core
=======  =======================  =======================  =====================
ASAP7    179.280 x 89.640         177.120 x 87.480         59.79%
         (16,070.7 um2)           (15,494.5 um2)
IHP      2,010.960 x 1,005.480    2,003.040 x 997.920      57.31%
         (2.022 mm2)              (1.999 mm2)
=======  =======================  =======================  =====================

Data flows west to east:

=========================  ===========================================================================
region                     contents
=========================  ===========================================================================
west column                input registers and shared LO products
three lanes                E1 north, E5 middle, E6 south: mixer, filters, output requantizer, port
                           registers at the east pins
north strip, centred       command input, packet decoder, registers, response path
=========================  ===========================================================================

=======  ========================================================================  ============
kit      grid                                                                      block pins
=======  ========================================================================  ============
ASAP7    M1 and M2 followpins, M9 vertical straps 9 um apart for each net      M9
         over stacked vias to the rails, an M8 and M9 ring in the core margin
IHP      Metal1 followpins, TopMetal1 vertical straps over stacked vias            TopMetal1
=======  ========================================================================  ============

M8 carries no straps over the rows on ASAP7, because an M8 strap there cuts the stacked vias from the rails to M9 and leaves those rails unconnected (PDN-0179). Each ASAP7 via stack from a rail to M9 is two cuts wide at a 100 nm cut pitch, so that it blocks a few tracks in the middle of the strap's column and not the strap's whole width. Signals route on M1 to M7 (ASAP7) and Metal1 to Metal5 (IHP). TopMetal2 is left to the chip. The static IR drop is at most 2% (ASAP7) and 3% (IHP) on each rail at the workload's power, fed at the block pins. In a chip hierarchy these limits are shared between the levels, since their drops add.


Budgets
-------

=========================================  ========================  ========================
item                                       ASAP7                     IHP
=========================================  ========================  ========================
period, setup uncertainty                  1000 ps, 30 ps            6024 ps, 180 ps
hold uncertainty                           8 ps                      50 ps
clock insertion delay, slow corner         at most 350 ps            at most 2.7 ns
port registers from mean clock arrival     within 50 ps              within 300 ps
logic per stage                            about 780 ps (RVT flops)  about 4.6 ns
XOR2 levels per stage at fanout 2          about 13                  about 13
input budget, converter / command          400 / 550 ps              2.4 / 3.3 ns
output budget, bands / response            500 / 550 ps              3.0 / 3.3 ns
time left inside for an input path         about 540 ps              about 3.3 ns
time left inside for an output path        about 400 ps              about 2.4 ns
scan ports, both modes                     40% of the period         40% of the period
Vt mix                                     SLVT at most 32%,         one Vt
                                           RVT at least 30%
=========================================  ========================  ========================

The stage budget is the period less setup uncertainty, the scan flip-flop's clock-to-output and setup time, and 5% derate on the clock and data paths. On IHP that leaves about 4.6 ns, or 13 XOR2 levels at 340 ps, and IHP binds the logic depth, since it has no full-adder cell and one size of XOR2. Every stage is therefore held to about 13 XOR2 levels, for example a carry-save tree of at most four levels, or one carry-propagate adder of up to 30 bits with little around it. The port budgets count from the mean clock arrival over all register clock pins. An input path has the period less the external delay, the uncertainty and the setup time, and an output path the period less the external delay, the uncertainty and the clock-to-output time.

The insertion delay cap lets the chip balance the block against the converter back end and the correlators without delay chains. A depth count with one gate level gives about 320 ps (ASAP7) and 2.7 ns (IHP), which is why there is exactly one gate level. About nine registers in ten are gated, so the tree balances gated and ungated sinks until the port registers lie within the window above at every corner.


Channel FIR coefficients
------------------------

.. include:: fir_coefficients.rst
