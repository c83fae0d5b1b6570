r24: the ECO stage with padding around the new hold buffers
===========================================================

Run r24 is ``make eco -o finish FLOW_VARIANT=r24 THREADS=8
ECO_HOLD_PADDING=1`` on copies of run r22's flow databases, to test whether
the hold route's lost access points (runs r22 and r23) come from new hold
buffers abutting the flops: with ``ECO_HOLD_PADDING = 1`` the hold step keeps
one free site on each side of every new buffer when it places them.

Everything up to the hold route repeated r22 (setup +15.00 ps after 28
swaps, hold -0.04 ps at FF, 25 buffers, 50 nets). The route then lost the
same pin as r22's first attempt, a little later in its first iteration:

.. code-block:: text

   Completing 30% with 237 violations.
   Completing 40% with 237 violations.
   [ERROR DRT-1231] Pin u_packer.g_row\[4\].g_byte\[37\].byte_q\[6\]$_DFF_P_/SE does not have access point
   Completing 50% with 237 violations.

So one site of padding does not keep that pin's access point, and the cause
is not a new buffer abutting the flop, or not only that. The run was stopped
by hand in its first attempt at 18:49 UTC; it has no result. The padding
stays in ``flow/scripts/eco_hold.tcl`` as an option that is off by default.
