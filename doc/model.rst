Model checking
==============

Two Murphi models check the parts of the L2 where a request reads protocol state and
another message changes it later. The message model follows LR, SC, writes and drops
from two cores through the hub queues, the grant, two bank input queues, the
reservation tables and the response stations. The pipeline model follows one sub-bank
cycle by cycle, with its SRAM port, result register, previous-result register and
reservation table, and compares every response and the memory with a sequential
reference. Both are checked exhaustively with rumur, and each one also runs with a
fault switched on to show that the check catches it.

Running
-------

``make model`` (in ``model/``) generates C with rumur, compiles it with
``cc -O2 -mcx16 ... -lpthread``, runs it with four threads and fails on any error or
on a run longer than five minutes. The generated files and logs go to
``build/model/``. After the two clean runs it rebuilds each model with one fault
constant set to true, and that run must fail. Idle queue entries, registers and table
addresses are undefined (``undefine``) so that they do not multiply the states.

Measured with rumur v2025.02.02 and four threads:

==========================================  ===========  ============  ============  ======
Run                                         Result       States        Rules fired   Time
==========================================  ===========  ============  ============  ======
``l2_subbank_pipe``                         pass         322,884       40,787,412    50 s
``l2_subbank_pipe``, DROP_SECOND_FORWARD    error found  13,828        385,028       1 s
``l2_messages``                             pass         13,753,949    53,142,742    97 s
``l2_messages``, DROP_ON_ARRIVAL            error found  45,058        99,748        < 1 s
``l2_messages``, SC_SENDS_NO_DROP           error found  570,729       1,570,044     2 s
``l2_messages``, LR_KEEPS_OTHER_SUBBANK     error found  35,127        73,774        < 1 s
``l2_messages``, REJECTED_LR_DROPS          error found  443,859       1,169,756     2 s
==========================================  ===========  ============  ============  ======

For a failing run the table gives the states explored up to the error. The whole target takes about three minutes. With more than one thread the failing
runs may print a longer trace than the shortest one.

Sub-bank pipeline model
-----------------------

The model holds one sub-bank with three words, two cores and 2-bit data in two 1-bit
byte lanes, so byte enables 0 to 2 give a partial store and 3 a full one. Each rule is
one clock cycle, in which the queue head may be a new request or a request that
waited. The operations are LOAD, full and partial STORE, ADD, LR and SC (full and
partial).

========================  =====================================================
State                     Contents
========================  =====================================================
queue head                request that waits for a port slot, and its wait count
execute stage             request issued in the last cycle, its operand source
                          (SRAM, result register, previous result, none), whether
                          it writes in t+2, SC outcome, reference response
SRAM read data            valid only in the cycle after the read
result register           write flag, word and value, written back in its cycle
previous-result register  the result register one cycle later
reservation table         valid and word per core
reference                 memory and table after each request in issue order
========================  =====================================================

Within a cycle the execute stage takes its operand and compares its response with
the reference, the result register writes the SRAM, and the head issues if it does
not need a busy port. A request issued at t looks for the youngest pending writer to
its word: the execute stage (issued at t-1, forward from the result register in t+1)
and then the result register (issued at t-2, forward from the previous-result
register). With a match it never touches the SRAM port and, if it writes, it writes
in t+2. Without a match a read or a plain write needs the port at t, and it waits
while the result register is writing.

The checks are:

* every response equals the reference response of the same request;
* each word equals the reference whenever no write to it is pending;
* the table equals the reference table;
* SRAM read data is never used outside the cycle after the read, and no forward reads
  an empty register;
* no request waits more than two cycles, and a forwarded request never waits (this
  replaces a deadlock check, since the clock rule is always enabled).

The model leaves out the other sub-bank and the drops, which act on the table at issue
in queue order and commute with the pipeline. It also leaves out rejected requests,
the other fetch-and-op codes and response back-pressure. Back-pressure only holds
the head at issue, which an idle cycle already covers.

Message model
-------------

