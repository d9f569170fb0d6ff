=================================
vu vector multiply-add unit
=================================

vu is a vector unit with eight multiply-add lanes. Each lane reads one signed
W-bit element per cycle from its own SRAM bank, multiplies it by a scalar from
a flop-based register file or by itself, and adds the product into a wide
accumulator. A small sequencer runs programs of multiply-add and write-back
steps from a program memory, and the accumulators are written back into four
result banks. A host loads data, scalars and programs, starts the sequencer
and reads the results through a request and response port on its own clock.

The block is the first test block of sdp. Its lanes are bit-sliced datapaths
between SRAM pins, and it is written as plain RTL with no regard to any tool.
The RTL is in ``rtl/vu`` (file list ``rtl/vu/vu.f``, top module ``vu``), and
the SRAMs are ASAP7 ``fakeram7_256x32`` macros, 256 words of 32 bits.

Parameters
==========

Every size is a parameter of ``vu``, and the defaults give the full
configuration.

.. list-table::
   :header-rows: 1

   * - parameter
     - full
     - reduced
     - meaning
   * - ``LANES``
     - 8
     - 2
     - multiply-add lanes
   * - ``W``
     - 22
     - 8
     - element and scalar width in bits, signed
   * - ``REGS``
     - 32
     - 4
     - scalar registers of 32 bits, a power of two from 2 to 32
   * - ``BANKS``
     - 12
     - 2
     - SRAM banks, at most 16
   * - ``PROG_DEPTH``
     - 8
     - 4
     - program entries, a power of two. The default is ``LANES`` rounded up
       to a power of two, and at least 4

The bank layout is derived from these.

.. list-table::
   :header-rows: 1

   * - value
     - rule
     - full
     - reduced
   * - ``ACC``, accumulator width
     - 2W + 8
     - 52
     - 24
   * - ``ACC_WORDS``, bank words per accumulator
     - ceil(ACC / 32)
     - 2
     - 1
   * - ``PER_BANK``, lanes per source bank
     - floor(32 / W)
     - 1
     - 4
   * - ``SOURCE_BANKS``
     - ceil(LANES / PER_BANK)
     - 8
     - 1
   * - ``RESULT_BANKS``
     - BANKS − SOURCE_BANKS
     - 4
     - 1
   * - ``SLOTS``, lanes per result bank
     - ceil(LANES / RESULT_BANKS)
     - 2
     - 2

Elaboration stops with an error when W lies outside 2 to 32, when no result
bank is left or ``BANKS`` exceeds 16, or when ``REGS`` or ``PROG_DEPTH`` is not
a power of two in its range. The eight guard bits of the accumulator hold the
sum of 256 full-scale products, which is one pass over a whole bank. Beyond
that the sum wraps modulo 2^ACC.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock in mode func
   * - ``host_clk``
     - in
     - 1
     -
     - host clock, and core clock in mode hostclk
   * - ``clk_sel``
     - in
     - 1
     - static
     - 0 runs the core from ``core_clk``, 1 from ``host_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core domain reset, active low
   * - ``host_rst_n``
     - in
     - 1
     - asynchronous
     - host domain reset, active low
   * - ``host_req_valid``
     - in
     - 1
     - host_clk
     - request valid
   * - ``host_req_ready``
     - out
     - 1
     - host_clk
     - request accepted when both valid and ready are high at a rising edge
   * - ``host_req_cmd``
     - in
     - 3
     - host_clk
     - command (see `Host commands`_)
   * - ``host_req_addr``
     - in
     - 12
     - host_clk
     - register, bank word or program entry
   * - ``host_req_data``
     - in
     - 32
     - host_clk
     - write data
   * - ``host_rsp_valid``
     - out
     - 1
     - host_clk
     - response valid, held until taken
   * - ``host_rsp_ready``
     - in
     - 1
     - host_clk
     - response taken when both valid and ready are high at a rising edge
   * - ``host_rsp_status``
     - out
     - 2
     - host_clk
     - response status
   * - ``host_rsp_data``
     - out
     - 32
     - host_clk
     - read data

Clocks and modes
================

The core domain holds the lanes, the register file, the program memory, the
sequencer, the command decoder and all SRAMs. Its clock comes from the clock
mux ``vu_clock_mux`` (instance ``u_clock_mux``), a two-input multiplexer on
``clk_sel``. The host domain holds the port logic in ``u_host``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_sel``
     - core domain clock
     - host domain clock
   * - func
     - 0
     - ``core_clk``
     - ``host_clk``
   * - hostclk
     - 1
     - ``host_clk``
     - ``host_clk``

