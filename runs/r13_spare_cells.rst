Spare cells in both revisions
=============================

Release 1.1 had no spare cells, so any functional change after tapeout would have needed new base layers for either revision. This run adds spare clusters to the base flow (plan, section "Spare cells") and builds both revisions again from an empty build folder.

Run: the flow of commit cca9e5e (base and late change, unchanged by the later commits of this record, which add the metal-only ECO and the spare checks) built with ``make finish`` and ``make eco-finish`` in an empty build folder, 8 threads, 13:06 to 14:21 UTC; then ``make handoff scan-shift four-state fill-bound-base``, ``make eco-handoff eco-round-checks fill-bound-eco`` and a whole sign-off run of each revision. Call it build S.

Where the spares go
-------------------

The stage ``flow/spares.tcl`` runs after global placement, between ``3_3_place_gp.odb`` and the detailed placement. It puts the eight bus clusters first, one at the middle of each group of four registers that drive ``ahb_hrdata``, then a cluster at each point of a 125 um grid that falls in a row (86 points), then a cluster wherever a logic cell in a row is still more than 90 um from one, moved toward the middle of the uncovered cells around it so that a line of clusters runs along a channel rather than its edges (53 clusters, in the channels, the west strip, the spine and along the east edge).

::

    [INFO FLW-0805] 139 spare clusters (86 on the grid, 53 added for cover), 8 bus clusters, 2010 spare cells checked
    [INFO FLW-0404] 2860 spare cells fixed

Two trials on release 1.1's global placement came first. Dropping the grid points that fell in macros and adding a cluster at each uncovered cell gave 86 and then 99 extra clusters, in rows of clusters 11 um apart along the channels: cells that global placement had left over the macros were counted as uncovered, and a cluster snapped to the nearest row did not cover the cell that called for it. Cells off the rows are now left to the check after legalization, and a cluster is added only if it covers its cell.

.. image:: r13_evidence/6_final_spares.png
   :width: 100%

The base of build S, with the spares in magenta (``make picture PICTURE_DB=.../base/6_final.odb``).

Spares by cell
--------------

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - area (um2)
   * - ``sg13g2_inv_1``
     - 310
     - 1,687
   * - ``sg13g2_nand2_1``
     - 310
     - 2,250
   * - ``sg13g2_nor2_1``
     - 278
     - 2,018
   * - ``sg13g2_nand4_1``, ``sg13g2_nor4_1``
     - 139 each
     - 1,513 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 139 each
     - 1,261 each
   * - ``sg13g2_xor2_1``
     - 139
     - 2,018
   * - ``sg13g2_mux2_1``
     - 139
     - 2,522
   * - ``sg13g2_buf_4``
     - 139
     - 2,018
   * - ``sg13g2_sdfrbp_1``
     - 139
     - 9,584
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 572, 278
     - 4,151, 2,018
   * - total
     - 2,860
     - 33,813

The spares are 5.28% of the 54,154 placed cells of the final base and 3.06% of its cell area. The plan's estimate was about 2,500 cells and 0.029 mm2. After legalization every logic cell lies within 92.0 um of a cluster's middle (92.9 um on the final databases of both revisions), and within 97.8 um of a spare of each single type (``make check-floorplan``, ``make check-spares``; ``r13_evidence/spares.txt``).

Checks
------

``make spare-selftest`` takes one spare input off its tie and sees each of the three checks fail on it: stitching stops with FLW-0106, the floorplan check reports the untied pin, and the chain trace of the scan shift simulation reports the open input. ``make check-spares`` on both final databases finds every spare ``FIRM``, every unused spare tied and open. The scan shift simulation of the final base traces 10,038 scan flops on 8 chains with the 139 spare flops left out and all 2,010 unused spares' ties checked, and passes; the four-state simulation passes. The sign-off's ``structure`` and ``equiv`` items pass without an entry for the spares, as does ``lvs``.

Both revisions before and after
-------------------------------

