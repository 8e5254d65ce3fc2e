Lobelia-MCS
===========

Lobelia-MCS is a four-lane local-volatility Monte Carlo path stepper in
ASAP7, built for 937.5 MHz at the slow corner. Its documents are:

* `Specification <specification.rst>`_, the plan of the block with its
  floorplan, clocking, sizes and budgets
* `Interface specification <interface.rst>`_, the ports, registers, formats
  and arithmetic
* `Integration notes <integration.rst>`_, how you connect, reset and program
  the block
* `Design review <design_review.rst>`_, the faults found in the plan and
  their fixes
* `Flat timing and clock figures <flat_timing.rst>`_, how you time both
  levels as one design and measure the clock tree
