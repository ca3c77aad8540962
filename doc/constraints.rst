Gallego-SSW constraints
=======================

``gallego_ssw`` is timed in two modes. ``func`` is normal operation and
``shift`` moves the scan chains. Each mode has its own file,
``constraints/func.sdc`` and ``constraints/shift.sdc``, and both read
``constraints/interface.sdc`` for the port environment and the derate, and
``constraints/crossings.sdc`` for the asynchronous inputs and the clock-domain
crossings. The layout flow repairs against the ``func`` file, and the sign-off
times both modes at the slow, typical and fast corners.

These files give the 133 MHz grade of release 1.1. The 150 MHz grade reads
them too, through ``constraints/func_150.sdc`` and
``constraints/shift_150.sdc``, which set its period and bounds first (see
*Speed grade 150 MHz*).

Clocks
------

No clock is generated inside the block. Setup uncertainty is 3% of each
period and hold uncertainty 0.05 ns in both modes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func (ns)
     - Period, shift (ns)
     - Setup uncertainty, func / shift (ns)
   * - ``clk_smp``
     - 7.518
     - 40.0
     - 0.226 / 1.2
   * - ``clk_core``
     - 7.518
     - 40.0
     - 0.226 / 1.2
   * - ``clk_ring``
     - 40.0
     - 40.0
     - 1.2 / 1.2

Every input is driven by ``sg13g2_buf_4``, every port carries 10 fF, and cell
and net delays take a derate of 5% either way at every corner. The SRAMs have
slow, typical and fast views of their own, so they take the same derate.

Port budgets
------------

The budgets come from the figures of the interface document, section *Timing
at the pins*. The record port and the ring ports are timed from the mean clock
arrival of their domain: the constraints give the port delay against the
register whose clock arrives nearest the mean of its domain
(``at_mean_arrival``). Before the clock tree is built, in synthesis and
placement, that register is not yet known and the budgets count from the ideal
clock edge. The flow's hooks mark the tree as built after clock tree
synthesis, and from there on the budgets count from the mean arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock, reference
     - External delay, min / max (ns)
     - Left inside the block
   * - ``smp_data``, ``smp_gate``, ``smp_valid``
     - func
     - ``clk_smp`` at the pin
     - 0.4 / 3.4
     - 3.89 ns plus the insertion delay of the input registers
   * - ``rec_valid``, ``rec_data``, ``freq_valid``, ``freq_word``
     - func
     - ``clk_core``, mean arrival
     - 0.0 / 3.0
     - 4.29 ns from the mean arrival
   * - ``ring_in_valid``, ``ring_in_data``
     - func
     - ``clk_ring``, mean arrival
     - 0.0 / 20.0
     - 18.8 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - func
     - ``clk_ring``, mean arrival
     - 0.0 / 20.0
     - 18.8 ns
   * - ``scan_in``, ``scan_out``
     - shift
     - chain clock, mean arrival
     - 0.0 / 20.0
     - 18.8 ns
   * - ``stop_ack``
     - func
     - ``clk_smp``
     - 0.0, and a maximum delay of 7.5 ns
     - 7.5 ns from its register
   * - ``stop_req``, ``core_clk_en``, ``rst_smp_n``, ``rst_core_n``, ``rst_ring_n``
     - both
     - clock of the synchronizer
     - 0.0, and a maximum delay of 7.5 ns
     - 7.5 ns to the synchronizer

The samples change between 0.4 and 3.4 ns after the ``clk_smp`` edge at the
pin, because the read channel forwards the clock with them. Of the 7.518 ns
period, 3.4 ns and the 0.226 ns uncertainty are used outside, which leaves
3.89 ns for the port buffer, the wire and the input register's setup. The
input registers' clock arrives later than the pin by its insertion delay,
which adds to that. The window's early edge, 0.4 ns, is about the insertion
delay of ``clk_smp`` at the fast corner, so hold at the input registers rests
on the port buffer and the wire.

