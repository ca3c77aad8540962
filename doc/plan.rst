Gallego-SSW plan
================

Gallego-SSW is the spiral self-servo-write demodulator of a hard disk drive
controller. During self-servo-write the drive reads 256 pre-written spirals per
revolution. For each spiral crossing the block takes eight 6-bit samples per
``clk_smp`` cycle from the read channel, finds the sync marks that split the
crossing into ``W`` burst windows, correlates each window against a reference
oscillator, and turns the crossing into a 64-bit position and timing record on
the east edge. A loop filter drives the frequency word of the write-clock
synthesizer from the timing error. The block is one flat level,
``gallego_ssw``, on IHP SG13G2 at 133 MHz, with eight SRAM macros, full scan
and clock gating.

This document is the specification. The ports, registers and the outcome of
every case where requests meet are in the interface document. The reference
model under ``model/`` follows this document bit for bit.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Function
   * - ``ssw_frontend``
     - smp
     - input registers, sync mark detector, crossing and window sequencing, admission, stop handshake
   * - ``ssw_correlator``, ``ssw_corr_lane``
     - smp
     - reference oscillator, sixteen multipliers, prefix sums, ``W`` window lanes, result writes
   * - ``ssw_burst_fifo``
     - smp and core
     - two two-port SRAMs as one 256 x 64 asynchronous FIFO with Gray pointers and a header boundary pointer
   * - ``ssw_cordic``
     - core
     - pipelined vectoring CORDIC, one window per cycle
   * - ``ssw_postime``
     - core
     - crossing assembly, position, timing, tables, learning, table clear, ring table accesses, record port
   * - ``ssw_loop_filter``
     - core
     - proportional and integral filter from the timing error to the frequency word
   * - ``ssw_ring_node``, ``ssw_regs``
     - ring
     - register ring node, registers, configuration and status transfers, table access client
   * - ``ssw_clocks``
     - all
     - reset synchronizers, clk_core root gate and its enable synchronizer, output qualification

SRAMs, clock gates and synchronizers stand behind wrappers (``ssw_sram_*``,
``ssw_clock_gate``, ``ssw_sync``, ``ssw_flag_sync``, ``ssw_reset_sync``).

The number of windows ``W`` is the top-level parameter ``NUM_WINDOWS``. The
architecture allows 6 to 12, and the value is chosen from the first synthesis
so that the logic cells come nearest 31,000 among the values for which the
latency budget holds (see the run records).

Size
~~~~

The requirements estimated about 31,000 logic cells. The synthesized netlist
at ``NUM_WINDOWS`` = 6 holds 39,749, which is 28% more, and the table gives
the measured count beside each estimate. Logic cells are gates, registers and
clock gates. Buffers, ties and the SRAM macros are not counted, and each gate
is counted with the nearest register or macro that it feeds
(``flow/unit_cells.py``, which lists one unit by register group with
``--unit``). The counts come from the synthesis of the RTL at commit
``ad5570f`` (``make synth``). No logic was added or removed to bring a unit
nearer its estimate. The table corrects the estimate.

Release 1.1 keeps the netlist of release 1.0 and changes it by the
engineering change of run record *ECO 01*: one register and five gates in
``u_postime`` added, two gates removed, and ten tie cells and one buffer
added. The synthesis of the changed RTL, from which the change was derived,
counts 39,768 logic cells and 5,857 registers; its other units differ from
the table by up to 1%, because the mapping of unchanged logic varies from
run to run.

Release 3.0's synthesis (``make synth GRADE=150`` at commit ``1f3945b``)
counts 40,506 logic cells and 6,081 registers: the transfer copies and
returned request levels of F-2 add 125 registers and about 385 cells to
``u_regs``, the clamp and hold of F-3 35 registers and about 225 cells to
``u_loop``, and the chain of F-4 64 registers and about 315 cells to
``u_postime``, against the synthesis of release 2.1's RTL with the same
script.

.. list-table::
   :header-rows: 1

   * - Group
     - Units
     - Estimate
     - Logic cells
     - Registers
     - Difference
   * - correlator
     - ``u_correlator``
     - 9,000
     - 12,952
     - 1,527
     - +3,952
   * - CORDIC
     - ``u_cordic``
     - 6,000
     - 9,285
     - 1,215
     - +3,285
   * - position, timing and tables
     - ``u_postime``, ``u_loop``, ``u_tables``
     - 6,000
     - 7,080
     - 1,215
     - +1,080
   * - front end
     - ``u_frontend``
     - 4,000
     - 6,585
     - 681
     - +2,585
   * - register ring, crossings and control
     - ``u_ring``, ``u_regs``, ``u_burst``, ``u_smp_config``,
       ``u_core_config``, ``u_smp_snapshot``, ``u_core_snapshot``,
       ``u_clocks`` and the top level
     - 6,000
     - 3,847
     - 1,218
     - -2,153
   * - total
     -
     - 31,000
     - 39,749
     - 5,856
     - +8,749

The correlator takes eight samples in every ``clk_smp`` cycle, so each item
that works on one sample is built eight times. The oscillator keeps one phase
per sample position, each as a 13-bit low part, an 8-bit high part and a
carry (1,553 cells). The low part holds bits 15:3 only, because the step per
word is a multiple of eight, so bits 2:0 never change. Eight cosine and eight
sine values are looked up and registered per word (1,767). The sixteen
multipliers and their 13-bit product registers take 3,686 cells. The two
prefix sums are split over pipeline stages to fit the period and take 1,834
cells with 470 registers, and the opening, closing and full-word shares take
857. The six lanes, each with two 25-bit accumulators, take 2,783 cells, and
the sample and burst word registers 472.

The CORDIC is fixed by this specification at 28-bit ``X`` and ``Y``, a
16-bit ``Z`` and 16 iterations at one window per cycle. It therefore holds 17
stages of registers and, in each iteration, two adder-subtractors for ``X``
and ``Y`` and one for ``Z``. Release 1.0 stored every bit of the three values
in every stage. From release 3.1 the registers hold only the bits that carry
information (*CORDIC*): 26 bits of ``X`` and ``Y`` in each stage, the half
plane and the turns taken in the first five stages, and bits 15:1 of ``Z``
from the sixth. In the synthesis of release 3.1, ``X`` takes 3,238 cells with
442 registers, ``Y`` 3,592 with 401 (synthesis removes the 41 ``Y`` bits that
no later stage reads), ``Z`` 1,176 with 180, the turns 50 with 15 and the tags
45 with 34, against 1,215 registers in release 3.0.

Position, timing and tables are mostly registers that this specification
asks for. Every SRAM read data bus goes straight into a register, 352 bits
for the six tables (1,078 cells with the table select), and the write data of
the tables is registered too, 160 bits (1,089 cells with the logic that forms
them). The learning step's 64-bit sum of four values is split over two stages
(1,412 cells). Position, unwrapping, timing and amplitude take 1,070 cells,
the record register and its queue 488, the 64-bit table result that is held
for the ring's handshake 465, and the control 247. The loop filter is counted
in this group. It holds the base, the integrator and the frequency word in
32-bit registers, the proportional and integral terms in 30 bits each beside
one register for the error's sign (*Loop filter*), and the saturating add, in
1,219 cells (1,419 in release 3.1, with the clamp and hold of F-3).

