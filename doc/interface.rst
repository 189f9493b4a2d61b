Kempten-EPF interface
=====================

The block epf takes replicated copies on four west lanes and hands each copy out on the east lane of
the same number, with its egress and untagged bitmaps. Lane 0 also carries configuration packets,
which write and read the block's tables and are answered on output lane 0. Transfers happen at a
rising edge of clk. This document gives what you need to check the block from its ports.


Revisions
---------

This document describes revision 1.2, in which a routed copy can leave on the port it came in on
(see `Routed copies`_). Revision 1.1 added the block mask, which blocks chosen egress ports on every
lane and is written and read with opcodes 6 and 7. Each layout carries one revision.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Layout
     - Revision
     - Opcodes 6 and 7
     - Bit 62 of a lookup
   * - r10, the base layout
     - release 1.0
     - reserved
     - metadata
   * - e01, the drop ECO on r10
     - release 1.0
     - reserved
     - metadata
   * - e02, the functional ECO on e01
     - 1.1
     - block write and block read
     - metadata
   * - e03, spare cells added to e02
     - 1.1
     - block write and block read
     - metadata
   * - m01, the metal-only ECO on e03, for pipes at 1.125 GHz
     - 1.2
     - block write and block read
     - routed flag
   * - g03, the speed grade for pipes at 1.25 GHz
     - 1.1
     - block write and block read
     - metadata

A block of revision 1.1 that has been reset and never written with opcode 6 behaves exactly as
release 1.0, except for the answers to opcodes 6 and 7. A block of revision 1.2 behaves as revision
1.1 for every copy whose bit 62 is clear.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 13 7 7 16 22 35

   * - Port
     - Width
     - Dir.
     - Edge
     - Timing
     - Use
   * - in_valid
     - 4
     - in
     - west
     - 355 ps input delay
     - bit i: lane i offers a descriptor
   * - in_desc
     - 256
     - in
     - west
     - 355 ps input delay
     - lane i in bits 64i+63:64i
   * - in_ready
     - 4
     - out
     - west
     - 445 ps output delay
     - bit i: lane i accepts, driven by a flip-flop
   * - out_valid
     - 4
     - out
     - east
     - 445 ps output delay
     - bit i: lane i presents a word
   * - out_data
     - 512
     - out
     - east
     - 445 ps output delay
     - lane i in bits 128i+127:128i
   * - out_ready
     - 4
     - in
     - east
     - 355 ps input delay
     - bit i: the next stage takes lane i's word, feeds only the output stage's flip-flop enables
   * - clk
     - 1
     - in
     - west, within 5 µm of the southwest corner
     - 889 ps period
     - core clock
   * - scan_clk
     - 1
     - in
     - west, beside clk
     - 10 ns period, asynchronous to clk
     - scan clock
   * - test_mode
     - 1
     - in
     - south
     - static
     - 0 in function, 1 in scan
   * - scan_en
     - 1
     - in
     - south
     - static in each mode
     - 1 to shift
   * - scan_in
     - 16
     - in
     - south
     - scan_clk
     - chain inputs
   * - scan_out
     - 16
     - out
     - south
     - scan_clk
     - chain outputs, driven low in the RTL. In the layout each chain ends in an AND gate with
       test_mode, so scan_out is 0 while test_mode is 0.
   * - rst_n
     - 1
     - in
     - south
     - asynchronous
     - reset, active low

Lanes 0 to 3 sit from south to north on both lane edges. Lane port delays count from the mean clock
arrival at the block's port registers. Each lane port is timed with a BUFx2_ASAP7_75t_L driver and a
4 fF load, and hold is checked with zero minimum delay. In function, test_mode and scan_en are 0.


Lanes
-----

Handshake
~~~~~~~~~

