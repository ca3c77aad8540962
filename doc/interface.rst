Gallego-SSW interface
=====================

This document specifies what you see at the ports of ``gallego_ssw`` and in
its registers, fully enough to build a testbench from. The function behind it
(correlation, CORDIC, position and timing) is defined bit for bit in the plan,
sections *Sample front end*, *Correlator*, *Core processing* and *Learning*.
``W`` is the parameter ``NUM_WINDOWS``, the number of burst windows of a
crossing.

Ports
-----

Every port is a plain digital pin. Resets are asynchronous and active low.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Function
   * - west
     - ``clk_smp``
     - in
     - 1
     -
     - sample clock, forwarded with the samples, 80 to 133 MHz
   * - west
     - ``rst_smp_n``
     - in
     - 1
     -
     - reset of the sample domain
   * - west
     - ``smp_data``
     - in
     - 48
     - clk_smp
     - eight 6-bit two's-complement samples, sample ``j`` in bits ``6j+5:6j``, sample 0 the earliest
   * - west
     - ``smp_gate``
     - in
     - 1
     - clk_smp
     - servo gate from the read channel, high while a spiral crossing is read
   * - west
     - ``smp_valid``
     - in
     - 1
     - clk_smp
     - the word on ``smp_data`` and ``smp_gate`` is a sample word
   * - west
     - ``stop_req``
     - in
     - 1
     - asynchronous
     - request to stop clk_smp
   * - west
     - ``stop_ack``
     - out
     - 1
     - clk_smp
     - clk_smp may be stopped
   * - east
     - ``rec_valid``
     - out
     - 1
     - clk_core
     - ``rec_data`` holds a new record
   * - east
     - ``rec_data``
     - out
     - 64
     - clk_core
     - position and timing record
   * - east
     - ``freq_valid``
     - out
     - 1
     - clk_core
     - ``freq_word`` holds a new frequency word
   * - east
     - ``freq_word``
     - out
     - 32
     - clk_core
     - frequency word of the write-clock synthesizer
   * - north
     - ``clk_core``
     - in
     - 1
     -
     - core clock, 133 MHz; it must keep running, and the core is stopped through ``core_clk_en``
   * - north
     - ``rst_core_n``
     - in
     - 1
     -
     - reset of the core domain
   * - north
     - ``core_clk_en``
     - in
     - 1
     - asynchronous
     - enable of the core clock gate
   * - north
     - ``clk_ring``
     - in
     - 1
     -
     - register ring clock, 25 MHz, never stopped
   * - north
     - ``rst_ring_n``
     - in
     - 1
     -
     - reset of the ring domain
   * - north
     - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - clk_ring
     - register ring input, one byte a cycle
   * - north
     - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - clk_ring
     - register ring output to the next node
   * - north
     - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - north
     - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in functional operation
   * - north
     - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - chain clock
     - scan chains, see the plan, section *Scan*; in functional operation ``scan_out`` carries the last flip-flop of each chain and its value is free

Timing at the pins
~~~~~~~~~~~~~~~~~~

``smp_data``, ``smp_gate`` and ``smp_valid`` change no earlier than 0.4 ns
and no later than 3.4 ns after the rising edge of ``clk_smp`` at the pin. The
east outputs are captured by a receiver with an external delay of 3.0 ns
before the next rising edge of ``clk_core``, and the ring ports have 20 ns of
external delay each way. ``stop_req`` and ``core_clk_en`` may change at any
time.

Sample bus
----------

A word is taken when ``smp_valid`` is 1, the sample domain is out of reset and
no stop is in progress, whether or not the front end is armed. Taken words
feed the sync-mark detector's history and the gate history. Words with
``smp_valid`` at 0 carry no samples and do not advance any count. The bus is never stalled, so the block must take one
word every cycle, which is 1,064 MS/s at 133 MHz.