The message model has two cores and two banks. Bank 0 has two sub-banks with one word
each (X and Z), bank 1 has one (Y). Every step is one message (a core request, a hub
grant, a bank issue, a hub response), and the steps interleave freely, so every
relative timing of the two banks and the two cores is covered. A bank executes a
request atomically when it issues, since the pipeline model covers what happens
after issue.

=====================  ========================  ==================
Item                   Model                     Design
=====================  ========================  ==================
cores, banks           2, 2                      16, 8
requests per core      3 (core 0), 2 (core 1)    unbounded
hub queue per port     2                         4
bank input queue       2                         8
response station       2                         4
port response buffer   none                      4
words                  X, Z in bank 0, Y         1,024 per sub-bank
=====================  ========================  ==================

A core sends WRITE (standing for STORE and every fetch-and-op, which have the same
messages), LR and SC to any word, and a rejected LR to bank 1. The hub grants for each
bank the oldest entry to that bank among a port's two oldest, where the second may go
only if the first goes to another bank and neither is LR or SC. The grant checks the
bank credit, writes the bank queue and sends the drop of an accepted LR or SC to the
other bank. A bank issues its queue head when it has a response credit, applies it to
the reservation table, applies the drops attached to that entry and returns the
credit. A port takes either of a station's two oldest entries, the second only if the
first belongs to another port, and the core matches the response to its oldest open
request at that bank.

The checks are:

* SC succeeds exactly when the last accepted LR or SC of its core in program order
  is an LR to the same word and no write to that word issued in between in that
  bank's order (both directions, so a spurious failure is an error too);
* each core has at most one reservation that a later SC can use, counting an entry
  with a drop of its core still queued in that bank as dead;
* each response reaches its own core and request, is the oldest open one of that core
  at that bank, and echoes op and error flag;
* a request never reaches a full bank queue, a response never reaches a full station
  and no credit returns to a full counter (a message that the receiver does not expect);
* no state other than the finished one is stuck (deadlock).

The model carries no data values, because a bank executes atomically at issue and a
value check would only compare the model with itself. Data is checked in the pipeline
model. The model also leaves out the port strip with its skid buffer and credits, the
port response buffer, loads, a write to Z, the address compare within a sub-bank, the
CTRL clear-all and reset.

A first version with loads, a port response buffer and three requests for each core
was still growing past 290 million states after 30 minutes. We cut it to the sizes
above. Core 1 still sends enough to fill bank 0's queue ahead of core 0's SC and to
write any word between an LR and its SC.

Rules for the specification
---------------------------

The models need these rules, and the specification should state them.

#. A drop is attached to the youngest entry in the bank input queue when it arrives,
   including a request that arrives in the same cycle, and is ORed into the drops
   already attached there. It is applied in the cycle that entry passes the
   reservation table, after the entry's own table action. With an empty queue it is
   applied at once. This needs neither a credit nor a queue entry.
#. LR and SC fence the hub queue by opcode, rejected or not. A rejected LR or SC
   sends no drop and does not count as the core's last LR or SC, so an SC after it
   still pairs with the LR before it.
#. The serialization order is program order for one core's LR and SC and bank issue
   order for the accesses to one word. Under the contract's rules the SC outcome
   depends only on these two orders, never on timing, so the testbench can predict
   every SC exactly.
#. A core can hold two valid entries for a while (the old one with its drop still
   queued behind older requests of that bank). Only one of them can be used by a
   later SC, so the testbench checks SC outcomes and not the number of valid entries.
#. The pipeline's hazard check compares with writers that write from the result
   register (read-modify-writes and forwarded writes). A full STORE or full SC
   without a hazard writes at issue and is not a forward source.
#. A forwarded request does not use the SRAM port at issue, so it never waits. If it
   writes, it writes in t+2, a slot that is always free because one request issues
   per cycle. A forwarded full STORE or full SC writes its own data there.
#. The only stall is a request that needs the port in its issue cycle (a read or a
   plain write without a hazard) while the result register writes back. It waits at
   most two cycles.
#. A failed SC uses no port and writes nothing. Every write searches and clears the
   table at issue, also when its data reaches the SRAM in t+2.
