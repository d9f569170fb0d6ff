=====================
lsu load-store unit
=====================

lsu is a load-store unit with several request lanes in front of four SRAM
banks. In each cycle it can take one group of requests, at most one per lane,
each a load or a store of one to eight bytes. Every lane forms its address
from a base, a scaled index and an offset. Loads read their bank through a
crossbar that grants each bank to one requester per cycle, and a lane that
loses keeps its request and asks again. Stores go into a store buffer and are
drained to the banks in order whenever their bank is free. A load takes each
of its bytes from the youngest older store in the buffer that wrote that byte,
and from the SRAM otherwise. The word is then aligned, extended and returned
on the lane's response port.

The block is the second test block of sdp, on IHP SG13G2. Its lanes are
bit-sliced datapaths between the ports and the SRAM pins, and it is written
as plain RTL with no regard to any tool. The RTL is in ``rtl/lsu`` (file list
``rtl/lsu/lsu.f``, top module ``lsu``). The banks are
``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros of the kit, 256 words of 64 bits
with a bit write mask, 8 KiB in all. The block has one clock ``clk``, one
reset ``rst_n`` and one mode.

Parameters
==========

.. list-table::
   :header-rows: 1

   * - parameter
     - first netlist
     - drop netlist
     - reduced
     - meaning
   * - ``LANES``
     - 4
     - 4
     - 2
     - request lanes
   * - ``LANE_BITS``
     - 32
     - 64
     - 16
     - lane data width, for store data in and load data out
   * - ``ENTRIES``
     - 16
     - 16
     - 2
     - store buffer entries
   * - ``FWD_STAGE``
     - 1
     - 2
     - 1 and 2
     - register that holds the store buffer lookup. 1 is the bank access
       stage, 2 the SRAM read stage one cycle later
   * - ``BANKS``
     - 4
     - 4
     - 4
     - SRAM banks, fixed

The first netlist is the full configuration. The drop netlist widens a lane to
a whole bank word and moves the lookup register one stage later (see `Netlist
drop`_). The testbench runs the reduced set in CI at both values of
``FWD_STAGE``, still with four banks. ``LANE_BITS`` must be 8, 16, 32 or 64
and ``LANES`` 1 to 8. ``ENTRIES`` must be a power of two and at least
``LANES``, because a group whose lanes are all stores waits until that many
entries are free. The RTL stops elaboration on any other value.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously (see `Reset`_)
   * - ``req_ready``
     - out
     - 1
     - the block takes a group at the rising edge. One ready serves all
       lanes, and it is low while the internal reset is asserted
   * - ``req_valid``
     - in
     - ``LANES``
     - the lane has a request in the group
   * - ``req_store``
     - in
     - ``LANES``
     - 1 for a store, 0 for a load
   * - ``req_size``
     - in
     - 2·``LANES``
     - 0 one byte, 1 two bytes, 2 four bytes, 3 eight bytes. A size wider than
       the lane is taken as the lane width
   * - ``req_signed``
     - in
     - ``LANES``
     - a load is sign-extended to ``LANE_BITS``, otherwise zero-extended
   * - ``req_base``
     - in
     - 32·``LANES``
     - base address
   * - ``req_index``
     - in
     - 32·``LANES``
     - index
   * - ``req_scale``
     - in
     - 2·``LANES``
     - left shift of the index, 0 to 3
   * - ``req_offset``
     - in
     - 12·``LANES``
     - signed offset in two's complement
   * - ``req_wdata``
     - in
     - ``LANE_BITS``·``LANES``
     - store data in the low bytes of the lane
   * - ``resp_valid``
     - out
     - ``LANES``
     - one-cycle pulse with the data of a load. A store has no response
   * - ``resp_data``
     - out
     - ``LANE_BITS``·``LANES``
     - load data, extended to ``LANE_BITS``

Every port other than ``clk`` and ``rst_n`` is a packed vector with lane i in
bits i·W + W − 1 down to i·W, where W is the field's width in one lane. The
outputs change only after a rising edge of ``clk``, except that
``req_ready`` and ``resp_valid`` fall at once when ``rst_n`` is asserted.

SRAM banks
==========

Each bank is one ``RM_IHPSG13_1P_256x64_c2_bm_bist``, driven directly by the
bank's own bank access register. Its BIST port is unused.

.. list-table::
   :header-rows: 1

   * - macro pin
     - connection
   * - ``A_CLK``
     - ``clk``
   * - ``A_MEN``, ``A_WEN``, ``A_REN``
     - men, wen and ren of the bank access register
   * - ``A_ADDR[7:0]``
     - row of the bank access register
   * - ``A_DIN[63:0]``
     - din of the bank access register
   * - ``A_BM[63:0]``
     - bit mask of the bank access register, 1 writes the bit
   * - ``A_DOUT[63:0]``
     - return crossbar to the lanes' read data registers
   * - ``A_DLY``
     - tied to 1
   * - ``A_BIST_EN`` and every other ``A_BIST_*`` input
     - tied to 0

