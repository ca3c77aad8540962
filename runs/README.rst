Run records
===========

Each decisive run of the layout flow has a page here. Setup and hold are
timed in the functional mode at each corner in a session of its own, with only
that corner's Liberty loaded. The ``place`` runs are timed on estimated wires
with ideal clocks, the ``cts`` runs on estimated wires with the built tree,
and the ``route`` runs on extracted wires of the final database. The shift
mode is given on each run's page. DRC is the router's count of violations at
the end of detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS / TNS slow (ns)
     - Setup WNS fast (ns)
     - Hold WNS / TNS slow (ns)
     - Hold WNS fast (ns)
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
   * - `place_01 <place_01.rst>`_
     - placed, legal
     - -0.295 / -0.470
     - +2.782
     - -0.596 / -43.59
     - -0.245
     - not recorded
     - not routed
     - not recorded
   * - `place_02 <place_02.rst>`_
     - placed, legal
     - +0.872 / 0.000
     - +2.788
     - -0.608 / -56.63
     - -0.251
     - 0.099
     - not routed
     - 1,472,318
   * - `cts_01 <cts_01.rst>`_
     - clock tree, repaired
     - +1.103 / 0.000
     - +3.138
     - +0.132 / 0.000
     - +0.100
     - not routed
     - not routed
     - not recorded
   * - `cts_02 <cts_02.rst>`_
     - clock tree, repaired
     - +0.861 / 0.000
     - +2.735
     - +0.180 / 0.000
     - +0.101
     - not routed
     - not routed
     - not recorded
   * - `route_01 <route_01.rst>`_
     - GDS
     - +0.686 / 0.000
     - +2.789
     - +0.138 / 0.000
     - +0.012
     - 0
     - 0
     - 1,499,832
   * - `route_02 <route_02.rst>`_
     - GDS, views
     - +0.686 / 0.000
     - +2.789
     - +0.223 / 0.000
     - +0.101
     - 0
     - 0
     - 1,499,832
   * - `route_03 <route_03.rst>`_
     - GDS, views
     - +0.867 / 0.000
     - +3.063
     - +0.220 / 0.000
     - +0.102
     - 0
     - 0
     - 1,498,999
   * - `route_04 <route_04.rst>`_
     - GDS, views
     - +0.834 / 0.000
     - +2.976
     - +0.224 / 0.000
     - +0.101
     - 0
     - 0
     - 1,500,376
   * - `route_05 <route_05.rst>`_
     - GDS, views, kit DRC passed
     - +0.764 / 0.000
     - +2.772
     - +0.216 / 0.000
     - +0.102
     - 0
     - 0
     - 1,500,723
   * - `route_06 <route_06.rst>`_
     - GDS; outline moved, not used
     - +0.814 / 0.000
     - +3.035
     - +0.352 / 0.000
     - +0.102
     - 0
     - 0
     - not recorded
   * - `route_07 <route_07.rst>`_
     - GDS, views, sign-off but mutants
     - +0.642 / 0.000
     - +3.075
     - +0.332 / 0.000
     - +0.100
     - 0
     - 0
     - 1,502,871
   * - `route_08 <route_08.rst>`_
     - GDS, views, sign-off
     - +0.741 / 0.000
     - +3.075
     - +0.331 / 0.000
     - +0.100
     - 0
     - 0
     - 1,502,897
   * - `eco_01 <eco_01.rst>`_
     - change on route_08, GDS, views, sign-off
     - +0.685 / 0.000
     - +3.111
     - +0.331 / 0.000
     - +0.107
     - 4 edges over the derated capacity, none over the real one
     - 0
     - 1,503,030
   * - `route_09 <route_09.rst>`_
     - GDS of the tree's sources (release 1.1 RTL), no release
     - +0.775 / 0.000
     - +2.771
     - +0.312 / 0.000
     - +0.112
     - 0
     - 0
     - 1,501,338
   * - `route_10 <route_10.rst>`_
     - GDS, 150 MHz grade
     - +0.413 / 0.000
     - +2.083
     - +0.314 / 0.000
     - +0.102
     - 0
     - 0
     - 1,523,541
   * - `eco_02 <eco_02.rst>`_
     - GDS, 150 MHz grade, release 2.1: route_10 changed on its spare cells
     - +0.413 / 0.000
     - +2.083
     - +0.314 / 0.000
     - +0.102
     - 0
     - 0
     - 1,523,541

   * - `route_11 <route_11.rst>`_
     - GDS, release 3.0, one die for both grades (150 MHz flow)
     - +0.213 / 0.000
     - +2.092
     - +0.251 / 0.000
     - +0.070 (sign-off +0.1 or more)
     - 0
     - 0
     - 1,545,154

   * - `route_12 <route_12.rst>`_
     - GDS, release 3.1, the same die function in fewer cells (150 MHz flow)
     - +0.350 / 0.000
     - +2.151
     - +0.237 / 0.000
     - +0.105
     - 0
     - 0
     - 1,528,053

   * - `route_13 <route_13.rst>`_
     - GDS, release 4.0, clock gating throughout in its fitted outline (150 MHz flow)
     - +0.206 / 0.000
     - +2.452
     - +0.316 / 0.000
     - +0.017
     - 0
     - 0
     - 1,477,049

   * - `route_14 <route_14.rst>`_
     - GDS, release 4.1, release 4.0's flow on the mended RTL (150 MHz flow)
     - +0.195 / 0.000
     - +2.220
     - +0.327 / 0.000
     - +0.101
     - 0
     - 0
     - 1,478,894
   * - `route_15 <route_15.rst>`_
     - GDS, release 4.2, the short take's mend, routed hold branch cells and sink clusters of 120 um (150 MHz flow)
     - +0.067 / 0.000
     - +2.453
     - +0.282 / 0.000
     - +0.115
     - 0
     - 0
     - 1,482,303
   * - `route_16 <route_16.rst>`_
     - GDS, release 4.2, the drivers of shared SRAM branch nets kept through each repair (150 MHz flow)
     - +0.052 / 0.000
     - +2.373
     - +0.299 / 0.000
     - +0.113
     - 0
     - 0
     - 1,481,722

