Release 1.2
===========

Release 1.2 is commit ae2a45f. It adds spare cells to both revisions (runs/r13_spare_cells.rst) and a metal revision of each that adds the read-only ``VERSION`` register by a metal-only ECO on those spares (runs/r14_metal_eco.rst). ``runs/signoff.csv`` holds the rows of all four configurations, recorded from build S with ``--record`` and committed first (65ed319); ae2a45f differs from the commit of the last working runs (0648ffd) only in two configuration files for the kit's extra DRC rules on the metal revisions and their make targets, which the build does not read. The repository keeps no tag; this record names the commit.

Machine
-------

AMD EPYC, family 25, **model 17**, stepping 1, 15 cores under KVM; Linux 7.3.0-fc-v793; OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8, signoff 1.6d; booted at 20:20 UTC on 25 December, before both runs (``r15_evidence/machine.txt``). Releases 1.0.1 and 1.1 and build S ran on the machine booted at 01:28 UTC that day, an AMD EPYC of model 1 (runs/r12_release_1_1.rst), so this is another processor model, with the same kernel and tool builds.

Release run and second build
----------------------------

Release run A: ``make release`` on a clean clone of ae2a45f in ``/work/rel12``, with an empty build folder and 8 threads (20:23:23 to 01:46:27 UTC). It built the base from synthesis to GDS with its spares and fill, ran the scan shift and four-state simulations, the hand-off views and the fill bound, and the base's whole sign-off; then the late change's two ECO rounds, each with its own ``equiv`` and ``frozen`` run, its hand-off views, fill bound and whole sign-off; then the patched RTL and testbench copies, their synthesis, both metal-only ECOs with their frozen-layer and layer comparisons, the metal revisions' hand-off views, fill bounds, scan shift and four-state simulations and whole sign-offs; then ``signoff run --release`` of all four configurations and the sums (``r15_evidence/release_run.txt``).

Release run A ended with exit 0 at 01:46:27 UTC. Its whole runs:

::

    SIGNOFF PASS nandina_slic: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS nandina_slic_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS nandina_slic_metal1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS nandina_slic_eco_metal1: 32 passed; not applicable: levels, faults

Each ECO round's own ``equiv`` and ``frozen`` run passed (round 1: 7 resized, 3 moved, 25 nets rerouted by the sign-off's count; round 2: 9 resized and 4 moved since the base, 31 nets). The ``lock``, ``rebuilt`` and ``record`` items passed in every whole run, against the locked files, the committed hand-off views and the rows of ``runs/signoff.csv``. The four ``signoff run --release`` runs (``build/signoff/release_*``) ended with the same four verdict lines, and ``make release-sums`` wrote 32 built files to ``build/release/SHA256SUMS`` and 86 stage files to ``build/release/STAGE_SHA256SUMS``.

