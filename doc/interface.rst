Stronsay-L2 interface
=====================

Stronsay-L2 is a 128 KiB shared memory with sixteen core ports and one AHB-Lite register port. Each core port has a
request channel and a response channel, both valid/ready. This page specifies what is seen at those ports and at the
registers: what each request does, in which order responses come back, what happens when requests meet on one word or
one resource, and what each reset does. The pipeline, floorplan and clocking behind it are in the plan (doc/plan.rst).

Sizes below are for the planned configuration, ``SUBBANKS = 2`` in ``l2_pkg``.

Ports
-----

The sixteen core ports are packed into vectors, port k in bits ``[k*W +: W]``. Ports 0 to 7 sit on the north edge
from west to east and ports 8 to 15 on the south edge.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``core_clk``
     - 1
     - in
     - core clock, 833 ps; every core port is timed to it
   * - ``fabric_clk``
     - 1
     - in
     - fabric clock, 3.333 ns, asynchronous to ``core_clk``; the AHB port is timed to it
   * - ``core_rst_n``
     - 1
     - in
     - core-domain reset, active low, asserted asynchronously
   * - ``fabric_rst_n``
     - 1
     - in
     - fabric-domain reset, active low, asserted asynchronously
   * - ``scan_en``
     - 1
     - in
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     - 1 while under test (reset synchronizers bypassed); 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 48, 48
     - in, out
     - scan chains: four for each bank (bank k on bits ``[4k+3:4k]``), sixteen for the top's own logic

.. list-table:: Core request channel, per port
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``req_valid``, ``req_ready``
     - 1, 1
     - in, out
     - handshake; a request is accepted at a rising edge of ``core_clk`` with both high
   * - ``req_addr``
     - 32
     - in
     - byte address; bits [2:0] are ignored except by CAS32, which uses bit 2
   * - ``req_wdata``
     - 64
     - in
     - store data or atomic operand
   * - ``req_be``
     - 8
     - in
     - byte enables of a STORE or SC; ignored by other requests
   * - ``req_op``
     - 4
     - in
     - opcode
   * - ``req_core``
     - 4
     - in
     - core ID, which must equal the port number

.. list-table:: Core response channel, per port
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``rsp_valid``, ``rsp_ready``
     - 1, 1
     - out, in
     - handshake; a response is taken at a rising edge with both high
   * - ``rsp_data``
     - 64
     - out
     - load data, old word of an atomic, SC status, or 0
   * - ``rsp_op``
     - 4
     - out
     - opcode of the request answered
   * - ``rsp_bank``
     - 3
     - out
     - bank that answered, equal to the request's ``addr[5:3]``
   * - ``rsp_err``
     - 1
     - out
     - 1 if the request was rejected and had no effect

The AHB-Lite port is a slave with ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]`` and ``ahb_hready`` as inputs and ``ahb_hreadyout``, ``ahb_hrdata[31:0]`` and
``ahb_hresp`` as outputs. ``ahb_hready`` comes from the bus and may be low while ``ahb_hreadyout`` is high (another
slave inserting wait states). There is no burst, protection or lock signal; bursts are taken as single transfers.

Handshakes
----------

``req_ready`` and ``rsp_valid`` come straight from flip-flops. A request that is offered with ``req_ready`` low waits;
the core may hold it or withdraw it. Once ``rsp_valid`` is high it stays high with the same response until the core
takes it. ``req_ready`` is high whenever the port's two-entry input buffer has room, so a core that offers one request
per cycle is accepted every cycle while the hub keeps up. A port that leaves ``rsp_ready`` low can hold up every other
port. They resume when it takes its responses.

Address map
-----------

Banks are interleaved on 64-bit words.

.. list-table::
   :header-rows: 1

   * - Bits
     - Use
   * - ``addr[2:0]``
     - byte in word
   * - ``addr[5:3]``
     - bank
   * - ``addr[6]``
     - sub-bank
   * - ``addr[8:7]``
     - SRAM in sub-bank
   * - ``addr[16:9]``
     - SRAM row
   * - ``addr[31:17]``
     - compared with ``BASE[31:17]``

With ``SUBBANKS = 1`` the sub-bank bit disappears, the SRAM and row fields move down one bit, and the window compare
uses ``addr[31:16]``.

Requests
--------

Every request names one 64-bit word. Requests are executed by the word's bank in the order in which the bank receives
them. The response of a request that writes is sent after the write has taken effect for every later request to that
bank.