A crossing starts on a taken word with ``smp_gate`` at 1 when the previous
taken word had ``smp_gate`` at 0. It is read only if the front end is armed
(see *Sample configuration*), ``SMP_ENABLE`` is 1 and no earlier crossing is
still open. Every start that is read takes the next spiral index. The
crossing is then either admitted or dropped, as the plan says in section
*Admission*. An admitted crossing is complete when its ``W`` windows have
closed. It is aborted if a taken word has ``smp_gate`` at 0 before that, or if
a stop request is seen.

Stop handshake
--------------

``stop_req`` is synchronized by two flip-flops on ``clk_smp``, so the request
is seen on the second rising edge after it rises. The words at the pins on
those two edges are taken, and none from the third edge on. An open crossing
is aborted, and ``stop_ack`` rises on the ninth edge after the one on which
the request is seen, once every window result and the header of that crossing
are written to the burst buffer and its write pointer is published. The read
channel may stop ``clk_smp`` only while ``stop_ack`` is 1 and must not lower
``stop_req`` before ``stop_ack`` has risen. ``stop_ack`` falls on the third
rising edge of ``clk_smp`` after ``stop_req`` falls, and the word at the pins
on that edge is the first one taken. The synchronizer may move each of these
edges by one. The read channel raises ``stop_req`` again only after it has
seen ``stop_ack`` at 0.

While the sample domain is in reset, ``stop_ack`` is 1, and after the reset it
stays 1 until the synchronizer has seen ``stop_req`` at 0. With ``stop_req`` at
0, it falls on edge 5 after the reset (see *First edges after a reset*). A
sample reset during a stop therefore never withdraws the acknowledge, and each
request is acknowledged exactly once. A stop disarms the front end in the
first cycle in which the request is seen, because spirals pass unseen while
the clock is stopped. The next spiral index must therefore be applied before
crossings are read again. A sample set taken at the end of that cycle or
later, before or after ``stop_ack`` rises, arms the front end again.

Records
-------

The core writes one record for each complete crossing. ``rec_valid`` is 1 for
exactly one ``clk_core`` cycle, as seen by a receiver on the ungated clock,
while ``rec_data`` holds the record. ``rec_data`` holds its value until the
next record or a core reset, which clears it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:56
     - spiral
     - spiral index of the crossing
   * - 55:40
     - position
     - phase difference across the crossing, unwrapped window to window, low 16 bits taken as signed, 2\ :sup:`16` per turn
   * - 39:24
     - timing
     - corrected common phase, signed, 2\ :sup:`16` per turn
   * - 23:8
     - amplitude
     - smallest window magnitude over 256, saturated at 65,535
   * - 7:0
     - crossing
     - crossing number, low 8 bits

Records leave in crossing order. An aborted crossing gives no record and does
not change the tables or the loop filter.

With ``LOOP`` set, each record also updates the loop filter, and
``freq_valid`` is 1 for one cycle, with the new ``freq_word``, on the second
edge that the root gate passes after the edge that raises that record's
``rec_valid``. With the gate open this is exactly two ``clk_core`` cycles
after ``rec_valid``, and a gate that closes in between delays ``freq_valid``.
``freq_word`` holds its value between updates and is 0 after a core reset.
The word is held at 0 and at 2\ :sup:`32` - 1 and never wraps; the plan's
*Loop filter* gives the sum, the clamp and the integrator's hold.

While ``clk_core`` is gated, the outputs hold their values, and ``rec_valid``
and ``freq_valid`` are 0 from the second ungated edge after the gate closes.
A record is seen once, even when the gate closes in the cycle that presents
it.

Register ring
-------------