Release 1.1 is release run G (runs/r12_release_1_1.rst); release 1.2's figures are build S. Setup and hold are by the sign-off's extraction and, in brackets, with the fill taken as grounded (``make fill-bound``).

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.1
     - base, spares
     - late change, 1.1
     - late change, spares
   * - placed cells
     - 51,419
     - 54,154
     - 51,421
     - 54,154
   * - cell area (um2)
     - 1,070,654
     - 1,103,462
     - 1,070,819
     - 1,103,498
   * - utilization of the core less macros and keep-out
     - 66.2%
     - 68.2%
     - 66.2%
     - 68.2%
   * - setup, slow (ns)
     - +0.217 (+0.200)
     - +0.263 (+0.264)
     - +0.111 (+0.061)
     - +0.097 (+0.073)
   * - hold, fast (ns)
     - +0.031 (+0.029)
     - +0.032 (+0.030)
     - +0.032 (+0.031)
     - +0.032 (+0.031)
   * - density, Activ / Metal2 (lowest margins)
     - 35.96% / 36.63%
     - 36.10% / 36.51%
     - 35.96% / 36.50%
     - 36.10% / 36.30%
   * - density, Metal1 / Metal3 / Metal4 / Metal5
     - 38.61 / 37.05 / 40.11 / 39.78%
     - 38.60 / 36.83 / 39.23 / 39.74%
     - 38.56 / 36.95 / 39.55 / 39.65%
     - 38.54 / 36.61 / 38.70 / 39.43%
   * - density, TopMetal1 / TopMetal2
     - 31.81 / 35.33%
     - 31.23 / 35.33%
     - 31.22 / 35.33%
     - 30.71 / 35.33%
   * - static IR drop
     - 0.175%
     - 0.148%
     - 0.181%
     - 0.153%
   * - power on the workload (mW)
     - 48.42
     - 48.23
     - 49.95
     - 49.75

The leakage at the sign-off's power corner rose from 19.56 to 19.90 uW. Power on the workload fell by 0.2 mW with the new placement, 0.20 mW of it in the clock tree (16.81 against 17.01 mW in the base), since the spare flops are on no clock net. GatPoly reads 18.81% (was 18.99%).

Closing and the late change
---------------------------

The spares raised the density of each placement region by 2 to 3 points (column 63.3%, band 65.0%, channels 58.9 to 61.0%, against 61.5%, 63.1% and 56.5 to 58.2%), and the routed base started its closing rounds at -0.554 ns on a chip-buffer read path into the subtractor (release 1.1: -0.079 ns), where a ``sg13g2_buf_4`` drove 0.41 pF. The two closing rounds added 14 cells and one antenna buffer and resized or moved 22, and closed it (``r13_evidence/timing.txt``). The late change's rounds then started from a base at +0.002 ns at 8.138 ns with the fill grounded. Round 1 resized 7 cells and moved 3, and ended at -0.098 ns on the same subtractor endpoint after its rerouting and refill. Round 2 resized 2 and moved 1 and ended at +0.073 ns. In all, 9 resized and 4 moved, a touched share of 0.00024 (release 1.1: 0.00068). Each round's own ``equiv`` and ``frozen`` runs passed, and the clock tree is the base's.

Sign-off
--------

::

    SIGNOFF FAIL nandina_slic (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults
    SIGNOFF FAIL nandina_slic_eco (not signed off): 31 passed; failed: record; not applicable: levels, faults

Every check passed but ``record``, which compares the figures with runs/signoff.csv: the cell area is 3.1% above release 1.1's (within 2% is allowed), and the late change's touched share is 0.00024 against 0.00068. These are the spares and the new rounds, not a fault. runs/signoff.csv is recorded again on the clean build of release 1.2 before its release run, as the plan of that release requires for all four configurations. The hand-off views of both revisions (Liberty, SDC) changed with the new layouts and were copied into ``handoff/`` before these runs; the LEF and the pin table are unchanged.

The stricter antenna deck on the GDS of build S (``make antenna-strict-base``, ``antenna-strict-eco``): 31 rules, no marker on either revision (release 1.0.1's had four gate shapes within the allowance).

The kit's extra DRC rules with the density rules, on both revisions' GDS of build S (``make EXTRA_CORES=2 extra-drc-base``, ``extra-drc-eco`` at low priority, 68 to 70 minutes each): 862 rules, no marker counted on either (``r13_evidence/extra_drc_*.txt``). The wells table writes 2,064 NW.b1 markers on each revision, all inside the twelve SRAM outlines by ``flow/markers_in_macros.py`` (``r13_evidence/extra_drc_*_wells_markers.txt``), as on every release before; they are listed and not counted. The metal revisions were not run with these rules.

Not done in this run: the release run from a clean clone and the second clean build for the sums.
