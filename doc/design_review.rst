Gallego-SSW design review
=========================

The plan was reviewed before design work by readers who had no part in it and
worked only from the requirements and the plan. Each finding below came with
a failing case. The plan was fixed without easing any requirement, and each
finding names the test or run that covers it. The testbench runs are those of
``tb/gallego_ssw_tb.sv``, selected by ``+test=NAME``. A second review of the
plan added the cases R2-1 to R2-4. Later sections keep the findings of
verification, of a review of release 1.1's sources, of the review of the
150 MHz speed grade and of a reading of the tree before its layout.

The column *Result* gives the state at the commit that last changed this
table. A run named there but marked *not built yet* does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run, result
   * - DR-1
     - The core holds rd = 37 with a synchronized wr = 42 and is gated; a
       sample reset reloads wr = 37. At reopening the core reads word 37, then
       sees wr = 37 with rd = 38 and takes 511 words as valid.
     - high
     - A reset clears the other side's ready flag at the first stage of its
       synchronizer; the reset side loads its pointer eight edges after
       release and raises ready four edges later; the flag returns through
       three stages.
     - ``reset_smp``, ``reset_core`` and ``reset_ring`` runs: each reset
       while the other clock is stopped or gated and while it runs, records
       checked against the model; pass
   * - DR-2
     - After a core reset in mid-crossing the core took the remaining windows
       and the header as a new crossing; with the core gated a crossing that
       found four free words lost a window.
     - high
     - Header boundary pointer loaded by the core after its reset; a crossing
       is admitted only with ``W + 1`` free words, otherwise dropped whole and
       counted.
     - ``reset_core`` run (core reset at each window index) and ``overflow``
       run (dropped count checked); pass
   * - DR-3
     - The moving sum kept power-up contents for good, and ``u_applied`` was
       unknown for the first record; loading the tables over the ring takes
       longer than the acceptance run.
     - high
     - The core clears the six tables in 256 cycles after its reset;
       ``u_rpt`` is written with the sum of the surviving history and the new
       phase, never read back for a sum.
     - ``learning`` run from power-up without preload, also in the four-state
       simulator, and ``tables`` run with randomized tables and learning on
       for five revolutions; pass
   * - DR-4
     - With corrected phases in the history, a constant offset of 1,000 LSB
       settled at 500.
     - high
     - The history stores the uncorrected common phase.
     - ``learning`` run: constant per-spiral offsets for eight revolutions,
       residual within noise after revolution four; pass
   * - DR-5
     - A spiral at 180 +/- 1 degrees averaged to 0.
     - medium
     - Each phase is unwrapped against the spiral's previous entry before it
       is stored and summed.
     - ``learning`` run: one spiral at 180 +/- 2 degrees, applied within
       2 degrees of 180 (0.65 degree off); pass
   * - DR-6
     - Masked sums per lane drove W to 6, where the latency exceeded the
       bound at 80 MHz.
     - high
     - Shared prefix sums; each part of the bound held on its own; the core
       part planned at 29 cycles.
     - trial synthesis with cells per lane (run record *Synthesis 01*);
       ``workload`` and ``zones`` runs at 133 and 80 MHz; pass at W = 6
   * - DR-7
     - A sample reset during a stop cleared ``stop_ack``, so one request was
       acknowledged twice.
     - medium
     - ``stop_ack`` is 1 in reset and until the synchronizer has seen the
       request low.
     - ``stop_restart`` and ``reset_smp`` runs: ``rst_smp_n`` pulsed while
       clk_smp is stopped, one acknowledge per request; pass
   * - DR-8
     - A reset asserted 0.2 ns before a write edge can disturb an SRAM write
       of an unread crossing.
     - medium
     - A sample reset empties the buffer and a core reset clears the tables,
       so a disturbed write reaches only discarded words or cleared tables.
     - ``sram_reset`` run (``make sram-reset``): each reset asserted at 114
       offsets from -1.2 to +1.6 ns around a burst buffer write
       (``rst_smp_n``) or a record's writes of ``u_hist0`` to ``u_hist3``,
       ``u_rpt`` and ``u_applied`` (``rst_core_n``), with SRAM models that
       fill both addresses of a disturbed write with X; 190 of the 228 writes
       disturbed, then 751 records, 637 frequency words and 2,497 table reads
       checked; pass (run record *SRAM reset 01*). The run is on the RTL with
       the root clock gate delayed by the clock tree. A netlist run with
       delays was not built, because the testbench's reset checks assume none.
   * - DR-9
     - The macro stack ran outside the core, and back-to-back macros stood
       0.22 um apart.
     - high
     - Positions computed from the core box; 5 um between back-to-back
       macros; three channels of about 195 um.
     - floorplan check in CI (pass on the placed design); DRC on the first
       routed GDS found 23 markers where rows and wires came too near
       ``u_ram_q``, ``u_rpt`` and ``u_hist2``, none between macros (run
       record *Sign-off 01*); with rows and Metal1 kept off the macros the
       deck passes (*Sign-off 02*)
   * - DR-10
     - An early SRAM clock tap used up the skew limit and the register budget.
     - medium
     - SRAM clock pins at the mean arrival; skew and derate budgeted.
     - ``make targets`` (skew and insertion per domain, SRAM clock pins
       included): every SRAM clock pin within 0.13 ns of its domain's mean,
       clk_core skew 0.230 ns at the slow corner (run route_04); hold met at
       the SRAM pins at both corners
   * - DR-11
     - clk_core insertion delay about 2.4 ns against 2.7 ns.
     - medium
     - clk_core pin at about 55% of the core width, clk_smp at 30% of the
       height.
     - ``make targets``: clk_core insertion delay 1.475 ns at the slow corner
       (run route_04)
   * - DR-12
     - Pin counts per edge, SRAM read time, reset recovery and IR drop
       budgets checked; no fault.
     - none
     - none needed
     - pin sides in the floorplan check; the rest at sign-off
   * - R2-1
     - The boundary pointer moves by up to ``W + 1`` words at once, so a
       sample taken during the change can mix old and new bits and point into
       the middle of a crossing.
     - high
     - The core takes the boundary pointer only after two equal consecutive
       synchronized samples; a maximum delay of half a period (3.7 ns at
       133 MHz) keeps the bit skew under one core period.
     - ``reset_core`` run with 16 core reset releases swept across a header
       write; pass
   * - R2-2
     - A reset of one domain changed a flag that running logic in the other
       domain read, so one edge could see admitted and dropped at once.
     - high
     - The remote reset clears only the first stage of a synchronizer whose
       output is used; each pointer copy has one stage more than the flag.
     - ``reset_smp`` run with the sample reset at 20 phases of clk_core;
       pass. Simulation without delays cannot show a metastable first
       stage, so the structure is held by the crossing check.
   * - R2-3
     - After spirals pass during a clk_smp stop or a sample reset, the
       crossing count gave the wrong spiral index.
     - high
     - A stop or a sample reset disarms the front end; a sample apply loads
       ``SPIRAL_NEXT`` before crossings are read again.
     - ``stop_restart`` and ``reset_smp`` runs: records carry the applied
       index after each stop and reset; pass
   * - R2-4
     - A table access answered busy left its request raised, and the next
       access took its result.
     - high
     - An outstanding access holds its request; every table frame is busy
       until its handshake has closed; a different frame discards the result.
     - ``ring`` run: read answered busy, clk_core gated before the
       acknowledge, then a read of another entry; pass

