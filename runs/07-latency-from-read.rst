Latency from the first macro read
=================================

The latency run used to measure each block from the acceptance of its last data beat and subtract a
fixed ingest-to-read time S (12 cycles in NR, 112 in LTE) before comparing with the 15-cycle rule. The
worst LTE figure less S came to -16 cycles, and -32 for the turbo blocks of 11 rows, so S was at least
16 cycles too large in LTE and the check allowed that much more than the rule. It never saw the read
that the rule counts from.

The register-file macro model now logs, for each lane and buffer set, the first read enable after the
set was written, stamped with the bench's cycle. Each macro finds its lane and set in its instance path
(``u_laneN``, ``g_macro[M]``), which the RTL and the lane and top netlists keep. The latency run counts
from the first read of the set that took the block's data to the transfer of the block's first word on
``m_axis``, both cycles included, and fails a block above 15 + c. A ``bind`` from the testbench into the
macros gave the same figures, but the sign-off's design check rejects it as reaching inside the design,
so the log sits in the model, which is the bench's in every simulation. The first gate simulation of the
output partition failed the latency run from three of its four start states, because random macro
accesses before the first reset left a set's phase at "written". The run now clears the log after the
reset.

==========  ====  ==  =====  ============================  ===============================
Block       Qm    c   Set    First read after last beat    Old: first word after last beat
                             / first word from read        / old limit S + 15 + c
==========  ====  ==  =====  ============================  ===============================
NR tag 0    8     3   0      9 / 12 (limit 18)             20 / 30
NR tag 1    8     6   1      9 / 15 (limit 21)             23 / 33
NR tag 2    2     0   0      9 / 9 (limit 15)              17 / 27
NR tag 3    4     1   1      9 / 10 (limit 16)             18 / 28
NR tag 4    6     1   0      9 / 10 (limit 16)             18 / 28
LTE tag 5   2     0   1      88 / 9 (limit 15)             96 / 127
LTE tag 6   4     0   0      88 / 9 (limit 15)             96 / 127
LTE tag 7   6     0   1      88 / 9 (limit 15)             96 / 127
LTE tag 8   8     0   0      88 / 9 (limit 15)             96 / 127
LTE tag 9   4     0   1      72 / 9 (limit 15)             80 / 127
LTE tag 10  2     0   0      72 / 9 (limit 15)             80 / 127
==========  ====  ==  =====  ============================  ===============================

Every block takes 9 + c cycles from its first read, in both modes and at every Qm, so the design meets
the rule with 6 cycles to spare. The figures changed with the measure:

==================================  ==================================  ======
Old figure                          New figure                          Value
==================================  ==================================  ======
``latency_nr_after_read_cycles``    ``latency_read_nr_cycles``          5 / 9
``latency_lte_after_read_cycles``   ``latency_read_lte_cycles``         -16 / 9
``latency_nr_cycles``               unchanged                           23
``latency_lte_cycles``              unchanged                           96
==================================  ==================================  ======

The check was seen to fail once with the limit lowered below the measured latency, in a bench built as
``tb/README.rst`` gives::

    obj_dir/ratematch_tb +test=latency +case=latency +read_to_port=8 +period_ns=1

which ends with ``BENCH FAIL 11 errors in latency on latency``, one for each block, and passes with
``+read_to_port=9``.

After the change, ``signoff run`` passed ``lock``, ``design``, ``bench`` and ``macros`` for the lane,
``lock``, ``design`` and ``bench`` for the top, and ``gatesim`` for the lane and for the output partition
(24 of 24 each, both netlists from four start states). On the lane's netlists the log placed all 32
macros and gave the same figures as on the RTL. The start-read conflicts c still come from the reference
model's count in the vectors, not from the log, and the latency case steers every block to lane 0, so
the other lanes' macros are placed but not measured.