A read sets men and ren, and its word is on ``A_DOUT`` in the cycle after the
edge that samples it. A write sets men and wen, with the entry's data and its
byte mask expanded to bits. An idle bank has men low. The block never sets wen
and ren together, so the macro's write-through is not used. Simulation uses a
behavioral model of the macro written for the testbench, with the kit's
ports.

Every signal pin of the macro lies on its bottom edge. The data and mask bits
of one index sit together, 11.24 um from the next index, and the address and
control pins sit in a gap in the middle of the edge. The macro's timing
figures that bound the design are given under `Clock`_.

Addresses
=========

A lane's address is base + (index << scale) + offset, with the offset
sign-extended to 32 bits, in 32-bit arithmetic that wraps. Only bits 12:0 are
used, so the block decodes 8 KiB and higher addresses alias. Banks are
interleaved by 64-bit word.

.. list-table::
   :header-rows: 1

   * - address bits
     - field
     - use
   * - 2:0
     - byte
     - byte within the 64-bit word
   * - 4:3
     - bank
     - selects the bank
   * - 12:5
     - row
     - ``A_ADDR`` of the bank
   * - 12:3
     - word address
     - key of the store buffer compare
   * - 31:13
     -
     - not used

The size of an access in bytes is 2 to the power ``req_size``, limited to
``LANE_BITS``/8. An access is aligned down to its size, so its byte offset is
address bits 2:0 with the low log2(size) bits cleared, and it never crosses a
64-bit word. A misaligned address is not an error. For example, base 0x1000,
index 3, scale 3 and offset −8 give address 0x1010, which is bank 2, row 0x80,
byte 0 and word address 0x202.

Program order
=============

A group is the set of lanes whose ``req_valid`` is high at a rising edge of
``clk`` at which ``req_ready`` is high. Groups are in program order, and
inside a group lane 0 is the oldest. A group moves from the request register
to the address register only when the address register is empty or its group
leaves in the same cycle. Groups thus pass both registers one at a time and in
order. ``req_ready`` is high when the internal reset is released and the
request register is empty or its group moves on in this cycle.

A lane has at most one request per group, and its responses come in program
order. The lanes of one group may respond in different cycles. ``req_ready``
high with no ``req_valid`` takes no group. ``resp_data`` may change in cycles
without ``resp_valid``, since the data registers behind it run free and only
their valid bits are reset.

Pipeline
========

.. list-table::
   :header-rows: 1

   * - register
     - one per
     - holds
     - bits, first
     - bits, drop
   * - reset synchronizer
     - block
     - two flops
     - 2
     - 2
   * - request
     - lane
     - valid, store, size, signed, bits 12:0 of base and index, scale,
       offset, store data. One group valid bit for the block
     - 309
     - 437
   * - address
     - lane
     - valid, store, size, signed, word address, byte offset, store data and
       byte mask placed at the byte offset in a 64-bit word, granted, and the
       older mask of ``ENTRIES`` bits. Two bits of group state for the block
     - 430
     - 430
   * - store buffer
     - entry
     - valid, word address, 64 bits of data, byte mask. Head, tail and count
       for the block
     - 1,341
     - 1,341
   * - ``rot``
     - block
     - arbitration counter, 0 to ``LANES``
     - 3
     - 3
   * - bank access
     - bank
     - men, wen, ren, row, din and the 64-bit bit mask, which drive the
       SRAM's pins
     - 556
     - 556
   * - bank access lane info
     - lane
     - valid, bank, byte offset, size, signed. With ``FWD_STAGE`` = 1 the
       lookup result (forward mask and 64 bits of forward data), with
       ``FWD_STAGE`` = 2 the row and older mask that the lookup needs
     - 324
     - 132
   * - read stage lane info
     - lane
     - the same lane fields one cycle later, during the SRAM's own cycle, and
       the lookup result
     - 324
     - 324
   * - read data
     - lane
     - the 64-bit word of the lane's bank through the return crossbar, the
       lookup result, valid, byte offset, size, signed
     - 572
     - 572
   * - response
     - lane
     - ``resp_valid``, ``resp_data``
     - 132
     - 260

The request register keeps only bits 12:0 of base and index, since the upper
bits never reach the address. The registers hold 3,993 bits in the first
netlist and 4,057 in the drop.

A load granted its bank in cycle t is read by the SRAM at the edge that ends
t + 1. Its word is on ``A_DOUT`` in t + 2 and is captured by the read data
register at the end of t + 2. It is merged with the lookup result and aligned
in t + 3, and ``resp_valid`` is high in t + 4. A load that wins its bank at
its first request is granted two cycles after the cycle in which its group
was taken, so the shortest load latency is six cycles, or seven in a group
with a store.

