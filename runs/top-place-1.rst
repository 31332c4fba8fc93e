top-place-1: top placement
==========================

The first placement of ``vpu_top`` with the four lanes as abstracts of the placed lane
(lane-place-1), at the SS corner with scan flops, clock gates, 5% derates and 30 ps of setup
uncertainty, ideal clocks and estimated wires (``make place-top``). ``SQ_DEPTH`` is 16.

.. image:: top-place-1.png

The lanes (dark grey) stand 2x2, the south pair flipped, around the band. The store-queue macros
sit at the band's east end. Colours mark the cells whose names survive synthesis: store queue
orange, permute yellow, register port magenta, band-side lane registers green, the rest grey.
The store queue's registers spread west along the band's north side toward the issue control,
which the first routed run must watch for congestion.

From the placement report::

    summary cells 30962
    summary cell_area_um2 5107.3
    summary utilization_pct 89.2
    summary scan_flops 8014
    summary plain_flops 6
    summary vt_SL_pct 8.9
    tns max 0.00
    wns max 0.00

The six plain flops are the first stages of the synchronisers. The utilization counts the lanes as
macros. The worst setup path has 58.6 ps of slack.

An earlier top placement reported a worst slack of -3,514 ps on a set_max_delay path from
``test_mode`` to ``mgmt_ack``, where the crossing bound of the register port caught the reset
bypass mux in front of the ack gating. The setup check from ``scan_en`` and ``test_mode`` to
mgmt_clk was then made false (static test inputs, with the reason written in the SDC) before
this run.

.. list-table::
   :header-rows: 1

   * - figure
     - SQ_DEPTH 32
     - this run (16)
   * - cells after synthesis
     - 35,978
     - 30,452
   * - setup WNS at SS
     - -3.515 ns (constraint fault)
     - 0 (+58.6 ps worst path)

Not checked here: the H-tree and the band's tree, routing, flat timing across both levels, and
hold at FF.
