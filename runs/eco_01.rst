ECO 01: finding V-1 fixed on the routed layout of release 1.0
=============================================================

Release 1.1 is release 1.0 with one functional change, made on the routed
database of ``route_08`` and not by a new run from synthesis. The outline,
ports, pins, placement and clock tree of release 1.0 stay; sign-off's
``frozen`` check holds them against the DEF of release 1.0.

The fault
---------

Design review finding V-1 was found by reading the RTL. The ``table_gate``
run reproduces it at the ports. Each of its first 120 cases starts a table access,
closes the core gate 1 to 5 ``clk_core`` edges after the access's request
reaches the core, pulses ``rst_ring_n`` during the gate, and starts a read or
write of one of the six tables 0 to 4 ``clk_core`` cycles after the gate
opens, at 1.2, 3.8 or 6.3 ns after a ``clk_core`` edge. On the RTL of release
1.0 (``make eco-reproduce``) 35 cases fail, with the same cases in the
four-state simulator and in Verilator:

.. code-block:: text

   BENCH FAIL 82780000 read 1621: got xxxxxxxx expected d34cc9ca mask ffffffff in case 7
     (read of u_hist3 entry 16 half 1, request 0 clk_core cycles after the gate opens
     and 1200 ps after a clk_core edge, gate closed after edge 3 of the earlier request)
   BENCH FAIL 88500000 read 1640: got 00000000 expected 3daf15ce mask ffffffff in case 8
     (write of u_hist3 entry 32 half 1, request 0 clk_core cycles after the gate opens
     and 3759 ps after a clk_core edge, gate closed after edge 3 of the earlier request)

.. list-table:: Failing cases of 120 on release 1.0, by the edge on which the gate closed and the offset of the new request
   :header-rows: 1

   * - Gate closed after edge
     - offset 0
     - 1
     - 2
     - 3
     - 4
   * - 1 (first synchronizer stage only)
     - 0 of 6
     - 0 of 4
     - 6 of 6
     - 3 of 3
     - 0 of 6
   * - 2 (request seen, not granted)
     - 0 of 6
     - 3 of 3
     - 6 of 6
     - 0 of 3
     - 0 of 6
   * - 3 to 5 (access part way through)
     - 12 of 12
     - 5 of 17
     - 0 of 12
     - 0 of 18
     - 0 of 12

A failing read returns another entry (the entry of the access before the
reset, entry 0 of ``u_hist0``, or an SRAM output that was never read), and a
failing write is answered done but never performed. The cause was the core's
request synchronizer, which ran on the gated clock and still held the dropped
request when the gate opened.

The fix
-------

The RTL change, kept as ``eco/table_request.patch`` on the frozen sources,
moves the request synchronizer to the ungated ``clk_core`` root, ends an
access whose request falls before its acknowledge without one, and takes the
reset off the ring's access fields. *Table access* in the interface
specification gives the reasons that every order is covered. On the changed
RTL the ``table_gate`` run passes in both simulators, and so do the other
eleven runs, the SRAM reset sweep and the four-state runs.

The two syntheses differ in these registers and no other, by random
simulation of 1,024 patterns on every register input, clock gate pin and SRAM
pin (``flow/eco_patch.py``); the rest of the 41,806 synthesized cells differ
only in structure:

.. code-block:: text

   ECO: register u_postime.tbl_ack: function of D changed
   ECO: new register u_postime.tbl_req_lost
   ECO: register u_postime.u_tbl_req_sync.stage[0]: clock gate:u_clocks.u_core_gate.u_cell -> port:clk_core
   ECO: register u_postime.u_tbl_req_sync.stage[1]: clock gate:u_clocks.u_core_gate.u_cell -> port:clk_core
   ECO: 76 registers with a new reset

The change on the layout
------------------------

``make eco`` first checks that the rebuilt DEF of release 1.0 is byte for
byte that of ``route_08`` (SHA-256 ``eeb06e23...``, ``eco/release_1_0.sha256``).
It then copies the new cone of ``tbl_ack`` (5 gates), adds
``tbl_req_lost``, moves the two synchronizer registers to the root clock net
beside the root gate, ties the 76 field registers' resets through 10 tie
cells, and splits the full reset net at the root with a copy of its buffer
(one existing load, ``u_clocks.u_enable_sync.stage[0]``, moves behind it).
The new and moved registers are put on chains of ``clk_core`` (chain 4 grows
from 899 to 900 flops). Two gates of the old acknowledge logic and two reset
buffers of ``clk_ring`` are swept. The new and moved cells are legalized
with every other cell locked, 61 nets are routed again, and three antenna
violations on the new nets are mended by jumpers. No timing repair was
needed. The sign-off command's ``frozen`` check counts:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   cells_added 17, cells_removed 4, cells_resized 0, cells_moved 2, nets_rerouted 80
   note: placement: frozen.except allows 6 changes
   note: clock_tree: frozen.except allows 3 changes

.. image:: eco_01.png
   :alt: the area of the change with its cells highlighted

The area of the change (``make image-eco``, 0.7 um a pixel): the three
registers at the top beside the root gate, the new acknowledge logic and the
tie cells in the column of table and ring logic west of the table stack, the
copied reset buffer in the channel below ``u_hist0``, and ties in the channel
of the record port, with the new nets drawn.

Sign-off
--------

