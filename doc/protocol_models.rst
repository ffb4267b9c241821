===============
Protocol models
===============

The row protocol of Arawana-EGU is checked with two Murphi models before the bank and router
RTL is written. The message model follows contributions from the senders through a bank's
queues, row table and drain to the engine, memory and broadcast. The pipeline model follows the
bank's accumulate pipeline cycle by cycle. Both are run by rumur, which generates a C verifier
that is compiled with ``cc -O2 -mcx16 -pthread`` and run with 4 threads. ``make model`` runs
every configuration below, and ``make model RESERVE=2`` runs them for the first late change (see
`Admission reserve`_). Neither is part of CI.

Fields that carry no information (free table entries, empty queue slots, idle pipeline stages
and the SRAM words of a free slot) are undefined with ``undefine``, so that states differing
only in stale contents are one state. Rumur stops with an error when an undefined value is read,
which the pipeline model uses to stand for the SRAM model's X.

Message model
=============

``model/murphi/messages.m`` holds one bank, two senders (one per port), the engine and the
memory and broadcast sides. Each sender follows a script, which is chosen when checking starts:
for each step and row it is the set of senders that contribute (none, either or both, so the
expected count is 0 to 2), and for each step an order of its rows. Every script of the size below
is checked, with the order of the first step fixed by naming the rows after it, and with the
two ports' mirror images checked once.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - ports
     - 2
     - 5
   * - rows, steps
     - 3, 2
     - any
   * - beats a contribution
     - 2
     - 4 to 16
   * - table entries
     - 2 (a scalarset, so entries are interchangeable)
     - 16
   * - queue for each port at the bank, and its credits
     - 2
     - 4
   * - parking slots
     - 2
     - 16
   * - scripts
     - 4096 contributor sets, 6 orders of the second step
     -

A sender spends one credit per beat into its port's bank queue and gets it back when the bank
admits the beat. The bank admits any admissible head by the rules of the interface specification
(Admission): a start joins an OPEN entry of its row with the same parity while fewer than count
contributions have started, a start of an absent row takes a free entry when more than
``RESERVE`` entries are free, and any other beat needs an OPEN entry of its row and parity with
a contribution in progress. An instance moves to DRAIN when count contributions have ended.
Finished rows are offered in finish order. The engine takes one when a parking slot is free,
pulls its beats and issues its state read at once (DRAIN to UPDATE). Later the last write beat
is accepted at the pins and the last broadcast flit leaves its pin register, in either order and
in the order the rows were taken. Only then does the engine send ``done_valid``. The bank frees
the entry when ``done_valid`` arrives. A sender receives a broadcast as soon as its last flit
has left.

Each beat's sum is abstracted to the instance of its first beat and the number of times each
sender's beat was added. The checks are:

- ownership: at most one entry per row, and every written beat of an entry belongs to that
  entry's row and instance
- data: every drained beat was written and holds each contribution of its instance exactly once
  and nothing of another instance
- order: a row's state read is issued only after the last write beat of the row's previous
  instance was accepted at the pins, and a row's reads and broadcasts come in step order
- deadlock: a state in which no rule is enabled while a sender has beats left or a row is not
  finished is an error (``--deadlock-detection stuck``), and once every instance has completed a
  rule that does nothing stays enabled
- messages that the receiving state does not expect are explicit errors: a beat other than a
  start with no open contribution of its row and parity, a start whose count differs from its
  open row's, a finished row offered that is not in DRAIN, ``done_valid`` for an entry not in
  UPDATE, and a credit returned beyond the queue depth

What the model leaves out, and why its results still hold:

- Other banks. For one bank the link receiver and the bank queue form one FIFO per port, so they
  are modelled as one queue, and its depth only bounds how far a sender runs ahead. That does not
  change which heads become admissible. With several banks a receiver's head can hold back its
  port's beats to every bank. That case is argued here, not checked. Sender rules 1 to 3 (below)
  still suffice, because the earliest unfinished instance in the agreed order always has its
  beats at the heads of its ports, and its bank has a free entry for it. Every started,
  unfinished instance at that bank lies within some sender's window together with this instance,
  so at most W − 1 of them hold entries.
- Credit and broadcast delays, and the memory's response. A credit or a broadcast that reaches
  a sender later only holds that sender back, which a sender may do anyway, so an immediate
  return loses no behaviour and no deadlock.
- Round robin, and the lowest free entry. Any admissible head may be picked and any free entry
  taken, which covers both.
- Header checks, malformed flits, resets, the arithmetic and more than two parking slots.

Sender rules
------------

Run with the sender rules of the interface specification, the model deadlocks (case 2 below)
and lets a row's later step overtake an earlier one (case 3). Both come from rule 2. Rule 3 as
the specification now states it, with the window counted over all steps, is needed: a window
counted within one step deadlocks (case 4). The model passes with rule 2 restated as follows,
which is the rule that the specification must adopt:

