Clock tree and global route
===========================

The flow ran from the placed block through the clock tree, repair and global route at ``WINDOW_CHIPS`` = 16, 8 threads, ``core_clk`` at 8.4005 ns with a setup margin of 0.26 ns.

Clock tree
----------

The trial tree of the placement record spread the register arrivals over 2.1 ns. Its branch buffers sat at the east end of each channel, the tree builder placed a repeater every 100 um, and the subtrees below the branches and below each clock gate were built and timed apart, so nothing matched their depths. The stock tree builder on the whole net, tried once from the same placement, gave 1.0 ns of skew at 4.1 ns of mean insertion, and put the macro clock pins 0.3 ns after the registers.

The tree now has a buf_16 root and level buffers, the channel branches at the middle of each channel, repeaters every 300 um, clock wires on Metal4 and Metal5 and a balance by delay buffers, in rounds, first inside each branch and then between branches (plan, section "Clock tree").

.. list-table:: Register clock arrival at the slow corner (late) and the fast corner (early), from the placement estimate
   :header-rows: 1

   * - tree
     - slow insertion (ns)
     - slow skew (ns)
     - fast skew (ns)
     - port registers from the mean (ns)
     - macros against the registers (ns)
   * - trial tree
     - 1.72 to 3.87
     - 2.14
     - 1.22
     - -0.59 to +0.35
     - -1.75 to -0.73
   * - stock tree builder, whole net
     - 3.67 to 4.67
     - 1.00
     - 0.62
     - -0.24 to +0.13
     - -0.11 to +0.31
   * - branch balance only
     - 2.08 to 3.00
     - 0.92
     - 0.42
     - -0.54 to +0.05
     - -1.80 to -1.21
   * - two-step balance (this run)
     - 2.26 to 2.68
     - 0.42
     - 0.29
     - -0.08 to +0.03
     - -0.35 to -0.28

The balance adds 226 delay buffers (``balance inside branches`` 128, ``balance of branches`` 98). The fabric tree has 0.35 ns of skew at the slow corner and 0.14 ns at the fast one. Repair after the tree started from WNS -0.726 ns on 201 endpoints and ended with setup met including the margin, and inserted 2,036 hold buffers for 943 endpoints (the trial tree needed 4,290).

A single balancing pass that delayed gates and branches in the same round overshot, because a gate in an early branch received both delays, and left the slow skew at 0.60 ns. That pass was replaced by the two steps.

Global route
------------

.. list-table:: Global route overflow, each run from floorplan to global route
   :header-rows: 1

   * - run
     - halo beside the macros
     - clock layers
     - total overflow
   * - first
     - 0.48 um
     - Metal4 to Metal5
     - about 100 (90 routing cells)
   * - wider halo, clock on Metal3
     - 7.2 um
     - Metal3 to Metal5
     - 698
   * - experiment A
     - 0.48 um
     - Metal3 to Metal5
     - 84
   * - experiment B
     - 7.2 um
     - Metal4 to Metal5
     - 421
   * - strip and spine adjustments
     - 0.48 um
     - Metal4 to Metal5
     - 4,467
   * - this run
     - 0.48 um
     - Metal4 to Metal5
     - 116

The first run's overflow lay in routing cells that a macro edge cuts at the strip and spine (capacity 0 for horizontal wires), where clock nets on Metal4 and Metal5 crossed a macro corner, and in the east of C1. A halo of 7.2 um beside the macros, meant to keep pins out of the cut cells, made it worse (421 and 698), because the strip and spine lost rows and their cells moved into the channels. Region adjustments of 0.1 on Metal2 and 0 on Metal4 in the strip and spine cut the global router's resources instead of raising them (Metal2 317,248 to 310,075), and the overflow rose to 4,467. The run kept the first configuration and routed with ``-allow_congestion``.

Incremental repair after the global route (``repair_design`` under ``global_route -start_incremental``) showed no progress line in 25 minutes, and antenna repair at that stage stalled the same way after its first 138 diodes, since each incremental route runs the router's overflow iterations again. The stage now routes without repair, and antennas are repaired on the detailed routes.

Detailed route
--------------

The detailed route of this run ended with no violation after 15 minutes on 8 threads (3,719,361 um of wire: Metal2 999,769, Metal3 1,475,157, Metal4 408,787, Metal5 835,646 um). Antenna repair on the routed wires and a second router pass left 4 nets over the ratio of 200. The whole sign-off run on this layout is recorded in :doc:`r04_first_signoff`.
