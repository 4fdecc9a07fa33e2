GNSS direct-RF down-converter interface
========================================

The block has one clock, ``clk``, and one reset, ``rst_n``. Every other port is synchronous to the rising edge of ``clk``. Edges are numbered as in the specification (*GNSS direct-RF down-converter specification*, section Rates and sample numbering): F is the first edge that samples ``rst_n`` low, E is the first edge that samples it high after a reset, and edge k is edge E + 1 + k.


Ports
-----

=====================  =====  ======  ==============  ============================================================
port                   dir    width   edge            function
=====================  =====  ======  ==============  ============================================================
``clk``                in     1       west, centre    clock, 1.0 GHz (ASAP7) or 166 MHz (IHP)
``rst_n``              in     1       south           asynchronous reset, active low
``adc_data``           in     32      west            four samples, sample 0 (oldest) in bits 7:0
``adc_mark``           in     1       west            time-mark strobe for the word on ``adc_data``
``e1_i``, ``e1_q``     out    8 + 8   east, upper     E1 output sample, two's complement
``e1_valid``           out    1       east, upper     ``e1_i`` and ``e1_q`` hold a new sample
``e1_mark``            out    1       east, upper     ``adc_mark`` delayed by L = 34 clocks
``e5_*``               out    18      east, middle    E5, as E1
``e6_*``               out    18      east, lower     E6, as E1
``cmd_data``           in     32      north, west     command word
``cmd_valid``          in     1       north, west     command word present
``cmd_ready``          out    1       north, west     the block takes a command word at this edge
``rsp_data``           out    32      north, east     reply word, zero while ``rsp_valid`` is low
``rsp_valid``          out    1       north, east     reply word present
``rsp_ready``          in     1       north, east     the host takes the reply word at this edge
``scan_en``            in     1       south           scan shift enable, low in functional mode
``scan_in``            in     8       south           scan chain inputs
``scan_out``           out    8       south           scan chain outputs
=====================  =====  ======  ==============  ============================================================

Every output is driven directly by a flip-flop. Every input is captured by a flip-flop before any logic, except ``rsp_ready``, which drives the load enable of the response output registers directly, so that a reply word transfers exactly once whatever ``rsp_ready`` does. ``scan_en`` is held low in functional mode and ``scan_in`` is then ignored.


Band outputs
------------

``eX_valid`` is high for one cycle in four while the band is live, after edges k with k mod 4 = 1, and ``eX_i`` and ``eX_q`` then carry a new sample. They change only at such edges, and at edge F + 2 of a reset that falls on one, where the sample due there loads while ``eX_valid`` is low. They hold their value in between. There is no backpressure, and the receiver must take every sample.

``eX_mark`` is high in the cycle after edge S + 34 for every edge S that sampled ``adc_mark`` high, while the band is live. It is independent of ``eX_valid``. The specification gives the group delay and how to find the marked sample.

A band is live from its first valid edge at or after a + 128, where a is the edge that accepted its last configuration write with the enable bit set, until edge a' + 3 of its next configuration write a'. A stopped or refilling band keeps ``eX_valid`` and ``eX_mark`` low.


Command and response streams
----------------------------

Both streams use valid and ready. A command word transfers at an edge where ``cmd_valid`` and ``cmd_ready`` are both high, and a reply word at an edge where ``rsp_valid`` and ``rsp_ready`` are both high. The host must hold a command word and ``cmd_valid`` until it transfers. The block holds ``rsp_data`` and ``rsp_valid`` until the reply word transfers.

``cmd_ready`` is a register output and never depends on an input in the same cycle. The block accepts one command word per clock for as long as replies are taken and the packets give no more reply words than command words (a successful read gives two reply words for its one command word). When the response stream backs up, ``cmd_ready`` falls. Every word accepted before it falls is processed, and its reply waits in the block.

A packet is one header word, followed by one data word when the header's length bit is set. This holds for every opcode, reserved ones included, so a packet's extent is known from its header alone and framing survives any error.

Header word:

