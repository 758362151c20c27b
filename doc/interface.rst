Lorcha-TSE interface
====================

Lorcha-TSE keeps 24 theta sketches, called groups, and runs update, union,
intersect and dump on them. You talk to it over two 256-bit credit links from
the NoC router, and you watch it through a few status outputs. This page gives
everything that is visible at the ports, so that you can drive and check the
block without reading its RTL.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 800 MHz (830 MHz in the second revision)
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - synchronous reset of the core side, active low
   * - ``noc_clk``
     - in
     - 1
     -
     - link clock, 1.0 GHz, asynchronous to ``core_clk``
   * - ``noc_rst_n``
     - in
     - 1
     - ``noc_clk``
     - synchronous reset of the link side, active low, shared with the router
   * - ``rx_valid``, ``rx_head``, ``rx_tail``
     - in
     - 1 each
     - ``noc_clk``
     - ingress flit valid, header flit, last flit of the packet
   * - ``rx_data``
     - in
     - 256
     - ``noc_clk``
     - ingress flit
   * - ``rx_credit``
     - out
     - 1
     - ``noc_clk``
     - one ingress credit returned to the router in each cycle where it is 1
   * - ``tx_valid``, ``tx_head``, ``tx_tail``
     - out
     - 1 each
     - ``noc_clk``
     - egress flit valid, header flit, last flit of the packet
   * - ``tx_data``
     - out
     - 256
     - ``noc_clk``
     - egress flit
   * - ``tx_credit``
     - in
     - 1
     - ``noc_clk``
     - one egress credit returned by the router in each cycle where it is 1
   * - ``stat_ready``
     - out
     - 1
     - ``core_clk``
     - the core side is out of reset and every slice has cleared its table
   * - ``stat_busy``
     - out
     - 1
     - ``core_clk``
     - a record or an item is held anywhere on the core side
   * - ``stat_rebuild``
     - out
     - 8
     - ``core_clk``
     - bit ``s`` is 1 while slice ``s`` runs a rebuild
   * - ``stat_discards``
     - out
     - 8
     - ``core_clk``
     - malformed packets discarded since ``noc_rst_n``, modulo 256
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - both
     - scan chain inputs and outputs

``SCAN_CHAINS`` is 209: 22 chains in each of the eight slices (bits 0 to 175,
slice ``s`` on bits ``22*s`` to ``22*s+21``), then 22 chains of the engine on
``core_clk`` (bits 176 to 197) and 11 on ``noc_clk`` (bits 198 to 208). No
chain mixes the two clocks.

Clocks and resets
-----------------

Both resets are synchronous and active low. Hold ``core_rst_n`` low for at
least 32 ``core_clk`` cycles and ``noc_rst_n`` low for at least 32 ``noc_clk``
cycles. These lengths cover the reset register at the west edge, the register
in each slice, the two-stage synchronisers between the clocks and the clearing
of the FIFO pointers. You can apply either reset alone, or both, at any time.

After ``core_rst_n`` rises, each slice clears its table. ``stat_ready`` rises
within 600 ``core_clk`` cycles. Packets that you send before then are held and
processed once the clear is done.

Ingress link
------------

The router sends a flit when ``rx_valid`` is 1 at a rising edge of ``noc_clk``.
It sends only while it holds a credit, and each flit spends one. The block
returns a credit in each cycle where ``rx_credit`` is 1. After ``noc_rst_n``
the router holds no credit, and the block returns one credit a cycle until the
router holds 16, or as many as the ingress FIFO has free entries if records
from before the reset are still waiting in it. While ``noc_rst_n`` is low,
``rx_valid`` is ignored, and ``rx_credit`` is 0 after the first edge at which
``noc_rst_n`` is low (see Egress link for that edge).

A packet is a header flit (``rx_head`` = 1) followed by one or more data flits.
``rx_tail`` marks the last data flit. A header with ``rx_tail`` = 1 is
malformed. A header that arrives while a packet is still open ends the open
packet as a cut packet (see Resets in traffic) and starts a new one. A packet
cut before its first data flit is dropped without a reply or a count.

The credit of a header flit comes back on ``rx_credit`` within 4 ``noc_clk``
cycles of the flit. The first header after a core reset is the exception: it
holds an entry of the ingress FIFO, and its credit comes back once the core
side has freed that entry.