The ring carries frames of eight bytes. A frame is eight consecutive cycles of
``ring_in_valid`` at 1. If ``ring_in_valid`` falls before the eighth byte, the
bytes received so far are discarded. Every complete frame leaves on
``ring_out_valid`` and ``ring_out_data`` as eight consecutive bytes, byte 0
first, exactly 10 ``clk_ring`` cycles after it arrived (byte ``k`` sampled at
the input on edge ``e`` is driven on the output after edge ``e + 10``).
Between frames ``ring_out_valid`` and ``ring_out_data`` are 0. Frames may
follow each other without a gap.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - node address; this block answers ``0x53`` and passes every other frame unchanged
   * - 1
     - bit 0: 1 for a write; bits 3:1 are passed unchanged; bits 7:4: status, 0 in a request
   * - 2, 3
     - register address, low byte first
   * - 4 to 7
     - data, least significant byte first

The node writes the status into bits 7:4 of byte 1 of every frame addressed
to it:

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 1 (done)
     - the access is complete; a read carries the register value in bytes 4 to 7
   * - 2 (busy)
     - the access could not be completed now; send the same frame again
   * - 3 (error)
     - no such register, or a write to a read-only register

A read answered busy or error carries zeros in bytes 4 to 7. A write passes its
data bytes unchanged. The ring never waits on another clock: every frame gets
its answer within the fixed latency.

Registers
~~~~~~~~~

Registers are 32 bits wide. Bits that the table does not name read as 0 and
are ignored on writes. A read changes no register. Values are those after a
ring reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - R
     - 0x53530100 + W
     - 31:16 0x5353, 15:8 version 1, 7:0 ``W``
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - 0 ``SMP_ENABLE`` (sample set), 1 ``LEARN`` (core set), 2 ``LOOP`` (core set)
   * - 0x0002
     - ``APPLY``
     - RW
     - 0
     - write 1 to bit 0 to apply the sample set, to bit 1 to apply the core set; reads show bit 0 and bit 1 at 1 while that apply is pending
   * - 0x0003
     - ``SYNC_PATTERN``
     - RW
     - 0
     - 15:0, sample set
   * - 0x0004
     - ``SYNC_THRESHOLD``
     - RW
     - 0x1FF
     - 9:0 signed, sample set
   * - 0x0005
     - ``SYNC_HOLDOFF``
     - RW
     - 2
     - 7:0 words, values below 2 act as 2, sample set
   * - 0x0006
     - ``WINDOW_LENGTH``
     - RW
     - 64
     - 11:0 samples, 0 acts as 1, sample set
   * - 0x0007
     - ``OSC_STEP``
     - RW
     - 0
     - 23:0 reference phase step per sample, 2\ :sup:`24` per turn, sample set
   * - 0x0008
     - ``SPIRAL_NEXT``
     - RW
     - 0
     - 7:0 spiral index of the next crossing read after the apply, sample set
   * - 0x0009
     - ``LOOP_GAIN``
     - RW
     - 0
     - 3:0 proportional shift ``KP``, 7:4 integral shift ``KI``, core set
   * - 0x000A
     - ``FREQ_BASE``
     - RW
     - 0
     - 31:0 nominal frequency word, core set
   * - 0x0010
     - ``SMP_STATUS``
     - R
     - 0
     - 0 armed, 1 stop_ack, 2 crossing open, 3 core ready seen, 15:8 next spiral index, 31:16 admitted crossings
   * - 0x0011
     - ``SMP_DROPS``
     - R
     - 0
     - 15:0 dropped crossings, 31:16 aborted crossings
   * - 0x0012
     - ``CORE_STATUS``
     - R
     - 0
     - 0 ready, 1 clearing, 2 sample writer seen, 5:4 revolution, 15:8 last spiral, 31:16 records
   * - 0x0013
     - ``CORE_FREQ``
     - R
     - 0
     - last frequency word
   * - 0x0014
     - ``SNAPSHOTS``
     - R
     - 0
     - 15:0 sample snapshots taken, 31:16 core snapshots taken
   * - 0x1000 to 0x1BFF
     - tables
     - RW
     -
     - see *Table access*

The counters in ``SMP_STATUS``, ``SMP_DROPS`` and ``CORE_STATUS`` count from
the last reset of their own domain and wrap.

