===============================
Release 1.6: lane power recovery
===============================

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
