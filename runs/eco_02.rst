ECO 02: findings F-1 and F-5 fixed on release 2.0's spare cells
===============================================================

Release 2.1 is release 2.0 with the fixes of findings F-1 and F-5, made in
the metal and via layers only on release 2.0's routed database. ``make eco
GRADE=150`` first runs ``make release RELEASE=2.0``, which rebuilds release
2.0 from its commit and holds its DEF to SHA-256 ``786c6873...``
(``releases/release_2.0.sha256``). ``flow/eco_spares.tcl`` then rewires
spare cells on that database, routes only the changed nets, and the flow's
finish stage writes the final database, DEF, netlist and GDS under
``build/grade_150/eco``. No cell is placed, moved, resized or removed, so
fill, tie and tap cells stay in their masters and places.

The change
----------

The RTL change is in ``rtl/`` and, as patches on release 2.0's RTL, in
``eco/burst_read_issue.patch`` and ``eco/table_result_discard.patch``. The
script finds the logic it joins by query from named registers and checks
each cell it expects, then takes the unused spare of the needed kind
nearest that logic.

F-1: the read enable register of the burst buffer takes the read issue from
an inverter of its complement. The issue is now also ANDed with the
synchronized gate enable, ``u_clocks.u_enable_sync.stage[1]``, which sits
beside the root gate at the north edge, about 1.1 mm from the buffer's read
logic. Three spare inverters carry it south, and a spare nor2 forms the new
issue from the old complement and the inverted enable. The old inverter now
gives the complement of the new issue to its one other load.

F-5: both bits of ``u_regs.access_state`` take their next value from an
o21ai whose shared A2 input holds them at 0. The and4 that starts a table
access holds every term of the new drop but the open handshake, which the
nor3 beside it takes from ``tbl_req`` and the synchronized acknowledge. Eight
spare gates form the drop of a held result by a table frame other than the
held one while the handshake closes, and OR it into that shared input, so
HELD goes to IDLE. The term also clears bit 0 in the unused state with both
bits set, since the RTL takes that state as IDLE and the equivalence checks
compare every state.

.. list-table:: Spare cells used
   :header-rows: 1

   * - Set
     - Cell
     - New function
   * - ``spare_4_5``
     - ``inv_0`` (inv_2)
     - gate enable, first repeater, beside the enable synchronizer
   * - ``spare_4_3``
     - ``inv_1`` (inv_2)
     - gate enable, second repeater
   * - ``spare_4_1``
     - ``inv_1`` (inv_2)
     - gate enable, third repeater
   * - ``spare_4_1``
     - ``nor2_0`` (nor2_2)
     - read issue, the old issue's complement NOR the inverted gate enable
   * - ``spare_4_3``
     - ``nand2_0`` (nand2_2)
     - first two frame terms of the access start, complement
   * - ``spare_4_3``
     - ``nor2_1`` (nor2_2)
     - a table frame other than the held one
   * - ``spare_4_3``
     - ``nand2_1`` (nand2_2)
     - the same, with the last frame term, complement
   * - ``spare_4_3``
     - ``nor2_0`` (nor2_2)
     - handshake closed: neither ``tbl_req`` nor the acknowledge
   * - ``spare_3_3``
     - ``nor2_0`` (nor2_2)
     - result dropped
   * - ``spare_3_3``
     - ``nand2_0`` (nand2_2)
     - HELD and result dropped, complement
   * - ``spare_4_3``
     - ``inv_0`` (inv_2)
     - the old state hold term, complement
   * - ``spare_3_3``
     - ``nand2_1`` (nand2_2)
     - new state hold term: the old one or HELD dropped

Two existing gates keep their place and master and change their input
connections: ``_47559_`` (inv_1) takes the new issue, and ``_71470_`` and
``_71469_`` (o21ai_1, the two state bits) take the new hold term.