Header flit
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``opcode``
     - 0 update, 1 union, 2 intersect, 3 dump, 4 config; 5 to 7 undefined
   * - 12:8
     - ``group``
     - 0 to 23; 24 to 31 are undefined
   * - 17:16
     - ``last_items``
     - items in the last data flit, less one (update, union and intersect)

Every other bit is ignored. The block discards a packet whole when its opcode
or group is undefined, or when its header has ``rx_tail`` set. The credits of
a discarded packet come back on ``rx_credit`` within 4 ``noc_clk`` cycles of
each flit, and ``stat_discards`` shows the discard within 4 ``noc_clk`` and 4
``core_clk`` cycles of its header. A flit with
``rx_head`` = 0 that arrives outside a packet is discarded alone, without a
count. Traffic before and after a discarded packet is not affected.

Data flits
~~~~~~~~~~

A data flit holds four 64-bit items, item 0 in bits 63:0 and item 3 in bits
255:192. Every data flit holds four items, except that the last flit of an
update, union or intersect packet holds ``last_items`` + 1 items, in items 0
upwards.

.. list-table::
   :header-rows: 1

   * - opcode
     - items
     - effect
   * - update
     - 64-bit keys
     - each key is hashed with the group's seed, then filtered and inserted
   * - union
     - item 0 of the first data flit is the source sketch's theta; the rest are 63-bit hashes
     - the group's theta becomes the smaller of the two thetas, then each hash is filtered and inserted
   * - intersect
     - 63-bit hashes
     - each hash below the group's theta is looked up, and the matches are returned
   * - dump
     - ignored
     - each data flit requests one dump of the group
   * - config
     - item 0 is a command, item 1 its value
     - each data flit carries one command

A hash item has bit 63 clear. An item of a union or intersect packet with bit
63 set is at or above every theta, so it is dropped.

Config commands
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item 0, bits 1:0
     - command
     - effect
   * - 0
     - write seed
     - the group's seed becomes item 1; later update items use it
   * - 1
     - write enable
     - the group's enable becomes bit 0 of item 1
   * - 2
     - read status
     - the group's status reply is sent
   * - 3
     - clear
     - the group's theta becomes the maximum, its count 0 and its table empty

Bits 63:2 of item 0 are ignored.

After ``core_rst_n`` every group has seed 0, enable 1, theta 2^63 - 1 and an
empty table. A group whose enable is 0 drops the items of update and union
packets, and a union to it leaves its theta unchanged. Intersect, dump and
config work as usual.

Hash
----

An update key ``k`` of a group with seed ``s`` is hashed as below, with all
arithmetic modulo 2^64 and ``>>`` a logical shift.

.. code-block:: text

   x = k ^ s
   x = x ^ (x >> 33)
   x = x * 0xff51afd7ed558ccd
   x = x ^ (x >> 33)
   x = x * 0xc4ceb9fe1a85ec53
   x = x ^ (x >> 33)
   hash = x >> 1

The hash has 63 bits. Use these values to check a model.

.. list-table::
   :header-rows: 1

   * - key
     - seed
     - hash
   * - 0x0000000000000001
     - 0
     - 0x5a2b5e7e1a616596
   * - 0x0000000000000002
     - 0
     - 0x1d5f9510328341f3
   * - 0x0123456789abcdef
     - 0
     - 0x43e5fdff44811675
   * - 0xffffffffffffffff
     - 0
     - 0x325ab905a5c12f90
   * - 0x0000000000000001
     - 0x5eed5eed5eed5eed
     - 0x13456904c71d8a45

Sketch rules
------------

Each group keeps a theta, a retained count and a table of distinct hashes.

* A hash at or above theta is dropped. A hash below theta is admitted and adds
  one to the count.
* An admitted hash that is already retained, or that an earlier admitted item
  of the same group is still inserting, is a duplicate. It takes one off the
  count again, so the count settles at the number of distinct retained hashes.
* Lookups of an intersect never change the count or the table, and an update
  never ends as a duplicate of a lookup.
* When the count reaches 960, the group is rebuilt. The new theta is the
  513th-smallest retained hash below the current theta, so exactly 512 hashes
  stay below it. Hashes at or above the new theta are discarded. If fewer than
  513 hashes lie below the current theta, theta is kept and only the hashes
  below it stay.
