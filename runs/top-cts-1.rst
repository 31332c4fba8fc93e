top-cts-1: top clock tree
=========================

The first clock tree of ``vpu_top`` (``make cts-top``), on the placement of the same run, with the
lanes as the abstract and timing views of the routed lane. The scripted H-tree drives the four
lane clock pins, the tree builder builds the band's own tree from the same root, and the tree
stage then balances the band to the lanes, hangs the bank macros on the tree and repairs.
Figures are from the tree stage's log and from the project's clock report
(``flow/scripts/top_clock_report.tcl``, one corner a session), on estimated wires.

.. image:: top-cts-1.png

H-tree
------

The root buffer (``BUFx16f``) stands at the band centre, a branch buffer (``BUFx16f``) on each
pair's clock midline, and a tap buffer (``BUFx12f``) in the band row under each lane clock pin,
all on the sites that the floorplan kept free. The buffers west of the root are mirrored, so the
pins of the two sides mirror each other. The trunk nets carry a rule of double width and spacing
on M6 and M7. From the tree stage's log::

    [INFO FLW-0920] clock: 7 buffer sites and 5 trunk corridors released
    [INFO FLW-0930] clock: taps 153.4 152.5 153.4 152.4 ps (spread 1.0 ps), lane latency 263.2 ps
                    from the view's 194.3 and 332.1, target 416.2 ps

Band tree and balance
---------------------

The tree builder is given the band's nets alone (``-clk_nets``): the net of a head buffer beside
the root, the register port's clock and the 64 clock gates' outputs, so the H-tree is not
buffered again. It balances neither the gated branches against each other nor the band against
the lanes, so each of the 66 branches is then padded with ``BUFx2`` at its entry until the mean
arrival of its registers meets the lane registers' arrival. That arrival is the tap arrival plus
the lane's internal latency, read from the lane's slow timing view as the mean of the minimum and
maximum clock tree paths of its clock pin (194.3 and 332.1 ps). On the view of the lane's tree
stage, this mean (218.7 ps) was within 1.2 ps of the mean late arrival at the lane's registers in
the lane's own database (219.9 ps). The target lies 4 ps later, for the corner spread below.
The bank macros' clock pins are held off the tree and then hung on it, each pin on its own
buffer, about 40 ps ahead of the registers::

    [INFO FLW-0931] clock: 66 band branches padded with 349 buffers; branch means 410.9 to 430.6 ps
                    (mean 421.3), before 123.8 to 369.2 ps, target 420.2 ps
    [INFO FLW-0933] clock: bank clock pins at 381.4 to 383.1 ps after 0 pads, 37.9 ps ahead of the
                    band registers' target

.. list-table:: Clock figures on estimated wires (late arrivals from the clk port)
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - tap spread
     - 1.0 ps
     - 1.2 ps
     - 15 ps
   * - tap arrival (mean)
     - 152.9 ps
     - 95.3 ps
     - about 150 ps
   * - band register mean
     - 427.4 ps
     - 251.8 ps
     -
   * - lane register mean (tap and view)
     - 416.2 ps
     - 271.3 ps
     -
   * - band minus lane
     - +11.3 ps
     - -19.5 ps
     - 10 ps
   * - bank lead
     - 41.7 ps
     - 22.9 ps
     - about 40 ps
   * - insertion, most
     - 485.6 ps
     - 328.4 ps
     - 600 ps
   * - skew across both levels
     - 138.9 ps
     - 114.2 ps
     - 100 ps

Both misses have causes outside the balance itself. The lane's routed view spans 194 to 332 ps
inside the lane at SS, 138 ps by itself, so the skew across both levels cannot meet 100 ps until
the lane's own tree is tighter. The band's pads and tree are LVT buffers, whose delay falls from SS
to FF to 0.57 to 0.62 of its SS value, while the lane's latency falls to 0.65, so a band balanced
at SS comes early at FF. With the 4 ps offset the two corners sit at +11 and -20 ps. LVT and SLVT
buffers were compared in the kit's Liberty (``BUFx2``, lightest load: 0.574 and 0.614, ``BUFx12f``:
0.617 and 0.664), which points to SLVT clock buffers and pads in the band as the next step; that
was not run.

Hold repair and the scan order
------------------------------

The band's scan chains were stitched by place alone and changed clock branch at almost every
link. In shift every link is a hold path between registers whose clocks part at the band head,
and the 5% derates on that unshared path asked for thousands of hold buffers::

    [INFO RSZ-0046] Found 5716 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6958 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

With the limit raised to 40% of the instances, the 7,837 hold buffers could not be legalised
(``DPL-0036``, 530 cells at the store queue's return registers). The tree stage now reorders each
band chain, keeping its flops and ends, so that the flops on one clock net follow each other.
This run used a first, top-only version of that script. It walked back from each ``scan_out``
through buffers that also drove logic, which changed the lane's function in run lane-route-3a, so
the top now uses the lane's corrected script (``flow/scripts/scan_order.tcl``), and this run's
netlist may carry the same fault::

    [INFO FLW-0916] scan: 4 band chains reordered by clock net
    [INFO RSZ-0046] Found 1299 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2263 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - chains by place
     - chains by clock net
   * - hold endpoints before repair
     - 5,716
     - 1,299
   * - hold buffers
     - 6,958 (stopped, RSZ-0060)
     - 2,263
   * - hold buffer area, share of cell area
     - about 9%
     - 165 um2, 2.9%
   * - cells after the tree stage
     -
     - 35,595
   * - setup WNS at SS
     -
     - 0

Not checked here: routed parasitics, sign-off timing, and flat timing across both levels.
