top-band-1: the band balanced to the lanes' register mean with pads that scale like the lanes
===========================================================================================

Run top-band-1 rebuilt the tree stage of ``vpu_top`` on copies of top-clock-1's placement and
lane-clock-1's views, with the band balance of commit ``06c0728`` and trial settings of its pad
cell and offset, 4 threads each. The last trial then ran global and detailed routing with
8 threads, and the clock targets (``flow/targets/hierarchy_clock.tcl``) read its routed database
with its extraction (``eco_extract.tcl``) before any repair round. No sign-off ran.

.. image:: top-band-1.png

The picture is the routed trial's placement drawn by ``flow/scripts/placement_png.py`` (lanes and
macros dark grey, cells by unit).

Cause
-----

Top-clock-1's band ran 3.3 ps early at SS and 19.4 ps early at FF against the lanes. The stage
padded the band with ``BUFx2_ASAP7_75t_L`` to the lane view's clock-tree midpoint plus 12 ps at
SS. Two things made that miss:

- The midpoint of the view's shortest and longest tree path (231.8 ps for lane-clock-1 at SS)
  is not the lanes' register mean (242.5 ps). The views stage now writes the register latency
  beside each view (``vpu_lane_slow.clock``: ``register_mean 230.97`` without derates), and the
  stage balances to it.
- A BUFx2 pad at FF keeps 0.53 of its SS delay, and the lanes' register latency keeps 0.65
  (150.0 against 231.0 ps): the more the band is padded, the further it falls behind at FF.

Trials
------

The stage logs the band's offset from the lanes at both corners, read in one session with both
corners and no derates (``FLW-0943``). Every trial balanced 66 band branches.

.. list-table::
   :header-rows: 1

   * - trial
     - pads, offset at SS
     - tree stage, SS and FF
     - note
   * - 1
     - BUFx2_ASAP7_75t_L, 0 ps
     - -1.2 ps, -23.3 ps
     - ``pads at FF 0.53 of their SS delay``; 22 ps between the corners
   * - 2
     - BUFx16f_ASAP7_75t_SL, -4 ps
     - -3.8 ps, -16.8 ps
     - 230 pads; branch means 374.2 to 417.1 ps
   * - 3
     - BUFx24_ASAP7_75t_SL, -4 ps
     - -2.3 ps, -15.3 ps
     - 176 pads; branch means 372.6 to 391.8 ps; ``pads at FF 0.64 of their SS delay``
   * - 4
     - BUFx24_ASAP7_75t_SL, -6 ps
     - -4.4 ps, -16.8 ps
     - 168 pads; routed below

The first trial's centring loop found no shift worth making, since with BUFx2 pads any shift
that lifts FF into the budget takes SS out of it. Trial 4 went on through the tree stage's repair
(setup met, hold +8.8 ps in the flow's report), global routing (setup met, hold +10.0 ps) and
detailed routing (0 violations). Its clock targets on the routed, extracted database::

    clock_skew 96.2 ps at slow (limit 100)
    clock_leaf_offset +1.6 ps at slow, band registers 383.7 ps against lane registers 382.1 ps (limit 10)
    clock_skew 97.7 ps at fast (limit 100)
    clock_leaf_offset -9.2 ps at fast, band registers 233.9 ps against lane registers 243.1 ps (limit 10)

Against top-clock-1 (-3.3 ps and -19.4 ps, skew 96.6 and 98.2 ps), both corners are inside the
specification's 10 ps. The lane latency is lane-clock-1's (277.5 ps, still over 250).

What it decided
---------------

The band's pads are ``BUFx24_ASAP7_75t_SL`` (``BAND_PAD_CELL``). Routing raised the offset by
6.0 ps at SS and 7.6 ps at FF from the tree stage, less than the 11 ps that BUFx2 pads took in
top-clock-1. A shift of d ps at SS moves FF by 0.64 d, so the tree stage now balances the band
1.5 ps ahead of the lanes' register mean at SS (``BAND_LEAF_OFFSET``, commit ``27d6345``), which
centres the routed band near +6 ps at SS and -6 ps at FF. The repair rounds that follow in the
flow were not run on this trial.