The front end evaluates the 16-tap sync mark metric at all eight positions of
every word, which is 128 taps per cycle. In release 3.0 the taps were summed
four at a time into 32 registered 8-bit partial sums (3,896 cells), and these
into eight 11-bit metrics that were compared with the threshold (1,240 cells
with the threshold correction). With the two earlier words that the metrics
reach back into, the detector took 5,434 cells, 83% of the unit, and the
input register, crossing and window control, counters and the header the
other 1,151. From release 4.2 each position sums its sixteen taps and the
threshold in one carry-save tree and the first stage registers the eight
10-bit metrics (*Release 4.2*). The unit then takes 7,159 cells with 535
registers (``make synth GRADE=150`` at commit ``6b7ce4b``; release 4.1: 6,076
with 711).

The register ring, crossings and control come out below their estimate. The
burst buffer keeps its words in two SRAM macros, which are not logic cells,
so its own logic is the pointers, their Gray code and the synchronizers (469
cells). The configuration and status transfers take 783 cells, mostly the
fast domains' held copies. The ring node takes 547 cells. The register block
(``u_regs``) takes 2,034, of which 642 hold the table access fields, 495 the
status copies, 466 the read response and 429 the ring's copy of the
configuration.

Sample front end
----------------

Samples are numbered in the order they arrive: sample ``j`` of a taken word is
in bits ``6j+5:6j``, and ``x(n)`` is the ``n``-th sample of all taken words
since the last sample reset, as a signed value from -32 to 31.

Sync marks
~~~~~~~~~~

The detector computes, for every sample position ``n``, the metric

``M(n) = sum over k = 0..15 of c(k) * x(n - 15 + k)``

where ``c(k)`` is +1 where bit ``k`` of ``SYNC_PATTERN`` is 1 and -1 where it
is 0 (bit 0 pairs with the oldest sample). Samples before the first word after
a reset count as 0. A mark is found at ``n`` when ``M(n) >= SYNC_THRESHOLD``
(signed). Each word offers eight positions, ``n = 8m + j`` for ``j = 0..7``; a
word yields at most one mark, at the lowest ``j`` that meets the threshold.

A mark opens a window only while an admitted crossing is open, fewer than
``W`` windows of it have been opened, and the word lies outside the holdoff of
the crossing's previous mark: after a mark in taken word ``m``, the words
``m + 1`` to ``m + H`` are skipped, with ``H = max(SYNC_HOLDOFF, 2)``. The
crossing's start word is searched like any other.

Windows
~~~~~~~

The window opened by a mark at sample ``n`` covers the samples ``n + 1`` to
``n + L`` with ``L = max(WINDOW_LENGTH, 1)``. Windows are numbered 0 to
``W - 1`` in the order of their marks and may overlap. A window closes with
the word that holds its last sample. With ``H`` of at least 2, two windows of
one crossing never close in the same word.

A crossing is complete when window ``W - 1`` closes. It is aborted if, before
that, a taken word has ``smp_gate`` at 0, or a stop request is seen. Windows
still open at an abort are discarded. A taken word with ``smp_gate`` at 0
closes no window, so a crossing whose last window would close in that word is
aborted.

Admission
~~~~~~~~~

At its start a crossing takes the spiral index ``s`` from the spiral counter,
which then counts up by one modulo 256. It is admitted if the core is ready
(its flag is seen in the sample domain) and the burst buffer has at least
``W + 1`` free words beyond the words still owed by earlier crossings.
An aborted crossing owes only its header and the windows it has closed, and
the rest of its reservation is free for a start decided on the next edge.
Otherwise it is dropped whole: it writes nothing, and it is counted in the next
header and in ``SMP_DROPS``. Admitted crossings are numbered from 0 after a
sample reset.

Correlator
----------

The reference oscillator is a 24-bit phase accumulator. Sample ``j`` of the
``t``-th taken word of a crossing (the start word has ``t = 0``) has the phase

``phi = (8 t + j) * OSC_STEP mod 2^24``

and the table index ``k = phi >> 16``. The reference values are

``COS(k) = round(127 * cos(2 pi k / 256))`` and ``SIN(k) = round(127 * sin(2 pi k / 256))``,

rounded to the nearest integer. Each sample gives the products
``x * COS(k)`` and ``-x * SIN(k)``, so that a window holds

``I = sum of x * COS(k)`` and ``Q = - sum of x * SIN(k)``

over its samples. With ``L`` at most 4,095 every window sum lies within
25-bit two's complement, so the accumulators are 25 bits wide and the burst
word holds their value sign-extended. The register ahead of the Q half's write
port holds bits 24:0, and bits 31:25 of the port copy bit 24, which is 0 in a
header word.

The products are formed once per word: sixteen multipliers and, for I and for
Q, eight prefix sums ``P(j)`` of the products of samples 0 to ``j``. A lane
adds ``P(hi) - P(lo - 1)`` (with ``P(-1) = 0``) for the samples ``lo`` to
``hi`` of its window in the word.

When a window closes, its word is written to the burst buffer. When a crossing
completes or aborts, its header follows its last window word. The word formats
are in the interface document, section *Burst buffer words*.

Core processing
---------------

The core reads the burst buffer one word a cycle whenever it holds words and
both sides are ready. Windows go through the CORDIC in order, and each header
follows the windows of its crossing.

CORDIC
~~~~~~

A window's ``I`` (bits 30:0 of the word, sign-extended) and ``Q`` enter as
28-bit signed ``X`` and ``Y``. If ``X < 0``, then ``X = -X``, ``Y = -Y`` and
``Z = 0x8000``, else ``Z = 0``. Then for ``i = 0..15``:

- if ``Y >= 0``: ``X' = X + (Y >>> i)``, ``Y' = Y - (X >>> i)``, ``Z' = Z + A(i)``
- else: ``X' = X - (Y >>> i)``, ``Y' = Y + (X >>> i)``, ``Z' = Z - A(i)``

with ``>>>`` an arithmetic shift (rounding toward minus infinity),
``A(i) = round(65536 * atan(2^-i) / (2 pi))`` and ``Z`` modulo 2\ :sup:`16`.
The window phase is ``p = Z`` and its magnitude ``r = X``, which carries the
CORDIC gain of about 1.647.

The registers hold fewer bits than the values, and the values are the same:

- ``I`` and ``Q`` are window sums of 25 bits, so ``|X|`` and ``|Y|`` start at
  2\ :sup:`24` or less. ``X`` is never negative after the first step and grows
  to at most 1.647 x sqrt(2) x 2\ :sup:`24`, about 3.91 x 10\ :sup:`7`, which
  is below 2\ :sup:`26`. ``|Y|`` never exceeds the larger of its start and
  ``X >>> i`` for ``i >= 1``, about 1.95 x 10\ :sup:`7`. Bits 27:26 of both
  therefore copy bit 25 and are not stored.