The receiver of the record port and the frequency word needs 3.0 ns before
the next ``clk_core`` edge. The block keeps 7.518 - 0.226 - 3.0 = 4.29 ns from
its mean clock arrival to the pins, for clock-to-output, the port buffer and
the wire. The minimum of 0.0 assumes a receiver that needs no hold time after
its clock edge, which arrives at the block's mean arrival.

The ring passes a byte per ``clk_ring`` cycle from node to node, so each
40 ns period is split equally between the sending and the receiving node,
20 ns each, and the block keeps 40 - 1.2 - 20 = 18.8 ns on each side. The
scan ports in ``shift`` are split the same way.

``stop_ack`` is a level that the read channel waits for, and the interface
gives it no receiver budget, so its wire from the register is bounded to one
sample period. The inputs that change at any time are bounded to their
synchronizers at 7.5 ns, like the crossings below.

Every crossing between clocks is bounded at 7.5 ns from the launching register
to the first register that receives it, without clock latency, because the two
ends sit in different clock trees. 7.5 ns is just under the shortest period of
any receiving clock, 7.518 ns at 133 MHz, so a synchronizer's first stage sees
every bit within one period. The burst buffer's pointers and flags are bounded
at half a period, 3.7 ns, because their bits must also arrive together: without
clock latency they reach the first stage spread by their path difference and by
the skew of both trees, up to 0.6 ns each. At 3.7 ns every bit of a Gray
pointer, a flag or the boundary pointer reaches its first stage within one
period of the receiving clock. The boundary pointer relies on this, because it
is taken only after two equal samples in a row. The 150 MHz grade uses 6.6 ns
and 3.3 ns.

Exceptions
----------

The files use ``set_case_analysis``, ``set_max_delay`` and
``set_false_path -hold`` and nothing else. There is no ``set_multicycle_path``,
no ``set_min_delay`` and no ``set_clock_groups``. Without clock groups, a path
between two clocks that the crossings file does not name is still timed, as if
the clocks were synchronous. Every ``set_max_delay`` is 7.5 ns, or 3.7 ns on
the burst buffer's pointers and flags, with ``-ignore_clock_latency`` in the
133 MHz grade, and every ``set_false_path``
removes only the hold check of a path that a ``set_max_delay`` bounds.

An exception between two ports or registers of one clock needs a proof or a
testbench assertion behind it. The tables give it in their last column. The
asynchronous inputs count as inside one clock, because their input delay gives
them the clock of their own synchronizer as launch clock.

Mode settings
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - func
     - shift
     - Reason
     - What holds it
   * - ``scan_en``
     - 0
     - 1
     - In ``func`` every flip-flop takes its data input, in ``shift`` its scan
       input, and the ``clk_core`` root gate is open.
     - The chip's test controller. The testbench runs hold it at 0 and the
       scan shift run at 1. The equivalence check of the placed netlist holds
       it at 0.
   * - ``test_mode``
     - 0
     - 1
     - In ``func`` the resets pass their synchronizers. In ``shift`` the
       reset ports drive the reset trees.
     - The chip's test controller. The testbench runs hold it at 0, except
       for one sample reset pulse in test mode in the ``reset_smp`` run, and
       the scan shift run holds it at 1.
   * - ``rst_smp_n``, ``rst_core_n``, ``rst_ring_n``
     - not set
     - 1
     - The resets are held inactive while the chains shift.
     - The chip's test controller. The scan shift run holds them at 1. See
       *Resets in the shift mode*.

