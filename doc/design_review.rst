Design review
=============

The plan of Urson-BRU was reviewed before design work, from the requirements and the
plan alone, by working concrete cases through it. Each finding below is a fault shown
with such a case. Rows R1 to R14 come from the first review, which covered normal
operation, limits and errors, and the budgets. Rows S1 to S3 come from a second review
of the handshakes and resets. Row I1 comes from the implementation of release 1.0,
whose scan enable missed its port budget. Rows C1 to C7 come from a review of the leaf-cluster clock
tree of release 1.2 (the specification's Clock tree section), from the requirements and
that section alone, with the clock-tree stage's report of a trial on release 1.1's placement. The specification already contains each fix. The status column says
what has been run so far (commit ``decfa4e`` for the bench, run route-7 for the layout
and the sign-off after its ECO stage). A row is closed when the run that covers it passes on the signed-off design,
and a later change to the architecture is reviewed the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Macro clocks arrived 60 ps after their bank-side registers. At FF a macro
       input then needed data 118 ps after the launch edge against 35 ps from a scan
       flop, so about 2,100 inputs would need some 12,000 hold buffers.
     - serious
     - Feed the macro clocks about 60 ps before the registers that drive them. Hold
       then needs about -2 ps, and the read path gains 60 ps.
     - sign-off timing at SS and FF after the clock tree (hold)
     - hold met at SS and FF in run route-7 after the ECO stage (+8.8 ps at FF); the
       one miss before it (-0.4 ps at a staging macro's data pin) was mended by
       clocking that macro about 9 ps earlier
   * - R2
     - With four banks and one parent in the arbiter, each writeback blocks a child,
       so a level of 96 parents takes about 170 cycles against 128 for 1.25 N + 8.
       Five to seven banks cannot split 512 slots over eight 64-row macros.
     - serious
     - ``BANKS`` is 4 or 8. With 4, the arbiter also grants the next descriptor's
       reads into idle banks.
     - test=workload at the chosen ``BANKS``, placed-cell count in the runs table
     - bench passes on RTL at 8 banks (103 cycles for 96 parents)
   * - R3
     - A level barrier that opened one cycle after the last writeback grant made the
       drain D + 1, which is 9 against the limit of 8 once both spare stages are used.
     - serious
     - Open the barrier in the cycle of the last writeback grant. A read of that bank
       loses to the write and retries, and a level takes N - 1 + D cycles.
     - test=workload, test=conflicts (no child read older than its last writeback)
     - bench passes on RTL
   * - R4
     - Whether a level is conflict-free depends on D, which the driver could not
       read. A level of six parents or fewer is conflict-free in any case, and the
       throughput could be shown on such a level.
     - serious
     - The specification fixes D and CONFIG reports it. Conflict-free is defined
       against D, and throughput is measured on a level of at least 64 parents.
     - test=workload, with both conflict counters 0 over the measured level
     - bench passes on RTL (counters 0 over the level)
   * - R5
     - ``tri_ready`` stayed high until the last leaf write, some cycles after the last
       ``tri_last`` beat. Triangles of the next pass could then be taken during the
       first level.
     - serious
     - Count accepted ``tri_last`` beats at the input register and drop ``tri_ready``
       after the LEAF_COUNT-th.
     - test=protocol
     - bench passes on RTL
   * - R6
     - The register side could not see a core reset. A start written during it was
       acknowledged and lost, STATUS hung, and a snapshot read waited for the whole
       reset.
     - serious
     - Synchronize the core's reset state to ``reg_clk``, carry start as a request and
       acknowledge, record a refused start in STATUS, and answer snapshot reads from
       the last captured words during a core reset. S3 extends this fix.
     - test=core_reset
     - bench passes on RTL
   * - R7
     - Synchronous resets act two edges after the pin, so a ready or valid output
       could complete a transfer after its reset pin had fallen.
     - serious
     - Replaced by the fix of S2. The outputs are gated by the synchronized reset, so
       no port accepts a transfer while its logic is in reset and no output changes
       asynchronously. A transfer before that cycle is a normal one.
     - test=core_reset, test=reg_reset
     - replaced by S2
   * - R8
     - The cell ceiling of 96,000 would pass a netlist of up to three times the
       planned size.
     - serious (as reported)
     - No change. The ceiling only stops a runaway netlist, since synthesis settings
       alone move the count by half. The planned size is measured and reported
       against its target.
     - placed-cell count in the runs table
     - counted in run route-7: 63,711 cells synthesized, 84,990 after routing; the specification gives the budget by class and corrects the planned size to the measured one
   * - R9
     - The quantizer read the child registers one cycle after the merge, when they
       already held the next parent's children.
     - minor
     - The four child boxes travel with the parent box into the quantizer.
     - test=workload, test=random,case=random1, test=random,case=random2
     - bench passes on RTL
   * - R10
     - A node waiting in the staging buffer had no address, and its output index
       could not be rebuilt.
     - minor
     - Keep the output index in node bits 333:320 of the staged word, which never
       reach L1.
     - test=backpressure (all staging entries filled)
     - bench passes on RTL
   * - R11
     - A core sized from the netlist before scan replacement reaches 53% to 54% once
       the scan flops are in.
     - minor
     - Starting utilization counts the cells after scan replacement, with taps, plus
       the macros, before repair and clock tree.
     - the floorplan check in CI
     - floorplan check passes at placement in CI and on the routed design of run
       route-7 (52.01% starting utilization)
   * - R12
     - Sign-off adds 3.5 mW to each macro on top of its Liberty clock power, about
       twice the stated figure.
     - minor
     - No change. The error is on the safe side for IR drop, and the specification
       states it.
     - the sign-off ir check
     - sign-off ir passes in run route-7 (1.16% on VDD)
   * - R13
     - With ``node_ready`` low the output register's clock gate stays closed, so a
       core reset alone left ``node_valid`` and the aborted pass's node in place for
       L1 to take later.
     - serious
     - OR the domain's reset into every clock-gate enable.
     - test=core_reset (reset while ``node_ready`` is low)
     - bench passes on RTL
   * - R14
     - Exponents need 279 values, more than an 8-bit field holds, and a zero extent
       has no smallest exponent.
     - minor
     - Three 9-bit fields and the child mask share bytes 12 to 15. A zero extent takes
       the lowest exponent.
     - test=numeric (extents of zero, one denormal step and near twice the FP32
       maximum)
     - bench passes on RTL
   * - S1
     - A descriptor of the next pass could enter the queue before that pass started,
       and the level barrier then let its first parent read the previous pass's
       boxes.
     - serious
     - Accept descriptors only after an accepted start, and hold ``sched_ready`` low
       once PARENT_COUNT have been accepted, counted at the port handshake.
     - test=protocol
     - bench passes on RTL
   * - S2
     - The raw reset pins forced ``node_valid``, ``tri_ready``, ``sched_ready`` and
       ``reg_ack`` low asynchronously, so a neighbour on a running clock could see
       them change inside its setup window.
     - serious
     - Gate these outputs with their domain's synchronized reset, in the cycle in
       which it resets the logic behind them. The raw-pin paths are removed and the
       outputs are timed as ordinary outputs.
     - test=core_reset, test=reg_reset, sign-off timing at SS and FF after the clock
       tree
     - bench passes on RTL; sign-off timing passes at SS and FF in run route-7
   * - S3
     - A core reset shorter than a ``reg_clk`` period just after a start is missed by
       the register side. With ``reg_clk`` edges at 0, 4, 8 and 12 ns, a start
       request raised at 0 and acknowledged by about 3 ns, and a three-cycle core
       reset from 4.5 to 7.3 ns, the core leaves reset, still sees the request high
       and starts a second pass.
     - serious
     - The core holds a reset notice until the register side acknowledges it. The
       register side withdraws its requests on the notice, and the core accepts no
       start until it has seen them low.
     - test=core_reset (short core reset just after a start)
     - bench passes on RTL
   * - I1
     - Release 1.0 held ``scan_en`` by case analysis in both modes, so no check timed
       its change, and placement repair spread it through a chain of slew buffers
       (77 deep on ``clk``). Against the 40% scan port budget its change missed setup
       by 668.5 ps at SS and hold by 317.9 ps at SS and 192.8 ps at FF.
     - serious
     - Time ``scan_en`` in ``shift`` at the scan port budget on each clock, and
       distribute it with a balanced tree built from the placement of its sinks, with
       its hold met at the root.
     - sign-off timing of ``shift`` (setup at SS, hold at FF) at every SE pin and clock
       gate test pin
     - closed: sign-off with ``--release`` passes on run route-8's layout and again in
       run route-9, release 1.1's ``make release`` from an empty build folder at
       ``060e2eb``: setup +2,106 ps at SS and hold +81.2 ps at FF (route 8) on the
       ``scan_en`` paths
   * - C1
     - The latest ``clk`` registers at the tree stage are the node-side port registers:
       ``packer.output_gate`` runs 34.2 ps late on average and 54.5 ps at its worst
       copy, and the free-running ``packer.skid_valid`` arrives 48.4 ps after the mean
       of all registers at SS, against a port-register skew limit of 47.1 ps. Balancing
       against each region's free-running registers cannot see a region that is late
       as a whole.
     - serious
     - Correct a late cluster at its own leaf (a stronger leaf buffer or a smaller
       cluster), and hold the port registers to the clock's overall mean.
     - sign-off ``clocks`` (port-register skew at SS, TT and FF) and the layout
       report's port registers by side, on a routed run
     - open: run route-10 is the first routed run of the new tree
   * - C2
     - The macro lead is set from late arrivals at SS, but macro-input hold is checked
       at FF, where clock delays are about half, so 60 ps at SS leaves about 30 ps at
       FF and hold at a macro input of about +10 ps before repair. In the trial two
       leads ended at 43 ps, since one ``BUFx4`` step (about 35 ps at SS) is wider than
       the 20 ps window of the line loop.
     - serious
     - Set and check the lead at FF, widen the window beyond one buffer step, and stop
       with an error when a lead ends outside it. The Memories section's hold
       arithmetic is to be restated at FF.
     - the macro-lead report at both corners; FF hold at the macro inputs in sign-off
       ``slack``; hold buffers that lead to macro inputs in the layout report
     - open
   * - C3
     - The tree stage of the trial leaves 9,480 hold buffers, 23% under route 9's
       12,375 at the same stage, so the layout report's bar of 6,860 hold buffers and
       its 30 ps bar for ``packer.output_gate`` (34.2 ps) fail the release unless the
       remaining hold buffers are understood.
     - moderate
     - Classify the hold-buffered ends of the new tree (``make probe-hold`` and the
       study's classes) before a second attempt, and state the targets in the
       specification.
     - ``make probe-hold`` and ``make layout-report`` on a routed run, with the figures
       before and after
     - open
   * - C4
     - Sizing a late copy from ``ICGx1`` to ``ICGx2`` or ``ICGx3`` gains at most 2 ps
       (33.6, 31.8 and 33.6 ps into one leaf buffer at SS, with the same clock pin),
       and a ``BUFx4`` in front of an early copy adds about 44 ps, so a copy 20 ps early
       ends about 24 ps late.
     - moderate
     - Correct a late copy at its leaf buffer, buffer an early copy only where it is
       more than about 30 ps early, and measure at both corners.
     - the clock-tree stage's gate table, per copy
     - open
   * - C5
     - The 30 ps bar is judged on each gate's mean over its copies, which hides a bad
       copy (``packer.skid_gate`` 26.2 ps on average, one copy 54.8 ps), and the
       planted load goes on every copy of a gate.
     - moderate
     - Report the worst copy of each gate beside the mean at both corners, and plant a
       load on one copy as well.
     - the layout report and its self-test
     - open
   * - C6
     - Each copy's test-enable pin joins the original gate's leaf of the ``scan_en``
       tree, so one leaf gains up to 75 pins across half the core, which placement
       repair then mends for slew and capacitance only.
     - minor
     - Join each copy to its nearest ``scan_en`` leaf, or build the ``scan_en`` tree
       after the copies.
     - sign-off timing of ``shift`` at every clock-gate test pin
     - open
   * - C7
     - The specification's Size table still gives 76 gates and 2,886 clock-tree cells,
       "two stages below the tree" is false for a copy with a buffer in front, and the
       integration notes' insertion delays are route 9's.
     - minor
     - Restate these from the first routed run of the new tree.
     - the documents against that run's layout report and sign-off clock figures
     - open