``clk_sel`` is static. It may change only while ``core_rst_n`` is asserted,
since the mux is a plain gate and can glitch. The clocks are unrelated in
mode func. In mode hostclk the crossings keep their synchronizers and the two
domains run on one clock.

Resets
======

Each domain has its own reset input. A reset is asserted asynchronously and
released through a two-stage synchronizer on the domain's own clock
(``u_core_reset``, ``u_host_reset``), so the logic leaves reset at the second
rising edge of its clock after the input rises. The sequencer takes a
registered copy of the core domain's synchronized reset, so it stops at the
second core clock edge after the assertion and leaves reset one edge after the
rest of the core. The core reset has a second synchronizer on ``host_clk`` for
the host port (``u_host.u_core_reset``). The clock must run for the release.
At power-on both resets must be asserted together. Only control state has a
reset. The register file, the program memory, the lane registers, the request
and response data registers and the SRAMs keep their contents through any
reset and are never written while their domain is in reset, apart from the
result banks by the write-back described below.

.. list-table::
   :header-rows: 1

   * - event
     - host domain
     - core domain
   * - ``host_rst_n`` alone
     - The port returns to idle at once. ``host_req_ready`` and
       ``host_rsp_valid`` fall, and a response not yet taken is dropped. A
       request accepted and not yet answered stays with the core, which
       executes it, and its response is dropped. Ready returns once the host
       domain has left reset and the port has seen that request's
       acknowledge rise and fall.
     - Keeps running. A program in progress completes normally, and the
       status word is kept.
   * - ``core_rst_n`` alone
     - ``host_req_ready`` falls at once and stays low until the port has seen
       the core ready again (see `Core reset seen from the host`_). A request
       accepted and not yet answered is answered ABORT, unless the port had
       already seen the core's answer. A response already waiting is still
       delivered.
     - The sequencer stops at the second core clock edge, and the status
       word reads zero. The result words of a program cut short and every
       accumulator are undefined. The register file, program memory and banks
       keep every other word.
   * - both
     - idle
     - idle, as for ``core_rst_n`` alone

The host port accepts no request while the host domain is in reset.
``host_req_ready`` and ``host_rsp_valid`` fall at once when ``host_rst_n`` is
asserted and stay low until the host domain has left reset, no request of
its own is left with the core and it has seen that the core is ready. The
core domain takes no request while it is in reset, and it never takes a
request that was already standing when its reset was asserted. A request
presented in the first cycle after a reset ends waits for ready and is then
served. After a core reset the next program must start with the z bit set,
since the accumulators are undefined.

A write to a bank or register file changes its enable, address and data only
at core clock edges, with one exception: a core reset clears the enable of a
host write at once, while its address and data, held by the host port, stay.
Write-back is driven by the sequencer, which resets at a clock edge, so a
core reset during write-back lets write-back write the words of the first two
core clock edges after the assertion, both among the results of the program
cut short, and stops the next one.

Core reset seen from the host
-----------------------------

The host port sees the core reset through its own reset synchronizer
``u_host.u_core_reset`` on ``host_clk``. Its output is asserted together with
``core_rst_n`` and released at the second rising edge of ``host_clk`` after
``core_rst_n`` rises. It is one of the terms of ``host_req_ready``, so ready
falls at once when the reset is asserted, in either phase of ``host_clk``, and
it clears the request level to the core. The core ready flag (``armed``)
crosses through ``u_host.u_core_up`` and must also read high.

In the table, E1 is the first rising edge of ``host_clk`` after ``core_rst_n``
is asserted, and R1 the first after it is released. An edge that is both E1
and R1, after a reset that starts and ends between two rising edges, counts
as E1.

.. list-table::
   :header-rows: 1

   * - host edge
     - ``host_req_ready``
     - request offered at the edge
   * - E1 and later edges while ``core_rst_n`` is asserted
     - low
     - not accepted
   * - R1 to R4
     - low
     - not accepted
   * - R5 and later
     - high once ``u_core_up`` shows ``armed`` and no request or response is
       pending
     - accepted when ready is high, and served

``u_host.u_core_reset`` is released at R2. ``u_host.u_acknowledge``, which it
sets, shows the core's acknowledge low after R4, so ready can first be high at
R5. ``armed`` is cleared by the core reset and set once the core has left
reset and has seen the request level low. ``u_core_up`` shows at R2 a sample
taken at R1, after the release, so ready cannot rise on a value of ``armed``
from before the reset.