1. A sender sends each contribution whole, in beat order, on one port, and sends all of its
   contributions of step t before any of step t+1.
2. A sender sends a contribution to a row only after it has received the broadcast of that row's
   previous instance (its latest earlier step with contributions). The one exception is when
   that instance is of the step just before and the sender contributed to it itself.
3. The senders agree on one order of all rows, with the rows of step t ahead of those of step
   t+1, and send their contributions in that order. A sender starts a contribution to a row only
   while the row is among the first W rows of its owner bank, in that order and over all steps,
   whose broadcast it has not received. W is the number of table entries less the admission
   reserve.

Without the exception, rule 2 would allow only one instance of a row in flight, and the parity
bit would have no use. The specified rule (step t+2 only after the broadcast of step t) is then
no longer needed. A sender that contributed to step t+1 has that contribution ahead of its step
t+2 one on its port, and step t+1 cannot open before the entry of step t is freed.
``model-three-steps`` checks this with 2 rows and 3 steps.

Two wrong designs were tried on scratch copies, which are not kept. With ``done_valid`` sent when
the broadcast is out but the write is still waiting at the pins, the row's next instance is
taken into the second parking slot and its read passes the write (design review finding 3). A
bank that ignores the parity bit lets a step 1 start join the open step 0 row, which the model
reports as a start whose count differs from its row's.

Admission reserve
-----------------

The first late change keeps ``RESERVE`` = 2 entries back from new rows. ``model-reserve`` runs the
message model with 3 entries, so W = 1, and the sender rules above, and passes. In every
configuration the invariant "reserved entries stay free" checks that at least ``RESERVE`` entries
are free in every state.

``make model RESERVE=2`` runs every configuration again, with ``RESERVE`` = 2 in the message model
and its table grown to 4 entries, so that W stays at 2 rows. Its logs go to
``build/model-reserve2``. The pipeline model has no admission of new rows to reserve entries for,
and runs unchanged. Every configuration gives the outcome that it gives without the reserve (see
`Results`_). The configurations that pass explore exactly as many states as without it, because
the two reserved entries are never used and a free entry holds no other state. Only the rules
fired grow, because a new row has more free entries to choose from.

The reserve does not prevent case 1. ``model-starve-case`` runs the message model without rule 3
on the script of case 1 alone. With the reserve it deadlocks just as without it: port 0 has
started row C, port 1's contributions open rows A and B, and C's beat 0 waits at port 0's head
with two of the 4 entries free, while port 0's contributions to A and B queue behind it. The
bank stops holding as many open rows as the reserve leaves usable, 2 in the model and 14 at the
design's size. ``model-starve``, which checks every script, finds the same trace. The reserve
only narrows the window of rule 3. With per-port bank queues the design needs no reserve when
the senders keep rule 3.

With the reserve, W must also fall. ``model-base-window`` lets the senders keep the window of
the frozen design, all 4 entries, and deadlocks. Rows 1 and 2 come from both ports and row 0
from port 0 alone, in the order 0, 1, 2. Port 0 starts row 0, and port 1 sends rows 1 and 2,
which open two entries, because W = 4 lets port 1 start row 2 while rows 0 and 1 have not been
broadcast. Row 0's beat 0 then waits at port 0's head with two entries free, and port 0's
contributions to rows 1 and 2 queue behind it. At the design's size this is a sender that keeps
W = 16 at a bank with the reserve.

Pipeline model
==============

``model/murphi/pipeline.m`` is the accumulate pipeline of one bank, with one rule firing per
clock edge. In each cycle L picks one admissible head or none. A head is either the next beat of
its port's contribution or beat 0 of a new contribution to any slot, within a total of 6
contributions. The model then applies, in order:

- L compares the head's address {slot, beat} with R, A1, A2, A3 and W. A match in R, A1 or A2
  makes the head not admissible. A match in A3 selects W's sum and a match in W selects the
  hold. Otherwise L selects the SRAM data, or −0.0 when the beat's written bit is clear.
- The SRAM read is issued at the edge that ends L. When W writes the same address at that edge
  the data is X.
- R takes its operand, and the sum leaves A3 for W, where it is written at the end of the cycle.
  The written bit is set then, and the hold keeps W's sum for one more cycle.
