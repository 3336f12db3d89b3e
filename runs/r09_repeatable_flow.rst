Repeatable flow
===============

Release 1.0 (runs/r08_release.rst) held that the clean flow repeats, because three builds from an empty folder agreed. A build of commit 401feca in another checkout path, with an empty home folder and a different environment, did not repeat it: its detailed placement read 2,629,952.4 um of HPWL after ``optimize_mirroring`` (release run 2,629,942.1 um, the kept build of r07 2,629,949.9 um) from logs that agree up to that step, its closing round 1 found 16 setup endpoints at -0.105 ns, and its whole sign-off failed ``rebuilt`` on the Liberty and SDC views (1,020 and 945 entries). The three builds that agreed had run in one checkout path and one environment.

This record finds the steps whose results follow the environment, fixes them, and compares two clean builds in two paths stage by stage.

Method
------

First, two builds of commit 401feca from empty build folders, to detailed placement: A in ``/work/bA`` and B in a checkout path 58 characters longer with a 3,000-character variable added to the environment. Their synthesis netlists, floorplan and global placement databases were the same; their detailed placement databases were not (``b09da6e2`` and ``dea61b8e``).


Then each suspect step was run on its own from one saved input database, three times at 8 threads: twice in one checkout (``/work/bA``, environment A) and once in a checkout with a longer path and a 3,000-character variable added to the environment (environment B). The databases that the step wrote were compared by SHA-256; the database files of this OpenROAD build are the same byte for byte when their contents are (the floorplan and global placement databases of the two builds below match, from different paths). Where they differed, both were written as DEF and compared line by line.

Then two complete builds from empty build folders at the fix's commit, 18cc306: C in ``/work/bC`` with the machine's default environment, and D in a checkout whose path is 72 characters longer, with a 7,000-character variable and ``LANG=C.UTF-8`` added. Every stage database of both revisions, the final DEF, netlists, SPEF, Liberty, SDC, LEF and GDS were compared by SHA-256.

Steps found
-----------

``optimize_mirroring`` in detailed placement. From one global placement (SHA-256 ``f7de517c``, the same in every build), the detailed placement stage of the flow as released gave 2,629,949.9 um after mirroring in environment A (17,675 cells mirrored) and 2,629,944.5 um in environment B (17,674), from the same legalized placement (2,669,616.9 um in both; the database written just before mirroring is the same in all three runs). Run on its own in a fresh session on that saved database, ``optimize_mirroring`` gave 2,629,952.4 um in both environments, the figure of the build that failed. The cause, from the placer's source: it keeps the nets' boxes in a table hashed by the nets' memory addresses, takes them out in the table's order and sorts them by length, so that nets of equal length come in an order that depends on where the nets lie in memory, and the greedy pass that follows takes the cells in that order. The addresses depend on what the session allocated before: the repair and buffering before mirroring, the file paths and the environment. A fixed thread count does not cover this.

Fix: ``flow/mirror.tcl`` does the same greedy mirroring with every order taken from the database: nets longest first, nets of equal length in block order, pins in the database's order, and each flip kept unless the summed length of the cell's nets grows. It mirrors 17,674 of 42,464 candidates, HPWL of the nets of up to 100 pins from 2,659,963.0 to 2,620,269.2 um (-1.49%), and its 3_place database (``7318286c``) is the same in environments A, A again and B. It is also the database that ``optimize_mirroring`` writes in a fresh session, where the nets lie in memory in block order. The placement timing report (``timing_place.txt``: WNS 0, the SRAM read paths +0.825 to +1.041 ns) is the same as with ``optimize_mirroring``.

Found on the way: the flipped orientations do not survive the next stage. The clock stage legalizes again with ``detailed_placement``, which puts every cell back into its row's orientation: the placed database has 8,878 FN and 8,796 S cells, the first clock-stage database none. The clock stage, run from the database of ``optimize_mirroring``, from that of ``flow/mirror.tcl`` and from the database with no mirroring at all, wrote the same databases (4_0_tree ``011ce31a``, 4_1_cts ``91fb0bd0``). So the mirroring has had no effect on any routed layout of this project, release 1.0 included; leaving it out costs nothing at sign-off, since every later database is the same, and 1.5% of HPWL on the placed database only. It is kept, now repeatable, and the README lists it as a known point.

The clock stage's branch order. ``flow/clock.tcl`` balanced the branches in the order of ``lsort`` on their object handles, which are strings of the objects' memory addresses. Run on its own from one placed database, the clock stage gave the same database twice in environment A (``a2aa5dda``) and another in environment B (``e4909af8``): 408 component lines differ, the delay buffers ``clock_delay_*`` (1,004 in all) taking other names and places, and 865 lines of the DEF in all. Fix: the branches are taken in block order. The fixed stage gave the same database (``91fb0bd0``) in A, A again and B.

No other step of the flow's scripts sorts or keys on object handles (searched: ``lsort``, ``array``, dictionaries keyed by handles, in ``flow/*.tcl``).