A request accepted before the assertion whose acknowledge the port has not yet
seen is answered ABORT at the first host edge after it. The request level
falls at the assertion and ``u_request`` is reset to 1, so the core arms only
after it has seen the level low and never takes that request after the reset.
An ABORT request may have taken effect before the reset, never after it, and
ABORT goes to no other request. Every accepted request gets exactly one
response, and no response is offered without an accepted request.

Ready falls one path delay after ``core_rst_n``, through the asynchronous
clear of ``u_host.u_core_reset`` and the ready gate to the pin. The assertion
of ``core_rst_n`` therefore has a setup time against each rising edge of
``host_clk``, that delay plus the host's own requirement on
``host_req_ready`` (the output delay of the timing constraints, 40% of the
host period). A request offered at a host edge that follows the assertion by
more than the setup time is not accepted. OpenSTA at the slow corner with
preset and clear arcs enabled gives 336 ps for the delay in the reduced
configuration after global placement (``flow/vu/flow.sh start`` with
``VU_SIZE=ci``) and 372 ps in the routed full configuration with sign-off's
parasitics, so the setup time is 972 ps at the 1,500 ps host period. An
assertion at or after a rising edge meets the hold time, since the output
delay's minimum is zero. The assertion must not fall inside the setup time
of an edge at which ``host_req_valid`` is high, because the host and the port
could then sample ready on opposite sides of the edge and disagree on the
acceptance. A reset controller that asserts ``core_rst_n`` from a register on
``host_clk``, or only while no request is offered, meets this.

Host port
=========

A request is accepted when ``host_req_valid`` and ``host_req_ready`` are both
high at a rising edge of ``host_clk``. Until then the host may change or
withdraw it. The port holds one request at a time. ``host_req_ready`` stays
low from acceptance until the response has been taken, so every accepted
request gets exactly one response unless a host reset intervenes. The
response is held on ``host_rsp_status`` and ``host_rsp_data`` with
``host_rsp_valid`` high until ``host_rsp_ready`` is high at a rising edge. The
data field carries information only for the read commands and STATUS.

A request crosses into the core domain by a four-phase handshake. The request
level rises, the core executes the command and raises its acknowledge, the
request falls, and the acknowledge falls. Each handshake signal passes a
two-flop synchronizer, and a synchronizer that resolves late adds one edge to
any count below.

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - the core raises its acknowledge
     - third core edge after acceptance, or the fourth for a BANK_READ answered
       OK
   * - ``host_rsp_valid`` rises and the request level falls
     - third host edge after the acknowledge rises
   * - the core drops its acknowledge
     - third core edge after ``host_rsp_valid`` rises
   * - ``host_req_ready`` rises, once the response has been taken
     - second host edge after the acknowledge falls

Host commands
-------------

.. list-table::
   :header-rows: 1

   * - code
     - command
     - address
     - action
     - while running
   * - 0
     - STATUS
     - ignored
     - returns the status word
     - allowed
   * - 1
     - RF_WRITE
     - register
     - writes the data to the scalar register
     - BUSY
   * - 2
     - RF_READ
     - register
     - returns the scalar register
     - allowed
   * - 3
     - BANK_WRITE
     - bank in bits 11:8, word in bits 7:0
     - writes the data to the bank word
     - BUSY
   * - 4
     - BANK_READ
     - bank in bits 11:8, word in bits 7:0
     - returns the bank word
     - BUSY
   * - 5
     - PROG_WRITE
     - entry
     - writes the data to the program entry
     - BUSY
   * - 6
     - PROG_READ
     - entry
     - returns the program entry
     - allowed
   * - 7
     - START
     - entry
     - starts the sequencer at the entry
     - BUSY

A register, entry or bank number is out of range when it is not below
``REGS``, ``PROG_DEPTH`` or ``BANKS``, and the whole 12-bit address is
compared, so a register address of 0x020 is out of range at any size. The
range check comes before the busy check.

.. list-table::
   :header-rows: 1

   * - status
     - name
     - meaning
   * - 0
     - OK
     - executed
   * - 1
     - BUSY
     - refused because the sequencer is running, no effect
   * - 2
     - BAD
     - address out of range, no effect
   * - 3
     - ABORT
     - cut by a core reset, see `Resets`_

