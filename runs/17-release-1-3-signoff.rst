====================================
Release 1.3: lane bench and sign-off
====================================

Release 1.3 keeps the RTL and the layouts of release 1.2 and gives the lane partition a testbench of its
own, so that the lane is judged at its ports. This record gives the bench's work up to the release and
the one ``make signoff`` of the release with its verdicts.

Why the lane needed a bench of its own
--------------------------------------

Until release 1.2 the lane was tested only where it stands, by the subsystem bench, so a lane mutant
counted as caught only when it reached the top's ports through the output partition. Mutant 4 of the
release 1.2 draw toggled bit 3 of ``emit_bits`` in cycles without a beat, which the interface forbids
but which the output partition never stores, and the draw stayed at 25 of 30 against 26.

The lane bench (``tb/lane/``, document Lane testbench) drives the lane's ports as the top and the output
partition do and checks every lane output in every cycle against a lane view of the reference model,
which ``model/gen_cases.py`` writes with the cases. Its first version caught mutant 4 but lost two that
the subsystem bench had caught, and drew 24 of 30:

* Survivor 11 (start word of NR pointer 6 in buffer set 0, bit 8 stuck at 0) needs a Qm 8 block whose
  pointer 6 starts at word 256 or later in set 0. The only such block in the lane vectors landed in set
  1. The new case ``nr_wide`` puts full NR buffers, each twice in a row, in both sets, with E up to
  196,616.
* Survivor 18 (the ingest credit hold during NR data instead of the header state) slows NR data behind
  a turbo block. The bench now checks a bound derived from the interface (section NR blocks behind a
  turbo block) for the lane's ports: from 12 cycles after a turbo block's last data word, every NR data
  word must find a credit. The RTL's worst is 10 cycles, and the mutant takes 12 to 16.

A reviewer who wrote none of the bench then listed ten ways a lane output could go wrong unseen
(``doc/design_review.rst``, RV6-1 to RV6-10), backing most with a broken lane that the bench passed.
Eight were closed in the bench, and each broken lane is now a ``[[fault]]`` of the lane's configuration
that the bench must fail. RV6-4 and RV6-7 stay open.

Random values between transfers first raised the lane's power to 86.21 mW, because the workload run
then toggled the 231 read-parameter bits in every cycle. The top holds those ports still, so the
workload run holds them too, and the lane's power is 84.35 mW against 84.42 mW from the subsystem
workload of release 1.2.

=========================================  ====================  ====================
Lane figure                                Release 1.2           Release 1.3
=========================================  ====================  ====================
Bench                                      subsystem, in place   the lane's own
Mutant draw, all / control                 25 of 30 / 16 of 20   26 of 30 / 16 of 20
Survivors of the draw                      2, 4, 7, 20, 31       2, 7, 20, 31
Line / branch coverage                     top's bench only      98.5% / 97.4%
Power, workload run                        84.42 mW              84.35 mW
Static drop, VDD / VSS (1% share)          0.75% (VDD)           0.75% / 0.57%
Deliberate faults that the bench fails     none listed           8 of 8
=========================================  ====================  ====================

The four survivors are release 1.2's, each proved unobservable under the legal ranges or under stated
rules (``tests/formal``), and each still counts against the bar of 26.

Release run
-----------

One ``make signoff RECORD=--record`` ran from a clean clone of commit ``9c3d098`` with an empty build
folder (104 minutes on 15 cores; a CI run shared the machine for its first 17 minutes). It rebuilt every
level to GDS and the B stepping, ran the sign-off command on the six configurations and the own checks
of both steppings, and wrote ``runs/signoff.csv``. The layouts came out the same as in release 1.2, to
the picosecond of every slack, and the pictures drawn from them (``make pictures-copy``) are byte for
byte those of release 1.2. The hand-off views were then rebuilt from the same build folder
(``make handoff``).

