band-slvt-1: the band's tree in SLVT (trial, tree stage)
========================================================

Trial band-slvt-1 repeated the top's tree stage of run gate-1, on the same placement and the
same lane views of release 1.1, with the tree builder's buffers for the band in SLVT
(``BUFx4``, ``BUFx8`` and ``BUFx12f`` in place of their LVT versions, root buffer included). The
lanes' latency is mostly wire delay and scales less from SS to FF than LVT cells do, and the
trial asked whether SLVT buffers, which scale about as the lanes do, bring the band's two
corners together.

.. image:: band-slvt-1.png

The picture is the top's placement after the tree stage (``4_cts``), drawn by
``flow/scripts/placement_png.py``, cells coloured by module.

.. list-table::
   :header-rows: 1

   * - tree stage, band aimed 7.8 ps early
     - gate-1 (LVT tree)
     - band-slvt-1 (SLVT tree)
   * - band against lanes at SS (``FLW-0943``)
     - -4.8 ps
     - -6.8 ps
   * - band against lanes at FF
     - -18.1 ps
     - -8.3 ps
   * - FF less SS
     - 13.3 ps
     - 1.5 ps
   * - branch pads
     - 132
     - 220
   * - bank clock pins ahead of the band's target
     - 42.0 ps after 2 pads
     - 35.7 ps after 0 pads
   * - hold endpoints, hold buffers after the tree
     - 915, 1,769
     - 930, 1,784

The SLVT tree is faster, so each branch takes more pads to meet the lanes, but the band now moves
with the lanes between the corners. The change went into commit ``db346a6`` with the aim set
9.5 ps early, which with clean-3's routing raise should put both corners within about 2 ps of
the lanes' mean (an estimate). The banks' lead fell to 35.7 ps because the trunk takes no pad
once the band is faster. The release run clean-4 reads the routed figures.

Not checked
-----------

- The trial was not routed, and no sign-off or target script ran on it.
- Its figures rest on release 1.1's lane views.
- The extra pads' clock power and the SLVT share were not measured here.
