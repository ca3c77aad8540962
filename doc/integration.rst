Gallego-SSW integration notes
=============================

These notes tell you how to place ``gallego_ssw`` in the controller and how
to bring it up, stop it and restart it. The ports and registers are specified
in the interface document and the function in the plan. The constraints of
both modes, the port budgets and the reason for every timing exception are in
the constraints document (`Gallego-SSW constraints <constraints.rst>`_).
The figures are those of release 1.1, the 133 MHz grade, unless a section
names release 2.0 or 2.1, the 150 MHz grade, or releases 3.0 to 4.1, one die
for both grades. Release 4.1 replaces release 4.0, release 4.0 replaces
release 3.1 for new chips, release 3.1 replaces release 3.0, release 3.0
replaces releases 1.1 and 2.1, and release 2.1 replaces release 2.0; the
errata of every release are listed under *Errata* below.

Moving from release 1.0
-----------------------

Release 1.1 is release 1.0 with the fix of design review finding V-1, made
as an engineering change on the routed layout (run record *ECO 01*). A chip
that integrated release 1.0 changes nothing at the pins. The outline, the
ports, every pin's shape, layer and place, the pin order, the supply pins
and the clock tree are those of release 1.0, which sign-off's ``frozen``
check holds, and the ``PIN`` sections of the two LEF views are byte for
byte the same. What changes:

- Replace every hand-off view. The LEF differs only in the obstructions of
  the rerouted wires. The port figures of the Liberty views moved by
  -0.066 to +0.106 ns against those of release 1.0, most of it because the
  views are now extracted with the technology LEF's cut resistances, and
  every port still meets its budget.
- Regenerate the scan patterns. Chain 4 holds 900 flip-flops instead of 899,
  and three registers now sit in other places of chains 4 to 6.
- Drop the usage rule of finding V-1 (no table access in the first cycles
  after the core gate opens following a ring reset). A ring reset now
  cancels an outstanding access in every order of events, as the interface
  document says under *Table access*.
- Three registers more run on the ungated ``clk_core`` root, which the rule
  that ``clk_core`` itself keeps running (see *Gating the core*) now also
  serves: the core follows the ring's table request there.

Release 2.0, the 150 MHz grade
------------------------------

Release 2.0 is the 150 MHz speed grade: the same function, ports and
registers, with ``clk_smp`` and ``clk_core`` at 6.666 ns, laid out anew in
the outline and pins of release 1.1 (run record *Route 10*). The die, the
ports, every pin's shape, layer and place and the pin order are those of
release 1.1, which sign-off's ``frozen`` check holds against release 1.1's
DEF, so a chip can take either grade in the same place. What changes against
release 1.1:

- Replace every hand-off view. The placement, the clock and reset trees, the
  macros' places (``u_applied`` is now in the south-east corner) and the
  routing are new.
- Regenerate the scan patterns. The chains hold 613, 613, 613 and 614
  flip-flops on ``clk_smp``, 913 on each of the three ``clk_core`` chains and
  731 on ``clk_ring``, spare flip-flops included (see *Spare cells* below).
- Clock ``clk_smp`` at 80 to 150 MHz by zone and ``clk_core`` at 150 MHz.
  ``clk_ring`` stays at 40 ns. The sequences below hold unchanged; at
  150 MHz the table clear after a core reset takes 256 ``clk_core`` cycles,
  1.71 us.
- The asynchronous inputs, the scan ports and ``stop_ack`` are bounded at
  6.6 ns, and the burst buffer's pointers, ready flags and flag clears at
  3.3 ns, in place of 7.5 ns (*Gallego-SSW constraints*).
- The port budgets count from other reference registers:
  ``u_regs.resp_rdata[12]`` for the ring ports, with an early and late
  arrival of 0.787 / 0.870 ns at the slow corner (0.355 / 0.392 ns fast,
  0.509 / 0.562 ns typical), and ``u_cordic.x[10][7]`` for the record port
  and the frequency word, at 1.445 / 1.597 ns slow (0.645 / 0.713 ns fast,
  0.938 / 1.037 ns typical), from flat timing of the grade's layout
  (``make check-views GRADE=150``).

Release 2.0 is built from its own commit: ``make release RELEASE=2.0``
checks it out under ``build/releases/2.0`` and builds the grade's layout
there, and ``make -C build/releases/2.0 views check-views GRADE=150`` writes
its views under ``build/releases/2.0/build/grade_150/views/`` and reads them
back. The views are the same kinds as release 1.1's, below, and are set up
in the chip the same way. ``make check-views GRADE=150`` found every budgeted
port figure at most 0.01 ns better and 0.05 ns worse than flat timing of the
block, at the slow, fast and typical corners.

The clock insertion delays of release 2.0 on extracted wires
(``make targets GRADE=150``, run record *Route 10*):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, slow (ns)
     - Insertion, fast (ns)
     - Mean arrival, slow / fast (ns)
   * - ``clk_core``
     - 1.517 to 1.684
     - 0.613 to 0.754
     - 1.597 / 0.688
   * - ``clk_smp``
     - 0.881 to 0.956
     - 0.404 to 0.440
     - 0.927 / 0.420
   * - ``clk_ring``
     - 0.844 to 0.912
     - 0.373 to 0.402
     - 0.870 / 0.390

Spare cells
~~~~~~~~~~~

