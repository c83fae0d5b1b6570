r11: ECO in rounds on r09's routed database
===========================================

Run r11 applies the reworked ECO stage (``flow/scripts/eco.tcl`` of commit
430ca18) to r09's routed database, in the variant ``a1_eco3``, at 4 threads.
It was a trial of the stage's new parts before the full run r12, and it was
stopped in its second round to free memory for r12 and the B0 work, so it has
no final database and no sign-off run.

The stage started from the extracted parasitics of r09, which give the same
figures as sign-off did on that database::

  ECO start: setup -22.66 ps, hold -16.25 ps, TNS -380.79 ps
  [INFO FLW-0980] Round 1: 17 port buffers inserted
  [INFO FLW-0983] net21654: 139 loads split into 8 buffers
  [INFO FLW-0983] net21655: 56 loads split into 4 buffers
  [INFO FLW-0983] net21656: 108 loads split into 8 buffers
  [INFO RSZ-0046] Found 1561 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1577 hold buffers.
  ECO round 1, estimated: setup 10.42 ps, hold 5.89 ps, TNS 0.00 ps
  [INFO FLW-0981] Round 1: 3254 nets to route again
  ECO round 1, extracted: setup 9.54 ps, hold -17.48 ps, TNS 0.00 ps

The fan-out of 139 that broke r10 is a bit of ``low_len``, the packer's sum of
the first two packet lengths, which selects the byte of every position of the
bundle (the path runs from ``g_lane[0].u_coder.pkt_valid`` through the length
adder to the select). The slew repair again gave it one new buffer, and the
stage now cut the new net into eight groups of about 17 loads, each behind a
BUFx4 at its centre. With wire loads on the new nets, the setup that the stage
predicted (+10.4 ps) came within 0.9 ps of the extracted layout (+9.5 ps),
where r10 had predicted +10.1 ps and read -32.8 ps.

Hold went the other way: predicted at +5.9 ps, it read -17.5 ps once
extracted. Hold repair had run with the same half-perimeter wire loads, which
overstate the short nets of hold paths and so credit them with delay that the
layout does not have. The second round found 329 hold endpoints and put in 207
more buffers, and its routing was stopped after 20 minutes.

Detailed routing of the first round hit the DRT-1231 access fault on the same
scan flop as in r10, took up that cell's wires and routed again, with 3,829,
386, 321, 7 and then 0 violations, in 95 minutes at 4 threads while the full
run r12 routed beside it.

What followed: hold is now repaired on pin loads alone for the new nets
(commit d6fcb27), and the stage goes on to a second round when the
extracted layout still misses. r12 uses both.
