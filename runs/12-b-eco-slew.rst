Data slew of the B ECO against sign-off's extraction
====================================================

Release 1.1's B top failed sign-off's electrical check on one data pin, ``rebuffer8712/A``, at
90.77 ps against the B stepping's 90 ps in both modes. The ECO had stopped once its own extraction put
every data pin under 87.5 ps (the limit less half its 5 ps margin), and there it read this pin at
80.6 ps. The pin is the load of ``net174``, which runs 41 um from the output partition's mapper pin
``m_axis_tdata[36]`` down the partition's east edge to the first row below it.

Cause
-----

Every data pin of the three B levels was timed twice by the project's layout tool with the same layout,
B constraints and slow-corner libraries, once on the ECO's SPEF and once on sign-off's SPEF from the
release's run folder (``make lane-eco-slew-compare`` and likewise, with ``SIGNOFF_SPEF`` naming that
SPEF). The case analysis on the inputs was lifted, as in the ECO. Both modes gave the same figures. A
pin counts as near the limit where either SPEF puts it over 75 ps.

===============  ==========  =====================  ============  ================================  ====================================
B level          Data pins   Sign-off less ECO,     Worst         Pins within 15 ps of the limit    Largest difference
                             mean (deviation)       difference    (worst difference)
===============  ==========  =====================  ============  ================================  ====================================
Lane             197,089     -0.95 ps (0.74)        +3.84 ps      634 (+2.34 ps)                    ``u_writer.ldpc_word_data[17]/SI``
Output           45,250      -0.91 ps (0.66)        +2.56 ps      33 (-0.73 ps)                     ``_11762_/B``, 45.0 to 47.6 ps
Top              65,559      -1.23 ps (1.21)        +10.04 ps     45 (+10.04 ps)                    ``rebuffer8712/A``, 80.6 to 90.7 ps
===============  ==========  =====================  ============  ================================  ====================================

The top's next largest differences are also on nets that the output partition's mapper pins drive
(``net185`` +8.1 ps, ``net214`` +6.6 ps).

The difference comes from the extractor itself. Both extractions use the platform's one set of rules,
and the ECO's session already had sign-off's via resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5,
8.2 on V6 and V7). Run again on the release's B top with sign-off's via resistances and process-corner
setting, the ECO's extractor gave the ECO's parasitics on 20,502 of the 20,505 nets. OpenROAD's
``extract_parasitics``, run with sign-off's commands on the ECO's DEF, wrote sign-off's SPEF exactly,
apart from its date line. The ECO's extractor put more capacitance to ground and less into coupling:

==================================  ==============  ==============  ==============
Release 1.1 B SPEF, ECO/sign-off    Lane            Output          Top
==================================  ==============  ==============  ==============
Total net capacitance               +8.6%           +11.9%          +7.6%
Coupling capacitance                -43%            -63%            -26%
Net resistance                      -1.8%           -2.0%           -1.5%
``net174``                                                          8.93 / 9.94 fF
==================================  ==============  ==============  ==============

So the ECO reads most pins about 1 ps higher than sign-off, and long nets that run beside others lower,
by up to 10 ps. The slew computation adds little. On sign-off's SPEF the project's timer read
``rebuffer8712/A`` at 90.68 ps and OpenROAD's timer, which sign-off runs, at 90.77 ps. Over every pin of
the rerun below, OpenROAD's timer read at most 0.37 ps (lane), 0.21 ps (output) and 0.38 ps (top) more
slew than the project's.

Fix
---

The ECO now extracts as sign-off does, because the difference is the extractor's and no setting of
the ECO's own extractor removes it. ``eco/extract.tcl`` holds sign-off's steps in OpenROAD's commands:
the LEFs and the DEF that the ECO writes, the cut layers' resistances (``CUT_RESISTANCE`` in
``eco/stages.mk``), the rules' first corner and ``extract_parasitics`` with the platform's rules. The ECO
runs it in a session of its own for the A layout it starts from, after each round and for the final
SPEF, and reads the result at both corners. The stop stays at 87.5 ps, since the 2.5 ps left over the
timers' 0.4 ps difference is enough.

