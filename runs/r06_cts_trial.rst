r06: first clock tree on the full design
========================================

To learn early what the clock tree stage faces, the placed database of r05
was taken through ``make cts`` once (variant of its own, 4 threads, the flow's
hold margin of 20 ps). The stage finished, but neither the tree nor hold is
where it must be.

The project's clock report (``make clock-report``), on placement parasitics::

  slow  clk_core: 12810 sinks, arrival 384.0 to 444.2 ps, mean 416.9 ps
  slow  insertion   444.2 ps  limit 350.0 ps  OVER
  slow  skew         60.2 ps  limit  80.0 ps  ok
  fast  insertion   285.4 ps  limit 350.0 ps  ok
  fast  skew         36.5 ps  limit  80.0 ps  ok

The tree is built of LVT BUFx24 buffers, and the 537 clock gates go on a tree
of their own, which adds a level in front of the gated banks. The SRAM clock
pins sit on their own leaf buffers and arrive 414 to 444 ps at the slow corner,
with the north row last.

Hold repair found 13,503 endpoints and inserted 16,389 buffers, which took
the block from 75,196 to 94,546 standard cells, and still left -58.3 ps::

  0 |  0 |  0 | 0 | +0.0% | -77.814 | -64093.891 | g_lane[0].u_filter.f_data[21]$_DFF_P_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Two groups dominate: scan inputs, where each chain hop is a bare Q-to-SI
connection, and the lane capture registers, whose clock arrives later than the
mean arrival that their 0 ps minimum input delay counts from. Setup after the
tree and repair was -0.55 ps.

What follows for the next run: SLVT clock buffers and a flatter gated level to
bring insertion under 350 ps; port registers pulled to within 30 ps of the mean
arrival (design review DR-13); a hold margin near the 8 ps uncertainty rather
than 20 ps; and a look at delay cells on the scan hops. None of these has been
tried yet.
