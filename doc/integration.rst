Integration notes
=================

Urson-BRU is placed once in every ray-tracing core as a flat hard macro. The fetch
unit feeds it from the west, its nodes go to L1 on the east, and the host reaches its
registers, clocks, resets and scan from the south. The specification gives the
outline, the pin table and the clocks, and the interface gives the behaviour at the
ports. The figures in these notes come from run route-13, ``make signoff`` at
``8f3b2ce`` from an empty build folder: the layout of RTL commit ``9b7b2cf`` with the
leaf-cluster clock tree (see the runs table). Releases 1.0 and 1.1 are described in the
release notes.

Pins
----

The die is 256.122 x 205.740 um. Signal pins are on the die edge, each bus in bit
order, and the LEF abstract gives the exact positions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ``tri_*``, ``sched_*``
     - 366
     - M4
   * - East, below the keep-out
     - ``node_*``
     - 610
     - M4
   * - South
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_*``, ``scan_*``
     - 94
     - M5

Signals inside the block route on M1 to M7, and the abstract obstructs each of these
layers over the whole block. Only two openings are left. Along each pin edge a strip
0.3 um deep on the pins' layer shows the block's own shapes, so that your router can
reach each pin from outside the die. At the north-east corner the keep-out is open on
M1 to M4. M8 and M9 carry only the block's power grid. The abstract shows the M8 straps
as obstructions and the M9 straps as the supply pins ``VDD`` and ``VSS`` (12 shapes
each). Keep the top's signals off M8 and M9 over the block, and use them only for power.

The keep-out is 15 x 15 um at the north-east corner of the core. It carries no cells
and no routing of the block on M1 to M4, and the top places the process and thermal
monitor there, at the same spot in every ray-tracing core, and reaches it on M1 to M4
across the north and east edges. Above M4 the keep-out is obstructed like the rest of
the block.

Clocks
------

``clk`` and ``reg_clk`` are asynchronous, and the block assumes no phase or frequency
relation between them. You can derive ``reg_clk`` from any source, a division of
``clk`` included. The block still times ``reg_*`` against ``reg_clk`` at the block's
pin, so the top must bring ``reg_clk`` to the block as a clock of its own and constrain
those ports on it at the boundary.

Either clock may stop, or change its period, while the block runs, provided that no
high or low phase is shorter than at its period in the table below. While ``clk`` is
stopped, the block answers local accesses within two ``reg_clk`` cycles, and a start or
a snapshot read completes once ``clk`` runs again. While ``reg_clk`` is stopped, a
pass runs on to its end.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Insertion delay, mean over the port registers, SS and FF
   * - ``clk``
     - ``func``
     - 941.176 ps (1.0625 GHz)
     - 441 ps, 249 ps
   * - ``reg_clk``
     - ``func``
     - 4 ns (250 MHz)
     - 249 ps, 141 ps
   * - ``clk``, ``reg_clk``
     - ``shift``
     - 5 ns (200 MHz)
     -

The top must constrain:

* both clocks at the periods above or slower, as asynchronous clock groups,
* each data port within its budget below,
* ``rst_n`` and ``reg_rst_n`` as asynchronous inputs, free of glitches,
* ``scan_en`` within the scan port budget on each clock (see Scan).

The insertion delays come from the sign-off's clock check, with the constraints'
derates. The timing models carry the delays at each corner, and the top's
clock tree must balance its own registers against them. Release 1.1 inserted 460 and
268 ps on ``clk`` and 233 and 125 ps on ``reg_clk``, so a top balanced to that release
must be balanced again.

Port budgets
------------

Each budget is the time outside the block, in each direction, measured from the clock
edge as it arrives at the block's port registers (their mean arrival). The minimum
delay outside the block is 0 in every case, so the top needs no hold margin of its own
on these ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``tri_*``, ``sched_*``
     - ``clk``
     - 380 ps
   * - ``node_*``
     - ``clk``
     - 470 ps
   * - ``reg_*``
     - ``reg_clk``
     - 1.8 ns
   * - ``scan_*``, and all ports in ``shift``
     - ``clk`` or ``reg_clk``
     - 40% of the period