Findings of verification
------------------------

Reading the RTL for the mutation check (run record *Mutants 01*) found one
case that no review listed. Release 1.0 has it; release 1.1 fixes it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 20 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V-1
     - ``rst_ring_n`` is pulsed while ``clk_core`` is gated and the core has
       already seen a table request, before its grant or part way through
       the access. The request synchronizer ran on the gated clock and still
       held the request when the gate opened, so the core served it (with the
       reset access fields, or finished the access in flight) and raised its
       acknowledge. A new access whose request rose 0 to 3 ``clk_core``
       cycles after the gate opened took that result: a read returned the
       wrong entry, and a write was answered done but never performed.
     - medium
     - Release 1.1: the request synchronizer runs on the ungated
       ``clk_core`` root, an access whose request falls before its
       acknowledge ends without one, and the ring's access fields have no
       reset. See *Table access* in the interface specification.
     - ``table_gate`` run, 120 cases of this order and 6 with register
       frames during a held access: on the RTL of release 1.0 35 of the 120
       fail (run record *ECO 01*); on the RTL and the final netlist of
       release 1.1 all pass. Cases 127 to 234 drive the two orders that had
       rested on reasoning: a ring reset from three ``clk_core`` edges before
       the grant to two after it with the core running, and the gate closing
       on the acknowledge of the cancelled access. All pass on the RTL of
       release 1.1 (run record *Bench 01*). That the access fields have no
       reset is not seen at the pins: a copy with their reset put back passes
       every case, because the dropped acknowledge already hides the access.

Review of the sources of release 1.1
------------------------------------

A reading of release 1.1 and its records, and one trial of its bench at
6.666 ns, found these faults in how the release is kept and tested.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 20 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R-1
     - ``rtl/``, ``tb/`` and ``design.json`` held release 1.0, and release
       1.1 existed only as patches applied under ``build/``. Whoever took
       ``rtl/`` for integration or a derivative took finding V-1 back.
     - high
     - The tree holds the sources of release 1.1, and ``eco/`` keeps the
       change as a record. Each release is rebuilt from its own commit in a
       work tree under ``build/releases``.
     - ``make release`` for 1.0 and 1.1: both DEFs equal the released ones
       by SHA-256; ``make signoff`` of release 1.1 (run record *Release
       1.1*); ``make eco-reproduce`` on ``rtl/`` with the fix reversed
   * - R-2
     - The case generator fixed every time for 7.518 ns, and the bench took
       its cases by the run's name alone. At 6.666 ns ``workload`` failed
       (``ring thread late: record 363 seen before WREC 318``) and
       ``table_gate`` found no ``clk_ring`` edge in its phase window.
     - high
     - The generator takes the grade's periods and zone periods, and each
       grade has its own case set, chosen by ``+grade``.
     - the twelve runs of both grades on the RTL of release 1.1, with the
       bench, coverage and mutation checks (run record *Bench 01*)
   * - R-3
     - Two orders of *Table access* rested on reasoning, because the bench
       had no frame whose answer the node may lose.
     - medium
     - A frame operation that lets the reset cut the answer, and cases for
       both orders.
     - ``table_gate`` cases 127 to 234; pass (run record *Bench 01*)
   * - R-4
     - The case generator defaulted to eight windows, while the design is
       built with six.
     - low
     - The default is the design's ``NUM_WINDOWS``.
     - the case sets regenerated with the defaults equal the committed ones
       (run record *Bench 01*)
   * - R-5
     - The routed repair extracted with a tenth of the LEF's cut resistance,
       which is right for rebuilding release 1.0 byte for byte and wrong for
       any new layout.
     - medium
     - The repair sets the LEF's cut resistances first. The releases are
       built from their own commits and keep theirs.
     - ``make gds`` of the tree's sources, the flow's slack against
       sign-off's (run record *Route 09*)

