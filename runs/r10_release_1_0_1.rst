Release 1.0.1
=============

Release 1.0.1 is commit 061fa6c: the repeatable flow of "Repeatable flow" (runs/r09_repeatable_flow.rst) with the hand-off views and recorded figures of its clean build C. The repository keeps no tag; this record names the commit.

Release run and second build
----------------------------

Release run E: ``make release`` on a clean clone of 061fa6c in ``/work/rel101``, with an empty build folder and 8 threads: the base flow from synthesis to GDS, the scan shift and four-state simulations, the hand-off views and the whole sign-off run of the base, the ECO rounds with each round's own ``equiv`` and ``frozen`` run, the late change's hand-off views and its whole sign-off run, then ``signoff run --release`` for both configurations and the SHA-256 of the built views and of every stage file. It started at 03:37 and ended at 06:07 (2 h 29 min).

Second build F, side by side with E: a clean clone of the same commit in ``/var/tmp/repeat/a_third_checkout_for_the_second_release_build/nandina-slic`` (a path 62 characters longer), with an 11,000-character variable, ``LANG=C.UTF-8`` and ``TMPDIR=/var/tmp`` added to the environment and an empty build folder, 8 threads: ``make finish handoff``, ``make eco-finish eco-handoff`` and ``make release-sums``, without the sign-off runs (03:37 to 05:01).

Every sign-off run of E ended SIGNOFF PASS: the base's whole run (31 passed; frozen, levels and faults not applicable, with ``rebuilt`` and ``record`` passing against the committed views and ``runs/signoff.csv``) and its ``--release`` run, each ECO round's ``--only equiv,frozen`` run (2 passed each; 0 cells added or removed, 6 resized, 4 moved), the late change's whole run (32 passed; levels and faults not applicable) and its ``--release`` run. The scan shift (10,038 scan flops on 8 chains) and four-state simulations passed, the clock-tree check found the tree unchanged, and the two pin tables match, 285 rows. The run's build steps, verdict lines and figures are in ``r10_evidence/release_run.txt``.

Sums of the two builds
----------------------

``build/release/SHA256SUMS`` (12 files: the final database and GDS of both revisions and the GDS, netlist and SPEF of both hand-offs) and ``build/release/STAGE_SHA256SUMS`` (52 files: the synthesis netlist, every stage database and extraction of both revisions, both final DEF and every hand-off view) are the same, line for line, in E and F. The GDS sums of the two builds are equal now that it is written without time stamps, and so are the SPEF sums.

The SHA-256 of the built views (``build/release/SHA256SUMS``, committed as ``r10_evidence/release_sha256.txt``):

.. code-block:: text

   070088c7fedd7fc5b26a55d450c5e02c00138e5e9f83b308aa7742220d3ba73d  flow/results/ihp-sg13g2/nandina_slic/base/6_final.odb
   0cc1d3d9419c28274fd808b41e279411ba324fbd1a1f702534011d395e242f09  flow/results/ihp-sg13g2/nandina_slic/base/6_final.gds
   4cb2474cc40af8dffe1217a0e7d8323a216e09842738112bd22f7420eacc2ce1  flow/results/ihp-sg13g2/nandina_slic/eco/6_final.odb
   cff24b0eb8631eb92aec6c08650a92e58afc4db0d039914f9d15b902a61984c8  flow/results/ihp-sg13g2/nandina_slic/eco/6_final.gds
   0cc1d3d9419c28274fd808b41e279411ba324fbd1a1f702534011d395e242f09  handoff/nandina_slic.gds
   b30ee3d5e7da4b74ca4a6862428393021eb54970515a9c0f46a3eb2f47abcbfb  handoff/nandina_slic.v
   824a4ec9aed19fd1ad56217d6fe71b16f3b06e0f26e20b64a432f2e8cb7ce85c  handoff/nandina_slic_slow.spef
   93f249e2ecd81161ef8e74ca97e07f27f93b65968dbb903d9345dce20fde6672  handoff/nandina_slic_fast.spef
   cff24b0eb8631eb92aec6c08650a92e58afc4db0d039914f9d15b902a61984c8  handoff_eco/nandina_slic.gds
   292de1a196992d7822ece9b4e9373f7c9d0a8870b194b902d82bb1d4d77a2554  handoff_eco/nandina_slic.v
   e88b3b723dd783e69f1ae7c461ddd9c1dbf35812766689805f0fb37f34cbed33  handoff_eco/nandina_slic_slow.spef
   a8fabaf9da3bf807886f0185f260352555d4700eb42ca0c80981d02ae3e98af1  handoff_eco/nandina_slic_fast.spef

Against builds C and D of "Repeatable flow" (commit 18cc306, the same stage scripts): every database, DEF, netlist, Liberty, SDC and LEF is the same; the extractions differ from theirs only in the ``*DATE`` line, which 18cc306 still wrote with the time, and the GDS of C and D, written again without time stamps, have the sums above.

Measured
--------

The figures of the whole sign-off runs are those of build C, which "Repeatable flow" lists in full, and ``runs/signoff.csv`` holds them.

