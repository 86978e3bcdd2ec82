r029: ring port buffers and the top's via stacks
================================================

Sign-off run s004 left three layout misses at the top: the ring ports had no
buffer, the grid's via stacks broke M6, M7 and V6 rules, and the IR drop was
over the top's 2%. This run mends the first two and puts the feed points of
the current floorplan into ``[power]``. The IR drop is still too high.

Ring port buffers
-----------------

The ECO settings had left every port net to a partition pin within 10 um
unbuffered, so the 1,096 ``rx_*`` and ``tx_*`` ports met the link's pins
directly. Sign-off wants a buffer at each port. There was no row between the
die edge and the link strip, so the tile plan now has a port strip of
3.888 um (9 x 0.432 um) on the west and east, between the core edge and the
partitions. The partitions keep their sizes and move by 3.888 um east, and
the die grows to 407.808 x 272.160 um. The floorplan inserts one
``BUFx4_ASAP7_75t_L`` per ring port and fixes it in the free site nearest the
die edge in the row nearest the port. The ECO settings keep these buffers and
their nets from repair.

The ring paths have room to spare at the final stage:

.. code-block:: text

   rx_data[0] (in)                       1.58  769.99 v
   port_rx_data_03/Y (BUFx4_ASAP7_75t_L) 35.50  805.49 v
   u_link/rx_data[0] (cre_link)          0.46  805.96 v
   slack (MET)                                  76.69

   worst rx setup (SS)  u_link/rx_data[68]   +47.9 ps
   worst tx setup (SS)  tx_data[113]         +47.8 ps
   worst rx hold (FF)   u_link/rx_data[333]  +35.5 ps
   worst tx hold (FF)   tx_data[135]         +38.5 ps

The eight link scan ports that the old rule also left alone are now
buffered like the other ports.

Via stacks of the grid
----------------------

The M6 and M7 width markers were not straps. They were the intermediate
shapes of via stacks, which take the size of the crossing. Where a core M5
strap (0.12 um) meets an M8 strap (1.6 um), the M6 shape is 1.6 um tall, and
where a partition's M6 pin meets an M9 strap, the M7 shape is 1.6 um wide.
The M5 to M8 stacks (core and monitor) also used a V6 pitch of 0.066 um. These
stacks now have a cut pitch of 0.078 um, the M5 to M8 stacks at most six rows
of cuts and the M6 to M9 stacks at most six columns.

Feed points
-----------

The core's M8 and M9 straps did not move, because the core's west edge stayed
at 2.592 um, so the VDD and VSS points are those of s004. The monitor moved
to (191.808, 118.176), and the ``VDD_MON`` point is now the middle of its
second M9 strap, (199.808, 125.376).

IR drop
-------

With the feed points in place the drop is far over the 2% target:

.. code-block:: text

   fail drop/VDD: 9.1879 % (at most 2), 64.3 mV at u_link (203.904, 231.089)
   fail drop/VSS: 12.512 % (at most 2), 87.6 mV at _39112_ (355.077, 65.34)

The worst VDD point is the link's centre, where the analysis draws the
link's whole current, and the worst VSS point lies in the top's rows just
south of lane 3. Both are 10 to 25 um along a 1.6 um M9 strap from the
nearest feed point. The M8 and M9 mesh at a pitch of 21.6 um is too resistive
for point feeds (run r028 read 17.8% and 10.9% with the same points). A trial with both at 10.8 um
routed clean but lost 52.6 ps of setup at the final stage, because the extra
stacks to the partitions close M7, so it was not kept and its drop was not
measured. The next step is a mesh with wider or denser M8 and M9 straps that
keeps the M7 over the partitions free, and feed points spread over the area
of each bump.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - s004 (r025)
     - r029
   * - ports without a buffer
     - 1,104
     - 0
   * - M6.W.2, M7.W.2, V6.S.1-2-3
     - 193, 89, 18,597
     - 0, 0, 0
   * - IR drop VDD, VSS
     - 4.76%, 5.93% (over block pins)
     - 9.19%, 12.51% (at feed points)
   * - setup, hold at final
     - +3.1 ps, +10.6 ps
     - +1.2 ps, +8.6 ps
   * - flat setup SS, hold FF
     - -18.9 ps, -7.3 ps
     - +4.7 ps, -9.6 ps
   * - router markers
     - 0
     - 0

Flat timing at SS passes now (+4.7 ps setup, +0.4 ps hold). Hold at FF on
``axi_rdata`` into the lane 1 read station is 2.3 ps worse than before
(-9.6 ps, ``operand_data[116]``), on the same paths as before.

The electrical check now fails on slew at four pins of one channel net,
``u_link/issue_data[472]`` and ``wire17784/A`` at 0.345 ns against 0.32 ns at
SS, which the router's extraction had under the limit. A repair to 0.28 ns
in the ECO stage cleared them in the router's view but inserted 2,449 buffers
and left flat hold at -13.4 ps, so it was not kept. The drc and electrical
checks now fail only on slew and on their stale pending rows.