Second build B, side by side with A: a clean clone of ae2a45f in ``/var/tmp/repeat/another_checkout_for_the_second_clean_build_of_release_1_2_of_the_block/nandina-slic`` (a path 100 characters long, 89 longer than A's), with an 11,000-character variable, ``LANG=C.UTF-8`` and ``TMPDIR=/var/tmp/h12_tmp`` in the environment and an empty build folder, 8 threads: ``make finish handoff``, ``make eco-finish eco-handoff``, ``make metal-design-base metal-design-eco metal-synth-base metal-synth-eco``, ``make metal1 eco_metal1 handoff-metal1 handoff-eco_metal1`` and ``make release-sums`` (20:23:24 to 22:19:38 UTC, exit 0; ``r15_evidence/second_build.txt``). Both metal revisions' layer comparisons passed in B as in A: every layer below Metal1 equal, nine masks changed (Metal1 to Metal5, Via1 to Via4), 16 spares and 38 nets in the base's, 8 spares and 24 nets in the late change's.

Sums of the two builds
----------------------

``build/release/SHA256SUMS`` (32 files: the final database and GDS of all four layouts, and the GDS, netlist and both SPEF pairs of all four hand-offs) and ``build/release/STAGE_SHA256SUMS`` (86 files: the synthesis netlists, every stage database and extraction, both final DEF of each revision and every hand-off view) of B were checked against A's files with ``sha256sum -c``: all 32 and all 86 are the same, and the two sum files are equal byte for byte (``r15_evidence/sums_compare.txt``). The SHA-256 of the built views are in ``r15_evidence/release_sha256.txt`` and the README, the stage files in ``r15_evidence/stage_sha256.txt``.

The hand-off Liberty (slow and fast), SDC, LEF and pin table of all four revisions, which were committed in ``handoff/`` from build S on the model-1 machine, are the same files in B, byte for byte (20 files, ``cmp``), and the ``rebuilt`` item of each of A's whole runs holds them to A's build. Since the Liberty timing is written from the routed, extracted layout, both clean builds on this model-17 machine repeat build S's layouts as far as those views show. B's synthesis netlist, floorplan and global placement also have the sums that release 1.1 recorded for the same stages (``r12_evidence/stage_sha256.txt``): the spares come after global placement. This is one more processor model with the same kernel and tools; other kernels and tool builds were not tried.

Sign-off figures
----------------

.. list-table:: Figures of A's whole runs, func mode (``build/signoff/NAME/report.json``; verdict lines in ``r15_evidence/release_run.txt``)
   :header-rows: 1

   * - figure
     - base at 8.4005 ns
     - late change at 8.1380 ns
     - base's metal revision
     - late change's metal revision
   * - verdict
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 32 passed
     - SIGNOFF PASS, 32 passed
     - SIGNOFF PASS, 32 passed
   * - setup slack, slow corner
     - +0.263 ns
     - +0.097 ns
     - +0.241 ns
     - +0.097 ns
   * - setup slack with the fill grounded (``make fill-bound``)
     - +0.264 ns
     - +0.073 ns
     - +0.198 ns
     - +0.057 ns
   * - hold slack, fast / typical / slow
     - +0.032 / +0.066 / +0.128 ns
     - +0.032 / +0.066 / +0.128 ns
     - +0.032 / +0.066 / +0.128 ns
     - +0.031 / +0.066 / +0.128 ns
   * - hold slack with the fill grounded, fast / slow
     - +0.030 / +0.130 ns
     - +0.031 / +0.132 ns
     - +0.030 / +0.130 ns
     - +0.030 / +0.132 ns
   * - port registers from the mean, slow corner (largest over both modes)
     - 0.295 ns
     - 0.295 ns
     - 0.296 ns
     - 0.296 ns
   * - clock-pin transition, typical (limit 150 ps)
     - 84 ps
     - 84 ps
     - 84 ps
     - 84 ps
   * - IR drop, power on the workload
     - 0.148% (1.77 mV), 48.23 mW (clock 16.81)
     - 0.153% (1.83 mV), 49.75 mW (clock 17.33)
     - 0.148% (1.77 mV), 48.23 mW (clock 16.81)
     - 0.153% (1.83 mV), 49.75 mW (clock 17.33)
   * - placed cells, cell area
     - 54,154, 1,103,462 um2
     - 54,154, 1,103,498 um2
     - 54,154, 1,103,462 um2
     - 54,154, 1,103,498 um2
   * - wire length
     - 3,653,037 um
     - 3,653,067 um
     - 3,654,427 um
     - 3,654,234 um
   * - lowest density margins, Activ / Metal2
     - 36.10% / 36.51%
     - 36.10% / 36.30%
     - 36.10% / 36.50%
     - 36.10% / 36.29%
   * - touched share (goal at most 0.03), nets rerouted (the sign-off's figure)
     - not applicable
     - 0.00024, 31
     - 0 (``frozen`` holds the base layers), 39
     - 0, 25
   * - ``frozen``
     - not applicable
     - 5 of 5 (logic, pins, pin order, outline, clock tree)
     - 9 of 9 (base layers, pins, pin order, outline, clock tree, TopMetal1, TopMetal2, TopVia1, TopVia2)
     - 9 of 9 (the same)

Capacitance, transition, fanout, antenna, DRC with the density rules, LVS and routing are clean in all four; coverage 99.7% of lines and 99.5% of branches, mutants 96.7% and 100% in control, the bench 40,960 cycles a slot. The figures of all four runs equal the rows of ``runs/signoff.csv`` that were recorded from build S (each ``record`` item passed with the same printed values), and the base's and late change's figures equal those of build S in runs/r13_spare_cells.rst. The ECO rounds of A resized 7 cells and moved 3 (round 1, -0.098 ns with the fill grounded), then resized 2 and moved 1 (round 2, +0.073 ns), as in build S. The base's first closing round put one antenna buffer beside a gate pin that the diodes left over the ratio (``[INFO FLW-0602] 1 antenna buffers beside gate pins that the diodes left over the ratio`` in ``5_3_close_1.log``), as in build S.

Checks beyond the release bar
-----------------------------

The kit's extra DRC rules with the density rules on all four final GDS of second build B, whose layouts are A's (``make EXTRA_CORES=3 extra-drc-metal1``, ``extra-drc-eco_metal1``, 22:20 to 22:55 UTC, then ``extra-drc-base``, ``extra-drc-eco``, 00:15 to 00:55 UTC, each at low priority beside A): 862 rules, no marker counted on any (``r15_evidence/extra_drc_*.txt``). The wells table writes 2,064 NW.b1 markers on each layout, and ``flow/markers_in_macros.py`` finds all of them inside the twelve SRAM outlines (``r15_evidence/extra_drc_*_wells_markers.txt``), as on build S (runs/r13_spare_cells.rst) and on every release before; they are listed and not counted.

The stricter antenna deck on all four final GDS of B (``make -j4 antenna-strict-base antenna-strict-eco antenna-strict-metal1 antenna-strict-eco_metal1``): 31 rules, no marker on any (``r15_evidence/antenna_strict.txt``), as on build S (runs/r14_metal_eco.rst).

``make check-spares`` on B's final databases of the base and the late change: 2,860 spares, every one fixed, the 2,010 unused ones tied and open, 139 clusters, every logic cell within 92.9 um of a cluster's middle and within 98.4 um of a spare of each single type (``r15_evidence/check_spares.txt``); after the ECO rounds every spare is still fixed and tied.

CI
--

A CI dry run of ae2a45f on a clean clone with an empty home folder and a minimal ``PATH`` passed (``.ci/run``, 528 s, beside A's run; ``r15_evidence/ci_dry_run.txt``): the bench, coverage and mutants items, the metal revisions' patched benches (and their failure on the unpatched RTL), the self-tests, and the placed database against ``flow/place_digest.txt`` (2c871dcf6170b578). A second dry run, of b1f0e45, the commit that added this record, passed the same way in 582 s; the later commits change only the README and this record.

Open
----

- Each metal revision changes nine masks (Metal1 to Metal5 and Via1 to Via4), since the rerouted nets' old wiring reached Metal5 and the scratch routing takes a net's old wiring out rather than adding a branch to it (runs/r14_metal_eco.rst).
- Repeatability was shown across two processor models (build S on model 1, A and B on model 17), with the same kernel and tool builds.

Pictures
--------

``r15_evidence/6_final.png``: the base's cells by unit, with the spare cells in magenta; ``r15_evidence/6_final_setup_paths.png``: its ten worst setup paths. Both were drawn by ``make evidence`` from A's final base database and its sign-off run, with the report excerpts in ``r15_evidence/excerpts/``. The metal revision's paths through the new ``VERSION`` logic are drawn in runs/r14_metal_eco.rst.

.. image:: r15_evidence/6_final.png
   :width: 100%