.. list-table:: Sign-off figures, func mode
   :header-rows: 1

   * - figure
     - base at 8.4005 ns
     - late change at 8.1380 ns
   * - setup slack, slow corner
     - +0.217 ns (u_chip_buffer/_3096_ to u_subtractor/_1283_)
     - +0.004 ns (the same path)
   * - hold slack, fast / typical / slow
     - +0.031 / +0.060 / +0.119 ns
     - the same
   * - port registers from the mean, slow corner (limit 0.5 ns in func, 1.2 ns in shift)
     - 0.301 ns in func, 0.380 ns in shift
     - the same
   * - clock-pin transition, typical (limit 150 ps)
     - 81 ps
     - 81 ps
   * - capacitance, transition, fanout, antenna, DRC (main rules), LVS, routing
     - clean
     - clean
   * - IR drop, power on the workload
     - 0.175% (2.10 mV), 48.4 mW (clock 17.0)
     - 0.181% (2.17 mV), 50.0 mW (clock 17.5)
   * - cell area, wire length
     - 1,070,650 um2, 3,591,880 um
     - 1,070,680 um2, 3,591,790 um
   * - touched share (goal at most 0.03)
     - not applicable
     - 0.00019

Endpoints of the base with less than the late change's 0.2625 ns of setup slack at the sign-off's corners: 4, at the slow corner, the four that round 0 found failing at 8.1380 ns.

By the flow's own reports on this build: global route had no overflow; after the tree the 143 port registers of ``core_clk`` lay -0.188 to +0.158 ns from the mean at the slow corner, and the SRAM clock pins 0.262 to 0.367 ns ahead of it (``r10_evidence/excerpts/clock_tree.txt``). Closing round 1 added 19 cells and resized or moved 32, round 2 resized or moved 4, and neither needed an antenna buffer. Excerpts and pictures: ``r10_evidence/`` (made by ``make evidence`` on build C, whose databases are the same as this run's).

.. image:: r10_evidence/6_final.png
   :width: 100%

.. image:: r10_evidence/6_final_setup_paths.png
   :width: 100%

The ten worst setup paths of the base all start at ``u_chip_buffer/_3096_``, a read-select register in channel C2, and end in the subtractor beside the east pins.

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
     - -0.045 / -0.157 ns
     - +0.119 / +0.031 ns
     - 4 (u_subtractor/_1283_, _1293_, _1294_, _1290_)
     - none
     - 0, 0
     - the base itself
   * - 1
     - +0.004 / 0 ns
     - +0.119 / +0.031 ns
     - 0
     - 0 / 6 / 4 / 0
     - 0.00019, 0.00019
     - pass, pass
   * - 2 (final)
     - +0.004 / 0 ns
     - +0.119 / +0.031 ns
     - 0
     - 0 / 0 / 0 / 0
     - 0, 0.00019
     - pass, pass

Round 1 resized ``u_chip_buffer/_1537_``, ``_1789_``, ``_1987_`` and ``_2311_`` from ``sg13g2_nand2_1`` to ``nand2_2``, ``place12563`` from ``buf_1`` to ``buf_2`` and ``place12745`` from ``buf_4`` to ``buf_8``, moved four of them with every other cell locked, and rerouted 15 nets with no routing or antenna violation; the sign-off's ``frozen`` item counts 27 nets rerouted against the base. Round 2 found nothing. The share counts a resized cell that also moved twice, as the goal does: (0 + 0 + 6 + 4) / 51,419. The clock-tree check found the tree unchanged, and the two pin tables match, 285 rows.

Checks beyond the release bar
-----------------------------

Run once on each revision's final GDS of build C (the same layout as this run's; ``make extra-drc-base``, ``extra-drc-eco``, ``antenna-strict-base``, ``antenna-strict-eco``, at low priority beside E and F).

The kit's extra DRC rules: 862 rules, no marker counted on either revision (``r10_evidence/extra_drc_base.txt``, ``extra_drc_eco.txt``). The wells table writes 2,064 NW.b1 markers on each revision, and ``flow/markers_in_macros.py`` finds all of them inside the twelve SRAM outlines of the final DEF (``extra_drc_*_wells_markers.txt``), as on release 1.0; the sign-off takes the kit's SRAMs as black boxes, so they are listed here and not counted. Density was not checked.

The stricter antenna deck: 16 markers on each revision, Ant.b on Metal4, Metal5, TopMetal1 and TopMetal2 for four gate shapes, two at (1799.67, 1087.62) and (1799.67, 1085.98) um with a cumulative ratio of 200.4 and two at (1764.00, 713.57) and (1762.65, 711.68) um with 200.2, against 200. All lie within the ratio of 220 that may stand (``antenna_strict_base.txt``, ``antenna_strict_eco.txt``); they are listed as a weakness of the layout, and the sign-off's antenna check is clean.

CI
--

A CI dry run of commit 998a8d0 (the flow of this release with the records of "Repeatable flow") on a clean clone with an empty home folder passed (``.ci/run``, 8 min 51 s); its placed database matched ``flow/place_digest.txt``. A second CI dry run, of commit e215411 (this record), passed in 7 min 36 s, its placed database again matching the digest.