A transfer takes place on a lane at each rising edge of clk at which its valid and ready bits are both
high. in_ready does not depend on in_valid in the same cycle, and the sender may raise or drop
in_valid at any edge. It may also change in_desc while in_ready is low, and a transfer takes the
descriptor present at its edge. Once out_valid[i] is high, out_valid[i] and lane i's out_data hold
until the transfer. The only exception is reset, which can clear out_valid without a transfer.
out_valid does not wait for out_ready. While out_valid[i] is low, lane i's out_data carries no
meaning. It keeps the last word transferred, except from a reset until the lane's next transfer.

A lane holds a copy from the edge that accepts it until the edge that transfers it on the output
lane, and a configuration packet until its answer is transferred. Outside reset, in_ready[i] is high
whenever lane i holds three copies or fewer and, on lane 0, no configuration packet. Beyond that,
in_ready[i] falls while lane i could not take two more copies into its replay queue or its reorder
buffer, on lane 0 while a configuration packet waits or works, and in reset. How long it stays low
depends on the traffic, and a sender must not rely on a cycle count.

Order, rate and latency
~~~~~~~~~~~~~~~~~~~~~~~

Each output lane carries its copies in the order in which its input lane accepted them. The order
between lanes is free.

With out_ready high and no configuration packets, the block guarantees these rates and latency:

- a lane that carries traffic alone accepts a copy every cycle,
- with all four lanes full and VLAN IDs uniform over the banks, the block carries at least 3.5 copies
  a cycle,
- a copy accepted at a rising edge, without contention, is transferred on its output lane at the
  seventh rising edge after it (the limit is eight).

Lookup descriptor
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 11:0
     - VLAN ID
   * - 16:12
     - source port
   * - 20:17
     - isolation group (16 groups)
   * - 28:21
     - split-horizon group (256 groups)
   * - 61:29
     - metadata bits 32:0, carried unchanged
   * - 62
     - metadata bit 33, carried unchanged. From revision 1.2 on it is the routed flag, set on a
       routed copy and clear on a bridged one.
   * - 63
     - configuration flag, decoded on lane 0 only

Output word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:0
     - the descriptor as accepted
   * - 95:64
     - egress bitmap, bit p for port p
   * - 127:96
     - untagged bitmap, bit p for port p

For a copy with VLAN ID v, the bitmaps are

::

   egress   = membership[v] & forwarding[v] & split_horizon[sh_group]
              & isolation[iso_group] & ~(routed ? 0 : 1 << source_port) & ~block
   untagged = untagged[v] & egress

Bit p of forwarding[v] is set when port p's spanning-tree state in entry v is 3 (forwarding). A set
bit in a split-horizon or isolation entry permits that port, and a set bit in the block mask blocks
it. routed is bit 62 of the descriptor. On the layouts of release 1.0 and revision 1.1 it counts as
0 (see `Routed copies before revision 1.2`_).

Routed copies
~~~~~~~~~~~~~

The chip's multicast routing hands the block routed copies as well as bridged ones. A routed copy
leaves in another VLAN than the one it arrived in, so it can go back out of the port it came in on,
and source suppression must not drop it. The replication engine marks a routed copy by setting bit
62 of its descriptor. A block of revision 1.2 then keeps the source port in the copy's egress
bitmap, provided the other terms permit it. Split horizon, isolation, the block mask and the
untagged bitmap apply to routed copies exactly as to bridged ones. Bit 62 is carried into the
output word unchanged, and routed copies take the same rates, latency and port timing.

From revision 1.2 on, the replication engine must clear bit 62 on every bridged copy. A bridged
copy with bit 62 set would be sent back out of its source port.


Tables
------

The block's configuration registers are four tables, which you reach only through configuration
packets.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 16 21 21

   * - Table
     - Index
     - Entries
     - Width
     - After power-up
     - After reset
   * - VLAN
     - VLAN ID
     - 4,096
     - 128 bits
     - undefined
     - kept
   * - Split horizon
     - group
     - 256
     - 32 bits
     - undefined
     - kept
   * - Isolation
     - group
     - 16
     - 32 bits
     - undefined until the first reset
     - all ones
   * - Block mask
     - none
     - 1
     - 32 bits
     - undefined until the first reset
     - zero