- In the first five stages ``Z`` takes at most 32 values, fixed by the half
  plane and the turns taken so far. Those stages carry the turns, 1 to 5
  bits, and the sixth stage takes ``Z`` from a table of the 64 patterns.
- Both ``Z + A(i)`` and ``Z - A(i)`` change bit 0 of ``Z`` alike, so after
  ``i`` iterations bit 0 is the parity of ``A(0)`` to ``A(i-1)`` and is not
  stored. At the output it is 0: the window phase is always even.

Position and timing
~~~~~~~~~~~~~~~~~~~

For the phases ``p(0)`` to ``p(W-1)`` and magnitudes ``r(0)`` to
``r(W-1)`` of a complete crossing, with ``wrap(v)`` the value of ``v``
modulo 2\ :sup:`16` taken as signed, the window differences are unwrapped
from window to window. The chain starts at window 0 with ``d(0) = 0``, and
``k`` is the last window that the chain took, at first 0. For ``i = 1``
to ``W - 1`` in turn:

- ``d(i) = d(k) + wrap(p(i) - p(k))``, without a wrap of the sum
- if ``r(i) >= (r(k) >> 2)``, window ``i`` is taken and ``k`` becomes ``i``;
  otherwise window ``i`` is weak and the chain goes on from ``k``

Then:

- ``D`` is the sum of all ``d(i)``
- position ``= d(W - 1) mod 2^16``, taken as signed
- common phase ``c = (p(0) + ((D * R) >>> 16)) mod 2^16``, with ``R = round(65536 / W)``
- amplitude ``= min(r_min >> 8, 65535)``, with ``r_min`` the smallest ``r``

A window read far off with a small magnitude (a defect or a thermal asperity
under one burst) therefore moves only its own difference, by up to half a
turn, and the common phase by up to ``1/W`` of that, as before the chain was
unwrapped. A window read far off at full magnitude still shifts every later
difference. Since ``|wrap(v)| <= 2^15``, ``|d(i)| <= (W - 1) 2^15`` and
``|D| <= W (W - 1) 2^14``, so ``d`` needs 20 bits and ``D`` 23 bits at
``W = 12``, and 19 and 20 bits at ``W = 6``. The RTL derives both widths
from ``W``.

A header closes a crossing. The crossing gives a record only if the header is
not flagged aborted, its window count is ``W`` and the core received exactly
``W`` windows since the previous header. Otherwise its windows are discarded.

Learning
~~~~~~~~

The core keeps a revolution count ``v`` (2 bits) and the last spiral index
``l``, reset to 0 and 255. For each record of spiral ``s``, ``v`` first counts
up by one if ``s <= l``, and ``l`` becomes ``s``. The history table written in
revolution ``v`` is ``u_hist(v)``, and ``u_hist(v + 3 mod 4)`` holds the
previous revolution.

For spiral ``s`` the core reads entry ``s`` of all six tables, then:

- ``prev`` = bits 31:0 of ``u_hist(v + 3)[s]``, signed
- unwrapped phase ``u = prev + wrap(c - prev)``, 32 bits
- new sum = ``u`` plus bits 31:0 (signed) of ``u_hist(v + 1)[s]``, ``u_hist(v + 2)[s]`` and ``u_hist(v + 3)[s]``, in 64 bits
- with ``LEARN`` at 1: applied ``a`` = bits 31:0 of ``(u_rpt[s] >>> 2)``, using the sum read before this update, and ``u_applied[s]`` is written with ``a``; with ``LEARN`` at 0: ``a = u_applied[s]``
- timing ``= wrap(c - a)``
- ``u_hist(v)[s]`` is written with amplitude (63:48), position (47:32) and ``u`` (31:0), and ``u_rpt[s]`` with the new sum

Reloading ``u_applied[s]`` when spiral ``s`` is next processed gives the same
records as reloading the whole table at the end of each revolution, because
``u_rpt[s]`` changes only when spiral ``s`` is processed. ``u_rpt`` is never
read back to form a sum, so a wrong entry ages out within four revolutions. A
constant repeatable offset is learnt in full after four revolutions.

After a core reset the core writes zero to every entry of the six tables,
one entry of each table per edge, on edges 6 to 261 of its own reset (see the
interface document, section *First edges after a reset*), whatever the sample
side does. It reads the burst buffer only after that.

Loop filter
~~~~~~~~~~~

With ``LOOP`` at 1, each record's timing ``e`` (signed 16 bits) updates the
integrator ``integ`` (signed 32 bits) and the frequency word (unsigned 32
bits). With ``FREQ_BASE`` unsigned and the other terms signed:

- candidate ``i' = sat(integ + (e << KI))``, saturating at the signed 32-bit limits
- sum ``S = FREQ_BASE + (e << KP) + i'``, taken in full (34 bits are enough)
- if ``S > 2^32 - 1``: ``freq_word = 2^32 - 1``, and ``integ`` keeps its value if ``e > 0``, else becomes ``i'``
- if ``S < 0``: ``freq_word = 0``, and ``integ`` keeps its value if ``e < 0``, else becomes ``i'``
- otherwise ``freq_word = S`` and ``integ = i'``

The word is thus held at the synthesizer's limits instead of wrapping, and
the integrator does not wind up while the word is held: it stops on a record
that would push the word further out, so an error of the other sign brings the
word off its limit on the next record. With ``FREQ_BASE`` 0xFFF00000, ``KP``
8, ``KI`` 4 and ``e = +1000`` on every record, the word reaches 2^32 - 1 on
the 50th record and ``integ`` stops at 784,000 however long the error lasts;
the first record with ``e = -1000`` then gives ``integ`` 768,000 and the word
0xFFF7D000.

The sum and the clamp fit the filter's three stages: the first scales the
terms (``e`` shifted by up to 15 bits fits 31 signed bits, so the two terms
are held in 30 bits beside one copy of the sign of ``e``), the second forms ``FREQ_BASE + (e << KP)`` and ``i'``, and the third
adds them, clamps the word and commits ``integ``. ``freq_valid`` therefore
still comes two ``clk_core`` cycles after ``rec_valid``. Records are at least
``W + 1`` cycles apart, so the committed ``integ`` is ready for the next
record's second stage. A core reset clears ``integ`` and ``freq_word``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Enters
     - Functional period
     - Contents
   * - ``clk_smp``
     - west
     - 7.518 ns (80 to 133 MHz by zone)
     - input registers, front end, oscillator, lanes, burst buffer write ports
   * - ``clk_core``
     - north
     - 7.518 ns
     - burst buffer read ports, CORDIC, position and timing, tables, loop filter, record port
   * - ``clk_ring``
     - north
     - 40 ns
     - ring node, registers, ring side of every transfer

There are two modes. In ``func`` the clocks run at the periods above and
``scan_en`` and ``test_mode`` are 0. In ``shift`` every clock is 40 ns,
``scan_en`` and ``test_mode`` are 1 and the resets are inactive. Setup
uncertainty is 3% of each period (0.226 ns and 1.2 ns) and hold uncertainty
0.05 ns. No clock is generated inside the block.