That alone would not clear ``net174``. The top's ECO holds every net that a partition pin drives,
because no row lies beside those pins and a repeater lands as far away as the first load. Its slew is
set by the output partition's port buffer (``BUFx2_ASAP7_75t_R``) and the top's wire. The output
partition's ECO now loads its ``m_axis_*`` ports with 11 fF (``ECO_PORT_LOAD``), the 9.9 fF of sign-off's
longest mapper net at the top and the repeater's input pin, in the ECO's session only. Its repair gave
86 of the port buffers the low threshold, in place. The top's ECO then added one repeater after
``load_slew9535`` and gave that buffer the low threshold.

Results
-------

The rerun started from release 1.1's A databases. ``make output-eco``, ``make lane-eco`` and
``make top-eco`` (``THREADS=3``) each ended after one round. Sign-off ran ``--only electrical,slack`` on
each B level (run folders ``build/so_lane_b``, ``build/so_output_b`` and ``build/so_top_b``). The ECO's
final SPEF of every level is then the same as sign-off's apart from the date line, and the pin
comparison gives a difference of zero.

============================================  ==================  ==================  ==================
Sign-off, B stepping                          Lane                Output              Top
============================================  ==================  ==================  ==================
Worst data slew, slow, release 1.1            83.06 ps            79.47 ps            90.77 ps (fail)
Worst data slew, slow, rerun                  85.22 ps            79.47 ps            81.27 ps
Setup WNS, slow, release 1.1 / rerun          +38.96 / +38.96 ps  +118.0 / +118.1 ps  +27.00 / +27.34 ps
Hold WNS, fast, release 1.1 / rerun           +7.47 / +7.48 ps    +7.45 / +8.00 ps    +10.38 / +10.38 ps
Added, moved (release 1.1)                    87, 0               0, 0                1, 0
Added, moved (rerun)                          65, 0               0, 0                1, 0
Resized, re-Vt'd (rerun)                      24, 30              0, 86               0, 1
Added and moved, share of instances           0.13% of 50,897     0% of 11,385        0.01% of 19,946
Hold-buffer share of cell area                3.24%               2.46%               3.06%
============================================  ==================  ==================  ==================

Every added cell is a slew repeater, so the hold-buffer shares are the A layouts'. Setup is the worst of
both modes and hold is at the fast corner with 10 ps of uncertainty. The counts are from ``make
eco-compare`` and the shares from ``make eco-cell-mix``, on the rerun. The lane's worst pin is
``rebuffer12012/A``, and the top's is ``load_slew12127/A`` (driven by ``load_slew9538``).
The lane now needs fewer repeaters, because sign-off's extraction reads most of its pins lower than the
old one did.

The first sign-off run of the top failed ``electrical`` only on the two rows of ``signoff/pending`` that
listed this miss (``nothing fails under the pending row``). The rows were removed, and a run with
``--only electrical`` then passed with the same worst pin.

Other checks of the rerun
-------------------------

=====================================================  ==================================================
Check on the rerun's B layouts                         Result
=====================================================  ==================================================
Sign-off ``frozen``, ``routing`` (``--only``)          pass at every level; ``antenna`` not applicable
``make eco-equivalence``                               equivalent at every level (exit 0)
``make eco-flat-timing``, B hierarchy                  pass: setup +32.8 ps (slow, ``func``), hold
                                                       +2.3 ps (fast), against +26.6 and +4.3 ps
``make eco-clock-tree``                                pass (96 items), insertion 558.3 ps, skew 59.9 ps
``make eco-compare``, ``make eco-cell-mix``            pass (figures above)
=====================================================  ==================================================

The worst flat hold path runs from ``m_axis_tready`` into ``u_output/u_port.m_axis_tvalid``, as in
release 1.1, and lost 2 ps. The output partition's SPEF in that session is now sign-off's extraction, and
172 of its nets were routed again, and the two causes were not separated.

Not run
-------

No ``make signoff`` followed the rerun, so the B levels have no whole sign-off run, and sign-off's
``equiv``, ``drc``, ``lvs``, ``ir``, ``clocks``, ``sdc``, ``levels`` and ``record`` and the remaining
checks were not run on these layouts. The output partition's ECO times its mapper ports with 11 fF, but
its B constraints keep the A stepping's 5 fF, so sign-off of that level does not check the ports at the
top's load, and only the top's run does. The lanes' pins at the top read at most 75.7 ps in sign-off's
extraction of release 1.1, and their ECO adds no port load. The timers' difference was measured on the
rerun's SPEFs, and the ECO's margin over it holds only while both timers stay at their present versions.