Bit p of the block mask blocks egress port p for every copy on every lane.

VLAN entry
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field code
     - Content
   * - 31:0
     - 0
     - membership, bit p for port p
   * - 63:32
     - 1
     - untagged, bit 32+p for port p
   * - 95:64
     - 2
     - spanning-tree states of ports 0 to 15, port p in bits 65+2p:64+2p
   * - 127:96
     - 3
     - spanning-tree states of ports 16 to 31, port p in bits 65+2p:64+2p

A spanning-tree state is 0 (disabled), 1 (blocking), 2 (learning) or 3 (forwarding). Entry v lives in
bank v[2:0], row v[10:3], and in bits 127:0 of the row when v[11] is 0 or bits 255:128 when it is 1.
Two VLAN IDs therefore share a bank when their bits 2:0 are equal, and entries v and v + 2,048 (v
below 2,048) share a row.


Configuration packets
---------------------

Format
~~~~~~

A descriptor on lane 0 with bit 63 set is a configuration packet.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63
     - 1
   * - 62:60
     - opcode
   * - 59:58
     - VLAN field code (opcodes 0 and 1), as in the VLAN entry table
   * - 57:56
     - ignored
   * - 55:44
     - index: VLAN ID in 55:44, split-horizon group in 51:44, isolation group in 47:44, with unused
       upper index bits ignored, and ignored as a whole by opcodes 6 and 7
   * - 43:32
     - ignored
   * - 31:0
     - write data (opcodes 0, 2, 4 and 6), ignored otherwise

Bit 62 of a configuration packet is the top bit of its opcode, not the routed flag, and its answer
is not filtered.

Opcodes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 48 22

   * - Code
     - Operation
     - Effect
     - Answer value
   * - 0
     - VLAN write
     - the selected field of the entry takes the write data. The row is read, merged and written
       back, so the entry's other fields and the other entry of the row keep their values.
     - the data written
   * - 1
     - VLAN read
     - none
     - the selected field
   * - 2
     - split-horizon write
     - the group's entry takes the write data in all four lane copies
     - the data written
   * - 3
     - split-horizon read
     - none
     - the group's entry, read from lane 0's copy
   * - 4
     - isolation write
     - the group's mask takes the write data
     - the data written
   * - 5
     - isolation read
     - none
     - the group's mask
   * - 6
     - block write
     - the block mask takes the write data
     - the data written
   * - 7
     - block read
     - none
     - the block mask

In release 1.0 opcodes 6 and 7 are reserved (see `Opcodes 6 and 7 in release 1.0`_).

Answers
~~~~~~~

Every packet is answered once on output lane 0, in its place in lane 0's order, and produces no
lookup result. The answer word holds the packet as accepted in bits 63:0, the answer value in bits
95:64 and zero in bits 127:96. Bit 63 of an answer is therefore 1. The block mask does not apply to
answers.

Packets are handled one at a time. After lane 0 accepts a packet, in_ready[0] stays low until every
older lane-0 copy has completed its lookup and the packet's work allows the next copy in. A packet
sees the effect of all packets before it, so a read that follows a write returns the written value.

On an idle block, with a packet accepted on lane 0 at edge A, the next lane-0 copy can be accepted and
the answer is transferred at these edges. When a lane-0 lookup was accepted at the edge before the
packet, both come two edges later. Older lane-0 copies still waiting in the replay queue delay them
further. An answer that waits for out_ready, or a VLAN-write answer held for lanes 1 to 3, comes
later too.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Packet
     - in_ready[0] high again for edge
     - Answer transferred at edge
   * - VLAN write or read (opcodes 0 and 1)
     - A + 6
     - A + 10
   * - opcodes 2 to 7
     - A + 3
     - A + 7


Ordering and conflicts
----------------------

This section gives the outcome wherever requests can meet on one address or resource. Where it says
the order is free, either outcome is correct, and the testbench must accept both.