``clk_core`` itself must keep running. The core is stopped through
``core_clk_en``, because the burst buffer uses the ungated root to see a gap
in the gated clock and to hold off reads on stale pointer copies for two
edges after it. ``clk_core`` passes one root clock gate (``ssw_clock_gate``) at the north pin,
ahead of every core flip-flop. Its enable comes from ``core_clk_en`` through a
two-flop synchronizer and an enable register on the ungated root. A second
register on the ungated root holds the enable of the last edge, and
``rec_valid`` and ``freq_valid`` are qualified by it, so that a receiver on the
ungated clock sees each record once. The core reset synchronizer also runs on
the ungated root, so a reset can be released while the gate is closed. The
gate's test enable is driven by ``scan_en``. Synthesis adds enable clock gates
below the root.

Each reset asserts asynchronously and releases through a two-flop synchronizer
at its own clock root. In ``test_mode`` the synchronizer is bypassed and the
port drives the reset tree. The synchronized reset is distributed by a
balanced buffer tree so that every flip-flop of a domain is released in the
same cycle, with a spread under 1.0 ns. The ring is reset by ``rst_ring_n``
alone.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - write pointer (Gray)
     - core
     - two-flop synchronizer and one more register, max delay of half a period
   * - read pointer (Gray)
     - smp
     - two-flop synchronizer and one more register, max delay of half a period
   * - header boundary pointer
     - core
     - two-flop synchronizer; taken after two equal samples in a row, max delay of half a period
   * - writer ready, reader ready
     - core, smp
     - three-flop synchronizer whose first stage the sending domain's reset also clears
   * - configuration sets
     - smp, core
     - transfer copies without reset, loaded by the accepted ``APPLY`` and taken by a synchronized request and acknowledge; the domain's synchronized request returns to the ring through a two-flop synchronizer
   * - status snapshots
     - ring
     - held registers taken by a synchronized request and acknowledge
   * - table accesses
     - core, ring
     - held request registers and a held result, with a synchronized request and acknowledge
   * - ``stop_req``, ``core_clk_en``
     - smp, core root
     - two-flop synchronizers

Burst buffer handover
~~~~~~~~~~~~~~~~~~~~~

Each pointer is reset only by its own domain. Each side holds a ready flag,
and the other side sees it through a three-flop synchronizer whose first stage
is also cleared by the sending domain's reset. A reset therefore drops the
other side's flag even while that side's clock is stopped or gated, and only
the synchronized output is used, so no running logic sees the reset directly.
Each pointer copy passes one register more than the flag, so that after a
reset the flag falls before the copy changes.

A domain leaving reset waits eight edges, so that its copy of the other side's
pointer holds the other side's last value. The sample side then loads its
write pointer and its boundary pointer from its copy of the read pointer, which
empties the buffer. The core side clears its tables from its own reset
(*Learning*) and waits for the writer only to take the boundary pointer and
raise its ready flag. It takes the boundary pointer once it sees the writer
ready and two consecutive synchronized samples are equal. Four edges after
its load, a side raises its ready flag, the core side not before its tables
are cleared.
Four periods of either clock (30 ns or more) are longer than two periods of
the other at any specified frequency, so the flag rises on the other side
after the pointer copy has settled there.

The write pointer moves with every word written, so the core may read each
window word before its crossing's header.

The boundary pointer changes once per crossing, by up to ``W + 1`` words, so
Gray code does not protect it. Its bits are bounded at half a period (3.7 ns
at 133 MHz), so with the skew of both trees they reach the core's first stage
within one core period, and of two equal samples in a row neither can mix old
and new bits.

While a side's flag is low, the other side neither reads (core) nor admits a
crossing (front end). The core discards a crossing it has only partly read
when the writer's flag falls.

The read pointer frees a word on the edge that issues its read, and the macro
reads the word on the next ``clk_core`` edge. The core therefore issues a
read only on an edge that the root gate will follow with another: the gate
passes the next edge exactly when the synchronized ``core_clk_en``, which the
enable register takes on this edge, is 1. The writer's copy of the read
pointer changes at least two ``clk_smp`` periods after the pointer, and a
``clk_smp`` period is never shorter than a ``clk_core`` period, so the writer
never refills a word before the macro has read it. Release 2.0 issued on the
last edge before the gate closed, and a buffer filled to its last word while
the gate was closed could overwrite the word still to be read (finding F-1).

Stop and restart
~~~~~~~~~~~~~~~~

The stop handshake is specified in the interface document. A stopped
``clk_core`` holds its state. After either fast clock restarts, the buffer
resynchronizes through its pointer synchronizers without resetting the other
domain.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Domain
     - Use
   * - ``u_burst/u_ram_i``, ``u_burst/u_ram_q``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - write smp, read core
     - burst words, I and Q halves at one address
   * - ``u_tables/u_hist0`` to ``u_hist3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - core
     - phase records of the last four revolutions
   * - ``u_tables/u_rpt``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - core
     - sum of the last four unwrapped phases
   * - ``u_tables/u_applied``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - core
     - applied timing corrections

The wrappers tie ``A_DLY`` and ``B_DLY`` to 1, the BIST inputs to 0 and the bit
masks to 1. Every read data bus goes straight into a register at the macro's
pins, because read access at the slow corner takes up to 5.57 ns of the
7.518 ns period.

Pipeline and latency
--------------------

The latency bound is 10 ``clk_smp`` cycles plus ``5 W`` ``clk_core`` cycles,
from the last sample word of a crossing at the west pins to its record at the
east pins. Each part is held on its own, so that the bound holds at every
``clk_smp`` frequency from 80 to 133 MHz.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - input register
     - 1 smp
   * - reference lookup, multiply, two prefix-sum stages
     - 4 smp
   * - lane select, accumulate, result
     - 3 smp
   * - header write and pointer publication
     - 2 smp
   * - pointer synchronizer, extra register and read issue
     - 4 core
   * - SRAM read and data register
     - 2 core
   * - CORDIC (pre-rotation and 16 iterations)
     - 17 core
   * - header behind the last window
     - 1 core
   * - position, timing and record register
     - 4 core

The sample part is 10 cycles and the core part 28, against ``5 W`` = 40 at
``W = 8`` and 30 at ``W = 6``. The tables are read when the header leaves
the CORDIC, not earlier, so that a crossing's read never overtakes the
previous record's write to the same entry. The record leaves before the
table writes, which take one more cycle.

Timing budgets
--------------

At the slow corner a register-to-register path has 7.518 ns, less 0.226 ns of
uncertainty, about 0.55 ns of clock-to-output, 0.35 ns of scan flip-flop setup,
about 0.5 ns of skew and clock derate, and 5% derate on the data path. That
leaves about 5.6 ns, or 12 to 13 gates, for logic and wire. The accumulators
and the prefix sums are therefore split across pipeline stages.