Status word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - busy
     - the sequencer is running a program
   * - 1
     - error
     - the last program stopped at an unknown operation. Set at that
       operation, while busy stays 1 until the pipeline is empty. Cleared by
       START
   * - 7:2
     -
     - zero
   * - 15:8
     - pc
     - the entry being run, or the entry at which the last program stopped,
       which is ``PROG_DEPTH`` − 1 for a program that runs past the last entry
   * - 31:16
     - runs
     - programs that have stopped since the core reset, modulo 2^16

Banks and register files
========================

Banks 0 to ``SOURCE_BANKS`` − 1 are source banks and the others are result
banks. Lane l reads the signed element in bits (l mod ``PER_BANK``)·W + W − 1
down to (l mod ``PER_BANK``)·W of source bank floor(l / ``PER_BANK``). Bits
above ``PER_BANK``·W are not read by the lanes. Result bank r takes the
accumulators of lanes r·``SLOTS`` to r·``SLOTS`` + ``SLOTS`` − 1.

.. list-table::
   :header-rows: 1

   * - configuration
     - source banks
     - result banks
   * - full
     - banks 0 to 7, lane l reads bank l in bits 21:0
     - banks 8 to 11, bank 8 + r holds lanes 2r and 2r + 1
   * - reduced
     - bank 0, lane 0 reads bits 7:0 and lane 1 bits 15:8
     - bank 1 holds lanes 0 and 1

The host can read and write every bank word while the sequencer is idle. The
sequencer reads all source banks at one address in each cycle of a
multiply-add step, and writes all result banks at one address in each cycle
of a write-back step.

The scalar register file has ``REGS`` entries of 32 bits in flops, two read
ports and one write port. Read port A feeds the scalar to all lanes, read
port B serves RF_READ, and the write port serves RF_WRITE. A scalar register
holds floor(32 / W) elements of W bits, element e in bits e·W + W − 1 down to
e·W. The program memory is built the same way with ``PROG_DEPTH`` entries.
Its read port A fetches instructions, and read port B serves PROG_READ.

Programs
========

An instruction is one 32-bit program entry.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:28
     - op
     - operation
   * - 27
     - z
     - the first product replaces the accumulator instead of adding to it
   * - 26
     -
     - reserved, write zero
   * - 25:24
     - e
     - scalar element, taken modulo floor(32 / W)
   * - 23:21
     -
     - reserved, write zero
   * - 20:16
     - rs
     - scalar register, taken modulo ``REGS``
   * - 15:8
     - count − 1
     - elements in a multiply-add step, 1 to 256
   * - 7:0
     - base
     - first bank word

.. list-table::
   :header-rows: 1

   * - op
     - name
     - action
   * - 0
     - HALT
     - stops the program
   * - 1
     - MACS
     - for i from 0 to count − 1, every lane adds x·s, where x is its element
       at word base + i and s is element e of register rs
   * - 2
     - MACQ
     - as MACS with x·x, the sum of squares
   * - 3
     - WB
     - writes the accumulators to the result banks
   * - 4 to 15
     - unknown
     - stops the program with the error flag set

Word addresses wrap modulo 256. WB writes ``SLOTS``·``ACC_WORDS`` words into
every result bank. Word k of the lane in slot s goes to word base +
s·``ACC_WORDS`` + k, and word k holds bits 32k + 31 down to 32k of the
accumulator sign-extended to 32·``ACC_WORDS`` bits. A slot without a lane
(when ``LANES`` is not a multiple of ``RESULT_BANKS``) keeps its cycle and
its words are not written.

The sequencer takes one cycle to fetch each instruction. A multiply-add step
issues one bank read per cycle for count cycles. Its elements pass the lane
pipeline of operand registers, product register and accumulator, so a
product reaches the accumulator three cycles after its read is issued. WB first waits until
the pipeline is empty, then writes for ``SLOTS``·``ACC_WORDS`` cycles. A
program stops at HALT, at an unknown operation, or after the last entry. The
busy flag falls once the pipeline is empty, and runs counts the program at the
same edge.
The multiply between the operand registers and the product register is the
deepest logic of the lane, and the 2W + 8-bit accumulate has a stage of its
own after it.