Configuration sets
~~~~~~~~~~~~~~~~~~

The configuration registers hold the ring's copy. The fast domains run on a
copy of their own, which a write to ``APPLY`` transfers: bit 0 for the sample
set, bit 1 for the core set. An accepted ``APPLY`` first loads the set into a
transfer copy in the ring, which no reset changes, and the fast domain takes
the set from there. A set is taken only between crossings (the sample set) or
between records (the core set), and only while that clock runs.

The apply is pending from the ``APPLY`` write until the fast domain has taken
the set and the ring has seen the domain's synchronized request low again.
While a set's apply is pending, ``APPLY`` reads 1 in that set's bit, and a
write to one of its registers, or to ``APPLY`` with that set's bit at 1, is
answered busy and changes nothing. ``CONTROL`` holds fields of both sets, so a
write to it is busy while either apply is pending. A write to ``APPLY`` with
neither bit set is done and changes nothing.

The ring raises an apply request on the ``clk_ring`` edge after the one that
takes byte 7 of the ``APPLY`` write, and the fast domain sees it on the second
edge of its own clock after that. The sample set is then taken at the end of
the first cycle in which the front end is neither reading a crossing start
nor waiting for a word of an admitted crossing. The set is kept still in the
cycle in which a word with ``smp_gate`` rising is at the pins and, if that
start is read, for the four cycles after the word is taken. A word at the
pins counts as rising when ``smp_valid`` and ``smp_gate`` are 1 and the last
taken word had ``smp_gate`` at 0, whether or not the word is taken. During a
stop such words therefore hold an apply for as long as they are at the pins.

An admitted crossing keeps the set still until the word that ends it has
been taken: the word that closes window ``W - 1``, or the taken word with
``smp_gate`` at 0 that aborts it. If edge T takes that word, the set can be
taken on edge T + 1, for every window length and mark position. A crossing
that a stop aborts keeps the set until the end of the cycle in which the
request is seen. Words taken after the end of a crossing are read under the
new set, while the crossing's last words, its header and its spiral index
keep its own set.

A reset of a fast domain returns its own copy to the reset values above. The
sample domain is then disarmed and reads no crossing until a sample apply
completes. The core domain runs with ``LEARN`` and ``LOOP`` at 0 until a core
apply completes. A sample apply arms the front end and loads the spiral
counter from ``SPIRAL_NEXT``. If a fast domain is reset while its set's apply
is pending, the domain takes the set after the reset if the ring still holds
the request, and otherwise keeps the reset values until the next apply.

A ring reset returns the registers to their reset values and clears the
ring's side of both handshakes, but it leaves the transfer copies and the
fast domains' sets as they were. An apply that is waiting when the ring is
reset therefore either completes with the set that was written before the
reset, or is dropped, whole; a fast domain never takes reset values or a mix
of two sets. Until the ring has seen the domain's synchronized request low,
which it can only see while that clock runs, the set stays pending after the
reset. If ``clk_smp`` is stopped or ``clk_core`` gated with a request held
inside the domain, ``APPLY`` of that set is answered busy until the clock
runs again. Set the registers again after a ring reset and apply them once
``APPLY`` reads 0.

The table gives the outcome of a ring reset for set A, whose ``APPLY`` was
accepted before the reset. The edges are those of the domain's clock
(``clk_smp``, or the gated ``clk_core`` for the core set): E1, E2 and E3 are
the first three after ``rst_ring_n`` falls, S1, S2 and S3 the first three
after the clock runs again. The domain takes a set only on an edge where its
synchronized request is 1 and the take is allowed (between crossings, or
between records).