Release 2.0 carries 33 sets of spare cells for changes in the metal layers
only, named ``spare_<column>_<row>_<cell>``, one in each 240 um square of the
standard cell area and none within 30 um of a macro. A set holds two each
of ``sg13g2_inv_2``, ``sg13g2_nand2_2`` and ``sg13g2_nor2_2``, one each of
``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_2`` and
``sg13g2_xor2_1``, two scan flip-flops ``sg13g2_sdfrbpq_1``, one
``sg13g2_tielo`` and one ``sg13g2_tiehi``: 462 cells in all. The gates'
inputs are tied low. The flip-flops are clocked from the nearest register's
clock leaf of their domain, with their data input low and their reset high,
and sit on that domain's scan chains, so a change that uses one connects
only its data input and output.

Release 2.1, a change in the metal layers
-----------------------------------------

Release 2.1 is release 2.0 with the fixes of design review findings F-1 and
F-5, made as a change in the metal and via layers only on release 2.0's
routed layout, with its spare cells (run record *ECO 02*). Every cell keeps
its master and place, fill and ties included, so the base layers are those
of release 2.0: a comparison of the two GDS files layer by layer (``make
gds-layers``) finds every base layer equal and changes only in Metal1 to
Metal5 and Via1 to Via4. TopVia1, TopMetal1, TopVia2 and TopMetal2 are
unchanged. A chip that integrated release 2.0 changes nothing at the pins:
the die, the ports, every pin's shape, layer and place, the pin order and the
clock trees are those of release 2.0, which sign-off's ``frozen`` check holds
against release 2.0's DEF, and the ``PIN`` sections of the two LEF views are
byte for byte the same. What changes:

- Replace every hand-off view. The LEF differs only in the obstructions of
  the rerouted wires. The port figures of the Liberty views moved by at most
  0.009 ns against release 2.0's, and ``clk_ring``'s minimum period by
  0.18 ns, far inside its 40 ns.
- Keep the scan patterns of release 2.0. No spare flip-flop was used, so the
  chains and their contents are unchanged.
- Drop the usage rules of F-1 and F-5 that release 2.0 needed (below).

Release 2.1 is built from its own commit: ``make release RELEASE=2.1``
rebuilds release 2.0 from its commit and runs the change on it. ``make
views check-views GRADE=150 LAYOUT=eco`` in the release's work tree writes
and reads back its views under ``build/grade_150/eco/views/``.

Release 3.0, one die for both grades
------------------------------------

Release 3.0 is a new layout in every layer of the tree's RTL, which fixes
errata F-2, F-3 and F-4 and keeps the fixes of F-1 and F-5. It is one die,
signed off as the 150 MHz grade and as the 133 MHz grade from the same GDS
and DEF, so the two grades are speed bins of one part: a die that meets
150 MHz is used at either, one that meets only 133 MHz at 133 MHz. It
replaces releases 1.1 and 2.1 for new chips. The die, the ports, every pin's
shape, layer and place and the pin order are those of release 1.1 (and 2.x),
which sign-off's ``frozen`` check holds at both grades against release
2.0's DEF, so a chip that took release 1.1 or 2.1 takes release 3.0 without
a change at its edge. What changes:

- Replace every hand-off view, and take the views of the grade the part is
  sold at: ``make views`` writes the 150 MHz grade's Liberty and SDC at
  ``GRADE=150`` and the 133 MHz grade's at ``GRADE=133``, from the same
  layout.
- Regenerate the scan patterns. The placement, the chains and their contents
  are new; there are still eight chains of the same domains.
- ``APPLY``: a set is now pending until the fast domain has taken it and the
  ring has seen the domain's request low again. In normal operation this ends
  no later than before, so no answer of the ring changes. After a ring reset
  the set stays pending, with ``APPLY`` and writes to its registers answered
  busy, until the domain has settled its last request, which needs its clock
  to run. The fast domains keep their applied sets across a ring reset in
  every order of events, so drop the workaround of F-2: after a ring reset,
  write the registers again (they read their reset values) and apply once
  ``APPLY`` reads 0.
- Frequency word: it is held at 0 and 2^32 - 1 instead of wrapping, and the
  integrator stops while it is held (the plan, *Loop filter*). The rule on
  ``FREQ_BASE`` of F-3 no longer applies.
- Common phase and position: the window differences are unwrapped from window
  to window, so a crossing that spreads over half a turn keeps its common
  phase; the position field is the low 16 bits of the unwrapped difference,
  and a window below a quarter of the magnitude of the last window taken is
  stepped over (the plan, *Position and timing*).
- Latency, in cycles of either clock, is that of release 2.1: no stage was
  added.

Release 3.0 is built from its own commit: ``make release RELEASE=3.0`` lays
out the die under ``build/releases/3.0``. ``make views check-views
GRADE=150`` in the release's work tree writes the 150 MHz grade's views under
``build/grade_150/views/``, and ``GRADE=133`` the 133 MHz grade's under
``build/die_150/views/``; the GDS, LEF, netlist and SPEF of the two are the
same, the Liberty and SDC are each grade's. The clock arrivals at the
reference registers, for the budgets below, are those of the die at both
grades (flat timing of its scaled SPEF, ``make check-views``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference register
     - Early / late arrival, slow (ns)
     - Fast (ns)
     - Typical (ns)
   * - ring inputs and outputs (``clk_ring``)
     - ``u_regs.core_cfg_loop``
     - 0.814 / 0.899
     - 0.357 / 0.394
     - 0.520 / 0.574
   * - ``rec_data``, ``rec_valid``, ``freq_word``, ``freq_valid`` (``clk_core``)
     - ``spare_6_0_flop_1``
     - 1.423 / 1.573
     - 0.636 / 0.703
     - 0.921 / 1.017

Release 3.1, the same die function in fewer cells
--------------------------------------------------

Release 3.1 is release 3.0's function, firmware view and timing in cycles on
a new layout: the CORDIC, the loop filter and the register ahead of the burst
buffer's Q port store only the register bits that carry information (the
plan, *Release 3.1*), so the die starts at 52.71% instead of 53.58%. It is
one die for both grades like release 3.0, in the same outline, with the same
ports, pin shapes, pin order, clocks, macros and spare sets, held by
sign-off's ``frozen`` check against release 2.0's DEF. Every answer of the
ring, every record and every frequency word is release 3.0's. What changes
for you:

