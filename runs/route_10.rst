route_10: the 150 MHz grade laid out
=====================================

The layout of the 150 MHz speed grade, built by ``make gds GRADE=150`` at
commit ``7b5de7b`` in ``build/grade_150``, 8 threads. A clean clone of the
same commit built it again from synthesis in 407 s and wrote the same DEF,
byte for byte (SHA-256 ``786c6873...``, run record *Release 2.0*). The
layout keeps release 1.1's die, core, ports, pin places and pin order; the
placement, macros' places, trees and routing are new. The plan's section
*Speed grade 150 MHz* gives the reasons for each change; this record gives
what the flow made of them.

.. image:: route_10.png
   :alt: the routed layout of the 150 MHz grade

The routed layout, drawn by ``flow/readme_picture.py`` from ``final.def``:
the eight SRAMs by instance name, the cells coloured by unit, and the 33
spare sets in black, enlarged so that they show. ``route_10_placed.png`` is
the same picture of the placed design (``placed.def``), before the trees and
the repairs.

What the grade's layout changes
-------------------------------

- RTL: each table's capture registers are clocked through their own clock
  gate, enabled by the table's ``read_pending``, so the macro pin drives the
  register directly. No reserve change (CORDIC stage, core-side copy of the
  access fields) was made: placement and the repairs closed both paths.
- ``u_applied`` moved to the south-east corner, mirrored, pins facing north
  into channel C.