An SRAM read uses up to 5.57 ns, or 5.85 ns with derate, which leaves about
0.9 ns for the wire to the first register. The SRAM clock pins are clocked at
the mean arrival of their domain. Hold at the SRAM inputs at the slow corner
is up to 1.38 ns (address) and 1.22 ns (data), so each of the roughly 520 live
SRAM inputs needs 0.7 to 1.0 ns of delay cells, about 1,000 cells in all.

Clock insertion delay is at most 2.7 ns and skew at most 0.6 ns in each
domain. The farthest ``clk_core`` sink lies about 2.2 mm (Manhattan) from its
pin and the farthest ``clk_smp`` sink about 1.8 mm, so the pins are placed to
balance those distances. The static IR drop limit is 3% (36 mV at 1.2 V) for
this one level.

Floorplan
---------

The core is sized from the first synthesis at 53% utilization, counting
standard cells and macros over the core area, in a 1.4:1 rectangle. The
synthesized cells at ``W = 6`` take 0.632 mm\ :sup:`2` and the macros
0.708 mm\ :sup:`2`, which gives the outline fixed at RTL freeze:

.. list-table::
   :header-rows: 1

   * - Box
     - Width (um)
     - Height (um)
     - Area (um\ :sup:`2`)
   * - die
     - 1,924.32
     - 1,391.04
     - 2,676,806
   * - core
     - 1,884.00
     - 1,345.68
     - 2,535,261

The starting utilization is 52.86% and the core is 1.40 times as wide as it
is tall. The floorplan script computes every position below from the core
box.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Place
     - Pins face
   * - ``u_ram_i``
     - MX
     - flush with the south and west core edges
     - north
   * - ``u_ram_q``
     - MX
     - on the south edge, 40 um east of ``u_ram_i``
     - north
   * - ``u_applied``
     - R0
     - flush with the north and west edges
     - south
   * - ``u_hist0``
     - R0
     - flush with the north and east edges
     - south (channel A)
   * - ``u_hist1``
     - MX
     - on the east edge, below channel A
     - north (channel A)
   * - ``u_hist2``
     - R0
     - on the east edge, 5 um below ``u_hist1``
     - south (channel B)
   * - ``u_hist3``
     - MX
     - on the east edge, below channel B
     - north (channel B)
   * - ``u_rpt``
     - R0
     - on the east edge, 5 um below ``u_hist3``
     - south (channel C)

The east stack is five 118.78 um macros and two 5 um gaps above the
136.97 um ``u_ram_q`` row, which leaves three channels of about 195 um.
Back-to-back macros keep a 5 um gap because their Metal4 supply pins run to
the macro edges.

The front end sits on the west edge beside the sample pins, and the lanes fill
the west region above the burst buffers, whose pins face them. The CORDIC lies
east of the lanes, between the burst buffer read pins and the channels. Each
channel of the east stack faces two pin edges and holds the table logic. The
record port and the loop filter sit in channel B, and the east pins are on the
edge of that channel. The north pins sit in the gap between ``u_applied`` and
the stack, with ``clk_core`` at about 55% of the core width and the root gate,
the ring node and the reset synchronizers of ``clk_core`` and ``clk_ring``
beneath them. ``clk_smp``, ``rst_smp_n`` and the sample bus sit at about 30%
of the core height on the west edge.

The power grid uses Metal1 rails, TopMetal1 vertical straps, TopMetal2
horizontal straps and a core ring on TopMetal1 and TopMetal2. A macro grid of
Metal5 straps crosses each SRAM's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!``
pins and joins TopMetal1. The supply pins of the block are on TopMetal2.
Signals route on Metal1 to Metal5.

Scan
----

Scan flip-flops replace every register after the floorplan, and the chains are
stitched by location after global placement. There are eight chains, each in
one clock domain, so no lock-up latch is needed: four in ``clk_smp``
(``scan_in[3:0]``), three in ``clk_core`` (``scan_in[6:4]``) and one in
``clk_ring`` (``scan_in[7]``), with chains of one domain within 10% of each
other in length. No chain ends on a synchronizer's first stage. The scan ports
are declared in the RTL with the outputs tied low.

Speed grade 150 MHz
-------------------

The 150 MHz grade is the block of release 1.1 with ``clk_smp`` and
``clk_core`` at 6.666 ns. Its function, ``NUM_WINDOWS`` = 6, ports, pins and
outline are those of release 1.1, so that a chip can take either grade.
``clk_ring`` stays at 40 ns, every clock shifts at 40 ns, and the port budgets
keep their values in ns. The grade has a layout of its own: placement and
clock trees are built anew and the macros may move inside the outline. Its
constraints and bounds are given in the constraints document, section *Speed
grade 150 MHz*.

``clk_smp`` runs from 80 to 150 MHz by zone, and the latency bound holds at
every frequency of that range. Four periods of either fast clock are then
26.7 ns or more, still longer than two periods of the other at any zone
(25 ns at 80 MHz), so a ready flag still rises after the pointer copy has
settled on the other side. The grade bounds the boundary pointer's bits at
half its period, 3.3 ns, so that they reach the core's first stage within one
core period.

Budgets at 150 MHz
~~~~~~~~~~~~~~~~~~

At the slow corner a register-to-register path has 6.666 ns, less 0.200 ns of
uncertainty, about 0.55 ns of clock-to-output, 0.35 ns of scan flip-flop setup
and about 0.5 ns of skew and clock derate. With 5% derate on the data path,
that leaves about 4.8 ns, or 11 gates. The CORDIC iterations and the
accumulators are the first register paths to watch.

