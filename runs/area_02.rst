Area 02: release 3.1's cells, synthesized and routed
====================================================

Release 3.1 stores only the register bits that carry information in three
units, with every cycle count, the scan chains and the clock gates kept
(plan, *CORDIC*, *Loop filter* and *Correlator*). Record *Area 01* measured
release 3.0 first; this record measures the change on the same basis with
``scripts/area_units.py``, and the utilization check on the synthesis of the
changed RTL decided go or no-go before the layout.

Sources tried
-------------

Each source was synthesized alone on top of the one before it
(``make synth-variant GRADE=150`` into a folder of its own); the area is the
whole synthesized netlist with the macros, over the core of 2,535,261 um2.

.. list-table::
   :header-rows: 1

   * - Source
     - Registers removed
     - Area, um2
     - Utilization
   * - release 3.0
     - none
     - 1,358,302
     - 53.58%
   * - CORDIC: ``Z`` from the turns in the first five stages, bit 0 of ``Z``
       a per-stage constant, ``X`` and ``Y`` in 26 bits
     - 146
     - 1,339,670
     - 52.84%
   * - and loop filter terms in 30 bits beside one sign bit, Q word bits
       31:25 as copies of bit 24
     - 10
     - 1,336,179
     - 52.70%

The second row alone would have missed the go figure of 52.8%. With the third
the synthesis measures 52.70%, inside the band and at the plan's aim, so the
remaining sources of *Area 01* were not taken: bit 0 of the phase chain in
``u_postime`` (17 registers), the reserved status bits of ``u_regs`` and the
snapshots (16) and the constant header bits of ``u_frontend`` (3). They
would have taken the die toward 52.6%.

The release's synthesis (``make synth GRADE=150`` at commit ``f3ca69b``)
counts 39,013 logic cells and 5,925 registers, 156 registers and 1,493 logic
cells fewer than release 3.0. The utilization check on its floorplan:

.. code-block:: text

   Utilization: core 1884.00 x 1345.68 um, cells 628456 um2, macros 707924 um2
   Utilization: PASS 52.71% at the floorplan, limit 53.10% (53% and 0.1 for rounding to rows)

The floorplan check reads 52.71% too, inside 53% within 0.5. The table above
takes the macros' area from the synthesis report and the checks take it from
their LEF outlines (707,924 um2), hence 52.70% against 52.71%.

Where the area went
-------------------

.. list-table:: Cell area by unit, release 3.0 against 3.1 (um2)
   :header-rows: 1

   * - Unit
     - Synthesized, 3.0
     - Synthesized, 3.1
     - Change
     - Routed, 3.0
     - Routed, 3.1
     - Change
   * - clock tree
     - none
     - none
     - 
     - 18,723
     - 21,644
     - +2,921
   * - reset tree
     - none
     - none
     - 
     - 13,706
     - 13,733
     - +27
   * - top
     - none
     - none
     - 
     - 722
     - 537
     - -185
   * - ``u_burst``
     - 13,468
     - 13,343
     - -125
     - 20,933
     - 20,298
     - -635
   * - ``u_clocks``
     - 541
     - 530
     - -11
     - 960
     - 940
     - -20
   * - ``u_cordic``
     - 146,066
     - 125,326
     - -20,740
     - 167,046
     - 144,310
     - -22,736
   * - ``u_core_config``
     - 3,119
     - 3,110
     - -9
     - 3,881
     - 3,874
     - -7
   * - ``u_core_snapshot``
     - 4,634
     - 4,594
     - -40
     - 6,447
     - 5,784
     - -662
   * - ``u_correlator``
     - 191,604
     - 191,628
     - +24
     - 218,171
     - 220,426
     - +2,255
   * - ``u_frontend``
     - 94,033
     - 94,186
     - +152
     - 108,443
     - 109,677
     - +1,234
   * - ``u_loop``
     - 22,747
     - 21,918
     - -829
     - 25,853
     - 25,804
     - -49
   * - ``u_postime``
     - 99,235
     - 99,204
     - -31
     - 128,427
     - 127,402
     - -1,025
   * - ``u_regs``
     - 50,976
     - 50,504
     - -472
     - 61,408
     - 61,252
     - -156
   * - ``u_ring``
     - 13,606
     - 13,574
     - -33
     - 16,569
     - 16,386
     - -183
   * - ``u_smp_config``
     - 5,888
     - 5,890
     - +2
     - 7,283
     - 7,318
     - +34
   * - ``u_smp_snapshot``
     - 4,547
     - 4,549
     - +2
     - 5,528
     - 5,554
     - +25
   * - ``u_tables``
     - 103
     - 87
     - -16
     - 9,812
     - 12,062
     - +2,250
   * - total
     - 650,568
     - 628,441
     - -22,127
     - 813,913
     - 797,001
     - -16,912

.. list-table:: Cell area by kind, release 3.0 against 3.1 (um2)
   :header-rows: 1

   * - Kind
     - Synthesized, 3.0
     - Synthesized, 3.1
     - Routed, 3.0
     - Routed, 3.1
   * - Registers
     - 297,959
     - 290,324
     - 387,002
     - 377,152
   * - Clock gates
     - 987
     - 987
     - 987
     - 987
   * - Logic
     - 306,721
     - 293,020
     - 307,555
     - 294,517
   * - Buffers and inverters
     - 44,901
     - 44,110
     - 107,792
     - 115,753
   * - Hold delay
     - 0
     - 0
     - 10,576
     - 8,591

The synthesized cells fall by 22,127 um2, 20,740 of them in ``u_cordic``:
7,001 um2 of registers (143 fewer), 12,503 of logic and 1,236 of buffers,
since the adders lose their top bits and the first five ``Z`` adders go. The
loop filter saves 829 um2, and the correlator's seven Q register bits are
lost in its mapping variation (+24 um2). Other units move by up to 472 um2,
the variation of the mapping that the plan allows for.

The routed die keeps 16,912 um2 of the saving. ``u_cordic`` keeps all of
it and more (-22,736 um2), because its scan flip-flops weigh 63.5 um2 each.
Against that, the clock tree grows by 2,921 um2, the SRAM branches of
``u_tables`` by 2,250 um2 of repair buffers, ``u_correlator`` by 2,255 um2
and ``u_frontend`` by 1,234 um2 of repair buffers, and the loop filter's
saving shrinks to 49 um2. None of this is logic moved out of synthesis: the
units whose RTL did not change grew by buffers alone, by the repair stages'
own variation from one placement to the next. The routed register area
falls by 9,850 um2.

Not run
-------

The split between units gives an unnamed cell to the nearest named cell that
it feeds, so a buffer between two units can be counted in either. The
probe's remaining sources were measured together in *Area 01*, not one by
one.