The table follows one group taken in cycle 0, with a word store from lane 0
and a word load from lane 1, both at address 0x40 (bank 0, row 2). The store
buffer is empty and ``rot`` is 1 in cycle 3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 20 24 16

   * - cycle
     - request and address registers
     - bank 0 access register
     - lane 1 load
     - store buffer
   * - 0
     - the group is on the ports with ``req_ready`` high
     -
     -
     - empty
   * - 1
     - the request register holds the group, address generation
     -
     -
     - empty
   * - 2
     - the address register holds the group. Lane 0's store is allocated at
       the end of the cycle
     -
     - waits, and latches older mask {0} with the allocation
     - entry 0 written at the end
   * - 3
     - lane 1 and the drain of entry 0 both request bank 0, and lane 1 is
       granted. The group leaves at the end of the cycle
     -
     - with ``FWD_STAGE`` = 1 the lookup takes bytes 0 to 3 from entry 0
     - entry 0 at the head
   * - 4
     - the drain of entry 0 is granted (``rot`` = 2)
     - read of row 2, sampled at the end of the cycle
     - with ``FWD_STAGE`` = 2 the lookup takes bytes 0 to 3 from entry 0
     - entry 0 freed at the end
   * - 5
     -
     - write of row 2, sampled at the end of the cycle
     - ``A_DOUT`` holds the old word, captured by the read data register
     - empty
   * - 6
     -
     -
     - merge and alignment, captured by the response register
     -
   * - 7
     -
     -
     - ``resp_valid[1]`` high with the stored word
     -

Bank arbitration
================

Each bank is granted to one requester per cycle. The requesters of a bank are
the loads in the address register that address it and are not yet granted,
and the store buffer's head entry when its word lies in that bank (the
drain). Lanes are requesters 0 to ``LANES`` − 1 and the drain is requester
``LANES``. The counter ``rot`` counts from 0 to ``LANES`` and wraps. It
advances in every cycle, idle ones included, and the reset sets it to 0. In a
cycle, requester (``rot`` + k) mod (``LANES`` + 1) has priority k, and
priority 0 is the highest.

A granted load writes its bank's bank access register with a read of its row,
and its own lane's bank access lane info. A granted drain writes the bank
access register with a write of the entry's row, data and mask, and the head
entry is freed at the end of the cycle. A load that loses stays in its lane of
the address register and requests again in the next cycle. Every requester has
priority 0 once in every ``LANES`` + 1 cycles, so it is granted no later than
``LANES`` cycles after its first request.

Loads of a group without stores request their banks from the group's first
cycle in the address register. Loads of a group with stores request them from
the cycle after the stores are allocated. The group leaves the address
register once its stores are allocated and its loads granted, at the end of
the cycle in which the last of these happens.

Store buffer
============

The store buffer is a circular queue of ``ENTRIES`` entries, filled at the
tail and drained from the head, with a count of valid entries.

Fill
----

In a group's first cycle in the address register, the free entries are
counted from the registered state, so a drain in the same cycle does not make
room. If there are at least as many free entries as the group has stores,
every store of the group is written at the end of that cycle at tail,
tail + 1 and onward in lane order. Otherwise the whole group waits and tries
again in the next cycle. An entry holds the store's word address, its low
size bytes placed at its byte offset, and a byte mask with a 1 for each of
those bytes.

At the same time each load lane j of the group latches its older mask, which
holds every entry valid at that time and the entries just allocated to stores
of lanes below j. In a group without stores the older mask is latched in the
group's first cycle. The mask is ANDed with the valid bits wherever it is
used, so entries drop out of it as they drain. A store in a lane above the
load is younger and is not in its mask.

Drain
-----

The head entry requests its bank whenever it is valid and its young bit is
clear (see `Order rules`_). At most one entry
drains per cycle, always the head, so stores reach the SRAM in program order.
A load never waits for a drain.

Forwarding
----------

Every load looks up the store buffer once, in its grant cycle with
``FWD_STAGE`` = 1 and in the following cycle with ``FWD_STAGE`` = 2. For each
byte b of the 64-bit word, byte b of the youngest entry that is in the older
mask, valid, at the load's word address and has bit b of its mask set
supplies byte b, and bit b of the forward mask is set if there is such an
entry. Age is the distance from the head. The load still reads its bank when
every byte is forwarded, and the read data is merged byte by byte, from the
lookup where the forward mask is set and from the SRAM elsewhere.

For example, byte stores to 0x20 (entry 0, data 0xA5, mask 0x01) and to 0x21
(entry 1, data 0x5A, mask 0x02) wait in the buffer while bank 0 is busy, and
the SRAM word holds 0x11 in byte 0 and 0x22 in byte 1. An unsigned half-word
load from 0x20 matches both entries. Byte 0 comes from entry 0, the only
entry that covers it, and byte 1 from entry 1, so the load returns 0x5AA5.
Taking the whole word from the youngest matching entry would return the stale
byte 0 (0x5A11).