A table read takes about 5.76 ns with derate and a burst buffer read about
5.60 ns, at 0.19 ns of clock pin slew and a light load (estimates from the
SRAMs' slow Liberty). After 0.35 ns of setup and about 0.2 ns of skew, 0.1 to
0.3 ns remain between the macro's pin and its register. Every SRAM read data
bit, the burst buffers' included, therefore:

- is taken by a register beside the macro's output pins, with no logic before
  it,
- has no enable mux, so a capture enable is a clock gate,
- drives about 10 fF at most,
- and its register is clocked from the macro's own clock leaf, whose slew at
  the macro's clock pin is 0.2 ns at most.

The latency bound stays at 10 ``clk_smp`` cycles plus ``5 W`` ``clk_core``
cycles. Release 1.1 uses 37 of its 40 cycles. The grade must keep at least one
``clk_core`` cycle (6.666 ns) of margin at 150 MHz and in the 80 MHz zones, so
at most two stages can be added to the core path, and each only where a timing
report shows that placement and sizing cannot close a path. Reset recovery at
``clk_smp`` must still release every sample flip-flop in the same 6.666 ns
cycle.

Release 1.1 at 150 MHz
~~~~~~~~~~~~~~~~~~~~~~

Run record *Speed 01* times the layout of release 1.1, built for 133 MHz,
against the grade. Every path of the fast clocks loses 0.826 ns and every
bound 0.900 ns. At the slow corner in ``func``, 22 of 16,466 endpoints miss
setup, and no endpoint misses in ``shift``, at the fast corner or in hold.

.. list-table::
   :header-rows: 1

   * - Class and worst path
     - Release 1.1 at 150 MHz, func slow
     - Closed by
   * - SRAM read, tables: ``u_tables.u_rpt`` ``A_DOUT[44]`` to
       ``u_postime.rpt_data[44]``
     - 2 of 352 miss, -0.127 ns
     - RTL change and floorplan
   * - register to register, ``u_postime``: ``hist_wdata[2]`` to
       ``rpt_wdata[53]``
     - 20 of 1,752 miss, -0.052 ns
     - placement and hold repair
   * - register to register, ``u_cordic``: ``y[5][27]`` to ``y[6][27]``
     - +0.060 ns
     - placement and sizing, a stage in reserve
   * - crossing, table access fields: ``u_regs.tbl_table[2]`` to
       ``u_postime.tbl_rdata[63]``
     - +0.108 ns, and -0.092 ns (``func``) or -1.092 ns (``shift``) with the
       capturing clock's uncertainty taken off
     - placement, a core-side copy in reserve
   * - register to register, ``u_loop``
     - +0.256 ns
     - placement
   * - SRAM read, burst buffer
     - +0.523 ns, no logic, loads up to 34.1 fF
     - floorplan and placement
   * - register to register, ``u_correlator`` and ``u_frontend``, sample bus,
       record port
     - +0.545 ns or more
     - placement, as in release 1.1
   * - pointers, ready flags and flag clears, bounded at 3.3 ns
     - +1.106 ns or more, +0.891 ns with the uncertainty taken off
     - placement keeps them short
   * - reset recovery, ``clk_smp`` and ``clk_core``
     - +4.188 and +4.014 ns
     - reset trees as in release 1.1
   * - hold and removal, both modes and corners
     - +0.100 and +0.480 ns or more
     - hold repair as in release 1.1

RTL change
~~~~~~~~~~

In release 1.1 each of the 352 table read data bits was taken by a register
of ``u_postime`` (``hist_data``, ``rpt_data``, ``applied_data``) whose enable
``read_pending`` was synthesized as a mux of two gates ahead of its data
input. On the worst bit the mux took 0.58 ns at the slow corner, more than
the 0.1 to 0.3 ns that a table read leaves at 150 MHz, and neither placement
nor sizing takes a gate off a path. Each table's capture registers are
therefore clocked through a clock gate of their own (``ssw_clock_gate``,
``g_capture[t].u_gate``), enabled by that table's ``read_pending`` and opened
by ``scan_en`` in shift, so that the macro's pin drives the register
directly. A gated register holds its value as the enable did, so the function
does not change, and the 133 MHz bench gives the same records and FIGURE lines
as before. The burst buffer's word registers need no change, because they
take their macro's pins with no logic between.

Two changes were held in reserve, each to be made only if the timing report
of the grade's placed layout showed that placement and sizing could not close
its path: one more register stage in the CORDIC, and a copy of the table
access fields on the core side. Neither was needed. The CORDIC's iterations
keep +0.221 ns at the tree stage and +0.446 ns after routing, and the access
fields keep their 1.2 ns of shift uncertainty once the repair works to it
(below), so the latency and the interface document's *Table access* are those
of release 1.1. The figures of this section are those of run record *Route
10*.

Floorplan, placement and clock trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``u_applied`` sits in the south-east corner, flush with the south and east
  core edges 21.7 um east of ``u_ram_q``, mirrored so that its pins face north
  into channel C beside the table logic. In release 1.1 it sat in the
  north-west corner, and its read data loads reached 16.7 fF; now they reach
  7.4 fF. The north pins keep the places of release 1.1.
- Every SRAM read data bit is taken by its register with no cell between,
  which placement puts beside the macro's output pins. After routing the
  largest read data load is 11.2 fF (two bits of ``u_hist3``); the burst
  buffer's loads are 6.3 fF at most.
- The SRAM clock pins are brought to their domain's mean register arrival,
  as in release 1.1, and the capture registers' clock gates stand on the
  tree where the tree builder puts them. The captures are then clocked 0.06
  to 0.25 ns before their macro after routing, which the read's setup pays
  for: each read keeps +0.413 ns or more, and its hold keeps over 1.7 ns at
  the fast corner. Putting the gates on the macro's own clock net would move
  the capture later than the macro and take as much from the paths that
  start at the capture registers (``u_postime`` keeps +0.340 ns at the tree
  stage), so it was not done.
- The access fields of ``u_regs`` (``tbl_write``, ``tbl_table``,
  ``tbl_index``, ``tbl_wdata``) are placed in channel B beside the result
  register ``tbl_rdata``, which gathers the read data of all six tables.
- The repair after the tree works to every crossing bound less the 1.2 ns
  setup uncertainty of shift (``crossing_margin`` in the repair constraints
  only), because the timer takes no uncertainty off a bound that ignores
  clock latency. The table access fields then keep +1.723 ns in shift at the
  tree stage and +2.155 ns after routing.
- The burst buffer's pointers, ready flags and flag clears stay short: after
  routing the pointers keep +2.477 ns or more against 3.3 ns, the ready flags
  +2.338 ns and the flag clears +1.416 ns.
- The reset trees are built balanced, as in release 1.1, with each group of
  loads cut at the widest gap between neighbours and no buffer on a macro.
  Cut at the median, a leaf group spanned two channels of the table stack and
  the core reset's release spread reached 1.24 ns.
- Hold repair runs against the grade's constraints. The delay cells that the
  SRAM inputs need stand on the branch to the macro, never ahead of other
  logic: before the first repair, the SRAM pins of every net that also feeds
  logic get a buffer of their own; after it, any other load left behind such a
  delay cell is moved ahead of it and the repair runs again with the nets
  that lead both to SRAM inputs and to logic kept as they are, with the
  buffers and inverters that drive them; the repair on the routed design
  keeps those nets too. In the first routed layout of the
  grade, without this, the netlist check found ten hold delay cells in front of the
  ``u_hist*`` inputs that also drove other logic, and the worst path of
  ``u_postime`` (``hist_wdata`` to the learning sum's ``rpt_wdata``) began
  with one of them.
- The repair holds data slews under 0.75 ns at the slow corner, against the
  library's 2.5 ns. Without that limit a table access field's mux stage drove
  107 fF from a ``nand3_1`` with a slew of 1.5 ns after routing, and the field
  kept only +1.137 ns in ``shift``, less than the 1.2 ns uncertainty.

Spare cells
~~~~~~~~~~~

The grade's layout carries spare cells for later changes in the metal layers
only. A spare set holds ten gates and two flip-flops of the kinds that an
engineering change needs: two each of ``sg13g2_inv_2``,
``sg13g2_nand2_2`` and ``sg13g2_nor2_2``, one each of ``sg13g2_a21oi_2``,
``sg13g2_o21ai_1``, ``sg13g2_mux2_2`` and ``sg13g2_xor2_1`` (the kit has no
drive 2 of these two), two scan flip-flops with reset (``sg13g2_sdfrbpq_1``),
and one ``sg13g2_tielo`` and one ``sg13g2_tiehi``.

One set stands in each 240 um square of the core whose middle half reaches
the standard cell area, at the free point nearest the square's centre, kept
30 um from every macro so that the strips beside the SRAM pins stay free.
They are placed after global placement, and their names begin with
``spare_`` followed by the square's column and row and the cell
(``spare_3_2_nand2_0``, ``spare_3_2_flop_1``), so that a script finds them.
The gates and tie cells are marked ``dont_touch``, and every gate input is
tied low.

The flip-flops are registers like any other, so that every structure, clock
and scan check passes with them in. Each takes the clock and scan enable of
the nearest register on its domain's main clock net (a clock port, or the
root gate of ``clk_core``), its data input is tied low and its reset high,
and the stitching puts it on that domain's chains. The clock tree and the
scan chains therefore already reach every spare flip-flop. An engineering
change that uses one connects its data input and output; one that needs
another clock moves its clock pin to a leaf of that clock nearby. The
flip-flops are not ``dont_touch``, because a ``dont_touch`` flip-flop stops
the clock tree builder.

Release 3.0
-----------

Release 3.0 lays the tree's RTL out anew in every layer, as one die for both
speed grades. It is signed off twice from the same GDS and DEF: as the
150 MHz grade (``gallego_ssw_150``) and as the 133 MHz grade
(``gallego_ssw``), so that the two grades are speed bins of one die. The
outline, pins and pin order are those of release 1.1, the flow is the
150 MHz flow of *Speed grade 150 MHz*, and the 33 spare sets stand as in
release 2.0. It keeps the fixes of F-1 and F-5, and fixes the errata that
release 2.1 left open:

.. list-table::
   :header-rows: 1

   * - Finding
     - Rule
     - Unit
   * - F-2
     - a ring reset never changes the set that a fast domain takes; the ring
       accepts the next ``APPLY`` of a set only after it has seen that
       domain's synchronized request low again (interface, *Configuration
       sets*)
     - ``u_regs``, ``u_smp_config``, ``u_core_config``
   * - F-3
     - the frequency word is held at its 32-bit limits, and the integrator
       stops while the word is held (*Loop filter*)
     - ``u_loop``
   * - F-4
     - window differences unwrapped from window to window, with weak windows
       stepped over (*Position and timing*)
     - ``u_postime``