#. An issued request never waits. Response back-pressure must stop the head at issue.
#. The previous-result register takes the result register every cycle, and the
   youngest match wins.

Findings
--------

The contract's rules pass both models. No deadlock and no spurious SC failure were
found. Each fault switch breaks a rule from the contract, and the model then finds
the counterexample listed below.

The t-2 match serves throughput, not correctness. With it removed the
request waits for the busy port slot and then reads the word that was just written,
and the pipeline model still passes. The forward saves that cycle when a request
returns to a word two cycles after a write to it.

Counterexamples
---------------

Each one is a directed test in ``tests/cases/model_counterexamples.txt`` under the same
number.

#. DROP_SECOND_FORWARD (pipeline). A partial STORE to V at t, a partial STORE to X at
   t+1 and a LOAD of V at t+2. The load matches the write of t and takes the result
   register, which holds the write to X, and returns X's value.
#. Same-word check removed (pipeline, found while setting the model up). A partial
   STORE to X at t and a LOAD of X at t+1. The load reads the SRAM before the write in
   t+2 and returns the old value. This is the store-behind-atomic case of the review.
#. Wait bound set to one (pipeline). ADD X at t and ADD V at t+1 hold the port in t+2
   and t+3, so a LOAD of W at t+2 waits two cycles.
#. DROP_ON_ARRIVAL (messages). Core 0 sends LR X and LR Y. LR X waits in bank 0's queue
   while the drop from LR Y is applied there, then sets its reservation. Core 0 now
   holds X and Y, and an SC X after LR Y would succeed.
#. DROP_ON_ARRIVAL as well (review case, not the shortest trace). Core 0 holds X and
   sends SC X, which waits in a full bank 0 queue, and then LR Y. The drop clears X
   before the SC issues, and the SC fails with nothing between it and its LR.
#. SC_SENDS_NO_DROP (messages). Core 0 sends LR X, SC Y and SC X. SC Y fails but leaves
   X reserved, so SC X succeeds although SC Y came between.
#. LR_KEEPS_OTHER_SUBBANK (messages). Core 0 sends LR Z and then LR X in the same bank.
   Both stay valid, and the core holds two usable reservations.
#. REJECTED_LR_DROPS (messages). Core 0 sends LR Z and a rejected LR to bank 1, then
   SC Z. The drop from the rejected LR clears Z in bank 0 and SC Z fails spuriously.

Equivalent mutants
------------------

Sign-off's mutant check at the top draws 30 mutants and the bench catches 24 of them,
against a bar of 26. The six survivors change nothing that a run of the bench can see,
and ``make mutant-proofs`` proves that for each of them with SymbiYosys. Each proof is
a miter: the module as ``rtl/`` has it, beside a copy with the mutation, fed the same
inputs, with an assert on every output that the parent reads. The copy is made at run
time in ``build/formal/mutants/rtl/`` by ``formal/mutants/prove.py``, which renames the
module and replaces one piece of text. If that text is not found exactly once, the run
fails, so an edit of the RTL cannot quietly leave the mutation out.

Every proof has a control, a nearby change that a test can see, and the control must
fail. The target exits non-zero unless all six proofs pass and all six controls fail.
An error, a time-out or an undecided result counts as wrong for either kind. The runs
go to ``build/formal/mutants/``, with one line per run in ``summary.txt``.