* A union that lowers the theta of a group that retains hashes starts a
  rebuild that keeps the new theta and discards the hashes at or above it, so
  the count always equals the hashes that a dump would return.
* Theta never rises, except by the clear command.
* Items of the group that arrive during a rebuild wait in the slice, and are
  filtered against the new theta when it is in force.

Which hashes are retained at the start of a rebuild depends on timing: up to
``PROBES`` (8) items admitted before the count reaches 960 may still be in
flight, and they are filtered against the new theta afterwards. Every later
item of the group, and every item after a union theta that starts a rebuild,
waits in the slice from then on. Whatever the timing, the following holds at
every dump and status read, and a testbench can check it.

* Theta is 2^63 - 1, or the smaller of a union's theta and the values before,
  or one of the group's admitted hashes.
* The dumped hashes are exactly the distinct hashes admitted to the group since
  its last clear that lie below the dumped theta.
* The count in a status reply equals the number of those hashes.
* The count never exceeds 960. A rebuild that starts with at least 513 hashes
  below theta leaves exactly 512 below the new theta.

While no rebuild has happened, the outcome is fully determined by the items:
theta is the smallest union theta or 2^63 - 1, and the table holds every
distinct admitted hash.

Egress link
-----------

The block sends a flit when it holds a credit, with ``tx_valid`` = 1, and each
flit spends one credit. The router returns a credit in each cycle where
``tx_credit`` is 1. The router gives the block at most 31 egress credits that
the block has not yet spent. After ``noc_rst_n`` the block holds no credit.
While ``noc_rst_n`` is low, ``tx_valid`` is 0 after the first edge at which it
is low.

At the first edge at which ``noc_rst_n`` is low, ``rx_credit`` and
``tx_valid`` can still be 1 from the cycle before. The router, reset at that
edge, ignores them, so that credit is lost and that flit, which the block
counts as sent, never arrives. An egress credit at that edge is lost too.

Replies
~~~~~~~

Every dump, intersect packet and status read gets one reply, except a packet
cut before its first data flit (see Ingress link). A reply is sent as
one or more packets of its kind and group, each a header flit and one to eight
data flits. The packets of one reply are sent in order, but packets of replies
from different slices can be interleaved. Replies from one slice are sent in
the order of their requests. Replies from different slices keep no order
between them, so a reply can come before the reply to an earlier request in
another slice. The block promises no arbitration order among the slices,
neither round robin nor a fixed priority, and you must not rely on one.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
     - meaning
   * - 1:0
     - ``kind``
     - 0 dump, 1 intersect, 2 status
   * - 12:8
     - ``group``
     - the group that answers
   * - 16
     - ``first``
     - the first packet of a reply
   * - 17
     - ``end``
     - the end packet of a reply

Other bits of lane 0 (bits 63:0) are 0. Lanes 1 to 3 of the header (bits
255:64) carry up to three items of the packet, which come before the items of
its data flits. Each data flit carries up to four items, item 0 in bits 63:0.
Every reply item has bit 63 clear. A lane that holds no item is all ones. Such
lanes can appear in any flit of a packet, and you skip them.

A reply ends with its end packet: a header with ``end`` = 1 whose lanes 1 to 3
are all ones, and one data flit whose item 0 is the number of items in the
reply, theta included, and whose other lanes are all ones. An end packet whose
item 0 is all ones is an aborted end (see Resets in traffic), and the reply is
incomplete.

.. list-table::
   :header-rows: 1

   * - kind
     - items
   * - dump
     - theta, then every retained hash below theta in any order
   * - intersect
     - theta in force when the reply starts, then each item of the request that is retained in the group and below the theta in force when the item is filtered, in any order
   * - status
     - theta, then {enable, count} with enable in bit 16, the count in bits 10:0 and every other bit 0, then seed bits 63:32, then seed bits 31:0

An intersect item that appears twice in the request and is retained appears
twice in the reply. A dump, status read or clear acts after every earlier item
of its slice has finished, including any rebuild, and no later record of that
slice starts until the dump has read its last slot.

Status outputs
--------------

``stat_rebuild[s]`` rises when slice ``s`` starts the first select pass of a
rebuild and falls when the group's new theta is in force, after the retained
hashes have moved to their new region. For a rebuild that a union starts, it
rises when the move starts. Its high time in ``core_clk`` cycles is the rebuild
time. ``stat_busy`` is 1 while the ingress FIFO, the dispatcher, a slice or the
collector holds anything. ``stat_discards`` counts in the ``noc_clk`` domain
and is passed to ``core_clk`` as a Gray code. It shows a discard within 4
``noc_clk`` and 4 ``core_clk`` cycles of the discarded packet's header.

