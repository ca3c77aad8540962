DRC extra rules 08: the kit's extra rules on the GDS of release 4.1
===================================================================

The kit's extra DRC rules are not part of the sign-off run
(``extra_rules = false``). They ran on release 4.1's GDS on their own, as in
run record *DRC extra rules 07*, with a copy of
``signoff/gallego_ssw_150.toml`` that differs in four places only: its name,
``xdrc_150``; ``extra_rules = true``; the top-level ``patience = 3``; and the
DEF and GDS it names, copies of the working build of the die (DEF SHA-256
``e21af6bc...``, the released one).

The command was ``signoff run ... --only drc -j 4``, from the tree of commit
``7aca09b``, whose layout is the release's. It ran for 4,546 s while the
record run and the release's sign-off shared the machine.
``scripts/compare_gds_layers.py`` found the checked GDS equal, layer by
layer, to the GDS that ``make signoff RELEASE=4.1`` built in its clean clone
(``PASS base layers equal; changed: none``).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4546 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   drc/deck    ran 862 KLayout rules; 0 markers in the nine rule sets' reports

The SRAMs are black boxes here as in the sign-off run, and the density rules
were not run, because the block leaves metal fill to the chip.
