Runs
====

One row for each run that decided something. Slack is setup slack in
``func_a`` at the slow corner with ideal clocks, 0.26 ns of uncertainty and 5%
derates, on placement parasitics. Hold, overflow and DRC come with the clock
tree and routing, which have not been run yet. Area is the standard-cell area
of the placed design.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - place-1
     - before ``bd30bf4`` (working tree)
     - detailed placement
     - -4.049
     - -1,210
     - not run
     - not run
     - not run
     - about 1.0
     - place.rst
   * - place-2
     - ``0058f49``
     - global placement
     - -1.12
     - not kept
     - not run
     - not run
     - not run
     - about 1.0
     - place.rst
   * - place-3
     - ``01e9626``
     - detailed placement
     - +0.212 after global placement, +0.061 after detailed placement
     - 0
     - not run
     - not run
     - not run
     - 0.998
     - place.rst

Verification runs on RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Record
   * - bench-1
     - ``2c7d492`` with the bench added
     - 9 of 12 runs pass; three design faults found
     - bench.rst
   * - bench-2
     - ``bd30bf4``
     - 12 of 12 pass, ``bench_record_cycles`` 11,897
     - bench.rst
   * - mutants-1
     - ``32db854``
     - 20 of 30 caught in the whole draw (fail), control passed
     - mutants.rst
   * - mutants-2
     - ``518a8f7``
     - 26 of 30 and 16 of 20 caught, lines 97.3%, branches 93.8%
     - mutants.rst
   * - synth-1
     - ``2c7d492`` with 14 CORDIC iterations
     - 60,503 logic cells
     - synthesis.rst
