SRAM reset 01: resets across SRAM write edges
=============================================

Finding DR-8 of the design review asks whether a reset asserted just before
or after an SRAM write edge can spoil a word that the design later uses. The
``sram_reset`` run of the testbench answers it on the RTL, in the four-state
simulator, with SRAM models of the project's own in place of the kit's
(``tb/models/sram_window.v``, listed in ``tb/sram_reset.f``). Its case files
come from ``model/gen_sram_reset.py``, so every record is compared with the
reference model as in the other runs. Run it with ``make sram-reset`` (10 s).

How the run works
-----------------

The SRAM models keep the kit's module names and ports. An input that changes
less than 0.974 ns before a clock edge, or less than 1.380 ns after it,
spoils that edge's access. These are the largest setup (``A_MEN``) and hold
(``A_ADDR``) figures in the slow-corner Liberty of the three macros, applied
to every input, which is harsher than the Liberty for address and data. A
write that may have happened fills the old and the new address with X, and a
read returns X.

For each of 114 offsets, from -1.200 to +1.600 ns in 25 ps steps, the
testbench asserts each reset once:

- ``rst_core_n`` at the edge that writes a record into ``u_hist(v)``,
  ``u_rpt`` and ``u_applied``, with ``v`` stepped so that each history table
  is hit 28 or 29 times. After the clear the testbench reads both addresses
  that the disturbed write can reach in all six tables over the ring, then
  sends crossings of the same spiral.
- ``rst_smp_n`` at the edge of a burst buffer write of an open crossing,
  a window word and a header word by turns, then two crossings.

An offset of 0 races the clock edge in a simulation without delays, so 1 ps
either side of it stands in for it. The testbench checks that the models
flag every reset inside the window and none outside it, so a sweep that no
longer reaches the writes fails.

Root clock gate
---------------

The first run failed that check for every ``rst_core_n`` before the edge. In
the RTL the core reset clears the enable of the root clock gate in the same
instant as it changes the table inputs, so the gate took the edge away and no
table write was disturbed. On the layout the gate takes its enable one clock
insertion delay (1.261 ns at the slow corner) before the SRAM pins see the
edge, so that edge reaches the tables with their inputs already moving. The
run therefore uses a gate model that delays its enable by 1.261 ns
(``tb/models/clock_gate_late.v``). A probe on the final netlist with delays
(below) saw exactly this at power-up: 158 setup violations at the six table
SRAMs, 2 to 3 ns after ``rst_core_n`` fell.

Result
------

.. code-block:: text

   FIGURE sram_reset_offsets 114
   FIGURE sram_reset_smp_writes_hit 95
   FIGURE sram_reset_core_writes_hit 95
   FIGURE sram_reset_setup_hits 312
   FIGURE sram_reset_hold_hits 448
   FIGURE sram_reset_words_spoiled 1514
   FIGURE sram_reset_hist_writes 29 29 28 28
   BENCH 751 records, 637 frequency words checked
   BENCH PASS
   sram reset sweep: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - resets asserted across a write edge
     - none
     - 228 (114 per domain)
   * - writes inside the window (model hits)
     - none
     - 190 (760 hits over the SRAM instances)
   * - words filled with X
     - none
     - 1,514
   * - records, frequency words, table reads checked after the resets
     - none
     - 751, 637, 2,497; none wrong

No spoiled word reached a record or a table read. A core reset spoils the
record's entry and entry 0 of every table, and the clear overwrites both. A
sample reset spoils the word being written, which belongs to a crossing that
the core drops, and word 0, which the writer fills again before the core
reads it. The interface
document, section *Resets of one domain*, now says this, and also that the
frequency word of the record that a core reset follows is lost.

``make test-sram-reset`` shows the run failing twice. A copy whose table
clear stops one entry short gives an unknown record at the first crossing of
spiral 255, before the first reset of the sweep. The build with the gate
model without delay fails the window check, as above:

.. code-block:: text

   BENCH FAIL 16295000 rec_data unknown with rec_valid
   PASS: the SRAM reset sweep refused the short table clear
   BENCH FAIL 600543000 reset 950 ps before the write edge not flagged by the SRAM model
   PASS: the SRAM reset sweep refused the resets that missed the table writes

Netlist with delays
-------------------

The simulator takes SDF, and a probe ran the ``reset_smp`` run on the final
netlist of run route_05 with an SDF of the slow corner (98 s). It is not the
run of DR-8, for three reasons. The kit's SRAM models report a timing
violation but leave the memory as it is. The testbench checks ``stop_ack``
1 ns after ``rst_smp_n`` falls, which the reset tree's delay exceeds, so the
probe failed on its own checks. The SDF writer left the 5,856 set and reset
arcs at zero unless told to compute them. The netlist run with delays is
therefore not built.

Not checked
-----------

- The fast corner's window (0.505 ns setup) lies inside the swept one, but
  its shorter insertion delay was not modelled.
- A reset while ``core_clk_en`` is low, a clock stopped during the sweep and
  clocks of different periods (both at 7.518 ns here).
- Reads and writes of the two burst buffer ports at the same address in the
  same instant, which the models do not spoil.
- One seed, at W = 6.
