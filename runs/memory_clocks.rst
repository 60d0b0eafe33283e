Memory clocks behind their gates
================================

Revision 1.2 clocks every SRAM macro through a gate of its own
(``u_macro_gate`` in each SRAM wrapper), enabled for a read, a write or reset.
The clock-tree stage of release 1.1 took every macro ``clk`` pin off the tree
before the tree was built and fed it through a buffer of its own from the
nearest free leaf afterwards. On the gated RTL that step would have left the 14
gates driving nothing, kept the SRAM clock pins running in every cycle and made
the netlist differ from the RTL at the macro clocks. Leaving the step out
instead puts the macros on a tree of their own, clocked well before the flops.

Fix
---

The clock-tree stage (``flow/cts.tcl`` with ``flow/memory_clocks.tcl``) now
does the following:

1. For each macro it walks up from the ``clk`` pin through buffers to the first
   other cell. That cell must be a clock gate, and the gate must drive nothing
   but this pin through buffers. The stage stops with an error otherwise, and
   the last stage checks this again on the final layout.
2. Each macro gate is taken off the clock and placed beside its macro's clock
   pin, outside the halo. Every other gate is placed at the centre of its sinks.
3. The tree is built as before.
4. A buffer (``$clock_memory_buffer``, BUFx4) is inserted at the macro pin,
   since the ICGx1 is too weak for the 25 fF pin. The gate is then joined to the leaf net nearest to it and, one level at
   a time, to the nets up that leaf's branch, and it stays on the net that
   brings the macro clock nearest the registers' mean arrival at SS.
5. Timing is repaired as before, and the memory clocks are reported with the
   enable slack of each gate.

Gate and buffer add about 80 ps, so the leaf net itself clocks a macro far too
late. The trials of the clock-tree stage of the final run read, for one macro:

::

    u_refill.u_quarter_ref0.u_macro on clknet_leaf_83_clk (0 up from the leaf): +84.4 ps from the mean
    u_refill.u_quarter_ref0.u_macro on clknet_3_2__f_clk (1 up from the leaf): +63.5 ps from the mean
    u_refill.u_quarter_ref0.u_macro on clknet_leaf_7_clk (2 up from the leaf): +15.0 ps from the mean
    u_refill.u_quarter_ref0.u_macro on clknet_leaf_0_clk (3 up from the leaf): -18.1 ps from the mean

Eight gates ended on the net two levels up from their leaf and six on the net
three levels up. A level of the tree is 20 to 50 ps, so the choice of net alone
cannot set the macro clocks closer than that.

The check of step 1 was seen to fail on a bad input. ``make
memory-clocks-negative`` runs it on the placed design with window bank 1 of
reference 0 moved onto the gate of bank 0 and the quarter memory of reference
0 moved onto the free clock, and requires it to fail on both:

::

    memory clock: u_refill.u_quarter_ref0.u_macro: clock net clk is driven by no cell
    memory clock: u_refill.u_window_ref0_bank0.u_macro: gate u_refill.u_window_ref0_bank0.u_macro_gate.u_cell also clocks other pins (1), first u_refill.u_window_ref0_bank1.u_macro/clk
    memory clock: u_refill.u_window_ref0_bank1.u_macro: gate u_refill.u_window_ref0_bank0.u_macro_gate.u_cell also clocks other pins (1), first u_refill.u_window_ref0_bank0.u_macro/clk

It then stops with ``memory clocks: 3 of 14 memories are not clocked through a
gate of their own``.

Runs
----

The final run is commit 881dfdc on the RTL of revision 1.2 with 103 gates
(that of commit 2b73461), in a build folder of its own:

::

    make gds NUM_THREADS=4
    signoff run signoff/colobus_me.toml --only timing,power -j 4 --out build/signoff-flow
    make stall-paths NUM_THREADS=4
    make stall-paths-negative NUM_THREADS=4
    make memory-clocks-negative NUM_THREADS=4
    make clock-figures NUM_THREADS=4 CLOCK_RUN=<build folder of this run>
    make clock-figures NUM_THREADS=4 CLOCK_RUN=<build folder of the release 1.1 sign-off run>
    make equiv SYNTH=<build folder>/synth EQUIV_NETLIST=<build folder>/flow/7_eco.v EQUIV_DIR=build/equiv-b

The three checks ran as the commands of their targets on that layout, and
``make clock-figures`` at the commit that adds it. The runs were made before
these commits were rebased onto commit 85f42f0, which changes no RTL,
constraint or flow file, and the commits are named as they stand after it.
Later commits change no flow file against commit 881dfdc.
``runs/stall_paths.rpt`` is the report of this run. The equivalence run proved
the final netlist, with every macro clocked through its gate and buffer, equal
to the RTL with ``scan_en`` at 0 (exit 0).

Results
-------