Review of the 150 MHz speed grade
---------------------------------

The plan of the 150 MHz grade was reviewed against its budgets, its limits
and its mode changes. Findings whose run needs the grade's own layout stay
open until that layout is built.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 20 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SG-1
     - The crossing bounds are read in ``shift`` too, with 1.2 ns of setup
       uncertainty. Release 1.1's shift slack of +1.008 ns came from a
       7.5 ns bound on the table access fields; at 6.6 ns the same layout
       keeps about +0.1 ns.
     - high
     - Crossing paths budgeted at about 5.0 ns; the access fields placed
       beside the table logic in channel C, or copied on the core side
       (*Speed grade 150 MHz* in the plan).
     - what-if timing of release 1.1 (run record *Speed 01*): the access
       fields keep +0.108 ns in both modes, 47 of their 246 paths have less
       than 1.2 ns in ``shift``. The grade's layout: the access fields keep
       +2.155 ns in ``shift`` at the slow corner after routing, 0.955 ns
       more than the 1.2 ns uncertainty, and every crossing keeps its
       capture uncertainty in both modes (class tables, run record *Route
       10*); sign-off passes in ``shift`` (run record *Release 2.0*):
       closed
   * - SG-2
     - A table read (5.85 ns with derate), 0.35 ns of scan setup and about
       0.2 ns of skew leave 0.07 ns at 6.666 ns; the burst buffer read
       becomes as tight; the table captures load through an enable mux, and
       ``u_applied`` sits far from its registers.
     - high
     - Every SRAM output taken beside the macro on its clock leaf, with no
       logic or mux before the register (enables by clock gate), clock pin
       slew at most 0.2 ns, output loads about 10 fF; ``u_applied`` moved
       beside the table logic.
     - what-if timing (run record *Speed 01*): ``u_rpt`` misses by
       0.127 ns through its enable mux, every table bit passes a mux, the
       burst buffers keep +0.523 ns with no logic. The grade's layout: every
       read data bit goes to its register with no cell between from the
       tree stage on, the slow setup of the reads is +0.413 ns or more after
       routing (burst buffer +0.413, tables +0.623), their hold +1.745 ns or
       more at the fast corner, the loads 11.2 fF at most (two bits of
       ``u_hist3`` over 10 fF), the macro clock pin slew 0.073 ns at most,
       and each read's setup, hold and lag are reported by macro at
       placement, after the tree, after global routing and after routing
       (run record *Route 10*): closed
   * - SG-3
     - The case generator alternated zones of 12,500 and 7,518 ps, so
       ``clk_smp`` never ran at 6.666 ns after a stop, and the phases of
       ``table_gate`` came from a 7,518 ps cycle.
     - high
     - Cases generated from the grade's periods, with the top zone at
       6.666 ns and every phase inside the cycle, each case naming its edge
       and phase.
     - ``zones`` and ``table_gate`` runs of the 150 MHz case set on the RTL
       of release 1.1; pass (run record *Bench 01*)
   * - SG-4
     - Release 1.1 takes 278.2 ns (37 core cycles) against 40 allowed; a
       CORDIC iteration with about +0.1 ns at 150 MHz cannot be split
       without a cycle, which a fixed cycle count would forbid.
     - medium
     - A pipeline stage on the core path is allowed where a report shows the
       need, keeping at least one ``clk_core`` cycle of latency margin at
       150 MHz and in 80 MHz zones; records stay bit-exact.
     - latency of the ``workload`` and ``zones`` runs on the grade's final
       netlist, with no stage added: 246.642 ns against 266.64 ns (19.998 ns
       of margin, three ``clk_core`` cycles), and 299.141 ns against
       324.98 ns in the 80 MHz zones (run record *Release 2.0*): closed
   * - SG-5
     - With the clock latency ignored, boundary pointer bits with paths of
       0.4 and 6.6 ns and 0.6 ns of skew in each domain spread over 7.4 ns,
       more than a core period, so two equal samples in a row can both be
       mixed.
     - medium
     - The Gray pointers, the boundary pointer, the ready flags and the flag
       clears bounded at 3.3 ns and placed short; 6.6 ns stays the ceiling
       for the rest.
     - the grade's constraints list each bound with its reason (*Gallego-SSW
       constraints*); what-if timing: every such path keeps +1.106 ns or
       more against 3.3 ns, and a pointer's bits arrive within 0.07 ns of
       each other (run record *Speed 01*). The grade's layout: after routing
       the Gray and boundary pointers keep +2.477 ns or more against 3.3 ns,
       the ready flags +2.338 ns and the flag clears +1.416 ns, each more
       than its capture uncertainty in both modes (run record *Route 10*),
       and sign-off's slack and crossing checks pass (run record *Release
       2.0*): closed

