Synthesis 02: correlator registers paired by name
=================================================

Sign-off 02 passed its rtl check only because the whole correlator was listed
as retimed (``[[retimed]] registers = ["u_correlator.*"]``), which takes the
largest unit out of the pairing of registers by name. To find what that entry
covered, the rtl check was run on the route_05 layout without it
(``signoff run ... --only rtl``, configuration without the entry, 355 s):

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 355 s
           fail registers: 232 of 5665 registers' next states differ from the RTL:
                u_correlator.phase_carry[0], ... and 227 more
           note: 176 registers of the RTL have no partner: u_correlator.phase_high[63],
                u_correlator.ref_sin_mag[6], ... and 171 more
           note: 176 registers of the final netlist have no partner:
                u_correlator.phase_high[0][0], ... and 171 more

The 176 registers without a partner are the unpacked arrays ``phase_high``,
``ref_cos_mag`` and ``ref_sin_mag`` (eight entries each). The RTL reader of the
check flattens them into one vector (``phase_high[63]``), while synthesis keeps
both indices (``phase_high[7][7]``). The registers that differ
(``phase_carry``, ``product_i``, ``product_q``, ``ref_cos_neg``,
``ref_sin_pos``) read those arrays, so their next states could not be
compared. The product and reference-sign registers were not joined:
synthesis keeps registers (``tools/synth.tcl``), each of them is present in
the netlist, and after the fix below every one found its partner. The only
registers that synthesis removed are the low three bits of each oscillator
phase (24 flip-flops), which no output reads: the step is a multiple of eight
(``step8``), so these bits keep the start value and never carry into bit 3,
and the phase index reads only the high part and the carry.

Fix
---

In ``rtl/ssw_correlator.sv`` the oscillator registers of each sample stand in
a generate block (``g_phase[j].phase_low``, ``phase_high``, ``phase_carry``),
and the reference registers are packed vectors (``ref_cos_mag[7*j +: 7]``).
``phase_low`` holds bits 15:3 only. The function is unchanged: the bench passed
(``--only design,bench``, 16 of 16 items), and the placed netlist was proved
equal to the RTL (``make equiv-placed``):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one),
   assuming inputs held at constants: scan_en=0 ...

The proof was repeated on the placement of run ``route_08``, with the fixed
outline, with the same verdict. The rtl check, without any retimed entry,
then passed on the placed netlist of the new synthesis (``build/flow/placed.def``, 312 s):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 312 s
           note: not a full proof: 98 of 19809 compare points rest on 20000 random
                 cycles (u_correlator.product_i[100], u_correlator.product_i[18], ...)

The 98 points that rest on random runs are middle bits of the sixteen 6 x 7
bit products (86), the front end's overload flags and the adjusted threshold
(12). Their registers are paired by name; only their next-state functions,
which synthesis restructures, are not proved within the check's time. The
``[[retimed]]`` entry is removed from ``signoff/gallego_ssw.toml``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis 01 (``W`` = 6)
     - Synthesis 02
   * - logic cells, all / ``u_correlator``
     - 39,658 / 12,952
     - 39,749 / 12,952
   * - registers of ``u_correlator``
     - 1,527
     - 1,527
   * - rtl check without a retimed entry
     - 176 unpaired, 232 differing
     - pass, 98 points on random runs

The other units moved by a few cells (``u_cordic`` 9,219 to 9,285), as the
netlist of a changed RTL is optimized anew.