Throughput
----------

Each slice filters one item a cycle. Group ``g`` lives in slice ``g / 3``.
The block reaches four items a cycle when consecutive update packets of 5 to 8
data flits go to groups in four different slices and most items drop at theta.
Each slice buffers eight records, one record for each data flit, and a record
whose slice has no free entry holds the ingress FIFO for all slices. Records
leave the ingress FIFO in the order of their flits, but once in their slices
the work of different slices overlaps, and only the order within a slice is
kept.

Resets in traffic
-----------------

``noc_rst_n`` alone resets the link framing and both credit counts. A packet
that it cuts on the ingress link is closed on the core side: its slice finishes
it as if the last flit had arrived, and sends any reply of it. On the egress
link the block drops the rest of every reply that had sent a packet before the
reset. It does this for each slice: the packets of a slice are dropped up to
that slice's next packet with ``first`` = 1. A reply whose first packet the
router did not take whole before the reset may be dropped or sent again whole.
A reply is therefore either received whole after the reset or not at all.

``core_rst_n`` alone resets the core side and every slice, which lose their
sketches. The link side keeps its framing. While the core side is in reset the
block returns no ingress credit and discards every packet that overlaps the
reset, also one whose data flits all come after the release. The crossing
between the clocks leaves a window at the release: a packet whose header
arrives less than two ``core_clk`` cycles before the last rising edge of
``core_clk`` at which ``core_rst_n`` is 0 may still be processed, and every
packet whose header arrives after that edge is processed. Once the core side is
out of reset it returns the credits of what it discarded. On the egress link,
replies still waiting in the block are lost. A packet that is open when the
core side enters reset is closed with one abort flit: a data flit with
``tx_tail`` = 1 whose four lanes each hold 2^63 (bit 63 set, bits 62:0 clear).
No data flit of a reply can carry it, since a data lane holds either an item
with bit 63 clear or all ones. Then every reply that has sent its first packet
but not its end packet gets an aborted end packet of its kind and group, so
that no reply is left open and a later reply of the same group is never joined
to it. The aborted ends of different slices can come in any order, but each
comes before any later packet of that slice.

Slice partition
---------------

The slice ``tse_slice`` is hardened and placed eight times as ``u_slice0`` to
``u_slice7``. It serves local groups 0 to 2, which are groups ``3*s`` to
``3*s+2`` of slice ``s``. Every functional input and output is registered
inside the slice next to its pin. The scan ports are not.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     - clock and registered reset from the engine
   * - ``ing_valid``
     - in
     - 1
     - a record for this slice
   * - ``ing_opcode``
     - in
     - 3
     - the packet's opcode, or 7 for an abort record that closes a cut packet
   * - ``ing_group``
     - in
     - 2
     - local group
   * - ``ing_first``, ``ing_last``
     - in
     - 1 each
     - the first and last record of the packet
   * - ``ing_count``
     - in
     - 2
     - items in the record, less one
   * - ``ing_data``
     - in
     - 256
     - the data flit
   * - ``ing_credit``
     - out
     - 1
     - one record entry freed
   * - ``egr_valid``
     - out
     - 1
     - an item, or an end marker, for the collector
   * - ``egr_item``
     - out
     - 64
     - the item
   * - ``egr_group``
     - out
     - 2
     - local group
   * - ``egr_kind``
     - out
     - 2
     - reply kind
   * - ``egr_first``
     - out
     - 1
     - the first item of a reply
   * - ``egr_end``
     - out
     - 1
     - the end marker of a reply; ``egr_item`` holds the reply's item count
   * - ``egr_credit``
     - in
     - 1
     - one collector entry freed
   * - ``sts_ready``, ``sts_busy``, ``sts_rebuild``
     - out
     - 1 each
     - table cleared, anything held, rebuild running
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 22
     - scan chains

An abort record carries no items and has ``ing_last`` = 1. The slice may send
an ``egr_`` item only while it holds a collector credit. It holds
``EGRESS_CREDITS`` (5) credits after reset, and the engine holds
``INGRESS_CREDITS`` (8) for each slice.
