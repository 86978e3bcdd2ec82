r003 and r004: port buffers at the top
======================================

The first placement of the top (r003) missed the clock by 905 ps at the slow
corner. The worst paths ran from the link partition's tx pins to the tile's
tx ports and from the rx ports into the link, over strings of buffers::

    u_link/tx_header[30] (cre_link)   310.7  310.7 ^
    wire18488/Y (BUFx5_ASAP7_75t_R)  115.1  425.8 ^
    ...
    max_length17596/Y (BUFx2_ASAP7_75t_R)  101.3 1199.2 ^
    tx_header[30] (out)                 38.9 1238.1 ^
    slack (VIOLATED)                            -905.1

The link pins and the tile's pins lie only 2.7 um apart, but the link strip
covers the core from edge to edge, so no row lies between them. The buffer
that ``buffer_ports`` put on each port had to stand below the link strip, and
the channel there is a soft blockage, so the placer moved it into the centre
column and the south strip. Repair then strung buffers along the way.

We now leave every net that joins a top port straight to a partition pin
untouched (``set_dont_touch`` in ``flow/cre/eco.tcl``). The partition buffers
its own pins, so the port still sees a buffer in the flat netlist.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - cells
     - worst endpoint
   * - r003
     - -905.1
     - -263,575
     - 44,570
     - ``tx_header[30]``
   * - r004
     - -107.9
     - -646
     - 39,045
     - ``axi_wdata[495]``

Both runs used the stand-in link netlist and its placed abstract, so the
paths through ``u_link`` are no measure of the real link. The remaining worst
path (``axi_wdata[495]``, -108 ps) starts at a W station's bank select and
passes the read mux before the output, against a 270 ps output budget: the W
data has no output register. Clocks are ideal at this stage, and hold,
routing and DRC were not run.