Review of the tree before the 150 MHz layout
--------------------------------------------

The tree was read once more after release 1.1's sources were promoted and the
bench took both speed grades, before the bench was locked and before any
layout of the grade was run.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 20 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - RV-1
     - The workload's ring spacing was fitted so that the 133 MHz set stays
       identical, so at 150 MHz it carries 11% less ring traffic (run record
       *Bench 01*). A ring or table access fault that shows only under dense
       ring traffic at 150 MHz passes the workload.
     - medium
     - The grade's acceptance runs all twelve runs of the 150 MHz set on its
       final netlist, not only ``workload`` and ``stop_restart``.
     - the twelve runs of the 150 MHz set at two seeds each on the final
       netlist, with their FIGURE lines (run record *Release 2.0*)
   * - RV-2
     - Spare flip-flops with tied clock and data pins are registers that no
       clock reaches and scan cells on no chain; a structure, constrained or
       scan check that counts them fails, and a waiver for them would weaken
       the checks.
     - medium
     - Each spare flip-flop takes the clock and scan enable of the nearest
       register on its domain's main clock net, its data input tied low and
       its reset high, and is stitched into that domain's chains (the plan,
       *Speed grade 150 MHz*, *Spare cells*).
     - with the 33 sets in, sign-off's early run on the placed database
       (``constrained``, ``exceptions``, ``sdc``) and every check of the
       full run, ``structure`` and ``constrained`` among them, pass, and the
       scan shift run passes all eight chains on the final netlist (run
       records *Route 10* and *Release 2.0*)
   * - RV-3
     - The clock gate ahead of each table's capture registers delays their
       clock behind the macro's, which helps the read's setup and takes as
       much from its hold at the fast corner; hold repair then puts delay
       cells on the read data and gives the setup back.
     - medium
     - The lag between each macro's clock pin and its captures is planned
       and reported; setup and hold of every SRAM read are reported together,
       by macro, at both corners.
     - class tables at placement, after the tree, after global routing and
       after routing, SRAM reads by macro with setup, hold and lag side by
       side: the captures are clocked 0.063 to 0.246 ns before their macro
       after routing, every read keeps +0.413 ns of setup and +1.745 ns of
       hold, and no read has a cell on its data from the tree stage on (run
       record *Route 10*)
   * - RV-4
     - The grade changes the tree's RTL (the table capture gates); a change
       that alters a record, or breaks release 1.1's rebuild, goes unseen if
       only the 150 MHz runs are read.
     - medium
     - The 133 MHz bench keeps identical records and FIGURE lines, and
       release 1.1 rebuilds from its commit with its DEF unchanged.
     - ``make test`` at both grades; the twelve 133 MHz runs on the tree's
       RTL give the same records and FIGURE lines as on release 1.1's RTL;
       ``make release RELEASE=1.0`` and ``RELEASE=1.1`` give the released
       DEFs by SHA-256 (run record *Release 2.0*)

Review of release 2.0 at limits, errors and mode changes
--------------------------------------------------------