- 33 spare sets, 462 cells, placed after global placement (see below).
- Reset trees cut at the widest gap between neighbours. In a trial build of
  this layout in the working tree, cut at the median, a leaf group of the
  core reset spanned two channels of the table stack and its release spread
  reached 1.24 ns at the slow corner (that build's reports were not kept).
- The repair after the tree and the repair on the routed design read
  ``flow/repair.sdc``: crossing bounds less the 1.2 ns setup uncertainty of
  ``shift``, and data slews under 0.75 ns.
- Hold delay cells in front of SRAM inputs stand on the branches to the
  macros alone (``flow/sram_hold_branch.tcl``).

Stages
------

Placement is timed with ideal clocks on estimated wires, the tree and global
route stages on estimated wires with the built trees, the final stage on
extracted wires (capacitance scaled by 1.12 slow and 0.88 fast, as sign-off
does). Figures are the flow's own (``make gds``), each corner in a session of
its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup func slow / fast (ns)
     - Setup shift slow / fast (ns)
     - Hold slow / fast (ns)
     - Other
   * - placed
     - +0.474 / +2.182
     - +1.087 / +2.768
     - -0.624 / -0.258 (no hold repair yet)
     - ideal clocks; +0.474 ns is 7.1% of the 6.666 ns period
   * - tree
     - +0.221 / +2.037
     - +1.723 / +2.899
     - +0.167 / +0.102
     - 143 SRAM branch buffers; 10 loads moved off hold delay cells in one round
   * - global route
     - +0.472 / +2.022
     - +2.273 / +2.899
     - +0.167 / +0.093
     - overflow 0 tracks (336 over the derated capacity on 285 edges)
   * - routed
     - +0.413 / +2.083
     - +2.155 / +2.932
     - +0.314 / +0.102
     - 0 router violations; cells and macros 1,523,541 um\ :sup:`2`

The placed slack was within 5% of the period once the RTL change was in, so
routing started with no reserve change. The routed repair kept setup at
+0.247 ns and hold at +0.138 ns on its own extraction after one round, and
undid a second for too little gain.

Endpoints by class
------------------

``make stage-classes GRADE=150 STAGE=place|cts|grt|final`` (the tables of
run record *Speed 01*, per stage; ``scripts/grade_timing.tcl`` and
``scripts/grade_tables.py``). Setup, recovery and bounds in ``func`` at the
slow corner, failing of all endpoints / worst slack (ns), classes under
+3 ns at every stage; no endpoint fails at any stage in any mode or corner.

.. list-table::
   :header-rows: 1

   * - Class
     - placed
     - tree
     - global route
     - routed
   * - SRAM read, burst buffer
     - 0 of 58 / +0.474
     - 0 / +0.472
     - 0 / +0.472
     - 0 / +0.413
   * - register to register, ``u_cordic``
     - 0 of 2,429 / +0.479
     - 0 / +0.221
     - 0 / +0.482
     - 0 / +0.446
   * - register to register, ``u_correlator``
     - 0 of 3,052 / +0.914
     - 0 / +0.590
     - 0 / +0.590
     - 0 / +0.483
   * - register to register, ``u_postime``
     - 0 of 1,758 / +0.622
     - 0 / +0.340
     - 0 / +0.513
     - 0 / +0.502
   * - sample bus
     - 0 of 131 / +1.050
     - 0 / +0.570
     - 0 / +0.515
     - 0 / +0.563
   * - SRAM read, tables
     - 0 of 352 / +0.632
     - 0 / +0.612
     - 0 / +0.612
     - 0 / +0.623
   * - register to register, ``u_loop``
     - 0 of 326 / +0.845
     - 0 / +0.722
     - 0 / +0.717
     - 0 / +0.623
   * - register to register, ``u_frontend``
     - 0 of 1,310 / +1.400
     - 0 / +0.765
     - 0 / +0.765
     - 0 / +0.735
   * - record port
     - 0 of 98 / +0.988
     - 0 / +1.124
     - 0 / +1.124
     - 0 / +1.237
   * - crossing
     - 0 of 569 / +0.658
     - 0 / +1.391
     - 0 / +1.391
     - 0 / +1.416
   * - register to register, ``u_burst``
     - 0 of 355 / +2.205
     - 0 / +2.172
     - 0 / +2.172
     - 0 / +2.140
   * - register to register, ``u_core_config``
     - 0 of 89 / +2.489
     - 0 / +2.603
     - 0 / +2.602
     - 0 / +2.476
   * - register to register, ``u_smp_snapshot``
     - 0 of 133 / +3.034
     - 0 / +2.864
     - 0 / +2.790
     - 0 / +2.781
   * - all 16,544 endpoints
     - 0 / +0.474
     - 0 / +0.221
     - 0 / +0.472
     - 0 / +0.413

Hold in ``func`` at the fast corner: at placement 219 of the 522 SRAM write
and address endpoints missed (-0.258 ns), before any hold repair; from the
tree on no endpoint misses, the worst being the SRAM write and address class
(+0.102 ns routed), then ``u_postime`` (+0.137 ns). The SRAM reads keep
+1.745 ns of hold or more at every stage.

Crossings
---------

Slack against the bound at the slow corner in ``shift``, whose 1.2 ns setup
uncertainty the timer does not take off a bound; the tables fail from the
tree stage on if a path keeps less than the uncertainty.

.. list-table::
   :header-rows: 1

   * - Crossing (bound)
     - placed
     - tree
     - global route
     - routed
   * - table access fields (6.6 ns, 246 paths)
     - +1.087 (1 path short of 1.2)
     - +1.723
     - +2.305
     - +2.155
   * - Gray write and read pointers (3.3 ns)
     - +2.520
     - +2.507
     - +2.507
     - +2.518
   * - boundary pointer (3.3 ns)
     - +2.471
     - +2.445
     - +2.445
     - +2.477
   * - ready flags (3.3 ns)
     - +1.958
     - +2.273
     - +2.273
     - +2.338
   * - flag clears, ``func`` only (3.3 ns)
     - +0.658
     - +1.391
     - +1.391
     - +1.416

In ``func`` the same paths keep the same slack against an uncertainty of
0.2 ns. A routed layout built with the SRAM branch change but without the
slew limit left one access field path at +1.137 ns in ``shift``: its mux
stage drove 107 fF from a ``nand3_1`` with a 1.5 ns slew. The routed repair's
own extraction read the worst field at +1.283 ns there, so it saw no miss.
Raising the repair's crossing margin to 1.55 ns instead stopped that repair
on the flag clears, which cannot gain, and left the field at +1.117 ns. With
data slews held under 0.75 ns from the tree stage on, the field keeps
+2.155 ns.

SRAM reads
----------

Every read data bit of every macro goes to its register with no cell
between, from the tree stage on, at both corners. At placement, before the
trees, 26 of the 30 timed bits of ``u_ram_i``, 16 of the 28 of
``u_ram_q`` and 12 of the 32 of ``u_applied`` still had a buffer or an
inverter pair from the placement repair; the repair after the tree removed
them. Routed, by macro (setup and hold in
``func``, slow / fast; lag is the capture registers' clock arrival less the
macro's, slow):

.. list-table::
   :header-rows: 1

   * - Macro
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
     - Largest load, fF (bits over 10 fF)
     - Clock pin slew, slow (ns)
     - Lag, slow (ns)
   * - ``u_burst.u_ram_i``
     - +0.564 / +4.307
     - +5.031 / +1.805
     - 6.3 (0)
     - 0.066
     - -0.149 to -0.111
   * - ``u_burst.u_ram_q``
     - +0.413 / +4.231
     - +5.052 / +1.810
     - 5.9 (0)
     - 0.047
     - -0.246 to -0.205
   * - ``u_tables.u_applied``
     - +0.711 / +4.354
     - +4.872 / +1.757
     - 7.4 (0)
     - 0.073
     - -0.099 to -0.093
   * - ``u_tables.u_hist0``
     - +0.665 / +4.345
     - +4.890 / +1.757
     - 8.5 (0)
     - 0.073
     - -0.115 to -0.092
   * - ``u_tables.u_hist1``
     - +0.690 / +4.353
     - +4.852 / +1.745
     - 8.6 (0)
     - 0.067
     - -0.085 to -0.063
   * - ``u_tables.u_hist2``
     - +0.623 / +4.322
     - +4.906 / +1.762
     - 7.6 (0)
     - 0.049
     - -0.157 to -0.129
   * - ``u_tables.u_hist3``
     - +0.656 / +4.343
     - +4.880 / +1.751
     - 11.2 (2)
     - 0.072
     - -0.116 to -0.093
   * - ``u_tables.u_rpt``
     - +0.681 / +4.340
     - +4.884 / +1.759
     - 8.9 (0)
     - 0.069
     - -0.095 to -0.081

The captures are clocked 0.06 to 0.25 ns before their macro. That costs the
read's setup as much and gives its hold as much; every read keeps +0.413 ns
of setup, and over 1.7 ns of hold at the fast corner, so the lag was left as
the tree builder made it. After the tree the lag was -0.089 to -0.189 ns and
the worst load 9.7 fF at the slow corner. Two bits of ``u_hist3`` carry 11.2 fF after routing,
over the plan's "about 10 fF"; they keep +0.656 ns of setup. At placement
the clocks are ideal and the lag and slew columns of the tables mean
nothing.

Hold delay cells of the SRAM inputs
-----------------------------------

``make sram-branches`` (``scripts/check_sram_branches.py``) on the final
netlist: 2,160 SRAM input pins traced, 401 delay cells in front of them, none
driving anything but the way to its macro (PASS). On the grade's first
routed layout (DEF ``966ef35b...``, before ``sram_hold_branch.tcl``) the
same check failed with 26 loads behind 10 hold delay cells of the
``u_hist*`` inputs, one of them at the head of ``u_postime``'s worst path
(``hist_wdata[17]`` to ``rpt_wdata[50]``, +0.338 ns then; the class keeps
+0.502 ns now).

Spare cells
-----------

33 sets, one in each 240 um square whose middle half reaches the standard
cell area: 330 gates, 66 flip-flops, 33 ``sg13g2_tielo`` and 33
``sg13g2_tiehi``. The flip-flops take the clock and scan enable of the
nearest register on their domain's main clock net (22 on ``clk_smp``, 40 on
the gated ``clk_core``, 4 on ``clk_ring``), and the stitching put them on the
chains. With them in, sign-off's early run on the placed database
(``make early GRADE=150``: ``constrained``, ``exceptions`` and ``sdc``) and
every check of the full runs of run record *Release 2.0*, ``structure`` and
``constrained`` among them, passed; the
timing tables count them as ordinary registers (class ``register to register,
top``, +4.725 ns routed).

Own checks on this layout
-------------------------

.. code-block:: text

   targets: clk_core insertion 1.684 skew 0.167, clk_smp 0.956 / 0.075, clk_ring 0.912 / 0.069 ns (slow); SRAM clock pins within 0.081 ns of their domain's mean
   targets: reset release spread smp 0.119, core 0.391, ring 0.160 ns (slow); 0.068 / 0.217 / 0.079 ns (fast)
   targets: utilization 52.99% at the floorplan, limit 53.10%
   check-floorplan: PASSED: 649 checks; 5923 of 5923 scan flops on a chain
   scan-shift: 8 chains (613, 613, 613, 614, 913, 913, 913, 731): SCAN PASS
   check-views: PASS at slow, fast and typical
   fourstate-netlist: 12 runs x 2 seeds pass; acceptance: PASS
   sram-reset (RTL, 150 MHz case set): 751 records, 637 frequency words: pass
   sram-branches: PASS

Not run on this layout in this record: the sign-off command and the kit's
extra DRC rules (run records *Release 2.0*, *DRC extra rules 02* and
*DRC extra rules 03*).
