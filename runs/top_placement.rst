=====================
Top: first placements
=====================

We placed ``gce_top`` with ``make top`` (synthesis, floorplan, scan swap, taps,
grid, global placement, scan stitch and detailed placement, about 80 s on four
threads), with the lanes as abstracts from their routed views. Timing is read
at SS with ideal clocks, the lanes' SS Liberty views, 30 ps of uncertainty and
5% derates.

Floorplan
=========

The lane views give 135.54 x 67.77 um, so the die comes to 583.092 x
199.260 um with 11.34 um channels and a 57.24 um spine. Column c holds lane c
above the spine and lane c + 4 below it, mirrored about x. With the stream
pins spread along the whole south edge the first trial missed by 58 ns in
total, because every ingress and egress bit crossed the lower row far from
its relay. Packing both streams next to ``clk`` at the centre of the south
edge brought the total to -0.6 ns. A fence for the centre relays and the merge
made the merge paths worse (-474 ps), so the flow uses no regions.

RTL paths
=========

On the first RTL the worst paths were logic depth, not wiring::

    s_axis_tuser -> u_ingress.ready_register     17 levels after the 380 ps input delay
    u_record_queue.read_row -> m_axis_tdata      about -40 ps
    u_merge.bin_sum -> suffix                    -36.5 ps

We registered the s_axis inputs at the port and took ``tready`` from
registered state (skid buffer of four), registered the queue's rows before the
packer picks its five records, made ``m_axis_tready`` enable only the output
register, and gave the merge one more stage. The histogram loop grew from 29
to 31 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - first placement
     - 5b457d9
     - -81.5
     - -417
     - 26
   * - after re-pipelining
     - 7d427a3
     - -28.7
     - -49.8
     - a few

The paths left after re-pipelining are ``scan_out[2]`` and ``scan_out[3]``,
a plain wire from lane 7's chain output to its pin through about 20 buffers
(between -10 and -77 ps from run to run), and the merge's partial sums
(between -4.4 and +22.7 ps across four placements). Both are within the 5%
bound at placement. The merge sums are marginal and may need a faster adder
once the clock tree and routing are in.

Not checked here: hold at FF, clock tree, routing.
