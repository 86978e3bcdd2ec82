Protocol models
===============

Two Murphi models check the ring link protocol and the issue pipeline before
the step sequencer RTL is written. ``murphi/link.m`` models the messages
between tiles in a ring. ``murphi/issue.m`` models one tile's issue pipeline
cycle by cycle, with its tables, stalls and bypasses. Both are run with rumur
by ``make model`` (``murphi/model.mk``), which is not part of CI. The
verifiers are compiled with ``cc -O2 -mcx16 -pthread`` and run with 4
threads, and each run is cut off after 300 s.

Link model
----------

The link model has three tiles in a ring, receive buffers of one entry, send
queues of one chunk and chunks of two flits. Every tile runs the same group of
three descriptors, each of two chunks: a PUT, a REDUCE_PUT that consumes the
west tile's PUT, and a REDUCE_STORE that consumes the west tile's REDUCE_PUT.
This is the smallest size at which a two-chunk PUT is larger than the send
queue and the east buffer together, so descriptor-major order can deadlock.

Each link is two ordered channels of any latency. The forward channel carries
flits (tag, chunk, index) and the changes of ``active``. The backward channel
carries credit pulses and the changes of ``ready``. Because one set of wires
has one latency, a level change never overtakes a flit or credit sent before
it. Each side sees the link up when its own level is high and the last level
it received from the other side is high.

The rules follow the interface specification, sections "Ring link", "Groups
and order", "Errors and the stopped state" and "Resets":

* The sender holds zero credits while its view of the link is down and counts
  credits only while it is up.
* The receiver empties its buffer when its view goes down and owes its full
  credit count each time its view comes up. The burst of 8 pulses and the pulse
  per consumed flit are merged into one count of credits owed.
* Issue takes the next flit in chunk-major order when its ring flit is at the
  buffer head and, for a step that sends, the send queue has room.
* A running tile that sees either link go down stops. A stopped tile drops
  ``ready`` and ``active``, flushes its send queue and empties its buffer.
* A core reset of any tile can happen at any time, mid-chunk included, and
  empties the descriptor queue.
* Any running tile can stop on its own at any time, which stands for
  ``rx_header``, ``bad_descriptor`` and the other causes.

Software is modelled as well. Once any tile has stopped or been reset, every
tile must run the group again from its start. Software restarts stopped
tiles, pushes the group again on tiles that lost it in a reset, and pushes it
again on tiles that had already finished it. When every tile has finished,
software pushes the next group.

The model reports an error when:

* a flit arrives while the receiver's view is up and its buffer is full (a
  flit sent without a credit),
* a flit sent before the receiver's view went down is accepted later, or a
  credit pulse sent before the sender's view went down is counted later,
* a sender holds more credits than the buffer has entries,
* the credits held, the flits and credits on the wires, the flits buffered and
  the credits owed add up to more than the buffer size while both views are up,
* a consumed flit has another tag, chunk or index than the descriptor expects,
* a state has no enabled rule, or a state is reached from which no path leads
  to every tile finishing its group (rumur liveness).

Note that a header mismatch is an error here and not a stop, because no tile
in the model sends a wrong header. A mismatch can only come from the protocol.

Issue pipeline model
--------------------

The issue model is one tile with the cycle numbers of the partition
interfaces. One rule is one ``core_clk`` edge, and every input is free in
every cycle: an operand beat (while reads are outstanding), a ring flit
(while the buffer has room), a credit from the east tile, the droop
comparison, a W beat accepted and a B response. The group has a
REDUCE_STORE_PUT and a fenced PUT, two chunks of two flits each, run
chunk-major, so eight flits and four operand bursts of two beats.

.. list-table::
   :header-rows: 1

   * - table or register
     - size in the model
     - size in the design
   * - staging slots (two banks by slot parity, one hold register)
     - 4
     - 512
   * - send queue (two banks by count parity, one hold register)
     - 4
     - 128
   * - write station entries
     - 2
     - 16
   * - skid
     - 8
     - 8
   * - receive buffer, east buffer
     - 2, 2
     - 8, 8

The operand path has the R station register at edge 1, the lane operand
register and the link's beat register at edge 2, the staging write at edge 3
(edge 4 if the bank is being read), and the beat noted for issue at edge 3.
The flit path has the issue register, lane input register, staging read (edge
after the lane input register), staging data register, skid, four adder
stages, lane output register, link input register with the send queue bypass,
and the tx output register. The throttle passes the capture, throttle and
lane/link registers, so adds and issue both stop in the fourth cycle.
Reservations of send queue entries and write station entries are taken at
issue. A send queue entry is freed when its flit leaves tx, and a station
entry when its W beat is accepted. A read burst is requested in issue order
once its two staging slots are free, and a fenced burst waits until every
earlier flit has issued and every earlier write burst has its response.

The model reports an error when the staging or send queue hold register would
need a second entry, a staging read hits a slot whose write is not done
(including one still in the hold register), the send queue reads an entry that
is still in its hold register, the skid, send queue or stations overflow, a
result leaves tx or reaches the stations out of issue order, a fenced read is
requested before the writes ahead of it have their responses, or the group
cannot complete.