=====================  ========  =========================================================================
Configuration          Verdict   Open items
=====================  ========  =========================================================================
ratematch_lane         PASS
ratematch_output       PASS
ratematch_top          OPEN      ``ir`` (a ``tool:`` row)
ratematch_lane_b       PASS
ratematch_output_b     PASS
ratematch_top_b        OPEN      ``ir`` (a ``tool:`` row)
=====================  ========  =========================================================================

Every other check passed at every level, DRC, LVS, the top's ``levels`` and the lane's eight faults
included. The lane's draw caught 26 of 30 at both steppings, and its bench passed at gate level on the
synthesized and final netlists from three random starts and all ones (24 of 24). The top's draw stayed at
26 of 30 and the output partition's at 27 of 30 with the new stall case.

The ``tool:`` drop rows were tried again with sign-off 1.6d. With each partition's current at its
centre the top read 5.74% VDD (at ``u_lane3``) and 5.16% VSS (at ``u_lane2``), the same fault of the
command, with the lane's power now from its own run. The project's own drop check, which spreads each
partition's current over its straps, is in the own checks below. A partial run of the top without the
partitions' reports, made earlier in the same session to look at the command again, read 0.23%, because
it then counted the partitions at 0 mW; it judged nothing and is not a result.

Excerpts of the verdict lines::

    SIGNOFF PASS ratematch_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ratematch_output: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ratematch_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ratematch_lane_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ratematch_output_b: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ratematch_top_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
        fail drop/VDD: 5.7449 % (at most 2), 40.2 mV at u_lane3 (324.648, 176.4) [open: tool: ...]
        fail drop/VSS: 5.1613 % (at most 2), 36.1 mV at u_lane2 (324.648, 55.2) [open: tool: ...]

From the lane's report, each item cut short::

    PASS  mutants      all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
                       control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)
    PASS  coverage     lines: 98.532 % (at least 90), 1141 of 1158; branches: 97.368 %, 592 of 608
    PASS  power        total: 84.35 mW on the run +test=workload +case=workload, mode func, corner TT
    PASS  ir           drop/VDD: 0.74543 % (at most 1); drop/VSS: 0.57371 % (at most 1)
    PASS  faults       lane_emit_bits_hold: caught by bench:run/test=workload,case=workload: BENCH FAIL
                       cycle 67: emit_bits 8 and emit_tag 0 changed without a beat

The own checks, every one passing, with the same figures as release 1.2 because the layouts are the
same:

===========================================================  ============================================
Own check                                                    Result
===========================================================  ============================================
Flat timing, clock trees, cell mix (A)                       pass (flat +9.2 / +13.1 ps, insertion 539.0 ps)
Outline and starting utilization                             pass (lane 51.9%, output 57.8%, channels 11.664 um)
ECO comparison and B flat timing, clock trees, cell mix      pass (B flat +17.2 / +6.7 ps, at most 0.01% added)
Top drop, partitions spread (A and B)                        pass (0.85% VDD, 0.81% VSS against 2%)
Scan shift (A and B)                                         pass (33 checks each, 21 chains at the top)
Reset X check                                                pass (22)
Lint                                                         pass
``make rate-short-prefix``, ``make rate-prefix-mid``         pass (0 of 190, 0 of 485 over)
``make rate-short-turbo``                                    pass (0 of 652 over, worst latency 9 cycles)
===========================================================  ============================================

``make signoff`` ended with status 0. The hand-off views of both steppings were rebuilt from the same
build folder (``make handoff``, 27 files a stepping, with their manifests). CI's test command ran on a
clean clone of ``dd2387a`` (the release commit with CI's installation of pytest mended) with an empty
home folder and passed in 998 s, alongside the release run, and again on the clone of ``4d3faf3``, the
commit of this record's figures in the README, in 903 s.

What was not done: no four-state run of the lane bench (RV6-7), no bound on the idle cycles at a change
between a packed block and another kind (RV6-4), and the subsystem bench was not run with the
reviewer's broken lanes.

.. image:: pictures/ratematch_top_small.png
