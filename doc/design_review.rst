.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

========================================
Okabena-EC Echo Canceller: Design Review
========================================

1 Scope
=======

The plan was reviewed against the requirements by working concrete cases
through it. Each fault below was shown with a failing case and is fixed in the
specification. The last column names the bench run (``+test=NAME``), the own
check or the flow run that covers it. A second review of the plan added the
cases of section 3, and a review of the changes made during closure those of
section 4.

2 First review
==============

The findings of the first review are listed in the next table.

===== ======== ============================================== ============================================== ==============================
ID    Severity Failing case                                   Fix                                            Covered by
===== ======== ============================================== ============================================== ==============================
DR-01 serious  Four channels on cycles 0 to 3: channel 3's    Every sweep computes one sample ahead, and a   workload
               sweep ends near cycle 272, after its next      newest-term product adds the tap-0 term
               sample at 259
DR-02 serious  Commit on port B made a sweep 66 to 67         The next sweep's commit runs during the         workload (cycles_per_sample)
               cycles, so the backlog grew without bound      running sweep
DR-03 serious  The oldest basis term and the update operand   17 basis words kept per channel, and the last  workload, readback
               of tap 255 were lost                           lane's evicted word updates tap 255
DR-04 serious  A setting's first sample depended on other     A setting travels with the next reference of   config
               channels' traffic                              its channel
DR-05 serious  One ready for all channels deadlocked when     References never stall, two-entry queues       violations
               one channel's receive stream stopped           with overwrite and status bits
DR-06 serious  A bulk clear after reset left a permanent      No bulk clear, reads masked by sample index    reset_core
               backlog                                        and enable state
DR-07 serious  Read-back answers came back out of order       Four-entry queue answered in request order,    readback
                                                              overflow status bit
DR-08 serious  Five lanes did not fit the outline             Six banks per column for five lanes            floorplan check
DR-09 serious  Lane bands were over-full next to SRAM pins    Lane bands of 260 um, residual band of 170 um  run 01 record
DR-10 serious  Outputs missed hold at the chip's neighbour    Port registers on late branches, 3.0 ns        constraints, clock tree
               clocked at 3.0 ns                              adjustment in the port delays
DR-11 minor    SRAM address hold missed by 0.31 ns            SRAM clocks 0.9 to 1.1 ns early                clock tree check, sign-off
DR-12 minor    TDO budget was 30 ns instead of 4.78 ns        Budget corrected for the falling edge          constraints
DR-13 minor    BIST on all 20 ports drew 82 mW                Port A then port B, straps sized per bank      bist, run 22 (BIST power,
                                                                                                             drop and current density)
DR-14 minor    A clk reset during BIST restarted BIST         The request is reported aborted, not rerun     bist
DR-15 minor    TAP flops were off the scan chains             A ninth chain on tck                           scan shift check
DR-16 minor    The lead rule asked for more than required     R1 allows x[m] on the edge of d[m]             reset_core, violations
===== ======== ============================================== ============================================== ==============================

DR-13 was closed by run 22, on its routed database before the ECO. Sign-off's
power check over the bist run's first full march gave 73.7 mW at the typical
corner, against 177.8 mW for the workload on the same database. An access
count of the march puts the banks about 22 mW above sign-off's figure, which
still leaves the BIST mode near half of the workload. At 1.25 times the BIST
power the drop is 6.00 mV on VDD, against 9.23 mV for the workload, and the
worst current density is 0.69 of the limit on the Metal1 rails, against 0.87,
so the workload binds the grid. On the release database (run 25) the same
measurement gave 74.8 mW against 178.9 mW, and 5.99 mV against 9.25 mV on
VDD at 1.25 times, with 0.64 against 0.93 of the density limit on Metal1.

3 Second review
===============

The cases of the second review are listed in the next table, with the rule
now in the specification.

===== ======== ============================================== ============================================== ==============================
ID    Severity Failing case                                   Fix                                            Covered by
===== ======== ============================================== ============================================== ==============================
SR-1  serious  A reference held across a reset paired every   At the first pairing after reset or BIST, all  reset_core, random_a
               later sample one period late                   but the newest queued reference is dropped
SR-2  serious  Four outstanding READs at the full rate        ``ref_ready`` never falls for read-back, a     readback
               lowered ``ref_ready`` and broke cancellation   fifth request is discarded with a status bit
SR-3  serious  One first-sweep flag could not serve two       The zero start follows each stage's own        enables
               separately enabled stages                      enable
SR-4  serious  The newest-term product could use the wrong    Newest terms are formed at ``d[m]`` from the   violations, config
               version of tap 0                               copy saved by sweep ``m-1``
SR-5  serious  Other channels' load decided whether a         A reference leaves its queue on the edge that  violations
               reference was overwritten                      accepts its receive sample
===== ======== ============================================== ============================================== ==============================

4 Review of the closure changes
===============================

The outline was fixed as numbers, the SRAM lead window derived again from
the SRAM paths' slack, the east output registers moved to their pins, the
power window narrowed to the peak case, and the pins placed in bit order
inside the die. The faults that their review showed are listed in the next
table. Checks that found no fault were the outline and bank slots on the
frozen core, the lead window's arithmetic, the 3.0 ns cap, east port setup
with the registers at the edge, the power window's ends and the pin grid.

===== ======== ============================================== ============================================== ==============================
ID    Severity Failing case                                   Fix                                            Covered by
===== ======== ============================================== ============================================== ==============================
CR-1  major    Grid margins taken from run 13's whole-run     Margins taken again from the first run with    sign-off power and ir, own IR
               average, which holds half-filled histories,    the peak window, and listed open until then    check, release run
               so 1.25 times it is under 1.25 times peak
CR-2  minor    Bank straps sized for 8.2 mW, while a tap      Basis corrected to 9.1 mW at 1.25 times the    own IR check
               bank draws 7.3 mW in the workload              workload; Metal5 share 0.33
CR-3  minor    Lane 3 tap bank's B_CLK loses its one delay    None in the tree, which has no stage left to   own clock check, sign-off hold
               stage and still leads by about 0.916 ns, under remove; a miss stands open with its figure
               the window's 0.92 ns
CR-4  minor    One port delay for both corners charges fast   Specification section 8 states it; setup at    sign-off output setup and hold
               output hold with the slow offset, so hold      the east outputs keeps about 1.3 ns
               repair adds delay cells at the east outputs
CR-5  minor    Integration notes, README and pending list     Updated from the release run                   release run
               still gave the 0.9 to 1.1 ns window and the
               old pin placement
CR-6  minor    README and specification named two freeze      One freeze point, the RTL of commit 04287a5    floorplan check
               points
CR-7  minor    The run that decided the register move had no  Run 14 recorded                                runs table
               record
===== ======== ============================================== ============================================== ==============================