Release 2.0's RTL, model, specification and interface were read once more,
hunting faults at limits, errors and mode changes that the bench does not
reach, and its records were read for what they leave open (RV-5 to RV-7).
F-1 and F-5 are fixed in release 2.1 as a change in the metal layers on
release 2.0's spare cells (run record *ECO 02*). F-2, F-3 and F-4 needed more
cells than the spares or a change of the specification and model, so they
stayed open errata of releases 1.1, 2.0 and 2.1 (run record *Errata 01*) and
are fixed in release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 20 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F-1
     - The read pointer and its Gray copy advance on the edge that issues a
       read, and the macro reads on the next gated ``clk_core`` edge. If
       ``core_clk_en`` closes the gate right after an issue while the core
       reads a backlog, and crossings arrive until the buffer holds exactly
       256 words, the last word written lands in the slot whose read is
       still pending: an old crossing takes the new crossing's header, or
       loses a window.
     - high
     - The core issues a read only on an edge that the root gate will
       follow with another, so the macro reads every issued word one
       ``clk_core`` period later, before the writer's copy of the pointer
       can change. Capacity and admission stay. Release 2.1, on spare cells.
     - ``burst_full``: fails on release 2.0's RTL and final netlist, passes
       on release 2.1's RTL and final netlist (run records *Reproduction 01*
       and *ECO 02*)
   * - F-2
     - ``APPLY`` is written while a crossing holds the sample domain's take
       off, and ``rst_ring_n`` pulses within the two ``clk_smp`` edges
       before the crossing closes: the sample domain takes the reset values
       of its set and reads no further crossing. The core does the same
       when ``clk_core`` is gated while a record holds its take off.
     - medium
     - Release 3.0: transfer copies without reset, loaded by the accepted
       ``APPLY``, are what the fast domains take, and the ring keeps a set
       pending until it has seen that domain's synchronized request low
       (interface, *Configuration sets*). Open in releases 1.0 to 2.1.
     - ``f2_sample_apply`` (ring reset swept over 16 cycles around the take,
       at two phases) and ``f2_core_gate`` (17 gate positions), both grades
       (``make errata``): fail on release 2.1's RTL on their F-2 lines, pass
       on release 3.0 (run record *Release 3.0*)
   * - F-3
     - ``freq_word = FREQ_BASE + (e << KP) + integ`` wraps modulo 2^32, so
       near a limit a timing error of one sign sends the word to the other
       end of the synthesizer's range.
     - medium
     - Release 3.0: the sum is taken in full and held to 0 .. 2^32 - 1 in
       the filter's third stage (plan, *Loop filter*). Open in releases 1.0
       to 2.1.
     - ``f3_freq_limit``, both grades: fails on release 2.1's RTL, passes on
       release 3.0; the ``config`` and ``overflow`` frequency words of both
       case sets change by this rule (run record *Cases 01*)
   * - F-4
     - Each window difference is wrapped on its own, so when the position
       passes half a turn the common phase jumps by about 65536/W, into the
       record, the tables and the loop.
     - low
     - Release 3.0: differences unwrapped from window to window, with weak
       windows stepped over (plan, *Position and timing*). Open in releases
       1.0 to 2.1.
     - ``f4_half_turn`` (position swept from 29,000 to 37,000), both grades:
       fails on release 2.1's RTL, passes on release 3.0; 19 ``config``
       records of both case sets change by this rule (run record *Cases 01*)
   * - F-5
     - A read of entry A completes and its result is held; a frame for
       another entry within the closing handshake is answered busy but does
       not discard A's result, so after a record updates A the re-sent read
       returns the value from before the update.
     - low
     - The busy answer during a closing handshake discards a held result,
       as the interface says under *Table access*. Release 2.1, on spare
       cells.
     - ``table_discard``: fails on release 2.0's RTL and final netlist,
       passes on release 2.1's RTL and final netlist (run records
       *Reproduction 01* and *ECO 02*)
   * - RV-5
     - Release 2.0 gives 3.652 mW at 150 MHz against release 1.1's 3.69 mW
       at 133 MHz, and no record says why the power did not rise with the
       clock.
     - medium
     - The power of releases 1.1, 2.0 and 2.1 split by clock network,
       registers, logic and macros and by unit, on the same workload
       content.
     - the split of run record *Power 01*: on the running workload release
       2.0 draws 62.98 mW at 150 MHz against release 1.1's 58.47 mW at
       133 MHz (estimates). The sign-off figures had averaged the run's energy
       over a 3 ms simulation whose clocks stop after 0.16 ms; the power window
       now ends with the clocks, and release 2.1 signs off at 62.6 mW
   * - RV-6
     - The stop-restart acceptance rests on one draw of its stop and gate
       points, since the stimulus does not depend on the simulator's seed.
     - medium
     - Three more draws, as case files from the generator at other seeds.
     - ``make draws-netlist GRADE=150 LAYOUT=eco``: ``stop_restart_2`` to
       ``_4`` pass on release 2.1's final netlist with 204 to 205 stops and
       50 gates each (run record *Draws 01*)
   * - RV-7
     - The release's documented sign-off command was never run as one
       command.
     - low
     - Run ``make signoff RELEASE=2.1`` once from a clean checkout and
       compare its verdict and figures with the README.
     - ``make signoff RELEASE=2.1`` from a clean checkout: the first run
       failed sign-off (no synthesis for ``equiv`` in the release's work
       tree); with the tree's ``signoff`` target fixed the second gave SIGNOFF
       PASS, every own check passing and the README's figures (run record
       *Release 2.1*)

Review of the release 3.0 plan at limits, errors and budgets
------------------------------------------------------------

