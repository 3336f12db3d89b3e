Release 1.0
===========

.. note::

   Superseded in part by "Repeatable flow" (runs/r09_repeatable_flow.rst): the conclusion below that the clean flow repeats held only in one checkout path and one environment. Two steps of the flow gave results that follow the memory addresses of the tool's objects, and a build in another path gave another layout, whose views did not match those of this release. Release 1.0's sums stand for its own run only. The statement that commit 14f0833 is tagged ``v1.0`` held in the working repository only; the landed repository keeps no tag.

The release run is ``make release`` on a clean clone of commit 14f0833 with an empty build folder, 8 threads: the base flow from synthesis to GDS, the scan shift and four-state simulations, the hand-off views and the whole sign-off run of the base, the ECO rounds with each round's own ``equiv`` and ``frozen`` run, the late change's hand-off views and its whole sign-off run, then ``signoff run --release`` for both configurations and the SHA-256 of the built views. It started at 17:54 and ended at 20:31 (2 h 37 min), and every sign-off run in it ended SIGNOFF PASS: the base's whole run (31 passed; frozen, levels and faults not applicable) and its ``--release`` run, each ECO round's ``--only equiv,frozen`` run (2 passed each), the late change's whole run (32 passed; levels and faults not applicable) and its ``--release`` run. The scan shift and four-state simulations passed, the clock-tree check found the tree unchanged, and the two pin tables match, 285 rows. The run's verdict lines and figures are in ``r08_evidence/release_run.txt`` and the SHA-256 of the built views in ``r08_evidence/release_sha256.txt``. Commit 14f0833 is tagged ``v1.0``.

A first clean run failed the hand-off views
-------------------------------------------

The first ``make release``, on a clean clone of commit 9d45f59, built the base from an empty folder and ended its whole sign-off run SIGNOFF FAIL with 30 checks passed and one failed: ``rebuilt``. The Liberty views (867 entries of the fast view, 895 of the slow one) and the SDC that it built differed from those committed in ``handoff/``. Its setup slack was +0.239 ns, against +0.266 ns in the run of "Base sign-off and late change", and every other check passed.

Cause: the committed views and the recorded figures came from the run of "Base sign-off and late change", which rebuilt the flow from the detailed placement on, in a build folder kept across sessions, from the global placement database that earlier runs had left there. The content stamps of every stage were the same in both folders, and the logs of synthesis, floorplan and global placement are the same line for line. The logs first differ in the detailed placement, after ``optimize_mirroring``: HPWL 2,629,949.9 um in the kept folder against 2,629,942.1 um in the clean one. Three builds from an empty folder (the two CI dry runs of the last record and this one) all read 2,629,942.1 um, and the final DEF of this build and of the release run are the same line for line, so the clean flow repeats. Whether the kept global placement database differed in something that its log does not show, or the detailed placement run itself did, was not found. The figures of "Base sign-off and late change" are therefore not those of a clean build.

On the clean base, the late change starts from a base with 0.239 ns, less than the 0.2625 ns between the two periods. Round 0 read -0.023 ns (TNS -0.057 ns, 3 endpoints, all into the subtractor's registers from the chip buffer's read data) at 8.1380 ns, and the rounds then had their first real work. The clean build's hand-off views and the figures of both revisions were recorded from this build (``signoff run --record``, both SIGNOFF PASS, 30 and 31 checks passed) and committed in 14f0833 with the integration notes brought up to date, and the release run was started again from that commit.

Measured
--------

.. list-table:: Sign-off figures, func mode, from the whole sign-off runs of the release run
   :header-rows: 1

   * - figure
     - base at 8.4005 ns
     - late change at 8.1380 ns
   * - setup slack, slow corner
     - +0.239 ns (u_chip_buffer/_3098_ to u_subtractor/_1303_)
     - +0.008 ns
   * - hold slack, fast / typical / slow
     - +0.030 / +0.069 / +0.119 ns
     - the same
   * - port registers from the mean (limit 0.5 ns in func, 1.2 ns in shift)
     - 0.293 ns in func (fab_clk, slow), 0.464 ns in shift
     - the same
   * - clock-pin transition, typical (limit 150 ps)
     - 84 ps
     - 84 ps
   * - capacitance, transition, fanout
     - clean (worst SRAM output load 30.6 fF against 64; worst slew an SRAM address pin at 0.152 ns against 0.595)
     - clean
   * - antenna, DRC (main rules), LVS, routing
     - clean
     - clean
   * - IR drop, power on the workload
     - 0.18% (2.16 mV), 48.4 mW (clock 17.0)
     - 0.19% (2.23 mV), 50.0 mW (clock 17.6)
   * - placed cells, cell area
     - 51,380, 1,070,391 um2
     - 51,380, 1,070,413 um2
   * - die area (goal 3,658,000 to 3,672,000 um2)
     - 3,665,063 um2
     - 3,665,063 um2
   * - touched share (goal at most 0.03)
     - not applicable
     - 0.00016