No pipeline stage was added: the sum and clamp of F-3 stand in the loop
filter's third stage, and the chain of F-4 in the cycle that takes each
window's phase, so every latency in cycles is that of release 2.1. Every SRAM
read bit is captured by a register beside the macro's output pin, with no
logic between and at most 10 fF of load.

Release 3.1
-----------

Release 3.1 is release 3.0's function in fewer cells. Release 3.0 started at
53.58% in release 1.1's outline, over the 53% that the outline was sized
for. Release 3.1 stores only the register bits that carry information, and
starts at 52.71%, inside the band of 52.5% to 53.0% that both utilization
checks allow. The level, modes, clocks, ports, macros, ``NUM_WINDOWS``, the
outline, pins and pin order, the 33 spare sets, scan, clock gating, every
latency in cycles and every record stay those of release 3.0. The testbench
and both case sets are release 3.0's, unchanged.

Utilization is counted on the synthesized netlist before scan replacement,
where every register is a plain 49.0 um2 flip-flop, and one point is about
25,350 um2. Release 3.1 removes 22,127 um2:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers no longer stored
     - Why they hold no information
   * - ``u_cordic``
     - 143: bits 27:26 of ``X`` and ``Y``, ``Z`` of the first five stages
       (the turns in its place), bit 0 of ``Z``
     - the inputs are 25-bit window sums, so the bits copy bit 25; ``Z`` is
       fixed by the turns there; every step changes bit 0 alike (*CORDIC*)
   * - ``u_loop``
     - 3: bits 31:30 of the proportional and integral terms, held as one sign
     - a 16-bit error shifted by up to 15 bits fits 31 signed bits
   * - ``u_correlator``
     - 7: bits 31:25 of the Q word ahead of the burst buffer
     - a window sum has 25 bits and a header's Q half 8

The synthesis keeps every register under its RTL name, so each removal is a
change of the RTL at its cause, and the rtl check still pairs RTL and netlist
register by register. A specified width stays the width of the value, port or
field. Run records *Area 01* and *Area 02* give the area by unit and kind
before and after, synthesized and routed.

Release 4.0
-----------

Release 4.0 is release 3.1's function with its register enables behind clock
gates, a planned clock tree, and an outline fitted to the gated netlist. The
level, modes, clocks, port names, edges and order, macros, ``NUM_WINDOWS``,
scan, every latency in cycles and every record stay those of release 3.1,
whose testbench and case sets are unchanged. Release 3.1 stays the release for
the old footprint.

Clock gating
~~~~~~~~~~~~

Every group of register bits that share an enable, four bits wide or more, is
clocked through the kit's scan clock gate ``sg13g2_slgcp_1``, whose test
enable is ``scan_en`` so that every gate is open in shift. Groups under four
bits keep their enable as a multiplexer, because a gate and its clock pin cost
more than four multiplexers save. A gated register holds its value as the
enable did, so the function is unchanged.

