Gallego-SSW integration notes
=============================

These notes tell you how to place ``gallego_ssw`` in the controller and how
to bring it up, stop it and restart it. The ports and registers are specified
in the interface document and the function in the plan.

Hand-off views
--------------

``make views`` writes every view under ``build/views/``. The SPEF files of
the two corners are alike, because the flow's extraction has one set of RC
rules; the sign-off command extracts each corner itself.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - the block's layout, with fill, for the chip merge
   * - LEF
     - the abstract: outline 1,924.32 x 1,391.04 um, signal pins on Metal1 to Metal5, supply pins on TopMetal2
   * - Liberty, slow and fast
     - timing of the block at its ports, each corner written in a session of its own
   * - netlist
     - the routed netlist, scan chains included
   * - SPEF, slow and fast
     - parasitics of the routed block
   * - SDC, ``func`` and ``shift``
     - the block's own constraints, with a written reason above every exception

Supplies and pins
-----------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are
the horizontal TopMetal2 straps that cross the whole block; connect them from
the chip grid above. The static IR drop inside the block is 0.008% with the supply fed
at these pins (run record *Sign-off 02*), so almost all of the 3% limit is
left to the chip grid.

The sample bus, ``clk_smp``, ``rst_smp_n``, ``stop_req`` and ``stop_ack`` are
on the west edge, the record port and the frequency word on the east edge, and
the ring, the other clocks and resets and the scan ports on the north edge.
Drive every input with a cell no stronger than ``sg13g2_buf_4``, as the
block's timing assumes, and load each output with about 10 fF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk_smp``
     - 7.518 ns (80 to 133 MHz by zone)
     - forwarded with the samples; stop it only while ``stop_ack`` is 1
   * - ``clk_core``
     - 7.518 ns
     - must keep running; gate the core with ``core_clk_en``
   * - ``clk_ring``
     - 40 ns
     - never stopped

In the ``shift`` mode every clock runs at 40 ns, with ``scan_en`` and
``test_mode`` at 1 and the resets high. The eight chains are listed in the
plan, section *Scan*.

Power-up
--------

1. Hold ``rst_ring_n``, ``rst_core_n`` and ``rst_smp_n`` low with the clocks
   running, ``scan_en`` and ``test_mode`` at 0, ``stop_req`` at 0 and
   ``core_clk_en`` at 1. ``stop_ack`` is 1 while the sample reset is low.
2. Release the resets, in any order. The core clears its tables for 256
   clk_core cycles, and the burst buffer becomes ready on both sides.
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
   ``clk_smp`` again at its new frequency.
4. Write ``SPIRAL_NEXT`` with the index of the next spiral that the head will
   cross, write 1 to ``APPLY`` and wait until its bit 0 reads 0. Spirals
   passed unseen during the stop, so the front end reads no crossing until
   this apply arms it.
5. Lower ``stop_req``. ``stop_ack`` falls on the third clk_smp edge after
   that.

Gating the core
---------------

Lower ``core_clk_en`` to stop the core between passes. The core keeps its
state, ``rec_valid`` and ``freq_valid`` stay at 0 while it is gated, and a
record presented as the gate closes is seen once. The sample side goes on
writing the burst buffer, and drops whole crossings once it is full; the
drops are counted in ``SMP_DROPS``. Raise ``core_clk_en`` again to resume.
Ring frames to a table are answered busy while the core is gated; repeat them.

Resets of one domain
--------------------

Each domain can be reset alone. The interface document gives what each reset
discards and what the other domains see. After a sample reset, apply the
sample set again, with ``SPIRAL_NEXT``, before crossings are read. After a
core reset, apply the core set again. A ring reset returns the ring's copy of
both sets to their reset values, while the fast domains keep running on the
sets they last took.
