r41: B0's ECO after the script was shared with B1
=================================================

Run r41 is ``make A0_VARIANT=base_eco b0-eco THREADS=4`` at commit f4652c7,
on a fresh clone with a copy of release 1.1's A0 database (run r31,
``base_eco/6_final.odb`` md5 25ffabfd...), from 02:10 to 03:33 UTC on 29
December, beside a flow run and two other ECO runs. It checks that B0's ECO
still gives release 1.1's B0 once its script is shared with B1's change
script (``b0_eco.tcl`` with ``b0_change.tcl``, commit 25e18cf).

The rounds found the same markers as r31's (4, 2 and 1 markers that A0 does
not have after rounds 2 to 4, none after round 5), and the final database
is release 1.1's B0 byte for byte:

.. code-block:: text

   [INFO FLW-1056] no marker that A0 does not have
   2214e22745a83f144d5b1f65c490da3c  build/flow/results/asap7/awka_dtf/base_eco_b0/6_final.odb

.. list-table::
   :header-rows: 1

   * - B0's ECO on 1.1's A0
     - r31 (release 1.1)
     - r41
   * - markers after rounds 2 to 5
     - 4, 2, 1, 0
     - 4, 2, 1, 0
   * - ``6_final.odb`` md5
     - 2214e227...
     - 2214e227...
   * - time at 4 route threads
     - about 76 min
     - 82 min 12 s, peak 9.8 GB

Only the ECO and its GDS were run. Sign-off was not run again, since the
database is the one that r31 signed off.