Each port is modelled with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load. A stronger
load or a weaker driver at the top comes out of the budget. The port registers' clock
arrivals lie within 47.1 ps of their mean on ``clk`` (19.0 ps measured at SS, the
latest the packer's ``node_accepted`` register) and within 20.8 ps on ``reg_clk``.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pin. Each feeds only
a two-flop reset synchronizer in its own domain. The handshake outputs (``tri_ready``,
``sched_ready``, ``node_valid``, ``reg_ack``) are gated by the synchronized reset, so
they fall at the second rising edge of their clock after the pin falls. A beat, node
or acknowledge that transfers at an earlier edge is a normal transfer. The path from each reset pin to its synchronizer's first stage is
bounded at one core period.

Hold each reset low for at least three cycles of its own clock, with that clock
running, because both resets act through synchronizers. After power-up, assert both
resets before the first pass. Either reset can then be asserted at any time, alone or
with the other, and released in either order. After power-up or any core reset, the
core accepts no start until STATUS.core_reset reads 0. The interface's Resets section
gives what each reset does to a pass.

Programming a pass
------------------

#. Wait until STATUS.core_reset reads 0.
#. Write NODE_BASE, LEAF_COUNT and PARENT_COUNT.
#. Write 1 to CONTROL, then read STATUS. If start_refused is set, the core was busy or
   in reset.
#. Let the fetch unit stream the triangles and descriptors. It can offer them before
   the start, and they wait at the ports.
#. Read STATUS until done is set, then read ROOT_BOX and, if you profile schedules,
   both conflict counters.

You can write the registers of the next pass while a pass runs, since the core
captured its values at the start.

Schedules and throughput
------------------------

Read ``BANKS`` and the loop length D from CONFIG. Build each level to be conflict-free
as the specification's Throughput section defines it, using the bank of each slot from
its Box store section, and offer descriptors without gaps. Such a level runs at one
parent a cycle plus the drain that the Throughput section gives. A conflict costs
cycles, which the conflict counters show, but does not change a result.

Scan
----

Every flop is a scan flop, stitched by location into eight chains, one clock to a chain.
ASAP7 scan flops have only an inverted output, so the data inverts from flop to flop,
and a chain as a whole inverts or not as the table shows. Your pattern tool must follow
that polarity. The netlist in the views is the stitched one.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input, output
     - Clock
     - Flops
     - From ``scan_in`` to ``scan_out``
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 2,424
     - not inverted
   * - 1 to 4
     - ``scan_in[1..4]``, ``scan_out[1..4]``
     - ``clk``
     - 2,425 each
     - inverted
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 2,411
     - inverted
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 2,425
     - inverted
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 153
     - inverted

To shift, hold ``rst_n`` and ``reg_rst_n`` high, raise ``scan_en``, and run both clocks
at 5 ns or slower. ``scan_en`` selects the scan input of every flop and opens every
clock gate. Chains 0 to 6 need 2,425 shift cycles to load, and chain 7 needs 153, so
chain 7 can stop early or shift with the others. The scan ports have 40% of the shift
period outside the block in each direction. Capture runs with ``scan_en`` low at the
functional clocks, and its paths are the ``func`` mode's.

``scan_en`` is a scan port like the others, with the same budget: its change may come
up to 40% of the shift period (2.0 ns at 5 ns) after the mean clock arrival at the
registers of each clock, and no earlier than that mean arrival. The ``shift`` mode
times it so, at every SE pin of a scan flop and every test pin of a clock gate, setup
at SS and hold at FF; the ``func`` mode holds it at 0, since it is low whenever the
block runs at speed, in use and in the capture cycles of a test. The block distributes
it with a buffer tree built from the placement of its 18,128 sinks: a port buffer and
586 buffers in five levels, at most eight branches a buffer and 36 sinks a leaf buffer.
The tree's own delay covers the hold time, so no buffer was added for hold. At the
tree step of run route-13 the flow measured +1,860 ps of setup at SS and +127.5 ps of
hold at FF on ``scan_en``, with 2.0 ns of external delay allowed at setup and 0 at
hold; sign-off's ``shift`` mode, every scan path included, passes with +320 ps of setup
at SS and +10.2 ps of hold at FF.

Power and IR drop
-----------------

``VDD`` and ``VSS`` reach the block as M9 straps, which are its supply pins. M8 straps
carry the supply down to the M5 and M6 straps, M1 and M2 carry the rows' follow-pin
rails, and an M5 grid reaches each macro's M4 pins. The top must connect to every M9
strap along its length.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Conditions
   * - Power
     - 80.45 mW, of which 64.98 mW in the macros
     - TT, on the workload (a full 512-box refit in 2.12 us), the macros at their
       typical view
   * - Static IR drop, ``VDD``
     - 1.17% of the supply
     - at that power, each macro at 3.5 mW on top of its Liberty power, fed over the
       M9 pins
   * - Static IR drop, ``VSS``
     - 0.90%
     - as above
   * - Leakage at TT
     - 20.2 uW in the standard cells, 1,289 uW in the macros
     - after leakage recovery; the macros' figure is an estimate from their typical view

The specification allows 3% of static drop per rail. The block was closed against the
whole of it, as if it were the only level between the supply and its cells. In the
chip the drop in the top's grid up to the block's M9 pins adds to the block's own, so
the top must keep its share within 3% - 1.17% = 1.83% on ``VDD`` and 2.10% on ``VSS``,
or the 3% must be shared out between the levels before the top is closed. The block's
analysis feeds each M9 strap along its whole length, and bumps at a coarse pitch drop
more on the thin M9 than that.

SRAM timing view
----------------

The ten ``fakeram7_64x256`` macros have only a typical view, and the same view serves
SS and FF. Every timing check derates the macros' cell delays by 10% (late 1.10, early
0.90) on top of the 5% OCV, in both modes, to cover the missing corners. Figures that
rest on that view are estimates: the read path and the macro inputs' setup and hold,
the macros' power and leakage, and the IR drop that their power causes. The macros'
clock pins are fed about 60 ps before the bank-side registers that drive them, so that
their inputs meet the macro's 50 ps hold without buffers. A real SRAM with other
clock-to-output, setup or hold figures needs the block to be timed again.