Port exceptions of one mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Clock
     - Reason
     - Proof or assertion
   * - func
     - ``set_max_delay`` to ``stop_ack``
     - ``clk_smp`` to the port
     - The read channel waits for the level and the interface gives it no
       receiver budget, so only the wire from its register is bounded. The
       bound is looser than the cycle check it replaces, by about the insertion
       delay of ``clk_smp``.
     - No assertion times the pin. The handshake is closed in a loop: the
       read channel stops ``clk_smp`` only after it sees ``stop_ack`` at 1 and
       raises no new request before it sees it at 0, so a later edge at the
       pin only delays the stop or the next request. The testbench checks the
       edge at which ``stop_ack`` rises and falls, not its delay to the pin.
   * - func
     - ``set_max_delay`` from ``scan_in[*]``
     - chain clock
     - The scan inputs carry no data while ``scan_en`` is 0, so only their
       wires to the chains' first flip-flops are bounded. The bound is tighter
       than the cycle check it replaces.
     - The equivalence check of the placed netlist with the RTL, with
       ``scan_en`` held at 0 (``make equiv-placed``, equivalent on the
       placement of run ``route_05``), and sign-off's equivalence check of
       the final netlist of run ``route_08`` with the synthesized netlist,
       with ``scan_en`` and ``test_mode`` held at 0 (run record
       *Sign-off 03*). The RTL does not read ``scan_in``.
   * - func
     - ``set_max_delay`` to ``scan_out[*]``
     - chain clock
     - The scan outputs carry no data while ``scan_en`` is 0, so only their
       wires from the chains' last flip-flops are bounded. The bound is looser
       than the cycle check it replaces, by about the insertion delay of the
       chain clock.
     - Nothing to prove: the interface leaves the value of ``scan_out`` free
       in functional operation, so no receiver reads it, and the testbench and
       the equivalence check leave it out.
   * - shift
     - ``set_max_delay`` from ``smp_data``, ``smp_gate``, ``smp_valid``,
       ``ring_in_valid``, ``ring_in_data``
     - ``clk_smp``, ``clk_ring``
     - The functional inputs carry no data in ``shift``, so only their wires
       are bounded. The bound is tighter than the 40 ns cycle check it
       replaces.
     - Nothing is relaxed. No testbench moves these inputs during a shift,
       because the scan shift run ties them to 0.
   * - shift
     - ``set_max_delay`` to ``stop_ack``, ``rec_valid``, ``rec_data``,
       ``freq_valid``, ``freq_word``, ``ring_out_valid``, ``ring_out_data``
     - ``clk_smp``, ``clk_core``, ``clk_ring``
     - The functional outputs carry no data in ``shift``, so only their wires
       are bounded. The bound is tighter than the 40 ns cycle check it
       replaces.
     - Nothing is relaxed. No receiver reads these outputs in ``shift``.

Crossings, both modes
~~~~~~~~~~~~~~~~~~~~~