.. list-table::
   :header-rows: 1

   * - State when ``rst_ring_n`` falls
     - Outcome in the domain
     - ``APPLY`` of the set
   * - request synchronized, take allowed by E2 at the latest
     - A is taken on that edge, whole; the acknowledge falls at E3
     - pending until the ring has seen the acknowledge low
   * - request synchronized, take not allowed before E3
     - A is dropped; the domain keeps its previous set
     - free once the ring's returned level has settled, two ``clk_ring``
       edges after the reset
   * - request in the first synchronizer stage only
     - A is taken on E2 if allowed there, else dropped
     - as above
   * - request not yet in the synchronizer
     - nothing is taken
     - free after two ``clk_ring`` edges
   * - clock stopped or gated with the request synchronized
     - A is taken on S1 or S2 if allowed there, else dropped
     - busy, with writes to the set's registers, until S2 has been seen by
       the ring
   * - clock stopped after taking A (acknowledge 1)
     - A stays taken
     - pending until S1 lets the acknowledge fall
   * - clock stopped with the request in the first stage only
     - the copies may be loaded again by an accepted ``APPLY`` of set B; after
       the restart the domain takes the copies on S2, whole
     - free

A ring reset inside the setup window of the very edge that accepts an
``APPLY`` is outside the table: the transfer copies may then load in part,
but a take of them needs the request to rise on that edge as well.

Status snapshots
~~~~~~~~~~~~~~~~

The status registers are snapshots that each fast domain hands to the ring
over a request and acknowledge, one after the other, for as long as its clock
runs. A snapshot holds the status of the cycle in which the fast domain first
sees the synchronized request, and the domain holds it until the handshake
closes. The ring copies it on the third ``clk_ring`` edge after that cycle.
Each half of ``SNAPSHOTS`` counts the copies of its domain, one per handshake
and about one every six ``clk_ring`` cycles while that clock runs, in 16 bits
that wrap. A ring reset clears both halves. While a clock is stopped or its
domain is in reset, its snapshot keeps its last value, and its count in
``SNAPSHOTS`` stops after the one copy that a reset can add.

A reset of a fast domain acknowledges a request that the ring holds at that
time, without a capture. The ring then copies the snapshot that the domain
holds from before the reset, which may repeat the last one, and counts it.
The domain captures again only after the reset has ended and it has seen the
ring's request low. The ring takes an acknowledge as the answer to its
request only once it has seen it low after the request rose, or high on two
edges in a row, so a high that a reset sets just as the ring raises a new
request closes nothing. One handshake is open at a time, each snapshot is
held until its handshake closes, and the snapshots follow one about every six
``clk_ring`` cycles after the reset as before it.

A read returns the last snapshot at once. It never shows a change made less
than two ``clk_ring`` periods before the edge that takes byte 7 of the read.
While the domain's clock runs without a reset, the snapshot it returns holds
the status of a cycle that ended less than eight periods before that edge.
Each synchronizer that resolves an edge late can lengthen a handshake by one
``clk_ring`` cycle and add one period to that age. The copy that a reset adds
can be one handshake older.

The fields of one snapshot change at their own pipeline stages.
``CORE_STATUS`` can show a record's revolution and last spiral for up to six
``clk_core`` cycles before its record count rises, and with ``LOOP`` set
``CORE_FREQ`` shows its frequency word one cycle after the count. In
``SMP_STATUS`` and ``SMP_DROPS`` the next spiral index, the admitted or
dropped count and the crossing open bit change on the same ``clk_smp`` edge,
and the aborted count rises one cycle after the crossing open bit falls.

Table access
~~~~~~~~~~~~

The address ``0x1000 + 0x200 * T + 2 * S + H`` selects half ``H`` (0 for bits
31:0, 1 for bits 63:32) of entry ``S`` of table ``T``:

.. list-table::
   :header-rows: 1

   * - T
     - Table
     - Width
   * - 0 to 3
     - ``u_hist0`` to ``u_hist3``
     - 64
   * - 4
     - ``u_rpt``
     - 64
   * - 5
     - ``u_applied``
     - 32 (``H`` = 1 answers error)