.. list-table::
   :header-rows: 1

   * - Code
     - Opcode
     - Effect on the word
     - ``rsp_data``
   * - 0
     - LOAD
     - none
     - the word
   * - 1
     - STORE
     - bytes with ``req_be`` set take ``req_wdata``
     - 0
   * - 2
     - LR
     - none; sets the core's reservation on the word
     - the word
   * - 3
     - SC
     - if the core's reservation is valid on this word, bytes with ``req_be`` set take ``req_wdata``
     - 0 on success, 1 on failure
   * - 4
     - SWAP
     - ``new = wdata``
     - old word
   * - 5
     - ADD
     - ``new = old + wdata``, modulo 2^64
     - old word
   * - 6, 7, 8
     - AND, OR, XOR
     - bitwise
     - old word
   * - 9, 10
     - MIN, MAX
     - signed 64-bit minimum or maximum of old and wdata
     - old word
   * - 11, 12
     - MINU, MAXU
     - unsigned 64-bit minimum or maximum
     - old word
   * - 13
     - SADD16
     - four 16-bit lanes, each the signed sum of old and wdata saturated to -32768 .. 32767
     - old word
   * - 14
     - CAS32
     - the 32-bit half that ``addr[2]`` selects (0: bits 31:0) becomes ``wdata[63:32]`` if it equals
       ``wdata[31:0]``; otherwise the word is unchanged
     - old word
   * - 15
     - illegal
     - rejected
     - 0

The fetch-and-op codes SWAP to CAS32 ignore ``req_be`` and always write the whole word, a CAS32 that fails included
(it writes the old word back). A STORE with all eight byte enables is a plain write. Any other STORE, including one
with no byte enable, is merged by a read-modify-write; with no byte enable the word is unchanged but the request still
counts as a write.

Reservations
~~~~~~~~~~~~

Each core holds at most one reservation in the whole memory: a word address and a valid bit.

* An LR sets its core's reservation on its word and drops any reservation the core held elsewhere.
* An SC succeeds only if its core's reservation is valid on the same word. It writes only on success. Either way it
  ends the core's reservation everywhere, so after an SC the core holds none.
* Every write clears every core's reservation on the written word. The writes are a STORE, a successful SC and every
  fetch-and-op, a failing CAS32 included. A LOAD, a failing SC and an LR clear nothing but what is stated above.
* A write to ``CTRL`` bit 0 clears every reservation.
* A core reset clears every reservation.

A reservation names the word, not its window, so a ``BASE`` write leaves it in place.

When an LR or SC of core c is accepted by bank b, the drop of core c's reservation in the other seven banks takes
effect in each of those banks after every request that reached that bank before it. Because the port keeps LR and SC
in order with every other request of the core (below), each of the core's own earlier requests is executed before
the drop. So the following holds for a single core, whatever the traffic of others: an SC succeeds if and only if the
core's most recent LR or SC before it was an LR to the same word and no write to that word was executed between the
LR and the SC.

Example: core 0 does LR X in bank 0 (reads 5), then SC to a scratch word in bank 1. The SC fails and drops core 0's
reservation on X. A later SC X fails, even though no other core wrote X.

LR and SC give no core a turn. A core retrying on a word that others write may fail every time, so retry loops should
back off.

Rejected requests
~~~~~~~~~~~~~~~~~

A request is rejected when its opcode is 15, when ``req_core`` differs from the port number, or when
``addr[31:17]`` differs from ``BASE[31:17]``. It is answered with ``rsp_err = 1``, ``rsp_data = 0``, its own opcode,
and ``rsp_bank = addr[5:3]``. It has no effect on the memory or on any reservation, and a rejected LR or SC drops no
reservation. It is answered in order with the port's other requests to that bank. ``ERR_STATUS`` records the cause,
with the priority illegal opcode, then core ID, then window.

Order
-----

* Responses to one port from one bank come back in the order of the requests.
* Responses to one port from different banks may come back in any order. A core matches a response to its oldest open
  request at the bank that ``rsp_bank`` names.
* Requests of one port to one bank are executed in the order of acceptance.
* LR and SC are fences in the port: every earlier request of the port reaches its bank before the LR or SC, and no
  later request of the port reaches any bank before it. A rejected LR or SC is a fence too, by its opcode, but it does
  not count as the core's last LR or SC.
* Requests of different ports to one word are executed in an order that the design chooses. Every outcome is that of
  some order that keeps each port's own order.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - One port, same word, consecutive cycles, any opcodes
     - executed in order; each request sees every earlier one, whatever the spacing (the forward path); for example
       ADD X, STORE X, LOAD X returns the sum's old value, 0, and the stored value
   * - Same-word atomics from one port, one per cycle
     - a new one is accepted every cycle and the bank answers one per cycle (hot-atomic spacing 1)
   * - Atomic to X, atomic to Y in the same sub-bank, atomic to X, in three consecutive cycles
     - the third sees the first's result; with no other traffic the three are answered in three consecutive cycles,
       since a request that follows a pending write to its word within two cycles never waits for the SRAM port
   * - Two ports, same word, same cycle
     - free order; each sees the other's effect or not according to that order, and the word ends as that order gives
   * - Two ports, same bank, different words
     - free order; per-port order to the bank is kept
   * - LR by core a, write by core b to the same word
     - if the write is executed between a's LR and SC, the SC fails
   * - LR by one core in bank 0, its older request still queued in bank 1
     - the drop in bank 1 waits behind the older request
   * - CTRL bit 0 write against traffic
     - the clear takes effect in each bank at a point between two of its requests; an SC after the AHB write
       completes, whose LR was answered before the write was issued, fails; an LR still open during the write may
       fall on either side of the clear
   * - CTRL bit 1 write against traffic
     - the clear takes effect at some cycle during the transfer
   * - BASE write against traffic
     - requests accepted after the write's AHB data phase completes are checked against the new value; those
       accepted before it against the old one; one accepted during the transfer against either
   * - Register read against traffic
     - the value at some cycle during the transfer, counting every request accepted before that cycle