Each row stands for a ``set_max_delay`` of 7.5 ns or 3.7 ns (at 150 MHz,
6.6 ns or 3.3 ns), as *Bounds of the grade* gives, and a
``set_false_path -hold`` on the same path. The column *Entry* names the scheme under which the
path is listed in the crossing entries of the sign-off configuration. In
``shift`` the rows on the reset ports and on the synchronized resets carry
constants, so they time nothing there.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Clocks
     - Entry
     - Reason
     - Proof or assertion
   * - ``stop_req``
     - ``u_frontend.u_stop_sync.stage[0]``
     - ``clk_smp``
     - synchronizer
     - The request changes at any time and has no hold relation to
       ``clk_smp``.
     - The stop acknowledge checks of the testbench in the ``stop_restart``
       run (200 stops): the acknowledge never rises before the request has
       passed its synchronizer, never falls while the request is held, and
       falls on the third edge after the request falls.
   * - ``core_clk_en``
     - ``u_clocks.u_enable_sync.stage[0]``
     - ``clk_core``
     - synchronizer
     - The enable changes at any time and has no hold relation to
       ``clk_core``. Its synchronizer runs on the ungated root.
     - The ``stop_restart`` run (50 gates): every record bit-exact and seen
       once. The burst buffer unit testbench toggles the enable at random while
       crossings stream.
   * - ``rst_smp_n``
     - ``u_clocks.u_smp_reset.stage``
     - ``clk_smp``
     - reset (func)
     - The reset asserts at any time and is released by its two-flop
       synchronizer. Removal at the synchronizer is the synchronizer's.
     - The ``reset_smp`` run, with the sample reset at 20 phases of
       ``clk_core``. The interface fixes no release cycle.
   * - ``rst_core_n``
     - ``u_clocks.u_core_reset.stage``
     - ``clk_core``
     - reset (func)
     - As for ``rst_smp_n``. The synchronizer runs on the ungated root, so a
       reset can be released while the gate is closed.
     - The ``reset_core`` run, with 16 releases swept across a header write.
   * - ``rst_ring_n``
     - ``u_clocks.u_ring_reset.stage``
     - ``clk_ring``
     - reset (func)
     - As for ``rst_smp_n``.
     - The ``reset_ring`` run.
   * - ``u_burst.write_gray``
     - ``u_burst.u_write_sync.stage[0]``
     - ``clk_smp`` to ``clk_core``
     - synchronizer
     - Gray write pointer, one bit changes per word. Hold is the
       synchronizer's.
     - between clocks
   * - ``u_burst.boundary``
     - ``u_burst.u_boundary_sync.stage[0]``
     - ``clk_smp`` to ``clk_core``
     - synchronizer
     - Boundary pointer, taken after two equal samples, so all its bits must
       arrive within one core period.
     - between clocks
   * - ``u_burst.writer_flag``
     - ``u_burst.u_writer_flag_sync.first``
     - ``clk_smp`` to ``clk_core``
     - synchronizer
     - Writer ready flag into its three-flop synchronizer.
     - between clocks
   * - ``u_clocks.u_smp_reset.stage[1]``
     - ``u_burst.u_writer_flag_sync.first``, reset pin
     - ``clk_smp`` to ``clk_core``
     - reset (func)
     - The sample reset clears the first stage of the core's flag
       synchronizer, so that the flag drops even while ``clk_core`` is
       stopped or gated. Only the synchronizer output is used.
     - between clocks
   * - ``u_burst.read_gray``
     - ``u_burst.u_read_sync.stage[0]``
     - ``clk_core`` to ``clk_smp``
     - synchronizer
     - Gray read pointer, one bit changes per word.
     - between clocks
   * - ``u_burst.reader_flag``
     - ``u_burst.u_reader_flag_sync.first``
     - ``clk_core`` to ``clk_smp``
     - synchronizer
     - Reader ready flag into its three-flop synchronizer.
     - between clocks
   * - ``u_clocks.u_core_reset.stage[1]``
     - ``u_burst.u_reader_flag_sync.first``, reset pin
     - ``clk_core`` to ``clk_smp``
     - reset (func)
     - The core reset clears the first stage of the sample side's flag
       synchronizer. Only the synchronizer output is used.
     - between clocks
   * - ``u_regs.smp_cfg_*``
     - every ``clk_smp`` register
     - ``clk_ring`` to ``clk_smp``
     - synchronizer (request), qualified (set)
     - The transfer copies load only on an accepted ``APPLY``, which the ring
       refuses while the domain's synchronized request is still seen high,
       and stay still while the request is open, so hold is covered by the
       handshake.
     - between clocks
   * - ``u_regs.core_cfg_*``
     - every ``clk_core`` register
     - ``clk_ring`` to ``clk_core``
     - synchronizer (request), qualified (set)
     - As for the sample set.
     - between clocks
   * - ``u_smp_config.apply_ack``
     - ``u_regs.u_smp_cfg_ack_sync.stage[0]``
     - ``clk_smp`` to ``clk_ring``
     - synchronizer
     - Acknowledge of the sample set into the ring's synchronizer.
     - between clocks
   * - ``u_core_config.apply_ack``
     - ``u_regs.u_core_cfg_ack_sync.stage[0]``
     - ``clk_core`` to ``clk_ring``
     - synchronizer
     - Acknowledge of the core set into the ring's synchronizer.
     - between clocks
   * - ``u_smp_config.u_req_sync.stage[1]``
     - ``u_regs.u_smp_cfg_seen_sync.stage[0]``
     - ``clk_smp`` to ``clk_ring``
     - synchronizer
     - The sample domain's synchronized request, returned into the ring's
       synchronizer, which resets to 1. It leads the acknowledge by one
       ``clk_smp`` period and takes the same bound.
     - between clocks
   * - ``u_core_config.u_req_sync.stage[1]``
     - ``u_regs.u_core_cfg_seen_sync.stage[0]``
     - ``clk_core`` to ``clk_ring``
     - synchronizer
     - As for the sample set, from the gated ``clk_core``.
     - between clocks
   * - ``u_regs.smp_snap_req``
     - ``u_smp_snapshot.u_req_sync.stage[0]``
     - ``clk_ring`` to ``clk_smp``
     - synchronizer
     - Snapshot request into the sample synchronizer.
     - between clocks
   * - ``u_regs.core_snap_req``
     - ``u_core_snapshot.u_req_sync.stage[0]``
     - ``clk_ring`` to ``clk_core``
     - synchronizer
     - Snapshot request into the core synchronizer.
     - between clocks
   * - ``u_smp_snapshot.snap_*``
     - every ``clk_ring`` register
     - ``clk_smp`` to ``clk_ring``
     - synchronizer (acknowledge), qualified (data)
     - The snapshot is held until the acknowledge has passed its
       synchronizer, so hold is covered by the handshake.
     - between clocks
   * - ``u_core_snapshot.snap_*``
     - every ``clk_ring`` register
     - ``clk_core`` to ``clk_ring``
     - synchronizer (acknowledge), qualified (data)
     - As for the sample snapshot.
     - between clocks
   * - ``u_regs.tbl_*``
     - every ``clk_core`` register
     - ``clk_ring`` to ``clk_core``
     - synchronizer (request), qualified (fields)
     - The ring holds the request fields while the synchronized request is
       open. In release 1.1 the fields have no reset, so a ring reset, which
       drops the request at once, leaves them as they are for the two
       ``clk_core`` edges in which the core may still see the request.
     - between clocks
   * - ``u_postime.tbl_ack``, ``u_postime.tbl_rdata``
     - every ``clk_ring`` register
     - ``clk_core`` to ``clk_ring``
     - synchronizer (acknowledge), qualified (result)
     - The core holds the result until the ring has seen the acknowledge.
     - between clocks