The plan's section *Release 3.0* was read against the requirements, the
specification, the RTL and the model of release 2.1, hunting faults at limits,
errors, mode changes and against the budgets. The plan was fixed for all
five.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 20 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R3-1
     - The core's apply synchronizer runs on the gated clock. Set A is
       applied, the core's synchronized request reaches 1 while a record
       holds the take off, and the gate closes. ``rst_ring_n`` pulses,
       ``APPLY`` reads 0, firmware applies set B and the copies reload; when
       the gate opens the take lands on that reload and mixes A and B. The
       sample side does the same while ``clk_smp`` is stopped.
     - high
     - The ring accepts the next ``APPLY`` of a set only after its own
       synchronizer has seen the domain's synchronized request low again, and
       answers busy until then; that synchronizer starts at 1 after a ring
       reset.
     - ``r3_reload_smp`` (``clk_smp`` stopped 1 to 11 edges after the
       request) and ``r3_reload_core`` (gate closed 0 to 5 edges after it),
       with sets A and B that differ in every field but ``SMP_ENABLE`` and
       ``LOOP``, both grades: fail on release 2.1's RTL, pass on release 3.0;
       the ring unit test ``tb/unit/ring_tb.sv`` holds the set whole in every
       case
   * - R3-2
     - A pipeline stage for the sum and clamp of F-3 would move
       ``freq_valid`` to three cycles after ``rec_valid``, which the
       interface and the locked bench forbid, and a stage for F-4 on the
       record path would move every latency figure.
     - medium
     - The sum and clamp stand in the loop filter's third stage, with the top
       bits selected by the carry out of bit 31, and the chain of F-4 in the
       cycle that takes each window's phase: no stage was added.
     - every ``LOOP`` run of both case sets on the final netlist, and the
       class *loop filter last stage* in the class tables (run record
       *Route 11*)
   * - R3-3
     - With the word clamped, ``integ`` keeps growing, so after an error of
       one sign the word stays at its limit for thousands of records once
       the error reverses.
     - medium
     - ``integ`` keeps its value on a record where the word is held and the
       error pushes further out (plan, *Loop filter*).
     - ``f3_freq_limit``: ``FREQ_BASE`` 0xFFF00000, ``KP`` 8, ``KI`` 4, the
       word held from the 50th record for 24 records, then off its limit on
       the first reversed record; the low limit after a core reset; core
       path unit test at W = 6, 8 and 12
   * - R3-4
     - W = 6, clean phases 0, 2000, ..., 10000, window 1 read as -30000: the
       unwrapped chain steps by a turn and puts the common phase 91 degrees
       off, against 29 degrees with release 2.1's differences.
     - low
     - A window whose magnitude is below a quarter of the last window taken
       is weak, and the chain steps over it (plan, *Position and timing*).
     - ``f4_weak_window``, both grades, and the core path unit test (the
       R3-4 case, the threshold and one below it, two weak windows in a row,
       a weak last window)
   * - R3-5
     - 20 bits hold ``d(W-1)``, but ``D`` reaches 2,162,688 at W = 12, so a
       build at W = 7 to 12 wraps ``D``.
     - low
     - The widths of ``d`` and ``D`` are derived from W in the RTL.
     - core path unit test at W = 12 with steps of half a turn, ``D`` at
       -2,162,688

Reading of release 3.0 as landed
--------------------------------

One reading of release 3.0 (its records, the layout picture, the utilization
checks and the pending list), with no run, found no fault of function. Its
items went to release 3.1.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 20 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V3-1
     - The fixes of F-2 to F-4 add 16,279 um2 of synthesized cells in the
       fixed outline, which then starts at 53.58%, over the utilization
       check's bar of 53.1% and outside the floorplan check's window; the
       miss stood in the pending list.
     - medium
     - Area recovery with the function locked (plan, *Release 3.1*).
     - both checks pass at 52.71% with nothing listed; the routed cells by
       unit against release 3.0's (run records *Area 01*, *Area 02*)
   * - V3-2
     - ``u_core_config`` fell from +2.525 to +1.058 ns routed on the path
       from ``u_cordic.tag[14][0]`` to ``cfg_ki[0]``, with no cause given.
     - low
     - None needed: the path's logic is four gates, as in release 2.1, and
       the loss was six ``buf_1`` repair buffers strung in series on the
       take enable, which fans out to every field of the set.
     - class tables of every stage (run record *Route 12*): +2.495 ns routed
       in release 3.1
   * - V3-3
     - The worst path, ``u_cordic.z[16][1]`` to
       ``u_postime.reference_difference[18]``, ends in a hold delay cell, so
       hold repair spends setup slack on the worst setup path.
     - low
     - Hold of the chain's endpoints left to the tree and to the short
       paths before they join; no endpoint of the chain takes a delay cell
       in release 3.1.
     - class tables of the position chain at the tree, global route, routed
       and sign-off stages, and a count of delay cells on the chain's 116
       data pins: 2 in release 3.0, 0 in release 3.1 (run record *Route 12*)
   * - V3-4
     - With the die itself over the bar, the utilization check's shrunk-core
       input fails as the good die does, so it shows nothing.
     - low
     - ``make test-utilization`` passes the die and refuses the shrunk core
       in one target, and runs in CI.
     - ``make test-utilization`` at both grades
   * - V3-5
     - Power split by unit was not run on release 3.0.
     - low
     - The split by unit and clock network at both grades for releases 3.0
       and 3.1.
     - run record *Power 02*

Review of the release 3.1 plan
------------------------------

The plan of release 3.1 was read against the requirements, the
specification, the RTL and the utilization checks, with no run. The plan was
fixed for all five items.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 20 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - AR-1
     - Registers priced at the scan flip-flop: both checks read the
       synthesized netlist, where every register is a plain 49.0 um2
       flip-flop, so 14,705 um2 takes about 300 registers, not 232.
     - medium
     - The plan states the counted basis and values a register at 49 um2.
     - area tables by unit and kind on that basis for releases 3.0 and 3.1
       (run records *Area 01* and *Area 02*)
   * - AR-2
     - The one measured source, a synthesis with the register policy free,
       gives 52.87%, one mapping variation above 53.0%.
     - high
     - A go or no-go at synthesis (52.8% or less before layout), more
       sources measured unit by unit, an aim of 52.7%.
     - the utilization check on the synthesis of the RTL changes: 52.71%,
       go (run record *Area 02*)
   * - AR-3
     - The CORDIC's constant and equal ``Z`` bits are widths that the
       specification fixes, and without them the register source gives
       about 53.01%.
     - high
     - A specified width is the width of the value; constant and copy bits
       may be wires, and the specification's register counts are restated in
       the same change.
     - the rtl check pairs every remaining register; both locked case sets,
       the errata runs, the draws and the four-state runs pass unchanged at
       both grades; the CORDIC unit test over the whole 25-bit input range
   * - AR-4
     - Below 52.5% (more than 27,381 um2 removed) the floorplan check fails,
       with no listed row allowed.
     - medium
     - The plan states the band of 52.5% to 53.0% and aims at 52.7%.
     - ``make check-floorplan`` and ``make targets`` at both grades: 52.71%
   * - AR-5
     - The position chain fell from +0.790 ns placed to +0.213 ns routed in
       release 3.0, and this release edits its launch stage with every
       remedy forbidden.
     - medium
     - Remedies that keep every cycle count allowed, and the launch-stage
       removals reverted first if routed slack falls under about +0.1 ns.
     - class tables of the position chain at every stage against release
       3.0's: +0.942 ns placed, +0.536 ns routed, +0.592 ns on the
       sign-off SPEF, no remedy needed (run record *Route 12*)

