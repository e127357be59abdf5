.. ===========================================================================
.. interface.rst : ports, words, registers and ordering rules
.. ===========================================================================

======================================
Okabena-EC Echo Canceller: Interface
======================================

1 Ports
=======

Every input and output of ``echo_canceller`` has a register at its pin. All
``clk``-domain ports are sampled and driven on the rising edge of ``clk``. The
ports are listed by edge in the next table.

============== ===== ====== ==== =====================================================
Port           Dir   Width  Edge Description
============== ===== ====== ==== =====================================================
ref_valid      in    1      N    Reference or configuration word offered
ref_ready      out   1      N    Block accepts words and receive samples (section 2)
ref_type       in    1      N    0 reference sample, 1 configuration word
ref_channel    in    2      N    Channel of the word
ref_i          in    10     N    Reference I, or configuration bits 19:10
ref_q          in    10     N    Reference Q, or configuration bits 9:0
rx_valid       in    1      W    Receive sample present, no backpressure
rx_channel     in    2      W    Channel of the receive sample
rx_i, rx_q     in    14     W    Receive sample I and Q
out_valid      out   1      E    Output word present, no backpressure
out_tag        out   1      E    0 cancelled sample, 1 read-back answer
out_channel    out   2      E    Channel of the output word
out_i, out_q   out   16     E    Cancelled sample or answer, I and Q
clk            in    1      S    Core clock, 138.24 MHz
rst_n          in    1      S    Core reset, active low, asynchronous assertion
tck            in    1      S    TAP clock, up to 20 MHz
trst_n         in    1      S    TAP reset, active low
tms, tdi       in    1      S    TAP mode select and data in, sampled on the rising edge of tck
tdo, tdo_en    out   1      S    TAP data out and its enable, driven on the falling edge of tck
scan_en        in    1      S    Scan shift enable
test_mode      in    1      S    Test mode: reset synchronizer bypassed, clock gates open
scan_in        in    9      S    Scan chain inputs, chain 8 on tck
scan_out       out   9      S    Scan chain outputs
============== ===== ====== ==== =====================================================

2 Transfers
===========

A word on the north port is accepted on a rising edge at which ``ref_valid``
and ``ref_ready`` are both high. A receive sample is accepted on a rising edge
at which ``rx_valid`` and ``ref_ready`` are both high; ``rx_valid`` on an edge
with ``ref_ready`` low is ignored and gives no output. ``ref_ready`` is low
while ``rst_n`` is asserted and during BIST, and it rises on the third rising
edge of ``clk`` after the release of ``rst_n``, one edge after the core leaves
reset (specification, section 6). It is high at all other times, so references
and receive samples are never stalled by traffic. After ``rst_n`` rises, the
first transfer can therefore take place on the fourth rising edge.

A cancelled sample is output for every accepted receive sample. It is seen
with ``out_valid`` high and ``out_tag`` low on the fourth rising edge after the
edge that accepted the receive sample, with the receive sample's channel.
Samples of several channels accepted on consecutive edges leave on
consecutive edges in the same order. A read-back answer is output with
``out_tag`` high in a cycle that carries no cancelled sample. While
``out_valid`` is low, ``out_tag``, ``out_channel``, ``out_i`` and ``out_q``
hold the last word, and ``rst_n`` sets them to zero.

3 Configuration words
=====================

A configuration word is a north word with ``ref_type`` high. Its 20 bits are
``{ref_i, ref_q}``, and the operation code is in bits 19:16. The words are
listed in the next table. A word with any other code is accepted and has no
effect.

====== ============ =========================================================
Code   Name         Fields
====== ============ =========================================================
1      SET_LINEAR   bit 14 linear enable ``L``, bits 13:10 step code ``sL``
2      SET_RESIDUAL bit 14 residual enable ``R``, bits 13:10 step code ``sR``
3      READ         bits 8:0 index (taps 0 to 255, coefficients 256 to 287)
4      READ_STATUS  none
====== ============ =========================================================

Bits that no field uses are ignored. SET_LINEAR and SET_RESIDUAL write the
configuration register of the word's channel. The register is copied into the
reference queue with every reference of that channel, so a setting applies
from the next reference of the channel on the north stream (specification,
section 3.3). READ and READ_STATUS are requests (section 4).

4 Read-back answers
===================

Each request gives exactly one answer, with ``out_tag`` high and the
request's channel, unless it is discarded (below) or cleared by ``rst_n`` or a
BIST start (section 7). Answers leave in request order. The answer to READ
carries the I and Q parts of the tap or coefficient, with the value defined in
the specification, section 3.4. The answer to READ_STATUS carries the status
bits of the specification, section 3.5, in ``out_i[4:0]``, with the other bits
of ``out_i`` and all of ``out_q`` zero.

Up to four requests are outstanding. A request is outstanding from the edge
that accepts it until after the edge that loads its answer into the output
register, so a request accepted on that edge still counts the answer. A
request accepted while four are outstanding is discarded. It has no effect
other than setting ``readback_overflow``, so a discarded READ_STATUS clears
nothing. While the rules of section 6 are kept, every answer is loaded into the
output register within 2,048 cycles of the edge that accepted its request.

