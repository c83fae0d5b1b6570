r14: the clock spacing rule on a routed tree, stopped in detailed routing
=========================================================================

Run r14 is ``make finish THREADS=8`` in a fresh clone of commit d5b0200
(variant ``base``), the first run whose tree stage gives every clock net the
double-spacing rule in the form the tool accepts. Everything before the tree
stage is the flow of r12, and the tree stage printed the same lines as r12's
(8 SRAM clock pins taken off the tree, 2,402 scan hops across leaves, 34
scan port buffers, 5,490 hold buffers), so the rule is the only difference.

Global routing took the rule without overflow, at a little more demand:

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (no rule)
     - r14 (rule)
   * - M2 / M3 usage
     - 43.4% / 40.9%
     - 44.9% / 43.0%
   * - total usage
     - 25.0%
     - 26.4%
   * - setup after repair at global route
     - +30.1 ps
     - +30.4 ps
   * - hold buffers at global route
     - 485
     - 422
   * - detailed route, violations after iteration 0
     - 36,580
     - 66,078
   * - violations after iteration 1
     - 6,264
     - 14,682
   * - time of iterations 0 and 1
     - 28.8 and 30.4 min
     - 40.4 and 54.3 min

Detailed routing then ran 1 h 54 min, more than r12's whole route (98.6
min), and was stopped by the out-of-memory killer in iteration 2, when two
sign-off runs on other databases started their routing checks beside it
(the route held 16 GB). No database came out of r14.

What it shows: the rule on all 3,553 clock nets, most of whose wire is on M2
to M4 (see the plan's Clock tree section), nearly doubles the detailed
router's work and did not converge within the time r12 needed. The rule is
now off by default (``CLOCK_SPACING_RULE`` in ``flow/config.mk``), so that
clock nets are routed at the default width and spacing as in r12, whose tree
stage assigned a rule that the tool had emptied (ODB-1009). Whether the two
give the same database has not been shown by a rerun. The released clock is
therefore at minimum spacing, with crosstalk on it unjudged. A rule limited to the
trunk and the upper levels of the tree, with the leaves left at minimum
spacing, has not been tried.