Latency and throughput
----------------------

An uncontended load is answered in exactly 8 cycles: accepted at a rising edge t, its response is taken at edge t+8
when ``rsp_ready`` is high. The bench reports the worst case over every port and bank as
``FIGURE load_latency_cycles``.

Same-address atomics from one port are answered one per cycle (``FIGURE hot_atomic_interval_cycles``).

In the uniform stream every port offers a request in every cycle, to a random bank and sub-bank: half LOADs, a
quarter full STOREs and a quarter fetch-and-ops (SWAP to CAS32), with every ``rsp_ready`` high. It is accepted at six
requests per cycle or more, and at least five with ``SUBBANKS = 1`` (``FIGURE requests_per_cycle``).

Registers
---------

The register port decodes ``ahb_haddr[11:0]``. Every register is 32 bits wide and is accessed with
``ahb_hsize = 2`` at a word-aligned address. An access to any other offset, with another size or at an unaligned
address, ends, after one wait state, with the two-cycle ERROR response. An access that ends with ERROR has no effect.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5354_4C32
     - identification
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - bit 0: write 1 to clear every reservation; bit 1: write 1 to clear ``ERR_STATUS``, ``ERR_ADDR`` and the three
       counters; reads 0
   * - 0x008
     - ``BASE``
     - RW
     - 0
     - bits [31:17] (bits [31:16] with ``SUBBANKS = 1``) select the window; the bits below read 0 and ignore
       writes
   * - 0x00C
     - ``ERR_STATUS``
     - RO
     - 0
     - bit 0: a request was rejected since the last clear; bits [2:1]: cause of the last one (1 illegal opcode, 2 core
       ID, 3 window); bits [7:4]: its port
   * - 0x010
     - ``ERR_ADDR``
     - RO
     - 0
     - byte address of the last rejected request
   * - 0x014
     - ``COUNT_REQ``
     - RO
     - 0
     - requests accepted at the core ports, rejected ones included, modulo 2^32
   * - 0x018
     - ``COUNT_AMO``
     - RO
     - 0
     - accepted fetch-and-op requests (SWAP to CAS32) that were not rejected
   * - 0x01C
     - ``COUNT_REJECT``
     - RO
     - 0
     - rejected requests

When several ports reject a request in one cycle, the lowest-numbered port is recorded as the last. A write to a
read-only register is answered OKAY and ignored.

Every register except ``ID`` lives in the core domain. A register access therefore crosses to ``core_clk`` and back,
and ``ahb_hreadyout`` is low for its data phase until the core side has answered, at most six fabric cycles. While
the core domain is in reset an access ends the same way as a bad one, without waiting for the core side. An access
that a core reset overtakes ends with ERROR within six fabric cycles of the reset's assertion.

The register port records every address phase (``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` high), in reset or
not. If the block's own synchronized reset is still active in the data phase, ``ahb_hreadyout`` stays low until the
block leaves reset and has performed the access. A write in the first cycle after ``fabric_rst_n`` rises is therefore
performed, not lost.

Resets
------

Both resets are active low and asserted asynchronously at the pin. Each is synchronized in its own domain and held
inside for two more cycles of its clock after the pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - empties the port strips, the hub and the banks; requests in flight are lost and get no response, and a write among them may or may not have taken effect; every
       reservation is cleared; ``BASE``, the counters and the error status return to 0; SRAM contents are kept.
       ``req_ready`` and ``rsp_valid`` go low at once, before the next clock edge, and stay low until the core
       logic is out of reset, two cycles after the pin rises
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles
     - resets the register port's fabric side; a transfer in progress is abandoned and the core side finishes any
       handshake it had begun, so a write in progress takes effect with its own data or not at all. Core traffic,
       ``BASE`` and the counters are untouched. ``ahb_hreadyout`` is high and
       ``ahb_hresp`` low while the reset is asserted, and no transfer may be started then

The minimum lengths cover the synchronizers, the deepest pipeline (eight core cycles) and the handshake between the
domains. Either reset may be asserted in any cycle, alone or with the other. ``core_clk`` must run during
``core_rst_n`` and ``fabric_clk`` during ``fabric_rst_n``. Outside its reset a clock may stop while its side has
nothing open. A register access waits until both clocks run.

After a reset of the fabric side alone,
``BASE`` reads back the value it had, because it lives in the core domain. After a reset of the core side alone,
``BASE`` reads 0 from the fabric side too.

A request offered in the first cycle after the core logic leaves reset (``req_ready`` high) is accepted and executed
normally, and an AHB transfer started in the first cycle after ``fabric_rst_n`` rises is performed.
