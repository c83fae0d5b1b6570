r07: clock tree with SLVT buffers and a smaller hold margin
===========================================================

Run r06 showed two causes worth acting on at once. Its LVT BUFx24 tree put
insertion 94 ps over the 350 ps cap, and a hold margin of 20 ps on top of the
constraints' 8 ps of uncertainty sent repair after 13,503 endpoints. Run r07
repeats r06 on the same placed database with SLVT clock buffers (BUFx12,
BUFx16f and BUFx24) and a hold margin of 5 ps. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - insertion at SS (ps)
     - 444.2
     - 398.1
   * - skew at SS (ps)
     - 60.2
     - 57.3
   * - insertion at FF (ps)
     - 285.4
     - 278.3
   * - hold endpoints found
     - 13,503
     - 3,983
   * - hold buffers inserted
     - 16,389
     - 11,694
   * - setup WNS after repair (ps)
     - -0.55
     - 0.00
   * - worst hold after repair (ps)
     - -58.3
     - +3.8
   * - standard cells
     - 94,546
     - 89,836
   * - SLVT share
     - 8.7%
     - 11.8%

The clock report at SS now reads::

  slow  clk_core: 12810 sinks, arrival 340.8 to 398.1 ps, mean 367.8 ps
  slow  insertion   398.1 ps  limit 350.0 ps  OVER
  slow  skew         57.3 ps  limit  80.0 ps  ok

Insertion is still 48 ps over the cap. The 537 clock gates still hang on a
tree of their own, which adds a level before every gated bank, and the tree
was measured on placement parasitics only. The hold buffers are still many,
since each scan hop needs delay at the fast corner. Both settings are now the
flow's defaults, and the tree's depth is the next thing to work on.
