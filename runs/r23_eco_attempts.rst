r23: the ECO stage again on r22's routed database, up to eight route attempts
=============================================================================

Run r23 is ``make eco -o finish`` at 8 threads on copies of run r22's flow
databases (variant ``r23``, ECO variant ``r23_eco``), with the hold step of
commit b31963e, which repeats its route while each attempt names a new pin,
up to eight attempts. Its aim was a signed-off A0 database of the new tree.

The stage repeated r22 exactly up to r22's last attempt (same setup swaps,
the same 25 hold buffers and 50 nets, the same three DRT-1231 pins), then
went on:

.. code-block:: text

   ECO start, fast: setup 260.17 ps, TNS 0.00 ps, hold -0.04 ps
   [INFO FLW-0992] 25 hold buffers inserted
   [INFO FLW-0993] 50 nets to route again
   [ERROR DRT-1231] Pin u_packer.g_row\[4\].g_byte\[37\].byte_q\[6\]$_DFF_P_/SE does not have access point
   [INFO DRT-0199]   Number of violations = 852.
   [ERROR DRT-1231] Pin u_packer.bundle_q\[54\]$_DFF_P_/D does not have access point
   [INFO DRT-0199]   Number of violations = 1405.
   [ERROR DRT-1231] Pin u_packer.g_row\[7\].g_byte\[11\].byte_q\[1\]$_DFF_P_/D does not have access point
   [INFO DRT-0199]   Number of violations = 1954.
   [ERROR DRT-1231] Pin u_stream_array.lane_slice\[2\].stream\[1\].shadow_q\[42\]$_DFF_P_/SI does not have access point
   [INFO FLW-0995] Wires on u_stream_array.lane_slice\[2\].stream\[1\].shadow_q\[42\]$_DFF_P_ taken up after DRT-1231
   [INFO FLW-0995] Wires on u_stream_array.s_data\[135\]$_DFF_P_ taken up after DRT-1231

The first iteration's violations grew with every attempt (852, 1,405,
1,954), and the fourth attempt lost the access points of the same two stream
flops as run r21's second attempt did. Taking up the failing cell's wires
does not converge here. The run was stopped by hand at 18:37 UTC in its
fifth attempt, to free the machine for run r24; it has no result, and
sign-off was not run on it.