=======  =========  ===================================================================
bits     field      meaning
=======  =========  ===================================================================
31:28    opcode     1 write, 2 read, every other value reserved
27       length     1: a data word follows
26:24    \-         ignored
23:16    tag        returned in the reply
15:8     \-         ignored
7:0      address    register address
=======  =========  ===================================================================

Every packet gets exactly one reply, in packet order. A reply is one status word, followed by the register's value only for a successful read.

Status word:

=======  =========  ===================================================================
bits     field      meaning
=======  =========  ===================================================================
31:28    opcode     the request's opcode
27       length     1: the register value follows (successful read only)
26:24    \-         zero
23:16    tag        the request's tag
15:8     error      0 success, otherwise the error code below
7:0      address    the request's address
=======  =========  ===================================================================

=======  ================================================================================
error    cause
=======  ================================================================================
0x01     reserved opcode
0x02     length bit wrong for the opcode: a write without data, or a read with data
0x03     unmapped address
0x04     write to a read-only register
=======  ================================================================================

Only the first cause in this order is reported. A packet with an error has no effect on any register, and its reply is the status word alone. The data word of a reserved-opcode packet or of a read with data is consumed and discarded.

The timing below counts from edge a, at which the last word of a packet is accepted. A reply word is loaded onto ``rsp_data`` at the edge after which it is first on the port. The last word of a reply is the value word of a successful read, and the status word of any other reply.

===================  ============================================  =========================================================
port or effect       condition                                     timing
===================  ============================================  =========================================================
status word          every reply word of an earlier packet         on ``rsp_data`` in the cycle after edge a + 2
                     loaded onto ``rsp_data`` by edge a + 1,
                     ``rsp_ready`` high at edge a + 2
value word           as for the status word, and ``rsp_ready``     on ``rsp_data`` in the cycle after edge a + 3
                     high at edge a + 3
write                none                                          takes effect at edge a + 1
``cmd_ready``        low at edge t, at which the last word of a    high in the cycle after edge t + 1, so the next command
                     reply is loaded onto ``rsp_data``             word can be accepted at edge t + 2
===================  ============================================  =========================================================

A read returns the register as it stands after edge a, after every earlier packet has taken effect and before any later one. This and the write's timing apply whatever the response stream holds, because every accepted word is processed in the cycle after the edge that accepts it. The reply then waits in the block, which holds up to four replies. A reply keeps its place from edge a + 1 until its last word is loaded onto ``rsp_data``, whether or not that word has transferred. ``cmd_ready`` is low after edge t when at least four places are claimed at that edge, and high otherwise. A place is claimed by every packet whose last word was accepted by edge t - 1 and whose reply's last word was not loaded before edge t, and one more whenever ``cmd_ready`` is high at edge t, whether or not a word is accepted there. The return of ``cmd_ready`` is therefore timed from the load of a reply's last word, not from its transfer.


Registers
---------

Addresses are word addresses. Reserved bits read as zero and ignore writes.

=========  ============  =====  ======================================================
address    name          type   contents
=========  ============  =====  ======================================================
0x00       ID            RO     0x0DDC in 31:16, ``FIR_TAPS`` in 15:8, revision in 7:0
0x01       SCRATCH       RW     32 bits, no function, reset 0
0x10       E1_CONFIG     RW     band configuration, below
0x11       E1_STATUS     W1C    band status, below
0x12       E5_CONFIG     RW
0x13       E5_STATUS     W1C
0x14       E6_CONFIG     RW
0x15       E6_STATUS     W1C
0x18       E1_SAT_COUNT  RO     band saturation count, below (from release 1.2)
0x19       E5_SAT_COUNT  RO     (from release 1.2)
0x1A       E6_SAT_COUNT  RO     (from release 1.2)
=========  ============  =====  ======================================================

Every other address is unmapped. The revision is 0x02 from release 1.2 on and 0x01 in release 1.1, which has no count registers and leaves 0x18 to 0x1A unmapped. With ``FIR_TAPS`` = 22 the ID reads 0x0DDC1602 (release 1.1: 0x0DDC1601).

Band configuration (reset 0):