.. list-table::
   :header-rows: 1

   * - Domain
     - Gates
     - How
   * - ``clk_core``
     - 328 gates of six register clock pins at most in ``u_cordic``
       (every stage's ``X``, ``Y``, ``Z`` and turns), ``u_postime`` and
       ``u_loop``
     - inferred by synthesis
   * - ``clk_core``
     - ``u_postime`` table data words and record count (6), ``u_core_config``
       (1), ``u_core_snapshot`` (1), the table captures (6) and the root gate
     - ``ssw_clock_gate`` in the RTL
   * - ``clk_smp``
     - ``u_correlator`` (4 and one per lane), ``u_frontend`` (19),
       ``u_smp_config`` (1), ``u_smp_snapshot`` (1)
     - ``ssw_clock_gate`` in the RTL
   * - ``clk_ring``
     - ``u_regs`` (16); the ring node's receive registers (25)
     - ``ssw_clock_gate`` in the RTL; inferred by synthesis

Synthesis infers a gate only for a register whose asynchronous clear is timed
to its own clock and whose enable no timing exception reaches. Each domain's
clear passes the test-mode bypass of its reset synchronizer, and
``test_mode`` can be timed to one clock only, so synthesis reads a view of
the constraints in which ``test_mode`` and the reset ports are timed to
``clk_core`` and the reset ports carry no bounds. The other domains' groups,
and the ``u_postime`` words whose data cross from the ring, are gated in the
RTL. Of release 3.1's 3,916 registers with an enable, 3,856 are behind a gate
(98.5%). The 60 left are listed in run record *Gating 01*.

A gate's enable is timed to the gate, whose clock arrives earlier than its
registers' by the gate and the buffer below it, about 0.5 ns at the slow
corner. Placement times clocks as ideal, so the class tables take that lead
off the setup slack of every enable at placement (0.3 ns at the fast corner),
and a group whose enable fails it keeps its multiplexer. None did.

Clock tree
~~~~~~~~~~

``sg13g2_slgcp_1`` drives a clock edge of 0.105 ns at 23.4 fF and 0.167 ns at
39 fF at the typical corner, so it stays under the 150 ps clock slew limit up
to about 35 fF. Six scan flip-flop clock pins (17.6 fF) and their wire fit in
that. A gate therefore drives six registers at most, and synthesis splits
larger groups over several gates. An RTL gate with a larger group drives sink
clusters of up to eight registers, each behind an ``sg13g2_buf_4``, which the
tree builder places with its registers. Above the clusters the tree uses
``sg13g2_buf_8`` and ``sg13g2_buf_16``, and no inverters, ``buf_1`` or
``buf_2``. The tree is held to the specification's limits in each domain:
skew 0.6 ns, insertion 2.7 ns and a reset release spread of 1.0 ns. A gate
and a cluster buffer add a level to ``clk_core``, whose insertion of 1.6 ns in
release 3.1 grows to about 2.0 to 2.3 ns, still under 2.7 ns.

Outline
~~~~~~~

The outline is fixed at release 4.0's RTL freeze by the rule of the 53%
starting utilization: the gated netlist starts at 50.64% in release 1.1's
outline, under the band of 52.5% to 53.0%, so the core is fitted to it at
52.7% and 1.4:1 on whole sites and rows (``scripts/fit_outline.py``). The
cells and macros take 1,283,935 um2, and the core is 1,847.04 x 1,319.22 um
(52.69%) with release 1.1's margins of 20.16 and 22.68 um, a die of 1,887.36
x 1,364.58 um.

The south row holds ``u_ram_i`` (702.83 um), the gap, ``u_ram_q`` (702.83 um),
5 um and ``u_applied`` (416.64 um). With release 1.1's gap of 40 um it needs
1,862.30 um, more than the fitted core. Release 3.1's layout placed no cell but
fill and ties in that gap and routed no wire through it, because the lanes
take the buffers' pins from above, so the gap is now 10 um and the row needs
1,837.30 um, the minimum core width. The stack's height, five tables, two
5 um gaps, the 136.97 um burst buffer row and three channels of at least
150 um, gives a minimum core height of 1,190.9 um. The fitted core leaves
channels of 192.78 um. Everything else keeps release 1.1's arrangement, edges,
pin order and spacing rules, and 33 spare sets.

Release 4.1
-----------

Release 4.1 is release 4.0 with three faults of its RTL mended and the
133 MHz pointer bound halved (design review, *Reading of release 4.0 as
landed*). It keeps release 4.0's outline, floorplan, pin order and flow, and
is laid out anew from its RTL. The mends add 34 registers.

The sample set is held by an admitted crossing only until the word that ends
it has been taken, which the front end sees ahead of the third detector
stage: a taken word with ``smp_gate`` at 0 or a stop slot in the input or
detector stages, or, once the last window is open, its closing word among the
taken words (release 4.2 extends this to last windows that are not yet open).
The words of a crossing that ended before the take are still in the detector
when the set changes. Their
detection used the old pattern and threshold already, the window length and
holdoff reach the third stage three edges after the take with the first word
taken under the new set, and the header takes the spiral index that the
crossing kept at its admission.

Admission counts the words that an abort in the same cycle frees, so a start
decided on the next edge sees them.

A reset of a fast domain sets the snapshot acknowledge and the request
synchronizer of that domain, so a request that the ring holds is answered
with the held snapshot, and no capture follows until the domain has seen the
request low. The ring takes an acknowledge only once it has seen it low after
raising its request, or high on two edges in a row, because a reset can set
it just as the ring raises a new request. In operation without a reset the
copy stays on the third ``clk_ring`` edge after the capture.

At 133 MHz the burst buffer's pointers, ready flags and flag clears are
bounded at 3.7 ns, half a period as at 150 MHz. The die of release 4.0 met
3.3 ns already, so the bound changes the 133 MHz sign-off and the hand-off
constraints, not the layout.

Release 4.2
-----------

Release 4.2 is release 4.1 with the take of the sample set mended for last
windows that close within three words of their mark word (design review,
*Reading of release 4.1 as landed*). It keeps release 4.0's outline,
floorplan, pin order and flow, and is laid out anew from its RTL.

When a crossing's last window closes, its mark can still be in the detector,
or the closing word can be the mark word itself. The front end therefore
takes the marks of the words behind the third stage from the stages they are
in, as the third stage will see them: the lowest flag of the second stage,
the second stage's compare of the first stage's metrics, and the sign of the
first stage's trees for the word in the input register. It follows the
holdoff and the count of open windows through those words, and lifts the hold
when the last window opens on one of them and closes on a word already
taken. The set waiting at the end of a complete crossing is then taken on
the edge after the word that closes its last window, for every window length
and mark position. A gate-low word or a stop among those words ends the
crossing anyway, so each of them is followed as a live word.

The input word's marks must be known within the cycle in which it is taken.
Each of the eight positions therefore adds its sixteen taps, each with 32
added so that every row is positive, and the threshold less 512 in one
carry-save tree. The sign of the tree's sum is the position's compare, and
the sum with the threshold added back is the 10-bit metric that the first
stage registers, in place of the 32 sums of four taps. The second stage
compares the metrics with the threshold as before, so every stage finds the
same marks on the same edges as in release 4.1, and the registers go from
5,959 to 5,783. The input word's compare uses the threshold of the cycle
before, which differs from its own only in the cycle after a take, when the
set's acknowledge keeps another take from happening. Synthesis starts at
52.92% of the core (release 4.1: 52.78%).

The paths from the sample set's pattern and the input register through a
tree to the first stage's metrics and to the take are now the longest of
``clk_smp``. The configuration clock gate's clock leads the input register's
by about 0.7 ns, which the take's path pays as well.

Every repair that keeps the nets that feed both an SRAM branch and other
logic also keeps the buffers and inverters that drive them, since the hold
repair otherwise resizes such a driver into a delay cell ahead of both. After
the repair rounds that follow the tree, SRAM pins that share a net with other
logic get a branch buffer once more, because the setup repair may have taken
the first one out. A scan data pin or a record register stitched after a
table's write data register sits behind such a kept net, so after the routed
repair each register input that still misses the hold margin behind a kept
net gets a delay cell right in front of it, and the repair runs once more to
route them.

A clock net between the channels above and below a pair of the east tables
must go round the pair's west end, which the tree builder's wire estimate
does not see. Such nets make the registers behind them late. The tree of
release 4.2's netlist, built as in release 4.1, had five of them and 0.724 ns
of routed skew on ``clk_core``, over the 0.6 ns limit. The tree's sink
clusters are therefore limited to 120 um, and release 4.2's die has 0.580 ns
of routed skew and 2.220 ns of insertion delay on ``clk_core`` at the slow
corner. The limit changes the tree but does not keep a net from going round
a pair, so the skew of a new layout must be read from its routed die
(``make targets``).