The sign-off command ran twice on the working build, with
``signoff/gallego_ssw_eco.toml``, which includes the same locked limits as
release 1.0 and adds the ``[frozen]`` table. The first run
(``--out build/signoff_eco2``, 27 minutes) passed 30 checks and failed only
the record check, because ``runs/signoff.csv`` had no row for the new
configuration. The second (``--record --out build/signoff_eco3``) wrote its
23 figures there:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 542 s
   PASS  rtl          7 of 7 items passed, 1282 s
   PASS  mutants      2 of 2 items passed, 534 s
   ...
   SIGNOFF PASS gallego_ssw-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The rtl check proves the final netlist equal to the patched RTL, and
``make equiv-eco-final`` proves it with the equivalence checker: EQUIVALENT.
The same check against the RTL of release 1.0 ends NOT-EQUIVALENT and names
the new tie cells of the access fields' resets and ``tbl_req_lost`` as the
difference.

The mutation check draws its mutants from the patched RTL, the new logic
included. In both runs above it caught 28 of 30 and 18 of 20 in control
logic, with survivors 7, 30, 101 and 108. Survivor 30 is the mutant that
release 1.0 numbered 29, and 7 and 108 are those of release 1.0, with the
causes given in run record *Mutants 01*. Survivor 101 was a new one: the
condition of the access fields' load in ``u_regs`` held at 1, so that the
fields follow every frame. No run sent a frame to another address while an
access waited for the core. Six cases were then added to the end of
``table_gate``: a table read or write starts while the core is gated, a
read of ``ID`` and ``CONTROL`` and a write of ``SYNC_THRESHOLD`` follow, and
the gate opens. The mutant then reads the wrong entry, or answers a write
done without performing it, in cases 121 and 122. With them the check
(``--only design,bench,coverage,mutants --out build/signoff_eco_mut``)
catches 28 of 30 and 19 of 20, and the survivors are 7, 30 and 108. The
120 earlier cases and the record are unchanged by the addition; the other
checks of the full runs were not repeated for it.

Figures against release 1.0
---------------------------

Sign-off figures are those of the release run of 1.0 (run record *Release
1.0*) and of the full run on the change (``--out build/signoff_eco2``). The
own figures come from ``make targets`` at the slow corner, for release 1.0
with ``LAYOUT=release``, both with the flow's corrected extraction below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - logic cells after synthesis / registers
     - 39,749 / 5,856
     - 39,768 / 5,857
   * - placed cells / cell area (um\ :sup:`2`)
     - 49,950 / 794,972
     - 49,963 / 795,106
   * - setup slack func slow / fast, shift slow (ns)
     - +0.699 / +3.117 / +0.913
     - +0.699 / +3.117 / +1.008
   * - hold slack fast / slow (ns)
     - +0.100 / +0.327
     - +0.100 / +0.327
   * - clock latency / skew, sign-off (ns)
     - 1.231 / 0.131
     - 1.230 / 0.128
   * - insertion delay core / smp / ring, slow (ns)
     - 1.387 / 0.949 / 1.151
     - 1.381 / 0.949 / 1.155
   * - skew core / smp / ring, slow (ns)
     - 0.170 / 0.063 / 0.087
     - 0.165 / 0.063 / 0.090
   * - reset release spread smp / core / ring, slow (ns)
     - 0.148 / 0.504 / 0.721
     - 0.148 / 0.573 / 0.530
   * - reset pins core / ring
     - 542 / 725
     - 543 / 649
   * - power, typical (mW, estimate)
     - 3.691
     - 3.692
   * - wire length (um) / vias
     - 2,657,501 / 346,996
     - 2,660,623 / 347,291

The core's reset spread grows by 0.069 ns because the four registers behind
the new reset buffer are released one buffer later; it stays within the
1.0 ns limit. The ring's spread shrinks with the 76 reset pins that went.

Flow and sign-off timing
------------------------

The flow's slow-corner setup slack read 0.04 to 0.06 ns above sign-off's on
the same layout. Timing the flow's session on sign-off's own SPEF gave
+0.691 ns against sign-off's +0.699, so the difference lay in extraction.
The platform's ``setRC.tcl`` sets the cut layers' resistance with
``set_layer_rc -via`` to a tenth of the technology LEF's (2 ohm for 20 on
Via1 to Via4), and extraction reads it from the database, while sign-off
extracts with the LEF's values. On the worst path's longest net this was
1,009 ohm against 1,629. ``flow/corner_rc.tcl`` now sets the LEF's values
before it extracts, which the ECO's timing, the stage reports and the views
use:

.. list-table::
   :header-rows: 1

   * - Worst slack on route_08 (ns)
     - flow before
     - flow now
     - sign-off
   * - setup, slow / fast
     - +0.741 / +3.075
     - +0.685 / +3.111
     - +0.699 / +3.117
   * - hold, fast / slow
     - +0.100 / +0.331
     - +0.107 / +0.331
     - +0.100 / +0.327

The flow is now within 0.014 ns of sign-off, on the pessimistic side for
setup. The rest comes from the router's extractor, which gives 3.3% more
capacitance than sign-off's. The routed repair of release 1.0
(``tools/post_route.tcl``) still extracts with the database's cut
resistance; it is part of the frozen flow and was left as it is.

Not run
-------

The ECO's timing round extracts with the flow's extractor and the LEF's cut
resistances, not with sign-off's SPEF itself. The ``table_gate`` cases close
the gate before the ring reset. Two orders of *Table access* rest on
reasoning only: a ring reset within two ``clk_core`` edges of a grant, and a
gate that closes on the acknowledge of an access that the reset cancelled. Delays of the changed paths
were not simulated, as for the rest of the block: the ``table_gate`` run is
a zero-delay simulation, and metastability of the request synchronizer is
covered by the crossing check, not by a run.