The lookup sees every store that the SRAM read misses. With ``FWD_STAGE`` = 1
the lookup is in the grant cycle t. An entry drained in t − 1 or earlier has
left the buffer, and its write is sampled by the SRAM at or before the edge
that ends t, ahead of the load's read at the end of t + 1. An entry drained in
t is for another bank, since its bank had one grant, and every later drain is
still in the buffer in t.

With ``FWD_STAGE`` = 2 the lookup is in t + 1. Entries drained in t are for
another bank, and entries drained in t + 1 are still in the buffer in t + 1
while their writes reach the SRAM after the read. No entry becomes valid in
t + 1 either. The load's own group allocated its stores before the load was
granted, and the next group enters the address register in t + 1 at the
earliest and allocates at the end of that cycle.

Load alignment
--------------

The merged word is rotated right by the byte offset, the low size bytes are
kept, and the result is sign- or zero-extended to ``LANE_BITS`` as
``req_signed`` asks. A load of the lane's full width has no extension.

Order rules
===========

The block must keep these rules between loads and stores.

- A load returns, in each byte that it reads, the byte of the youngest store
  older than it to that address, whether that store is in the address
  register, in the store buffer or in the SRAM. A byte that no such store
  wrote since the last reset comes from the SRAM.
- A store in a lower lane of the load's own group is older and forwards to
  it. The load's only stall for it is the cycle of allocation, and there is no
  bypass in the same cycle.
- Stores are written to the SRAM in program order, one per cycle at most.
- Loads of one group may be granted in any order and in different cycles.
  Each lane's responses come in program order, four cycles after each grant.
- A load never waits for a drain, and every requester of a bank is granted
  within the bound given in `Bank arbitration`_.

The drain of a store waits until the store's own group has left the address
register. Without that rule a lane 0 load and a lane 1 store to the same word
in one group break the first rule: the store is allocated in the group's first
cycle, its entry can be the head and win the bank in the next cycle, when the
load first requests it, and the SRAM is then written before the older load
reads it. The load rightly ignores the younger entry and returns the younger
data. Each entry therefore has a young bit, set at allocation and cleared for
every entry in the cycle in which the group in the address register leaves,
and the head drains only when its young bit is clear. A group of stores only
leaves in its allocation cycle and holds none of its entries back. Loads never
wait for drains, so the rule cannot deadlock, and a store drains one cycle
after its group leaves at the earliest.

Order models
============

Two Murphi models check the order rules on the store buffer, the bank
arbitration and forwarding. ``lsu_msg.m`` describes the lanes, the store
buffer, the arbiter and the banks as agents that exchange messages.
``lsu_pipe.m`` steps the pipeline one clock cycle per rule, with every
register and table of `Pipeline`_ and `Store buffer`_. Both are in ``model/``
and are checked with rumur. ``make model`` generates the verifiers, compiles
them with ``cc -O2 -mcx16``, runs the default models and the fault variants
below, and fails when a default model gives a counterexample, when a fault
variant passes or fails on another check, or when a run exceeds 300 s. The
models are not part of CI.

Model size
----------

The models are built at the smallest size at which requests collide.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - item
     - model
     - block
   * - lanes
     - 2
     - ``LANES``
   * - store buffer entries
     - 2
     - ``ENTRIES``
   * - words
     - 2, one in each of banks 0 and 1
     - 1024 in 4 banks
   * - bytes per word
     - 2
     - 8
   * - access sizes
     - byte at offset 0 or 1, half word at offset 0
     - byte to double word
   * - values per byte
     - 2
     - 256
   * - requests per run
     - 3 (``lsu_msg.m``), 4 (``lsu_pipe.m``)
     - unbounded

A two-byte word is enough for a byte mask with a partial overlap, which is
the case of the forwarding example in `Forwarding`_. Model word 0 stands for
address 0x000 in bank 0 and word 1 for 0x008 in bank 1, and model bytes 0 and
1 for byte offsets 0 and 1. Every store writes the complement of the
program-order value of each byte that it covers, so that each store changes
what a load must return. The request budget keeps the state space finite and
within the time limit. Four requests are enough to make a group of stores
wait for room and to keep a drain waiting behind a stream of loads.

Checks
------

Each load byte is compared, when the load's response is formed, with a
reference copy of memory that is updated in program order as requests enter
the block (lane 0 first within a group). A load takes its expected bytes from
the reference copy at that point. When no store is in flight, the SRAM must
equal the reference copy, which catches stores written out of order. When an
entry is written to its bank, no older valid entry may hold the same word.

