Release 1.0
===========

Release 1.0 of Urson-BRU is the hard macro of RTL commit ``cf8a451``, laid out and
signed off by run route-7 at the release commit that the README names. It is the first
release handed to chip integration.

Contents
--------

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
---------------------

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
------------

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