- Replace every hand-off view of either grade; they are built as for
  release 3.0 (``make release RELEASE=3.1``, then ``make views check-views``
  at ``GRADE=150`` and ``GRADE=133`` in the release's work tree).
- Regenerate the scan patterns. There are still eight chains of the same
  domains, with 156 fewer flip-flops, and their order is new.
- The window phase inside the block was always even, and the registers now
  say so: nothing at the ports changes.

The clock arrivals at the reference registers of the die, for the port
budgets (``make check-views GRADE=150``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference register
     - Early / late arrival, slow (ns)
     - Fast (ns)
     - Typical (ns)
   * - ring inputs and outputs (``clk_ring``)
     - ``u_regs.smp_set_osc_step[21]``
     - 0.756 / 0.836
     - 0.323 / 0.357
     - 0.480 / 0.530
   * - ``rec_data``, ``rec_valid``, ``freq_word``, ``freq_valid`` (``clk_core``)
     - ``u_cordic.z[14][12]``
     - 1.282 / 1.417
     - 0.596 / 0.658
     - 0.842 / 0.931

Release 4.0, clock gating throughout in a smaller die
-----------------------------------------------------

Release 4.0 is release 3.1's function, firmware view and timing in cycles
with its register enables behind clock gates (the plan, *Release 4.0*): 3,856
of the 3,916 registers with an enable are clocked through a scan clock gate,
and the die draws about 28% less power on the running workloads (46 mW at
150 MHz and 41 mW at 133 MHz, estimates). It is one die for both grades in a
new, smaller outline fitted to the gated netlist. Every answer of the ring,
every record and every frequency word is release 3.1's. What changes for
you:

- The footprint: a die of 1,887.36 x 1,364.58 um (release 3.1: 1,924.32 x
  1,391.04 um) with a core of 1,847.04 x 1,319.22 um and the same margins.
  Take the new LEF (``gallego_ssw.lef``). Every port stays on its edge in its
  order (``make check-pins`` holds them to release 3.1's), but the pins have
  new places, scaled with the core. Release 3.1 stays the release for the old
  footprint.
- Replace every hand-off view of either grade (``make release RELEASE=4.0``,
  then ``make views check-views`` at ``GRADE=150`` and ``GRADE=133`` in the
  release's work tree).
- Regenerate the scan patterns. There are still eight chains of the same
  domains and the same 5,925 flip-flops, in a new order. Every clock gate is
  open while ``scan_en`` is 1, so shift reaches every flip-flop; in capture
  (``scan_en`` 0) a gate passes its clock only where its enable is 1, as the
  functional logic asks, which your ATPG tool models from the gates' cell
  (``sg13g2_slgcp_1``).
- The hold budget at ``smp_gate`` and ``smp_valid`` in the block's views is
  up to 0.015 ns better than the flat netlist's, against the 0.010 ns that the
  project's view check allows (the flat netlist has 0.58 ns of hold slack or
  more there). Leave 0.015 ns of margin at these two inputs, or time them on
  the flat netlist.

The clock arrivals at the reference registers of the die, for the port
budgets (``make check-views GRADE=150``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference register
     - Early / late arrival, slow (ns)
     - Fast (ns)
     - Typical (ns)
   * - ring inputs and outputs (``clk_ring``)
     - ``u_regs.smp_set_sync_threshold[5]``
     - 1.020 / 1.128
     - 0.423 / 0.468
     - 0.640 / 0.708
   * - ``rec_data``, ``rec_valid``, ``freq_word``, ``freq_valid`` (``clk_core``)
     - ``u_core_config.cfg_freq_base[3]``
     - 1.680 / 1.857
     - 0.718 / 0.793
     - 1.068 / 1.181

Release 4.1, three faults of release 4.0 mended
-----------------------------------------------

Release 4.1 is release 4.0 with the faults V4-1 to V4-3 of its RTL mended and
the 133 MHz bound of the burst buffer's pointers halved (V4-4; the plan,
*Release 4.1*). It is a new layout in release 4.0's outline, with the same
flow, floorplan and pin order: the die and the ``PINS`` sections of the two
releases' DEFs are byte for byte the same, so every pin keeps its shape,
layer and place. What changes for you:

- At the ports: a sample set applied during crossing traffic is taken on the
  edge after the word that ends the open crossing, so the next crossing is
  read under it (the interface, *Configuration sets*); a start decided on the
  edge after an abort sees the words that the abort freed; a reset of a fast
  domain leaves the snapshot handshake in step (*Status snapshots*). Drop the
  workarounds of V4-1 to V4-3 (*Errata*).
- Replace every hand-off view of either grade (``make release RELEASE=4.1``,
  then ``make views check-views`` at ``GRADE=150`` and ``GRADE=133`` in the
  release's work tree). The 133 MHz SDC bounds the burst buffer's pointers,
  ready flags and flag clears at 3.7 ns in place of 7.5 ns; these paths are
  inside the block, so nothing at the pins changes.
- Regenerate the scan patterns. The mends add 34 flip-flops, and the chains
  hold 620, 621, 620 and 621 flip-flops on ``clk_smp``, 892, 892 and 893 on
  ``clk_core`` and 860 on ``clk_ring``, spare flip-flops included.
- The hold budget at ``smp_gate`` and ``smp_valid`` in the block's views is
  up to 0.015 ns better than the flat netlist's, as in release 4.0. Leave
  0.015 ns of margin at these two inputs, or time them on the flat netlist.

The clock arrivals at the reference registers of the die, for the port
budgets (``make check-views GRADE=150``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference register
     - Early / late arrival, slow (ns)
     - Fast (ns)
     - Typical (ns)
   * - ring inputs and outputs (``clk_ring``)
     - ``u_ring.rx_frame[50]``
     - 1.059 / 1.170
     - 0.456 / 0.504
     - 0.672 / 0.742
   * - ``rec_data``, ``rec_valid``, ``freq_word``, ``freq_valid`` (``clk_core``)
     - ``u_postime.previous[14]``
     - 1.610 / 1.780
     - 0.689 / 0.762
     - 1.027 / 1.135

Release 4.2, the take after a short last window mended
------------------------------------------------------

Release 4.2 is release 4.1 with the take of a waiting sample set mended for
crossings whose last window closes within three words of its mark word
(V41-1 and V41-2; the plan, *Release 4.2*). It is a new layout in release
4.0's outline, with the same floorplan and pin order. What changes for you:

- At the ports: a sample set applied during crossing traffic is taken on the
  edge after the word that ends the open crossing for every window length and
  mark position (the interface, *Configuration sets*), so the next crossing
  is read under it even when one gate-low word separates the two. Drop the
  workaround of V41-1 (*Errata*).
- Replace every hand-off view of either grade (``make views check-views`` at
  ``GRADE=150`` and ``GRADE=133`` in the tree; ``make release RELEASE=4.2``
  has no commit to check out until the release is made). The constraints are
  release 4.1's.
- Regenerate the scan patterns. The first detector stage holds 176 fewer
  flip-flops, and the chains hold 577 flip-flops each on ``clk_smp`` (four
  chains), 891 each on ``clk_core`` (three) and 862 on ``clk_ring``, spare
  flip-flops included.
- On release 4.2's die the block's views agree with the flat netlist within
  the view check's 0.010 ns at every budgeted port and corner, including
  ``smp_gate`` and ``smp_valid`` (``make check-views``, record run of commit
  ``78107ae``).
- Release 4.2 has passed sign-off with ``--record`` at both grades but not a
  release run, because the twelve runs of the locked testbench alone catch
  25 of 30 mutants of its RTL (README, *Release 4.2 in the tree*). Until it
  is released, release 4.1 is the one to integrate.

The clock arrivals at the reference registers of release 4.2's die, for the
port budgets (``make check-views GRADE=150``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference register
     - Early / late arrival, slow (ns)
     - Fast (ns)
     - Typical (ns)
   * - ring inputs and outputs (``clk_ring``)
     - ``u_ring.tx_data[47]``
     - 0.942 / 1.041
     - 0.394 / 0.435
     - 0.590 / 0.652
   * - ``rec_data``, ``rec_valid``, ``freq_word``, ``freq_valid`` (``clk_core``)
     - ``u_postime.history_pair_b[3]``
     - 1.551 / 1.714
     - 0.651 / 0.720
     - 0.973 / 1.076

Errata
------

These faults are open in the releases named and fixed in the release that
each row gives. Runs that show each on the RTL of the release that carries it
are kept (``make eco-reproduce-burst``, ``make eco-reproduce-table``, ``make
errata-on-2.1``, ``make rules-on-4.0``, ``make rules-on-4.1``, run records
*Reproduction 01*, *Release 3.0*, *Rules 01* and *Rules 02*). The runs of V4-1
to V4-3 were made on release 4.0 only, and those of V41-1 on release 4.1 only.

.. list-table::
   :header-rows: 1

   * - Erratum
     - Releases
     - What you see
     - What to do
   * - F-1, a burst buffer word refilled before its read
     - 1.0, 1.1, 2.0, fixed in 2.1 and 3.0
     - ``core_clk_en`` closes the gate on the edge after the core issued a
       read, and crossings fill the buffer to its last word while the gate is
       closed: an old crossing takes the new crossing's header or loses a
       window, and its record and the history tables are wrong.
     - Take release 3.0 or 2.1. On release 1.1, which has no spare cells, close
       the core gate only while ``clk_smp`` is stopped through the stop
       handshake, or for less time than the crossings that arrive meanwhile
       need to fill the buffer: a crossing takes W + 1 = 7 words, so count
       36 crossings less those admitted and not yet recorded
       (``SMP_STATUS`` bits 31:16 against ``CORE_STATUS`` bits 31:16).
   * - F-2, a ring reset under a waiting apply
     - 1.0 to 2.1, fixed in 3.0
     - ``rst_ring_n`` falls while an ``APPLY`` waits for the end of an open
       crossing (within the two ``clk_smp`` edges before it), or for a record
       while the core gate is closed: that domain takes the reset values of
       its set (``SMP_ENABLE``, ``OSC_STEP`` and ``SPIRAL_NEXT`` 0, or
       ``LOOP``, ``LEARN`` and ``FREQ_BASE`` 0) and the sample domain reads no
       further crossing.
     - Take release 3.0. On earlier releases, after every ring reset, write the configuration registers again and
       write 3 to ``APPLY``. Take ``SPIRAL_NEXT`` from your own count, since
       ``SMP_STATUS`` may show 0. Crossings before the new apply is taken are
       lost.
   * - F-3, the frequency word wraps
     - 1.0 to 2.1, fixed in 3.0
     - ``FREQ_BASE + (e << KP) + integ`` wraps modulo 2^32, so near either end
       of the synthesizer's range a timing error of one sign sends the word
       to the other end.
     - Take release 3.0. On earlier releases, keep ``FREQ_BASE`` near 2^31: the sum then wraps only when the
       integrator comes within 2^(15+KP) of its saturation, which takes at
       least (2^31 - 2^(15+KP)) / 2^(15+KI) records of full error of one sign.
       No choice of the gains alone rules the wrap out.
   * - F-4, a jump of the common phase at half a turn
     - 1.0 to 2.1, fixed in 3.0
     - When the position passes half a turn (32,768), the common phase falls
       by 65536/W, 10,923 at W = 6, into the record, the history tables, the
       repeatable-timing sum and the loop.
     - Take release 3.0. On earlier releases, no workaround beyond keeping the position away from half a turn.
       Records with a position near -32,768 or +32,767 show it, but the
       tables and the loop have taken the jump by then.
   * - F-5, a held table result kept by another frame
     - 1.0, 1.1, 2.0, fixed in 2.1 and 3.0
     - A read completes, and a frame for another entry within about three
       ``clk_ring`` cycles is answered busy but keeps the result; after a
       record updates the entry, the re-sent read returns the old value.
     - Take release 3.0 or 2.1. On release 1.1, send an access's frame again until
       it is answered done, and only then send another table frame.

   * - V4-1, a sample set taken late after a crossing
     - 4.0, fixed in 4.1
     - An apply that arrives during a crossing is taken four edges after the
       crossing's last word, so a crossing that starts within five words
       keeps the old set and spiral counter. With four or fewer gate-low
       words between crossings, ``APPLY`` reads 1 and the set's registers
       answer busy for as long as such traffic lasts.
     - Take release 4.1. On release 4.0, apply a sample set only where at
       least five gate-low words follow a crossing, for example between
       revolutions.
   * - V4-2, a crossing dropped after an abort
     - 4.0, fixed in 4.1
     - A start decided on the edge after an abort does not see the words
       that the abort frees, so it is dropped and counted in ``SMP_DROPS``
       with room to spare.
     - Take release 4.1. On release 4.0, expect one more drop only when the
       burst buffer is nearly full.
   * - V4-3, the snapshot handshake out of step after a fast-domain reset
     - 4.0, fixed in 4.1
     - A reset of ``clk_smp``'s or ``clk_core``'s domain in a narrow phase of
       the snapshot handshake leaves it running a capture and a copy every
       two ``clk_ring`` cycles until the next ring reset, and a status read
       can then return bits of two snapshots.
     - Take release 4.1. On release 4.0, reset the ring after a fast-domain
       reset, or read each status register twice and compare.
   * - V41-1, a sample set taken late after a short last window
     - 4.1, fixed in 4.2 (in the tree, not released)
     - An apply that arrives during a crossing whose last window closes
       fewer than four words after its mark word is taken on the fifth edge
       after that word, so a crossing that starts within that time keeps the
       old set and spiral counter. With one gate-low word between such
       crossings, ``APPLY`` reads 1 for as long as the traffic lasts.
     - Release 4.2 mends it once released. On release 4.1, apply a sample set only where at
       least two gate-low words follow a crossing, or use last windows that
       close four or more words after their mark.

Hand-off views
--------------

The views of release 1.1 are built from its own commit. ``make release
RELEASE=1.1`` checks that commit out under ``build/releases/1.1`` and builds
its layout there; ``make -C build/releases/1.1 views check-views`` then writes
every view under ``build/releases/1.1/build/views_eco/`` and reads them back.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - the block's layout, with filler cells and without metal fill, for the chip merge
   * - LEF
     - the abstract: outline 1,924.32 x 1,391.04 um, signal pins on Metal2 and Metal3, supply pins on TopMetal2, obstructions on Metal1 to TopMetal2
   * - Liberty, slow, fast and typical
     - timing of the block at its ports, each corner written in a session of its own
   * - netlist
     - the routed netlist, scan chains and antenna diodes included, filler cells left out
   * - SPEF, slow, fast and typical
     - parasitics of the routed block
   * - SDC, ``func`` and ``shift``
     - the block's own constraints, with a written reason above every exception

The kit gives the router's extractor one set of RC rules, the platform's
nominal ``rcx_patterns.rules``. Every SPEF is therefore one nominal
extraction with its capacitance scaled as the sign-off timing scales it, and
the Liberty views are timed on these wires. Resistance is nominal at every
corner. The SPEF and Liberty views are estimates. The typical Liberty is
meant for chip power analysis only, so time the chip against the slow and
fast views.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells and SRAMs
     - Wire capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.12 x nominal
   * - fast
     - 1.32 V, -40 C (SRAMs -55 C)
     - 0.88 x nominal
   * - typical
     - 1.20 V, 25 C
     - nominal

When you time the chip with the block's LEF and Liberty, set up the block's
instance as follows. With these settings ``make check-views`` found every
budgeted port figure of release 1.1 at most 0.01 ns better and 0.05 ns worse
than flat timing of the block, at every corner. Without the derates the core
outputs of ``route_08`` read 0.17 ns optimistic for setup at the slow corner
(run record *views_01*).

- Apply the block's derates to its instance, 0.95 early and 1.05 late. The
  model's arcs carry none.
- Set ``sg13g2_buf_4`` as the driving cell of every input of the block, as
  the block's own timing does. The views' SDC leaves out its driving cells,
  so that they are not counted into the model's arcs.
- Move the budgets of the ring ports and of the core outputs by the clock
  arrival at their reference register, late for setup and early for hold.
  The block's SDC counts these budgets from that register's clock pin
  (``-reference_pin``), which the Liberty view does not have.
- Carry the block's 7.5 ns ``set_max_delay -ignore_clock_latency`` bounds on
  the asynchronous inputs (``stop_req``, ``core_clk_en`` and the three
  resets), the scan ports and ``stop_ack`` onto the block's pins, with
  ``set_false_path -hold`` from the asynchronous inputs. The Liberty view
  keeps none of these exceptions.
- Read the SPEF with the views' netlist. It holds the block's antenna diodes
  (``sg13g2_antennanp``, eleven in release 1.1 as in 1.0), which the SPEF and the GDS
  hold too. The flow's own ``final.v`` leaves them out.
- The LEF marks ``clk_smp``, ``clk_core`` and ``clk_ring`` as ``USE SIGNAL``,
  so define the chip's clocks on these pins in your constraints and clock
  tree setup rather than relying on the abstract.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference register
     - Early / late arrival, slow (ns)
     - Fast (ns)
     - Typical (ns)
   * - ring inputs and outputs (``clk_ring``)
     - ``u_ring.tx_data[20]``
     - 1.005 / 1.111
     - 0.438 / 0.484
     - 0.638 / 0.705
   * - ``rec_data``, ``rec_valid``, ``freq_word``, ``freq_valid`` (``clk_core``)
     - ``u_loop.freq_word[16]``
     - 1.176 / 1.300
     - 0.513 / 0.567
     - 0.752 / 0.831

The arrivals are those of flat timing of release 1.1 with its scaled SPEF
(``make check-views``). The constraints pick the register whose clock
arrives nearest the mean, which in release 1.0 were other registers.

Pins
----

Every signal pin is on the west, east or north edge, and the south edge has
none. Side pins are on Metal3, every fourth track, and north pins on Metal2,
every tenth track. Each pin is 0.2 um wide and reaches 1.0 um into the block.
Positions are pin centres from the lower left corner of the block, in the
layout of release 1.1, which keeps those of release 1.0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pitch
     - Span (um)
     - Ports, in order from the lowest or westmost pin
   * - west
     - Metal3
     - 1.68 um
     - y 382.62 to 480.06
     - ``smp_valid``, ``smp_gate``, ``smp_data[0]`` to ``smp_data[23]``,
       ``clk_smp``, ``rst_smp_n``, ``smp_data[24]`` to ``smp_data[47]``, and
       10.08 um higher ``stop_req`` and ``stop_ack``
   * - east
     - Metal3
     - 1.68 um
     - y 623.28 to 786.24
     - ``rec_valid``, ``rec_data[0]`` to ``rec_data[63]``, ``freq_valid``,
       ``freq_word[0]`` to ``freq_word[31]``
   * - north
     - Metal2
     - 4.8 um
     - x 874.08 to 1,066.08
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``, ``ring_in_valid``,
       ``ring_in_data[0]`` to ``ring_in_data[7]``, ``clk_ring``,
       ``rst_ring_n``, ``ring_out_valid``, ``ring_out_data[0]`` to
       ``ring_out_data[7]``, ``clk_core``, ``rst_core_n``, ``core_clk_en``

The west pins are centred on ``clk_smp`` at 30% of the core height, beside the
front end. The east pins face the channel between ``u_hist3`` and ``u_hist2``,
which holds the record port, and the north pins sit in the gap between
``u_applied`` and the east stack of SRAMs, with ``clk_core`` at 55% of the
core width. Drive every input with a cell no stronger than ``sg13g2_buf_4``,
as the block's timing assumes, and load each output with about 10 fF.

Supply
------

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are
horizontal TopMetal2 straps that cross the whole block, from x 3.66 to
1,920.66 um (the ring straps of ``VSS`` from x 10.66 to 1,913.66 um), as the
abstract of release 1.1 gives them.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Lowest strap, y (um)
     - Ring straps, 5 um wide, y (um)
   * - ``VDD``
     - 18, 2.2 um wide, 75.6 um pitch
     - 72.98 to 75.18
     - 6.18 to 11.18 and 1,379.86 to 1,384.86
   * - ``VSS``
     - 18, 2.2 um wide, 75.6 um pitch
     - 35.18 to 37.38
     - 13.18 to 18.18 and 1,372.86 to 1,377.86

Below the pins the block's grid has Metal1 rails along the rows, TopMetal1
vertical straps 2.2 um wide at 75.6 um pitch and a core ring on TopMetal1 and
TopMetal2. Metal5 straps 2.0 um wide at 10 um pitch cross the Metal4 supply
pins of every SRAM and join TopMetal1. Signals use Metal1 to Metal5 only.

TopMetal2 is the top metal of the kit, so the chip's grid meets the pins on
TopMetal2 itself. Continue the chip's TopMetal2 straps onto the ends of the
block's straps at the west and east edges, at the same heights, and feed
every strap of both nets, at both ends where you can. The abstract obstructs
TopMetal1 and TopMetal2 over the whole block apart from the pins, so run no
other chip wiring on them there.

The static IR drop inside the block of release 2.1 is 1.66 mV on ``VDD``
(0.139% of 1.2 V) and 1.86 mV on ``VSS`` (0.155%) at the running workload's
power of 62.6 mW, the typical corner (run record *Release 2.1*). That
analysis holds every TopMetal2 pin at the supply over its whole length, so
the block uses about 5% of the 3% limit (36 mV) and leaves about 34 mV to the
chip. Release 1.1's 0.098 mV was taken at 3.69 mW, an average over an idle
simulation (see *Power*); scaled to its running power of 58.5 mW it is about
1.6 mV. The chip's share includes the drop along the TopMetal2 straps from
the points where you feed them. A strap is about 12.6 ohm from end to end
(0.0145 ohm per square), which at the running power gives about 5 mV with
both ends fed and about 17 mV with one: feed both ends. These strap figures
and the scaling of release 1.1's drop are estimates by hand, not sign-off
results.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk_smp``
     - 7.518 ns (80 to 133 MHz by zone); 6.666 ns (80 to 150 MHz) in release 2.0
     - forwarded with the samples; stop it only while ``stop_ack`` is 1
   * - ``clk_core``
     - 7.518 ns; 6.666 ns in release 2.0
     - must keep running; gate the core with ``core_clk_en``
   * - ``clk_ring``
     - 40 ns
     - never stopped

The table gives each clock's insertion delay from its pin to the register and
SRAM clock pins, on extracted wires of the layout of release 1.1
(``make targets``). It also gives the mean arrival over the registers, each
taken midway between its early and late arrival, that the sign-off timing of
run record *ECO 01* used for the port budgets. Balance the chip's clock
tree against these figures.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, slow (ns)
     - Insertion, fast (ns)
     - Mean arrival, slow / fast (ns)
   * - ``clk_core``
     - 1.216 to 1.381
     - 0.542 to 0.633
     - 1.230 / 0.550
   * - ``clk_smp``
     - 0.886 to 0.949
     - 0.401 to 0.440
     - 0.875 / 0.400
   * - ``clk_ring``
     - 1.065 to 1.155
     - 0.450 to 0.493
     - 1.056 / 0.453

The budgets of the record port, the frequency word and the ring ports count
from the mean clock arrival of their domain. The constraints give each of
these port delays against the register whose clock arrives nearest that mean,
so the 3.0 ns that the receiver of ``rec_data`` and ``freq_word`` needs
before the next ``clk_core`` edge, and the 20 ns each way on the ring, hold
only if the flops on the chip side see the clock edge as late as the block's
mean arrival after the block's clock pin. Balance those flops to the block's
pin plus the mean arrival, or take the difference out of the budgets. The
sample bus is timed against ``clk_smp`` at the block's pin instead, because
the read channel forwards the clock with the samples. Route ``clk_smp``
beside the bus, so that the samples change between 0.4 and 3.4 ns after the
clock edge at the west pins. ``stop_req`` and ``core_clk_en`` are
synchronized inside the block and may change at any time.

In the ``shift`` mode every clock runs at 40 ns, with ``scan_en`` and
``test_mode`` at 1 and the resets high. The chains are listed under *Left to
the chip* below.

Power
-----

Plan the supply for the power of the running block. The figures below are
estimates at the typical corner (1.20 V, 25 C) on the final netlists with
their parasitics and the activity of the ``workload`` run while its clocks
run (run record *Power 01*, ``make power-split``). They rest on the kit's
typical Liberty alone, the activity comes from a simulation without cell
delays, so glitch power is left out, and the SRAM figure rests on the
macros' fixed energy per access.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.1, 133 MHz
     - Release 2.1, 150 MHz
   * - clock network (clock tree buffers and clock gates)
     - 12.30
     - 13.17
   * - registers, with their clock pins
     - 34.04
     - 36.43
   * - combinational logic
     - 11.26
     - 12.45
   * - SRAMs
     - 0.87
     - 0.93
   * - total
     - 58.47
     - 62.98

Sign-off's own figure for release 2.1 is 62.6 mW over the same window on its
own typical extraction. Releases 1.0 to 2.0 gave 3.65 to 3.69 mW at sign-off:
those figures averaged the same energy over the whole 3.0 ms simulation, in
which the clocks stop after 0.16 to 0.18 ms, and stand about 17 times below
the running power. Their IR drops were taken at that power too; release
2.1's, at the running power, are 0.139% on VDD and 0.155% on VSS.

Power-up
--------

1. Hold ``rst_ring_n``, ``rst_core_n`` and ``rst_smp_n`` low with the clocks
   running, ``scan_en`` and ``test_mode`` at 0, ``stop_req`` at 0 and
   ``core_clk_en`` at 1. ``stop_ack`` is 1 while the sample reset is low.
2. Release the resets, in any order. The core clears its tables for 256
   clk_core cycles (1.92 us at 133 MHz, 1.71 us at 150 MHz), and the burst
   buffer becomes ready on both sides.
3. Over the ring, write the sample set (``SYNC_PATTERN``, ``SYNC_THRESHOLD``,
   ``SYNC_HOLDOFF``, ``WINDOW_LENGTH``, ``OSC_STEP``, ``SPIRAL_NEXT`` and
   ``CONTROL.SMP_ENABLE``) and the core set (``LEARN``, ``LOOP``,
   ``LOOP_GAIN``, ``FREQ_BASE``), then write 3 to ``APPLY``. Read ``APPLY``
   until it reads 0.
4. The front end is now armed, and each spiral crossing read from the bus
   gives one record on the east port.

Head switch and zone change
---------------------------

1. Raise ``stop_req`` and keep it high.
2. Wait for ``stop_ack``. A crossing that was open is aborted; its header is
   written before the acknowledge.
3. Stop ``clk_smp``, switch the head or change the zone, and start
   ``clk_smp`` again at its new frequency: 80 to 133 MHz in release 1.1, 80
   to 150 MHz in release 2.0.
4. Write ``SPIRAL_NEXT`` with the index of the next spiral that the head will
   cross, write 1 to ``APPLY`` and wait until its bit 0 reads 0. Spirals
   passed unseen during the stop, so the front end reads no crossing until
   this apply arms it.
5. Lower ``stop_req``. ``stop_ack`` falls on the third clk_smp edge after
   that (at most 20 ns at 150 MHz, 37.5 ns at 80 MHz).

Gating the core
---------------

Lower ``core_clk_en`` to stop the core between passes. The core keeps its
state, ``rec_valid`` and ``freq_valid`` stay at 0 while it is gated, and a
record presented as the gate closes is seen once. The sample side goes on
writing the burst buffer, and drops whole crossings once it is full; the
drops are counted in ``SMP_DROPS``. Raise ``core_clk_en`` again to resume.
Ring frames to a table are answered busy while the core is gated; repeat them.

Keep ``clk_core`` itself running and stop the core only through
``core_clk_en``. The enable of the root gate, and a register that holds the
enable of the last edge, run on the ungated root. From that register the
burst buffer sees each gap in the gated clock. After the gate reopens it holds
off its reads and its take of the boundary pointer for two edges, while its
synchronizers still hold values from before the gap. A stopped root shows no
gap. A stop of ``clk_core`` alone loses nothing, because an old copy of the
write pointer only understates the words in the buffer. The hazard is a
sample reset during the stop. If ``rst_smp_n`` is asserted and released while
``clk_core`` is stopped, and the buffer held unread words when it stopped,
the core issues up to two reads on its old copy of the write pointer in the
first two edges after the restart. Their data is dropped, but the read
pointer ends up to two words ahead of the write pointer, which the sample
side reloaded from the core's read pointer as it was at the stop. The first
one or two words written after the reset are then never read, and the
crossing they belong to gives no record. Later crossings are not affected.
The burst buffer unit testbench (``tb/unit/run_burst_fifo_tb.sh``) runs this
case twice and skips two words in each trial.

Resets of one domain
--------------------

Each domain can be reset alone. The interface document gives what each reset
discards and what the other domains see. After a sample reset, apply the
sample set again, with ``SPIRAL_NEXT``, before crossings are read. After a
core reset, apply the core set again. A ring reset returns the ring's copy of
both sets to their reset values, while the fast domains keep running on the
sets they last took.

Left to the chip
----------------

Metal fill and density
~~~~~~~~~~~~~~~~~~~~~~

The flow places filler cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``, no
decaps) in the rows and nothing else. Its density fill stage passes the
routed database on unchanged, and the GDS of release 1.1 holds no shape
on the kit's fill layers (datatype 22) of Activ, GatPoly, Metal1 to Metal5,
TopMetal1 or TopMetal2. All active, poly and metal fill of the block's area is
therefore left to the chip, and so are the density rules.

The block's DRC was run in run record *ECO 01*, where the sign-off
command applied the kit's DRC deck to the GDS of release 1.1 (no marker, the
kit's SRAMs as black boxes). That run left out the kit's extra rules and its
density rules. Separate runs of the extra rules are recorded in run record
*DRC extra rules 01* (releases 1.0 and 1.1, no marker) and *DRC extra rules
03* (release 2.0, no marker; a first run, *DRC extra rules 02*, stopped at
the time limit). Fill the block's area with the rest of the
chip, and run the density rules on the merged layout.

Seal ring and pads
~~~~~~~~~~~~~~~~~~

The block has no seal ring and no pads. Both come with the chip.

Scan
~~~~

The block holds eight scan chains, each in one clock domain, stitched by
location. The chip's test controller drives them through the north pins.
The lengths are those of the final netlist of release 1.1, on which
``make scan-shift`` passed a pattern through all eight chains at 40 ns.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flip-flops
   * - 0 to 3
     - ``clk_smp``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 607, 608, 608, 608
   * - 4 to 6
     - ``clk_core``
     - ``scan_in[6:4]``, ``scan_out[6:4]``
     - 900, 899, 900
   * - 7
     - ``clk_ring``
     - ``scan_in[7]``, ``scan_out[7]``
     - 727

To shift, hold ``scan_en`` and ``test_mode`` at 1 and the three resets high,
and run all three clocks at 40 ns. ``scan_in`` may change up to 20 ns after
the edge of its chain's clock, and ``scan_out`` settles 20 ns before the next
edge, both counted from the mean clock arrival as for the functional ports.
``scan_en`` also drives the test enable of the ``clk_core`` root gate, so the
core chains shift whatever ``core_clk_en`` is.

With ``test_mode`` at 1 the reset ports drive the reset trees directly, past
their synchronizers, and neither mode times that path. Change a reset port in
test only while the clocks are stopped. In functional operation hold
``scan_en`` and ``test_mode`` at 0. The value on ``scan_out`` is then free.