Progress is checked in two ways. ``lsu_pipe.m`` counts the cycles that each
ungranted load in the address register and the drain have requested in vain,
and an invariant holds each count at ``LANES`` or less. A group that waits
for room must be allocated within ``ENTRIES`` × (``LANES`` + 1) cycles.
``lsu_msg.m`` has no rotation and lets the arbiter grant any requester, so it
checks rumur liveness properties instead: from every reachable state, a state
is reachable in which a given lane has left the address stage, in which its
load has responded, and in which the store buffer is empty. Its rumur
deadlock check is off, because a run ends in an idle state once its requests
are used up.

In ``lsu_msg.m`` a message that reaches an agent in a state that does not
expect it is an error.

Message model
-------------

The messages are request, grant, allocate, allocated, drain write, read, read
data and response. A group enters the lanes when the previous group has left
the address stage and sends one allocate message with its stores. The store
buffer takes it only when it has room for every store, and answers each lane
with an allocated message that carries a load's older mask. A load then sends
a request with its word and older mask to the arbiter. The store buffer sends
a request for its head entry. The arbiter grants a request when the bank's
access register is empty, loads that register with the read or drain write
and, for a load, performs the lookup and returns it in the grant. The bank
serves its access register in grant order, so a write granted before a read
is in the SRAM before the read.

The message model leaves out the rotation, since any requester may win, and
takes the lookup in the grant step, which is the timing of ``FWD_STAGE`` = 1.
It allows one load per lane between grant and response, which is a stall that
the block does not have. The store buffer frees a drained entry when it
receives the grant, at or after the grant, which covers the block's timing.

Pipeline model
--------------

One rule is one cycle. Its parameters are the two lanes' requests, which are
taken only when ``req_ready`` is high. The state holds the request register,
the address register with its grant state, older masks and group state, the
store buffer with head and count, ``rot``, one bank access register per bank,
the bank access lane info, the read stage lane info, the read data register,
the response register and the SRAM. Within a cycle the registers are updated
from their registered inputs, so no value crosses a stage in the cycle it is
made. The only stalls are those of `Bank arbitration`_ and `Fill`_, with the
drain rule of `Drain`_ as amended under Results. ``FWD_STAGE`` is a constant,
and each value is a separate run.

The pipeline model leaves out address generation, alignment and extension,
the reset, and bytes of the word that the load does not return. The read
stage lane info also holds the SRAM's output for the load's bytes.

Results
-------

The runs of ``make model`` with four threads and rumur v2025.02.02 gave these
figures. A whole ``make model`` took 10 minutes 27 seconds, the fault
variants included. The state counts of the passing runs repeat exactly from
run to run. A failing run stops at its first counterexample, so its count
depends on the threads.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - run
     - result
     - states
     - rules fired
     - time (s)
   * - ``lsu_msg.m``
     - no error
     - 340,934
     - 908,208
     - 15.6
   * - ``lsu_pipe.m``, ``FWD_STAGE`` = 1
     - no error
     - 8,701,883
     - 20,502,635
     - 115.1
   * - ``lsu_pipe.m``, ``FWD_STAGE`` = 2
     - no error
     - 8,946,233
     - 20,891,993
     - 119.9

The models found one fault in the drain rule as first written, where the head
entry requests its bank whenever it is valid. A store in a higher lane than a
load of the same group, to the same word, is allocated in the group's first
cycle and may drain from the next, the first cycle in which the load
requests its bank. When the drain wins the bank, its write reaches the SRAM
before the load's read, and the load returns the younger store's data. Both
models find it at both positions of the forwarding register. A run of the
pipeline model with ``FWD_STAGE`` = 1 and a budget of three requests gave this
sequence, with the SRAM byte at 0x000 holding 0:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - event
   * - 0
     - Group {lane 1: load byte 0x000} is taken.
   * - 1
     - Group {lane 0: load byte 0x000, lane 1: store byte 0x000, data 1} is
       taken.
   * - 3
     - The second group allocates its store into entry 0, the head.
   * - 4
     - ``rot`` = 1. The drain is granted bank 0 ahead of lane 0.
   * - 5
     - Lane 0 is granted bank 0. The SRAM samples the write at the end of the
       cycle.
   * - 6
     - The SRAM samples lane 0's read, which returns 1 instead of 0.

The drain rule is therefore amended. An entry is young from its allocation
until the cycle in which its group leaves the address register, and the head
entry requests its bank only when it is not young. A group of stores alone
leaves in its allocation cycle, so its entries are never held. The loads of
the group still never wait for a drain. Both models pass with this rule, and
the figures above are for it. The other remedy, a load that waits for a
matching drain, deadlocks against it.

Writing the models settled these points.

- The older mask is latched in the cycle in which the allocation succeeds,
  from the registered valid bits and the entries allocated to lower lanes. An
  entry that drains in that cycle is in the mask and drops out through the
  valid bits.
- With ``FWD_STAGE`` = 2 the load's older mask and its row travel in the bank
  access lane info, because the address register may hold the next group by
  the lookup.