.. list-table:: Spare cells left, of 33 sets
   :header-rows: 1

   * - Kind
     - In the layout
     - Used
     - Left
   * - ``sg13g2_inv_2``
     - 66
     - 4
     - 62
   * - ``sg13g2_nand2_2``
     - 66
     - 4
     - 62
   * - ``sg13g2_nor2_2``
     - 66
     - 4
     - 62
   * - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_2``, ``sg13g2_xor2_1``
     - 33 each
     - 0
     - 33 each
   * - scan flip-flops (64 ``sdfrbpq_1``, 2 resized to ``sdfrbpq_2`` by release 2.0's repair)
     - 66
     - 0
     - 66
   * - in all
     - 396
     - 12
     - 384

No spare flip-flop was used, so the clock trees, the scan chains and their
contents are those of release 2.0.

A first version that failed
---------------------------

The first layout of the change routed clean and kept timing, but sign-off's
logic checks refused it:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 207 s
           fail registers: 2 of 5858 registers' next states differ from the synthesised netlist:
           u_regs.access_state[0], u_regs.access_state[1]
   FAIL  rtl          5 of 6 items passed, 307 s
           fail registers: 1 of 5842 registers' next states differ from the RTL: u_regs.access_state

and ``table_discard`` failed on its netlist as on release 2.0 (run record
*Reproduction 01*). The script had taken an a21oi for an AND of the first
two frame terms and the inverted third, but an a21oi inverts its whole sum,
so the drop never formed. It had also changed only bit 1, which leaves bit 0
set when the unused state with both bits set drops a result. A comparison of
the changed netlist with the resynthesized RTL by random patterns on every
register input (1,024 patterns) named the same two registers, in patterns of the
unused state and of HELD. The present version forms the
AND from a nand2 and a nor2 and ORs the drop into the hold input that both
bits share; the same comparison then found no register input that differs,
and both checks pass.

Checks
------

sign-off's logic checks on the change (``--only
lock,design,equiv,rtl,frozen,structure,crossings``):

.. code-block:: text

   PASS  structure    6 of 6 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  crossings    11 of 11 items passed, 85 s
   PASS  frozen       7 of 7 items passed, 160 s
   PASS  rtl          7 of 7 items passed, 374 s
           note: not a full proof: 103 of 19812 compare points rest on 20000 random cycles
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 32

The ``frozen`` check holds base layers, placement, clock trees, ports, pins,
pin order and outline against release 2.0's DEF. It counts 32 nets whose
wires changed. The script itself marked 27 nets to route again: the 12 new
nets, the 11 nets that gained or lost a load, and the four tie nets of the
sets used. The router moved the wires of five more nets beside them
(``_04715_``, ``_04721_``, ``_04735_``, ``net9295``, ``net15501``), as a
comparison of the two DEFs' net sections shows. The incremental global
route left two gcell edges two tracks over their adjusted capacity, with
real tracks free on both, so no track is over the real capacity. Detailed
routing ended with 0 violations after its second pass, and no antenna
violation was found, so no bridge was needed. The rtl check rests 103
compare points on random cycles, against 99 on release 2.0.

Timing
------

The stage timing of the change, on the flow's extraction with the
technology LEF's cut resistances, equals release 2.0's at every corner and
mode: setup +0.413 / +2.083 ns (func slow / fast) and +2.155 / +2.932 ns
(shift), hold +0.314 / +0.102 ns in both modes. The class tables at the
final stage (``make stage-classes GRADE=150 LAYOUT=eco STAGE=final``, and
the same tables on release 2.0's final database) differ only in these
classes:

.. list-table:: Changed classes, worst slack at the final stage (ns)
   :header-rows: 1

   * - Class
     - Release 2.0
     - Release 2.1
   * - register to register, ``u_burst``, setup func slow / fast
     - +2.140 / +4.732
     - +1.110 / +4.413
   * - register to register, ``u_core_config``, setup func slow
     - +2.476
     - +2.498
   * - crossing, burst buffer pointers against their 3.3 ns bound, func slow / shift slow
     - +2.477 / +2.478
     - +2.471 / +2.471
   * - hold, ``u_ring`` registers, fast
     - +0.161
     - +0.162

The new worst ``u_burst`` path runs from ``u_clocks.core_tick`` through the
stale test and the new issue to ``u_burst.read_gray[6]``: the issue now
comes from the spare nor2 in set ``spare_4_1``, 306 um from the read logic.
The gate enable's own path, from ``u_clocks.u_enable_sync.stage[1]`` to the
read enable register, keeps +0.427 ns of hold, and the new F-5 paths
+0.289 ns, in the script's session with both corners loaded. Every
other class moved by 0.006 ns or less. No repair was needed, and none was
made.

.. image:: eco_02.png
   :alt: the area of the change with the rewired cells and the new nets

The area of the change (``make image-eco GRADE=150 LAYOUT=eco``, 1 um a
pixel): the gate enable's net runs from the root gate's synchronizer at the
top through the repeater in the middle to the read logic of the burst
buffer at the bottom right; the F-5 gates lie in the column of ring logic
in the middle, beside the table stack.

Not run
-------

The change's timing above is the flow's; sign-off's own timing of the
change is in run record *Release 2.1*. Delays of the changed paths were not
simulated: the reproduction runs are zero-delay simulations of the netlist.
