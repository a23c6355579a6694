The kit's full DRC deck and its density rules
=============================================

The block is handed off on a kit that allows no waiver, so sign-off now runs
the kit's main and extra rules on every whole run (``[decks] extra_rules`` is
no longer set). The density rules run once, on their own, from
``signoff/swd_density.toml``, which adds ``density = true`` to the same
configuration.

Full deck on run E
------------------

``signoff run -j 4 signoff/swd.toml --only drc --out build/drc_full`` on the
routed layout of run E (``layout_first_pass.rst``)::

    PASS  drc          3 of 3 items passed, 1749 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)

Every deck (front, back, wells and the six parts of the extra rules) gave no
marker. The extra rules take the deck from about 12 to 29 minutes on four
threads, most of it in the extra parts, which run in tiles over the 2.8 mm2
die.

Density on the release layout
-----------------------------

``signoff run -j 4 signoff/swd_density.toml --only drc --out
build/density_final`` on the release 1.0 layout ran the same deck and the
density rules (1,824 s on run E, of which the density part took 501 s). The
kit's density table for the block alone, with run E's figures beside it:

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.0
     - run E
     - kit's range
     - met by the block
   * - Activ
     - 32.02%
     - 31.95%
     - 35 to 55%
     - no
   * - GatPoly
     - 24.52%
     - 24.56%
     - at least 15%
     - yes
   * - Metal1
     - 24.90%
     - 24.76%
     - 35 to 60%
     - no
   * - Metal2
     - 12.94%
     - 12.90%
     - 35 to 60%
     - no
   * - Metal3
     - 15.92%
     - 15.74%
     - 35 to 60%
     - no
   * - Metal4
     - 16.33%
     - 16.28%
     - 35 to 60%
     - no
   * - Metal5
     - 9.13%
     - 8.51%
     - 35 to 60%
     - no
   * - TopMetal1
     - 5.52%
     - 5.52%
     - 25 to 70%
     - no
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 25 to 70%
     - no (left empty for the chip)

The window rules fail with them: Metal1 in 2 of the 800 x 800 um windows,
Metal2 to Metal5 in 12. The block carries filler cells but no metal or active
fill of its own, and TopMetal2 is kept empty for the chip's grid, so the chip's
fill must cover the block on every layer but GatPoly. None of these markers
counts in the whole sign-off run, which does not run the density rules.