- A freed entry can be allocated again while an older load still holds its
  bit in the older mask. With ``FWD_STAGE`` = 2 this is safe by one cycle,
  because the new entry becomes valid at t + 2, after the lookup in t + 1. A
  later lookup, or an allocation visible in its own cycle, would let the load
  forward from a younger store.
- The stall of a load behind a store of its own group is needed only with
  ``FWD_STAGE`` = 1. With ``FWD_STAGE`` = 2 the model passes without it, since
  the lookup in t + 1 sees an allocation made at the end of t. The block keeps
  the stall at both positions.
- The bank access lane info is loaded at the same edge as the bank access
  register. The message model needs this to keep read data from reaching a
  lane ahead of its grant.

Fault variants
--------------

Each check is shown to fail on a variant of the models, selected by a
constant that is 0 in the default models. ``make model`` runs every variant
and expects the named check to fail, with the one exception marked.

.. list-table::
   :header-rows: 1
   :widths: 22 28 12 12 26

   * - constant
     - fault
     - model
     - check that fails
     - bench case
   * - ``DRAIN_GUARD`` = 0
     - drain rule as first written
     - both, both ``FWD_STAGE``
     - data
     - young drain
   * - ``BUG_YOUNGEST_ONLY``
     - forwarding takes the bytes of the youngest matching entry only
     - both, both ``FWD_STAGE``
     - data
     - partial mask
   * - ``BUG_NO_OLDER_MASK``
     - lookup ignores the older mask
     - both, both ``FWD_STAGE``
     - data
     - younger store
   * - ``BUG_NO_LOAD_STALL``
     - loads arbitrate in their group's allocation cycle
     - pipeline
     - data with ``FWD_STAGE`` = 1, passes with ``FWD_STAGE`` = 2
     - store then load
   * - ``BUG_DRAIN_YOUNGEST``
     - the youngest entry drains instead of the head
     - both, both ``FWD_STAGE``
     - order
     - drain order
   * - ``BUG_FIXED_PRIORITY``
     - arbitration with ``rot`` held at 0
     - pipeline, both ``FWD_STAGE``
     - bounded wait
     - drain starvation
   * - ``BUG_LOAD_WAITS_DRAIN``
     - a load does not request its bank while an entry holds its word
     - message
     - liveness
     - load waits for drain

Bench cases
-----------

Each counterexample is a case of the testbench on the reduced set, at both
values of ``FWD_STAGE``. Cycles count from the first cycle with
``req_ready`` high after reset, in which ``rot`` is 0. Each case is repeated
with 0 to ``LANES`` idle cycles ahead of it, so that every phase of ``rot`` is
covered. The SRAM bytes are first written with a value A and the stores write
other values. Every load is also compared with the testbench's reference
memory.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - case
     - requests (cycle: lane, operation, address, size)
     - expected
   * - young drain
     - 0: lane 1 loads byte 0x000. 1: lane 0 loads byte 0x000, lane 1 stores
       byte 0x000 with B.
     - lane 0 returns A
   * - partial mask
     - 0: lane 0 stores byte 0x000 with B0, lane 1 stores byte 0x001 with B1.
       1: lane 1 loads byte 0x000, then a half word at 0x000.
     - B0, then B1:B0
   * - younger store
     - as young drain
     - lane 0 returns A in every ``rot`` phase
   * - store then load
     - 0: lane 1 loads byte 0x000. 1: lane 0 stores byte 0x000 with B, lane 1
       loads byte 0x000.
     - lane 1 returns B
   * - drain order
     - 0: lane 1 loads byte 0x000. 1: lane 0 stores byte 0x000 with B, lane 1
       stores byte 0x000 with C. Idle until the buffer is empty, then a byte
       load from 0x000.
     - the load returns C, and the SRAM holds C
   * - drain starvation
     - 2: lane 1 stores byte 0x000. 3, 4 and 5: lane 1 loads byte 0x000.
     - the drain is granted within ``LANES`` cycles of its first request
   * - load waits for drain
     - 0: lane 0 loads byte 0x000, lane 1 stores byte 0x000, then no requests
     - lane 0 responds four cycles after its grant, and the store reaches the
       SRAM

Reset
=====

``rst_n`` asserts the internal reset at once, without a clock. The reset is
released through a two-flop synchronizer at the second rising edge of ``clk``
after ``rst_n`` rises, and the clock must run for the release.

.. list-table::
   :header-rows: 1

   * - state
     - while the internal reset is asserted
   * - ``req_ready``
     - low, and no group is taken
   * - valid bits of the request, address, bank access lane info, read
       stage lane info and read data registers, and ``resp_valid``
     - cleared. Every request in flight is dropped and gets no response
   * - the other fields of those registers, and ``resp_data``
     - no reset. They keep their contents, which no valid bit marks
   * - store buffer
     - emptied: the valid bits, the group's flags, head, tail and count
       are cleared. Stores that have not drained are lost. The entries'
       address, data and byte mask have no reset
   * - bank access
     - men, wen and ren cleared. Row, din and the bit mask have no reset
   * - ``rot``
     - 0
   * - SRAM
     - kept. A drain whose bank access register was loaded before the reset
       was asserted may or may not be written