Reading of release 3.1 as landed
--------------------------------

Release 3.1 was read as landed (closing note, README, run records, the RTL
change and the synthesis script), with no run. Each item has a fix in release
4.0.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 20 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V31-1
     - 32 clock gates for 5,925 registers: the CORDIC, correlators, front
       end, register file, configuration and snapshot units and loop filter
       hold their enables in multiplexers, though the specification asks for
       clock gating throughout.
     - high
     - Every enable group of four bits or more behind a scan clock gate,
       inferred in ``clk_core`` and instantiated in the RTL elsewhere; the
       plan and the synthesis notes say why synthesis had left them.
     - registers, registers with an enable and registers behind a gate by
       unit before and after, 98.5% gated (run record *Gating 01*); sign-off
       power on both workloads (run records *Power 03*, *Release 4.0*)
   * - V31-2
     - The clock tree went from 1,098 to 1,326 cells and from 25 to 413
       ``buf_2`` between releases 3.0 and 3.1 with no plan.
     - medium
     - A written tree plan (plan, *Clock tree*) and the tree builder held
       to its cells.
     - tree cells by kind and level, sinks per leaf and clock power by unit,
       3.1 against 4.0 (run records *Gating 01* and *Route 13*)
   * - V31-3
     - The narrower CORDIC rests on reasoning and 22,448 sampled vectors.
     - medium
     - A formal comparison of 3.1's CORDIC with 3.0's under the 25-bit
       bound.
     - ``make formal-cordic``: equivalent (unbounded, from reset), and a
       mutant with one stage's shift changed found in frame 38
   * - V31-4
     - ``u_core_config`` came back to +2.495 ns by the repair's choice of
       one buffer, with nothing that holds it.
     - low
     - The class stays in the tables; a planned buffer tree on the take net
       if it falls under +1.5 ns routed.
     - class tables at every stage: +3.711 ns placed, +4.155 ns routed
       (run record *Route 13*); no tree needed

Review of the release 4.0 plan
------------------------------

The plan of release 4.0 was read against the requirements, the locked
limits, release 3.1's records, the floorplan and utilization scripts, the
synthesis tool's help on clock gating and the kit's cell views, with no run.
The plan was fixed for all five items.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 20 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - CG-1
     - A core fitted to a netlist near 50.5% is about 1,842 um wide, but
       ``u_ram_i``, the 40 um gap, ``u_ram_q`` and ``u_applied`` need
       1,862.30 um, so two macros overlap.
     - high
     - The minimum core width is derived from the macro rows; the burst
       buffers' gap, which held no cell and no wire in release 3.1, is
       narrowed to 10 um.
     - the floorplan check tests every macro pair's spacing and fails on
       ``u_applied`` moved onto ``u_ram_q`` (``make test-check-floorplan``);
       the placement of the fitted outline in CI
   * - CG-2
     - The locked die area held exactly release 1.1's die, so any fitted die
       failed at both grades.
     - high
     - The lock holds the die to release 1.1's area or less until the
       outline is fixed.
     - ``signoff validate`` and ``signoff lock``; the die area's goal in the
       record and release runs at both grades
   * - CG-3
     - A fit at 52.9% leaves 0.2 point under the utilization check for
       mapping drift after the freeze.
     - medium
     - The fit aims at 52.7%.
     - both utilization checks on the final die: 52.69%
   * - CG-4
     - Late enables appear only after the tree, when a fallback to a
       multiplexer needs a new synthesis on a frozen outline.
     - medium
     - At placement the gate enable classes lose the gate's lead as a setup
       margin; the groups that keep multiplexers are settled from a trial
       placement before the freeze.
     - trial placement in release 1.1's outline, worst enable +0.364 ns
       with the lead (run record *Gating 01*); enable classes per domain at
       every stage (run record *Route 13*)
   * - CG-5
     - ``sg13g2_slgcp_1`` reaches the 150 ps clock slew limit at about 35 fF,
       so eight register clock pins and their wire break it.
     - medium
     - Six clock pins at most behind an inferred gate, sink clusters of eight
       behind ``buf_4`` below larger RTL groups.
     - clock slew in sign-off; the tree's cells by kind and level against
       release 3.1's

Release 4.0 as built
--------------------

