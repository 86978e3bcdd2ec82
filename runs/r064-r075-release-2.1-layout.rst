r064 to r075: release 2.1's layouts with clock gates
=====================================================

Release 2.1's RTL (``eco/2.1/rtl.patch``) adds clock gates to the register
groups of doc/power.rst. Every run below is a full build of ``make lp``
(four threads a stage, lanes and link side by side) unless it says the top
alone; slack is the flow's own report of the final stage at SS, and the
sign-off figures come from ``signoff run --only slack,electrical,clocks``
on the same layout. The bench passed 12 of 12 at 0.666 and 0.714 ns with
release 2.0's figures on every RTL version below.

The hazard the review foresaw
-----------------------------

r064, the first layout of the gates, missed at every level::

    cre_lane  -11.0 ps  issue_valid (input port) to u_flit_gate.u_cell (clock gating check)
    cre_link  -42.8 ps  send_valid[3] (input port) to u_tx.g_lane_in[0].u_lane_in_gate.u_cell
    cre       -121.2 ps u_lane0/send_data[115] to u_link/send_data[115]

The tree builder put every gate 90 to 160 ps ahead of its registers (the
lane's gates at 98 to 155 ps, its registers at 231 to 247 ps), so a gate
enabled from a pin had 60 ps of the 266 ps that the pin's budget leaves,
less the gate's 63 ps of setup. The partitions' trees also came out 60 ps
deeper than release 2.0's (lane 239 against 175 ps), and their timing views
gave the shortest clock tree path at a gate's clock pin, so the top set the
partitions' clock pins by the wrong latency. The tile's registers spread
over 100 ps (flat, ``make clock-measure``).

What each run changed
---------------------

======= ====================================================================== ============================================
run     change                                                                 result (flow, final, SS)
======= ====================================================================== ============================================
r064    the gates of doc/power.rst's first table                               lane -11.0, link -42.8, top -121.2 ps
r065    no gate enabled from a pin: lane flit and beat, link receive and       lane +32.2, link -23.5, top -46.3 ps
        send input, top R station registers back on the free clock
r066    views take the shortest clock tree path from the registers; SRAMs      lane +18.7, link -11.3, top -97.1 ps
        hang on register leaves; W FIFO entry gates open on the write pointer
r067    the tree builder keeps levels through gates (top alone)                top -38.7 ps, hold -12.8 ps
r068    tx output registers back on the free clock; W FIFO gates per quarter   link -2.0, top -105.9 ps
r069    one gate per W FIFO, open while a write burst is requested or owes     top -50.1 ps, TNS -2,102 ps
        beats
r070    top tree without skew on purpose (top alone)                           top -108.8 ps, TNS -999 ps
r071    partitions' trees without skew on purpose, link repair 20 ps inside    lane +19.1, link +2.0, top -23.9 ps
        the period; the top's timing stages now hash the views
r072    chains start on an ungated register (top alone), taken back            top -80.6 ps
r073    top repair 30 ps inside the period (top alone), taken back             top -37.7 ps
r074    lanes close their outputs 20 ps inside the 400 ps budget, hold         lane +18.4, link +2.0, top +16.4 ps
        repair 10 ps over zero at the link and the top
r075    top hold repair aims at 20 ps (top alone)                              top +15.4 ps, hold +3.1 ps
======= ====================================================================== ============================================

Beside these, five lane builds in scratch trees looked for what set the
lane's latency: each skid entry and the head behind two gates (registers
197 to 245 ps), behind eight gates of 33 bits (185 to 235 ps), ICGx3 in
place of ICGx1 (183 to 237 ps), the skid gated alone with the adders (193
to 235 ps), and the tree without skew on purpose (162 to 210 ps). Only the
last moved it, and r071 took it. A top build with -insertion_delay stopped
at once, since the router's tree builder has no such option.

r071 and r074 in detail
-----------------------

With the tree built without skew on purpose the lane's registers arrive
within 48 ps at 162 to 210 ps at SS, the link's at 225 to 298 ps. r071
first reused the top's placed and clock-tree databases, because the views
had changed without changing the floorplan; the top's placement, clock,
route and eco stages now hash the partitions' views too, and the rebuilt
r071 top read -23.9 ps, on two scan paths and a lane output::

    -32.9  scan_in -> u_axi (first register of a chain, 310 ps of wire)
     -3.9  u_lane0 scan_out -> scan_out
     -0.3  rx_data -> u_link

By flat timing the tile's registers then stood at 359 ps (link), 367 ps
(top) and 375 to 395 ps (lanes). r074 closed the lanes' outputs 20 ps
inside their budget and raised the hold repair at the link and the top.
Sign-off on r074 (``--only slack,electrical,clocks``), figures in ns::

    cre_lane_lp  setup_slack_ns=0.02276  hold_slack_ns=0.0074
    cre_link_lp  setup_slack_ns=0.005722 hold_slack_ns=0.004735
    cre_lp       setup_slack_ns=0.017346 hold_slack_ns=0.00272

Hold at FF is the release's open target at the link (4.7 ps) and the top
(2.7 ps) against +5 ps: both worst paths are scan paths between registers
behind different gates (``u_tx.g_meta[3].crc[20]`` to
``u_tx.g_meta[3].crc[12]``, and ``g_presented[1].data[84]`` to
``g_presented[0].data[33]`` in lane 0's W station). The link's hold repair
at 5, 10 and 15 ps over zero gave 1.7, 4.7 and 4.0 ps at sign-off, and 15
moved the link's views enough that the rebuilt top read -107.5 ps; that
build (r074 with the link at 15) was discarded and the r074 trees restored.
The top's repair at 10 and 20 ps gave the same 3.1 ps in the flow (r075).

Link slack from run to run
--------------------------

The link's flow slack in these runs was -42.8, -23.5, -11.3, -2.0, +2.0 and
+2.0 ps, and sign-off read +5.8 ps (r071) and +5.7 ps (r074). Each change
of the link's RTL or tree moved its critical path between the ring output
registers behind a gate (r064 to r066), the send CRC from the send input
register to the tx header (r068 to r074), and the issue bus outputs behind
their gates, whose registers the tree set up to 40 ps late; with the tx
output and send input registers on the free clock and repair aiming 20 ps
inside the period, the send CRC path is the link's worst at +2.0 ps in the
flow and +5.7 ps at sign-off.