- An instance moves to DRAIN at the edge at which the sum of its last admitted beat is written.
- The drain reads one beat through the pair's read port in a cycle when L does not use that
  pair, at a time chosen freely (the engine's ``out_pull``). The slot is freed after the last
  beat, with its SRAM words undefined.

The model has 2 ports, 2 slots (a scalarset), 4 beats (two in each pair) and an expected count of
up to 3. A value is the number of contributions summed.

The checks are that every sum written equals the number of beats of that address admitted in
the instance so far, that every drained beat equals the expected count, that a forward finds
the address it expects in W or the hold, and that no operand is X. Rumur enforces the last
check because it reports any read of an undefined value. ``model-distances`` records the
distance between each beat and the latest earlier beat of its address, and the drain waiting
for L. It fails once distances 1 to 6 and a drain wait have all occurred in one trace, which
shows that the checked runs reach every case of the forwarding table.

The model leaves out the values and the order of their sums, the queues (a head may appear in
any cycle), the round robin and the other three ports. It does not check that the drain makes
progress. Under the specification L always has priority, so the drain never stalls L, and the
drain's own progress depends on L leaving the pair free.

To show that the checks catch the faults they are meant for, two wrong rules were tried on
scratch copies, which are not kept. With forwarding at distance 5 taken from the SRAM instead of
the hold, the read meets W's write and the operand is X (found after 454 states). With the stall
on A2 dropped, a beat at distance 3 reads a sum that does not exist yet, and the sum written
lacks a contribution (found after 48,036 states).

Results
=======

The last ``make model`` took 420 s in all, and the last ``make model RESERVE=2`` 871 s, on a
shared 15-core machine with 2 threads for each verifier (``MODEL_RUMUR`` set on the command line).
For an expected counterexample the number of states depends on the order in which the threads
reach it.

.. list-table::
   :header-rows: 1

   * - Target
     - Configuration
     - Expected
     - Outcome
     - States
     - Rules fired
     - Time
   * - ``model-messages``
     - rule 2 restated, rules 1 and 3 as specified
     - pass
     - pass
     - 14,020,292
     - 40,035,382
     - 177 s
   * - ``model-three-steps``
     - 2 rows, 3 steps
     - pass
     - pass
     - 3,575,074
     - 10,015,484
     - 42 s
   * - ``model-reserve``
     - 3 entries, ``RESERVE`` = 2
     - pass
     - pass
     - 1,722,732
     - 3,824,520
     - 29 s
   * - ``model-pipeline``
     - as described
     - pass
     - pass
     - 2,048,900
     - 20,817,565
     - 43 s
   * - ``model-starve``
     - rule 3 dropped
     - deadlock
     - deadlock (case 1)
     - 6,058,311
     - 15,152,591
     - 58 s
   * - ``model-starve-case``
     - rule 3 dropped, the script of case 1 alone
     - deadlock
     - deadlock (case 1)
     - 586
     - 1,359
     - 0 s
   * - ``model-spec-rules``
     - rules 1 to 3 as specified
     - deadlock
     - deadlock (case 2)
     - 466,500
     - 962,751
     - 5 s
   * - ``model-step-order``
     - rules 1 to 3 as specified, deadlock check off
     - step order broken
     - read ahead of the earlier step's write (case 3)
     - 243,857
     - 486,273
     - 3 s
   * - ``model-step-window``
     - rule 3 counting only this step's rows
     - deadlock
     - deadlock (case 4)
     - 1,601,830
     - 3,728,841
     - 17 s
   * - ``model-distances``
     - pipeline, distances recorded
     - all cases reached
     - all reached (case 7)
     - 570,970
     - 3,883,573
     - 11 s

With ``RESERVE`` = 2 and 4 table entries in the message model:

.. list-table::
   :header-rows: 1

   * - Target
     - Configuration
     - Expected
     - Outcome
     - States
     - Rules fired
     - Time
   * - ``model-messages``
     - rule 2 restated, rules 1 and 3 as specified
     - pass
     - pass
     - 14,020,292
     - 46,330,822
     - 387 s
   * - ``model-three-steps``
     - 2 rows, 3 steps
     - pass
     - pass
     - 3,575,074
     - 11,547,308
     - 95 s
   * - ``model-reserve``
     - 3 entries, ``RESERVE`` = 2
     - pass
     - pass
     - 1,722,732
     - 3,824,520
     - 30 s
   * - ``model-pipeline``
     - as described, no reserve
     - pass
     - pass
     - 2,048,900
     - 20,817,565
     - 42 s
   * - ``model-starve``
     - rule 3 dropped
     - deadlock
     - deadlock (case 1)
     - 6,093,370
     - 19,829,318
     - 158 s
   * - ``model-starve-case``
     - rule 3 dropped, the script of case 1 alone
     - deadlock
     - deadlock (case 1), two entries free
     - 818
     - 2,701
     - 0 s
   * - ``model-spec-rules``
     - rules 1 to 3 as specified
     - deadlock
     - deadlock (case 2)
     - 465,491
     - 1,338,385
     - 13 s
   * - ``model-step-order``
     - rules 1 to 3 as specified, deadlock check off
     - step order broken
     - read ahead of the earlier step's write (case 3)
     - 243,744
     - 714,126
     - 8 s
   * - ``model-step-window``
     - rule 3 counting only this step's rows
     - deadlock
     - deadlock (case 4)
     - 1,599,114
     - 4,897,000
     - 43 s
   * - ``model-distances``
     - pipeline, distances recorded
     - all cases reached
     - all reached (case 7)
     - 403,901
     - 2,572,508
     - 8 s
   * - ``model-base-window``
     - W of the whole table, 4 entries
     - deadlock
     - deadlock (case 8)
     - 1,897,444
     - 5,894,622
     - 51 s

With the reserve, the message model runs for 387 s, past the five minutes that the
specification allows a model, although it explores the same states as without the reserve. It is
not cut down, because any smaller table leaves no window or no second open row. A target whose
expected result is a counterexample fails when the counterexample is not found. Run on scratch
copies, ``model-starve-case`` failed so with rule 3 kept, and ``model-base-window`` without the
reserve on the script of case 8. The invariant "reserved entries stay free" failed after 443
states when a new row was let take any free entry.
The traces are left in ``build/model/*.log`` and ``build/model-reserve2/*.log``.

Decisions for the specification
===============================

- Sender rule 2 as restated above, in place of the rule that step t+2 waits for the broadcast
  of step t.
- A row's updates (memory write and broadcast) are applied in step order. The restated rule 2
  guarantees this, and the reference model may rely on it.
- The written bit of a beat is set when its first sum is written. Setting it in L works as well,
  because a beat at distance 6 or more reads the SRAM after that write.
- An instance moves to DRAIN at the edge at which its last admitted beat's sum is written. The
  drain may read in the next cycle, because no beat of that slot is then in the pipeline.
- L has priority over the drain on a pair, so the drain never stalls L, and a bench case with a
  stall forced by the drain cannot occur. The drain's wait is unbounded in principle. The
  specification should either bound it or state that ``out_valid`` can be delayed for as long as
  L uses the pair.
- A start whose expected count differs from that of its open row breaks the senders' rules.
  The specification must state what the bank then does (for example, keep the count of the first
  start). The model treats it as an error.

Cases for the testbench
=======================

The cases are given at the models' size. At the design's size, the table's 2 entries become 16
and W becomes 16 (14 with the reserve).

1. Starvation without rule 3. Rows A, B and C with count 2, except that C is sent by port 0
   alone. Port 0 starts C first. Port 1 sends A and B, which take both entries. C's beat 0 waits
   at port 0's head for a free entry, and port 0's contributions to A and B wait behind it. The
   bank stops. With rule 3 port 0 cannot start C before A or B is broadcast. The admission
   reserve does not prevent this case: the bank then stops with two entries free, holding 14 open
   rows at the design's size.
2. Parity deadlock under the specified rule 2. Row A in step 0 is sent by port 0 alone, and in
   step 1 by ports 0 and 1. Port 1 has nothing in step 0 and sends A for step 1 at once, so A
   opens with parity 1 and count 2. Port 0's step 0 contribution has the other parity and waits,
   and port 0's step 1 contribution is behind it. The bank stops.
3. Overtaking under the specified rule 2. Row A in step 0 is sent by port 0 alone, and in step 1 by
   port 1 alone. Port 1 sends step 1 first, and it is finished and read from memory before port
   0's step 0 contribution arrives, so memory and the broadcast see step 1 before step 0. The
   testbench should flag a row whose broadcasts come out of step order.
4. Deadlock with a window that counts only this step's rows. Step 0 has row B from port 0 alone
   and row C from both ports, in the order B, C. Step 1 has row A from both ports. Port 1 sends
   C, finishes step 0, and opens A for step 1, because no step 1 row is ahead of A. C and A then
   hold both entries and wait for port 0. Port 0's B waits for an entry and its C is behind it.
   The bank stops.
5. Forward at distance 5. Two beats of one address are admitted 5 cycles apart, so the earlier
   beat is written at the same edge at which the later beat's SRAM read is issued. The later beat
   must take the hold's sum. A design that reads the SRAM reads X.
6. Stall at distance 3. Two beats of one address come from two ports 3 cycles apart, with other
   addresses between them. The later beat must wait until the earlier beat is in A3. A design
   that admits it loses the earlier contribution from the sum.
7. Every distance from 1 to 6 between beats of one address, and a drain that waits for L on its
   pair, in one run (the trace of ``model-distances``).
8. The window of the frozen design with the admission reserve. Rows A, B and C come in that
   order, A from port 0 alone and B and C from both ports. Port 0 starts A. Port 1 sends B and C,
   which W = 4 allows while A and B have not been broadcast, and they open two of the 4 entries.
   A's beat 0 waits at port 0's head with two entries free, and port 0's contributions to B and C
   are behind it. The bank stops. At the design's size port 1 opens 14 rows after A under
   W = 16, and the bank stops with 14 open rows.