Vt mix
------

After timing closed, leakage recovery moved every cell that the slack allowed to RVT.
Of the 82,837 standard cells (taps, fill and decap excluded), 0.8% are SLVT, 99.0% RVT
and 0.2% LVT, against the specification's bounds of at most 32% SLVT and at least 30%
RVT. Flops and clock-tree buffers are RVT.

Hand-off views
--------------

``make views`` writes the views below into ``build/views/`` from the layout after the
ECO stage, then checks them with ``scripts/check_views.py`` and plants faults in copies
to see that the check fails on each (``--self-test``).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``urson_bru.gds``
     - Layout of the block
   * - ``urson_bru.lef``
     - Abstract: the die as the macro's size, signal pins by side and layer, supply
       pins on M9, whole-layer obstructions on M1 to M7 with the pin strips and the
       keep-out open on M1 to M4, and the M8 straps
   * - ``urson_bru_SS.lib``, ``urson_bru_FF.lib``
     - Timing models at SS and FF, each written in an OpenROAD session that loads
       only its own corner
   * - ``urson_bru.v``
     - Final Verilog netlist, scan chains stitched
   * - ``urson_bru_SS.spef``, ``urson_bru_FF.spef``
     - Extracted parasitics, one file to a corner
   * - ``urson_bru_func.sdc``, ``urson_bru_shift.sdc``
     - Constraints of the block by mode
   * - ``urson_bru_func_SS_setup.rpt``, ``urson_bru_shift_SS_setup.rpt``,
       ``urson_bru_func_FF_hold.rpt``, ``urson_bru_shift_FF_hold.rpt``
     - Setup at SS and hold at FF in each mode, with the mode's constraints as they
       are, each corner in a session of its own