Clock-domain crossings
======================

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - protection
   * - ``request``
     - host
     - core
     - two-flop synchronizer ``u_request``, which resets to 1 so that a
       request left from before a core reset is ignored until it falls
   * - ``acknowledge``
     - core
     - host
     - two-flop synchronizer ``u_host.u_acknowledge``, reset to 1 by
       ``u_host.u_core_reset``. The host reset leaves it running, so that a
       request standing at a host reset finishes its handshake
   * - ``core_rst_n``
     - input
     - host
     - reset synchronizer ``u_host.u_core_reset``, asserted asynchronously.
       It clears ``host_req_ready`` and the request level at once
   * - ``armed``, the core ready
     - core
     - host
     - two-flop synchronizer ``u_host.u_core_up``, cleared by the host reset.
       The core reset clears ``armed`` in the core domain
   * - ``hold_cmd``, ``hold_addr``, ``hold_data``
     - host
     - core
     - held from acceptance until the core has acknowledged. The core reads
       them only while it sees the request and has not yet acknowledged
   * - ``response_status``, ``response_data``
     - core
     - host
     - held while the acknowledge is high. The host captures them when it
       sees the acknowledge

Size
====

The size target is about 45,000 standard cells after synthesis for ASAP7, at
about 65% utilization. The lanes are most of the block and grow with W², so W
sets the size. A synthesis of the full configuration with Yosys that kept the
hierarchy (``synth``, ``dfflibmap`` and ``abc`` on the RVT slow-corner
libraries, ABC clock 1,000 ps) gave
36,441 cells, of which the lanes had 26,272, the scalar register file 6,299,
the program memory 1,580 and the rest 2,290.

The counts below come from ``make synth`` of OpenROAD-flow-scripts on ASAP7
with ``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``, RVT and LVT libraries,
the slow corner and an ABC clock of 1,000 ps, except the last full row, which
used the settings of ``flow/vu/config.mk`` with its ABC clock of 600 ps. The
counts include the SRAMs and the buffers that ABC inserts.

.. list-table::
   :header-rows: 1

   * - configuration
     - cells
     - of which buffers
     - of which SRAMs
   * - full, W = 20
     - 39,114
     - 2,837
     - 12
   * - full, W = 22
     - 44,731
     - 3,109
     - 12
   * - full, W = 24
     - 50,382
     - 3,288
     - 12
   * - full, W = 22, ``flow/vu/config.mk``
     - 44,755
     - 3,133
     - 12
   * - reduced (``PROG_DEPTH`` = 4)
     - 4,620
     - 375
     - 2

Each 2 bits of W add about 5,600 cells, and W = 22 lands within 1% of the
target. In the full run with ``flow/vu/config.mk`` the standard cells take
5,483 um² and the twelve SRAMs 4,128 um². The reduced configuration must stay
at or below 5,000 cells. With a program memory of eight entries it came to
5,620, which is why ``PROG_DEPTH`` follows the lane count.

The frozen starts were synthesized by the flow with the core clock of
``flow/vu/common.sdc`` as the ABC clock. The first start had 44,850 cells,
the second 44,915 and the third, with the present host port and sequencer
reset, 44,999, each with the twelve SRAMs.

Timing
======

The lane multiply sets the core clock. OpenSTA on the netlist of the
``flow/vu/config.mk`` synthesis run above, at the slow corner with ideal
clocks, no wires and mode func, gives 1,105 ps from a lane operand register
(``g_lane[1].u_lane.a[3]``) to its product register, through 30 cells. The
core clock of a placed and routed run will lie above this figure, since
wires, clock skew and setup margins come on top.

Verification
============

The script ``tb/vu/run.sh`` first lints the block with Verilator (``-Wall``)
in each configuration, and any warning fails it. The testbench in ``tb/vu``
then checks the block against a reference model of the registers, program
memory, banks, accumulators and status word. It runs both configurations with
Verilator, in mode func with the host clock at 0.73, 2.8 and 7 times the core
clock frequency, and in mode hostclk. It loads data and programs, runs fixed
and random programs, probes every refused command while a program runs,
reads back and compares, and resets each domain alone in the middle of a
request and of a program, with a request standing in the first cycle after
each reset ends. A write accepted before a host reset counts as executed.