Area is the area of cells and macros without fill, in a core of 1889.28 x
1349.46 um for ``NUM_WINDOWS`` = 8 (``place`` and ``cts`` runs) and of
1884.00 x 1345.68 um for ``NUM_WINDOWS`` = 6 (``route`` runs, but
``route_06``, whose core moved to 1878.72 x 1341.90 um, and ``route_13``
``route_14``, ``route_15`` and ``route_16``, in the fitted core of 1847.04 x 1319.22 um). Overflow is
the final overflow of global placement for the ``place`` runs, and the number
of tracks over the real capacity at the end of global routing for the
``route`` runs. ``eco_01``, ``route_09`` and later runs are timed with the technology LEF's cut resistances,
which read about 0.05 ns lower for setup than the runs before it. From ``route_06`` on, the flow times the slow and fast corners
on capacitance scaled by 1.12 and 0.88, as sign-off does; the runs before
timed both on nominal capacitance.

Other records
-------------

.. list-table::
   :header-rows: 1

   * - Record
     - Subject
   * - `synth_01 <synth_01.rst>`_
     - choice of the number of windows
   * - `synth_02 <synth_02.rst>`_
     - correlator registers paired by name in the rtl check
   * - `signoff_01 <signoff_01.rst>`_, `signoff_02 <signoff_02.rst>`_, `signoff_03 <signoff_03.rst>`_
     - whole runs of the sign-off command
   * - `signoff_04 <signoff_04.rst>`_
     - ``make signoff`` from a clean checkout
   * - `mutants_01 <mutants_01.rst>`_
     - tests for the surviving mutants
   * - `eco_01 <eco_01.rst>`_
     - release 1.1: the fix of finding V-1 as a change on the routed layout of release 1.0
   * - `stop_restart_01 <stop_restart_01.rst>`_
     - 200 stops and 50 gates within 50,000 cycles
   * - `sram_reset_01 <sram_reset_01.rst>`_
     - resets across SRAM write edges (design review item DR-8)
   * - `views_01 <views_01.rst>`_
     - hand-off views read back
   * - `drc_extra_01 <drc_extra_01.rst>`_
     - the kit's extra DRC rules
   * - `release_1_0 <release_1_0.rst>`_
     - release 1.0
   * - `release_1_1 <release_1_1.rst>`_
     - release 1.1: ``make signoff`` from a clean checkout and the release run
   * - `signoff_05 <signoff_05.rst>`_
     - release 1.1 signed off from its own commit in a work tree
   * - `bench_01 <bench_01.rst>`_
     - the testbench's case sets for both speed grades, and the ring reset around a table access's grant
   * - `speed_01 <speed_01.rst>`_
     - the 150 MHz grade timed on the layout of release 1.1, a what-if
   * - `drc_extra_02 <drc_extra_02.rst>`_
     - the kit's extra DRC rules on the GDS of release 2.0: two decks stopped at the time limit
   * - `drc_extra_03 <drc_extra_03.rst>`_
     - the kit's extra DRC rules on the GDS of release 2.0, every deck to the end: no marker
   * - `release_2_0 <release_2_0.rst>`_
     - release 2.0, the 150 MHz grade: sign-off from a clean checkout, the release run and the acceptance runs on the final netlist
   * - `reproduction_01 <reproduction_01.rst>`_
     - findings F-1 and F-5 shown at the pins of release 2.0, and passing on release 2.1
   * - `eco_02 <eco_02.rst>`_
     - release 2.1: the fixes of F-1 and F-5 as a change on the spare cells of release 2.0's layout
   * - `errata_01 <errata_01.rst>`_
     - the open errata F-2, F-3 and F-4 shown by runs, known misses
   * - `draws_01 <draws_01.rst>`_
     - three more draws of the stop-restart points (review item RV-6)
   * - `power_01 <power_01.rst>`_
     - power of releases 1.1, 2.0 and 2.1 split by unit and class, and the sign-off's power window (review item RV-5)
   * - `release_2_1 <release_2_1.rst>`_
     - release 2.1: sign-off from a clean checkout, the release run, ``make signoff RELEASE=2.1`` as one command, and the acceptance runs on the final netlist
   * - `drc_extra_04 <drc_extra_04.rst>`_
     - the kit's extra DRC rules on the GDS of release 2.1: no marker
   * - `cases_01 <cases_01.rst>`_
     - both case sets of release 3.0 against release 2.1's, each changed line by the rule that changes it
   * - `release_3_0 <release_3_0.rst>`_
     - release 3.0: the errata runs on releases 2.1 and 3.0, sign-off of the die at both grades, the acceptance runs at both grades, ``make signoff RELEASE=3.0`` as one command
   * - `drc_extra_05 <drc_extra_05.rst>`_
     - the kit's extra DRC rules on the GDS of release 3.0: no marker
   * - `area_01 <area_01.rst>`_
     - release 3.0's cell area by unit and kind, synthesized and routed, and the registers that hold no information
   * - `power_02 <power_02.rst>`_
     - power of releases 3.0 and 3.1 split by unit and clock network at both grades (review item V3-5)
   * - `area_02 <area_02.rst>`_
     - release 3.1's cell area against release 3.0's, the sources tried and the go figure
   * - `release_3_1 <release_3_1.rst>`_
     - release 3.1: sign-off of the die at both grades, the acceptance runs at both grades, ``make signoff RELEASE=3.1`` as one command, releases 1.0 to 3.0 rebuilt
   * - `drc_extra_06 <drc_extra_06.rst>`_
     - the kit's extra DRC rules on the GDS of release 3.1
   * - `gating_01 <gating_01.rst>`_
     - release 3.1's enables, clock tree and the saving that gating can reach; why synthesis kept the multiplexers; the gated synthesis's go figures, the trial placement and the fitted outline (review items V31-1, V31-2, CG-1, CG-3, CG-4)
   * - `power_03 <power_03.rst>`_
     - power of releases 3.1 and 4.0 split by unit and clock network at both grades
   * - `release_4_0 <release_4_0.rst>`_
     - release 4.0: the function held, sign-off of the die at both grades, ``make signoff RELEASE=4.0`` as one command, releases 1.0 to 4.0 rebuilt
   * - `drc_extra_07 <drc_extra_07.rst>`_
     - the kit's extra DRC rules on the GDS of release 4.0: no marker
   * - `rules_01 <rules_01.rst>`_
     - three faults of release 4.0's RTL shown by the rule runs and mended (review items V4-1 to V4-3)
   * - `release_4_1 <release_4_1.rst>`_
     - release 4.1: the function held, sign-off of the die at both grades, ``make signoff RELEASE=4.1`` as one command
   * - `drc_extra_08 <drc_extra_08.rst>`_
     - the kit's extra DRC rules on the GDS of release 4.1: no marker
   * - `rules_02 <rules_02.rst>`_
     - the take of the sample set after a crossing whose last window is short, shown on release 4.1's RTL and mended (review items V41-1 and V41-2)
   * - `rules_03 <rules_03.rst>`_
     - the sweep of the take and the mark threshold run, for the two surviving mutants of release 4.2's RTL; the mutants that the twelve runs alone catch
