Reproduction 01: findings F-1 and F-5 shown at the pins
======================================================

Findings F-1 and F-5 of the review of release 2.0 were found by reading the
RTL. Two new runs show each at the pins before the fix and pass after it.
Their cases come from ``model/gen_eco_cases.py`` in both case sets, and the
expected records from the reference model, which the fixes leave unchanged.
Both runs use only the operations of the locked bench, so no bench file was
added, and they join the bench list of both grades (``design.json``,
``design_150.json``).

The runs
--------

``burst_full`` (F-1) has six rounds. Each round closes the gate on an empty
buffer, lets eight whole crossings in, then opens the gate for a counted
number of ``clk_core`` edges so that release 2.0 ends its last open edge on
a read issue. Crossings then arrive until release 2.0's last crossing finds
exactly ``W + 1`` words free, counting the slot of the pending read, and
writes its last word there. The fixed design has not issued that read,
finds ``W`` words and drops the crossing, which the model expects. The
pending slot holds window 2, a header, window 5, a header, window 1 and a
header in the six rounds. Learning and the loop are off, and a sample reset
ends each round.

``table_discard`` (F-5) has eight cases. With the gate closed, a read of
entry A is answered busy. The gate opens 208 ns before a frame to another
entry, which arrives while A's result is held and the handshake is still
closing; a record then updates A, and the re-sent read of A must be answered
busy first and then return the updated value. The other frame is a read, a
high-half write, a ``u_applied`` write or a low-half staging write, two
cases each. The lead of 208 ns was found by sweeping it in steps of two
``clk_core`` cycles: the failing window on release 2.0 is 173 to 240 ns at
150 MHz and 180 to 241 ns at 133 MHz.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.1 RTL, four states and Verilator
     - Release 2.0 RTL, 133 and 150 MHz
     - Release 2.0 final netlist, 150 MHz
     - Release 2.1 final netlist, 150 MHz
   * - ``burst_full``
     - pass: 75 records, 0 lost, 0 repeated; 23,155 cycles at 133 MHz,
       24,554 at 150 MHz; 12 gates
     - fails, 31 ``BENCH FAIL`` lines
     - fails, 31 lines
     - pass at seeds 1 and 2
   * - ``table_discard``
     - pass: 11 records, 0 lost, 0 repeated; 30,242 cycles at 133 MHz,
       33,536 at 150 MHz; 8 gates
     - fails, 13 lines
     - fails, 13 lines
     - pass at seeds 1 and 2

The first failing lines at 150 MHz, the same on release 2.0's RTL and on its
final netlist:

.. code-block:: text

   BENCH FAIL 26594000 record 4: got 2d107ef953006605 expected 2c1084f4c0005e04
   BENCH FAIL 26641000 record 5: got 2e0246fbd7005206 expected 2d107ef953006605
   BENCH FAIL 50919000 record 15: got 8c12b4066100632b expected 6312b40661006302
   BENCH FAIL 31344000 first answer to read 1842 was 1, not busy
   BENCH FAIL 31344000 read 1842: got d42e4e50 expected 5998edf7 mask ffffffff

In round 1 the pending slot held a window: crossing 0x2c lost it and its
record is wrong, and every later record is one crossing late. In round 2 it
held a header: an old crossing took the new crossing's header, whose spiral
0x8c and crossing number 0x2b appear in record 15. Release 2.0's header
round leaves the core one record ahead, so the bench stops at 30 errors in
round 3 and rounds 4 to 6 run only on the fixed design. In ``table_discard``
the re-sent read is answered done at once with the value from before the
update. The two staging-write cases pass on release 2.0 too, since that
write is answered done and already discarded the result there; the run
fails through its other six cases.

``make eco-reproduce-burst`` and ``make eco-reproduce-table`` take each fix
out of a copy of ``rtl/`` by reversing its patch in ``eco/`` and require the
run to fail on its own line: a record that differs from the model, and a
re-sent read answered done at once. ``make eco-reproduce-netlist`` does the
same on release 2.0's final netlist. Each target was seen to fail on the
fixed RTL (``FAIL: the burst_full run passed on the corrected RTL``) and on
a copy without the case files (``stopped without a verdict``).

A first layout of the change failed ``table_discard`` on its final netlist
in the same six cases as release 2.0, and sign-off's ``equiv`` and ``rtl``
checks named ``u_regs.access_state`` at the same time; run record *ECO 02*
gives the cause and the fix.

Not run
-------

The runs rest on cycle counts worked out from the design and checked by
simulation: the first read after the gate opens falls on gated edge 4, and
the frame lead is 208 ns. A lead outside the window would pass on both
designs; ``make eco-reproduce-table`` guards that case. The runs are
zero-delay simulations of the netlist.
