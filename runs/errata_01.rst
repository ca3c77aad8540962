Errata 01: findings F-2, F-3 and F-4 shown at the pins
=====================================================

Findings F-2, F-3 and F-4 of the review of release 2.0 stay open in release
2.1: each needs more cells than the spare cells give, or a change of the
specification, the model and the case sets, so they wait for a full-layer
revision. Four runs show them at the pins at 150 MHz, on release 2.1's RTL
and on release 2.0's final netlist. They are known misses: ``make errata``
passes only when every run fails on the line that names its erratum, and
fails itself when a run passes or stops without a verdict. The runs stay out
of the sign-off bench list.

The cases come from ``model/gen_errata_cases.py`` into
``tests/cases/errata/``. ``tb/errata_tb.sv`` includes the locked bench and
binds a checker of the intended behaviour to the record port and the
frequency word, so the same runs work on a netlist. The locked bench reads
cases from the 150 MHz set's folder, so the runs are started as
``+test=../errata/NAME +grade=150``.

.. list-table::
   :header-rows: 1

   * - Run
     - Erratum
     - Expected behaviour from
     - Result on release 2.1's RTL
   * - ``f2_sample_apply``
     - F-2, sample side: ``APPLY`` waits on an open crossing and
       ``rst_ring_n`` falls within the two ``clk_smp`` edges before it
       closes; 16 trials sweep the reset's time
     - the reference model, which keeps the applied set as the interface
       says
     - known miss, 2 failures on its erratum (trials 3 and 5)
   * - ``f2_core_gate``
     - F-2, core side: ``APPLY`` waits on a record with the core gate
       closed over the ring reset; 17 trials
     - the reference model
     - known miss, 2 failures on its erratum (trials 7 and 8)
   * - ``f3_freq_limit``
     - F-3: ``FREQ_BASE`` at 0xFFF00000 with ``KP`` 8 and errors of both
       signs
     - the specification's intent, the sum held to 0 to 2^32 - 1; the
       model wraps as the RTL does
     - known miss, 4 failures
   * - ``f4_half_turn``
     - F-4: the position swept across half a turn
     - the common phase with the window differences unwrapped one after
       another, computed by the generator from the model's window phases
     - known miss, 11 failures

The lines that name each erratum (``make errata``; the same lines on release
2.0's final netlist with ``make errata-netlist``):

.. code-block:: text

   BENCH FAIL 91105000 erratum F-2 (sample side): trial 5, no record of spiral 25 after the ring
     reset at 78625.000 ns; the sample domain took the reset values of its set
   BENCH FAIL 91528000 erratum F-2 (core side): trial 7, the record of spiral 26 after the ring
     reset at 90802.349 ns has no frequency word; the core took LOOP 0
   BENCH FAIL 15009000 erratum F-3: frequency word 6 is 00015a20 where the loop needs ffffffff;
     FREQ_BASE fff00000 + (e 4001 << KP 8) + integ 112928 = 4295055904 lies outside 0 to 2^32 - 1
     and wraps modulo 2^32
   BENCH FAIL 14782000 erratum F-4: record 5, position -32636 (past half a turn): timing 18163
     where the continuous common phase gives 29086, a jump of -10923 (65536/W is 10923)

In ``f2_sample_apply`` the sample domain read ``SPIRAL_NEXT`` 0 after the
reset (``read 0010: got 00110009 expected 00001401``). In trial 5 the reset
falls at 78,625.000 ns and the reset values are taken on the second
``clk_smp`` edge after it, at 78,635.895 ns; trial 3 hits with the reset
59 ps before an edge. In ``f2_core_gate`` the trials that hit close the gate
57 and 58 ``clk_core`` edges after the crossing's start word. After the
first hit each F-2 run gathers further mismatches and stops at 30 errors.

``make test-errata`` applies ``tests/cases/errata/faults_removed.patch`` to a
copy of the sources and runs again. The patch holds simulation sketches that
remove each fault, not fixes (the F-2 sketch reads the request without its
synchronizer). With them the F-2 runs pass, and the F-3 and F-4 runs lose
their erratum lines, so each erratum line is seen to depend on its fault.

Limits for firmware
-------------------

The timing error ``e`` lies in -2^15 to 2^15 - 1, so ``e << KP`` lies in
-2^(15+KP) to (2^15 - 1) 2^KP, and the integrator saturates at -2^31 and
2^31 - 1, moving by at most 2^(15+KI) a record. The word stays in 0 to
2^32 - 1 while ``|integ|`` stays below ``I``, ``FREQ_BASE`` is at least
2^(15+KP) + ``I`` and at most 2^32 - 1 - (2^15 - 1) 2^KP - ``I``. With the
integrator free to reach its saturation no choice of ``FREQ_BASE``, ``KP``
and ``KI`` meets both bounds, so the widest margin is ``FREQ_BASE`` = 2^31,
where the sum can wrap only once ``|integ|`` is within 2^(15+KP) of its
limit, after at least (2^31 - 2^(15+KP)) / 2^(15+KI) records of full error
of one sign (32,766 records at ``KP`` 2 and ``KI`` 1). The specification does
not say whether the synthesizer reads the word as signed or unsigned; the
run takes it as unsigned, and a signed reading moves these bounds by 2^31.

Not run
-------

The runs exist at 150 MHz only, and release 1.1 was not run. F-4 is checked
in the record's timing field only; the history tables, ``u_rpt`` and the
loop, which take the same jump, are not compared. One seed was run, since
the stimulus does not depend on it.