5 TAP registers
===============

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register, which
captures ``0001`` and resets to IDCODE. The instructions are given in the
next table. Every code not listed selects BYPASS.

====== ================ ============ ===========================================
Code   Instruction      Register     Length
====== ================ ============ ===========================================
0000   EXTEST           BYPASS       1 (no boundary-scan register)
0001   IDCODE           IDCODE       32, value 0x1EC00001
0010   SAMPLE/PRELOAD   BYPASS       1 (no boundary-scan register)
1000   MBIST            MBIST        16
1111   BYPASS           BYPASS       1
====== ================ ============ ===========================================

The IDCODE holds version 1, part number 0xEC00 and a manufacturer field of
zero, which the chip replaces with its own code. ``tdo_en`` is high in
Shift-IR and Shift-DR, and ``tdo`` is driven from the falling edge of ``tck``.
Outside those states ``tdo`` is low.

The MBIST register is captured in Capture-DR and acted on in Update-DR. Its
bits are listed in the next table.

====== ============ ======================================================
Bits   Capture      Update
====== ============ ======================================================
0      busy         1 starts a run, when no run is busy
1      done         1 with bit 0 injects a fail: every compare of the run
                    expects the inverted word
2      aborted      ignored
3      fail on A    ignored
4      fail on B    ignored
5      0            ignored
15:6   bank fails   ignored
====== ============ ======================================================

Bank fail bits are 6 to 9 for tap banks 0 to 3, 10 to 13 for history banks 0
to 3, 14 for the coefficient bank and 15 for the basis bank. ``done`` rises
when a run ends and stays high until the next start, which clears ``done``,
``aborted`` and the fail bits. ``busy`` clears and ``done`` rises within ten
``tck`` cycles after ``ref_ready`` rises at the end of a run, and a start made
while ``busy`` reads 1 is ignored. A run ended by a ``clk`` reset reports
``done`` and ``aborted`` high and is not started again. A start made while
``rst_n`` is asserted is not run, and reads as ``done`` and ``aborted`` after
the release. Such a run reads ``busy`` until its end has crossed to ``tck``, at
most ten ``tck`` and 20 ``clk`` cycles after the release of ``rst_n``. While
the end of any run crosses, ``aborted`` and the fail bits can show with
``busy``. A ``trst_n`` reset aborts a run and clears the register, which stays
clear when that run ends.

6 Rules and their violations
============================

The block meets its function while the three rules of the next table are
kept at its ports. The table also gives the outcome of each violation.

==== ================================================ ================================================
Rule Contract                                         Outcome of a violation
==== ================================================ ================================================
R1   ``x[m]`` is accepted no later than the edge      An underrun: the sample is cancelled with the
     that accepts ``d[m]``                            current estimate, nothing is committed, and
                                                      ``ref_underrun`` is set
R2   Two receive samples of one channel accepted      The values of that channel's cancelled samples
     since its last reset or BIST are at least 256    and READ answers are undefined until its next
     cycles apart                                     reset or BIST, but each still leaves as in
                                                      sections 2 and 4. ``estimate_late`` is set on
                                                      the edge that accepts a sample whose estimate
                                                      is incomplete. Other channels are not affected
                                                      and no port stalls
R3   At most two references of a channel are          The oldest queued reference is overwritten and
     queued after an edge                             ``ref_overflow`` is set
==== ================================================ ================================================

7 Ordering where requests meet
==============================

The outcome of every case in which two requests meet on one address or
resource is given in the next table.

================================== ========================================================
Case                               Outcome
================================== ========================================================
Reference and receive sample of    The reference enters the queue first, and the receive
one channel on one edge            sample takes the oldest entry
READ and a receive sample of its   The receive sample counts as before the request, so the
channel on one edge                answer includes its update
READ of a tap that a sweep is      The answer includes every update from samples accepted
updating                           on or before the request's edge and none after it
Answer and cancelled sample ready  The cancelled sample leaves first, the answer waits
in one cycle
Configuration word and references  North stream order: a setting applies from the next
of its channel                     reference of the channel, queued references keep theirs
Two READ requests                  Answers in request order, whatever their channels
READ_STATUS and a status event on  The event, or the synchronization of the channel by a
one edge                           receive sample on that edge, is set after the capture,
                                   so it shows in the next status answer
Receive samples of channels 0 to 3 All are served, outputs leave in the same order
on consecutive edges
``rst_n`` in traffic               Queues, estimates, requests, answers and status are
                                   cleared, configuration returns to reset values, the TAP
                                   and its MBIST status are kept, and a BIST run is aborted
``trst_n`` in traffic              The TAP resets and a BIST run is aborted. Functional
                                   traffic goes on unless a BIST run was aborted, in which
                                   case it restarts as after BIST
BIST start in traffic              ``ref_ready`` falls. A transfer accepted on the edge
                                   that drives ``ref_ready`` low has every status effect
                                   that one accepted an edge earlier has. Receive samples
                                   accepted up to that edge still give their cancelled
                                   samples, but their sweeps, the outstanding requests and
                                   the queued references are discarded, and the channels
                                   restart unsynchronized when the run ends. The last
                                   answer can be output on the edge that drives
                                   ``ref_ready`` low. Configuration and status are kept
================================== ========================================================