Lookups on one bank
~~~~~~~~~~~~~~~~~~~

Copies whose VLAN IDs share bits 2:0 meet on one bank, which serves one of them a cycle. The others
wait in their lanes' replay queues and are served in later cycles. Only the timing changes. Each
copy's result and each lane's order are as without the conflict, and copies of one VLAN on different
lanes get the same entry unless a VLAN write comes between them.

Lookups against a VLAN write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A VLAN write takes its bank for two SRAM cycles (the read and the write of the row) ahead of all
lookups. The bank can serve a lookup in the cycle between them, and that lookup reads the old row.
Lookups of other entries of that bank are delayed by the write and are otherwise unaffected. The
entry that shares the row is written back with the value just read, so lookups of it see that value
either way. A VLAN read takes its bank for the read alone.

On lane 0, a lookup of the written entry accepted before the packet reads the old entry and one
accepted after it reads the new entry.

On lanes 1 to 3, each lookup of the written entry reads the whole old or the whole new entry, fixed by
the cycle in which its bank serves it. A copy accepted at or after the edge at which the packet's
answer is transferred reads the new entry, and a copy transferred on its output lane before lane 0
accepted the packet read the old entry. For a copy that was in flight while the packet was, the order
is free, and it is free for each copy separately. Within one lane, a younger copy can read the old
entry after an older one read the new, because a new copy can be served ahead of an older copy that
waits in its lane's replay queue.

The answer to a VLAN write
~~~~~~~~~~~~~~~~~~~~~~~~~~

The answer to a VLAN write leaves output lane 0 only after lanes 1 to 3 have retired every copy that
their reorder buffers held when the row write was done. All copies of those lanes that read the old
entry are among them. A retired copy has left its reorder buffer for the lane's output stage, where it
can still wait for out_ready. The answer then keeps its place in lane 0's order, so younger lane-0
copies wait behind it.

Split-horizon, isolation and block writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A split-horizon, isolation or block write takes effect in the cycle in which the packet retires at
lane 0. On lane 0, copies accepted before the packet use the old value and copies accepted after it
use the new value.

On lanes 1 to 3, a copy uses the value in force when it retires, and these lanes retire nothing in
the packet's retire cycle. A copy accepted at or after the edge at which the packet's answer is
transferred uses the new value. A copy transferred on its output lane before lane 0 accepted the
packet used the old value. For the copies between, the order is free.

Together with the held VLAN-write answer, this gives the rule that verification checks across tables.
Take a VLAN write W on lane 0 and a copy on lane 1, 2 or 3 that read its VLAN entry before W's row
write, or was accepted at or before the edge at which lane 0 accepted W. That copy does not use a
split-horizon, isolation or block value written by a packet that lane 0 accepted after W. The rule
holds whether or not software waits for W's answer before it sends the later packet, because that
packet retires behind W's held answer. A block write behind W therefore takes effect only after
W's answer is released.

Time for a block write to take effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block write takes effect only after lane 0 has accepted it and retired every older lane-0 copy,
so its time is given with out_ready[0] high.

With out_ready high on every lane and lane 0 idle before the block write, the first masked copy
leaves lanes 1 to 3 eight edges after the edge that accepts the block write, and lane 0 ten edges
after it, when that lane-0 copy meets no bank conflict. The packet retires at A + 5 and its answer
leaves at A + 7, so a lane-0 copy accepted right behind the packet is the first that lane can mask.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lane
     - Edges from acceptance to the first masked copy
     - Bound the bench checks
   * - 0
     - 10
     - A + 10
   * - 1, 2, 3
     - 8
     - A + 8

While out_ready[0] is held low, lane 0 retires a block write if it holds at most one older copy or
packet. Otherwise the write waits until out_ready[0] rises, and lanes 1 to 3 go on sending copies to
the blocked ports until it retires.
``doc/integration.rst`` gives what the egress queue manager must do meanwhile.