A session with both corners loaded gives the fast model the slow corner's
clock-to-output, which hides hold misses at the top, so each model has a session of its
own, and the check requires every clock-to-output table at FF to lie below its SS
twin. The models are written without the SDC's driving cells: the tool adds an input's
driving cell to each arc from it (about 25 ps on a clock port), which the top would
count a second time with its own drivers. The arcs are tables over the input slew.

In route 7 the parasitics left 1,841 drivers without a network: the unused read bits of the
macros (64 a bank macro and 179 of the staging macros) and the outputs of the clock
tree's load cells, none of which drives a pin.

The timing reports read the mode's SDC as it is, drivers included, with each corner in
a session of its own. The shift reports read a run-time copy of the kit's sequential
Liberty in which the clock gate's falling arc has lost its ``when`` condition, because
where the enable or ``scan_en`` is held at 1 that condition is always true and the
timer would then pass no rising edge through the gate. The sign-off command times the gates in the same way.
The check fails a report whose constraint check shows unconstrained endpoints.

The kit's extraction rules have one process corner, so the two SPEF files are extracted
with the same rules and differ only in name. The SDC files read the sign-off command's
``at_mean_arrival`` procedure, which gives the mean clock arrival at the port registers.
A top without that procedure must replace each use with the insertion delay in the
Clocks section, or with the one that the block's model and SPEF give at each corner.

What was run
------------

``make signoff`` at ``8f3b2ce`` (run route-13) built the layout of RTL ``9b7b2cf`` from an
empty build folder and ran sign-off on it, which ended SIGNOFF OPEN: every check of the
specification's limits passed, setup at SS (+20.0 ps) and hold at SS and FF (+10.2 ps
at FF) in both modes with extracted parasitics and 5% OCV, port budgets and skew,
slew, capacitance and fanout, clock-domain crossings, equivalence, gate-level
simulation on the synthesized and final netlists, power, IR drop, DRC and LVS. Two
bars of the configuration that are tighter than the specification's are missed and
listed as open: clock-pin slew at TT (57.5 ps against 54; the specification allows 60)
and power (80.45 mW against a goal of 78.9). The project's own scripts passed a shift
through every chain of the final netlist and a four-state reset simulation of the RTL
in the same run, and the views of the next section were written from that layout and
passed their check.

The following were not run:

* timing of the block inside a top, flat or with these views,
* ATPG: no pattern set or fault coverage exists, only the chain shift,
* IR drop with the top's grid and bumps, and dynamic IR drop,
* electromigration: the kit gives no current limits,
* timing at any corner with a real SRAM view,
* a metal-only or functional ECO on the routed layout (the one tried did not stay
  local, see Known limits).

Known limits and open items
---------------------------

* Route-13 is not signed off: its two open sign-off items and two open layout-report
  bars (7,698 hold buffers against 6,860, one gate 32.4 ps from the free-running
  registers against 30) stand in ``signoff/pending``. The release for integration
  remains release 1.1, which has a fault in its RTL (``cf8a451``): a register reset
  asserted while a start access is in progress can start a pass with the wrong words,
  those that the reset cleared or those written after it. The interface describes the
  RTL of ``9b7b2cf``, which mends this fault and has no signed-off layout.
* The hold figures are the block's alone, with the SDC's driving cells on the clock
  ports. A top whose clock reaches the ports with another slew than those cells give
  moves every insertion delay inside the block, and 10.2 ps at FF leaves little room
  for that: flat timing of the top with the block's SPEF should confirm hold inside it.
* The SRAM figures are estimates on a typical-only view, covered by the 10% derate.
* The block uses 1.17% of the 3% IR allowance on its own. The top's share is what is
  left (see Power and IR drop).
* A routed ECO that adds cells does not stay local: detailed routing reworks the whole
  block. A late functional or metal-only change therefore needs a full detailed route
  of about 60 minutes and a new sign-off.
* No ATPG has been run.
* ``BANKS`` = 4 is not built, and its arbiter is checked only by the project's four-bank
  bench, outside sign-off.