A read of either half reads the whole entry in the core and returns that half.
A write of the low half of a 64-bit table only stages the data in the ring
node and is done at once. A write of the high half writes the whole entry,
with the staged low half. The staged low half is 0 after a ring reset, so a
high-half write with no staging write since the reset stores 0 in bits 31:0.
A write to ``u_applied`` writes the entry.

Every read, every high-half write and every ``u_applied`` write is a core
access. The node starts it, answers busy, and completes it over a request and
acknowledge with the core. Send the same frame again until it answers done.
Until the core has acknowledged, every table frame is answered busy. Once the
result is in, a frame equal to the one that started the access (same address,
direction and data) is answered done, with the data of a read, and the result
is used up. Any other table frame with a valid address, a low-half staging
write included, discards the result. It is answered busy while the handshake
with the core is still closing, and otherwise starts its own access (or, for
a staging write, is done). A write that was started is performed by the core even when its
frame is never sent again or its result is discarded. An address error takes
precedence over busy, and a table frame answered error (``H`` = 1 of
``u_applied``, or ``T`` of 6 or 7) neither starts an access nor discards a
held result. A frame to a register address never starts a table access or
discards its result.

The core serves an access only while its clock runs, it is out of reset and
its tables are not being cleared, and only in a cycle in which a record does
not use the tables. A core reset does not cancel an access: the core serves it
after the tables are cleared.

A ring reset cancels an outstanding access, whether ``clk_core`` runs or is
gated. No later frame takes its result. A write that the core has already
started may or may not be performed, and is performed whole if it is. This
holds for every order of the gate, the reset and the next access, for these
reasons:

* The core follows the request on the ``clk_core`` root, which runs while
  ``core_clk_en`` holds the gate closed. It sees a cancelled request fall
  within two root edges of ``rst_ring_n`` falling, and never serves it after
  that.
* The access fields (direction, table, entry and write data) have no reset
  and change only when the node starts an access. An access that the core
  starts inside those two edges is therefore the whole cancelled access.
* An access whose request falls before its last stage ends without an
  acknowledge. Only an access started in the last cycles before the reset
  can still be acknowledged, within four ``clk_core`` edges of ``rst_ring_n``
  falling, and that acknowledge falls on the next edge on which the core
  runs.
* The node takes no byte before the third ``clk_ring`` edge after
  ``rst_ring_n`` rises and needs eight bytes for a frame, so the earliest new
  access starts on the tenth edge. The node starts no access while it sees an
  acknowledge, so one that is still up then, because the gate closed on it,
  only delays the new access until the gate opens.

A test of these orders must let the node lose the answer to the frame that
the reset cuts, and must accept both outcomes of a cancelled write, the old
entry or the whole new one. The ``table_gate`` run of the testbench does so
with the reset falling from three ``clk_core`` edges before the grant to two
after it, with the core running, and with the gate closing before, on and
after the edge that raises the acknowledge of the cancelled access.

Burst buffer words
------------------

The burst buffer is internal, but its words appear in the testbench's view of
the design through the records and are listed here because a test that reads
the tables or counts drops needs them. Each window of an admitted crossing
writes one word when it closes, and each crossing, complete or aborted, ends
with one header word.