Release 1.1 is the sign-off run of commit eff670e. The slacks, skews, slew
and power are the sign-off command's. The clock network (buffers, gates and
routed wire from the clock port to every register and macro pin) and the macro
clock arrivals at SS, on the final layout with its extracted wires, come from
``make clock-figures`` on both build folders, and the gate enables from the
memory clock report of the last stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Revision 1.2, commit 881dfdc
   * - Setup slack at SS (func)
     - +25.9 ps
     - +38.6 ps
   * - Hold slack at FF (func and shift)
     - +6.0 ps
     - +2.1 ps (``scan_in[13]`` to the head of chain 13)
   * - Port-register skew at SS (limit 33.65 ps)
     - 11.8 ps
     - 21.4 ps (``u_rq_buffer.out_data[43]``)
   * - Clock skew (sign-off figure)
     - 23.9 ps
     - 51.1 ps
   * - Clock slew at TT (limit 60 ps)
     - 32.3 ps
     - 25.6 ps
   * - ``power_mw`` (target 125 mW)
     - 171.2 mW
     - 111.1 mW
   * - Standard cells, ``power_mw - macro_power_mw`` (target 45.0 mW)
     - 54.75 mW
     - 40.78 mW
   * - ``macro_power_mw``
     - 116.5 mW
     - 70.3 mW
   * - ``clock_power_mw``
     - 12.37 mW
     - 9.32 mW
   * - Sequential, combinational, leakage
     - 31.20, 11.18, 2.87 mW
     - 21.36, 10.11, 2.97 mW
   * - Clock buffers, clock gates
     - 1,275, 49
     - 1,681, 103
   * - Routed clock wire
     - 50,724 um
     - 53,870 um
   * - Macro clock arrival against the registers' mean at SS
     - +20.0 to +35.5 ps
     - -22.0 to +23.2 ps
   * - Macro clock slew at SS
     - 54.9 to 58.0 ps
     - 54.8 to 56.4 ps
   * - Enable slack of the macro gates at SS
     - no gates
     - 130.5 to 260.4 ps
   * - Least stall slack at SS
     - 71.1 ps
     - 59.1 ps
   * - Stall to the quarter macros' ``ce_in``, ``addr_in``
     - 111.0 to 176.1 ps, 108.3 to 164.6 ps
     - 211.3 to 231.6 ps, 198.4 to 239.5 ps
   * - Stall to the quarter macros' gate enables
     - no gates
     - 176.2 to 195.5 ps

Each arrival is taken midway between early and late, as the mean is. The stall
paths into the quarter macros' ``ce_in`` and ``addr_in`` have 47 to 131 ps more
slack than in release 1.1, although the quarter macros are now clocked 10 to 14
ps earlier against the mean, and the enables of their gates meet with 176 to
196 ps. The least stall slack, 59.1 ps, is on the refill store's read
address, a register on the free clock.

Two other settings were tried:

- Gates left where placement put them, in a copy of the stage without that
  step. On the placed design of the RTL of commit afadd01 (82 gates) the tree
  then took 1,483 buffers and 50,458 um of estimated wire, against 1,330
  buffers and 49,515 um with the gates at their sinks. Placement had put some capture gates up to 89 um from the centre of
  their registers.
- Leaves aiming at the sink slew limit less the routing allowance (44 ps at
  SS) instead of the libraries' pace (33 ps), commit b764cd1. The tree took
  1,369 buffers instead of 1,667, and in a copy of the stage the clock group
  of the timer's power report at the default activity fell from 21.7 to 19.6
  mW. But the clock-tree stage ended at -31.9 ps of setup, on a SAD path of a
  fine lane with 44.8 ps of clock slew at the launching register, and the last
  stage at -12.2 ps (-59.3 ps in all). Commit 7de7bce takes it back.

Open points
-----------

- The clock-tree stage itself ends at -40.4 ps of setup, on a fine lane's
  path from ``second_pair`` (61 loads behind one buffer) through the SAD adders
  to a ``difference`` register, both on the group's gated clock. The launch
  comes 11 ps after the capture once the common clock path is credited. The
  route stage repairs it on global routes (+35.5 ps), and the final layout
  meets setup at every corner. A trial of the tree builder's own repair of a standing tree, after
  the memory gates had joined it, undid its only round, so it is not in the
  flow.
- The memory clocks spread over 45 ps about the mean, because the nets up a
  branch come in steps of one tree level.
- Hold at FF keeps 2.1 ps, against 6.0 ps in release 1.1, on the path from
  ``scan_in[13]`` to the first register of chain 13
  (``u_refill.u_quarter.g_carry[1].value[181]``). The port-register skew rose from 11.8 to 21.4
  ps against a limit of 33.65 ps, and the sign-off clock skew from 23.9 to 51.1
  ps. Neither was diagnosed further.
- Only the timing and power groups of the sign-off command and the project's
  own equivalence run were done. The gate-level simulations, scan shift,
  routing, DRC, LVS and the static IR drop were not run on this layout.
- The SRAM timing views are typical only, so the macro clock arrivals and the
  paths through the macros are estimates. The SRAM power is the Liberty
  clock-pin energy plus the fixed figures of the limits.