The configuration flag on lanes 1 to 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On lanes 1 to 3, bit 63 is metadata. A copy with bit 63 set is looked up like any other, and its
output word carries bit 63 set with its bitmaps. It is not answered and changes no table. Bit 62
keeps its meaning there, so from revision 1.2 on a descriptor with bits 63 and 62 set on lane 1, 2
or 3 is a routed lookup.

Opcodes 6 and 7 in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the layouts of release 1.0 (r10 and e01), opcodes 6 and 7 are reserved. They change nothing and
are answered with value 0. They are handled one at a time and hold lane 0 like any other packet.

Routed copies before revision 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layouts of release 1.0 and revision 1.1 (r10, e01, e02, e03 and g03) carry bit 62 as metadata
and otherwise ignore it. They remove the source port from a routed copy as from any other, so a
routed copy never goes back out of the port it came in on. A chip that sends routed copies to a g03
part therefore loses the hairpin copies.

out_ready held low
~~~~~~~~~~~~~~~~~~

While out_ready[i] is low, lane i's output stage holds its words. Its reorder buffer then fills and
in_ready[i] falls. The other lanes go on, with two exceptions.

- A VLAN-write answer waits for lanes 1 to 3 to retire the copies described above. If out_ready of
  one of these lanes stays low while that lane still holds such copies, the answer waits, lane 0's
  younger copies wait behind it, and in_ready[0] falls once lane 0 runs out of room. Lane 0 moves
  again when that lane's out_ready rises. The next stage must not make out_ready[3:1] wait for words
  on lane 0, or the lanes can deadlock.
- out_ready[0] low holds answers like any other word of lane 0, and can keep a block write from
  taking effect (see `Time for a block write to take effect`_).


Reset
-----

The block has one functional clock domain, and rst_n resets all of it. rst_n is asynchronous at the
pin and is synchronized to the selected clock (clk, or scan_clk in test mode), so that clock must
run while rst_n is low. Hold rst_n low for at least two of its periods, so that the synchronizer
samples it. Change test_mode only while rst_n is low, from edge 4 after its fall, and keep rst_n low
for at least two periods of the newly selected clock after the change.

A reset drops all copies and configuration packets in flight, from the input registers through the
replay queues, banks and reorder buffers to the output stages. It clears the reorder buffers' done
flags, sets the isolation masks to all ones and clears the block mask. It keeps the contents of the
VLAN and split-horizon tables.

A reset takes effect a few edges after rst_n falls, so transfers go on until then. Count the rising
edges of clk from a change of rst_n, the first edge after the change being edge 1. rst_n is
asynchronous, so a change close to an edge can be taken one edge later, and the count then starts
one edge later too.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edges
     - At the ports
   * - 1 to 3 after rst_n falls
     - Both sides still transfer. Copies accepted at these edges are dropped, as are all copies in
       flight.
   * - 4 after rst_n falls, until 4 after it rises
     - in_ready and out_valid are 0, so no port transfers. A word that was presented on out_valid is
       withdrawn without a transfer.
   * - 5 after rst_n rises
     - in_ready is high at this edge for the first time, and a copy offered there is accepted and
       handled normally.

If rst_n falls again before edge 5 after its rise, copies accepted up to edge 3 after the new fall
are dropped, and the table counts from the new fall. out_valid stays low until the first new copy
reaches its output stage.

A reset in mid-traffic therefore loses the copies in flight, the isolation masks and the block mask,
and keeps the VLAN and split-horizon tables. A configuration packet that is cut by a reset is not
answered. A VLAN write leaves its entry wholly old or wholly new, and a split-horizon write changes
all four copies or none. Entries whose writes were answered keep their values.


Power-up
--------

The VLAN and split-horizon tables are undefined after power-up and are not cleared by reset.
Software must write each entry before lookups use it. A lookup of an entry that was never written
gives undefined bitmaps, while its handshake and order are unaffected. A VLAN write merges into
whatever the row held, so write all four fields of each VLAN entry in use.