A simulation without delays cannot show a metastable first stage, so the
testbench runs above show the function only for the orders of events that
they drive. The synchronizer structure behind each row is checked by the
sign-off's crossing check, which passed in run record *Sign-off 03*. That
check does not see the crossing inside the two-port SRAMs of the burst
buffer, whose ports take unrelated clocks.

Resets in the shift mode
------------------------

In ``func`` every reset pin of a flip-flop is timed for recovery and removal
against its own clock, from the second stage of its domain's synchronizer
through the reset tree, and both are met at both corners in run record
*Sign-off 03*. The path from the reset port into the synchronizer is
bounded at 7.5 ns and its removal is not checked, because the port may be
released at any time and the synchronizer takes the release.

In ``shift`` the three reset ports are held at 1 by case analysis, and
``test_mode`` at 1 selects the ports onto the reset trees. Every reset pin is
then a constant, the timer finds no reset edge, and no recovery or removal is
timed in ``shift``. That is safe because no reset edge occurs while the chains
shift: the test controller holds the resets high for the whole shift, as the
scan shift run does. Note that with ``test_mode`` at 1 a change on a reset
port reaches the flip-flops straight from the pin, and that path is timed in
neither mode. A reset port may therefore change in test only while the clocks
are stopped.

Speed grade 150 MHz
-------------------

The 150 MHz grade times ``clk_smp`` and ``clk_core`` at 6.666 ns with a
setup uncertainty of 0.200 ns, 3% of the period as before. ``clk_ring``, the
shift mode, the port budgets in ns, the derates and the hold uncertainty are
those of the 133 MHz grade.