Directed cases assert the core reset with the port idle, and at the edge that
accepts a register read or write, at every host edge from two before it to
five after it, one picosecond and half a host cycle either side of each.
Others assert it one picosecond after a host edge and offer a register read
or write at that edge or at one of the next three, and once with a reset of a
single host cycle. The access must not be accepted before the reset ends and
must then be served. Four more cases run alone (``+only=directed``) with the
host clock at 1.5 ns and the core clock at 4.2 ns, 14.6 ns and 150 ps, and
with the host clock at 10 ns and the core clock at 1.25 ns:

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - must hold
   * - ``host_reset_in_flight``
     - 200 host resets of one host cycle spread over the flight of a register
       read, each followed by a register write and read
     - the read returns the written value, and no response comes before its
       own acknowledge
   * - ``core_reset_before_edge``
     - a core reset asserted 1 ps to almost half a host cycle ahead of a
       rising edge at which a read or write is offered, held for three core
       and two host periods
     - not accepted before the reset ends, then served OK
   * - ``core_reset_pulse``
     - 17 core reset pulses inside the low half of ``host_clk`` ahead of the
       edge at which RF_WRITE, BANK_WRITE, PROG_WRITE or START is offered
     - served OK once, and a START counts exactly one program
   * - ``core_reset_in_write_back``
     - the program MACS count 4 base 0x00, WB base 0x40, HALT, with the host
       polling STATUS, cut by a core reset 3 ps ahead of each of 32
       successive core edges
     - status reads zero, and every source word and every result word outside
       the cut program's keeps its value

Monitors fail the run if a request is accepted, or a response offered, while
the host logic is in reset, if ``host_req_ready`` changes between host clock
edges other than by falling at a host or core reset, if it is high at a host
edge while ``core_rst_n`` is asserted, while the core logic is in reset, or at
R1 to R4, if a response is offered with no request outstanding, if a response
other than ABORT comes before the fourth host edge after its acceptance, if
ABORT goes to a request accepted after the last assertion of the core reset,
or if an access that was standing when a reset ended is answered other than
OK. The bench's SRAM model fails the run if ``we_in`` changes together with
``addr_in`` or ``wd_in`` at a time without a rising edge of ``clk``. Each reset
edge of the bench lies at least a picosecond off a host edge, since in
hardware an assertion inside the setup time is outside the specification.
Each run ends with ``BENCH PASS``, or ``BENCH FAIL`` and a reason with a
non-zero exit.

.. code-block:: sh

   tb/vu/run.sh build/vu/tb reduced     # about 25 s
   tb/vu/run.sh build/vu/tb             # both configurations, about 60 s

``SEED`` sets the random seed and ``VU_RTL`` points the script at another copy
of the RTL. The testbench itself takes the plusargs ``+clk_sel``,
``+period_ns`` and ``+host_period_ns`` (clock periods in ns), ``+seed`` and
``+rounds`` (random programs), and ``+only`` runs one directed case or all of
them. Its parameters default to the full
configuration, and it passes them to the block only when built with the
define ``VU_TB_CONFIGURE``, because a synthesized netlist has no parameters. The testbench uses its own model of ``fakeram7_256x32`` with the
ports of the kit's model, because the kit's model ORs write data into the
stored word and reads unknown values while the macro is disabled. The
testbench model writes plainly and returns noise while disabled.

The testbench reads the port outputs one picosecond ahead of each rising host
edge, where the block's own flops sample them, because a netlist has no
clock-to-output delay and at the edge itself either value could be read. The
resets start high and fall at 1 ps, since a reset that is low from time zero
has no falling edge in a two-state simulator. The power-on reset is judged at
its end, because from a random start a synchronized reset can be low from time
zero, and the flops behind it then reset only at their first clock edge.

Gate-level simulation
---------------------

The script ``tb/vu/gate.sh`` runs the testbench on a synthesized or routed
netlist. The configuration follows from the number of ``fakeram7_256x32``
instances, or from a third argument. The cell models are written by Yosys
(``read_liberty``) from the slow-corner Liberty files of the kit for every
threshold voltage that the netlist uses, and a cell that has no model, or a
model that leaves an output undriven, stops the script. The testbench is built
with Verilator (``--x-assign unique --x-initial unique``) and runs the four
clock settings of ``tb/vu/run.sh``, each from three random starting states
(``+verilator+rand+reset+2``) and from all ones. The script ends with
``GATE PASS``, or ``GATE FAIL`` with a non-zero exit.

.. code-block:: sh

   tb/vu/gate.sh build/vu/gate build/vu/ci/results/asap7/vu/base/1_2_yosys.v   # reduced, about 35 s

The kit's own Verilog cell models cannot be used with Verilator. Verilator
updates the output of a sequential UDP at once instead of at the end of the
time step, so on one clock edge a value passes through several flops of a
chain. Three of the kit's ``DFFHQx4_ASAP7_75t_R`` in series showed the input at
the last output after a single edge, and the testbench then reads wrong result
words.

