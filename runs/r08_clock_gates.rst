r08: clock gates as leaves, and no delay buffer at the root
=============================================================

Run r07 left insertion 48 ps over the cap. Tracing its latest and earliest
clock paths showed where the depth was. The 537 clock gates hung on a tree of
their own, the stream and range gates (112 and 801 registers) each had two
levels of buffers behind them, and the tree builder had put four delay
buffers and a repeater at the root of the register tree to balance it against
the gated branches. The port net itself took 50 ps, driven by the BUFx4 of
the constraints.

Two changes went into r08, with the same flow settings otherwise:

* The RTL gates every bank in parts of at most 16 registers
  (``dtf_stream_array``, ``dtf_regs``), and the gate cell is the SLVT ICGx3.
  The design now has 730 gates, and a gate drives its registers as a leaf
  buffer would.
* ``post_cts.tcl`` removes the delay buffers that the tree builder puts on
  the clock port net. In r08 the builder still added one (36 ps) in front of
  the register tree. Taking it out moved every ungated register 23 ps earlier
  and brought the latest sinks nearer the gated ones.

The run is variant ``a1``: synthesis to the clock tree with 8 threads and
``OR_SEED`` 1. Clock figures are from ``make clock-report`` on the tree's
database with placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08, tree as built
     - r08, root delay buffer removed
   * - insertion at SS (ps)
     - 398.1
     - 352.6
     - 329.9
   * - skew at SS (ps)
     - 57.3
     - 77.1
     - 63.1
   * - mean arrival at SS (ps)
     - 367.8
     - 305.3
     - 297.6
   * - insertion at FF (ps)
     - 278.3
     - 257.3
     - 243.7
   * - skew at FF (ps)
     - 42.6
     - 69.5
     - 60.8
   * - hold buffers inserted
     - 11,694
     - 10,517
     - 8,437
   * - standard cells after repair
     - 89,836
     - not counted
     - 87,143

The middle column was measured on the tree before ``post_cts.tcl`` removed
the buffer, and the same database with it removed by hand gave the numbers of
the last column exactly. The flow run then repeated the stage with the
removal scripted. Its clock report reads::

  slow  clk_core: 12814 sinks, arrival 266.7 to 329.9 ps, mean 297.6 ps
  slow    earliest u_spec_store.macro_write_slot_q[2]$_SDFF_PN1_/CLK, latest u_trace_out.beat1_data_q[70]$_DFFE_PP_/CLK
  slow  insertion   329.9 ps  limit 350.0 ps  ok
  slow  skew         63.1 ps  limit  80.0 ps  ok
  fast  insertion   243.7 ps  limit 350.0 ps  ok
  fast  skew         60.8 ps  limit  80.0 ps  ok
  CLOCK TREE PASS at slow, fast

Setup after repair is 0.00 ps WNS and 0 TNS, and the worst hold slack is
+3.75 ps, both from the flow's report with placement parasitics. Placed
standard cells were 75,409 before the tree (synthesised area 15,766 um2 with
the SRAMs, core 204.498 x 157.680 um at 52.9%).

Still open after r08: the figures are on placement parasitics, and the
latest sinks are trace output registers and the SRAMs at the far east end
(SRAMs 6 and 7 at 329 ps, 32 ps after the mean), which the routed tree may
move further. The packer's byte gates still get two buffer levels for their
eight registers, since the tree builder buffers every gated net.
