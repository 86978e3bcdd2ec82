r005: repeatability of the lane placement
=========================================

The first lane placement (r001) gave +32.6 ps and a later one +33.9 ps. The
second run had new inputs: the lane RTL and its SDC had both changed in
between, and the lane then synthesized to 18,859 cells after the scan swap
instead of 18,642. So the two figures came from two netlists.

To check that a rerun of unchanged inputs repeats, we ran the lane from
synthesis through placement twice at the same time, each in a build folder
of its own, at ``THREADS=4``. The synthesized netlist, the floorplan
database and the placed DEF were identical byte for byte, and both reports
gave +33.9 ps. The placer's seeds are fixed at their defaults, and nothing
in the flow draws on the time or the thread count.

.. list-table::
   :header-rows: 1

   * - run
     - netlist (md5)
     - placed DEF (md5)
     - worst slack (ps)
   * - A
     - ``607f813e``
     - ``f33d59f2``
     - +33.9
   * - B
     - ``607f813e``
     - ``f33d59f2``
     - +33.9

One change followed. Each level used to read every file in ``rtl/``, so an
edit of the top's AXI4 RTL made the lane synthesize again. Each level now
reads the file list of its design description in ``designs/``.

A run at ``THREADS=2`` gave the same slack, but we did not compare its files,
so the thread count is held in the stage hash and stays at 4.