Two outputs carried the time of writing. ``write_spef`` writes it into the ``*DATE`` line of every extraction, and the kit flow's stream-out writes it into the GDS library and structure headers. The extractions of the flow and of the hand-off are now written with a fixed ``*DATE`` line (``flow/spef_date.tcl``, which stops with error FLW-0604 on a file without one, seen once on a two-line text without it), and the GDS of both revisions is written again by KLayout with its time stamps off (``flow/gds_no_timestamp.py``; the layout itself is read and written unchanged).

Two clean builds
----------------

Builds C and D of commit 18cc306 (the two fixes above), from empty build folders, ran side by side: the base flow to GDS, the hand-off views, the ECO rounds and the late change's views. ``r09_evidence/builds_C_D_sums.txt`` lists the SHA-256 of all 52 files that each wrote: the synthesis netlist, every stage database of both revisions, every extraction, the final DEF of both revisions and every hand-off view.

.. list-table:: Builds C and D, stage by stage
   :header-rows: 1

   * - files
     - result
   * - synthesis netlist; floorplan, global and detailed placement, clock tree (three databases), global route, detailed route, closing rounds 1 and 2 and final databases of the base; ECO rounds 0 to 2 and final database of the late change
     - the same, byte for byte
   * - final DEF, netlist, LEF, Liberty at both corners, SDC and pin table of both revisions
     - the same, byte for byte
   * - the 19 extractions (flow's and hand-off's)
     - the same apart from the ``*DATE`` line
   * - GDS of both revisions
     - the same once both are written again without time stamps

On C, ``signoff run`` with ``--record`` ended SIGNOFF PASS for the base (30 passed; frozen, levels, faults and record not applicable, the record being written) and for the late change (31 passed), with the hand-off views of C in ``handoff/`` and ``handoff/eco/``; ``runs/signoff.csv`` holds their figures. Its LEF and pin tables are those of release 1.0; its Liberty and SDC views are not, since the clock tree differs from release 1.0's.

Figures of build C
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base at 8.4005 ns
     - late change at 8.1380 ns
   * - setup slack, slow corner
     - +0.217 ns (u_chip_buffer/_3096_ to u_subtractor/_1283_)
     - +0.004 ns
   * - hold slack, fast / typical / slow
     - +0.031 / +0.060 / +0.119 ns
     - the same
   * - port registers from the mean, slow corner (limit 0.5 ns in func, 1.2 ns in shift)
     - 0.301 ns in func (fab_clk), 0.380 ns in shift
     - the same
   * - clock-pin transition, typical (limit 150 ps)
     - 81 ps
     - 81 ps
   * - IR drop (VDD), power on the workload
     - 0.175% (2.10 mV), 48.4 mW (clock 17.0)
     - 0.181% (2.17 mV), 50.0 mW (clock 17.5)
   * - cell area, wire length
     - 1,070,650 um2, 3,591,880 um
     - 1,070,680 um2, 3,591,790 um

Endpoints of the base with less than the late change's 0.2625 ns of setup slack at the sign-off's corners: 4, all at the slow corner, into ``u_subtractor/_1283_``, ``_1293_``, ``_1294_`` and ``_1290_`` from ``u_chip_buffer/_3096_`` (+0.217 to +0.229 ns). ECO round 0 found the same four failing at 8.1380 ns (-0.045 ns, TNS -0.157 ns, in the sign-off's func mode). Round 1 resized six cells of the chip buffer's read path into the subtractor, ``u_chip_buffer/_1537_``, ``_1789_``, ``_1987_`` and ``_2311_`` from ``sg13g2_nand2_1`` to ``nand2_2``, ``place12563`` from ``buf_1`` to ``buf_2`` and ``place12745`` from ``buf_4`` to ``buf_8``, moved four of them, and rerouted 15 nets with no routing or antenna violation: +0.004 ns on its own extraction. Round 2 found nothing. Each round's ``--only equiv,frozen`` run passed. The touched share is 0.00019 by the goal's count, (6 + 4) / 51,419.

Repeatability check in CI
-------------------------

``make ci`` now writes the placed database of its own flow as DEF and compares it with ``flow/place_digest.txt``, a generated file (``make place-digest-renew``, ``flow/layout_digest.py``) holding the SHA-256 of the DEF and of each of its sections. The digest was written from build C and matches build D, and a CI dry run on a clean clone in a third path (``/var/tmp/ci1/clone``) with an empty home folder matched it and passed (10 min 57 s, with builds C and D running beside it). The placed database of the flow before the fixes (build A) fails it, in ``COMPONENTS`` (``r09_evidence/place_digest_on_release_1_0_flow.txt``), and ``make place-digest-selftest``, also in CI, checks that the comparison fails on a flipped cell and refuses a DEF without nets and a missing digest file.

What was not covered
--------------------

Only one host was available: the builds differ in checkout path, environment size, locale and temporary folder, not in processor, kernel or installed tools. The digest and the sums hold only for this OpenROAD, Yosys and KLayout build; another tool version is expected to give other sums, and the digest is renewed when the flow changes on purpose. A step whose result follows memory addresses only rarely could still be missed by three builds; the search of the flow's own scripts for sorts and keys on object handles found the one fixed here, and the tools' own code was read only for ``optimize_mirroring``.