The first cycle with ``req_ready`` high after the reset may carry a group, and
it is served normally. Its loads read what the SRAM held at the reset, since
the store buffer starts empty.

Size
====

The block is meant to have about 24,000 cells in its first netlist. The
estimate below derives the count from the units of the RTL. A flop is one
cell, and since no IHP SG13G2 flop has an enable, a register that holds its
value takes one mux2 per bit. An n-way select is taken as 0.75n cells per bit
(AND-OR gates of the a22oi kind with a NAND tree), a full adder as six cells
and an equality compare as 1.3 cells per bit. Buffers are taken as 7% of the
rest, their share in the synthesized vu (*vu vector multiply-add unit*,
section Size).

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - unit
     - derivation
     - first
     - drop
   * - flops
     - the register bits of `Pipeline`_, less 56 of the 64 mask flops of
       each bank, which synthesis merges into one per byte
     - 3,769
     - 3,833
   * - hold selects
     - one mux2 for each bit of the request and address registers
     - 739
     - 867
   * - address generation
     - per lane, a 13-bit shift (26), a carry-save row and a 13-bit adder
       (26 full adders, 156) and the size and offset logic (10)
     - 768
     - 768
   * - store data placement
     - per lane, 64 bits of a 4-way select (first) or a 5-way select (drop),
       and 32 for the byte mask
     - 896
     - 1,088
   * - store buffer write
     - 16 entries of 82 bits, each a 5-way select of its own value and the
       four lanes
     - 4,920
     - 4,920
   * - allocation and control
     - store count, free check, older masks, pointers, ready
     - 360
     - 360
   * - forwarding lookup
     - per lane, 16 word compares (208), match (32), byte candidates (128),
       youngest entry for each byte (8 × 16 × 3 = 384), 64 bits of a 16-way
       select (768) and the forward mask (40), 1,560 in all
     - 6,240
     - 6,240
   * - drain read-out
     - 82 bits of a 16-way select at the head
     - 984
     - 984
   * - arbitration and bank requests
     - per bank, the arbiter (40), the row select (30), data and mask (72)
       and the enables (5)
     - 588
     - 588
   * - return crossbar
     - per lane, 64 bits of a 4-way select
     - 768
     - 768
   * - merge and alignment
     - per lane, the merge (64), the rotation (88) and the extension (48 in
       the first, 112 in the drop)
     - 800
     - 1,056
   * - buffers
     - 7% of the units above (20,832 and 21,472)
     - 1,458
     - 1,503
   * - estimate
     -
     - 22,290
     - 22,975
   * - synthesized count (first netlist)
     - the flow's synthesis of the first netlist
     - in the run record of the first netlist's start
     -

The estimate lies about 7% below that figure. The forwarding
lookup and the store buffer's write port are half of it. The drop adds about
700 cells, mostly in the wider request, response, placement and extension
logic, and saves flops in the bank access lane info.

At 48.99 um² per flop (``sg13g2_dfrbpq_1``, 12.96 by 3.78 um), 13 um² per
logic cell on average and 9.07 um² per buffer (``sg13g2_buf_2``), the first
netlist takes about 419,700 um² of standard cells and the drop about
430,700 um².

Floorplan
=========

The SRAMs take most of the die. Each macro is 784.48 by 118.78 um, with every
signal pin on its bottom edge. Banks 0 and 1 are placed along the bottom edge
of the core, mirrored about the x axis (MX) so that their pins face up. Banks
2 and 3 are placed along the top edge in R0, with their pins facing down. The
logic fills a band of rows between the two pairs, so every lane faces two
banks from each side. Mirroring about the x axis keeps the pin order, so bit 0
of every bank is at its left end.

No row lies within 40 um of a macro, in x or in y. The channel in front of
the pins is left to routing, since all of a bank's signal pins lie on one
edge. The core is surrounded by the stock supply ring, two rings of 5 um on
TopMetal1 and TopMetal2, 2 um apart and 4.5 um off the core, which reaches
16.5 um outside it.

.. list-table::
   :header-rows: 1

   * - bank
     - orientation
     - lower left (um)
     - upper right (um)
   * - 0
     - MX
     - 17.76, 18.9
     - 802.24, 137.68
   * - 1
     - MX
     - 848.64, 18.9
     - 1,633.12, 137.68
   * - 2
     - R0
     - 17.76, 818.58
     - 802.24, 937.36
   * - 3
     - R0
     - 848.64, 818.58
     - 1,633.12, 937.36