What the runs of release 4.0 showed beyond the reviews' items, each with its
test or run.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 20 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G-1
     - Mutant 29 (``drops_since`` loaded with 8 more after every header)
       survives every run. The drop count travels in the header word into
       the burst buffer, but nothing reads bits 29:22 there: the boundary
       logic takes bit 31, the position unit bits 31, 30 and 21:16, the
       header queue bits 7:0, and the CORDIC loads only window tags. No
       register reports it.
     - low
     - None: the mutant changes no port. The field is listed as one that no
       test can see.
     - the mutant run by hand on the twelve runs and the seven errata runs at
       both grades: the ports equal, the header words differ
   * - G-2
     - Control mutant 107 (the minimum magnitude updated on every cycle, not
       only under a window tag) survives. Between windows the CORDIC's
       gated output holds the last window's magnitude, which the minimum of
       the crossing already holds, and the first window of every crossing
       loads the minimum outright.
     - low
     - None: the mutant changes no port.
     - the mutant run by hand as for G-1: the ports equal; a formal proof
       ran out of time at frame 43 and proves nothing
   * - G-3
     - The block's views give ``smp_gate`` and ``smp_valid`` 0.011 to
       0.015 ns more hold slack than the flat netlist, over the view
       check's 0.010 ns, at every corner.
     - low
     - Listed in ``signoff/pending``; the integration notes ask for 0.015 ns
       of margin at these inputs.
     - ``make check-views`` at both grades

Reading of release 4.0 as landed
--------------------------------

A reading of release 4.0's RTL and constraints against the interface
document, the plan and the constraints document found three faults of
function and one bound weaker than its reason. Each case below failed on
release 4.0's RTL. Release 4.1 mends them in one layout.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 20 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V4-1
     - A sample apply that arrives during a crossing is taken four edges
       after the crossing's last word, when the third detector stage decides
       its end, and the next start already holds it. The next crossing keeps
       the old spiral counter, and with four or fewer gate-low words between
       crossings ``APPLY`` reads 1 for as long as the traffic lasts.
     - high
     - The take waits only until the word that ends an admitted crossing has
       been taken. Window length and holdoff reach the third stage three
       edges after the take, and the header keeps the index taken at
       admission.
     - ``take_after_end`` rule run at both grades (``make rules``; fails on
       release 4.0 with ``make rules-on-4.0``); sample path unit bench
   * - V4-2
     - A start decided on the edge after an abort is dropped although the
       abort has freed enough words, because the free-space flag is
       registered from the owed count of the cycle before.
     - medium
     - The flag counts the words that an abort in the same cycle releases.
     - ``admit_after_abort`` rule run at both grades
   * - V4-3
     - A fast-domain reset clears the snapshot acknowledge and the domain
       captures again under the same request. The ring takes the reset's low
       as the close and runs out of step, a capture and a copy every two
       ``clk_ring`` cycles, with a copy as close as 1.9 ns after a capture.
     - medium
     - A domain reset sets the acknowledge and its request synchronizer. The
       ring takes an acknowledge only once seen low after its request rose,
       or high on two edges in a row.
     - ``snapshot_reset`` rule run at both grades, sample and core resets
       swept over a handshake
   * - V4-4
     - At 133 MHz the burst buffer's pointers, flags and flag clears are
       bounded at 7.5 ns. A short path of 0.3 ns and 1.2 ns of tree skew
       then leave the bits of a Gray pointer more than a period apart, and
       the core can take 0x181 between 0x080 and 0x180.
     - medium
     - Half a period, 3.7 ns, as at 150 MHz (constraints document, *Bounds of
       the grade*).
     - sign-off at 133 MHz on release 4.1's die

Reading of release 4.1 as landed
--------------------------------

A reading of release 4.1's RTL against the interface document and the plan
found that the mend of V4-1 holds only for last windows that close four or
more words after their mark word. Both cases below failed on release 4.1's
RTL at ``W`` = 6 and ``W`` = 12. Release 4.2 mends them in one layout.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 20 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V41-1
     - A last window that closes fewer than four words after its mark word
       holds a waiting sample set until the fifth edge after that word,
       because the end is seen only once the third detector stage has
       accepted the last mark. With one gate-low word between crossings the
       next start then holds it, so the next crossing is read under the old
       set (16-sample windows: 8 of 8 trials).
     - high
     - The front end reads the marks of the words behind the third stage
       from the stages they are in and follows the holdoff and window count
       through them, so the set can be taken on the edge after the closing
       word for every window length. The first stage sums each position in
       one carry-save tree, whose sign gives the input word's marks in time.
     - ``take_after_short_end`` rule runs at both grades, ``W`` = 6 and 12,
       and ``take_after_short_end_sweep``, the last mark on each sample of
       its word with last windows that close in the mark word and up to
       three words after it, at ``W`` = 6 (``make rules``; fail on release
       4.1 with ``make rules-on-4.1``); sample path unit bench, which now
       fails a take held in the first cycle after a crossing's last word
   * - V41-2
     - Under crossings of 16-sample windows one gate-low word apart, an
       ``APPLY`` never completes: it reads 1 in 40 of 40 reads over 35 us.
     - high
     - As V41-1.
     - case B of the ``take_after_short_end`` runs