Endpoints of the base with less than the late change's 0.2625 ns of setup slack at sign-off's corners: 3, the three that round 0 found failing at 8.1380 ns.

By the flow's own reports on this build: global route had no overflow (31.1% of resources, ``r08_evidence/excerpts/congestion.txt``); after the tree the 143 port registers of ``core_clk`` lay -0.188 to +0.162 ns from the mean at the slow corner, and the SRAM clock pins 0.262 to 0.367 ns ahead of it (``clock_tree.txt``). Evidence: ``r08_evidence/`` (report excerpts and pictures made by ``make evidence`` on the first clean build, whose final DEF is the same as the release run's line for line apart from its header: the ten worst setup paths at the slow corner and hold paths at both corners with their stage delays, the worst slew and capacitance pins, the clock arrival by group, the congestion summary, the layout by unit with a scale, and the worst setup paths on the floorplan).

.. image:: r08_evidence/6_final.png
   :width: 100%


Late change
-----------

.. list-table:: ECO rounds (func, slow corner setup; hold slow / fast; each round timed on its own extraction)
   :header-rows: 1

   * - round
     - setup WNS / TNS
     - hold WNS
     - failing endpoints
     - added / resized / moved / removed
     - share, round and since base
     - ``equiv`` and ``frozen`` on the round's database
   * - 0, frozen base
     - -0.023 / -0.057 ns
     - +0.119 / +0.030 ns
     - 3 (u_subtractor/_1303_, _1283_, _1313_)
     - none
     - 0, 0
     - the base itself
   * - 1
     - +0.008 / 0 ns
     - +0.119 / +0.030 ns
     - 0
     - 0 / 4 / 4 / 0
     - 0.00016, 0.00016
     - pass, pass (0 changes of logic, pins, pin order, outline and clock tree)
   * - 2 (final)
     - +0.008 / 0 ns
     - +0.119 / +0.030 ns
     - 0
     - 0 / 0 / 0 / 0
     - 0, 0.00016
     - pass, pass

Round 1's repair resized four cells of the chip buffer's read path into the subtractor, ``u_chip_buffer/_1537_`` and ``_2275_`` from ``sg13g2_nand2_1`` to ``nand2_2``, ``place12745`` from ``buf_4`` to ``buf_8`` and ``place14547`` from ``buf_2`` to ``buf_4``, legalized with every other cell locked, and rerouted their 9 nets with no routing or antenna violation (6.9 minutes); the sign-off's ``frozen`` item counts 18 nets rerouted against the base. Its own timing read +0.010 ns on the repair's estimate and +0.008 ns on the round's extraction, as the whole sign-off did. Round 2 found nothing to repair. The share counts a resized cell that also moved twice, as the goal does: (0 + 0 + 4 + 4) / (51,380 - 0 + 0). The clock-tree check of the project found 0 cells resized and 0 differences, and the late change's pin table matches the base's, 285 rows.

Checks beyond the release bar
-----------------------------

Run once on each revision's final GDS, on the first clean build (the same layout as the release run's), and before that on the layout of "Base sign-off and late change".

The kit's extra DRC rules (``make extra-drc-base``, ``extra-drc-eco``; ``signoff run --only drc`` with ``[decks] extra_rules = true``, 3 threads each): 862 rules, no marker counted, 32 and 33 minutes (``r08_evidence/extra_drc_base.txt``, ``extra_drc_eco.txt``; on the earlier layout the same, ``r07_layout_extra_drc_*.txt``). The deck's wells table writes 2,064 NW.b1 markers on each revision, the same number in the main rules' run of the whole sign-off. ``flow/markers_in_macros.py`` compares each marker's box with the SRAM outlines of the final DEF: all 2,064 lie inside SRAM outlines, none in the block's own layout (``extra_drc_*_wells_markers.txt``). The sign-off takes the kit's SRAMs as black boxes and does not check inside them, so these markers are the kit's macro layout as the deck reads it, and are listed here rather than counted.

The stricter antenna deck (``make antenna-strict-base``, ``antenna-strict-eco``), built at run time from the kit's deck: 16 markers on each revision, all Ant.b on Metal4, Metal5, TopMetal1 and TopMetal2 for four gate shapes, two at (1762.7, 711.7) and (1764.0, 713.6) um with a cumulative ratio of 201.8, and two at (1761.8, 276.9) and (1761.8, 278.6) um with 200.1, against 200. All lie within the ratio of 220 that may stand, so none is counted a miss (``antenna_strict_base.txt``, ``antenna_strict_eco.txt``). They are listed as a weakness of the layout; the sign-off's antenna check is clean. On the earlier layout the deck found 8 markers at 200.5.

CI
--

A CI dry run of commit 48405f2 (this record) on a clean clone with an empty build folder and an empty home folder passed (``.ci/run``, 7 min 59 s).
