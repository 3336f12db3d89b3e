Metal-only ECO: VERSION on the spares
=====================================

The spare cells of build S (runs/r13_spare_cells.rst) are proved here with one real functional change made in metal and vias alone on each revision: a read-only register ``VERSION`` at 0x2C (plan, section "Metal-only ECO"; "Nandina-SLIC interface", section "AHB-Lite slave").

Run: ``make metal1`` and ``make eco_metal1`` on build S's signed-off final databases, with the flow of this record's commit (8 threads, 15:16 to 15:35 UTC for both), then ``make fill-bound-metal1 fill-bound-eco_metal1``, ``make handoff-metal1 handoff-eco_metal1``, ``make metal-paths-metal1 metal-paths-eco_metal1``, ``make metal-gate-metal1 metal-gate-eco_metal1`` and a whole sign-off run of each metal revision.

RTL and testbench
-----------------

``eco/`` holds the patch of ``slic_ahb_regs.sv`` (the refusal's index term becomes ``index > VERSION``, and index 11 reads ``{16'd0, CHIP_RATE_MULTIPLE, 8'd1}``, with the multiple a parameter, 31, and 32 in the late change's copy) and of the testbench (VERSION read, written, read after a write to another register and after refused accesses at 0x2C as a halfword, 0x2D, 0x6C and 0x30 in the ``ahb`` run; VERSION as the transfer held over a second fabric reset in both ``resets`` runs). ``make metal-bench`` applies them to copies and runs the bench of each revision through the sign-off: both pass, and the patched testbench on the unchanged RTL fails on exactly these checks (five in ``ahb``, one in each ``resets`` run) and nowhere else. CI runs it. Each patched copy is synthesized by the project's own script (36,038 and 36,062 cells); that netlist is the metal revision's ``files.synth``.

The mapping
-----------

``flow/metal_eco.tcl`` changes the connections of the signed-off database and nothing else. The refusal's index term ``a5 AND (a4 OR a3 AND a2)`` is a net of its own in the netlist, and ``index > VERSION`` is ``a5 AND a4``, so one NOR2 of the decode's own ``NOT a5`` and ``NOT a4`` takes its loads. The read data gets the decode of index 11 (an inverter, a NAND4 and a ``buf_4``, from the one cluster nearest the index select that holds all three) and, for each bit that is one, an inverter and a NAND2 from the bus cluster at its register.

.. list-table::
   :header-rows: 1

   * - revision
     - VERSION
     - spares used
     - nets rerouted
   * - base, metal revision 1
     - 0x00001F01
     - 16: 1 NOR2, 7 inverters, 1 NAND4, 6 NAND2, 1 ``buf_4``
     - 38
   * - late change, metal revision 1
     - 0x00002001
     - 8: 1 NOR2, 3 inverters, 1 NAND4, 2 NAND2, 1 ``buf_4``
     - 24

The first mapping followed the plan as first written: the whole refusal ANDed with the inverse of an exact match of 0x2C, built from five decode terms (a NOR2, a NOR4, two NAND2 and an inverter). Taken spare by spare, the NOR4 and the NAND2 after it came from clusters 300 um apart, and the NOR4 drove 65 fF in 1.43 ns. Taken from one cluster, the grounded-fill timing still missed: ``ahb_hresp`` -0.210 ns, ``ahb_hreadyout`` -0.188 ns, since two gate levels and about 100 um of wire came after the refusal net, where those registers had 1.25 and 1.15 ns. The trial of the plan had timed only the registered refusal and the wait-state register. The index term needs one gate and no level more.

Routing
-------

``flow/metal_route.tcl`` reads the patched DEF in a scratch session, holds every other net as special wiring (its segments and vias from the wire, its patches from the DEF, 882,000 shapes of 50,830 nets), and routes the changed nets on Metal1 to Metal3. On both revisions the first pass ended with one Metal2 spacing violation between a new wire and the held net ``u_ahb_regs/_0106_`` at a pin; the second pass routed that net again with the change (on Metal1 to Metal3, where it was) and ended with no violation. The routed wiring is then encoded into the signed-off database's own copy (``flow/metal_finish.tcl``): an earlier version read the spliced DEF back into a new database, whose names the extraction no longer matched (1,001 nets without parasitics, STA-1650), so that timing read 0.27 ns hold misses at the SRAM inputs that were not there.

Metal fill is taken out only where it meets a new wire, on that wire's layer, by the fill stage's distances: 122 shapes on Metal2 and 112 on Metal3 in the base's metal revision, 71 and 57 in the late change's. Nothing is filled again.

Masks
-----

``flow/layer_compare.py`` compares the metal revision's GDS with its start's: every cell under the top, every instance of a cell that is not a via, and every layer of the top cell with its vias. On both revisions every layer below Metal1 (Activ fill included) is equal, and nine masks differ: Metal1 to Metal5 and Via1 to Via4. Metal4, Metal5, Via3 and Via4 differ only where the rerouted nets' old wiring was taken out (base: 6.9 um2 of Metal4 and 240 um2 of Metal5), since three read-data nets and two index nets had reached them; the new wiring is on Metal1 to Metal3 alone. The top metals and their vias are unchanged, and the sign-off holds exactly those (``[frozen] layers``). The list was first planned as Via3 to TopMetal2; ``flow/frozen_layers.py``, which the ECO runs after routing against the rerouted nets' old layers, failed on it (``r14_evidence/frozen_layers_planned_list.txt``) and passes on the list of the configurations. ``flow/layer_compare.py`` was seen to fail on release 1.1's base against its late change, whose rounds moved cells (``r14_evidence/layer_compare_bad_input.txt``), and passes a layout against itself.

Bus paths before and after
--------------------------

