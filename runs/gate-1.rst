gate-1: gated bank clocks through the tree stage (development)
==============================================================

Run gate-1 took the gated register-file clocks (commit ``51ee7a5``) and their flow change
(``d96151e``) through the tree stage of both levels in the development checkout at 7 threads, to
check the new clock scripts before the release run reached them. The lane was built from
synthesis. The top was built on the lane views of release 1.1 (run clean-3), since the gated lane
had no views yet, so its clock figures hold for those views only. No level was routed.

.. image:: gate-1-lane.png

The picture is the lane's placement after the tree stage (``4_cts``), drawn by
``flow/scripts/placement_png.py``, cells coloured by module.

Lane
----

::

    bank clock gates taken off the tree: 8
    clock gates upsized to ICGx5_ASAP7_75t_L: 36
    branches balanced with 109 buffers: means 184.1 to 201.4 ps
    bank clock buffers behind 0 delay buffers; mean flop arrival 189.9 ps, banks 151.0 ps

The eight bank gates are among the 36 gates upsized to ``ICGx5``. With a gate in the banks'
branch, the macro pins reach the 40 ps lead without any delay buffer (38.9 ps). The repair after
the tree ended with no setup violation and added 1,146 hold buffers.

Top
---

::

    [INFO FLW-0922] clock: 1727 band sinks on clock_band, 8 bank clock gates held off the tree
    [INFO FLW-0943] clock: band registers -4.8 ps from the lanes' at SS and -18.1 ps at FF, pads at FF 0.64 of their SS delay
    [INFO FLW-0933] clock: bank clock pins at 318.6 to 321.0 ps after 2 pads, 42.0 ps ahead of the band registers' target

The store queue's eight gates were held off the tree and hung beside their pins on the banks'
trunk, 42.0 ps ahead of the band's target. With the band aimed 7.8 ps early on the LVT band
tree, the band's mean stood 13.3 ps further ahead of the lanes' at FF than at SS. Clean-3's
routing and repair raised its offsets by 10.6 ps (SS) and 9.7 ps (FF), so this band would have
ended near +5.8 ps at SS and -8.4 ps at FF (an estimate), outside the 6 ps aim at FF. This led
to trial band-slvt-1.

Not checked
-----------

- Neither level was routed, and no sign-off or target script ran on this run.
- The top's figures rest on release 1.1's lane views, not the gated lane's.