.. list-table::
   :header-rows: 1

   * - Word
     - I half (``u_ram_i``)
     - Q half (``u_ram_q``)
   * - window
     - 31: 0, 30:0: I accumulator bits 30:0
     - 31:0: Q accumulator
   * - header
     - 31: 1, 30: aborted, 29:22: crossings dropped since the previous header (saturating), 21:16: window words written, 15:0: crossing number
     - 31:8: 0, 7:0: spiral index

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ring write and record update of the same table entry
     - each is done whole, one after the other; the one served later stands, and the order between them is free
   * - ring access while clk_core is gated, in reset or clearing its tables
     - answered busy; served once the core runs and the clear is done
   * - clk_core gated after a table access has started
     - the access stays outstanding and every table frame is answered busy until it completes; no other access takes its result
   * - ring reset while a table access is outstanding, with clk_core running or gated
     - the access is cancelled and no later frame takes its result; a write already started may or may not be performed, whole (see *Table access*)
   * - crossing start with fewer than ``W + 1`` free words, or while the core is not ready
     - dropped whole, counted in the next header and in ``SMP_DROPS``; its spiral index is used up
   * - stop request during a crossing
     - the crossing is aborted and its header written before ``stop_ack`` rises
   * - stop request between crossings
     - ``stop_ack`` rises once the write pipeline is empty
   * - configuration write while its set's apply is pending
     - answered busy, nothing changes
   * - apply while the target clock is stopped
     - stays pending until the clock runs
   * - ring reset while an apply waits, or while the target clock is stopped or gated with the request seen
     - the apply completes with the set written before the reset, or is dropped, whole; the set stays pending until the clock runs and the request is seen low (see *Configuration sets*)
   * - crossing start and sample apply in the same cycle
     - the start is read under the new set only if the set is taken before the start word is at the pins (see *Configuration sets*); a disarmed front end may read it once the apply arms it

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it discards
     - What the other domains see
     - First cycle after it ends
   * - ``rst_smp_n`` alone
     - the open crossing and every word in the burst buffer that the core has not read; counters, detector history and the sample set
     - the core drops a crossing it has partly read and keeps its tables; the ring keeps working, and the sample snapshot stops after at most one more copy of the snapshot held from before the reset (see *Status snapshots*); ``stop_ack`` is 1 during the reset
     - words are taken but no crossing is read until a sample apply has armed the front end; a ring frame in that cycle is served as usual
   * - ``rst_core_n`` alone
     - records in progress, the buffered crossings before the last header boundary, the tables (cleared in 256 cycles), the loop filter, the core set
     - the front end drops crossings until the core is ready again; the ring answers table frames busy until the clear is done, and the core snapshot stops after at most one more copy of the snapshot held from before the reset
     - the core is clearing its tables; a table frame in that cycle is answered busy
   * - ``rst_ring_n`` alone
     - a frame in the node, the ring's register copies, the staged low half and the result of an outstanding access; not the transfer copies
     - the fast domains keep running on their applied sets; a waiting apply completes with the written set or is dropped, whole; a table write already started may or may not be performed
     - a frame arriving in that cycle is served as usual

A reset may be asserted at any time, also just before or after an SRAM write
edge, and may then spoil the word being written and the word at the address
that the reset selects. Both lie in what the table above discards: unread
burst buffer words for ``rst_smp_n``, and the tables, which the clear then
overwrites, for ``rst_core_n``. ``rst_core_n`` clears ``rec_valid`` at once,
so a record stands only if a ``clk_core`` edge took it with ``rec_valid`` at 1
before the reset. Otherwise it is lost with the records in progress. The
frequency word of a record that stands is lost if the reset comes before
``freq_valid``.

First edges after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted on the domain's own clock. Edge 1 is the first rising edge
that takes the reset port at 1. With ``test_mode`` at 1 the reset ports act
directly, and every count in the table is two edges smaller.

.. list-table::
   :header-rows: 1

   * - Reset
     - Edge
     - What happens
   * - ``rst_smp_n``
     - 5
     - the word at the pins is the first word taken, and ``stop_ack`` falls if ``stop_req`` is 0
   * - ``rst_core_n``
     - 6 to 261
     - the tables are cleared, one entry per edge, with ``core_clk_en`` at 1
   * - ``rst_core_n``
     - 262
     - the core is ready and serves table accesses
   * - ``rst_ring_n``
     - 3
     - the first byte of a frame is taken

The sample domain sees the ready core on the third ``clk_smp`` edge after the
``clk_core`` edge on which the core became ready. A crossing start is admitted
only if the ready core has been seen by the third ``clk_smp`` edge after the
edge that takes the start word. The counts for ``rst_core_n`` hold with
``core_clk_en`` at 1 from the reset on, and a closed gate delays the clear.
