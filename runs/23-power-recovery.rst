================================
Release 1.6: lane power recovery
================================

Release 1.6 lowers the lane's power on the sign-off workload from 84.75 mW towards the specification's
60 mW, and the subsystem's from 345.85 mW towards 250 mW, with the function, the ports and the registers
of release 1.5. This record starts with the breakdown of release 1.5's lane, made before any RTL
change, and the saving that it predicts.

Release 1.5 lane
----------------

``make -f scripts/checks.mk power-breakdown`` read release 1.5's sign-off run of the lane (the release
run of commit ``6e7e834``, runs 96 to 102) and its layout netlist. The workload window runs from 504 to
7833 ns, 7,329 cycles at 1.0 GHz, at the typical corner in the functional mode. The groups and kinds are
the sign-off command's. The classes and units come from the command's table of instances, and every
cell that synthesis or the layout left without a hierarchical name is counted with the unit of the
nearest register that it feeds::

    Groups (the sign-off command's)
      clock              4.19 mW    4.9%
      sequential         3.10 mW    3.7%
      combinational      1.34 mW    1.6%
      macro             76.12 mW   89.8%
    Kinds
      internal          48.43 mW   57.1%
      switching          3.25 mW    3.8%
      leakage            1.07 mW    1.3%
      macros' own       32.00 mW   37.8%  (8 macros at 4.0 mW, beside the table)

.. list-table:: Release 1.5 lane by class of cell and by unit
   :header-rows: 1
   :widths: 30 12 14 30 14

   * - Class
     - Cells
     - mW
     - Unit
     - mW
   * - Macros (clock pins 43.04, own 32.00)
     - 8
     - 76.12
     - ``u_buffer`` (the macros)
     - 76.13
   * - Clock tree
     - 797
     - 3.28
     - Clock tree, clock gates and macro clock buffers
     - 4.19
   * - Registers
     - 9,769
     - 3.10
     - ``u_selector``
     - 3.41
   * - Logic
     - 30,372
     - 0.72
     - ``u_writer``
     - 0.43
   * - Clock gates
     - 307
     - 0.62
     - ``u_control``
     - 0.24
   * - Repair buffers
     - 15,478
     - 0.53
     - ``u_ingest``
     - 0.19
   * - Macro clock buffers
     - 16
     - 0.30
     - ``u_interleaver``
     - 0.09
   * - Hold buffers
     - 3,832
     - 0.07
     - ``u_gearbox``, ``u_sequencer``, ``u_reset_tree``
     - 0.07

The macros' clock pins alone draw 43.04 mW, half the lane. The macro's Liberty charges 1.345 pJ on each
rising and each falling edge of ``rclk`` and of ``wclk`` and nothing on its other pins, so each macro's
two pins draw 5.38 mW at 1.0 GHz whatever it does. The activity of the same run gives each macro's read
and write cycles (the share of the window in which ``ren_in`` or ``wen_in`` is high, times 7,329)::

    macro                                  reads  writes   rclk mW   wclk mW  gated mW  saves mW
    u_buffer.g_macro[0].u_sram.u_macro       166     187     2.690     2.690     0.130     5.250
    u_buffer.g_macro[1].u_sram.u_macro       176     187     2.690     2.690     0.133     5.247
    u_buffer.g_macro[2].u_sram.u_macro       156     176     2.690     2.690     0.122     5.258
    u_buffer.g_macro[3].u_sram.u_macro       168     176     2.690     2.690     0.126     5.254
    u_buffer.g_macro[4].u_sram.u_macro       160     187     2.690     2.690     0.127     5.253
    u_buffer.g_macro[5].u_sram.u_macro       160     187     2.690     2.690     0.127     5.253
    u_buffer.g_macro[6].u_sram.u_macro       159     176     2.690     2.690     0.123     5.257
    u_buffer.g_macro[7].u_sram.u_macro       161     176     2.690     2.690     0.124     5.256
    all                                                               43.040     1.012    42.028

Each macro is read in about 2.2% of the cycles and written in about 2.5%. A macro whose clocks pass only
in the cycles of its own enables takes one rising and one falling edge for each access, so its two pins
would draw 0.12 to 0.13 mW, and the eight 1.01 mW in place of 43.04 mW. The prediction for the gated
lane is therefore 84.75 - 43.04 + 1.01 = 42.7 mW, before the gates' own power and without the 0.30 mW of
the 16 buffers that drive the macro clock pins today, which the gates replace. The 32 mW that the limits
add for the macros stay. At four such lanes, the output partition's 3.23 mW and the top's own 3.6 mW,
the subsystem would draw about 178 mW.

The reads cannot be cut much further. The read arbiter reads a macro only for a pointer cache that asks
for a word or for a packed block's direct read, and at about 160 reads in 7,329 cycles the read pins
would draw 0.06 mW a macro. No other class is large enough to matter against the 60 mW: the clock tree
and its gates draw 4.19 mW, the registers 3.10 mW and the rest under 1.5 mW together.

Gated macro clocks
------------------

Before the RTL was written, a reviewer who had no part in the plan read it beside the requirements and
the specification and worked its cases (findings RV9-1 to RV9-7 of the design review). The SRAM
wrapper now gates ``rclk`` on ``rd_en`` and ``wclk`` on ``wr_en`` through the clock-gate wrapper, with
``scan_en`` as the test enable (specification, section Register-file clock gates). The tree builder
holds each of the 16 gates off the tree, sizes it to ``ICGx8DC_ASAP7_75t_L``, moves it beside its macro
pin and feeds it from the tree net that clocks the pin nearest the registers' median, in the place of
the ``BUFx12f`` that drove the pin alone in release 1.5. The first build's tree builder put the pins
between 221.3 and 288.5 ps against a median of 261.1 ps.

The RTL change (commit ``871bfda``) answers the specification's new power goal and the breakdown above,
which its commit message does not name, as section RTL freeze of the specification asks.
``make lane-final THREADS=8`` laid the lane out on commit ``e12fae2``, and ``signoff run ... --only
power,slack,electrical,clocks`` judged it (runs 103 and 104 in the run table). The macro pins drew
exactly the predicted 1.012 mW::

    macro                                  reads  writes   rclk mW   wclk mW  gated mW
    u_buffer.g_macro[0].u_sram.u_macro       166     187     0.061     0.069     0.130
    u_buffer.g_macro[1].u_sram.u_macro       176     187     0.065     0.069     0.133
    ...
    all                                                                1.012     1.012

The lane came to 41.63 mW against the 42.4 mW predicted (84.75 - 43.04 + 1.01 - 0.30). Its clock tree
was smaller than release 1.5's (423 cells and 2.50 mW against 797 and 3.28 mW), which the prediction had
left unchanged. Sign-off setup was +50.3 ps and hold +12.3 ps. Two figures had grown, though: hold
buffers took 4.02% of the cell area (3.43% in release 1.5) and the worst data slew was 115.5 ps, within
the A limit of 120 ps by only 4.5 ps.

.. figure:: pictures/ratematch_lane_gates.png

   The routed lane of release 1.6's release build with its 16 macro clock gates and their nets to the
   macro pins marked (generated by ``make pictures-gates``): each gate stands at the edge of its macro,
   beside the pin that it drives alone.

Lane clock tree
---------------

Release 1.5 gave the lane's tree a buffer at least every 50 um (``CTS_BUFFER_DISTANCE``), after the
spares had moved its root above the macros and a routed level had reached 96 ps. The trace of release
1.5 (``runs/traces/clock_path.txt``) shows what the bound cost: the root landed 24 um north of release
1.4's and drove a single buffer back down, so every lane path took one more level and 15 ps more inside
the partition. The first gated build's tree still had eight levels. Without the bound the tree builder
made six, at 220.6 to 234.3 ps against 239.9 to 256.6 ps, with the worst clock slew 70.9 ps (the flow's
figure) against the 80 ps limit. The tree holds more, smaller buffers (641 cells), which cost 0.88 mW,
and it saves more than that elsewhere:

.. list-table:: Lane builds, sign-off figures (typical corner for power, slow for setup and slew, fast for hold)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - Release 1.5
     - Gated, 50 um bound
     - Gated, no bound
     - Change from 1.5
   * - Power
     - 84.75 mW
     - 41.63 mW
     - 42.51 mW
     - -42.24 mW
   * - Macro clock pins
     - 43.04 mW
     - 1.01 mW
     - 1.01 mW
     - -42.03 mW
   * - Clock tree cells and their power
     - 797, 3.28 mW
     - 423, 2.50 mW
     - 641, 3.42 mW
     - +0.14 mW
   * - Setup, slow corner
     - +54.5 ps
     - +50.3 ps
     - +45.8 ps
     - -8.7 ps
   * - Hold, fast corner
     - +12.6 ps
     - +12.3 ps
     - +12.6 ps
     - 0.0 ps
   * - Worst data slew
     - 104.1 ps
     - 115.5 ps
     - 99.3 ps
     - -4.8 ps
   * - Hold buffers (count, share of cell area)
     - 3,832, 3.43%
     - 4,339, 4.02%
     - 2,667, 2.45%
     - -1,165
   * - Cells
     - 61,678
     - 61,584
     - 59,570
     - -2,108
   * - Flat insertion and skew with this lane
     - 581.0, 78.4 ps
     - 550.0, 76.8 ps
     - 520.1, 57.7 ps
     - -60.9 ps

The release keeps the lane without the bound (commit ``8b2ca64`` onwards). Its power is 0.88 mW above
the first build's, and it buys back 1,672 hold buffers, 16 ps of data slew and 30 ps of flat insertion.

Power and timing of the chosen lane
-----------------------------------

``make -f scripts/checks.mk power-breakdown POWER_RUN=... POWER_FLAGS=--gated`` on the chosen lane's
run::

    Groups (the sign-off command's)
      clock              4.01 mW    9.4%
      sequential         3.10 mW    7.3%
      combinational      1.31 mW    3.1%
      macro             34.10 mW   80.2%
    Units (cells without a name take the unit of the nearest register that they feed)
      u_buffer              52   34.098 mW   80.2%
      (clock tree)         964    4.007 mW    9.4%
      u_selector         45151    3.410 mW    8.0%
      u_writer            7917    0.412 mW    1.0%
      u_control           1371    0.243 mW    0.6%

The 32 mW that the limits add for the macros are now three quarters of the lane. What the gating cost in
timing comes from ``make -f scripts/checks.mk macro-paths`` on the three runs. The read data's worst
path still runs from macro 5 through the packed reader to ``emit_data``, and the macro pins' aim moves
it by a few picoseconds either way::

    release 1.5   SS  setup, macro rdata_out to emit_data            +54.5 ps
                  SS  setup, macro rdata_out to pointer caches      +166.1 ps
                  FF  hold, into macro raddr_in                      +15.6 ps
    gated, bound  SS  setup, macro rdata_out to emit_data            +62.6 ps
                  SS  setup, macro rdata_out to pointer caches      +150.4 ps
                  FF  hold, into macro raddr_in                      +17.0 ps
    gated         SS  setup, macro rdata_out to emit_data            +45.8 ps
                  SS  setup, macro rdata_out to pointer caches      +200.8 ps
                  FF  hold, into macro raddr_in                      +16.7 ps

No other recovery was made. The registers (3.10 mW), the logic and repair buffers (1.26 mW) and the hold
buffers (0.04 mW) are small beside the 60 mW, and the reads are already those that the function needs.

Flat clock insertion
--------------------

``make -f scripts/checks.mk clock-path`` traced the latest register's clock path on release 1.4
(rebuilt from commit ``eb81444``, 550.1 ps as in its release run), release 1.5 (581.0 ps) and this
build (``runs/traces/clock_path.txt`` and ``runs/traces/clock_path_r16.txt``). In release 1.5 the whole
rise lay in the top's own tree. The tap of the top's own registers took three delay buffers against one,
because the lanes' medians had risen by 16 to 18 ps with the lane tree's extra level, and the top's own
tree, built from larger buffers, was faster before the balance. The latest register was then the
parameter unit's ``result_field[117]``, whose clock gate stood in the channel 160 um east of it and
reached it through five levels after the gate.

The fix is the lane's tree above. With six levels the lanes' medians fall to 476 ps, the balance's aim
falls with them, and the own tap takes one delay buffer as in release 1.4. The latest register is
``u_queue.g_entry[1].stored_field[105]`` at 520.1 ps, 74.9 ps inside the 595 ps limit, and the flat skew
is 57.7 ps (``make -f scripts/checks.mk clock-tree`` on this build).

A second change was tried and taken back. Moving each of the top's clock gates to the median place of
its registers before the tree made the result gate's tree worse, because its registers lie at both ends
of the channel (108 of them at x = 220 to 340 um and 12 in the west strip). That build read 562.9 ps and
a skew of 98.8 ps.

Lane traces
-----------

``make -f scripts/checks.mk data-slew`` and ``hold-groups`` traced the lane's worst data slew and its hold
buffers on releases 1.4, 1.5 and this build (``runs/traces/``).

- Release 1.5's 104.1 ps was at ``hold28794/A``. Its driver, ``rebuffer2678`` (BUFx3), is a repair
  buffer, and its net runs 80 um for loads 34.7 um apart, with a detour of 22 um north over M2 to M6, on
  the way from ``u_writer.turbo_mask[210]`` to the write masks of macros 3 and 7. This build's worst,
  99.3 ps in sign-off's extraction, is at ``_66800_/A1``, the far load of an INVx5 repair inverter whose
  net of fanout 3 spans 25.8 by 29.7 um and carries 20.7 fF.
- Release 1.5's hold buffers grew from release 1.4's 3.11% to 3.43% on the scan hops between pointer
  cache registers (+104) and on the writer's paths into the macros' write pins (+185), where the rebuilt
  tree clocked the writer 17 ps and macro 7's write pin 20 ps later in one pair traced. This build's
  2.45% has 405 fewer buffers on the cache hops and about 690 fewer on the writer's paths into the
  macros, with the six-level tree.

What was not checked
--------------------

The runs above are ``--only`` runs of four checks on the lane. The whole lane, the top's figures with
this lane and the other steppings are in the release record (run record Release 1.6: sign-off of three
steppings). The top's gate move was judged at the flow's clock-tree check alone.