Results
-------

All runs below are from ``make model`` on rumur 2025.02.02 with 4 threads.
Times are the verifier's own and include the liveness pass.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - states
     - rules fired
     - time
     - result
   * - ``link``
     - 3 tiles, 1-entry buffers
     - 1,814,588
     - 15,092,442
     - 56 s
     - no error
   * - ``link_two_entries``
     - 2 tiles, 2-entry buffers
     - 99,948
     - 613,084
     - 2 s
     - no error
   * - ``issue``
     - as in the table above
     - 184,641
     - 2,426,632
     - 27 s
     - no error
   * - ``link_descriptor_major``
     - descriptor-major order, no faults
     - 9,315
     - 42,229
     - 0 s
     - deadlock, as expected (M1)
   * - ``link_no_low_time``
     - levels may rise once their fall has crossed
     - 42,495
     - 246,848
     - 1 s
     - stale credit counted, as expected (M2)
   * - ``issue_no_fence_wait``
     - fence waits for W beats only
     - 2,633
     - 17,505
     - 0 s
     - fenced read ahead of a response, as expected (M3)

The three variants each drop one rule from a passing model. ``make model``
fails if a variant stops finding its counterexample, so the models keep
their ability to see these hazards.

To check that the issue model reaches its corners, we also ran it with
extra invariants that must fail. Both hold registers are used, the send queue
fills its 4 entries, the stations fill their 2 entries, and the skid reaches 4
flits and never 5. These runs are not part of ``make model``.

Decisions
---------

The specification does not fix everything a model needs. These choices were
made in the models.

* Wire latency is free but ordered. Flits and ``active`` share one channel,
  credits and ``ready`` the other.
* A level may rise again only after its fall has reached the other side and
  every flit or credit sent toward us before that has landed. The hardware
  meets this through its reset length and the software restart, and M2 shows
  that the protocol depends on it.
* A flit that arrives while the receiver's view is down is discarded, as the
  specification says. A flit that arrives at a full buffer while the view is
  up is a model error, since only a sender without credits can cause it.
* After any stop or reset in the ring, software runs the group again on every
  tile from its start, including tiles that had finished it. A finished tile
  is not stopped, so a restart alone does nothing there, and without the group
  pushed again its neighbors wait for flits that never come.
* A core reset leaves a tile idle with an empty queue. Software pushes the
  group again before the tile takes part.
* In the issue model the data are the flit's issue position, the read burst
  is one chunk, and AR, AW and the read request handshake are taken at once.
* The credit loop to the west tile is not modelled in the issue model. A ring
  flit may arrive whenever the receive buffer has room.

What the models leave out
-------------------------

* Data values, the CRC, poisoning and the register ring.
* In the link model, the lanes and AXI4. An issued flit enters the send
  queue at once, and the fence is not modelled there.
* In the issue model, the stopped state and ``flush``, other step types,
  issue intervals above one cycle (fewer than 8 adders) and AXI4 error
  responses.
* Three tiles with 2-entry buffers. That run explores about 23 million states
  and did not finish its liveness pass in 300 s, so the 2-entry case is run
  with two tiles.
* The receiver completing an interrupted chunk with zero flits. The models
  follow the specification, where any link loss during a group stops the tile.

Counterexamples and testbench cases
-----------------------------------

M1. Descriptor-major deadlock. Three tiles run the group PUT, REDUCE_PUT,
REDUCE_STORE, each of two chunks, in descriptor order. Every tile issues its
PUT until its send queue is full and the east buffer holds a PUT flit. The
east tile consumes that flit only in its REDUCE_PUT, which waits behind its
own PUT, so no rule is enabled. In chunk-major order the same group completes.
Testbench case: a ring of three tile models runs the group PUT, REDUCE_PUT,
REDUCE_STORE of two chunks each (256 flits per PUT, larger than the send queue
and the east buffer together), and every tile must raise ``group_done`` within
a fixed cycle bound, with every received header matching its descriptor.

M2. Credit counted across a short low time. All tiles are reset. One tile
leaves reset while the fall of its west neighbor's ``active`` is still on the
wires, so it still sees that link up and returns a credit. The neighbor is in
reset and the pulse is still on the wires when the neighbor leaves reset. The
neighbor then counts it on top of the full count returned at the next link
up, and holds two credits for a buffer of one entry. Testbench case: two tile
models with resets on both released at every offset from 0 to 16 cycles
apart, and a tile reset pulse of the minimum length while the other tile
sends, check that ``tx_credit`` never takes the sender above 8 credits, that
``ERROR.rx_overrun`` stays clear, and that ``rx_ready`` and ``tx_active``
stay low for at least 4 cycles each time they fall.

M3. Fence passed by a write without its response. A fence that waits only
until the earlier stores have left the write stations issues the fenced read
while the write burst has no B response yet, so AXI4 may return the old data.
Testbench case: a REDUCE_STORE_PUT of two chunks is followed by a fenced PUT
that reads the stored result. The memory model delays each B response by 50
cycles after the last W beat and returns read data as of the AR handshake.
The PUT must send exactly the stored sums, and no AR of the PUT may be issued
before the B response of every earlier write burst.