Coordinates are those of the die. Banks 0 and 2 sit on the left edge of the
core and banks 0 and 1 on its bottom edge. Banks 1 and 3 are placed at the
largest x on the 0.48 um site grid, and banks 2 and 3 at the largest y on the
0.42 um track grid, at which they fit in the core, so they end 0.32 um short
of its right edge and 0.08 um short of its top. The banks of a pair are
46.4 um apart. Their cuts overlap in that gap, so no row lies beside a bank,
and every row of the band runs the whole core width of 3,366 sites.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - figure
     - derivation
     - value
   * - margins
     - whole sites across and whole rows up that hold the ring's 16.5 um.
       Five rows are the fewest that do. Across, the flow sets 37 sites,
       where 35 would do
     - 17.76 um left and right, 18.9 um bottom and top
   * - core width
     - two macros (1,568.96 um) and a gap of 46.72 um set by the flow,
       3,366 sites of 0.48 um
     - 1,615.68 um
   * - cut rows
     - a pair and its cut take 158.78 um of the core height. That reaches
       0.02 um into the 43rd row from the bottom, and 0.1 um into the 43rd
       from the top, where the pair sits 0.08 um low
     - 43 at the bottom, 43 at the top
   * - band
     - 157 rows set by the flow, the 44th to the 200th row, from
       y = 181.44 um to 774.90 um
     - 157 rows, 593.46 um
   * - core height
     - 43 + 157 + 43 rows of 3.78 um
     - 243 rows, 918.54 um
   * - die
     - the core and its margins
     - 1,651.2 by 956.34 um
   * - band utilization
     - standard-cell area at global placement over the band's 958,841 um²
     - 49.8% first, 55.9% drop
   * - core utilization
     - standard cells and the four SRAMs (372,722 um²) over the core's
       1,484,067 um²
     - 57.3% first, 61.2% drop

The standard-cell areas are those of the starts, 477,446.7 um² for the first
netlist (run record *lsu: the frozen start of the first netlist*) and
535,890.3 um² for the drop at 11.3 ns (run record *lsu: the netlist drop*,
section At 11.3 ns). The gap between the banks of a pair, the margin of 37
sites and the band of 157 rows are settings of the flow's die and core areas
and follow from no rule here. The first netlist's standard cells as estimated
under Size, 419,700 um², would fill 43.8% of the band. OpenROAD's floorplan
with the flow's macro and row scripts, run on the four macros alone, cuts the
243 rows to the same 157.

The ports are placed on the left and right edges of the die between
y = 178 um and 778 um, beside the band, since the top and bottom edges are
taken by the SRAMs. The first netlist has 595 ports and the drop 851.

Clock
=====

The clock period is not fixed here. It is set from one routed stock run of the
netlist so that slow-corner setup WNS lies between 5 and 10% of the period
below zero, and it is kept in the netlist's measurement record, which the flow
reads.

The SRAM bounds the period from below. ``A_DOUT`` is valid about 5.2 ns after
``A_CLK`` at the slow corner (5.04 to 5.46 ns over the table of the slow
Liberty of ``RM_IHPSG13_1P_256x64_c2_bm_bist``), and the read data register
must capture it through the return crossbar in the same cycle. The period is
therefore more than 5.2 ns plus the crossbar's delay and the register's setup
time, and this path is long by design.

The write side has the opposite problem. ``A_DIN`` and ``A_BM`` need about
1.05 ns of hold at the slow corner and 0.41 ns at the fast corner, more than
a flop's clock-to-output, so every data and mask pin starts short of
hold and repair adds delay cells in front of it.

Netlist drop
============

The drop netlist is the same RTL with a second parameter set, synthesized
afresh, so its instance names differ from the first netlist's.

.. list-table::
   :header-rows: 1

   * - item
     - first netlist
     - drop netlist
   * - ``LANE_BITS``
     - 32, half a bank word
     - 64, a whole bank word. ``req_wdata`` and ``resp_data`` widen to 256
       bits, and a lane's response register matches the SRAM's data pins bit
       for bit
   * - ``FWD_STAGE``
     - 1, lookup result in the bank access lane info
     - 2, lookup result in the read stage lane info. The bank access lane
       info carries the row and older mask instead

Everything else stays: ``LANES``, ``ENTRIES``, ``BANKS``, the address map and
the order rules, the die, core, rows, macro placement and pin edges of
`Floorplan`_ (a widened bus takes its old edge), the constraint files, the
tool's configuration and the flow settings up to the start. Each netlist has
its own frozen start, clock check, baseline, unedited rerun and run with
nothing selected. Its clock period and downstream repair configuration come
from its own measurement and are kept in its own measurement record. The drop
keeps the first netlist's clock unless its routed stock run falls outside the
5 to 10% window. The period is then set by the same rule, and the arithmetic
is recorded. Between the two flows only the parameter set and the measurement
records differ, and no file is edited by hand. A change list of the first
netlist is refused on the drop's start, whose digest differs.
