Releases
========

Release 1.1
-----------

Release 1.1 is to be the hard macro of RTL commit ``cf8a451`` with ``scan_en`` timed
in the ``shift`` mode within the scan port budget, on a new layout inside the same
outline. Its one change against release 1.0 is the scan enable:

* the ``shift`` mode times the change of ``scan_en`` at every SE pin and clock-gate
  test pin against 40% of the shift period on each clock, and the ``func`` mode holds
  it at 0;
* the flow distributes it with a buffer tree built from the placement of its sinks,
  and meets its hold at FF at the root of the tree (``flow/scripts/scan_enable_tree.tcl``
  and ``flow/scripts/scan_enable_hold.tcl``);
* the stage stamps cover each stage's recipe in ``flow/flow.mk`` as well.

Status: not yet released. Run route-8 built the layout with ``make release`` at
``f4d5b19`` (synthesis to global placement from an empty build folder at ``abd79e7``,
with the same inputs). On that layout ``signoff run --release`` at the commit that adds
the route-8 record gave SIGNOFF PASS with 29 checks passed, after ``signoff run
--record`` had renewed ``runs/signoff.csv``; the floorplan check, the scan shift, the
reset simulation, the layout report and the hand-off views with their check passed.
Between ``f4d5b19`` and that commit the shift SDC bounds the crossing paths of
``scan_en`` instead of making them false, and the sign-off configuration lists the
reset crossings in ``shift``. Release 1.1 is declared once ``make release`` from an
empty build folder at one commit passes; until then release 1.0 stands.

Release 1.0
-----------

Release 1.0 of Urson-BRU is the hard macro of RTL commit ``cf8a451``, laid out and
signed off by run route-7 at the release commit that the README names. It is the first
release handed to chip integration.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen at ``cf8a451``
     - ``rtl/``, with the SRAM's simulation model in ``rtl/sim/``
   * - Testbench, cases and reference model
     - ``tests/``, ``model/``
   * - Constraints of the ``func`` and ``shift`` modes
     - ``constraints/``
   * - Flow settings and the project's floorplan, power-grid, clock, scan, repair and
       ECO scripts
     - ``flow/``
   * - Sign-off configuration and the locked limits
     - ``signoff/``
   * - Specification, interface, integration notes and the review table
     - ``doc/``
   * - Run records and the runs table
     - ``runs/``
   * - Hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC and
       timing reports
     - built by ``make views`` into ``build/views/``, not committed

Building and checking
~~~~~~~~~~~~~~~~~~~~~

Install the tools that the README lists, check out the release commit beside the
locked limits, and run:

.. code-block:: text

   make signoff NUM_CORES=8

The target builds every stage from synthesis to GDS, runs the ECO stage, runs
``signoff run signoff/urson_bru.toml`` with every check, the project's own scripts and
``make views``, and fails if any of them fails. It takes about two and a half hours on
8 threads and needs about 34 GB of memory during detailed routing. The sign-off's
``record`` check holds the figures in ``runs/signoff.csv`` within 2%. The release bars
are checked with:

.. code-block:: text

   signoff run signoff/urson_bru.toml --release --out build/signoff/release

At a release the design's own testbench must meet the mutant and coverage bars alone,
without the extra clock-gating bench.

Known limits
~~~~~~~~~~~~

The integration notes list the known limits and open items, and what was run and
what was not. In short:

* Setup at SS and the port-register skew pass with little margin (8.0 ps and 0.8 ps).
* Figures that rest on the SRAM's typical-only view are estimates.
* The block uses 1.16% of the 3% IR allowance, and the top's grid gets the rest.
* A routed ECO that adds cells does not stay local, so a late change needs a full
  detailed route.
* ``scan_en`` is not timed by sign-off, and its change misses the scan port budget
  (setup by 668 ps and hold by 318 ps at SS). It must change inside the window that the
  integration notes give, or with the clocks stopped.
* No ATPG has been run.