=======  ==========  ===================================================================
bits     field       meaning
=======  ==========  ===================================================================
0        enable      1: the band runs
7:4      lo          LO multiple k, LO frequency k Fs/16
10:8     shift       output left shift, 0 to 7
=======  ==========  ===================================================================

Band status (reset 0):

=======  ==========  ===================================================================
bits     field       meaning
=======  ==========  ===================================================================
0        sat_mixer   mixer saturated (sticky, write 1 to clear)
1        sat_hb1     HB1 saturated (sticky, write 1 to clear)
2        sat_hb2     HB2 saturated (sticky, write 1 to clear)
3        sat_hb3     HB3 saturated (sticky, write 1 to clear)
4        sat_fir     channel FIR saturated (sticky, write 1 to clear)
5        sat_out     output requantizer saturated (sticky, write 1 to clear)
8        live        read only: the band is live. A read accepted at a' + 1 or a' + 2 of a
                     configuration write a' to a live band returns 1
=======  ==========  ===================================================================

Band saturation count (from release 1.2, reset 0):

=======  ==========  ===================================================================
bits     field       meaning
=======  ==========  ===================================================================
15:0     count       saturated output samples since the last clear of ``sat_out``,
                     stops at 0xFFFF
31:16    \-          zero
=======  ==========  ===================================================================

A write of one to ``sat_out`` (bit 5 of the band's status register) clears the count. The specification gives when a sample is counted and what clears the count (*GNSS direct-RF down-converter specification*, section Saturation counts). A count covers the time from its clear to its read, so software clears it, waits for the time to be measured, and then reads it.


Where requests meet
-------------------

==================================================  ===================================================================
case                                                outcome
==================================================  ===================================================================
clear and a new saturation event of one flag at     the flag stays set: the event wins
the same edge
read of a status register accepted at edge a, at    the read includes that event; an event at edge a + 1 is seen by
which an event sets a flag                          later reads only
any write to a configuration register with the      restarts the band, even with an unchanged value; refill counts
enable bit set                                      from this write
write to a configuration register with the enable   stops the band; flags keep their value
bit clear
write to a status register                          clears the flags written with one; never restarts the band
back-to-back writes to one register                 applied in packet order; the last one holds, and for a
                                                    configuration register refill counts from the last
read during the refill that follows a               a configuration read returns the written value; status ``live``
configuration write a'                              reads 0 from edge a' + 3 until the band is live
reads and writes of different registers in one      processed one packet at a time in order; no two packets take effect
stream                                              at the same edge
clear of ``sat_out`` taking effect at the edge at   the count is 1, and the flag stays set
which an event is counted
read of a count accepted at edge a, followed at     the read returns the count as it stands after edge a, and the clear
once by a clear of ``sat_out`` (header at a + 1,    takes effect at edge a + 3. Events counted at edges a + 1 and a + 2
data word at a + 2)                                 are never read, and after edge a + 3 the count is 1 if an event is
                                                    counted at that edge and 0 otherwise
read of a count accepted at edge a, at which an     the read includes that event; an event counted at edge a + 1 is seen
event is counted                                    by later reads only
write to a count register                           refused with error 0x04 (read only); the count is unchanged
event while the count is 0xFFFF                     the count stays at 0xFFFF until it is cleared or reset
==================================================  ===================================================================


Reset at the interface
----------------------

From the cycle after edge F + 2 until edge E + 2, ``cmd_ready``, ``rsp_valid``, every ``eX_valid`` and every ``eX_mark`` are low and ``rsp_data`` is zero. A command word accepted at edge F, F + 1 or F + 2 is discarded with no reply. Reset ends every packet in both directions: the host withdraws any pending command word, discards a partial reply, and takes the first word after reset as a header. ``cmd_ready`` rises at edge E + 2, so the first command word can be accepted at edge E + 3. After reset every band is stopped and every register holds its reset value. ``rst_n`` must be low for at least 3 clock cycles.


Scan
----

With ``scan_en`` high, every flip-flop shifts from ``scan_in[i]`` to ``scan_out[i]`` in eight chains, and every clock gate is open. On ASAP7 the chains invert. The chain order is set by the layout and given with each hand-off netlist.
