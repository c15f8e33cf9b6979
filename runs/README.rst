Runs
====

Each row is one run of the flow or of a part of it. For placement runs, setup slack
is at SS with ideal clocks before the clock tree, 5% derate and 30 ps uncertainty, and
hold is the pre-tree figure at SS, not a sign-off figure. For runs that reached GDS,
slack is the sign-off's, with extracted parasitics and propagated clocks, setup at SS
and hold at the worst corner, and DRC is the router's violation count. For a run that stopped at global route
or at the clock tree, slack is the flow's own estimate after that stage's repair. Cells are standard cells without
taps.
Records of the runs that decided something are listed below the table.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Records:

- ``banks.rst``: the bank count from the first synthesis.
- ``place-1.rst``: the first placement, and the ``node_ready`` paths that it showed.
- ``place-2.rst``: placement after the packer's skid register.
- ``place-3.rst``: placements 3 and 4, clock-gate enables and the staging credit.
- ``route-1.rst``: the first pass to GDS and the first full sign-off run.
- ``route-2.rst``: placement 4 routed, and the sign-off's timing checks on it.
- ``cts-study.rst``: the causes of the clock skew and slew misses, and the tree settings that followed.
- ``route-3.rst``: a clean checkout to GDS with the new tree settings, the full sign-off run, and route 4.
- ``route-5.rst``: a clean checkout to GDS, the ECO stage rewritten to Vt swaps after two failures, and the full sign-off runs before and after it.
- ``route-6.rst``: a whole ``make signoff`` at the head commit from an empty build folder,
  the worst paths, port registers by side, the cell budget, the ECO's swaps by class, and
  a routed ECO that adds a cell.
- ``route-7.rst``: release 1.0, a whole ``make release`` (``make signoff`` with
  ``--release``) from an empty build folder on a new machine, the hand-off views and
  their timing reports, the probe of a ``scan_en`` change and where the hold buffers
  sit.
- ``route-8.rst``: the layout with ``scan_en`` timed in ``shift`` and distributed by a tree
  from the placement of its sinks: a first attempt that stopped in the ECO stage, the
  layout at ``f4d5b19``, sign-off on it, the ``scan_en`` paths, and its figures against
  release 1.0.
- ``route-9.rst``: release 1.1, a whole ``make release`` at ``060e2eb`` from an empty
  build folder, which gave route 8's layout and figures again.
- ``clock-groups.rst``: release 1.1's clock groups and where its hold buffers sit, the
  flow's hold against sign-off's, and three clock structures tried at the clock-tree
  stage, the last of which is the leaf-cluster tree.
- ``route-12.rst``: the leaf-cluster tree routed and signed off, against release 1.1.
- ``route-13.rst``: the mended RTL of ``9b7b2cf`` from an empty build folder to sign-off, the
  hold miss at SS that a late cluster copy left and the ECO stage's new hold pass.