With the fill taken as grounded, slow corner setup and slow and fast hold, in ns (``make metal-paths-metal1``; ``r14_evidence/paths_*.txt``):

.. list-table::
   :header-rows: 1

   * - register
     - setup before
     - setup after
     - hold fast before
     - hold fast after
   * - ``ahb_hrdata[0]``
     - 0.492
     - 0.302
     - 0.369
     - 0.404
   * - ``ahb_hrdata[8]``
     - 0.595
     - 0.198
     - 0.276
     - 0.347
   * - ``ahb_hrdata[9]`` to ``[12]``, worst
     - 0.351
     - 0.276
     - 0.267
     - 0.319
   * - ``ahb_hrdata[4]`` (not changed)
     - 0.331
     - 0.209
     - 0.315
     - 0.314
   * - ``ahb_hresp``, ``ahb_hreadyout``
     - 1.246, 1.151
     - 1.178, 1.151
     - 0.308, 0.300
     - 0.308, 0.302

In the late change's metal revision, bit 0 goes from 0.492 to 0.260 ns and bit 13 from 0.484 to 0.261 ns of setup, and ``ahb_hresp`` from 1.255 to 1.225 ns; hold fast grows on both bits (``r14_evidence/paths_eco_metal1.txt``).

.. image:: r14_evidence/metal1_version_paths.png
   :width: 100%

The eight worst setup paths through the new nets of the base's metal revision, all in the south band (``flow/path_picture.tcl`` with ``PICTURE_THROUGH=version_*``). The picture's session reads only the slow corner's grounded-fill extraction, without the common-path pessimism removal of the timing runs, so its slacks are about 0.065 ns below the table's.

Bit 8's OR came from the nearest bus cluster to its register, 48 to 55 um away, and cost 0.40 ns. Bits that VERSION does not touch lost up to 0.16 ns; the likely cause, not traced path by path, is that two of the four index nets that every read-data bit depends on were rerouted on Metal1 to Metal3 to take the decode's load. Hold grows or stays on every bit.

Whole-block timing with the fill grounded (``make fill-bound-metal1``, ``fill-bound-eco_metal1``): base metal revision setup +0.198 ns (base +0.264 ns), hold +0.030 ns fast; late change metal revision +0.057 ns (late change +0.073 ns), hold +0.030 ns fast. Both pass.

Scan and four-state
-------------------

The scan shift simulation of the base metal revision traces 10,038 scan flops on 8 chains, with the 16 used spares out of the tie check (their list is the ECO's ``used_spares.txt``) and 1,990 unused spares tied, and passes; the four-state simulation passes (``make metal-gate-metal1``). Both simulations pass on the late change's metal revision too (``make metal-gate-eco_metal1``, run within ``make signoff-metal``).

Sign-off
--------

Base, metal revision 1 (``signoff run signoff/nandina_slic_metal1.toml``, on build S)::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for nandina_slic_metal1: run once with --record, and commit it
    SIGNOFF FAIL nandina_slic_metal1 (not signed off): 31 passed; failed: record; not applicable: levels, faults

Every item passes but ``record``, which has no row for the new configuration yet: ``frozen`` holds the base layers (the same cells in the same places, fill cells and Activ fill included), the pins, their order, the outline, the clock tree and the top metals; ``equiv`` proves the metal netlist against the synthesis of the patched RTL; ``drc`` with the density rules counts no marker (Metal2 36.50%, Metal3 36.83% after the fill taken out); ``lvs``, ``gatesim`` and the bench on the patched RTL and testbench pass. Setup +0.241 ns by the sign-off's extraction (the base: +0.263 ns), hold +0.032 ns (the goal's figure, 0.0315 ns). The late change's metal revision (``signoff/nandina_slic_eco_metal1.toml``) ends the same way: 31 passed, ``record`` without a row, ``frozen`` (9 of 9), ``equiv`` and ``drc`` with the density rules passing (Metal2 36.29%, Metal3 36.61%), setup +0.097 ns at 8.138 ns (the late change's worst path, which the change does not touch), hold +0.031 ns (``r14_evidence/signoff_*.txt``).

The stricter antenna deck on both metal revisions (``make antenna-strict-metal1``, ``antenna-strict-eco_metal1``): 31 rules, no marker on either, as on the two revisions they start from (``r14_evidence/antenna_strict.txt``).

Record of four configurations
-----------------------------

runs/signoff.csv now holds a row set for each of the four configurations, recorded from build S with ``signoff run CONFIG --record`` (16:06 to 16:47 UTC): each of the four runs ended SIGNOFF PASS (``record`` not applicable in a recording run; base 30 passed, the others 31; ``r14_evidence/record_runs.txt``). Build S's base and late change are a build from an empty folder; its metal revisions were built in that folder by the flow of this record, after the mapping trials above. The release run of release 1.2 compares its own figures with these rows, which a build that repeats build S meets exactly.

With these rows committed, a whole sign-off run on build S of the base (``signoff/nandina_slic.toml``) ended SIGNOFF PASS (31 passed; frozen, levels and faults not applicable), and one of the late change's metal revision (``signoff/nandina_slic_eco_metal1.toml``) ended SIGNOFF PASS (32 passed; levels and faults not applicable) (``r14_evidence/check_runs.txt``). These are runs on a working build, not the release.

``make signoff-metal`` then ran as one command on build S (17:11 to 18:16 UTC): the patched copies and their synthesis, both ECOs and their layer comparisons (up to date but the comparisons), the hand-off views and grounded-fill timing (up to date), the scan shift and four-state simulations of both metal revisions, and both whole sign-off runs, which ended **SIGNOFF PASS nandina_slic_metal1: 32 passed** and **SIGNOFF PASS nandina_slic_eco_metal1: 32 passed** (levels and faults not applicable; ``r14_evidence/make_signoff_metal.txt``).