``constraints/func_150.sdc`` and ``constraints/shift_150.sdc`` set four Tcl
variables and then source ``func.sdc`` or ``shift.sdc``. The sourced file gives
the 133 MHz value to every variable that is not set, and unsets all four at
its end, so a later SDC in the same session starts from 133 MHz again. Set
the variables in the file that sources it. Do not put them in a
file of their own ahead of it in a mode's list, because the tools that read
the constraints do not all carry variables from one file to the next.

.. list-table::
   :header-rows: 1

   * - Variable
     - 133 MHz
     - 150 MHz
     - Sets
   * - ``fast_period``
     - 7.518
     - 6.666
     - the period of ``clk_smp`` and ``clk_core`` in ``func``
   * - ``fast_setup_uncertainty``
     - 0.226
     - 0.200
     - their setup uncertainty in ``func``
   * - ``crossing_bound``
     - 7.5
     - 6.6
     - every ``set_max_delay`` but those below, in both modes
   * - ``pointer_bound``
     - 3.7
     - 3.3
     - the Gray write and read pointers, the boundary pointer, both ready
       flags and the two flag clears, in both modes

Bounds of the grade
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Paths
     - 133 MHz (ns)
     - 150 MHz (ns)
     - Reason
   * - every crossing and port bound of the tables above, but the rows below
     - 7.5
     - 6.6
     - Just under the period (7.518 ns, 6.666 ns), so a synchronizer's first
       stage sees every bit within one period of its clock. It is the ceiling
       of every bound in the grade.
   * - ``u_burst.write_gray``, ``u_burst.read_gray``
     - 3.7
     - 3.3
     - Without clock latency, the bits of a pointer reach the first stage
       spread by their path difference and by the skew of both trees, up to
       0.6 ns each. A bound just under the period would not keep them within
       one period: 7.5 ns less a short path of about 0.3 ns, plus 1.2 ns of
       skew, is more than 7.518 ns. Half a period leaves the other half for
       the skew.
   * - ``u_burst.boundary``
     - 3.7
     - 3.3
     - The boundary pointer moves by up to ``W + 1`` words at once and is
       taken after two equal samples, so its bits must arrive within one
       core period of each other, like the Gray pointers.
   * - ``u_burst.writer_flag``, ``u_burst.reader_flag``
     - 3.7
     - 3.3
     - A flag and the pointer copies on the other side are ordered by one
       register. A flag path as long as the ceiling could use up that
       register against a short pointer path.
   * - ``u_clocks.u_smp_reset.stage[1]`` to ``u_burst.u_writer_flag_sync.first``,
       ``u_clocks.u_core_reset.stage[1]`` to ``u_burst.u_reader_flag_sync.first``
     - 3.7
     - 3.3
     - A domain's reset moves its pointer and clears the other side's flag
       at once. The flag must fall before the moved pointer bits are copied,
       one register later, so the clear takes the pointers' bound. In
       ``shift`` these paths are constants.

Note that the timer takes no clock uncertainty off a ``set_max_delay`` with
``-ignore_clock_latency``: the slack of a bound is the bound less the path
and the library setup time. The grade's plan keeps the capturing clock's
setup uncertainty (0.2 ns in ``func``, 1.2 ns in ``shift``) as margin on
every bound, which the timer does not check (see the plan, section *Speed
grade 150 MHz*). The project's class tables check it instead: ``make
stage-classes GRADE=150`` fails from the tree stage on if any crossing path
keeps less slack than its capturing clock's setup uncertainty.

Repair constraints
------------------

The layout flow's repairs after the clock tree and on the routed design read
``flow/repair.sdc``, which is the functional mode with two additions that
serve the repair alone and never reach sign-off or the hand-off views:

- ``crossing_margin`` of 1.2 ns, which ``func.sdc`` takes off every crossing
  and pointer bound, so that the repair leaves each crossing its shift
  uncertainty as slack;
- a maximum transition of 0.75 ns on every net, against the library's
  2.5 ns, because a slow stage on a long wire grows by more at the slow
  corner's scaled capacitance than the repair's own extraction shows.

It also leaves ``scan_en`` free and gives the sample and ring inputs the
shift mode's early arrival, so that one hold repair covers both modes.