.. list-table::
   :header-rows: 1
   :widths: 5 22 23 34 16

   * - No.
     - Place
     - Mutation
     - Why no test catches it
     - Proof (control)
   * - 8
     - ``l2_resv_table``, word gate of core 4 (``u_bank3``, sub-bank 0)
     - clock inverted at the pin ``CLK`` of the gate's ICG
     - The word register loads at the falling edge instead of the next rising edge,
       with the same word, since the issue inputs hold for the whole cycle. It is ahead
       only in the second half of the LR's own cycle, and no SC of that core issues in
       that cycle. The hit does differ in the first cycle of a reset, but the bank
       issues nothing then.
     - ``word_gate_clock`` (clock held low at the same pin)
   * - 25
     - ``l2_hub_queue``, control gate of queue 11
     - ``rst_n`` stuck at 1 in ``!rst_n`` of the enable
     - Same as 28.
     - ``control_gate_reset_25`` (same mutant from any start)
   * - 27
     - ``l2_hub_queue``, ``next_index`` of queue 10
     - bit 0 of ``append`` stuck at 0, for the outcome where the second-oldest entry
       is taken
     - That outcome needs a valid second entry, and the age list has no gaps, so
       position 0 is valid and never appended to there.
     - ``append_index`` (the same at the outcome where the oldest is taken)
   * - 28
     - ``l2_hub_queue``, control gate of queue 1
     - ``!rst_n`` stuck at 0 in the enable
     - The check's runs start every register at ones, so the oldest valid bit opens
       the gate at the first reset edge. After that the gate stays shut in reset only
       for an empty queue, whose valid bits, candidates and front flags already hold
       their reset values. The bank and index fields keep old values, but they are
       read only for valid entries.
     - ``control_gate_reset_28`` (same mutant from any start)
   * - 29
     - ``l2_subbank``, result gate of ``u_bank0`` sub-bank 1
     - ``rst_n`` stuck at 0 in ``~rst_n`` of the enable, so the gate is always open
     - The result register is read only in the cycle after a pending write, or through
       the previous-result register one cycle later, and in both cases the gate opened
       anyway at that edge.
     - ``result_gate`` (gate open only in reset)
   * - 30
     - ``l2_hub_queue``, ``request_next`` of queue 4
     - ``next_bank[1][0] != 3`` stuck at 1
     - When the oldest entry goes to bank 3 it requests bank 3 itself, and when it is
       not valid the second is not valid either, so the term never decides.
     - ``bank_compare`` (fence term of the oldest entry lost at the same place)

Mutants 25 and 28 are equivalent only from the all-ones start that the check uses.
From any other start a queue whose oldest valid bit powers up low keeps its candidates
until the first write, which is what their controls show. A lost reset term of this
kind would be a real fault on silicon; the bench cannot show it because the check
chooses the start.

Each miter drives the module as its parent does. Inputs reach it through flops of the
clock, the clock gates are the kit's ICG model from ``sim/``, and every edge is its own
step (``multiclock on``), so a latch or an inverted clock behaves as in simulation.
Nothing is compared before the first reset edge.

* The hub queue miter counts the port strip's credits, grants a bank only its
  candidate, compares a front slot only in the cycle the request mux reads it and
  the head bank only with a drop. It runs with a 4-bit payload in place of 88: the
  queue moves payload bits without reading them, so every bit behaves alike.
* The sub-bank miter cuts out the SRAMs and the reservation table. Both copies take
  the same free read data and SC hit, and the SRAM pins are compared whenever an
  SRAM is selected. ``result_gate`` runs ABC's register correspondence before PDR, to
  merge the registers that are equal in both copies.
* The reservation table miter compares the hit for an SC that the sub-bank issues or
  blocks, sampled just before the rising edge, where the sub-bank's flops and gate
  latches take it.

The target runs the twelve runs four at a time and needs sby, Yosys with its
SystemVerilog front end and yosys-abc; every engine is ABC's PDR. Measured with four
jobs on a machine shared with a place-and-route run (times for the proof, then the
control):

===========================  ========  ========  ==========
Run                          Proof     Control   Time
===========================  ========  ========  ==========
``word_gate_clock``          passes    fails     8 s, 2 s
``control_gate_reset_25``    passes    fails     12 s, 1 s
``append_index``             passes    fails     16 s, 2 s
``control_gate_reset_28``    passes    fails     12 s, 1 s
``result_gate``              passes    fails     74 s, 3 s
``bank_compare``             passes    fails     15 s, 5 s
===========================  ========  ========  ==========

The whole target took 84 s in that run and 142 s in the next. ``result_gate`` sets
the length and has taken from 74 to 130 s, so its time-out is 480 s against 240 s for
the others.
