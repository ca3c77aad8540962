Mutants 01: tests for the survivors of sign-off 02
==================================================

The mutation check of *Sign-off 02* caught 25 of 30 mutants in the draw over
all modules (26 needed) and 14 of 20 in control logic (14 needed). Each
survivor was traced at the ports. Where the interface left the behaviour
open, it was settled first in the interface document. The new tests were then
added to the testbench, and the check was repeated on the RTL of commit
``ad5570f``:

.. code-block:: text

   signoff run signoff/gallego_ssw.toml --only design,bench,coverage,mutants --out build/mut_h1 -j 4

   PASS  bench        16 of 16 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 36 s
   FAIL  mutants      2 of 3 items passed, 334 s
         fail pending/all: nothing fails under the pending row gallego_ssw:mutants:all: remove the row
   all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The only failing item is the pending row of the mutation bar, which no longer
has anything under it. Commit ``ad5570f`` renamed the correlator's phase and
reference registers, which moved three mutants of the draw inside
``ssw_correlator.sv``. All three are caught. Mutant 107 of the old draw is now
number 108.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Sign-off 02
     - Now
   * - all 7
     - ``u_burst.write_gray`` never reset
     - survived
     - survived
   * - all 12
     - ``u_clocks.enable_q`` never reset
     - survived
     - caught, ``reset_core``
   * - all 18
     - ``test_mode`` inverted in the core reset synchronizer
     - survived
     - caught, ``reset_core``
   * - all 23
     - sample snapshot taken again while acknowledged
     - survived
     - caught, ``reset_smp``
   * - all 29
     - ``u_regs.resp_rdata[4]`` inverted at the register output
     - survived
     - survived
   * - control 95
     - ``is_table`` stuck at 1 in ``access_start``
     - survived
     - caught, ``config``
   * - control 98
     - ``d1_read`` stuck at 0 in ``cfg_take_allowed``
     - survived
     - caught, ``config``
   * - control 100
     - stop request synchronizer never reset
     - survived
     - caught, ``reset_smp``
   * - control 101
     - ``tbl_index`` loaded in every cycle outside an access
     - survived
     - survived
   * - control 104
     - ``SPIRAL_NEXT`` loaded from every frame to its address
     - survived
     - caught, ``config``
   * - control 107 (now 108)
     - ``out_window`` stuck at 1 in ``min_magnitude``
     - survived
     - survived

Tests added
-----------

Each run below adds its checks after its case traffic, once every record has
been compared:

- ``reset_core``: the core reset is released at three phases of ``clk_core``,
  and a crossing start of one gate word is placed on the ``clk_smp`` edge
  just before and just after the edge that the interface gives for a ready
  core (edge 262, or edge 260 with ``test_mode`` at 1 and a pulse between two
  edges). ``SMP_DROPS`` shows whether the start was dropped or admitted. This
  catches 18 (core ready two edges early) and 12 (one extra gated edge after a
  reset in test mode).
- ``reset_smp``: a sample reset pulse between two edges in test mode, and 24
  stop handshakes timed against reads of ``SMP_STATUS``. A change of
  ``stop_ack`` less than two ``clk_ring`` periods before the edge that takes
  byte 7 of the read must not show. Of the 48 reads, 48 fell in that window.
  This catches 23 and 100.
- ``config``: register writes at odd addresses and a write answered error,
  checked against known entries of ``u_hist0``; a register read between a
  table read and its repeat; two reads of ``SPIRAL_NEXT``; and an ``APPLY``
  of the sample set with a crossing start placed on each of the first five
  ``clk_smp`` edges after the ring raises the request. This catches 95, 104
  and 98.

A monitor in every run also checks ``stop_ack`` over the first edges after
each sample reset. The bench now prints ``FIGURE cycles``, ``records``,
``records_lost`` and ``records_repeated`` in every run, and ``smp_stops`` and
``core_gates`` in the runs that stop or gate a clock.

Over all runs the RTL's lines are covered in full and 537 of 538 branches
(99.81%). The runs together took 5.4 s in the sign-off command. All eleven
runs also passed in four states with seeds 1 and 2 (22 runs, the loop of
``make fourstate`` into ``build/mut_h1_fourstate``). The ``reset_core``,
``reset_smp`` and ``config`` runs passed on the netlist in ``build/flow``
with seed 1. The sign-off command's gate-level runs were not repeated.

Survivors left
--------------

- 7: ``write_gray`` is loaded from the reset write pointer on the first
  ``clk_smp`` edge after the reset. The core uses its copy only while the
  writer's flag is seen, and that flag falls two ``clk_core`` edges after the
  sample reset is asserted, one edge before the copy can change. It is raised
  again only twelve edges after the release. The old value never reaches an
  output.
- 29: the mutant inverts bit 4 at the register's output, so the bit toggles
  on each edge while the register holds. The node sends the answer exactly
  two edges after loading it, so the bit is right every time it is read.
- 101: the core takes ``tbl_index`` only when it grants an access, and the
  node holds it from the start of an access until the acknowledge. The one
  exception is a ring reset while the gated core holds a request it has seen.
  The core then makes one read on the reset fields when the gate opens. That
  read reaches a port only if a new table access starts within about two
  ``clk_core`` cycles of the gate opening. That case was found by reading the
  RTL and was not simulated. In it, the unmutated design also answers the
  new access with the data of that read, which is a weakness of the design
  and no basis for a test.
- 108: the read port of the burst buffer holds its data between reads, so the
  CORDIC input between two window words repeats the last window word. Its
  magnitude is never below the minimum already taken. The proof leaves the
  macros out, so it cannot see this.

The random start of the simulator (``+verilator+rand+reset+2``) was not added
to any run, because the mutation check already repeats every run from all
ones. The lost resets 12 and 100 show only when a reset pulse has no clock
edge inside it, which is why the test-mode pulses were added.

Found by the new figures
------------------------

When these tests were added, the ``stop_restart`` run stopped ``clk_smp`` 204
times and gated ``clk_core`` 50 times over 97,356 ``clk_core`` cycles, so it
did not reach the required 200 stops and 50 gates within 50,000 cycles. Run
record *Stop-restart 01* gives the new stimulus, which meets the requirement
in 35,898 cycles, and the mutation check repeated on it (28 of 30 and 18 of
20, the same survivors).

Some counts in *First edges after a reset* were taken from the RTL and have no
test of their own: the first word taken on edge 5 of a sample reset, the clear
on edges 6 to 261 of a core reset, and edge 3 of a ring reset. The tests check
the ready edge of the core and the fall of ``stop_ack``.
